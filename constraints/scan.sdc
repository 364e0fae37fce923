# scan ports, driven and strobed by the tester against the test clock with the ring's budget
set tester [at_mean_arrival ring_clk]
set_input_delay {*}$tester -max 12.0 [get_ports {tst_si* tst_se}]
set_input_delay {*}$tester -min 2.0 [get_ports {tst_si* tst_se}]
set_output_delay {*}$tester -max [expr {$ring_period - 12.0}] [get_ports tst_so*]
set_output_delay {*}$tester -min -2.0 [get_ports tst_so*]
