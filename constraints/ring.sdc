# system-synchronous ring: 12 ns clock-to-out and 2 ns hold at each chip
# the pads are timed from the clock pin, as the board sees them, so the tree latency is part of the budget
set ring {-clock ring_clk}
set_input_delay {*}$ring -max 12.0 [get_ports {ring_di ring_fi}]
set_input_delay {*}$ring -min 2.0 [get_ports {ring_di ring_fi}]
set_output_delay {*}$ring -max [expr {$ring_period - 12.0}] [get_ports {ring_do ring_fo}]
set_output_delay {*}$ring -min -2.0 [get_ports {ring_do ring_fo}]
