import sys

import odb
from openroad import Design, Tech

# a final database with one spare inverter whose output drives nothing
source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
spare = odb.dbInst_create(block, design.getDb().findMaster("sg13g2_inv_1"), "spare_inverter")
spare.setLocation(block.getCoreArea().xMin() + 650000, block.getCoreArea().yMin() + 650000)
spare.setPlacementStatus("PLACED")
design.writeDb(target)
