#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || { echo "window: $tool is not installed"; echo "WINDOW FAIL"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "window: PDK_ROOT is not set"; echo "WINDOW FAIL"; exit 1; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
for file in "${models[@]}" "${sources[@]}" tests/window/window_tb.sv; do
    [ -f "$file" ] || { echo "window: $file is missing"; echo "WINDOW FAIL"; exit 1; }
done

build=build/window
mkdir -p $build
threads=${WINDOW_THREADS:-2}

start=$(date +%s)
if ! verilator --binary --timing --assert -j "$threads" -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
        --x-assign unique --x-initial unique \
        --timescale 1ns/1ps +define+FUNCTIONAL --top-module window_tb -Mdir $build/obj \
        "${models[@]}" "${sources[@]}" tests/window/window_tb.sv > $build/build.log 2>&1; then
    tail -n 40 $build/build.log
    echo "WINDOW FAIL (build)"
    exit 1
fi
built=$(date +%s)

log=$build/run$(printf '%s' "$@" | tr -c 'A-Za-z0-9_' '_').log
status=0
# power up from random flop and memory contents
timeout 300 $build/obj/Vwindow_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$log" 2>&1 || status=$?
cat "$log"
echo "window: build $(( built - start )) s, run $(( $(date +%s) - built )) s"

if [ $status -ne 0 ]; then
    echo "WINDOW FAIL (exit $status)"
    exit 1
fi
if ! grep -qx "WINDOW PASS" "$log" || grep -q "^WINDOW FAIL\|^ERROR\|%Error\|%Fatal" "$log"; then
    exit 1
fi
