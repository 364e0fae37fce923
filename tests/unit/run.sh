#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram="+define+FUNCTIONAL $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram="$sram $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
sram="$sram $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
jobs=${UNIT_JOBS:-3}
build=build/unit
selected=("$@")
declare -A listed
failed=0

run() {
  local bench=$1
  shift
  listed[$bench]=1
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $bench " ]]; then
    return
  fi
  mkdir -p $build/$bench
  local log=$build/$bench/run.log
  if ! verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --top-module $bench -Mdir $build/$bench/obj \
      tests/unit/$bench.sv "$@" > $build/$bench/build.log 2>&1; then
    echo "FAIL $bench (build, see $build/$bench/build.log)"
    failed=1
    return
  fi
  timeout 60 $build/$bench/obj/V$bench +verilator+quiet > $log 2>&1
  local status=$?
  local last=$(grep -v '^- .*Verilog \$finish' $log | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "PASS" ] || grep -q "%Error\|%Fatal" $log; then
    echo "FAIL $bench (exit $status, see $log)"
    failed=1
  else
    echo "pass $bench"
  fi
}

# benches
run pn_gen_tb rtl/pn_gen.sv
run search_tb rtl/timebase.sv rtl/seq.sv rtl/snap.sv rtl/srch.sv rtl/srch_lane.sv rtl/pn_gen.sv rtl/egy.sv \
  rtl/clk_gate.sv rtl/sram_512x32.sv rtl/sram_512x64.sv $sram $cells
run ring_if_tb rtl/ring_if.sv rtl/regs.sv rtl/sync_bit.sv rtl/rst_sync.sv
run mbist_tb rtl/mbist.sv rtl/mbist_collar.sv rtl/sync_bit.sv rtl/sram_512x32.sv rtl/sram_512x64.sv $sram
run adc_if_tb rtl/adc_if.sv rtl/sync_bit.sv
run dac_if_tb rtl/dac_if.sv
run finger_dll_tb rtl/finger_dll.sv
run fll_tb rtl/fll.sv
run finger_tb rtl/finger.sv rtl/finger_dll.sv rtl/pn_gen.sv rtl/fe_decim.sv rtl/timebase.sv rtl/clk_gate.sv $cells
run tracking_tb rtl/adc_if.sv rtl/sync_bit.sv rtl/fe_derot.sv rtl/fe_sine_table.sv rtl/fe_interp.sv rtl/fe_decim.sv \
  rtl/timebase.sv rtl/finger.sv rtl/finger_dll.sv rtl/pn_gen.sv rtl/fll.sv rtl/dac_if.sv rtl/clk_gate.sv $cells

# every bench needs a line above
for file in tests/unit/*_tb.sv; do
  bench=$(basename $file .sv)
  if [ -z "${listed[$bench]:-}" ]; then
    echo "FAIL $bench (no line in run.sh)"
    failed=1
  fi
done

exit $failed
