# register clock pins below a net, through buffers, inverters and clock gates (or the cells named in through)
# but not through clock muxes
proc tree_registers {net {through buf|inv|dlygate|slgcp}} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend pins [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == CLK"]
      } elseif {[regexp "^sg13g2_($through)" $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# latency of the rising edge at a pin in one scene, midway between the early and the late arrival, in ns
proc clock_latency {pin clock scene} {
  # the path iterators read arrivals only after a search
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index path_scene side_mark path_clock edge_mark
      if {$path_scene ne $scene || $path_clock ne $clock} continue
      set edge [expr {$edge_mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

proc mean_latency {pins clock scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_latency $pin $clock $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}
