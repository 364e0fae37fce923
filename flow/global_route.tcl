source $::env(ROOT)/flow/kit.tcl
read_db $::env(ROUTE_START)
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(ROOT)/flow/routing.tcl

pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/congestion.rpt -verbose

# slack on the router's wires
estimate_parasitics -global_routing
set report $::env(BUILD)/timing_global_route.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

write_db $::env(BUILD)/global_route.odb
