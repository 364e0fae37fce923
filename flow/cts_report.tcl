source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
source $::env(ROOT)/flow/arrivals.tcl
read_db $::env(BUILD)/cts.odb
source $::env(ROOT)/flow/routing.tcl
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

set file $::env(BUILD)/timing_cts.rpt
set report [open $file w]

# slack in func mode at each corner
foreach scene {slow typ fast} {
  puts $report [format "%-4s setup WNS %7.3f TNS %8.3f   hold WNS %7.3f TNS %8.3f ns" $scene \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

# register latency of each tree, midway between early and late, with the inverted ADC leaves apart
set trees [dict create \
  core_clk [tree_registers [$block findNet u_core.clk]] \
  adc_clk [tree_registers [$block findNet u_core.adc_tree_clk]] \
  ring_clk [tree_registers [[[$block findInst u_pad_ring_clk] findITerm p2c] getNet]]]
puts $report ""
foreach scene {slow fast} {
  dict for {clock pins} $trees {
    set groups [dict create rising {} falling {}]
    foreach pin $pins {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set edge [expr {[string match sg13g2_inv* [get_property $driver ref_name]] ? "falling" : "rising"}]
      dict lappend groups $edge [clock_latency $pin $clock $scene]
    }
    dict for {edge latencies} $groups {
      if {![llength $latencies]} continue
      set latencies [lsort -real $latencies]
      puts $report [format "%-4s %-8s %5d %s registers, latency min %.3f mean %.3f max %.3f, skew %.3f ns" $scene $clock \
        [llength $latencies] $edge [lindex $latencies 0] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
        [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    }
  }
}

# slew at every pin of the trees at the typical corner: pads, muxes, buffers, gates and sinks
set typical [list [sta::find_scene typ]]
set roots {}
foreach pad {u_pad_core_clk u_pad_adc_clk u_pad_ring_clk} {
  lappend roots [[[$block findInst $pad] findITerm p2c] getNet]
}
set worst [dict create sinks {0 {}} trees {0 {}}]
set seen [dict create]
set nets $roots
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1000 * max([$vertex slew_scenes_string rise $typical max 0 4], [$vertex slew_scenes_string fall $typical max 0 4])}]
    set kind [expr {[$iterm isOutputSignal] || [regexp {^sg13g2_(buf|inv|dlygate|slgcp|mux2)} $master] ? "trees" : "sinks"}]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate|slgcp|mux2)} $master]} {
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
puts $report ""
dict for {kind found} $worst {
  puts $report [format "typ  clock slew in the %s at most %.0f ps (%s), limit 150 ps" $kind {*}$found]
}
close $report

report_clock_skew -scenes slow >> $file
report_clock_skew -scenes fast >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $file

set cells_report [open $::env(BUILD)/cells_cts.rpt w]
source $::env(ROOT)/flow/cells.tcl
close $cells_report

write_verilog $::env(BUILD)/cts.v
