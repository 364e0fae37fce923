# I is launched on the rising edge of adc_clk and Q on the falling edge, and each settles within 20 ns and holds 2 ns
# the pads are timed from the clock pin, as the board sees them, so the tree latency is part of the budget
set adc {-clock adc_clk}
set_input_delay {*}$adc -max 20.0 [get_ports adc_d*]
set_input_delay {*}$adc -min 2.0 [get_ports adc_d*]
set_input_delay {*}$adc -clock_fall -max 20.0 -add_delay [get_ports adc_d*]
set_input_delay {*}$adc -clock_fall -min 2.0 -add_delay [get_ports adc_d*]
