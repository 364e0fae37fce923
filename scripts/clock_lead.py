import argparse
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

# the specification's lead of the SRAM clock pins ahead of the mean register leaf, at the slow corner
lead_range = (0.6, 1.0)

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                    help="extracted parasitics of a corner (slow, typ, fast), instead of placement estimates")
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
os.environ.setdefault("THREADS", "4")
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {root}/flow/kit.tcl")
design.evalTclString(f"source {root}/flow/corners.tcl")
design.evalTclString(f"source {root}/flow/arrivals.tcl")
design.readDb(arguments.database)
block = design.getBlock()
design.evalTclString(f"source {root}/flow/routing.tcl")
design.evalTclString(f"read_sdc {root}/constraints/func.sdc")
design.evalTclString("set_propagated_clock [all_clocks]")
if arguments.spef:
    for corner, spef in arguments.spef:
        design.evalTclString(f"read_spef -corner {corner} {spef}")
else:
    design.evalTclString("estimate_parasitics -placement")

# the core tree begins at the core clock mux
muxes = [inst for inst in block.getInsts() if re.search(r"u_core_clk_mux\.u_mux$", inst.getName())]
if len(muxes) != 1:
    sys.exit(f"clock_lead: {len(muxes)} core clock muxes")
core_net = muxes[0].findITerm("X").getNet().getName()
design.evalTclString(f"set registers [tree_registers [[ord::get_db_block] findNet {{{core_net}}}]]")
register_count = int(design.evalTclString("llength $registers"))
if register_count == 0:
    sys.exit("clock_lead: no registers on the core tree")

sram_pins = [f"{inst.getName()}/{pin}" for inst in block.getInsts() if inst.getMaster().isBlock()
             for pin in ("A_CLK", "A_BIST_CLK")]
if len(sram_pins) != 12:
    sys.exit(f"clock_lead: {len(sram_pins)} SRAM clock pins, 12 expected")

failed = []
print(f"{'corner':6} {'pin':45} {'arrival':>8} {'leaves':>8} {'lead':>6}")
for corner in ("slow", "fast"):
    leaves = float(design.evalTclString(f"mean_latency $registers core_clk {corner}"))
    for name in sram_pins:
        instance, pin = name.rsplit("/", 1)
        arrival = float(design.evalTclString(
            f"clock_latency [get_pins -of_objects [sta::find_instance {{{instance}}}] -filter \"name == {pin}\"] core_clk {corner}"))
        lead = leaves - arrival
        verdict = ""
        if corner == "slow" and not lead_range[0] <= lead <= lead_range[1]:
            failed.append(name)
            verdict = f"  outside {lead_range[0]} to {lead_range[1]} ns"
        print(f"{corner:6} {name:45} {arrival:8.3f} {leaves:8.3f} {lead:6.3f}{verdict}")

print(f"{register_count} registers on the core tree, times in ns")
if failed:
    print(f"FAIL: {len(failed)} SRAM clock pins miss the lead at the slow corner")
    sys.exit(1)
print("PASS: every SRAM clock pin leads the register leaves by 0.6 to 1.0 ns at the slow corner")
