source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
read_db $::env(BUILD)/cts_test.odb
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use

# port budgets follow the tree, measured on the estimated wires
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -placement

# slew, capacitance and fanout on the new scan and hold nets, then setup at the slow corner and hold at
# all three, with margin for the routed wires
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin 0.1 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

detailed_placement
check_placement -verbose
source $::env(ROOT)/flow/supplies.tcl

write_db $::env(BUILD)/cts.odb
