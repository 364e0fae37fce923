#!/usr/bin/env bash
set -euo pipefail

# debian packages that the checks use
packages=()
command -v make >/dev/null || packages+=(make)
command -v rsync >/dev/null || packages+=(rsync)
command -v git >/dev/null || packages+=(git)
if [ ${#packages[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# python packages the model imports
python3 -c "import numpy" 2>/dev/null || python3 -m pip install --quiet numpy

# the EDA tools come with the machine; a missing one stops the run here
missing=0
for tool in yosys openroad verilator iverilog klayout signoff; do
    if ! command -v "$tool" >/dev/null; then
        echo "setup: $tool is not installed" >&2
        missing=1
    fi
done
[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "setup: PDK_ROOT has no ihp-sg13g2" >&2; missing=1; }
exit $missing
