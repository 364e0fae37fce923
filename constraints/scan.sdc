# scan ports, driven and strobed by the tester against the test clock with the ring's budget
# timed from the clock pin, as at every pad
set tester {-clock ring_clk}
set_input_delay {*}$tester -max 12.0 [get_ports {tst_si* tst_se}]
set_input_delay {*}$tester -min 2.0 [get_ports {tst_si* tst_se}]
set_output_delay {*}$tester -max [expr {$ring_period - 12.0}] [get_ports tst_so*]
set_output_delay {*}$tester -min -2.0 [get_ports tst_so*]

# In functional modes the ADC and ring clocks are asynchronous, and tst_si[0] feeds the falling-edge ADC
# register that begins the first chain. That scan input is bounded like the other crossings, to the tester's
# 12 ns and 8 ns inside the chip.
if {[llength [get_clocks -quiet adc_clk]]} {
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports {tst_si[0]}] -to [get_clocks adc_clk]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_ports {tst_si[0]}] -to [get_clocks adc_clk]
}
