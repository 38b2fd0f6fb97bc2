#!/usr/bin/env bash
# ==========================================================================
# antenna_strict.sh
# Strict antenna check of a GDS: the kit's antenna deck, with a diffusion
# counted only from the metal layer that joins it to the gate
# ==========================================================================
#
# Usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS [ODB]]
#
# The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
# takes a net as protected at every layer once any diffusion of over
# 0.16 um2 is on it, whichever metal layer joins that diffusion, and then
# holds the cumulative ratios to 20,000 (Ant.e) instead of 200 (Ant.b). The
# physical rule protects a gate only while its diffusion is joined: a
# driver or diode that only Metal4 joins leaves the gate's Metal1 to Metal3
# charge unprotected. Three edits of a run-time copy of the deck, written
# into OUT_DIR and never into the repository, give that count:
#
#   - the per-layer ratio of a net is 0 where a diffusion of over 0.16 um2
#     is joined through the layers up to that one, and its metal or via
#     area over the gate area otherwise;
#   - the flag that switches a net to the 20,000 limit is never set, so
#     every cumulative ratio is held to Ant.b's 200 (vias to Ant.d's 20);
#   - the deck finds its rule values in the kit's folder.
#
# Every edit must take, the deck must write every rule's category, and
# antenna_report.py must parse every item; otherwise the check fails. It
# passes only with no item in any category. With ODB given, each flagged
# gate is named by the instance whose box holds it (antenna_locate.tcl).
set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 5 ]; then
    echo "usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS [ODB]]" >&2
    exit 2
fi
gds=$1
top=$2
out=$3
threads=${4:-4}
odb=${5:-}
here=$(cd "$(dirname "$0")" && pwd)

deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
for path in "$kit_deck" "$deck_dir/sg13g2_tech_default.json" "$gds"; do
    [ -f "$path" ] || { echo "antenna_strict: missing $path" >&2; exit 1; }
done
command -v klayout >/dev/null || { echo "antenna_strict: klayout not found" >&2; exit 1; }

# The deck takes a relative report path from the GDS's folder: every path
# is made absolute
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck=$out/strict_antenna.drc
report=$out/antenna.lyrdb
rm -f "$report" "$out/antenna_summary.txt"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$kit_deck" > "$deck"

# Each edit must have taken exactly where the kit's deck has its line
expect() {
    local count
    count=$(grep -cF -- "$1" "$deck" || true)
    if [ "$count" != "$2" ]; then
        echo "antenna_strict: the deck copy has $count lines with '$1', expected $2; the kit's deck has changed" >&2
        exit 1
    fi
}
expect "put('has_diode', 0)" 1
expect "{ \"d\" => diode, var => eval(layer.to_s) }" 1
expect "area(d) > 0.16 ? 0 : area(#{var}) / area" 1
expect "script_dir = '$deck_dir'" 1
expect "area(d) > 0.16 ? 1 : 0" 0

start=$(date +%s)
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
        -rd threads="$threads" > "$out/antenna.log" 2>&1; then
    tail -20 "$out/antenna.log" >&2
    echo "antenna_strict: the deck stopped, see $out/antenna.log" >&2
    exit 1
fi
# KLayout exits with 0 when the deck fails to write its report
if grep -q '^ERROR' "$out/antenna.log"; then
    grep -m3 '^ERROR' "$out/antenna.log" >&2
    echo "antenna_strict: the deck reported an error, see $out/antenna.log" >&2
    exit 1
fi
echo "antenna_strict: deck ran in $(( $(date +%s) - start )) s on $threads threads"
[ -f "$report" ] || { echo "antenna_strict: the deck wrote no report $report" >&2; exit 1; }

status=0
python3 "$here/antenna_report.py" "$report" --points "$out/antenna_points.txt" \
    > "$out/antenna_summary.txt" || status=$?
if [ $status -gt 1 ]; then
    cat "$out/antenna_summary.txt"
    echo "antenna_strict: the report could not be read" >&2
    exit 1
fi
if [ $status -eq 1 ] && [ -n "$odb" ]; then
    ANTENNA_DB=$odb ANTENNA_POINTS=$out/antenna_points.txt \
        openroad -exit -no_init "$here/antenna_locate.tcl" > "$out/antenna_located.txt" 2>&1 || {
        cat "$out/antenna_located.txt"; echo "antenna_strict: the gates could not be located" >&2; exit 1; }
    grep '^gate ' "$out/antenna_located.txt" >> "$out/antenna_summary.txt" || true
fi
cat "$out/antenna_summary.txt"
exit $status
