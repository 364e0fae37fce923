source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/global_route.odb
source $::env(ROOT)/flow/routing.tcl

# diodes on the router's guides, with margin for the wires that detailed routing adds
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# fill before detailed routing, and plain fill only, since decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
source $::env(ROOT)/flow/supplies.tcl

set drc_report $::env(BUILD)/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# each later diode costs another detailed route
set rounds 0
while {[check_antennas] && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fill_cells
  source $::env(ROOT)/flow/supplies.tcl
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  incr rounds
}
check_antennas -report_file $::env(BUILD)/antenna.rpt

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
