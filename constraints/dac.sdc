# data stable 20 ns either side of the rising edge of dac_sclk at the pins
set_output_delay -clock dac_sclk -max 20.0 [get_ports {dac_sdo dac_csn}]
set_output_delay -clock dac_sclk -min -20.0 [get_ports {dac_sdo dac_csn}]

# dac_sdo and dac_csn change only in the core cycle in which dac_sclk falls, six core cycles
# before the rise that samples them and six after the one before. An RTL assertion checks this.
set_multicycle_path -setup -start 6 -from [get_clocks $divider_master] -to [get_clocks dac_sclk]
# the same launching fall is held against the rise six core cycles before it, which
# takes the hold launch eleven core cycles later than the default one
set_multicycle_path -hold -start 11 -from [get_clocks $divider_master] -to [get_clocks dac_sclk]
