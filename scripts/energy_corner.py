import argparse
import collections
import os
import re
from pathlib import Path

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--parasitics", choices=["placement", "global_route", "extracted", "none"], default="placement")
parser.add_argument("--spef", help="the flow's extraction at the slow corner, with --parasitics extracted")
parser.add_argument("--label", default="")
parser.add_argument("--signoff", help="a sign-off run's folder, whose slow func timing gives the accumulate's slack")
arguments = parser.parse_args()

root = os.environ["ROOT"]
tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
design.evalTclString(f"source {root}/flow/kit.tcl")
design.evalTclString(f"source {root}/flow/energy_cells.tcl")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
# the channel between the energy macros' faces
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock() and ".u_egy_ram" in inst.getName()),
                key=lambda inst: inst.getName())
if len(macros) != 2:
    raise SystemExit(f"energy_corner: {len(macros)} energy macros")
lower, upper = sorted(macros, key=lambda inst: inst.getBBox().yMin())
channel = (lower.getBBox().xMin(), lower.getBBox().yMax(), block.getCoreArea().xMax(), upper.getBBox().yMin())
print(f"{arguments.label} channel {channel[0] / micron:.2f} {channel[1] / micron:.2f} "
       f"{channel[2] / micron:.2f} {channel[3] / micron:.2f} um, {(channel[3] - channel[1]) / micron:.2f} um high")


def inside(box):
    return box.xMin() >= channel[0] and box.xMax() <= channel[2] and box.yMin() >= channel[1] and box.yMax() <= channel[3]


# energy logic and local density
names = design.evalTclString("join [lmap inst [energy_cells [ord::get_db_block]] {$inst getName}] \\n")
energy = [block.findInst(name) for name in names.split("\n")]
outside = [inst for inst in energy if not inside(inst.getBBox())]
flops = [inst for inst in energy if "sdf" in inst.getMaster().getName()]
energy_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in energy) / micron ** 2
print(f"energy logic: {len(energy)} cells ({len(flops)} flops), {energy_area:.0f} um2, "
       f"{len(energy) - len(outside)} inside the channel, {len(outside)} outside")

row_area = 0
for row in block.getRows():
    box = row.getBBox()
    if inside(box) or (box.yMin() >= channel[1] and box.yMax() <= channel[3]):
        width = min(box.xMax(), channel[2]) - max(box.xMin(), channel[0])
        row_area += max(0, width) * box.dy()
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().isFiller() and inside(inst.getBBox()))
if row_area == 0:
    raise SystemExit("energy_corner: no rows in the channel")
print(f"channel rows {row_area / micron ** 2:.0f} um2, cells {cell_area / micron ** 2:.0f} um2, "
       f"local density {100 * cell_area / row_area:.1f}%")

# Read-data and write-data nets, each with the nets of the buffers between the macro pin and the logic,
# routed lengths once routed and half perimeters before
routed = all(iterm.getNet() is None or iterm.getNet().getWire() is not None
             for macro in macros for iterm in macro.getITerms() if iterm.getMTerm().getName().split("[")[0] in ("A_DIN", "A_DOUT"))


def length(net):
    if routed:
        return net.getWire().getLength() / micron
    box = net.getTermBBox()
    return (box.dx() + box.dy()) / micron


def buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def downstream(net, owner):
    total, count = length(net), 0
    for load in net.getITerms():
        inst = load.getInst()
        if inst != owner and load.isInputSignal() and buffer(inst):
            output = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())
            more, inner = downstream(output, inst)
            total, count = total + more, count + 1 + inner
    return total, count


def upstream(net):
    total, count = length(net), 0
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    while driver is not None and buffer(driver.getInst()):
        net = next(iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal())
        total, count = total + length(net), count + 1
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return total, count


# both macros take the same write data, so a write-data net counts once
paths = {"A_DOUT": [], "A_DIN": []}
seen = set()
for macro in macros:
    for iterm in macro.getITerms():
        kind = iterm.getMTerm().getName().split("[")[0]
        if kind in paths and iterm.getNet() is not None and iterm.getNet().getName() not in seen:
            seen.add(iterm.getNet().getName())
            total, count = downstream(iterm.getNet(), macro) if kind == "A_DOUT" else upstream(iterm.getNet())
            paths[kind].append((total, count, f"{macro.getName()}/{iterm.getMTerm().getName()}"))
# the buffers right at the read-data outputs, by the repair that named them
first_buffers = collections.Counter()
for macro in macros:
    for iterm in macro.getITerms():
        if iterm.getMTerm().getName().startswith("A_DOUT") and iterm.getNet() is not None:
            for load in iterm.getNet().getITerms():
                if load.getInst() != macro and buffer(load.getInst()):
                    first_buffers[re.match(r"(sram_dout|load_buffer|macro_buffer|[a-z]+)", load.getInst().getName()).group(1)] += 1
measure = "routed length" if routed else "half perimeter"
for kind, name in [("A_DOUT", "read data"), ("A_DIN", "write data")]:
    total = sum(path[0] for path in paths[kind])
    longest = max(paths[kind])
    buffered = [path for path in paths[kind] if path[1]]
    print(f"{name}: {len(paths[kind])} nets, {measure} {total:.0f} um in all, longest {longest[0]:.0f} um "
          f"(at {longest[2]}), {len(buffered)} nets with {sum(path[1] for path in buffered)} buffers on the way")
print("buffers at the read-data outputs: " + (", ".join(f"{name} {count}" for name, count in sorted(first_buffers.items()))
                                              or "none"))

# no spare cells: every cell with an output drives a load or a port
unloaded = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isPad() or master.isCover() or master.isFiller() or master.isEndCap():
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if outputs and not any(net is not None and (net.getBTerms() or any(load.getInst() != inst and load.isInputSignal()
                                                                       for load in net.getITerms()))
                           for net in outputs):
        unloaded.append(inst.getName())
print(f"cells whose outputs drive nothing: {len(unloaded)} {unloaded[:3]}")

# the accumulate, into the energy macros' write data, at the slow corner
design.evalTclString(f"source {root}/flow/routing.tcl")
paths = [("write data, from any register", ""),
         ("accumulate, from the read registers", "-from [get_cells {u_core.u_egy.read_data*}]")]
if arguments.parasitics == "global_route":
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {root}/constraints/func.sdc")
    design.evalTclString("estimate_parasitics -global_routing")
elif arguments.parasitics == "extracted":
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {root}/constraints/func.sdc")
    design.evalTclString(f"read_spef {arguments.spef}")
elif arguments.parasitics == "placement":
    design.evalTclString(f"read_sdc {root}/constraints/func.sdc")
    design.evalTclString("estimate_parasitics -placement")
else:
    paths = []
source = {"placement": "placement estimate", "global_route": "global route estimate",
          "extracted": "the flow's final extraction, PDK Liberty"}.get(arguments.parasitics)
for name, start in paths:
    design.evalTclString(f"set path [find_timing_paths {start} -to [get_pins u_core.u_egy_ram*.u_macro/A_DIN*] -path_delay max]")
    slack = float(design.evalTclString("get_property [lindex $path 0] slack"))
    first = design.evalTclString("get_full_name [get_property [lindex $path 0] startpoint]")
    last = design.evalTclString("get_full_name [get_property [lindex $path 0] endpoint]")
    print(f"{name}: setup slack {slack:+.3f} ns at slow, {source}, {first} to {last}")

# sign-off's own slack at each energy macro's write-data pin, the worst path's start alone
if arguments.signoff:
    table = Path(arguments.signoff) / "timing" / "func" / "slow_1p08V_125C" / "sta.tsv"
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"] and re.search(r"u_egy_ram[01]\.u_macro/A_DIN", fields[5]):
            start = "read registers" if fields[6].startswith("u_core.u_egy.read_data") else "other"
            if start not in worst or float(fields[4]) < float(worst[start][4]):
                worst[start] = fields
    if not worst:
        raise SystemExit(f"energy_corner: no write-data endpoint in {table}")
    for start, fields in sorted(worst.items()):
        print(f"write data at sign-off, worst path from {start}: setup slack {float(fields[4]):+.3f} ns at "
              f"slow_1p08V_125C, {fields[6]} to {fields[5]}")
