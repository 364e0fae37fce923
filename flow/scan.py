import json
import os
import re

import numpy
import odb
from openroad import Design, Tech

root = os.environ["ROOT"]
build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/detail_place.odb")
design.evalTclString(f"source {root}/flow/kit.tcl")
block = design.getBlock()
db = design.getDb()


def port_pad(port):
    net = block.findBTerm(port).getNet()
    return next(iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().isPad())


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# tree roots: the two clock muxes and the ring clock pad
def mux_output(pattern):
    found = [inst for inst in block.getInsts() if re.search(pattern, inst.getName())]
    if len(found) != 1:
        raise SystemExit(f"scan: {len(found)} instances match {pattern}")
    return found[0].findITerm("X").getNet()


roots = {
    mux_output(r"u_core_clk_mux\.u_mux$").getName(): "core",
    mux_output(r"u_adc_clk_mux\.u_mux$").getName(): "adc",
    port_pad("ring_clk").findITerm("p2c").getNet().getName(): "ring",
}

# clock inputs of the cells that may stand between a root and a register
clock_inputs = {"sg13g2_slgcp_1": "CLK", "sg13g2_inv_1": "A", "sg13g2_buf_1": "A"}


def tree_of(flop):
    net = flop.findITerm("CLK").getNet()
    falling = False
    while net.getName() not in roots:
        source = driver(net).getInst()
        master = source.getMaster().getName()
        if master not in clock_inputs:
            raise SystemExit(f"scan: {flop.getName()} is clocked through {source.getName()} ({master})")
        falling ^= master.startswith("sg13g2_inv")
        net = source.findITerm(clock_inputs[master]).getNet()
    return roots[net.getName()], falling


flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")),
               key=lambda inst: inst.getName())
trees = {flop.getName(): tree_of(flop) for flop in flops}


# A synchroniser's first stage is followed by its second, so that it feeds no other register or port
# and the crossing stays a clean two-stage synchroniser.
class Unit:
    def __init__(self, members):
        self.members = members
        self.tree, self.falling = trees[members[0].getName()]
        self.x, self.y = centre(members[0])
        self.synchroniser = len(members) > 1


second_stages = {}
for flop in flops:
    if re.search(r"sync\.meta\$", flop.getName()):
        loads = [iterm.getInst() for iterm in flop.findITerm("Q").getNet().getITerms()
                 if iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")]
        if len(loads) != 1 or trees[loads[0].getName()] != trees[flop.getName()]:
            raise SystemExit(f"scan: first stage {flop.getName()} feeds {len(loads)} registers")
        second_stages[flop.getName()] = loads[0]
followers = {inst.getName() for inst in second_stages.values()}
units = [Unit([flop, second_stages[flop.getName()]] if flop.getName() in second_stages else [flop])
         for flop in flops if flop.getName() not in followers]


def size(group):
    return sum(len(unit.members) for unit in group)


def nearest_order(group, start):
    points = numpy.array([(unit.x, unit.y) for unit in group], dtype=float)
    free = numpy.ones(len(group), dtype=bool)
    order = []
    position = numpy.array(start, dtype=float)
    while free.any():
        distance = numpy.abs(points - position).sum(axis=1)
        distance[~free] = numpy.inf
        # a segment never begins on a first stage, whose scan input would then come from another tree or a port
        if not order:
            distance[[unit.synchroniser for unit in group]] = numpy.inf
        pick = int(numpy.argmin(distance))
        free[pick] = False
        order.append(group[pick])
        position = points[pick]
    return order


def take(group, count):
    taken, rest = [], []
    for unit in group:
        (taken if size(taken) + len(unit.members) <= count else rest).append(unit)
    return taken, rest


# Each chain begins and ends on ring registers, so that tst_si and tst_so keep the tester's budget against
# ring_clk in every mode. Chain 0 begins instead on the falling-edge ADC registers and the rest of the ADC tree.
chain_count = 4
scan_in = [port_pad(f"tst_si[{index}]") for index in range(chain_count)]
scan_out = [port_pad(f"tst_so[{index}]") for index in range(chain_count)]
lengths = [len(flops) // chain_count + (1 if index < len(flops) % chain_count else 0) for index in range(chain_count)]

ring = nearest_order([unit for unit in units if unit.tree == "ring"], centre(scan_in[1]))
ring_share = size(ring) / (2 * chain_count - 1)
heads, tails = [[]], []
for index in range(1, chain_count):
    head, ring = take(ring, round(ring_share))
    heads.append(nearest_order(head, centre(scan_in[index])))
for index in range(chain_count):
    tail, ring = take(ring, size(ring) if index == chain_count - 1 else round(ring_share))
    tails.append(tail)
adc = [unit for unit in units if unit.tree == "adc"]
falling = nearest_order([unit for unit in adc if unit.falling], centre(scan_in[0]))
heads[0] = falling + nearest_order([unit for unit in adc if not unit.falling], (falling[-1].x, falling[-1].y))

# core registers in upright strips from west to east, one for each chain
core = sorted((unit for unit in units if unit.tree == "core"), key=lambda unit: (unit.x, unit.y))
chains = []
for index in range(chain_count):
    strip, core = take(core, lengths[index] - size(heads[index]) - size(tails[index]))
    if index == chain_count - 1:
        strip += core
    start = (heads[index][-1].x, heads[index][-1].y) if heads[index] else centre(scan_in[index])
    strip = nearest_order(strip, start)
    tail = nearest_order(tails[index], (strip[-1].x, strip[-1].y))
    chains.append([flop for unit in heads[index] + strip + tail for flop in unit.members])

# stitch, with a lockup latch wherever a chain passes from one tree to another
latch_master = db.findMaster("sg13g2_dllrq_1")
tie_master = db.findMaster("sg13g2_tiehi")


def new_net(name):
    return odb.dbNet_create(block, name)


def place_beside(inst, neighbour):
    inst.setLocation(*neighbour.getLocation())
    inst.setPlacementStatus("PLACED")


report = []
lockups = 0
for index, chain in enumerate(chains):
    data = scan_in[index].findITerm("p2c").getNet()
    previous = None
    elements = []
    for flop in chain:
        if previous is not None and trees[previous.getName()][0] != trees[flop.getName()][0]:
            latch = odb.dbInst_create(block, latch_master, f"scan_lockup_{lockups}")
            tie = odb.dbInst_create(block, tie_master, f"scan_lockup_{lockups}_tie")
            place_beside(latch, previous)
            place_beside(tie, previous)
            high = new_net(f"scan_lockup_{lockups}_high")
            tie.findITerm("L_HI").connect(high)
            latch.findITerm("RESET_B").connect(high)
            latch.findITerm("GATE_N").connect(previous.findITerm("CLK").getNet())
            latch.findITerm("D").connect(data)
            data = new_net(f"scan_lockup_{lockups}_q")
            latch.findITerm("Q").connect(data)
            elements.append(latch.getName())
            lockups += 1
        flop.findITerm("SCD").connect(data)
        data = flop.findITerm("Q").getNet()
        if data is None:
            data = new_net(f"{flop.getName()}_scan")
            flop.findITerm("Q").connect(data)
        elements.append(flop.getName())
        previous = flop

    # the chain's last register takes over the pad from the tie that held tst_so low
    pad_input = scan_out[index].findITerm("c2p")
    tie_net = pad_input.getNet()
    tie = driver(tie_net).getInst()
    if not tie.getMaster().getName().startswith("sg13g2_tie"):
        raise SystemExit(f"scan: {scan_out[index].getName()} is driven by {tie.getName()}, not a tie")
    pad_input.disconnect()
    odb.dbInst_destroy(tie)
    odb.dbNet_destroy(tie_net)
    pad_input.connect(data)

    report.append({
        "scan_in": f"tst_si[{index}]",
        "scan_out": f"tst_so[{index}]",
        "flops": len(chain),
        "falling": sum(trees[flop.getName()][1] for flop in chain),
        "lockups": len(elements) - len(chain),
        "trees": [trees[flop.getName()][0] for flop in (chain[0], chain[-1])],
        "elements": elements,
    })
    print(f"chain {index}: {len(chain)} registers, {report[-1]['falling']} falling, {report[-1]['lockups']} lockup latches")

with open(f"{build}/scan_chains.json", "w") as file:
    json.dump(report, file, indent=1)

# the new nets get buffered and the new cells legal sites
design.evalTclString(f"read_sdc {root}/constraints/func.sdc")
design.evalTclString(f"source {root}/flow/routing.tcl")
design.evalTclString("set_dont_use $dont_use")
design.evalTclString("unset_case_analysis [get_ports {tst_mode tst_se tst_bist}]")
design.evalTclString("estimate_parasitics -placement")
design.evalTclString("repair_design -verbose")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
design.evalTclString(f"source {root}/flow/supplies.tcl")

design.writeDb(f"{build}/scan.odb")
