#!/bin/sh
# ------------------------------------------------------------------------------
# pause_run.sh
# Builds and runs the source pause testbench
# ------------------------------------------------------------------------------

set -e

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=$ROOT/build/tb/pause
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OBJ=$BUILD/obj
mkdir -p "$BUILD"

# Bench build, kit SRAM views in their functional form
rm -f "$OBJ/pause_tb"
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module pause_tb -Mdir "$OBJ" -o pause_tb \
    "$ROOT/tb/pause_tb.sv" "$ROOT/tb/unit/top_smoke_cells.v" "$ROOT"/rtl/*.v \
    "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/build.log" 2>&1; then
    echo "FAIL pause bench build, see $BUILD/build.log"
    exit 1
fi

# Runs as case, resume cycle (0 for no pause) and cycles per symbol beat of
# the second burst. The paused burst is closed by the next start beat once
# during the first burst's detector passes and once after them.
RUNS=${RUNS:-"pause:100000:8 pause_open:8000:8 pause_open:100000:8 pace:0:14 pace:0:28 pace:0:39"}
status=0
cd "$ROOT"
for run in $RUNS; do
    name=${run%%:*}
    rest=${run#*:}
    resume=${rest%%:*}
    pace=${rest##*:}
    log=$BUILD/${name}_resume${resume}_pace$pace.log
    "$OBJ/pause_tb" +case="$name" +resume="$resume" +pace="$pace" > "$log" 2>&1 || true
    echo "== $name, resume $resume, pace $pace"
    grep -E "^(latency|burst 0 left|[0-9]+ of|BENCH)" "$log" || true
    grep -q "^BENCH PASS\$" "$log" || status=1
done
exit $status
