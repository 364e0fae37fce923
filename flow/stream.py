import os
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
cells = kit + "/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# the kit has no bond pad, so its LEF and GDS come from the flow's platform
lefs = [cells + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
        cells + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        cells + "/sg13g2_io/lef/sg13g2_io.lef",
        platform + "/lef/bondpad_70x70.lef"]
lefs += [f"{cells}/sg13g2_sram/lef/{macro}.lef" for macro in macros]
layouts = [cells + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
           cells + "/sg13g2_io/gds/sg13g2_io.gds",
           platform + "/gds/bondpad_70x70.gds"]
layouts += [f"{cells}/sg13g2_sram/gds/{macro}.gds" for macro in macros]

# LEF paths are absolute, so no via is lost whatever folder the DEF is in
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = kit + "/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_blockages = False
config.produce_regions = False
config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {def_file}")

# the cells' LEF views give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    sys.exit(f"stream: cells without layout {empty[:10]}")

# pin shapes on the drawing datatype too, where the map left them on the pin datatype alone
for number in (8, 10, 30, 50, 67, 126, 134):
    pins = pya.Region(top.shapes(layout.layer(number, 2)))
    drawing = layout.layer(number, 0)
    missing = pins - pya.Region(top.shapes(drawing))
    top.shapes(drawing).insert(missing)

# the top cell and what it uses, without the cells that the LEFs and GDS files brought and that stay unused
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
unnamed = [info for info in (result.get_info(index) for index in result.layer_indexes()) if info.layer < 0]
if unnamed:
    sys.exit(f"stream: layers without a GDS number {[str(info) for info in unnamed]}")
result.write(gds_file)
print(f"stream: {top_name} with {sum(1 for _ in result.each_cell())} cells to {gds_file}")
