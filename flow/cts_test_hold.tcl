source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
read_db $::env(BUILD)/cts_tree.odb
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use

# In shift and capture one test clock drives all three trees, so the paths between them get a hold check
# that func and bist don't make. Their hold is repaired here in capture mode, ahead of the functional
# repair, which then sees these buffers.
read_sdc $::env(ROOT)/constraints/capture.sdc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/capture.sdc
estimate_parasitics -placement

repair_timing -hold -hold_margin 0.05 -verbose

write_db $::env(BUILD)/cts_test.odb
