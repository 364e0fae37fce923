# cells by kind, where logic cells leave out buffers, ties, pads and macros
set counts [dict create logic 0 buffer 0 tie 0 pad 0 macro 0 other 0]
set logic_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set library_cell [sta::find_liberty_cell $name]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [$master isCover]} {
    set kind pad
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } elseif {$library_cell ne "NULL" && [$library_cell is_buffer]} {
    set kind buffer
  } elseif {[$master isCore]} {
    set kind logic
  } else {
    set kind other
  }
  dict incr counts $kind
  if {[$master isCore]} {
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {$kind eq "logic"} {
      set logic_area [expr {$logic_area + $area}]
    }
  }
}
puts $cells_report "cells: $counts"
puts $cells_report [format "standard cell area %.0f um2, logic cells %.0f um2" $cell_area $logic_area]
