#!/bin/sh
# Runs the sample extractor testbench. SIMULATOR, when set, compiles and runs a
# testbench given --top NAME, -D, the source files and -v cell libraries; otherwise Verilator builds it.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_extract.sh: PDK_ROOT is not set" >&2
    exit 2
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources="$here/extract_tb.sv $root/rtl/tnr_extract.v $root/rtl/tnr_sram.v $root/rtl/tnr_clock_gate.v
         $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
libraries="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for file in $sources $libraries; do
    if [ ! -f "$file" ]; then
        echo "run_extract.sh: $file is missing" >&2
        exit 2
    fi
done

build=${BUILD_DIR:-$root/build/unit}/extract
mkdir -p "$build"
log=$build/extract_tb.log

if [ -n "${SIMULATOR:-}" ]; then
    (cd "$build" && $SIMULATOR --top extract_tb -DFUNCTIONAL $sources -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v) >"$log" 2>&1
    status=$?
else
    verilator --binary --timing --assert -DFUNCTIONAL -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        --build-jobs "${JOBS:-3}" --Mdir "$build/obj" --top-module extract_tb -o extract_tb \
        $sources -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v >"$build/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        cat "$build/build.log"
        echo "run_extract.sh: build failed" >&2
        exit 1
    fi
    "$build/obj/extract_tb" +verilator+seed+"${SEED:-1}" >"$log" 2>&1
    status=$?
fi
cat "$log"

if [ $status -ne 0 ]; then
    echo "run_extract.sh: simulation exited with $status" >&2
    exit 1
fi
if ! grep -q "^extract_tb: [0-9]* passed, 0 failed" "$log"; then
    echo "run_extract.sh: no pass line" >&2
    exit 1
fi
