source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
source $::env(ROOT)/flow/sram_load.tcl
source $::env(ROOT)/flow/buffer_chains.tcl
source $::env(ROOT)/flow/macro_pins.tcl
source $::env(ROOT)/flow/macro_diodes.tcl
read_db $::env(BUILD)/route.odb
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The port nets join pads to bond pads by abutment, so the routers leave them as special nets again.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  $net setSpecial
  lappend port_nets $net
}

foreach scene {slow typ fast} {
  read_spef -corner $scene $::env(BUILD)/route_${scene}.spef
}

# masters before the repair, so that only new and resized cells move afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The routed wires showed slew and capacitance misses at the energy macros' pins and a few hold misses
# that the estimates of earlier stages did not. They are repaired on the extracted parasitics.
remove_fillers
set chain_nets [remove_buffer_chains $block]
foreach net $port_nets {
  $net setDoNotTouch 1
}
global_route -start_incremental
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set load_report [open $::env(BUILD)/route_eco_sram_load.rpt w]
report_sram_load $load_report "routed, before the routed repair"
close $load_report

buffer_macro_pins route_eco macro_buffer

# Sign-off's slow corner takes the extracted capacitance times 1.12, and a rerouted net can come out longer,
# so a flop's net at 306 fF against its 300 fF limit passed here without a margin.
repair_design -cap_margin 15 -slew_margin 10 -verbose

# The resizer leaves drivers whose extracted load is over their limit, the SRAMs' data outputs (64 fF at
# typical) and flops ahead of long nets among them. Each gets a buffer beside it that drives the net.
# The pads' own pins face the board's load and are left out.
report_check_types -max_capacitance -violators > $::env(BUILD)/route_eco_capacitance.rpt
set report [open $::env(BUILD)/route_eco_capacitance.rpt]
set drivers {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && ![string match u_pad_* $name]} {
    lappend drivers $name
  }
}
close $report

# Sign-off's slow corner takes the extracted capacitance times 1.12, and the resizer left a flop at 299.5 fF
# here that sign-off read at 306.3 fF against 300 fF. Drivers whose load is within 15% of their Liberty
# limit are buffered too. The SRAMs' data outputs are among them, since the reroute after this repair
# took an energy macro's output from under its 64 fF to 69.3 fF.
set cap_limits [dict create]
set cap_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  lappend cap_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $cap_libs {
  set liberty [open $lib]
  set cell ""
  foreach line [split [read $liberty] "\n"] {
    if {[regexp {^\s*cell\s*\(\"?([^\")]+)\"?\)} $line -> cell]} continue
    if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
      if {![dict exists $cap_limits $cell] || $limit < [dict get $cap_limits $cell]} {
        dict set cap_limits $cell $limit
      }
    }
  }
  close $liberty
}
if {![dict exists $cap_limits RM_IHPSG13_1P_512x64_c2_bm_bist]} {
  error "route_eco: no capacitance limit of the energy macros' data outputs"
}
set slow [sta::find_scene slow]
set near_limit {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $cap_limits $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set load [[get_nets -of_objects $pin] capacitance $slow max]
    if {1.15 * $load * 1e12 > [dict get $cap_limits $master]} {
      set name [get_full_name $pin]
      if {$name ni $drivers} {
        lappend drivers $name
        lappend near_limit [format "%s %.1f fF (limit %.0f fF)" $name [expr {$load * 1e15}] [expr {[dict get $cap_limits $master] * 1000}]]
      }
    }
  }
}
set report [open $::env(BUILD)/route_eco_capacitance.rpt a]
puts $report "\nwithin 15% of their limit:\n[join $near_limit \n]"
close $report
foreach name $drivers {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set cell [expr {[[[$iterm getInst] getMaster] isBlock] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name load_buffer -net_name load_buffer_net
}
puts "route_eco: [llength $drivers] buffers beside drivers over their capacitance limit"

# the fanout of the nets that those buffers took over
repair_design -cap_margin 15 -slew_margin 10 -verbose

repair_timing -setup -setup_margin 0.02 -verbose

# read_sdc adds to what was read before, so tst_se would keep func's 0 into the capture repair, where
# capture.sdc leaves it free
unset_case_analysis [get_ports tst_se]
foreach mode {capture shift func} {
  read_sdc $::env(ROOT)/constraints/$mode.sdc
  repair_timing -hold -hold_margin 0.05 -verbose
}
set diodes [add_macro_diodes $block]
puts "route_eco: [llength $diodes] diodes beside SRAM pins and loads on new nets"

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
puts "route_eco: [llength $changed] new or resized cells"
report_macro_diodes $block $::env(BUILD)/macro_diodes_route_eco.rpt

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
foreach name $chain_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "route_eco: $rerouted wires removed"
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_route_eco.rpt

fill_and_route route_eco

foreach net $port_nets {
  $net setDoNotTouch 0
  $net clearSpecial
}

write_db $::env(BUILD)/route_eco.odb
