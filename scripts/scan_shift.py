import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist written from the database")
parser.add_argument("chains", help="chain report of the scan stage")
parser.add_argument("--work", default="build/scan_shift")
parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                    help="tie low the scan input of a register halfway along this chain, to see the check fail")
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
chains = json.loads(Path(arguments.chains).read_text())
netlist = Path(arguments.netlist).read_text()

# every scan register of the netlist lies on one of the chains
registers = len(re.findall(r"^\s*sg13g2_sdf\w+\s", netlist, re.M))
stitched = sum(chain["flops"] for chain in chains)
if registers != stitched or len(chains) != 4:
    sys.exit(f"SCAN FAIL: {len(chains)} chains hold {stitched} registers, the netlist has {registers}")

if arguments.broken is not None:
    elements = [name for name in chains[arguments.broken]["elements"] if not name.startswith("scan_lockup")]
    name = elements[len(elements) // 2].replace("\\", "")
    start = netlist.index(f" \\{name} ")
    end = netlist.index(");", start)
    cell = netlist[start:end]
    netlist = netlist[:start] + re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell) + netlist[end:]
    print(f"scan input of {name} tied low")
(work / "netlist.v").write_text(netlist)

# cell models from the kit's typical Liberty, which leave out the clock gate, so that has a model of its own
libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
script += [f"write_verilog -noattr {work / 'cells.v'}"]
subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True)

# Empty modules for the SRAMs, whose outputs no register takes while it shifts, and for the pad ring's
# fillers, corners and bond pads.
defined = set(re.findall(r"^module (\w+)", (work / "cells.v").read_text(), re.M)) | {"sg13g2_slgcp_1"}
stubs = []
for cell in sorted(set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", netlist, re.M)) - defined - {"module"}):
    connections = re.search(rf"^\s*{cell}\s+\S+\s*\(([^;]*)\);", netlist, re.M).group(1)
    pins = sorted(set(re.findall(r"\.(\w+)\(", connections)))
    stubs.append(f"module {cell} ({', '.join(f'input {pin}' for pin in pins)});\nendmodule\n")
(work / "stubs.v").write_text("\n".join(stubs))

# A chain that begins with falling-edge registers shows each bit one rising edge earlier.
latencies = [chain["flops"] - (1 if chain["falling"] else 0) for chain in chains]
sources = [root / "tests/scan/scan_shift_tb.sv", root / "tests/scan/sg13g2_slgcp_1.v",
           work / "cells.v", work / "stubs.v", work / "netlist.v"]
subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift",
                *map(str, sources)], check=True, stdout=subprocess.DEVNULL)
result = subprocess.run([str(work / "obj" / "scan_shift"), *[f"+latency{index}={latency}" for index, latency in enumerate(latencies)]],
                        capture_output=True, text=True)
lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
print("\n".join(lines))
passed = result.returncode == 0 and "SCAN PASS" in lines and "SCAN FAIL" not in lines
sys.exit(0 if passed else 1)
