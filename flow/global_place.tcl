source $::env(ROOT)/flow/kit.tcl
source $::env(ROOT)/flow/energy_cells.tcl
read_db $::env(BUILD)/pdn.odb
read_sdc $::env(ROOT)/constraints/func.sdc
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use
source $::env(ROOT)/flow/sram_buffers.tcl
set block [ord::get_db_block]

# energy logic fenced into the rows between the energy macros
set energy_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_egy_ram[01]} [$inst getName]]} {
    lappend energy_macros $inst
  }
}
set energy_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $energy_macros]
lassign $energy_macros lower upper
# the legalizer moved cells up to 14 um across the channel's open west end, so the fence starts 20 um in
set fence_left [expr {[[$lower getBBox] xMin] + 20 * [$block getDbUnitsPerMicron]}]
set fence_right [[$block getCoreArea] xMax]
set fence_bottom [[$upper getBBox] yMin]
set fence_top [[$lower getBBox] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [[$lower getBBox] yMax] && [$box yMax] <= [[$upper getBBox] yMin]} {
    set fence_bottom [expr {min($fence_bottom, [$box yMin])}]
    set fence_top [expr {max($fence_top, [$box yMax])}]
  }
}
set region [odb::dbRegion_create $block energy_channel]
odb::dbBox_create $region $fence_left $fence_bottom $fence_right $fence_top
set group [odb::dbGroup_create $region energy_channel]
set fenced [dict create]
foreach inst [energy_cells $block] {
  $group addInst $inst
  dict set fenced [$inst getName] 1
}
puts "global_place: [dict size $fenced] energy cells fenced into [expr {$fence_left / 1000.0}] [expr {$fence_bottom / 1000.0}]\
  [expr {$fence_right / 1000.0}] [expr {$fence_top / 1000.0}] um"

# The placer counts the dummies of core area without rows, such as the keep-out, as fixed area inside
# the fence too, which then reads 165% full. During global placement alone the keep-out gets rows and
# is filled with fixed cells, which the fence does not count.
set keepout [lindex [$block getBlockages] 0]
set box [$keepout getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] keepout_left keepout_bottom keepout_right keepout_top
set filler [[ord::get_db] findMaster sg13g2_fill_8]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepout_rows {}
set keepout_cells {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keepout_bottom || [$box xMax] != $keepout_left} continue
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_right - $keepout_left) / $site_width}]
  lappend keepout_rows [odb::dbRow_create $block [$row getName]_keepout [$row getSite] $keepout_left $y \
    [$row getOrient] HORIZONTAL $sites $site_width]
  for {set fill_x $keepout_left} {$fill_x + [$filler getWidth] <= $keepout_right} {incr fill_x [$filler getWidth]} {
    set cell [odb::dbInst_create $block $filler keepout_fill_[llength $keepout_cells]]
    $cell setOrient [$row getOrient]
    $cell setLocation $fill_x $y
    $cell setPlacementStatus FIRM
    lappend keepout_cells $cell
  }
}
odb::dbBlockage_destroy $keepout

global_placement -density 0.6 -timing_driven -pad_left 1 -pad_right 1

foreach cell $keepout_cells {
  odb::dbInst_destroy $cell
}
foreach row $keepout_rows {
  odb::dbRow_destroy $row
}
odb::dbBlockage_create $block $keepout_left $keepout_bottom $keepout_right $keepout_top

# The buffers of the placer's timing repair join no group, so those on the energy logic's nets stood at
# the channel's mouth. Each moves to the middle of its nets' other pins, inside the fence.
set moved 0
foreach inst [energy_cells $block] {
  if {[dict exists $fenced [$inst getName]]} continue
  set x 0
  set y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr pins
    }
  }
  if {$pins == 0} continue
  set master [$inst getMaster]
  set x [expr {min(max($x / $pins - [$master getWidth] / 2, $fence_left), $fence_right - [$master getWidth])}]
  set y [expr {min(max($y / $pins - [$master getHeight] / 2, $fence_bottom), $fence_top - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "global_place: $moved buffers of the energy logic moved into the fence"

# The fence ends here, since the legalizer keeps every other cell out of it, the repair and clock buffers
# of the energy logic too.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

write_db $::env(BUILD)/global_place.odb
