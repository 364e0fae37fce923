set constraints [file dirname [info script]]

# the clock muxes pass ring_clk, the test clock, to every flop
set_case_analysis 1 [get_ports tst_mode]
# memory BIST idle
set_case_analysis 0 [get_ports tst_bist]

# tst_se is left free here, so that its fall after the last shift edge and its rise after the capture edge
# are timed at the scan flops and the clock gates' test enables with the tester's budget in scan.sdc

# clocks
set ring_period 40.0
source $constraints/ring_clk.sdc
set divider_master ring_clk
source $constraints/dac_sclk.sdc
source $constraints/margins.sdc

# interfaces
source $constraints/boundary.sdc
source $constraints/tester.sdc
source $constraints/ring.sdc
source $constraints/dac.sdc
source $constraints/status.sdc
source $constraints/reset.sdc
source $constraints/scan.sdc
