import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

database = sys.argv[1]
routing_settings = Path(__file__).resolve().parent.parent / "flow" / "routing.tcl"

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def microns(value):
    return value / micron


def within(box, area):
    return box.xMin() >= area[0] and box.yMin() >= area[1] and box.xMax() <= area[2] and box.yMax() <= area[3]


def overlaps(box, area):
    return box.xMax() > area[0] and box.yMax() > area[1] and box.xMin() < area[2] and box.yMin() < area[3]


# targets of the specification's floorplan
utilization_target = 53.0
utilization_tolerance = 3.0
keepout_side = 300.0
halo = 20.0
min_channel = 40.0
snapshot_channel = (60.0, 80.0)
energy_channel = (240.0, 260.0)
pad_order = {
    "west": ["vdd", "adc_d[0]", "adc_d[1]", "adc_d[2]", "adc_d[3]", "adc_clk",
             "adc_d[4]", "adc_d[5]", "adc_d[6]", "adc_d[7]", "vss"],
    "north": ["vdd", "vss", "iovdd", "core_clk", "rst_n", "iovss", "vdd", "vss"],
    "east": ["vdd", "vss", "sts[0]", "sts[1]", "sts[2]", "sts[3]", "dac_csn",
             "dac_sdo", "dac_sclk", "iovdd", "iovss"],
    "south": ["tst_si[0]", "tst_si[1]", "tst_si[2]", "tst_si[3]", "tst_se", "ring_clk",
              "ring_di", "ring_fi", "ring_do", "ring_fo", "tst_mode", "tst_bist", "vdd", "vss",
              "tst_so[0]", "tst_so[1]", "tst_so[2]", "tst_so[3]"],
}
pad_orientation = {"south": "R0", "east": "R90", "north": "R180", "west": "R270"}
supply_kinds = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
                "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}

core = block.getCoreArea()
instances = list(block.getInsts())
cells = [inst for inst in instances if inst.getMaster().isCore()]
macros = [inst for inst in instances if inst.getMaster().isBlock()]

# core and utilization
width, height = microns(core.dx()), microns(core.dy())
check("square core", abs(width - height) < 3.78, f"{width:.2f} x {height:.2f} um")
keepout = (core.xMax() - int(keepout_side * micron), core.yMax() - int(keepout_side * micron), core.xMax(), core.yMax())
usable = width * height - keepout_side ** 2
cell_area = sum(inst.getMaster().getArea() for inst in cells + macros) / micron ** 2
utilization = 100 * cell_area / usable
check("utilization", abs(utilization - utilization_target) <= utilization_tolerance,
      f"{utilization:.1f}% of the core less the keep-out, target {utilization_target:.0f} +/- {utilization_tolerance:.0f}")

# keep-out
inside = [inst.getName() for inst in instances if overlaps(inst.getBBox(), keepout)]
check("keep-out cells", not inside, f"{len(inside)} instances inside {inside[:5]}")
low_layers = {f"Metal{level}" for level in range(1, 6)}


def box_layers(box):
    if not box.isVia():
        return {box.getTechLayer().getName()}
    via = box.getTechVia() or box.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield {via.getBottomLayer().getName(), via.getTopLayer().getName()}, shape.getBox()
            else:
                yield {shape.getTechLayer().getName()}, shape.getBox()


metal = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box_layers(box) & low_layers and overlaps(box, keepout):
                metal.append(f"{net.getName()} {sorted(box_layers(box))}")
    if net.getWire() is not None:
        for layers, box in wire_shapes(net.getWire()):
            if layers & low_layers and overlaps(box, keepout):
                metal.append(f"{net.getName()} {sorted(layers)}")
check("keep-out metal", not metal, f"{len(metal)} shapes below TopMetal1 inside {metal[:3]}")


def covers(box, area):
    return box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]


blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if covers(obstruction.getBBox(), keepout)}
placement = [blockage for blockage in block.getBlockages() if covers(blockage.getBBox(), keepout) and not blockage.isSoft()]
check("keep-out blockages", low_layers <= blocked and placement,
      f"routing blockages on {sorted(blocked & low_layers)}, {len(placement)} placement blockage over it")

# pads
def side_of(box):
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if y < core.yMin():
        return "south"
    if y > core.yMax():
        return "north"
    return "west" if x < core.xMin() else "east"


def pad_name(inst):
    master = inst.getMaster().getName()
    if master in supply_kinds:
        return supply_kinds[master]
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
            ports = list(iterm.getNet().getBTerms())
            if ports:
                return ports[0].getName()
    return inst.getName()


pads = [inst for inst in instances if re.match(r"sg13g2_IOPad", inst.getMaster().getName())]
found = {side: [] for side in pad_order}
for inst in pads:
    box = inst.getBBox()
    side = side_of(box)
    along = box.xMin() if side in ("south", "north") else box.yMin()
    found[side].append((along, pad_name(inst), inst))
for side, expected in pad_order.items():
    placed = sorted(found[side], key=lambda item: item[0])
    names = [name for _, name, _ in placed]
    check(f"{side} pad order", names == expected, " ".join(names))
    turned = [inst.getName() for _, _, inst in placed if inst.getOrient() != pad_orientation[side]]
    check(f"{side} pad orientation", not turned, f"{pad_orientation[side]} expected, other on {turned}")


# macros
def named(pattern):
    return sorted((inst for inst in macros if re.search(pattern, inst.getName())),
                  key=lambda inst: re.search(pattern, inst.getName()).group(1))


snapshot = named(r"u_snap_ram(\d)")
energy = named(r"u_egy_ram(\d)")
check("macro count", len(snapshot) == 4 and len(energy) == 2 and len(macros) == 6,
      f"{len(snapshot)} snapshot, {len(energy)} energy, {len(macros)} in all")
if len(snapshot) == 4 and len(energy) == 2:
    top, lower = snapshot[:2], snapshot[2:]
    boxes = {inst.getName(): inst.getBBox() for inst in macros}
    check("snapshot top row", all(inst.getOrient() == "R0" and inst.getBBox().yMax() == core.yMax() for inst in top),
          " ".join(f"{inst.getName()} {inst.getOrient()}" for inst in top))
    check("snapshot lower row", all(inst.getOrient() == "MX" for inst in lower),
          " ".join(f"{inst.getName()} {inst.getOrient()}" for inst in lower))
    gap = microns(min(inst.getBBox().yMin() for inst in top) - max(inst.getBBox().yMax() for inst in lower))
    check("snapshot channel", snapshot_channel[0] <= gap <= snapshot_channel[1], f"{gap:.2f} um")
    west = microns(min(inst.getBBox().xMin() for inst in snapshot) - core.xMin())
    check("snapshot in the northwest corner", 0 <= west < 1.0, f"{west:.2f} um from the west edge")
    bottom, upper = energy
    check("energy bottom row", bottom.getOrient() == "MX" and bottom.getBBox().yMin() == core.yMin(),
          f"{bottom.getName()} {bottom.getOrient()}")
    check("energy upper row", upper.getOrient() == "R0", f"{upper.getName()} {upper.getOrient()}")
    gap = microns(upper.getBBox().yMin() - bottom.getBBox().yMax())
    check("energy channel", energy_channel[0] <= gap <= energy_channel[1], f"{gap:.2f} um")
    channel = (min(inst.getBBox().xMin() for inst in energy), bottom.getBBox().yMax(), core.xMax(), upper.getBBox().yMin())
    energy_logic = [inst for inst in cells if re.match(r"u_core\.(u_egy|u_collar_egy[01])\.", inst.getName())]
    strays = [inst.getName() for inst in energy_logic if not within(inst.getBBox(), channel)]
    check("energy logic in the channel", energy_logic and not strays,
          f"{len(energy_logic) - len(strays)} of {len(energy_logic)} cells of egy and the energy collars inside {strays[:3]}")
    east = microns(core.xMax() - max(inst.getBBox().xMax() for inst in energy))
    check("energy in the southeast corner", 0 <= east < 1.0, f"{east:.2f} um from the east edge")
    spacing = []
    for first in macros:
        for second in macros:
            a, b = first.getBBox(), second.getBBox()
            if first.getName() < second.getName():
                dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
                dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
                spacing.append(microns(max(dx, dy)))
    check("macro channels", min(spacing) >= min_channel, f"closest pair {min(spacing):.2f} um apart")
    near = [inst.getName() for inst in cells for box in boxes.values()
            if overlaps(inst.getBBox(), (box.xMin() - int(halo * micron) + 1, box.yMin() - int(halo * micron) + 1,
                                         box.xMax() + int(halo * micron) - 1, box.yMax() + int(halo * micron) - 1))]
    check("macro halo", not near, f"{len(near)} cells within {halo:.0f} um of a macro {near[:3]}")

    # the last eight south pads face the energy block, the rest lie west of it
    south = sorted(found["south"], key=lambda item: item[0])
    span = (min(inst.getBBox().xMin() for inst in energy), max(inst.getBBox().xMax() for inst in energy))
    facing = [name for _, name, inst in south[10:]
              if not span[0] <= (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 <= span[1]]
    beside = [name for _, name, inst in south[:10] if inst.getBBox().xMax() > span[0]]
    check("south pads facing the energy block", not facing and not beside,
          f"off the block {facing}, east of its west edge {beside}")

# scan
flops = [inst for inst in cells if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
check("scan flops", flops and not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} plain {plain[:3]}")

# routing layers, in the database and in the flow's settings
top_level = block.getTech().findLayer("Metal5").getRoutingLevel()
layers = [block.getMinRoutingLayer(), block.getMaxRoutingLayer(), block.getMinLayerForClock(), block.getMaxLayerForClock()]
check("routing layers", layers[1] == top_level and layers[3] == top_level and min(layers) >= 1,
      f"signal levels {layers[0]} to {layers[1]}, clock {layers[2]} to {layers[3]}, top Metal5 = {top_level}")
setting = re.search(r"set_routing_layers -signal (\S+)-(\S+) -clock (\S+)-(\S+)", routing_settings.read_text())
check("flow routing settings", setting is not None and setting.group(2) == setting.group(4) == "Metal5"
      and all(re.fullmatch(r"Metal[1-5]", name) for name in setting.groups()),
      setting.group(0) if setting else "no set_routing_layers in the flow")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
