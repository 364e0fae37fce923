# The routers' antenna check reads the SRAMs' abstracts and passes nets at their pins that break the
# rule in the GDS, where the macros' own wire and gates count. Each SRAM input gets an antenna diode beside it, and so
# does each gate that an SRAM output drives. A diode is named after its pin, so that a later stage adds
# one only where a repair has given the pin a new net.
proc macro_diode_targets {block} {
  set targets {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend targets $iterm
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
          if {[[$load getMTerm] getIoType] eq "INPUT"} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

# below or above the SRAM's pin edge, past the halo, or right of the load, for the legalizer to finish
proc macro_diode_spot {iterm width halo} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    return [list [$box xMax] [$box yMin] [$inst getOrient]]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set x [expr {$pin_x - $width / 2}]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    return [list $x [expr {[$box yMin] - $halo - [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]}] R0]
  }
  return [list $x [expr {[$box yMax] + $halo}] R0]
}

# the diode of an SRAM pin or load on the pin's present net, or NULL with the name for a new one
proc find_macro_diode {block iterm} {
  set net [$iterm getNet]
  # letters, digits and underscores only, since the SPEF reader rejects some escaped names
  set name "antenna_[regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName]_[[$iterm getMTerm] getName] _]"
  set diode [$block findInst $name]
  set suffix 0
  while {$diode ne "NULL" && [[$diode findITerm A] getNet] ne $net} {
    incr suffix
    set diode [$block findInst ${name}_$suffix]
  }
  if {$suffix} {
    append name _$suffix
  }
  return [list $diode $name]
}

# adds the missing diodes, placed but not legal, and returns them
proc add_macro_diodes {block} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set halo [expr {20 * [$block getDbUnitsPerMicron]}]
  set added {}
  foreach iterm [macro_diode_targets $block] {
    lassign [find_macro_diode $block $iterm] diode name
    if {$diode ne "NULL"} continue
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $master $name]
    # the snapshot SRAMs' output stubs are don't-touch for the resizer alone
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    lassign [macro_diode_spot $iterm $width $halo] x y orient
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  return $added
}

# the diodes' distance from their pins after legalization
proc report_macro_diodes {block file} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set farthest 0
  set count 0
  set missing {}
  set distances {}
  foreach iterm [macro_diode_targets $block] {
    set diode [lindex [find_macro_diode $block $iterm] 0]
    if {$diode eq "NULL"} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y
    set distance [expr {(abs($pin_x - $diode_x) + abs($pin_y - $diode_y)) / $micron}]
    lappend distances $distance
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr count
  }
  set report [open $file w]
  puts $report [format "%d SRAM pins and loads with a diode, farthest %.1f um (%s), %d without" $count $farthest \
    [expr {$count ? $farthest_pin : "none"}] [llength $missing]]
  set sorted [lsort -real $distances]
  if {[llength $sorted]} {
    set far 0
    foreach distance $sorted {
      if {$distance > 20} {
        incr far
      }
    }
    puts $report [format "distance from the pin: median %.1f um, 90%% within %.1f um, %d over 20 um" \
      [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted [expr {[llength $sorted] * 9 / 10}]] $far]
  }
  foreach pin $missing {
    puts $report "no diode: $pin"
  }
  close $report
  if {[llength $missing]} {
    error "macro_diodes: [llength $missing] pins without a diode"
  }
}
