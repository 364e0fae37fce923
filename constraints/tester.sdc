# In test modes the tester changes adc_d only 2 to 12 ns after the rising edge of the test clock, so the
# I register on the falling edge and the Q register on the next rising edge take the same value.
# timed from the clock pin, as at every pad
set tester {-clock ring_clk}
set_input_delay {*}$tester -max 12.0 [get_ports adc_d*]
set_input_delay {*}$tester -min 2.0 [get_ports adc_d*]
