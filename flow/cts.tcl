source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/arrivals.tcl
read_db $::env(BUILD)/scan.odb
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# the slow views that kit.tcl reads form the session's one scene
set scene default

# The tree builder can't buffer the held nets between ports and pads, so its clocks start at the clock
# muxes and at the ring clock pad. The forwarded dac_sclk is data and gets no tree.
read_sdc $::env(ROOT)/constraints/func.sdc
delete_generated_clock [get_clocks dac_sclk]
foreach {clock pin} {core_clk u_core.u_core_clk_mux.u_mux/X adc_clk u_core.u_adc_clk_mux.u_mux/X ring_clk u_pad_ring_clk/p2c} {
  create_clock -name $clock -period [get_property [get_clocks $clock] period] [get_pins $pin]
}

# SRAM clock pins stay off the tree while it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# Leaf clusters of 8 for the kit's fanout limit, within 60 um so that the leaf nets keep the clock slew under
# 150 ps at the typical corner, and no dummy loads.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -dont_use_dummy_load -repair_clock_nets

# the chip's clocks again, propagated for the measurements below
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder leaves single wires from the clock pads to the muxes and tree roots, and from the muxes
# to the roots, up to 1.5 mm long. They get a repeater every 200 um, from each load back to the driver.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_clock_net {net spacing {name clock_repeater} {loads {}}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] from_x from_y
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ([llength $loads] && [lsearch -exact $loads $iterm] < 0)} continue
    lassign [centre [$iterm getInst]] x y
    set count [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / double($micron) / $spacing)) - 1}]
    set load [get_pins -of_objects [sta::find_instance [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    for {set step $count} {$step > 0} {incr step -1} {
      set fraction [expr {double($step) / ($count + 1)}]
      set location [list [expr {($from_x + ($x - $from_x) * $fraction) / $micron}] [expr {($from_y + ($y - $from_y) * $fraction) / $micron}]]
      set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -location $location \
        -buffer_name $name -net_name ${name}_net]
      set load [get_pins -of_objects $repeater -filter "direction == input"]
    }
  }
}

# a buffer at the core edge in front of each clock pad keeps the pad's own load small
set core_area [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
foreach pad {u_pad_core_clk u_pad_adc_clk u_pad_ring_clk} {
  set pin_box [[[$block findInst $pad] findITerm p2c] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_area xMin]), [$core_area xMax]) / double($micron)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_area yMin]), [$core_area yMax]) / double($micron)}]
  set pad_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pad/p2c]] \
    -location [list $x $y] -buffer_name clock_repeater -net_name clock_repeater_net]
  repeat_clock_net [[[$block findInst [get_full_name $pad_buffer]] findITerm X] getNet] 200
}
foreach mux {u_core.u_core_clk_mux.u_mux u_core.u_adc_clk_mux.u_mux} {
  repeat_clock_net [[[$block findInst $mux] findITerm X] getNet] 200
}

# single sinks and leaf buffers that the tree builder hung more than 300 um from their driver
set far {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  lassign [centre [$driver getInst]] from_x from_y
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    if {[$iterm isInputSignal] && abs($x - $from_x) + abs($y - $from_y) > 300 * $micron} {
      lappend far $net $iterm
    }
  }
}
foreach {net iterm} $far {
  repeat_clock_net $net 200 clock_repeater [list $iterm]
}
puts "[expr {[llength $far] / 2}] clock sinks and leaf buffers got repeaters"
estimate_parasitics -placement

set core_net [$block findNet u_core.clk]

# The tree builder balances the gated subtrees of the lane bank and the fingers against the free registers
# only coarsely. Buffers ahead of each clock gate bring its registers to the mean latency of the free ones.
set free_latency [mean_latency [tree_registers $core_net {buf|inv|dlygate}] core_clk $scene]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gate_clock [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == CLK"]
  set registers [tree_registers [[$inst findITerm GCLK] getNet]]
  while {1} {
    set gap [expr {$free_latency - [mean_latency $registers core_clk $scene]}]
    puts [format "latency behind %s: %.3f ns short" [$inst getName] $gap]
    if {$gap < 0.07} break
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $gate_clock -buffer_name clock_delay -net_name clock_delay_net
    estimate_parasitics -placement
  }
}
set core_registers [tree_registers $core_net]
set ring_pad_net [[[$block findInst u_pad_ring_clk] findITerm p2c] getNet]

# In test mode ring_clk drives all three trees, straight into the ring tree and through the muxes into the
# core and ADC trees. Delay cells ahead of the ring and ADC trees give their registers the core tree's
# latency, so that shift and capture see one balanced clock; in func and bist their clocks are slow and
# their crossings are bounded without latency.
proc reaches_mux {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [string match sg13g2_mux2* $master]} {
        return 1
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf* $master]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  return 0
}

# the buffer that heads the registers' branch below a net, past the repeaters shared with the muxes
proc register_branch {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  foreach buffer $buffers {
    set below [[$buffer getFirstOutput] getNet]
    if {[llength $buffers] == 1 && [reaches_mux $below]} {
      return [register_branch $below]
    }
    if {![reaches_mux $below] && [llength [tree_registers $below]]} {
      return $buffer
    }
  }
  error "no register branch below [$net getName]"
}

unset_case_analysis [get_ports tst_mode]
set test_latency [mean_latency $core_registers ring_clk $scene]
foreach net [list $ring_pad_net [$block findNet u_core.adc_tree_clk]] {
  set head [register_branch $net]
  set tree_root [get_pins -of_objects [sta::find_instance [$head getName]] -filter "direction == input"]
  set registers [tree_registers [[$head getFirstOutput] getNet]]
  while {1} {
    set gap [expr {$test_latency - [mean_latency $registers ring_clk $scene]}]
    puts [format "test-mode latency of %s: %.3f ns short" [get_full_name $tree_root] $gap]
    if {$gap < 0.08} break
    set cell [expr {$gap > 0.45 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    insert_buffer -buffer_cell $cell -load_pins $tree_root \
      -buffer_name clock_delay -net_name clock_delay_net
    estimate_parasitics -placement
  }
}
# The ADC capture registers take the falling edge, through an inverter each. In test mode that edge comes
# from the ring_clk pad, whose falling output is 1.05 ns slower than its rising one at the slow corner under
# the 1 ns input transition, and behind the delay cells below it reached those registers 1.216 ns after the
# mean of the registers on ring_clk's port paths, against a bound of 1.2 ns (make signoff on commit
# d7047c9, clocks port_skew in shift and capture). Once the delay cells stand, they get their own branch
# from the ADC clock mux, ahead of those cells, with a buffer for each eight inverters and repeaters on the
# way. (Built before the delay cells, that branch took them, and the ADC tree's other registers came
# 1.48 ns early in make signoff on commit 9727876.)
set adc_net [$block findNet u_core.adc_tree_clk]
set falling {}
foreach pin [tree_registers $adc_net] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
    lappend falling [[$driver getInst] findITerm A]
  }
}
if {[llength $falling] == 0} {
  error "no falling-edge ADC capture registers below u_core.adc_tree_clk"
}
set falling_pins {}
foreach iterm $falling {
  set pin [get_pins -of_objects [sta::find_instance [[$iterm getInst] getName]] -filter "name == A"]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [get_nets u_core.adc_tree_clk] $pin
  lappend falling_pins $pin
}
estimate_parasitics -placement
set branch_loads {}
for {set first 0} {$first < [llength $falling_pins]} {incr first 8} {
  set branch [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lrange $falling_pins $first [expr {$first + 7}]] \
    -buffer_name clock_falling -net_name clock_falling_net]
  lappend branch_loads [[sta::sta_to_db_inst $branch] findITerm A]
  estimate_parasitics -placement
}
repeat_clock_net $adc_net 200 clock_repeater $branch_loads
estimate_parasitics -placement
puts "[llength $falling] falling-edge ADC registers moved ahead of the ADC tree's delay cells"

set_case_analysis 0 [get_ports tst_mode]

# nodes of the core tree above the clock gates, with their latency at the slow corner
set nodes {}
set nets [list $core_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      lappend nets [$output getNet]
      set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"]
      lappend nodes [list [$output getNet] [clock_latency $pin core_clk $scene] {*}[$inst getLocation]]
    }
  }
}

# Each SRAM gets a buffer beside its clock pins, fed with repeaters from the node of the core tree that brings
# the edge there 0.6 to 1.0 ns ahead of the mean register leaf. The kit's SRAMs need 1.06 ns of hold at the
# slow corner, which the lead covers for their 1,100 inputs, and their 6.45 ns clock-to-output gains it.
set leaf_latency [mean_latency $core_registers core_clk $scene]
set lead 0.8
set buffer_master [$db findMaster sg13g2_buf_4]
foreach sram $srams {
  set name [$sram getName]
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock"]
  set away [expr {$y > [[$sram getBBox] yMin] + $micron ? 25 * $micron : -30 * $micron}]
  $buffer setLocation $x [expr {$y + $away}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "${name}_clock_net"]
  [$buffer findITerm X] connect $clock_net
  foreach pin {A_CLK A_BIST_CLK} {
    [$sram findITerm $pin] connect $clock_net
  }
  set input [$buffer findITerm A]
  set sram_pin [get_pins -of_objects [sta::find_instance $name] -filter "name == A_CLK"]

  # about 0.15 ns for the buffer and 0.13 ns for each 200 um of feed, then corrected by measurement;
  # after six nodes the best one tried stays
  set wanted [expr {$leaf_latency - $lead - 0.15}]
  set tried [dict create]
  while {1} {
    set best ""
    foreach node $nodes {
      lassign $node net latency node_x node_y
      if {[llength [$net getITerms]] > 8 || [dict exists $tried $net]} continue
      set distance [expr {(abs($node_x - $x) + abs($node_y - $y)) / double($micron)}]
      set cost [expr {abs($latency + $distance * 0.00065 - $wanted) + $distance * 0.0002}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {[dict size $tried] == 6} {
      set best [lindex [lsort -real -index 1 [lmap {net error} $tried {list $net $error}]] 0 0]
    }

    # the previous attempt's feed goes
    set feed {}
    foreach inst [$block getInsts] {
      if {[string match "${name}_clock_feed*" [$inst getName]]} {
        lappend feed [$inst getName]
      }
    }
    if {[llength $feed]} {
      remove_buffers {*}$feed
    }
    $input disconnect
    $input connect $best

    # the estimator must see the new connection before the resizer inserts on the net
    estimate_parasitics -placement
    repeat_clock_net $best 200 "${name}_clock_feed" [list $input]
    estimate_parasitics -placement
    set measured [expr {$leaf_latency - [clock_latency $sram_pin core_clk $scene]}]
    puts [format "%s on %s: lead %.3f ns" $name [$best getName] $measured]
    if {abs($measured - $lead) < 0.06 || [dict exists $tried $best]} break
    dict set tried $best [expr {abs($measured - $lead)}]
    set wanted [expr {$wanted + $measured - $lead}]
  }
}

# Clock buffers keep three sites clear on each side, which spreads the leaf buffers of the lane bank
# instead of letting the legalizer stack them into rows of abutting cells.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clock_delay|clock_repeater)} [$inst getName]] || [regexp {_clock(_feed[0-9]*)?$} [$inst getName]]} {
    lappend clock_cells [sta::find_instance [$inst getName]]
  }
}
set_placement_padding -instances $clock_cells -left 3 -right 3
detailed_placement
set_placement_padding -instances $clock_cells -left 0 -right 0
check_placement -verbose
source $::env(ROOT)/flow/supplies.tcl

write_db $::env(BUILD)/cts_tree.odb
