source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
source $::env(ROOT)/flow/sram_load.tcl
source $::env(ROOT)/flow/macro_diodes.tcl
read_db $::env(ROUTE_START)
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Each port net joins a pad to its bond pad, whose pins abut and whose obstruction covers every layer.
# The routers skip these nets as special, since they need no wire and would only overflow there.
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
      $net setSpecial
    }
  }
}

# antenna diodes at the SRAMs, legalized with every other cell held
set diodes [add_macro_diodes $block]
set new_cells [dict create]
foreach diode $diodes {
  dict set new_cells [$diode getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source $::env(ROOT)/flow/supplies.tcl
puts "macro_diodes: [llength $diodes] diodes beside SRAM pins and their loads"

pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/congestion.rpt -verbose

# port budgets follow the tree, as in the clock tree stage
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -global_routing
set report [open $::env(BUILD)/timing_global_route.rpt w]
proc report_slack {report title} {
  puts $report $title
  foreach scene {slow typ fast} {
    puts $report [format "%-4s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f ns" $scene \
      [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {min(0, [sta::worst_slack_scene $scene min]) * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}
report_slack $report "before repair"
report_sram_load $report "before repair"

# Nets that the router takes around the macros, out of the energy channel for one, are far longer than
# placement estimated. They are buffered on the router's own wires, and the moved cells routed again.
# Hold stays with the clock tree stage: its repair here undid moves whose wires the incremental router
# could not restore (GRT-0304), and the final reroute then stopped on GRT-0116.
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -verbose
add_macro_diodes $block
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_repair.rpt
check_placement -verbose
source $::env(ROOT)/flow/supplies.tcl
report_macro_diodes $block $::env(BUILD)/macro_diodes_global_route.rpt

estimate_parasitics -global_routing
report_slack $report "after repair"
report_sram_load $report "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/electrical_global_route.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(BUILD)/timing_global_route_paths.rpt
close $report

write_db $::env(BUILD)/global_route.odb
