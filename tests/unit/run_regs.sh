#!/bin/sh
# SIMULATOR compiles and runs a testbench given --top NAME and the source files.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ -z "${SIMULATOR:-}" ]; then
    echo "run_regs.sh: SIMULATOR is not set" >&2
    exit 2
fi

build=${BUILD_DIR:-$root/build/unit}
mkdir -p "$build"
log=$build/regs_tb.log

cd "$build"
$SIMULATOR --top regs_tb "$here/regs_tb.sv" "$root/rtl/tnr_regs.v" "$root/rtl/tnr_sync.v" "$root/rtl/tnr_reset_sync.v" >"$log" 2>&1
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
