# signals on Metal2 to Metal5 with pin access on Metal1, supplies above
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# wire estimates from the platform's correlation to extraction
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Fill goes in before detailed routing, plain fill only, since decap cells break M1.b. Each diode that
# the routed wires still need costs another detailed route.
proc fill_and_route {name} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  check_placement -verbose
  source $::env(ROOT)/flow/supplies.tcl
  set drc_report $::env(BUILD)/${name}_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fill_cells
    source $::env(ROOT)/flow/supplies.tcl
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    incr rounds
  }
  check_antennas -report_file $::env(BUILD)/${name}_antenna.rpt
}
