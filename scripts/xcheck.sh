#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

patch_file=""
if [ "${1:-}" = "--patch" ]; then
    patch_file=$2
    shift 2
fi
plusargs=("$@")

# tools and kit models; a missing one fails the check
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "xcheck: $tool is not installed"; echo "XCHECK FAIL"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "xcheck: PDK_ROOT is not set"; echo "XCHECK FAIL"; exit 1; }

# Icarus 12 leaves the delayed nets of the kit's timing checks floating, so the clock gate
# model puts out X whatever its inputs. Version 13 connects them.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
    echo "xcheck: Icarus Verilog 13 or later is needed, found '$(iverilog -V 2>&1 | head -n 1)'"
    echo "XCHECK FAIL"
    exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for model in "${models[@]}" tests/xcheck/xcheck_tb.sv tests/xcheck/icarus_sources.py design.json; do
    [ -f "$model" ] || { echo "xcheck: $model is missing"; echo "XCHECK FAIL"; exit 1; }
done

# one directory for each case
case_name=clean
if [ -n "$patch_file" ]; then
    case_name=$(basename "$patch_file" .patch)
fi
if [ ${#plusargs[@]} -gt 0 ]; then
    case_name=$case_name$(printf '%s' "${plusargs[@]}" | tr -c 'A-Za-z0-9_' '_')
fi
work=build/xcheck/$case_name
rm -rf "$work"
mkdir -p "$work"

# a patched case runs on a scratch copy of the RTL
source_root=$root
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || { echo "xcheck: $patch_file is missing"; echo "XCHECK FAIL"; exit 1; }
    mkdir -p "$work/tree"
    cp -r rtl design.json "$work/tree/"
    patch -s -p1 -d "$work/tree" < "$patch_file" || { echo "xcheck: $patch_file does not apply"; echo "XCHECK FAIL"; exit 1; }
    source_root=$work/tree
fi

python3 tests/xcheck/icarus_sources.py "$source_root" "$work/rtl" || { echo "XCHECK FAIL (sources)"; exit 1; }

start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s xcheck_tb "${models[@]}" -c "$work/rtl/files.txt" tests/xcheck/xcheck_tb.sv > "$work/build.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$work/build.log" | head -n 40
    echo "XCHECK FAIL (build)"
    exit 1
fi

status=0
timeout 600 vvp -n "$work/xcheck.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
echo "xcheck: $(( $(date +%s) - start )) s to build and run"

if [ $status -ne 0 ]; then
    echo "XCHECK FAIL (vvp exit $status)"
    exit 1
fi
if ! grep -qx "XCHECK PASS" "$work/run.log" || grep -q "^XCHECK FAIL\|^UNKNOWN\|^ERROR" "$work/run.log"; then
    exit 1
fi
