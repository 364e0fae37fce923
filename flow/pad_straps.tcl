# Straps from the core's rings to the pad ring's supply rails at each north and south pad.
#
# pdngen joins the rings to the pads on the west and east sides only: on the north and south sides the
# pads' rails lie parallel to the rings, and a strap on TopMetal1 would cross the other supply's rail.
# There each pad gets a VSS strap on TopMetal1, from the inner VSS ring under the outer VDD ring onto the
# pad's VSS rail, and a VDD strap on TopMetal2, from the outer VDD ring over the pad's VSS rail onto its
# VDD rail, with TopVia2 cuts where each strap meets a rail of its own net on the other layer.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]

proc um {value} {
  return [expr {round($value * $::micron)}]
}

set strap_width [um 4.0]
set cut_pitch [um 1.96]

# the rings' sides that face north and south, on TopMetal2
proc ring_side {net side} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {$best eq "" || ($side eq "north" && [$box yMin] > [lindex $best 0]) || ($side eq "south" && [$box yMin] < [lindex $best 0])} {
        set best [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $best
}

# a pad's rail of one net on TopMetal1, in chip coordinates (pads on these sides stand in R0 or R180)
proc pad_rail {inst pin} {
  set box [$inst getBBox]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDY] < [um 10.0]} continue
      switch [$inst getOrient] {
        R0 {
          return [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        }
        R180 {
          return [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
        }
        default {
          error "pad_straps: [$inst getName] stands in [$inst getOrient]"
        }
      }
    }
  }
  error "pad_straps: no TopMetal1 rail for $pin on [$inst getName]"
}

# A VDD pad has its own TopVia2 cuts between its rails on TopMetal1 and TopMetal2, so a strap there lands
# on its TopMetal2 shape and takes no cut of its own.
proc has_top2 {inst pin} {
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2" && [$shape getDY] >= [um 10.0]} {
        return 1
      }
    }
  }
  return 0
}

# TopVia2 arrays of two columns across a strap, in as many rows as the overlap holds
proc strap_via {rows} {
  set name pad_strap_via_$rows
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$::tech findViaGenerateRule viaTop2Array]
  set params [$via getViaParams]
  $params setBottomLayer $::top1
  $params setCutLayer [$::tech findLayer TopVia2]
  $params setTopLayer $::top2
  $params setXCutSize [um 0.9]
  $params setYCutSize [um 0.9]
  $params setXCutSpacing [um 1.06]
  $params setYCutSpacing [um 1.06]
  foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setter [um 0.5]
  }
  $params setNumCutRows $rows
  $params setNumCutCols 2
  $via setViaParams $params
  return $via
}

proc add_cuts {swire x_left y_low y_high} {
  set rows [expr {($y_high - $y_low - [um 1.9]) / $::cut_pitch + 1}]
  set x [expr {$x_left + $::strap_width / 2}]
  set y [expr {($y_low + $y_high) / 10 * 5}]
  odb::dbSBox_create $swire [strap_via $rows] $x $y STRIPE
  return [expr {2 * $rows}]
}

# the mesh straps on TopMetal1 and their cuts into the rings, which a VSS strap must keep clear of
set top1_boxes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top1 && [$box getWireShapeType] ne "RING"} {
        lappend top1_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc clear_of_others {net x_left y_low y_high} {
  set space [um 3.0]
  foreach entry $::top1_boxes {
    lassign $entry name x0 y0 x1 y1
    if {$x0 < $x_left + $::strap_width + $space && $x1 > $x_left - $space && $y0 < $y_high + $space && $y1 > $y_low - $space} {
      return 0
    }
  }
  return 1
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set straps 0
set cuts 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    continue
  }
  lassign [ring_side $vdd $side] vdd_ring_low vdd_ring_high
  lassign [ring_side $vss $side] vss_ring_low vss_ring_high
  lassign [pad_rail $inst vdd] vdd_rail_low vdd_rail_high
  lassign [pad_rail $inst vss] vss_rail_low vss_rail_high

  # VSS on TopMetal1, moved along the pad until it clears the mesh's TopMetal1 straps
  set y_low [expr {min($vss_ring_low, $vss_rail_low)}]
  set y_high [expr {max($vss_ring_high, $vss_rail_high)}]
  set placed 0
  foreach offset {48 56 40 64 32} {
    set x [expr {[$box xMin] + [um $offset]}]
    if {[clear_of_others VSS $x $y_low $y_high]} {
      odb::dbSBox_create $vss_wire $top1 $x $y_low [expr {$x + $strap_width}] $y_high STRIPE
      incr cuts [add_cuts $vss_wire $x $vss_ring_low $vss_ring_high]
      incr straps
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "pad_straps: no room for a VSS strap at [$inst getName]"
  }

  # VDD on TopMetal2
  set x [expr {[$box xMin] + [um 24]}]
  set y_low [expr {min($vdd_ring_low, $vdd_rail_low)}]
  set y_high [expr {max($vdd_ring_high, $vdd_rail_high)}]
  odb::dbSBox_create $vdd_wire $top2 $x $y_low [expr {$x + $strap_width}] $y_high STRIPE
  if {![has_top2 $inst vdd]} {
    incr cuts [add_cuts $vdd_wire $x $vdd_rail_low $vdd_rail_high]
  }
  incr straps
}
puts "pad_straps: $straps straps and $cuts TopVia2 cuts at the north and south pads"
