#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# --broken PATCH runs the benches named after it on a copy of rtl/ with the patch applied, and passes only if
# each of them builds and fails
patch_file=""
if [ "${1:-}" = "--broken" ]; then
  patch_file=${2:-}
  shift 2 || true
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram="+define+FUNCTIONAL $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram="$sram $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
sram="$sram $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
jobs=${UNIT_JOBS:-3}
build=${UNIT_BUILD:-build/unit}
selected=("$@")
declare -A listed
failed=0
unbuilt=0
passed=0

rtl=rtl
if [ -n "$patch_file" ]; then
  if [ ! -f "$patch_file" ] || [ ${#selected[@]} -eq 0 ]; then
    echo "FAIL --broken needs an existing patch and the benches that must find it"
    exit 1
  fi
  build=$build/$(basename "$patch_file" .patch)
  rm -rf "$build/tree"
  mkdir -p "$build/tree"
  cp -r rtl "$build/tree/"
  if ! patch -s -p1 -d "$build/tree" < "$patch_file"; then
    echo "FAIL $patch_file does not apply"
    exit 1
  fi
  rtl=$build/tree/rtl
fi

wanted() {
  [ ${#selected[@]} -eq 0 ] || [[ " ${selected[*]} " =~ " $1 " ]]
}

# last line PASS, no error
verdict() {
  local name=$1
  local status=$2
  local log=$3
  local expected=$4
  local last=$(grep -v '^- ' $log | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "$expected" ] || grep -q "%Error\|%Fatal" $log; then
    echo "FAIL $name (exit $status, see $log)"
    failed=1
  else
    echo "pass $name"
    passed=$((passed + 1))
  fi
}

run() {
  local bench=$1
  shift
  listed[$bench]=1
  if ! wanted $bench; then
    return
  fi
  mkdir -p $build/$bench
  local log=$build/$bench/run.log
  if ! verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --top-module $bench -Mdir $build/$bench/obj \
      tests/unit/$bench.sv "$@" > $build/$bench/build.log 2>&1; then
    echo "FAIL $bench (build, see $build/$bench/build.log)"
    failed=1
    unbuilt=1
    return
  fi
  timeout 60 $build/$bench/obj/V$bench +verilator+quiet > $log 2>&1
  verdict $bench $? $log PASS
}

# the chip bench, for tests named psync_tb:TEST only, since the sign-off runs it on every landing
chip() {
  local tests=()
  for name in "${selected[@]}"; do
    [[ $name == psync_tb:* ]] && tests+=("${name#psync_tb:}")
  done
  [ ${#tests[@]} -gt 0 ] || return
  mkdir -p $build/psync_tb
  local sources=$(python3 -c "import json; print(' '.join('$rtl/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))")
  if ! verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
      --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module psync_tb -Mdir $build/psync_tb/obj \
      $kit/sg13g2_io/verilog/sg13g2_io.v $cells $sram $sources tb/dac_monitor.sv tb/psync_tb.sv \
      > $build/psync_tb/build.log 2>&1; then
    echo "FAIL psync_tb (build, see $build/psync_tb/build.log)"
    failed=1
    unbuilt=1
    return
  fi
  for test in "${tests[@]}"; do
    local log=$build/psync_tb/$test.log
    timeout 120 $build/psync_tb/obj/Vpsync_tb +verilator+quiet +test=$test +period_ns=8.477 > $log 2>&1
    verdict psync_tb:$test $? $log "BENCH PASS"
  done
}

# benches
run pn_gen_tb $rtl/pn_gen.sv
run search_tb $rtl/timebase.sv $rtl/seq.sv $rtl/snap.sv $rtl/srch.sv $rtl/srch_lane.sv $rtl/pn_gen.sv $rtl/egy.sv \
  $rtl/clk_gate.sv $rtl/sram_512x32.sv $rtl/sram_512x64.sv $sram $cells
run ring_if_tb $rtl/ring_if.sv $rtl/regs.sv $rtl/sync_bit.sv $rtl/rst_sync.sv
run mbist_tb $rtl/mbist.sv $rtl/mbist_collar.sv $rtl/sync_bit.sv $rtl/sram_512x32.sv $rtl/sram_512x64.sv $sram
run adc_if_tb $rtl/adc_if.sv $rtl/sync_bit.sv
run dac_if_tb $rtl/dac_if.sv
run finger_dll_tb $rtl/finger_dll.sv
run fll_tb $rtl/fll.sv
run finger_tb $rtl/finger.sv $rtl/finger_dll.sv $rtl/pn_gen.sv $rtl/fe_decim.sv $rtl/timebase.sv $rtl/clk_gate.sv $cells
run tracking_tb $rtl/adc_if.sv $rtl/sync_bit.sv $rtl/fe_derot.sv $rtl/fe_sine_table.sv $rtl/fe_interp.sv $rtl/fe_decim.sv \
  $rtl/timebase.sv $rtl/finger.sv $rtl/finger_dll.sv $rtl/pn_gen.sv $rtl/fll.sv $rtl/dac_if.sv $rtl/clk_gate.sv $cells
chip

# every bench needs a line above, and every name asked for a bench
for file in tests/unit/*_tb.sv; do
  bench=$(basename $file .sv)
  if [ -z "${listed[$bench]:-}" ]; then
    echo "FAIL $bench (no line in run.sh)"
    failed=1
  fi
done
for name in "${selected[@]}"; do
  if [ -z "${listed[$name]:-}" ] && [[ $name != psync_tb:* ]]; then
    echo "FAIL $name (no such bench)"
    failed=1
    unbuilt=1
  fi
done

if [ -n "$patch_file" ]; then
  if [ $unbuilt -ne 0 ] || [ $passed -ne 0 ]; then
    echo "FAIL the planted fault of $patch_file was not found by every bench named"
    exit 1
  fi
  echo "pass the planted fault of $patch_file was found"
  exit 0
fi
exit $failed
