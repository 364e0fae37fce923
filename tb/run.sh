#!/bin/sh
# Builds the testbench once with Verilator and runs every entry of the bench's plusargs in design.json.
set -u
cd "$(dirname "$0")/.."

build=build/tb
period=8.477
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $build/runs.txt

# build; the pad models declare their pads inout, which Verilator reports as ASSIGNIN on the chip's inputs
verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -j 3 +define+FUNCTIONAL --top-module psync_tb -Mdir $build/obj -o psync_tb \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $rtl $bench > $build/build.log 2>&1
if [ $? -ne 0 ] || [ ! -x $build/obj/psync_tb ]; then
  grep "%Error" $build/build.log | head -20
  echo "build failed"
  echo "0 passed, $(wc -l < $build/runs.txt) failed"
  exit 1
fi

# runs, judged by the last line that Verilator itself did not print
passed=0
failed=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  start=$(date +%s.%N)
  $build/obj/psync_tb $args +period_ns=$period > $log 2>&1
  finish=$(date +%s.%N)
  seconds=$(echo "$finish - $start" | bc)
  last=$(grep -v '^- ' $log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed\|failed assertion" $log; then
    passed=$((passed + 1))
    printf 'PASS %-20s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-20s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'ERROR\|%Error\|Assertion' $log)"
  fi
done < $build/runs.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
