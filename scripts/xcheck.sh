#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state check of control outputs after reset
# ============================================================================
#
# Usage: scripts/xcheck.sh [FILE ...]
# Each FILE replaces the RTL file of the same name, for a deliberate fault.
# XCHECK_DESIGN names another design description, such as the ECO level's.

set -euo pipefail
cd "$(dirname "$0")/.."

design=${XCHECK_DESIGN:-design.json}
out=build/tb/xcheck/$(basename "$design" .json)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# RTL in the order of the design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Replacements
for file in "$@"; do
  found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$file")" ]; then
      rtl[$i]=$file
      found=1
    fi
  done
  if [ "$found" = 0 ]; then
    echo "XCHECK FAIL: $file replaces no RTL file"
    exit 1
  fi
done

# Kit models
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# Build; the cell models' specify paths are not simulated
rm -f "$out/xcheck.vvp"
status=0
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  tb/xcheck_tb.v "${rtl[@]}" "${models[@]}" > "$out/build.log" 2>&1 || status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/build.log" || true
if [ "$status" != 0 ] || [ ! -s "$out/xcheck.vvp" ]; then
  echo "XCHECK FAIL: the build did not complete"
  exit 1
fi

# Run
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
if ! grep -q "^XCHECK PASS$" "$out/xcheck.log"; then
  grep -q "^XCHECK FAIL" "$out/xcheck.log" || echo "XCHECK FAIL: the simulation gave no verdict"
  exit 1
fi
