read_db $::env(BUILD)/detail_place.odb
set block [ord::get_db_block]
set boxes [open $::env(BUILD)/placed_boxes.txt w]

proc write_box {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# outline, instances by kind, the keep-out's blockage
write_box $boxes die [$block getDieArea]
write_box $boxes core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $boxes macro [$inst getBBox]
  } elseif {[$master isPad] || [$master isCover]} {
    write_box $boxes pad [$inst getBBox]
  } elseif {[$master isCore]} {
    write_box $boxes cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  write_box $boxes keepout [$blockage getBBox]
}
close $boxes
