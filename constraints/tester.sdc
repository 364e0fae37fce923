# in test modes the tester drives adc_d against the test clock, with the ring's budget
set tester [at_mean_arrival ring_clk]
set_input_delay {*}$tester -max 12.0 [get_ports adc_d*]
set_input_delay {*}$tester -min 2.0 [get_ports adc_d*]
