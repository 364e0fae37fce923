import json
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

# a copy of the hand-off views with one planted fault in each, which the read-back must name
source, target = (Path(argument).resolve() for argument in sys.argv[1:3])
shutil.rmtree(target, ignore_errors=True)
(target / "ir").mkdir(parents=True)
for path in source.glob("psync_chip*"):
    (target / path.name).symlink_to(path)
for name in ["ir/VDD.rpt", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv"]:
    (target / name).symlink_to(source / name)


def plant(name, text):
    (target / name).unlink(missing_ok=True)
    (target / name).write_text(text)


# constraints that source the installed helper, and constraints without the DAC port's multicycle path
plant("psync_chip_func.sdc", "source /opt/signoff/sdc.tcl\n" + (source / "psync_chip_func.sdc").read_text())
bist = (source / "psync_chip_bist.sdc").read_text()
plant("psync_chip_bist.sdc", re.sub(r"set_multicycle_path -setup[^\n]*\n(?:\s+-[^\n]*\n)*", "", bist, count=1))

# a model cut off halfway, and a fast model that carries the slow delays
slow = (source / "psync_chip_slow_1p08V_125C.lib").read_text()
typical = (source / "psync_chip_typ_1p20V_25C.lib").read_text()
plant("psync_chip_typ_1p20V_25C.lib", typical[:len(typical) // 2])
plant("psync_chip_fast_1p32V_m40C.lib", slow.replace("psync_chip_slow_1p08V_125C", "psync_chip_fast_1p32V_m40C"))

# an abstract without the reset pin
lef = (source / "psync_chip.lef").read_text()
plant("psync_chip.lef", re.sub(r"  PIN rst_n\n.*?  END rst_n\n", "", lef, count=1, flags=re.S))

# fast parasitics without their first twenty nets
spef = (source / "psync_chip_fast_1p32V_m40C.spef").read_text()
start = spef.index("*D_NET")
end = start
for _ in range(20):
    end = spef.index("*END", end) + len("*END\n")
plant("psync_chip_fast_1p32V_m40C.spef", spef[:start] + spef[end:])

# a netlist that lost a cell, and a supply netlist with one ground pin left open
netlist = (source / "psync_chip.v").read_text()
plant("psync_chip.v", re.sub(r"\n sg13g2_antennanp [^;]*;", "", netlist, count=1))
supplies = (source / "psync_chip_supplies.v").read_text()
plant("psync_chip_supplies.v", supplies.replace(".VSS(VSS)", ".VSS()", 1))

# a scan chain that names a register of another netlist
chains = json.loads((source / "scan_chains.json").read_text())
chains[2]["elements"][0] = "u_core.u_ring_if.missing_stage$_DFF_PN0_"
plant("scan_chains.json", json.dumps(chains))

# a layout with the outline alone, no seal ring and no fill
layout = db.Layout()
top = layout.create_cell("psync_chip")
top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 2390, 2390).to_itype(layout.dbu))
(target / "psync_chip.gds").unlink()
layout.write(str(target / "psync_chip.gds"))

# a pinout with two ADC bond pads swapped and the last scan output left out, a committed table that
# no longer matches the database, and no VSS report of the IR drop
pinout = (source / "pinout.csv").read_text()
pinout = pinout.replace(",adc_d[0],", ",adc_d[9],").replace(",adc_d[1],", ",adc_d[0],").replace(",adc_d[9],", ",adc_d[1],")
plant("pinout.csv", "".join(line for line in pinout.splitlines(True) if ",tst_so[3]," not in line))
plant("pinout.rst", (source / "pinout.rst").read_text().replace('"sts[3]"', '"sts[2]"', 1))
