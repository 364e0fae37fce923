import sys

import odb
from openroad import Design, Tech

# a placed database with one planted fault for each kind of floorplan check
source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db_tech = block.getTech()
core = block.getCoreArea()

# snapshot lower row turned pins down
for inst in block.getInsts():
    if "u_snap_ram2" in inst.getName():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")

# two ADC pads swapped
first = block.findInst("u_pad_adc_d_0")
second = block.findInst("u_pad_adc_d_1")
first_location, second_location = first.getLocation(), second.getLocation()
first.setPlacementStatus("PLACED")
second.setPlacementStatus("PLACED")
first.setLocation(*second_location)
second.setLocation(*first_location)

# a cell and a Metal3 strap inside the keep-out
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_nand2"))
cell.setLocation(core.xMax() - 100000, core.yMax() - 100000)
strap = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
odb.dbSBox_create(strap, db_tech.findLayer("Metal3"), core.xMax() - 200000, core.yMax() - 150000,
                  core.xMax() - 10000, core.yMax() - 148000, "STRIPE")

# and a routed Metal2 segment of a signal net
net = next(iterm.getNet() for iterm in cell.getITerms() if iterm.getNet() is not None and iterm.isOutputSignal())
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(db_tech.findLayer("Metal2"), "ROUTED")
encoder.addPoint(core.xMax() - 50000, core.yMax() - 250000)
encoder.addPoint(core.xMax() - 50000, core.yMax() - 20000)
encoder.end()

# an energy register out in the core
energy_flop = next(inst for inst in block.getInsts() if inst.getName().startswith("u_core.u_egy.read_data"))
energy_flop.setLocation(core.xMin() + 600000, core.yMin() + 900000)

# a flop left without scan
flop = odb.dbInst_create(block, design.getDb().findMaster("sg13g2_dfrbpq_1"), "unscanned_flop")
flop.setLocation(core.xMin() + 500000, core.yMin() + 500000)
flop.setPlacementStatus("PLACED")

# signals allowed onto TopMetal1
block.setMaxRoutingLayer(db_tech.findLayer("TopMetal1").getRoutingLevel())

design.writeDb(target)
