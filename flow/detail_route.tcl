source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/global_route.odb
source $::env(ROOT)/flow/routing.tcl

# diodes on the router's guides, with margin for the wires that detailed routing adds
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

fill_and_route route

# The port nets, special for the routers alone, are ordinary nets again. Their port pins move from
# TopMetal2 to Metal5 of the same bond pads, since no signal may stand above Metal5 and every layer of a
# bond pad is one pin.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  $net clearSpecial
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    foreach box $boxes {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $metal5 {*}$box
      $pin setPlacementStatus FIRM
    }
  }
}

write_db $::env(BUILD)/route.odb
