create_clock -name core_clk -period 8.477 [get_ports core_clk]
