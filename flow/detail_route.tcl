source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/global_route.odb
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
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

write_db $::env(BUILD)/route.odb
