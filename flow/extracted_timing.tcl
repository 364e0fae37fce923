source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
source $::env(ROOT)/flow/sram_load.tcl
read_db $::env(BUILD)/$::env(EXTRACT).odb
foreach scene {slow typ fast} {
  read_spef -corner $scene $::env(BUILD)/$::env(EXTRACT)_${scene}.spef
}

# each mode in turn, on the extracted wires, with the tree's port budgets
set report [open $::env(BUILD)/timing_$::env(EXTRACT).rpt w]
set ::clock_tree_built 1
foreach mode {func bist shift capture} {
  # read_sdc adds to what was read before, and capture leaves tst_se free where shift held it at 1
  if {$mode eq "capture"} {
    unset_case_analysis [get_ports tst_se]
  }
  read_sdc $::env(ROOT)/constraints/$mode.sdc
  foreach scene {slow typ fast} {
    puts $report [format "%-7s %-4s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f ns" $mode $scene \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -format full_clock_expanded > $::env(BUILD)/timing_$::env(EXTRACT)_${mode}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -format full_clock_expanded > $::env(BUILD)/timing_$::env(EXTRACT)_${mode}_hold.rpt
}
report_sram_load $report "extracted"
close $report

read_sdc $::env(ROOT)/constraints/func.sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/electrical_$::env(EXTRACT).rpt
