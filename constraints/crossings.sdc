set core_period 8.477

# The pad clocks are mutually asynchronous. Every crossing goes through a synchronizer, a Gray pointer
# or a held word, so its delay is bounded to one core period instead of being timed between edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# Gray read pointer back into the ADC domain, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
# ring frame handshake into the core, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# register read data and acknowledge back to the ring, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
