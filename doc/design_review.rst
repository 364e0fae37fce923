PSYNC design review
===================

The plan was reviewed against the requirements before design work, and again
later from the requirements and the plan alone. Each finding below gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Findings R1 to R10 come from the first review and S1 to S5
from the second. R11 to R14 come from the review of the release 1.1 plan and
R15 to R19 from the review of the release 1.2 plan, each in its own section
below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane k took the code delayed by k half chips while each pass stepped
       the generator forward, so a pilot at 100 half chips was reported as
       hypothesis 140 and a finger assigned there never locked.
     - high
     - Hypothesis h is the code advanced by h half chips. Lane k of pass p
       tests p LANES + k, through a tap line filled LANES - 1 half chips ahead.
     - bench run test=search_r1 (pilot at pass 3, lane 5), against the
       model's index
   * - R2
     - A 10-bit dump gives I^2 + Q^2 up to eight times the 16-bit field, so
       strong pilots and full-scale noise saturated and the top 8 returned the
       lowest indices.
     - high
     - The 19-bit sum is shifted right by a register-set amount before the
       saturating add, and overload sets a sticky flag.
     - bench run test=search_r2, cases search_r2_l64, search_r2_l512 (no
       saturation) and search_r2_over (flag set)
   * - R3
     - At 24 lanes the last pass tested hypotheses 4,096 to 4,103, which
       wrapped onto energy words 0 and 1 and entered the sorter.
     - medium
     - Lanes whose hypothesis is 4,096 or more are masked in the last pass.
     - bench run test=search_r3, case search_r3, with EGY_MEM 0 to 7 read before
       and after
   * - R4
     - One integrator drove both the NCO and the DAC, so the NCO kept almost
       all of the correction and the oscillator was hardly disciplined.
     - high
     - The proportional path drives the carrier NCO and the integrator drives
       only the DAC word.
     - bench run test=fll, with the bench's oscillator closing the loop
       through the DAC pins
   * - R5
     - Snapshots were taken at code phases that differ by a non-integer number
       of code periods, so a second snapshot added noise to the first.
     - medium
     - Each snapshot records the time base at its first sample and its passes
       start from that count.
     - bench run test=track (two snapshots through the front end, energy ratio
       from 1.8 to 2.2 at the same hypothesis); bench run test=search_r1, case
       search_two (two raw snapshots against the model's energies)
   * - R6
     - A full-scale matched pilot over 4,096 samples reaches -2^20, outside a
       20-bit accumulator.
     - medium
     - Lane accumulators and dump registers are 21 bits.
     - bench run test=search_r3, case search_r6 (L = 4,096)
   * - R7
     - A chip that cleared its forward path on a ring reset cut the pattern to
       the next chip, and a cleared request toggle could start an access with a
       cleared address.
     - medium
     - The forward path is reset by rst_n only, the ring reset aborts the
       handshake in the core domain, and a frame with ring_fi high after its
       first bit is discarded.
     - bench run test=ring (reset in mid-frame, pattern on ring_fo, no
       register change, access in the first frame after, resets of 63 to 90
       cycles, a write aborted while core_clk is stopped)
   * - R8
     - The lane rule allowed 16 or 20 lanes (256 or 205 passes), and the cell
       budget did not add up.
     - high
     - LANES lies between 24 and 32, set by the first synthesis.
     - the first-synthesis record in the runs, and a whole-window run that
       counts passes and cycles
   * - R9
     - About eight south pads face the energy macros, not six.
     - medium
     - The pads there are tst_mode, tst_bist, VDD, VSS and tst_so[3:0], routed
       west under the core ring.
     - the floorplan check of pad sides and order; the congestion report of
       global route for the gap in front of the energy block, with no gcell
       over capacity there on the first routed chip (Metal3 at 45.8% of its
       tracks, run record Routing and the first full sign-off)
   * - R10
     - dac_sdo is a core_clk register and dac_sclk is core_clk divided by 12,
       so without an exception the timer reports about -11.5 ns of setup and
       -20 ns of hold.
     - medium
     - The data change only in the core cycle in which dac_sclk falls. The SDC
       gives a multicycle path with its reason, and an RTL assertion checks the
       rule.
     - the assertion in every bench run; sign-off timing of dac_sdo and dac_csn
       in func mode on the first routed chip: setup +29.29 ns and hold
       +29.54 ns at slow, hold +30.06 ns at fast (run record Routing and the
       first full sign-off)
   * - S1
     - The keep-out was protected only by database blockages. Metal fill added
       to the GDS would put Metal1 to Metal5 dummies into it.
     - medium
     - The fill step excludes the keep-out, and make signoff fails on any shape
       below TopMetal1 there in the filled GDS.
     - scripts/keepout_gds.py in make signoff, on the filled GDS: clear on the
       first routed chip, and failing on a copy with a Metal3 and an Activ
       shape planted inside
   * - S2
     - After a reset the DAC port kept the old word on the board, because words
       were sent only on a change.
     - medium
     - The current word is sent once after rst_n and after the DSP reset.
     - bench run test=fll, with a DAC model that starts from another word
   * - S3
     - Truncation before the accumulate removed a weak pilot as more dumps
       were accumulated (784 >> 10 = 0).
     - high
     - The dither 8 k mod 2^S is added before the shift, so D equal dumps sum
       to exactly floor(e / 8).
     - bench run test=search_r3, case search_weak (L = 64), against the model
   * - S4
     - Saturation to -512 on I and Q gave 2^19, which wraps a 19-bit sum to 0,
       so a strong pilot at 225 degrees lost its energy.
     - high
     - Scaled dumps saturate symmetrically to -511 and +511.
     - bench run test=search_r2, case search_sat: four saturated pilots,
       one in each quadrant, all reach 65,280 against the model. An egy that
       lets -512 through fails it (energy of hypothesis 25 reads 0xBC93
       instead of 0xC08F)
   * - S5
     - A ring reset starting after bit 1 of a frame let the receiver take
       arbitrary bits as the data of a write.
     - medium
     - ring_fi high on any bit from 1 to 55 discards the frame in progress.
     - bench run test=ring, with ring_fi rising at every bit position

Release 1.1 plan
----------------

The plan's energy corner for release 1.1 was reviewed against the requirements
and the budgets before the floorplan work. Its first draft also added spare
cells.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - egy's 784 flops (about 54,100 um2 as scan flops), its other 4,250 or so
       cells (about 37,500 um2) and the two energy collars (about 15,900 um2)
       need about 211 um of rows at 65% over the macros' 784 um. The draft's
       190 um channel less two 20 um halos left 150 um of rows, 91% local
       density, so egy would have spilled out of the channel again.
     - high
     - The channel is 250 um, sized from the placed area of egy and the
       collars in the final netlist of release 1.0 plus the halos (the
       specification's Floorplan section), and the lane bank moves north by
       about 170 um.
     - the floorplan check in make ci (energy channel 240 to 260 um, every
       cell of egy and the energy collars inside the channel, failing on a
       copy with an egy register planted in the core); placement and global
       route of release 1.1 in the run record Release 1.1: the energy corner
   * - R12
     - A spare flop tied off and off the chains fails the floorplan check that
       every flop is a scan flop and the timer's check of unclocked register
       pins, and a tied clock stops the chain builder.
     - high
     - No spare cells (R14).
     - does not apply
   * - R13
     - A tied-off spare flop could not be used in metal only, since its clock
       needs a new connection to a tree leaf of at most eight sinks within
       60 um.
     - medium
     - No spare cells (R14).
     - does not apply
   * - R14
     - About 670 spare cells with open outputs would serve no function,
       against the requirements, which hold every cell to the function and
       give the ECO route as a script on the frozen database that may add
       cells.
     - medium
     - No spare cells. A later change is a scripted ECO that adds cells, with
       a frozen-placement table that keeps the released placement.
     - the cell count of release 1.1 in the run record: the synthesized
       netlist is that of release 1.0, and the final netlist has no cell
       without a load

Release 1.2 plan
----------------

Entries R15 to R19 are the faults found in the plan of release 1.2, the
frequency-loop holdover made as an ECO on the routed database of release
1.1, with their fixes and the tests and runs that cover them. The runs are
those of the ECO's run record (Frequency-loop holdover ECO, release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Finger 0 has lost its pilot and dac_acc holds the disciplined word. A
       DSP reset loads dac_acc from DAC_INIT, the word differs from the last
       one sent, and a DAC frame steps the oscillator by the whole learned
       correction.
     - medium
     - The reset behaviour of release 1.1 is kept, and DAC_INIT is the word a
       DSP reset starts from. The specification says that software copies
       DAC_WORD into DAC_INIT before the reset to keep the held word, and that
       the frame that the reset requests is sent once the reset has ended.
     - top-level bench test=fll on the patched RTL, a DSP reset during
       holdover with and without DAC_WORD copied into DAC_INIT, checking the
       DAC frames and the word after relock; passes in the ECO's sign-off
       bench.
   * - R16
     - Each new gate stands on sites freed from filler cells, so a bound of 0
       on removed cells and a bound of the hand count on added cells both
       fail at the first gate, and release 1.2 cannot pass.
     - high
     - The sign-off command's frozen figures leave fillers out (7 cells added
       and 0 removed with 10 fillers removed), and an except that names them
       fails as matching no change, so the [frozen] table keeps no except and
       says why. The goals bound the added cells by the hand count
       (specification, section ECO cell count) and moved, removed and
       resized cells at 0; the ECO report lists the fillers.
     - ECO sign-off at level psync-holdover: frozen and goals pass.
   * - R17
     - A repair after the ECO route adds a buffer or upsizes a flop on finger
       0's lock net. The cell reaches extraction and the GDS without its
       connections, so LVS fails, and a resize breaks the frozen placement.
     - medium
     - Repair runs after legalization and before the ECO route, with every
       start cell held, so any fix is an added buffer that is counted and
       routed.
     - flow/eco_route.tcl, repair before the ECO route with every start cell
       and net held, stopping if it adds a cell (it added none); sign-off
       LVS, frozen and goals pass.
   * - R18
     - Signals route on Metal1, mostly over fillers, so a gate placed on a
       filler site overlaps a neighbour's Metal1 or Via1. The neighbour must
       be rerouted, or the overlap reaches DRC and LVS as a short.
     - low
     - The ECO script prefers filler sites with no Metal1 or Via1 signal
       shape over the new cell's footprint, and the nets_rerouted bound counts
       the neighbours that the route moves.
     - flow/eco_holdover.py, all 7 gates on sites with no Metal1 or Via1
       signal shape; sign-off DRC, LVS and the nets_rerouted goal (bound 96:
       17 nets of the change and 79 neighbours whose routing statement
       differs, flow/eco_nets.py) pass.
   * - R19
     - A disabled finger makes no dumps, so a carrier clear taken only at a
       dump never comes, and carrier_corr keeps its last value while fingers
       1 and 2 track with that offset. A reassignment was checked too: it
       clears the lock, and the first dump after it only records, so no cross
       product spans two paths.
     - medium
     - carrier_corr is cleared from finger 0's lock flop itself, which a lock
       loss, a disable and a reassignment all clear. It is 0 from the edge
       after the lock flop falls.
     - top-level bench test=fll, finger 0 disabled and reassigned during
       tracking with fll_enable set, checking FE_NCO_CORR and DAC_WORD
       against the bench's loop reference; the unit bench tests/unit/fll_tb.sv;
       the planted fault tests/cases/holdover_carrier_kept_unlocked.patch,
       which both must find.
