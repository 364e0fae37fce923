Repairs of revision 0x02
========================

Revision 0x02 is the RTL of release 1.2 (the frequency-loop holdover, which
release 1.2 added to release 1.1's layout as an ECO) with ten repairs of
behaviour at the ports and two of the test-mode constraints, laid out anew.
Each repair has a check in the top-level testbench that failed on the RTL
before it, and a planted fault in tests/cases that takes the repair back:
`make repairs-broken` applies each to a copy of rtl/ and must see the named
bench run fail. Sign-off allows twelve runs of the bench, so the checks join
existing runs, and two runs name two tests each (regs,finger_clear and
ring,finger_chips).

Causes and fixes
----------------

**Dump cut by a clear.** An assignment or a stop of a finger cleared its slot
sequence in the cycle after the clear, and a disabled finger's clock gate
closed one edge later, so dump_value repeated one correlator for the rest of
the transfer. The frequency loop reads P_I four cycles and P_Q five cycles
after the strobe, so a clear in cycles 1 to 4 of an acting dump corrupted its
DAC update (0x8000 to 0x7fee in the bench where the dump's own update gives
0x8002 to 0x8006), and with the holdover the wrong word was then held. The
slot sequence of a strobed dump now runs out after a clear, and the clock gate
stays open while it does.

**Interpolator overrun.** fe_interp spends 2 cycles an input and 8 an output,
so with inputs 11 to 13 cycles apart it keeps up only while c is at most
2^30 / 9. At the old limit of 2^29 every input carries two outputs and a third
of the samples were lost (TB_NOW advanced 822 over 2,465 pairs in the bench,
where two outputs an input give 1,232). c is now limited to -2^26 to +2^26, derived in the specification's
Sizes and margins, and an assertion fires if a sample would be lost.

**Finger stopped by its rate.** With FNG_RATE at or below -2^30 the code NCO
never reached 2^32, so the finger made no dump and its DLL never ran again (0
dumps in 1.2 ms in the bench). The code NCO now takes FNG_RATE limited to the
same -2^26 to +2^26 as c, and FNG_RATE still reads the unlimited correction.

**Loop configuration read late.** The frequency loop read FLL_CFG's
scale_shift at steps 4 and 5 and its gains at steps 7 and 8, and each DLL
followed FNG_CFG's shifts every cycle, so a write during a dump's transfer
split its update. Both now take the shifts at the strobe (23 flops in all).

**Torn FNG_PROMPT.** I and Q were written at steps 4 and 5. Both are now
written in one cycle, I rebuilt from the squarer's magnitude and a sign flop.

**Torn carrier increment.** fe_derot summed FE_NCO_BASE and carrier_corr every
cycle and added the low and high halves in two cycles, so a change between
them turned every later sample by one step. The sum is now taken once a
sample.

**BIST with a search.** CMD.bist_start written with CMD.search or CMD.passes
started both, since the busy flags were still 0 in that cycle. The search
command is now refused when bist_start is in the same write.

**Interval length.** A write of FNG_CFG.chips below a finger's running count
ran the interval on to the 10-bit wrap (about 1,050 half chips). The interval
now counts down from 2N - 1 loaded at its start.

**Ring read in capture mode.** The read_ready assertion checked the func-mode
rule in every mode and stopped the simulation on a legal ring read in capture
mode. It now holds outside test mode.

**Test-mode timing.** tst_se was held by case analysis in every mode, so its
input delays timed nothing. capture.sdc now leaves it free, and the routed
repair and the flow's report clear the case analysis that func and shift leave
behind before the capture session. In the test modes adc_d changes only 2 to
12 ns after the rising edge of the test clock, so I and Q of a pair are equal,
which the rising-edge delays already time; the specification and integration
notes say so.

Checks
------

The runs before each repair were made on the repair's own branch with its RTL
taken back (`git diff -R` of the repair on rtl/), the runs after on the same
branch; `make repairs-broken` repeats the first kind on the merged RTL.

.. list-table::
   :header-rows: 1

   * - Repair
     - Bench run
     - Before (RTL as released)
     - After
     - Planted fault
   * - dump cut by a clear
     - regs,finger_clear
     - BENCH FAIL (5 errors), 5 of 10 clear cases outside the dump's own
       update
     - BENCH PASS
     - finger_dump_cut_by_clear
   * - interval length
     - ring,finger_chips
     - BENCH FAIL (10 errors), 4 dumps where 5 were due after the 512th half
       chip
     - BENCH PASS
     - finger_chips_live
   * - interpolator overrun, finger stopped by its rate, torn carrier
       increment
     - frontend
     - BENCH FAIL: TB_NOW 822 over 2,465 pairs at the old limit, a third of
       the samples lost; 0 dumps of finger 1; 6 of 8 snapshot words differ
       after a base write in 2 of 24 phases
     - BENCH PASS: TB_NOW 657 and 580 for 657.3 and 579.8; 46 and 44 dumps
       within 43.1 to 51.0; 0 words differ
     - interp_clamp_half_sample, code_nco_rate_unlimited,
       derot_increment_torn
   * - loop configuration read late, torn FNG_PROMPT
     - track, fll
     - BENCH FAIL (12 and 18 errors), for example FE_NCO_CORR 0x00002294
       that neither 0x838 nor 0x929 gives whole
     - BENCH PASS
     - fll_shift_read_late, dll_shift_read_late, dll_prompt_torn
   * - BIST with a search
     - bist
     - BENCH FAIL (14 errors), STATUS 0x31 after CMD = 0x9, TOP0 0xffff8000
     - BENCH PASS
     - bist_start_with_search
   * - ring read in capture mode
     - test_mode
     - the read_ready assertion stops the run
     - BENCH PASS
     - ring_read_assertion_every_mode

At the clock tree, with the new constraints and placement parasitics,
capture mode's tst_se paths met setup by +4.840 ns and hold by +0.334 ns at
slow, +1.230 ns at fast, over all 7,022 scan-enable pins; before the flow's
test-mode hold repair saw them, 3 pins missed hold by up to 0.243 ns.

Layout
------

The first layout of the repaired RTL (2cfd8b5) stopped at global route. The
interpolator's position update, a 32-bit carry chain of 47 cells, read
-1.194 ns at slow before the clock tree's repair, and the repair strung 35
rebuffer cells on it; at global route setup read -1.804 ns before repair, the
repair inserted 433 buffers, and the incremental route then ended in
congestion (GRT-0116). The same path had +0.268 ns at the clock tree on the
RTL of release 1.2, so the repairs had only moved it over the edge. fe_interp
now registers its step 2^30 - c in place of c and adds it to the position with
the upper half's carry selected, and each DLL writes its rate limited beside
corr, so the code NCO's adder starts at a register (b072d7a). The clock tree's
repair then read -0.401 ns before and +0.107 ns after it, with no buffer
inserted, and global route read -0.030 ns after repair with no overflow.

The routed repair (flow/route_eco.tcl) then left two misses that only the
final extraction showed. The feeds of both energy macros' clocks routed slower
than the tree stage estimated, for leads of 0.558 and 0.539 ns against the
specification's 0.6 to 1.0 ns, and a fanout buffer (sg13g2_buf_1) that the
repair placed on estimated wires drove 213 fF once routed, so the register
read path from the ring's address missed its one-period max_delay by 0.907 ns
on the kit's views. A last stage, flow/final_eco.tcl, now runs on the routed
repair's extraction: it moves the first cell of a short SRAM clock feed up the
tree to the node whose estimated lead is nearest 0.8 ns (estimating the new
wire from the node's nearest sink, since a first version that estimated it
from the node's driver gave 1.049 ns on the first energy macro), resizes for
setup without new buffers, repairs hold in capture, shift and func, and routes
the changed nets again (84a8518).

The floorplan check of make ci then counted 909 of 910 energy cells in the
channel on 84a8518's placement: the scan stage's legalization had moved one
collar flop (u_collar_egy1.clear_command) 14 um west, to 3.4 um west of the
energy macros, from where global placement had put it inside the fence. The
fence ends after global placement and started 10 um inside the channel's open
west end for the 7 um moves seen before; it now starts 20 um in (d95c3ff).

.. list-table::
   :header-rows: 1

   * - Stage
     - 2cfd8b5
     - b072d7a, without the last stage
     - 84a8518, on a copy of b072d7a's routed repair
     - d95c3ff, make signoff
     - 1b8dc3f, make signoff
   * - clock tree, setup at slow after repair
     - -0.143 ns (-1.194 before)
     - +0.107 ns (-0.401 before)
     - as b072d7a
     - +0.102 ns (-0.161 before)
     - as d95c3ff (stage not run again)
   * - global route, setup at slow after repair
     - GRT-0116 after 433 repair buffers
     - -0.030 ns, no overflow
     - as b072d7a
     - -0.112 ns, no overflow
     - as d95c3ff (stage not run again)
   * - final, setup at slow on the kit's views
     - not routed
     - -0.907 ns (ring address to reg_rdata)
     - +0.187 ns
     - +0.064 ns
     - -0.034 ns (ctrl_dsp_reset to u_egy_ram0 A_MEN)
   * - final, hold at fast on the kit's views
     - not routed
     - +0.048 ns
     - +0.033 ns
     - +0.037 ns
     - +0.036 ns
   * - SRAM clock leads at slow
     - not routed
     - 0.539 to 0.888 ns (two under 0.6)
     - 0.698 to 0.898 ns
     - 0.686 to 0.979 ns
     - 0.685 to 0.950 ns
   * - energy cells in the channel at placement
     - not read
     - 909 of 910
     - 909 of 910
     - 910 of 910 (twelve threads; make ci's four-thread placement also 910)
     - as d95c3ff; make ci 910 of 910

In the make signoff run on d95c3ff the last stage moved the feed of the first energy
macro (lead 0.586 ns as routed, 0.767 ns estimated), which then read 0.979 ns
on the final extraction: the estimate is 0.2 ns short of what the routed feed
gives, and the lead lies 0.021 ns inside its upper limit.

The sign-off step of make signoff on d95c3ff then failed two checks of this
layout: electrical (u_egy_ram0's A_WEN at 0.6166 ns of slew at slow against
0.5952 ns, in every mode) and clocks (156.92 ps at typ against 150 ps at
u_seq.search_start and one other register clock pin), with 27 checks passed:
setup +0.281 ns at slow and hold +0.054 ns at fast in every mode, gatesim 24
of 24, equivalence, crossings, routing, IR drop 0.80% at the virus's 70.08
mW, DRC and LVS.

Both misses were already in the routed repair's database (route_eco.odb), as
read on its extraction: the routed repair's own fanout buffer (fanout19787,
sg13g2_buf_1) drove A_WEN across 800 um after the macro-pin buffers had been
placed, and the tree stage had built clknet_7_90_0 with a branch of 270 um,
which the routed reroutes did not change (157.6 ps at typ before the last
stage, 156.9 after). The last stage now mends both on the routed repair's
extraction before its timing repair (1b8dc3f): the driver of each tree net
with a register clock pin over 140 ps at typ is sized up to sg13g2_buf_16
(here clkbuf_7_90_0), and each net whose slew at a macro pin is over 0.45 ns
at slow gets a buffer beside that macro's pins, the rule of the routed repair,
now in flow/macro_pins.tcl for both stages and with one buffer for each macro
that a net enters (a net into two snapshot macros had had one buffer between
them). In make signoff on 1b8dc3f the routed repair placed 32 such buffers and
the last stage 3, and sized up one clock driver.

The sign-off step of that run ended in SIGNOFF PASS, 29 checks passed:
setup +0.035 ns at slow and hold +0.055 ns at fast in every mode, clock-pin
slew 102.05 ps at typ, slew, capacitance and fanout met in every mode and
corner, gatesim 24 of 24, IR drop 0.67% on VDD and 0.80% on VSS at the virus's
70.07 mW, DRC and LVS. Its worst setup path runs from u_regs.ctrl_dsp_reset to
u_egy_ram0's A_MEN, whose clock the last stage moved up the tree (0.575 ns
of lead as routed, 0.755 ns estimated, 0.950 ns on the final layout); on the
flow's extraction with the kit's own views that path misses by 0.034 ns.

Weaknesses
----------

- The bench's ADC runs at 12 core cycles a pair, so no chip run feeds inputs
  11 cycles apart. The no-loss bound at 11 cycles rests on the derivation and
  on a unit run of fe_interp alone (20,000 inputs at both rails and at
  2^30 / 9, no loss; near 2^27 the assertion fires), which is not kept.
- In the finger_clear run, 5 of the 10 clear cases also gave a word inside
  the tolerance on the unrepaired RTL; the run fails on the other five.
- Writes that land exactly one cycle after a strobe may take either
  configuration in the FNG_CFG and FLL_CFG checks. After each DSP reset in
  the FNG_CFG check the fingers no longer sit on the pilot, so the sums
  compared are cross-correlation sums of about 10 to 30.
- The FNG_PROMPT check reads in cycles 2 to 10 after a strobe.
- A ring read in capture mode is checked for no assertion and a forwarded
  header; its data field comes out replaced late and is not compared.
- The reset sweep still drives adc_d after the falling edge in test mode,
  which the test-mode rule now excludes; it passes.
- Control mutant 100 of the control draw (finger 1's clock gate enable with
  its dump-transfer term stuck at 1) survives. It keeps a disabled finger's
  clock running, which no port shows, as the gate only saves power.
- The last layout stage places the moved SRAM clock feed by an estimate; the
  final layout's lead is measured by scripts/clock_lead.py in make signoff.
  On d95c3ff and 1b8dc3f the lead came out 0.21 and 0.20 ns above the
  estimate, and the stage's setup repair, which times the moved feed on the
  estimate, left the A_MEN path above at +0.035 ns in sign-off and -0.034 ns
  on the kit's views.
- The bench runs take about 49 s together against sign-off's guide of 40 s,
  which lengthens gate-level simulation and mutants.
