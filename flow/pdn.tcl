source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/floorplan.odb
source $::env(ROOT)/flow/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# core rails and top mesh, ring joined to the supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 across the SRAMs' upright Metal4 pins, whose VDD! pins stand only in the 39 um periphery band
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
source $::env(ROOT)/flow/pad_straps.tcl

write_db $::env(BUILD)/pdn.odb
