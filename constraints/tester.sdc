# in test modes the tester drives adc_d against the test clock, with the ring's budget
# timed from the clock pin, as at every pad
set tester {-clock ring_clk}
set_input_delay {*}$tester -max 12.0 [get_ports adc_d*]
set_input_delay {*}$tester -min 2.0 [get_ports adc_d*]
