#!/usr/bin/env python3
# ==========================================================================
# antenna_cases.py
# Small layouts for the strict antenna check's own test
# ==========================================================================
"""Write three one-gate layouts, each in a GDS file of its own, on which
scripts/antenna_strict.sh must give a known verdict:

  gate_metal1_long   a 0.2 um2 gate under 60 um2 of Metal1 and no diffusion
                     on its net: Metal1 ratio 300 against 200, must fail
  diode_metal1       the same net with a 1 um2 diffusion joined on Metal1:
                     must pass
  diode_metal3       60 um2 of Metal2 on the gate, with the diffusion joined
                     only through a Metal3 bridge: Metal2 ratio 300 while
                     the diffusion is not yet joined, must fail

Layer numbers are those that the kit's antenna deck reads (Activ 1/0,
GatPoly 5/0, Cont 6/0, Metal1 8/0, Via1 19/0, Metal2 10/0, Via2 29/0,
Metal3 30/0). The shapes are not laid to the kit's other rules.

Usage: antenna_cases.py OUT_DIR
Needs the klayout Python module ($PYTHON_EXE).
"""

import os
import sys

import klayout.db as kdb

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def gate(cell, layout):
    """A transistor whose gate is 0.2 x 1.0 um, contacted on field poly at
    (1.0, 1.8)."""
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.9, -0.3, 1.1, 1.6)
    box(cell, layout, "GatPoly", 0.7, 1.5, 1.3, 2.1)
    box(cell, layout, "Cont", 0.92, 1.72, 1.08, 1.88)


def diffusion(cell, layout, x, y):
    """A 1 um2 n-type diffusion contacted at its centre, with a Metal1 pad"""
    box(cell, layout, "Activ", x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, "Metal1", x - 0.3, y - 0.3, x + 0.3, y + 0.3)


def via(cell, layout, layer, x, y):
    box(cell, layout, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def write(out_dir, name, build):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    build(cell, layout)
    path = os.path.join(out_dir, name + ".gds")
    layout.write(path)
    print(f"antenna case: {path}")


def gate_metal1_long(cell, layout):
    gate(cell, layout)
    box(cell, layout, "Metal1", 0.8, 1.6, 60.8, 2.6)


def diode_metal1(cell, layout):
    gate_metal1_long(cell, layout)
    diffusion(cell, layout, 60.3, 2.1)


def diode_metal3(cell, layout):
    gate(cell, layout)
    box(cell, layout, "Metal1", 0.8, 1.6, 1.2, 2.0)
    via(cell, layout, "Via1", 1.0, 1.8)
    box(cell, layout, "Metal2", 0.8, 1.6, 60.8, 2.6)
    # Up to Metal3 at the far end, across, and down again to the diffusion,
    # on a Metal2 piece that does not touch the long one
    via(cell, layout, "Via2", 60.3, 2.1)
    box(cell, layout, "Metal3", 60.0, 1.8, 60.6, 6.4)
    via(cell, layout, "Via2", 60.3, 6.1)
    box(cell, layout, "Metal2", 60.0, 5.8, 60.6, 6.4)
    via(cell, layout, "Via1", 60.3, 6.1)
    diffusion(cell, layout, 60.3, 6.1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_cases.py OUT_DIR")
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write(out_dir, "gate_metal1_long", gate_metal1_long)
    write(out_dir, "diode_metal1", diode_metal1)
    write(out_dir, "diode_metal3", diode_metal3)


if __name__ == "__main__":
    main()
