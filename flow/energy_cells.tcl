# Only flops keep their module's name after synthesis, so the energy logic is egy, the energy collars and
# every other cell whose outputs reach only them through logic.
set ::energy_module {^u_core\.(u_egy|u_collar_egy[01]|u_egy_ram[01])\.}

proc energy_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad] || [regexp {^sg13g2_(s?df|s?dl|slgcp|lgcp)} [$master getName]]}]
}

proc energy_reach {inst} {
  set key [$inst getId]
  if {[dict exists $::energy_reached $key]} {
    return [dict get $::energy_reached $key]
  }
  dict set ::energy_reached $key {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getBTerms]]} {
      lappend found other
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || ![$load isInputSignal]} continue
      if {[energy_endpoint $cell]} {
        lappend found [expr {[regexp $::energy_module [$cell getName]] ? "energy" : "other"}]
      } else {
        lappend found {*}[energy_reach $cell]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::energy_reached $key $found
  return $found
}

proc energy_cells {block} {
  set ::energy_reached [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master isFiller] || [$master isEndCap]} continue
    if {[regexp $::energy_module [$inst getName]] || (![energy_endpoint $inst] && [energy_reach $inst] eq "energy")} {
      lappend cells $inst
    }
  }
  return $cells
}
