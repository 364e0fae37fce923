include = "signoff/psync.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/detail_place.odb"

# the pad ring's views, beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# in test modes the tester drives and strobes the ports against the 25 MHz test clock with the ring's budget
[[timing.port]]
name = ["adc_d*", "ring_di", "ring_fi", "tst_si*", "tst_se"]
modes = ["shift", "capture"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = ["ring_do", "ring_fo", "tst_so*"]
modes = ["shift", "capture"]
output_ns = [-2.0, 28.0]

# dac_sclk divides the test clock there, and the DAC port keeps its window against it
[[timing.port]]
name = ["dac_sdo", "dac_csn"]
modes = ["shift", "capture"]
output_ns = [-20.0, 20.0]

# the scan ports keep the tester's budget in the functional modes, against ring_clk
[[timing.port]]
name = ["tst_si*", "tst_se"]
modes = ["func", "bist"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = ["tst_so*"]
modes = ["func", "bist"]
output_ns = [-2.0, 88.0]

[[timing.macro_pin]]
name = ["u_pad_dac_*/pad", "u_pad_sts_*/pad", "u_pad_ring_do/pad", "u_pad_ring_fo/pad", "u_pad_tst_so_*/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty limits (2.1 and 2.6 pF, 1.2 ns) but inside their tables, which reach 15 pF"

[[inserted]]
hold = { tst_se = 0 }
ports = ["tst_si*", "tst_so*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan, with their enable on tst_se; the chains are stitched after placement"
