import sys

import odb
from openroad import Design, Tech

# a placed database with one planted fault for each flow check
source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
core = block.getCoreArea()

# an energy macro moved onto its neighbour and off the manufacturing grid
upper = next(inst for inst in block.getInsts() if "u_egy_ram1" in inst.getName() and inst.getMaster().isBlock())
lower = next(inst for inst in block.getInsts() if "u_egy_ram0" in inst.getName() and inst.getMaster().isBlock())
upper.setPlacementStatus("PLACED")
upper.setLocation(lower.getLocation()[0] + 1003, lower.getLocation()[1] + 20001)
upper.setPlacementStatus("FIRM")

# a cell whose supply pin is cut off
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_nand2"))
cell.findITerm("VDD").disconnect()

# a flop on a clock that no constraint names
flop = odb.dbInst_create(block, design.getDb().findMaster("sg13g2_sdfrbpq_1"), "unclocked_flop")
flop.setLocation(core.xMin() + 400000, core.yMin() + 400000)
flop.setPlacementStatus("PLACED")
clock = odb.dbNet_create(block, "stray_clock")
flop.findITerm("CLK").connect(clock)
data = next(iterm.getNet() for iterm in cell.getITerms() if iterm.getNet() is not None and iterm.isOutputSignal())
flop.findITerm("D").connect(data)
flop.findITerm("VDD").connect(block.findNet("VDD"))
flop.findITerm("VSS").connect(block.findNet("VSS"))

design.writeDb(target)
