source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/pdn.odb
read_sdc $::env(ROOT)/constraints/func.sdc
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use
source $::env(ROOT)/flow/sram_buffers.tcl

global_placement -density 0.6 -timing_driven -pad_left 1 -pad_right 1

write_db $::env(BUILD)/global_place.odb
