source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
source $::env(ROOT)/flow/arrivals.tcl
source $::env(ROOT)/flow/macro_pins.tcl
source $::env(ROOT)/flow/macro_diodes.tcl
read_db $::env(BUILD)/route_eco.odb
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# The port nets join pads to bond pads by abutment, so the routers leave them as special nets again.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  $net setSpecial
  lappend port_nets $net
}

foreach scene {slow typ fast} {
  read_spef -corner $scene $::env(BUILD)/route_eco_${scene}.spef
}

# masters before the repair, so that only resized and new cells move afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach net $port_nets {
  $net setDoNotTouch 1
}
global_route -start_incremental
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set micron [$block getDbUnitsPerMicron]

# Sign-off allows 150 ps of slew at a register's clock pin at the typical corner. The tree stage builds
# on estimated wires, and a routed tree net can reach its far registers slower. The driver of each net
# with a register clock pin over 140 ps at typ as routed is sized up to sg13g2_buf_16.
proc typ_slew {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set slew [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene typ]] max 0 4]
    if {![string is double -strict $slew]} {
      error "final_eco: slew of $pin_name at typ unread: $slew"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
set slow_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isClocked] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [typ_slew $pin_name]
    if {$slew > 0.140} {
      dict lappend slow_clock_nets [$net getName] [format "%s %.1f ps" $pin_name [expr {$slew * 1e3}]]
    }
  }
}
set upsized 0
dict for {name pins} $slow_clock_nets {
  set driver NULL
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "final_eco: clock net $name ($pins) has no buffer driving it"
  }
  if {[[$driver getMaster] getName] eq "sg13g2_buf_16"} {
    error "final_eco: clock net $name ($pins) is driven by the largest buffer already"
  }
  puts "final_eco: clock net $name, [join $pins {, }] at typ: [$driver getName] sized up to sg13g2_buf_16"
  replace_cell [$driver getName] sg13g2_buf_16
  incr upsized
}
puts "final_eco: $upsized clock drivers sized up"

# The routed repair's own fanout buffers can leave a macro pin's net as long as before, so the macro pins
# are measured again on its extraction.
buffer_macro_pins final_eco final_macro_buffer

# The routed feed into an SRAM's clock buffer can come out slower than the tree stage estimated, and the
# specification wants the SRAM clock pins 0.6 to 1.0 ns ahead of the mean register leaf at the slow corner.
# A feed whose SRAM leads by less than 0.65 ns is moved up the tree: its first cell takes the net up to four
# levels above its node that brings the estimated lead nearest 0.8 ns, at 0.13 ns for each 200 um of new
# feed from the net's nearest sink as the tree stage estimates, and both nets are routed again.
set core_net NULL
foreach inst [$block getInsts] {
  if {[string match *u_core_clk_mux.u_mux [$inst getName]]} {
    set core_net [[$inst findITerm X] getNet]
  }
}
if {$core_net eq "NULL"} {
  error "final_eco: no core clock mux"
}
set leaf_latency [mean_latency [tree_registers $core_net] core_clk slow]
set moved_nets {}
set report [open $::env(BUILD)/final_eco_lead.rpt w]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set name [$sram getName]
  set sram_pin [get_pins -of_objects [sta::find_instance $name] -filter "name == A_CLK"]
  set lead [expr {$leaf_latency - [clock_latency $sram_pin core_clk slow]}]
  if {$lead >= 0.65} {
    puts $report [format "%-28s lead %.3f ns as routed" $name $lead]
    continue
  }

  # the feed's first cell is the one whose input is driven from outside the feed
  set feed {}
  foreach inst [$block getInsts] {
    if {[string match "${name}_clock*" [$inst getName]]} {
      lappend feed [$inst getName]
    }
  }
  set head NULL
  foreach inst_name $feed {
    set inst [$block findInst $inst_name]
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver ni $feed} {
      set head $inst
    }
  }
  if {$head eq "NULL"} {
    error "final_eco: no feed into the clock buffer of $name"
  }
  set head_input [$head findITerm A]
  set node_net [$head_input getNet]
  set head_pin [sta::find_pin "[$head getName]/A"]
  set head_arrival [clock_latency $head_pin core_clk slow]
  lassign [$head getLocation] head_x head_y

  set best ""
  set net $node_net
  for {set level 0} {$level < 4} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set upper NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq "NULL" || [llength [$net getITerms]] >= 8} continue

    # the new wire runs from the net's nearest sink, whose arrival already includes the wire to it
    set arrival ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set sink_pin [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"]
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {(abs($sink_x - $head_x) + abs($sink_y - $head_y)) / double($micron)}]
      set reach [expr {[clock_latency $sink_pin core_clk slow] + 0.00065 * $distance}]
      if {$arrival eq "" || $reach < $arrival} {
        set arrival $reach
      }
    }
    set estimate [expr {$lead + $head_arrival - $arrival}]
    if {$best eq "" || abs($estimate - 0.8) < abs($best_estimate - 0.8)} {
      set best $net
      set best_estimate $estimate
    }
  }
  if {$best eq "" || $best_estimate < 0.65 || $best_estimate > 0.95} {
    error "final_eco: no node of the tree above $name gives a lead of 0.65 to 0.95 ns"
  }
  $head_input disconnect
  $head_input connect $best
  lappend moved_nets $node_net $best
  puts $report [format "%-28s lead %.3f ns as routed, %.3f ns estimated with %s feeding %s" $name $lead $best_estimate \
    [$best getName] [$head getName]]
}
close $report

# The resizer's fanout buffers are placed on estimated wires, so a routed one can drive far more than
# estimated. Setup is repaired on the extracted wires by sizing alone, which keeps every net's route.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# read_sdc adds to what was read before, so tst_se would keep func's 0 into the capture repair, where
# capture.sdc leaves it free
unset_case_analysis [get_ports tst_se]
foreach mode {capture shift func} {
  read_sdc $::env(ROOT)/constraints/$mode.sdc
  repair_timing -hold -hold_margin 0.05 -verbose
}
set diodes [add_macro_diodes $block]
puts "final_eco: [llength $diodes] diodes beside SRAM pins and loads on new nets"

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "final_eco: [llength $changed] new or resized cells"
report_macro_diodes $block $::env(BUILD)/macro_diodes_final_eco.rpt

# every net on a new or resized cell is routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "final_eco: $rerouted wires removed"
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_final_eco.rpt

fill_and_route final_eco

foreach net $port_nets {
  $net setDoNotTouch 0
  $net clearSpecial
}

write_db $::env(BUILD)/final_eco.odb
