create_clock -name adc_clk -period 101.725 [get_ports adc_clk]
