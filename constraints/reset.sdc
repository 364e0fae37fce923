# rst_n is asynchronous and taken by the reset synchronizers, or by every flop in test mode.
# It is bounded to 10 ns, far inside its 1 us minimum width.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold relation for an asynchronous input
set_false_path -hold -from [get_ports rst_n]
