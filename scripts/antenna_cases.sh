#!/usr/bin/env bash
# ==========================================================================
# antenna_cases.sh
# The strict antenna check on small layouts with known verdicts
# ==========================================================================
#
# Usage: antenna_cases.sh OUT_DIR
#
# antenna_cases.py writes three one-gate layouts; antenna_strict.sh must
# fail the two whose gate sees 300 times its area of metal before any
# diffusion joins it, and pass the one whose diffusion Metal1 joins. The
# report reader must then refuse a copy of a report with one rule category
# taken out, and the check must refuse a deck on which its edits do not
# take. Any other outcome fails this script.
set -euo pipefail
out=${1:?usage: antenna_cases.sh OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}

rm -rf "$out"
mkdir -p "$out"
"$python" "$here/antenna_cases.py" "$out/gds"

failed=0
expect() {
    local name=$1 want=$2 got=0
    "$here/antenna_strict.sh" "$out/gds/$name.gds" "$name" "$out/$name" 2 > "$out/$name.log" 2>&1 || got=$?
    if [ "$got" = "$want" ]; then
        echo "case $name: exit $got as expected ($(grep '^summary:' "$out/$name.log" | tail -1))"
    else
        echo "case $name: exit $got, expected $want"
        tail -5 "$out/$name.log"
        failed=1
    fi
}
expect gate_metal1_long 1
expect diode_metal1 0
expect diode_metal3 1

# A report without the Ant.i category, as from a deck that stopped early
truncated=$out/truncated.lyrdb
python3 - "$out/diode_metal1/antenna.lyrdb" "$truncated" <<'PY'
import sys
import xml.etree.ElementTree as ET
tree = ET.parse(sys.argv[1])
categories = tree.getroot().find("categories")
for category in list(categories):
    if category.findtext("name") == "Ant.i":
        categories.remove(category)
tree.write(sys.argv[2])
PY
got=0
python3 "$here/antenna_report.py" "$truncated" > "$out/truncated.log" 2>&1 || got=$?
if [ "$got" = 2 ]; then
    echo "case truncated report: exit 2 as expected ($(head -1 "$out/truncated.log"))"
else
    echo "case truncated report: exit $got, expected 2"
    failed=1
fi

# A kit deck whose diode flag reads otherwise, in a run-time copy of the
# deck folder: the edits no longer take, and the check must refuse to run
kit=$out/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$kit"
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
cp "$deck_dir/sg13g2_tech_default.json" "$kit/"
sed -e 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' "$deck_dir/antenna.drc" > "$kit/antenna.drc"
got=0
PDK_ROOT=$out/kit "$here/antenna_strict.sh" "$out/gds/diode_metal1.gds" diode_metal1 "$out/changed_deck" 2 \
    > "$out/changed_deck.log" 2>&1 || got=$?
if [ "$got" = 1 ] && grep -q "the kit's deck has changed" "$out/changed_deck.log"; then
    echo "case changed deck: exit 1 as expected ($(grep -m1 "deck has changed" "$out/changed_deck.log"))"
else
    echo "case changed deck: exit $got, expected 1 with the deck refused"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "summary: strict antenna cases failed"
    exit 1
fi
echo "summary: strict antenna cases 5 of 5 as expected"
