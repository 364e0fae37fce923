# The ECO's gates, from eco_holdover.py's database to a routed one: legalize the new cells alone, fill the
# gaps, repair with every start cell held, then route the changed nets in ECO mode. START_BUILD holds the
# start's final database and its extracted parasitics; BUILD is the ECO's folder.
source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/corners.tcl
read_db $::env(BUILD)/eco_edit.odb
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set prefix eco_holdover
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# start cells and their masters, to show at the end that none moved, changed or went
set start [dict create]
set new {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    lappend new $inst
  } else {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "eco_route: [llength $new] new cells, [dict size $start] start cells"

# The port nets join pads to bond pads by abutment, so the routers leave them as special nets, as in the flow.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  $net setSpecial
  $net setDoNotTouch 1
  lappend port_nets $net
}

# legalization of the new cells alone: every other cell is locked, fillers too
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new {
  puts "eco_route: [$inst getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}

# the sites that the new cells left free get filler again
filler_placement -prefix ECO_FILLER_ $fill_cells
check_placement -verbose
source $::env(ROOT)/flow/supplies.tcl

# Repair on the start's extracted parasitics (the changed nets have none before their route), with every start cell and every unchanged net held, so that any
# fix is an added buffer on a net of the change. The paths through the new cells are then judged in each mode
# with the flow's margins; the ECO stops here if one misses.
set changed [split [string trim [read [open $::env(BUILD)/eco_edit.nets]]] "\n"]
foreach scene {slow typ fast} {
  read_spef -corner $scene $::env(START_BUILD)/final_${scene}.spef
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name $changed {
  unset_dont_touch [get_nets $name]
}
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
repair_design -cap_margin 15 -slew_margin 10 -verbose
set through [get_pins -of_objects [get_cells ${prefix}_*]]
set misses 0
foreach mode {func bist shift capture} {
  read_sdc $::env(ROOT)/constraints/$mode.sdc
  foreach {scene kind margin} {slow max 0.02 fast min 0.05} {
    set paths [find_timing_paths -through $through -path_delay $kind -scenes $scene -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      puts [format "eco_route: %-7s %-4s %s slack %.3f ns through the new cells, to %s" $mode $scene \
        [expr {$kind eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path endpoint]]]
      if {$slack < $margin} {
        incr misses
      }
    }
  }
}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] && [lsearch -exact $new $inst] < 0 && ![string match ECO_FILLER_* $name]} {
    lappend added $inst
  }
}
puts "eco_route: repair added [llength $added] cells: [lmap inst $added {$inst getName}]"
if {[llength $added] || $misses} {
  error "eco_route: the repair added cells or a path through the new cells misses its margin; this stage places and routes no repair buffer yet"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# each routed net's wire before the route, to count the neighbours that the router moves
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count]]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
    dict set before [$net getName] [wire_signature $net]
  }
}

# ECO route: every net that gained or lost a pin is routed again. The incremental global router takes only
# the nets that are made while it listens, and the ECO script made its edits in another session, so each
# changed net is destroyed here, with its wire and guides, and made again under its own name and signal type
# with the same pins. Removing the wires alone, or connecting the pins again, left the seven new nets with no
# guide and so with no wire (seen on the first ECO builds), and the changed nets of the start with their old
# guides.
global_route -start_incremental
set removed 0
set pins 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[llength [$net getBTerms]]} {
    error "eco_route: net $name reaches a port"
  }
  if {[$net getWire] ne "NULL"} {
    incr removed
  }
  set raw [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $raw]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
    incr pins
  }
}
puts "eco_route: [llength $changed] changed nets made again with $pins pins, $removed wires removed"
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_eco.rpt
detailed_route -output_drc $::env(BUILD)/eco_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
if {[check_antennas -report_file $::env(BUILD)/eco_route_antenna.rpt]} {
  error "eco_route: antenna violations after the ECO route"
}

# every net of the change has a wire now
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco_route: net $name has no wire after the ECO route"
  }
}

# the nets whose wires the route changed beyond those of the change
set neighbours {}
dict for {name signature} $before {
  set net [$block findNet $name]
  if {$name ni $changed && [wire_signature $net] ne $signature} {
    lappend neighbours $name
  }
}
set report [open $::env(BUILD)/eco_route_nets.txt w]
puts $report "changed [llength $changed]: $changed"
puts $report "neighbours [llength $neighbours]: $neighbours"
close $report
puts "eco_route: [llength $changed] nets of the change and [llength $neighbours] neighbours rerouted"

foreach net $port_nets {
  $net setDoNotTouch 0
  $net clearSpecial
}

# no start cell moved, changed master or went; fillers are counted apart
set moved {}
set gone {}
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  lassign [dict get $start $name] master location orient
  if {$inst eq "NULL"} {
    lappend gone $name
  } elseif {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
puts "eco_route: start cells moved or changed: [llength $moved], removed: [llength $gone]"
if {[llength $moved] || [llength $gone]} {
  error "eco_route: start cells moved or removed: [lrange [concat $moved $gone] 0 20]"
}
set fillers 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr fillers
  }
}
puts "eco_route: $fillers fillers added in the gaps"

# the new cells' outlines in microns, for the picture
set boxes [open $::env(BUILD)/eco_cells.txt w]
foreach inst $new {
  set box [$inst getBBox]
  puts $boxes "[$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]"
}
close $boxes
write_db $::env(BUILD)/route_eco.odb
