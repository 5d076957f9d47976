#!/bin/sh
# SIMULATOR compiles and runs a testbench given --top NAME and the source files.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ -z "${SIMULATOR:-}" ]; then
    echo "run_regs.sh: SIMULATOR is not set" >&2
    exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_regs.sh: PDK_ROOT is not set" >&2
    exit 2
fi

# the clock gates and the reset bypass are kit cells
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for model in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    if [ ! -f "$model" ]; then
        echo "run_regs.sh: missing cell model $model" >&2
        exit 2
    fi
done

build=${BUILD_DIR:-$root/build/unit}
mkdir -p "$build"
log=$build/regs_tb.log

cd "$build"
$SIMULATOR --top regs_tb "$here/regs_tb.sv" "$root/rtl/tnr_regs.v" "$root/rtl/tnr_sync.v" "$root/rtl/tnr_reset_sync.v" \
    "$root/rtl/tnr_clock_gate.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >"$log" 2>&1
status=$?
cat "$log"

if [ $status -ne 0 ]; then
    echo "run_regs.sh: simulator exited with $status" >&2
    exit 1
fi
if ! grep -q "^regs_tb: 1 passed, 0 failed" "$log"; then
    echo "run_regs.sh: no pass line" >&2
    exit 1
fi
