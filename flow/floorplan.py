import math
import os
import re

import odb
from openroad import Design, Tech

root = os.environ["ROOT"]
build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/synth.odb")
design.evalTclString(f"source {root}/flow/kit.tcl")
block = design.getBlock()
db_tech = block.getTech()


def dbu(microns):
    return design.micronToDBU(microns)


def snap(microns, pitch, rounding=round):
    return round(rounding(round(microns / pitch, 6)) * pitch, 3)


# ABC's buffers go, the placer and resizer buffer again
design.evalTclString("remove_buffers")

# die and core
site = next(library.findSite("CoreSite") for library in design.getDb().getLibs() if library.findSite("CoreSite"))
site_width = site.getWidth() / 1000
row_height = site.getHeight() / 1000

seal_offset = 70.0
bond_pad = 70.0
pad_height = 180.0
pad_width = 80.0
ring_inner = seal_offset + bond_pad + pad_height

# 53% of the core less the keep-out, from 848,315 um2 of placed cells and 619,086 um2 of macros
core_side = 1690.0

# the 30 um between pads and core hold the core ring and the south signals that run west under it
pad_gap = 30.0
die_side = core_side + 2 * (ring_inner + pad_gap)

core_width = snap(core_side, site_width, math.floor)
core_height = snap(core_side, row_height)
core_x = snap((die_side - core_width) / 2, site_width)
core_y = snap((die_side - core_height) / 2, row_height)

floorplan = design.getFloorplan()
floorplan.initFloorplan(
    odb.Rect(0, 0, dbu(die_side), dbu(die_side)),
    odb.Rect(dbu(core_x), dbu(core_y), dbu(core_x + core_width), dbu(core_y + core_height)),
    site,
)
core = block.getCoreArea()
core_left = core.xMin() / 1000
core_bottom = core.yMin() / 1000
core_right = core.xMax() / 1000
core_top = core.yMax() / 1000

# routing tracks on the cells' grid
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")


# macros
def place(instance, x, y, orient):
    instance.setOrient(orient)
    instance.setLocation(dbu(x), dbu(y))
    instance.setPlacementStatus("FIRM")


def macro(pattern):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and re.search(pattern, inst.getName())]
    if len(found) != 1:
        raise SystemExit(f"floorplan: {len(found)} macros match {pattern}")
    return found[0]


halo = 20.0
side_channel = 40.0
snap_channel = 70.0

# egy and the energy collars held 105,273 um2 of cells in release 1.0's final netlist, which take 206.5 um
# of rows over the macros' 784.48 um at 65%. With the halos, 250 um leaves 55 rows (207.9 um).
energy_channel = 250.0

snapshot = [macro(rf"u_snap_ram{index}\b") for index in range(4)]
snap_width = snapshot[0].getMaster().getWidth() / 1000
snap_height = snapshot[0].getMaster().getHeight() / 1000
snap_east = core_left + snap(snap_width + side_channel, site_width, math.ceil)
snap_lower = core_top - 2 * snap_height - snap_channel
place(snapshot[0], core_left, core_top - snap_height, "R0")
place(snapshot[1], snap_east, core_top - snap_height, "R0")
place(snapshot[2], core_left, snap_lower, "MX")
place(snapshot[3], snap_east, snap_lower, "MX")

energy = [macro(rf"u_egy_ram{index}\b") for index in range(2)]
energy_width = energy[0].getMaster().getWidth() / 1000
energy_height = energy[0].getMaster().getHeight() / 1000
energy_west = core_left + snap(core_right - energy_width - core_left, site_width, math.floor)
place(energy[0], energy_west, core_bottom, "MX")
place(energy[1], energy_west, core_bottom + energy_height + energy_channel, "R0")

# keep-out for the process monitor, with no cells and no metal below TopMetal1
keepout = 300.0
keepout_box = (dbu(core_right - keepout), dbu(core_top - keepout), dbu(core_right), dbu(core_top))
odb.dbBlockage_create(block, *keepout_box)
for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    odb.dbObstruction_create(block, db_tech.findLayer(name), *keepout_box)

design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# cut_rows leaves the keep-out's rows, whose Metal1 rails would cross it
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= keepout_box[1] or box.xMax() <= keepout_box[0]:
        continue
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    sites = (keepout_box[0] - box.xMin()) // row.getSpacing()
    odb.dbRow_destroy(row)
    if box.xMin() < keepout_box[0]:
        odb.dbRow_create(block, name, site, origin[0], origin[1], orient, "HORIZONTAL", sites, site.getWidth())

# pad ring, each side listed in the direction of its coordinate
pad_order = {
    "west": ["vdd", "adc_d[0]", "adc_d[1]", "adc_d[2]", "adc_d[3]", "adc_clk",
             "adc_d[4]", "adc_d[5]", "adc_d[6]", "adc_d[7]", "vss"],
    "north": ["vdd", "vss", "iovdd", "core_clk", "rst_n", "iovss", "vdd", "vss"],
    "east": ["vdd", "vss", "sts[0]", "sts[1]", "sts[2]", "sts[3]", "dac_csn",
             "dac_sdo", "dac_sclk", "iovdd", "iovss"],
    "south": ["tst_si[0]", "tst_si[1]", "tst_si[2]", "tst_si[3]", "tst_se", "ring_clk",
              "ring_di", "ring_fi", "ring_do", "ring_fo",
              "tst_mode", "tst_bist", "vdd", "vss", "tst_so[0]", "tst_so[1]", "tst_so[2]", "tst_so[3]"],
}
supply_masters = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss",
                  "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
orientation = {"south": "R0", "east": "R90", "north": "R180", "west": "R270"}

# the last eight south pads stand in front of the energy block, the rest west of it
row_start = ring_inner
row_end = die_side - ring_inner
segments = {side: [(row_start, row_end, pads)] for side, pads in pad_order.items()}
segments["south"] = [(row_start, energy_west, pad_order["south"][:10]),
                     (energy_west, row_end, pad_order["south"][10:])]


def signal_pad(port):
    bterm = block.findBTerm(port)
    if bterm is None:
        raise SystemExit(f"floorplan: no port {port}")
    pads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isPad()]
    if len(pads) != 1:
        raise SystemExit(f"floorplan: port {port} reaches {len(pads)} pads")
    return pads[0]


def supply_pads(kind, side):
    pattern = re.compile(rf"u_pad_{kind}_{side[0]}\d*$")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == supply_masters[kind] and pattern.search(inst.getName())]
    return sorted(found, key=lambda inst: inst.getName())


def place_on_side(instance, side, offset):
    if side == "south":
        place(instance, offset, seal_offset + bond_pad, orientation[side])
    elif side == "north":
        place(instance, offset, row_end, orientation[side])
    elif side == "west":
        place(instance, seal_offset + bond_pad, offset, orientation[side])
    else:
        place(instance, row_end, offset, orientation[side])


bond_master = design.getDb().findMaster("bondpad_70x70")
placed_pads = {side: [] for side in pad_order}
for side, parts in segments.items():
    remaining = {kind: supply_pads(kind, side) for kind in supply_masters}
    for start, end, names in parts:
        gap = (end - start - pad_width * len(names)) / len(names)
        for index, name in enumerate(names):
            if name in supply_masters:
                if not remaining[name]:
                    raise SystemExit(f"floorplan: too few {name} pads on the {side} side")
                pad = remaining[name].pop(0)
            else:
                pad = signal_pad(name)
            offset = float(round(start + gap / 2 + index * (pad_width + gap)))
            place_on_side(pad, side, offset)
            placed_pads[side].append(offset)

            bond = odb.dbInst_create(block, bond_master, f"{pad.getName()}_bond")
            if side in ("south", "north"):
                y = seal_offset if side == "south" else die_side - seal_offset - bond_pad
                place(bond, offset + 5.0, y, "R0")
            else:
                x = seal_offset if side == "west" else die_side - seal_offset - bond_pad
                place(bond, x, offset + 5.0, "R0")
            if name not in supply_masters:
                bond.findITerm("pad").connect(pad.findITerm("pad").getNet())
    leftover = [inst.getName() for pads in remaining.values() for inst in pads]
    if leftover:
        raise SystemExit(f"floorplan: {side} side has unplaced supply pads {leftover}")

# corners
corner_master = design.getDb().findMaster("sg13g2_Corner")
corner_sites = {"south_west": (seal_offset + bond_pad, seal_offset + bond_pad, "R0"),
                "south_east": (row_end, seal_offset + bond_pad, "MY"),
                "north_east": (row_end, row_end, "R180"),
                "north_west": (seal_offset + bond_pad, row_end, "MX")}
for name, (x, y, orient) in corner_sites.items():
    place(odb.dbInst_create(block, corner_master, f"io_corner_{name}"), x, y, orient)

# pad fillers in the gaps, widest first
fillers = [(design.getDb().findMaster(f"sg13g2_Filler{size}"), size / 200) for size in (10000, 4000, 2000, 1000, 400, 200)]
for side, offsets in placed_pads.items():
    edges = [row_start] + [edge for offset in sorted(offsets) for edge in (offset, offset + pad_width)] + [row_end]
    count = 0
    for start, end in zip(edges[0::2], edges[1::2]):
        position = start
        for master, width in fillers:
            while end - position >= width - 1e-6:
                place_on_side(odb.dbInst_create(block, master, f"io_filler_{side}_{count}"), side, position)
                position += width
                count += 1

# Port pins stand on the bond pads, where the package connects. The nets between pads and ports are
# dont_touch, since the resizer otherwise buffers the board's load outside the pads.
top_metal = db_tech.findLayer("TopMetal2")
for bterm in block.getBTerms():
    bterm.getNet().setDoNotTouch(True)
    pads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().getName() == "bondpad_70x70"]
    if len(pads) != 1:
        raise SystemExit(f"floorplan: port {bterm.getName()} has {len(pads)} bond pads")
    box = pads[0].getBBox()
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, top_metal, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    pin.setPlacementStatus("FIRM")

# scan flops replace plain ones before the grid exists, since scan_replace fails on a built grid
design.evalTclString("scan_replace")

# scan enable now, scan data when the chains are stitched after placement
scan_enable = signal_pad("tst_se").findITerm("p2c").getNet()
for inst in block.getInsts():
    enable = inst.findITerm("SCE")
    if inst.getMaster().getName().startswith("sg13g2_sdf") and enable.getNet() is None:
        enable.connect(scan_enable)

# supply ports on the bond pads of the supply pads
design.evalTclString(f"source {root}/flow/supplies.tcl")
for name, kind in [("VDD", "POWER"), ("VSS", "GROUND"), ("IOVDD", "POWER"), ("IOVSS", "GROUND")]:
    net = block.findNet(name)
    net.setSpecial()
    bterm = odb.dbBTerm_create(net, name)
    bterm.setSigType(kind)
    bterm.setIoType("INOUT")
    bterm.setSpecial()
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() == "bondpad_70x70":
            box = iterm.getInst().getBBox()
            pin = odb.dbBPin_create(bterm)
            odb.dbBox_create(pin, top_metal, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            pin.setPlacementStatus("FIRM")

design.evalTclString("repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tielo/L_LO]")
design.evalTclString("repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tiehi/L_HI]")

design.writeDb(f"{build}/floorplan.odb")
