create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
