source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/global_place.odb
read_sdc $::env(ROOT)/constraints/func.sdc
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use

# slew, capacitance and fanout of 8, with the test pins free so that their nets are buffered too. Routed
# loads came up to 13% over their estimates at global route (an SRAM output at 72.39 fF whose estimate had
# been legal), so capacitance keeps a margin of 20% and slew one of 10% until the wires are routed.
unset_case_analysis [get_ports {tst_mode tst_se tst_bist}]
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 10 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(ROOT)/flow/supplies.tcl

write_db $::env(BUILD)/detail_place.odb
