# The chip's implementation as sign-off reads it, common to release 1.1 (psync.toml) and the holdover ECO
# of release 1.2 (psync_holdover.toml): corners, macros, modes, port budgets, scan and crossings.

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

# In test modes the tester drives and strobes the ports against the rising edge of the 25 MHz test clock
# with the ring's budget. adc_d changes after that edge alone, so I and Q of a pair are equal. tst_se is
# held high in shift and free in capture, where its changes are timed at the scan flops and clock gates.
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
reason = "scan flops replace plain ones at the floorplan with their enable on tst_se, and four chains from tst_si to tst_so are stitched after placement in place of the ties that held tst_so low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_if.read_gray", "u_core.u_adc_if.write_gray", "u_core.u_ring_if.done", "u_core.u_ring_if.request"]
reason = "the sample FIFO's Gray pointers, and the request and done levels of the ring's four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the pad reset, asserted at once and released into each domain through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.ctrl_adc_reset", "u_core.u_ring_if.ring_reset"]
modes = ["func", "bist"]
reason = "the ADC reset bit and the ring reset, each released through the synchronizer of the domain that it resets"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_if.entries"]
to = ["u_core.u_adc_if.raw_i", "u_core.u_adc_if.raw_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.address", "u_core.u_ring_if.data", "u_core.u_ring_if.request_write"]
reason = "held by the ring side from before the request level rises until done returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.read_hold"]
to = ["u_core.u_ring_if.data"]
reason = "read data held by the core side while done is high, loaded by the ring side after it has synchronized done"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed and rst_n is a static tester input, inactive while the test clock runs"
