#!/usr/bin/env python3
# ==========================================================================
# antenna_report.py
# Items of the strict antenna deck's report, by gate and ratio
# ==========================================================================
"""Read the KLayout report database that scripts/antenna_strict.sh writes
and list every flagged gate with its worst cumulative ratio.

Usage: antenna_report.py REPORT.lyrdb [--points FILE]

Exit status: 0 with no item in any category, 1 with items, 2 when the
report is missing, holds a category or value form that this script does not
know, or lacks any rule category of the deck (a deck that stopped early).
--points writes one line per flagged gate: its centre in um, its worst
ratio and the category of that ratio, for antenna_locate.tcl.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
              "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Category name: the value that holds its ratio (None: no ratio)
CATEGORIES = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, key in zip(METALS, METAL_KEYS):
    CATEGORIES[f"Ant.b_{metal}"] = key
    CATEGORIES[f"Ant.e_{metal}"] = key
for via, key in zip(VIAS, VIA_KEYS):
    CATEGORIES[f"Ant.d_{via}"] = key
    CATEGORIES[f"Ant.f_{via}"] = key

VALUE_FLOAT = re.compile(r"^\[#(\w+)\] float: ([-+0-9.eE]+|nan|inf)$")
VALUE_POLYGON = re.compile(r"^polygon: \(([^)]*)\)$")
VALUE_BOX = re.compile(r"^box: \(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\)$")


def unreadable(message):
    print(f"antenna_report: {message}")
    print("summary: report unreadable")
    sys.exit(2)


def category_names(root):
    names = set()
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            names.add(name.text.strip().strip("'"))
    return names


def parse_item(item):
    category = (item.findtext("category") or "").strip().strip("'")
    if category not in CATEGORIES:
        unreadable(f"unknown category '{category}'")
    floats = {}
    box = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = VALUE_FLOAT.match(text)
        if match:
            floats[match.group(1)] = float(match.group(2))
            continue
        match = VALUE_POLYGON.match(text)
        if match:
            points = [tuple(float(c) for c in pair.split(","))
                      for pair in match.group(1).split(";") if pair]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            box = (min(xs), min(ys), max(xs), max(ys))
            continue
        match = VALUE_BOX.match(text)
        if match:
            box = tuple(float(g) for g in match.groups())
            continue
        unreadable(f"unparsed value '{text}' in category {category}")
    if box is None:
        unreadable(f"item of category {category} without a shape")
    key = CATEGORIES[category]
    ratio = None
    if key is not None:
        if key not in floats:
            unreadable(f"item of category {category} without its ratio {key}")
        ratio = floats[key]
    return category, box, ratio


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--points")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        unreadable(f"cannot read {args.report}: {error}")

    missing = sorted(set(CATEGORIES) - category_names(root))
    if missing:
        unreadable(f"{len(missing)} rule categories missing, first {missing[0]}: the deck did not run to its end")

    items = root.find("items")
    if items is None:
        unreadable("no items section")
    per_category = {}
    gates = {}
    for item in items.findall("item"):
        category, box, ratio = parse_item(item)
        per_category[category] = per_category.get(category, 0) + 1
        entry = gates.setdefault(box, {"ratio": None, "category": category, "categories": []})
        entry["categories"].append(category)
        if ratio is not None and (entry["ratio"] is None or ratio > entry["ratio"]):
            entry["ratio"] = ratio
            entry["category"] = category

    print(f"report: {args.report}")
    print(f"categories read: {len(CATEGORIES)}")
    for category in sorted(per_category):
        print(f"category {category}: {per_category[category]} items")
    ordered = sorted(gates.items(), key=lambda kv: -(kv[1]["ratio"] or 0.0))
    for box, entry in ordered:
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        ratio = "-" if entry["ratio"] is None else f"{entry['ratio']:.1f}"
        print(f"flagged gate at ({cx:.3f}, {cy:.3f}) um: worst {ratio} in {entry['category']}, "
              f"{len(entry['categories'])} categories")
    if args.points:
        with open(args.points, "w") as out:
            for box, entry in ordered:
                cx = (box[0] + box[2]) / 2
                cy = (box[1] + box[3]) / 2
                ratio = "-" if entry["ratio"] is None else f"{entry['ratio']:.1f}"
                out.write(f"{cx:.3f} {cy:.3f} {ratio} {entry['category']}\n")
    worst = max((e["ratio"] for e in gates.values() if e["ratio"] is not None), default=None)
    worst_text = "none" if worst is None else f"{worst:.1f}"
    print(f"summary: {len(gates)} gates flagged, {sum(per_category.values())} items, worst ratio {worst_text}")
    sys.exit(1 if gates else 0)


if __name__ == "__main__":
    main()
