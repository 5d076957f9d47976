#!/bin/sh
# SIMULATOR compiles and runs a testbench given --top NAME, -D, the source files and -v cell libraries.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ -z "${SIMULATOR:-}" ]; then
    echo "run_cur.sh: SIMULATOR is not set" >&2
    exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_cur.sh: PDK_ROOT is not set" >&2
    exit 2
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for model in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    if [ ! -f "$model" ]; then
        echo "run_cur.sh: missing model $model" >&2
        exit 2
    fi
done

build=${BUILD_DIR:-$root/build/unit}
mkdir -p "$build"
log=$build/cur_tb.log

cd "$build"
$SIMULATOR --top cur_tb -DFUNCTIONAL "$here/cur_tb.sv" "$root/rtl/tnr_cur.v" "$root/rtl/tnr_sram.v" "$root/rtl/tnr_clock_gate.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" >"$log" 2>&1
status=$?
cat "$log"

if [ $status -ne 0 ]; then
    echo "run_cur.sh: simulator exited with $status" >&2
    exit 1
fi
if ! grep -q "^cur_tb: 387 passed, 0 failed" "$log"; then
    echo "run_cur.sh: no pass line" >&2
    exit 1
fi
