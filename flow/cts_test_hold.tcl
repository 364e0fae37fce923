source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
read_db $::env(BUILD)/cts_tree.odb
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use

# In shift and capture one test clock drives all three trees, so the paths between them get a hold check
# that func and bist don't make, and the scan ports a budget of their own. Their hold is repaired here in
# both test modes, ahead of the functional repair, which then sees these buffers.
foreach mode {capture shift} {
  read_sdc $::env(ROOT)/constraints/$mode.sdc
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(ROOT)/constraints/$mode.sdc
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.05 -verbose
  unset ::clock_tree_built
}

write_db $::env(BUILD)/cts_test.odb
