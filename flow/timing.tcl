source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/detail_place.odb
read_sdc $::env(ROOT)/constraints/func.sdc
source $::env(ROOT)/flow/routing.tcl
estimate_parasitics -placement

set report $::env(BUILD)/timing_func_slow.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
check_setup -verbose >> $report

set cells_report [open $::env(BUILD)/cells_placed.rpt w]
source $::env(ROOT)/flow/cells.tcl
close $cells_report
