#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

# --broken runs on a planted fault and passes only if the bench builds and at least one run fails
patch_file=""
broken=0
if [ "${1:-}" = "--patch" ] || [ "${1:-}" = "--broken" ]; then
    [ "$1" = "--broken" ] && broken=1
    patch_file=$2
    shift 2
fi

for tool in verilator python3 timeout patch; do
    command -v "$tool" >/dev/null || { echo "resets: $tool is not installed"; echo "RESETS FAIL"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "resets: PDK_ROOT is not set"; echo "RESETS FAIL"; exit 1; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
bench=(tb/dac_monitor.sv tests/resets/resets_tb.sv)

# name and plusargs of each run. The power runs start from random flop and memory contents, and each group of
# them must give one output trace.
runs=(
    "power_zero +case=power +verilator+rand+reset+0"
    "power_seed1 +case=power +verilator+rand+reset+2 +verilator+seed+1"
    "power_seed2 +case=power +verilator+rand+reset+2 +verilator+seed+2"
    "power_seed3 +case=power +verilator+rand+reset+2 +verilator+seed+3"
    "power_seed4 +case=power +verilator+rand+reset+2 +verilator+seed+4"
    "power_seed5 +case=power +verilator+rand+reset+2 +verilator+seed+5"
    "power_rst_n_zero +case=power_rst_n +verilator+rand+reset+0"
    "power_rst_n_seed6 +case=power_rst_n +verilator+rand+reset+2 +verilator+seed+6"
    "power_rst_n_seed7 +case=power_rst_n +verilator+rand+reset+2 +verilator+seed+7"
    "power_rst_n_seed8 +case=power_rst_n +verilator+rand+reset+2 +verilator+seed+8"
    "rst_n +case=rst_n +verilator+rand+reset+2 +verilator+seed+11"
    "adc +case=adc +verilator+rand+reset+2 +verilator+seed+12"
    "dsp +case=dsp +verilator+rand+reset+2 +verilator+seed+13"
    "ring +case=ring +verilator+rand+reset+2 +verilator+seed+14"
    "all +case=all +verilator+rand+reset+2 +verilator+seed+15"
    "sweep_adc_adc_phase0 +case=sweep_adc_adc +first=0 +last=47 +adc_offset_ns=13.7"
    "sweep_adc_adc_phase1 +case=sweep_adc_adc +first=0 +last=47 +adc_offset_ns=15.8"
    "sweep_adc_adc_phase2 +case=sweep_adc_adc +first=0 +last=47 +adc_offset_ns=17.9"
    "sweep_adc_adc_phase3 +case=sweep_adc_adc +first=0 +last=47 +adc_offset_ns=20.1"
    "sweep_adc_rst_n_phase0 +case=sweep_adc_rst_n +first=0 +last=47 +adc_offset_ns=13.7"
    "sweep_adc_rst_n_phase2 +case=sweep_adc_rst_n +first=0 +last=47 +adc_offset_ns=17.9"
    "sweep_adc_dsp +case=sweep_adc_dsp +first=0 +last=47"
    "sweep_ring_dsp +case=sweep_ring_dsp +first=0 +last=96 +limit_us=8000"
    "sweep_ring_adc +case=sweep_ring_adc +first=0 +last=96 +limit_us=8000"
    "sweep_ring_rst_n +case=sweep_ring_rst_n +first=0 +last=96 +limit_us=8000"
    "sweep_ring_ring +case=sweep_ring_ring +first=0 +last=96 +limit_us=8000"
    "bist +case=bist +verilator+rand+reset+2 +verilator+seed+21"
    "bist_rst_n +case=bist_rst_n +verilator+rand+reset+2 +verilator+seed+22"
    "bist_mode +case=bist_mode +verilator+rand+reset+2 +verilator+seed+23"
    "capture_dsp +case=capture_dsp +verilator+rand+reset+2 +verilator+seed+24"
    "capture_adc +case=capture_adc +verilator+rand+reset+2 +verilator+seed+25"
    "capture_ring +case=capture_ring +verilator+rand+reset+2 +verilator+seed+26"
    "capture_rst_n +case=capture_rst_n +verilator+rand+reset+2 +verilator+seed+27"
    "test_rst_n +case=test_rst_n +verilator+rand+reset+2 +verilator+seed+31"
    "test_dsp +case=test_dsp +verilator+rand+reset+2 +verilator+seed+32"
    "test_adc +case=test_adc +verilator+rand+reset+2 +verilator+seed+33"
    "test_ring +case=test_ring +verilator+rand+reset+2 +verilator+seed+34"
    "test_all +case=test_all +verilator+rand+reset+2 +verilator+seed+35"
)

# a subset by name from the command line
if [ $# -gt 0 ]; then
    selected=()
    for run in "${runs[@]}"; do
        for name in "$@"; do
            [ "${run%% *}" = "$name" ] && selected+=("$run")
        done
    done
    [ ${#selected[@]} -gt 0 ] || { echo "resets: no run named $*"; echo "RESETS FAIL"; exit 1; }
    runs=("${selected[@]}")
fi

mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
for file in "${models[@]}" "${sources[@]}" "${bench[@]}"; do
    [ -f "$file" ] || { echo "resets: $file is missing"; echo "RESETS FAIL"; exit 1; }
done

# a patched case runs on a copy of the RTL
case_name=clean
source_root=.
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || { echo "resets: $patch_file is missing"; echo "RESETS FAIL"; exit 1; }
    case_name=$(basename "$patch_file" .patch)
fi
build=${RESETS_BUILD:-build/rtl-resets}/$case_name
rm -rf "$build"
mkdir -p "$build"
if [ -n "$patch_file" ]; then
    mkdir -p "$build/tree"
    cp -r rtl design.json "$build/tree/"
    patch -s -p1 -d "$build/tree" < "$patch_file" || { echo "resets: $patch_file does not apply"; echo "RESETS FAIL"; exit 1; }
    source_root=$build/tree
fi
sources=("${sources[@]/#/$source_root/}")

threads=${RESETS_THREADS:-2}
start=$(date +%s)
if ! verilator --binary --timing --assert -j "$threads" -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
        --x-assign unique --x-initial unique \
        --timescale 1ns/1ps +define+FUNCTIONAL --top-module resets_tb -Mdir "$build/obj" \
        "${models[@]}" "${sources[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    tail -n 40 "$build/build.log"
    echo "RESETS FAIL (build)"
    exit 1
fi
echo "resets: built in $(( $(date +%s) - start )) s"

# each run alone within its time limit, two at a time
run_one() {
    local name=${1%% *}
    local plusargs=${1#* }
    local log=$build/$name.log
    local begin status
    begin=$(date +%s)
    status=0
    # shellcheck disable=SC2086
    timeout 120 "$build/obj/Vresets_tb" +verilator+quiet $plusargs > "$log" 2>&1 || status=$?
    echo "$name $status $(( $(date +%s) - begin ))" > "$build/$name.status"
}
export -f run_one
export build

printf '%s\n' "${runs[@]}" | xargs -P "$threads" -I{} bash -c 'run_one "$@"' _ {}

failed=0
declare -A digests
printf '%-22s %-6s %8s  %s\n' run result seconds detail
for run in "${runs[@]}"; do
    name=${run%% *}
    log=$build/$name.log
    read -r _ status seconds < "$build/$name.status"
    result=PASS
    detail=""
    if [ "$status" -ne 0 ]; then
        result=FAIL
        detail="exit $status"
    elif ! grep -q "^RESETS PASS" "$log" || grep -q "^RESETS FAIL\|^ERROR\|%Error\|%Fatal" "$log"; then
        result=FAIL
    fi
    if [ $result = FAIL ]; then
        failed=1
        detail="$detail $(grep -m 1 "^ERROR\|%Error\|%Fatal\|RESETS FAIL" "$log" || true)"
    fi
    digest=$(sed -n 's/^DIGEST \([0-9a-f]*\).*/\1/p' "$log")
    if [[ $name == power_* ]]; then
        group=${name%_*}
        digests[$group]="${digests[$group]:-} ${digest:-none}"
        detail="$detail digest ${digest:-none}"
    fi
    printf '%-22s %-6s %8s  %s\n' "$name" "$result" "$seconds" "$detail"
done

# the same output trace from every start state
for group in "${!digests[@]}"; do
    # shellcheck disable=SC2086
    if [[ ${digests[$group]} == *none* ]] || [ "$(printf '%s\n' ${digests[$group]} | sort -u | wc -l)" -ne 1 ]; then
        echo "resets: the output traces of $group differ between start states"
        failed=1
    fi
done

echo "resets: $(( $(date +%s) - start )) s in all"
if [ $broken -eq 1 ]; then
    if [ $failed -eq 0 ]; then
        echo "RESETS FAIL (the planted fault of $patch_file was not found)"
        exit 1
    fi
    echo "RESETS PASS (the planted fault of $patch_file was found)"
    exit 0
fi
if [ $failed -ne 0 ]; then
    echo "RESETS FAIL"
    exit 1
fi
echo "RESETS PASS"
