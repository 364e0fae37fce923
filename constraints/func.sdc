set constraints [file dirname [info script]]

# the clock muxes pass the pad clocks
set_case_analysis 0 [get_ports tst_mode]
# scan enable low, so flops load functional data
set_case_analysis 0 [get_ports tst_se]
# memory BIST idle
set_case_analysis 0 [get_ports tst_bist]

# clocks
set ring_period 100.0
source $constraints/core_clk.sdc
source $constraints/adc_clk.sdc
source $constraints/ring_clk.sdc
set divider_master core_clk
source $constraints/dac_sclk.sdc
source $constraints/margins.sdc
source $constraints/crossings.sdc

# interfaces
source $constraints/boundary.sdc
source $constraints/adc.sdc
source $constraints/ring.sdc
source $constraints/dac.sdc
source $constraints/status.sdc
source $constraints/reset.sdc
source $constraints/scan.sdc
