Frequency-loop holdover ECO (release 1.2)
=========================================

Release 1.2 adds the holdover of the frequency loop to release 1.1 as a
functional ECO on release 1.1's final database. The specification states the
rule in its section Tracking and derives the gates in its section "Holdover
ECO (release 1.2)"; the PSYNC interface gives the software's view in its
section Frequency loop. This record gives the reason for the change, what the
ECO stage changed, and the sign-off of the result against release 1.1.

All figures below come from one run, ``make signoff THREADS=12`` in a clean
clone of commit 0fd820b with an empty build folder (Releases, section
Release 1.2): it builds release 1.1 from the checkout and signs it
off, then builds the ECO on release 1.1's final database and signs that off.
Release 1.1's final netlist in that run has the md5 8bb2d539, the same as
release 1.1's own make signoff run, and the ECO's 1cdc345a.

Reason: the DAC word walks on release 1.1
-----------------------------------------

``make eco-walk`` runs the patched bench's frequency-loop run (``test=fll``)
on release 1.1's RTL, in a copy of the patched tree with rtl/ as committed.
The run must fail, and it does (BENCH FAIL, 160 errors). Its pilot-removal
test takes finger 0's pilot away after the loop has settled, lifts the noise
to the level that pilot and noise had together, and follows 60 dumps of
finger 0 without lock before restoring the pilot. The same run on the patched
RTL is the bench's ``test=fll`` in the ECO's sign-off run.

.. list-table:: Pilot removed for 60 dumps with fll_enable set (bench test=fll)
   :header-rows: 1

   * - Figure
     - Release 1.1 RTL (make eco-walk)
     - Patched RTL (sign-off bench)
   * - DAC word before the pilot went, at the lock loss, after 60 dumps
     - 0x80BD, 0x80BC, 0x80BA
     - 0x80C1, 0x80C1, 0x80C1
   * - largest walk of the DAC word during holdover
     - 2 LSB (about 16 Hz at the oscillator)
     - 0
   * - DAC frames sent during holdover
     - 4
     - 0
   * - dumps with FE_NCO_CORR not zero, of 60
     - 59, largest 3,408 (7.8 Hz)
     - 0
   * - differences from the bench's loop reference (the holdover rule), all
       holdover tests
     - 127
     - 0

The two runs differ before the pilot goes (0x80BD against 0x80C1), since the
finger reassignment and disable tests before it already differ on release
1.1. The walk is a random walk of noise cross products: 2 LSB in 60 dumps
(3.1 ms) here, and it grows without bound the longer the pilot is away. With
the patch the word and FE_NCO_CORR hold for the whole loss.

The other holdover tests of the patched bench, each checked dump by dump
against the bench's loop reference (72 dumps that acted, 7 that only
recorded and 96 held, 0 differences):

- lock lost exactly on a dump at which the loop acts: that dump still acts
  (its strobe saw the lock), the next holds, and FE_NCO_CORR reads 0;
- relock: 4 dumps held, then one that only records, then the loop acts;
- fll_enable cleared and set during holdover: FE_NCO_CORR reads 0, no DAC
  frame, and the first locked dump only records;
- finger 0 reassigned and finger 0 disabled for three dump periods while
  tracking: FE_NCO_CORR reads 0 at once, and the loop resumes after a
  record-only dump;
- a DSP reset during holdover, the shortest that the ring can make (one
  frame, 5.6 us), with DAC_WORD copied into DAC_INIT (one frame, 0x80BD,
  after the reset, the held word kept, 0 LSB) and without (0x8000 sent during
  and after the reset, 186 LSB or 1,488 Hz from the held word, as the
  interface states);
- ID reads 0x50530118, revision 0x01.

Four faults planted in the holdover logic (tests/cases/holdover_*.patch) must
each fail the bench's ``test=fll`` and the unit bench fll_tb, or ``test=regs``
for the revision (``make eco-units-broken``).

What the ECO stage changed
--------------------------

flow/eco_holdover.py opens release 1.1's final database, finds the
registers by name and the nets by query (each checked by evaluating its
cone), and adds the gates that the specification counts by hand. Its report
of what it changed, build/eco/flow/eco_edit.rpt, is copied from the run into
runs/eco_edit.rpt, and flow/eco_nets.py's comparison of the routed nets,
build/eco/flow/eco_nets.txt, into runs/eco_nets.txt. The gates:

.. list-table:: Gates added (hand count: 7; script: 7)
   :header-rows: 1

   * - Gate
     - Cell
     - Place (um)
     - Drives
   * - eco_holdover_act
     - sg13g2_or2_1
     - 1750.56, 1202.04
     - the two gates below (T = locked OR NOT dump)
   * - eco_holdover_recorded
     - sg13g2_and2_1
     - 1754.40, 1205.82
     - recorded's D
   * - eco_holdover_acting
     - sg13g2_and2_1
     - 1747.20, 1194.48
     - acting's D
   * - eco_holdover_carrier_hold
     - sg13g2_nand2b_1
     - 1608.00, 1213.38
     - 7 loads of the carrier word's hold term
   * - eco_holdover_carrier_load
     - sg13g2_and2_1
     - 1730.88, 1213.38
     - 6 loads of the carrier word's load term
   * - eco_holdover_id_read
     - sg13g2_nand3b_1
     - 1358.88, 1179.36
     - eco_holdover_id_bit8 (NOT of the ID read)
   * - eco_holdover_id_bit8
     - sg13g2_nand2b_1
     - 1358.88, 1186.92
     - reg_rdata[8]'s D

Each gate stands on filler sites with no Metal1 or Via1 signal shape over it,
2.1 to 5.1 um from the centre of its loads. The script removed 10 fillers
under the gates and the ECO stage placed 15 new fillers (ECO_FILLER_*) in
the gaps left. 17 nets change pins: the 7 new nets and 10 nets of the start
(finger 0's lock, the strobe's complement at the loop's registers, the loop's
two carrier terms, the D nets of recorded, acting and reg_rdata[8], the
access-accepted and ID-select nets, and reg_write). flow/eco_route.tcl
legalized the new cells alone with every other cell locked, refilled, ran
repair_design with every start cell and net held (it added no cell), and
routed the 17 nets in ECO mode. The detailed router also rerouted
neighbouring nets, among them clock-tree trunk nets near the new gates, whose
cells and sinks stay as they were. The route's own count, by wire length and
shape count (build/eco/flow/eco_route_nets.txt), is 70 neighbours;
flow/eco_nets.py, which compares every net's routing statement in the final
DEF files of release 1.1 and the ECO (build/eco/flow/eco_nets.txt), finds 79:
52 that differ in their shapes and 27 clock-tree nets of a non-default rule
that differ only in TAPER flags written again. The sign-off goal on
nets_rerouted is therefore 96, the 17 nets of the change and those 79. The
route ended with 0 violations and no antenna violation, and no start cell
moved, changed master or went.

Paths through the new cells before the route, on release 1.1's extracted
parasitics (eco_route.log): setup at slow +1.113 ns in func and bist (into
reg_rdata[8]), hold at fast +0.289 ns in func and bist (into recorded) and
+0.194 ns in shift and capture.

.. image:: eco_cells.png

The ECO's gates (red) on the routed layout, Metal1 to Metal3, in 40 um
squares: the ID read gates beside reg_rdata[8] (left), the carrier word's
hold gate (middle), and the loop's decision and carrier load gates beside
recorded and acting (right); drawn by flow/eco_picture.py from the ECO's
GDS.

Attempts
~~~~~~~~

1. T as sg13g2_nand2b_1 on the dump strobe's own net: the ECO route left an
   antenna violation (ratio 383 against 200) on the strobe, whose new load
   lay at its far end from finger 0. T became an sg13g2_or2_1 on the
   strobe's complement, which already feeds the decision logic beside the
   registers.
2. The ECO route left the 7 new nets without a wire: the incremental global
   router took no net, since the edits had been made in another session, and
   the detailed router routed the changed start nets on their old guides.
   Sign-off's parasitics check found the new nets without parasitics. The
   stage now makes each changed net again while the global router listens,
   and stops if a changed net has no wire after the route.
3. The route above, and the sign-off below. Its first sign-off run failed
   only its nets_rerouted goal, 91 against a bound of 87 (the 17 nets of the
   change and the route's own 70 neighbours); the bound became 96 from
   flow/eco_nets.py's comparison. The patched copy's four-state, whole-window
   and reset runs then failed on the benches, not the design: they still
   expected ID revision 0x00, and the reset bench's traffic, which has no
   pilot, sent no DAC frame once the loop held. The patch changes those
   benches too (0fd820b), and the layout is the same.

Sign-off
--------

The ECO's sign-off step of the make signoff run, ``signoff run
signoff/psync_holdover.toml -j 12 --record --out build/eco/signoff/psync``,
ended in SIGNOFF PASS:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  bench        17 of 17 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  grid         11 of 11 items passed, 85 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  slack        78 of 78 items passed, 131 s
   PASS  corners      18 of 18 items passed, 138 s
   PASS  crossings    13 of 13 items passed, 140 s
   PASS  electrical   37 of 37 items passed, 142 s
   PASS  macros       11 of 11 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  clocks       32 of 32 items passed, 213 s
   PASS  exceptions   3 of 3 items passed, 213 s
   PASS  constrained  33 of 33 items passed, 214 s
   PASS  sdc          40 of 40 items passed, 215 s
   PASS  frozen       5 of 5 items passed, 238 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  routing      6 of 6 items passed, 696 s
   PASS  power        5 of 5 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 708 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  rtl          6 of 6 items passed, 812 s
   PASS  lvs          26 of 26 items passed, 1631 s
   PASS  drc          3 of 3 items passed, 2978 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_holdover_dac_walk=0 bench_pass_cycles=4145 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 bench_virus_cycles=40000 synth_cells=95306 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=8.9523e+05 wire_length_um=2.8525e+06 power_mw=66.319 period_ns=8.477 setup_slack_ns=0.50246 hold_slack_ns=0.067564 timed_endpoints=85926 exceptions=28 excepted_endpoints=29576 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync-holdover: 30 passed; not applicable: rebuilt, levels, faults, record

Thirty checks passed, and rebuilt, levels, faults and record had nothing to
judge (the record because the run wrote it; runs/signoff.csv did not change,
since the ECO's figures were already recorded). Among them:

- equiv 6 of 6: the ECO's netlist equals the synthesis of the patched RTL
  (ports, outputs, registers, clocks, resets and macros);
- frozen 5 of 5: pins, pin order, outline, clock tree and placement of
  release 1.1's final database, with 0 placement changes;
- goals 7 of 7: cells_added 7 (at most 7), cells_removed, cells_moved and
  cells_resized 0 (at most 0), nets_rerouted 91 (at most 96). The command's
  own count of rerouted nets, 91, lies between the route's count (17 and 70)
  and flow/eco_nets.py's (17 and 79);
- bench 17 of 17 on the patched RTL and bench, with the figure
  bench_holdover_dac_walk = 0; mutants 2 of 2 (30 of 30 and 19 of 20, the
  survivor release 1.1's mutant 92) and coverage 3 of 3 (98.1% of lines and
  96.6% of branches) on the patched RTL; gatesim 24 of 24, the memory BIST
  in final-netlist simulation among them;
- slack 78 of 78 in every mode and corner, electrical 37 of 37, DRC 3 of 3,
  LVS 26 of 26, IR 2 of 2 and power 5 of 5 on the ECO's layout, netlist and
  virus activity.

The same configuration's release run is recorded in Releases,
section Release 1.2.

.. list-table:: Release 1.1 against release 1.2 in the make signoff run on 0fd820b (scripts/release_compare.py on the two sign-off steps and the two hand-off read-backs)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - verdict
     - PASS
     - PASS
   * - setup and hold, func, slow_1p08V_125C (ns)
     - 0.503 / 0.069
     - 0.502 / 0.070
   * - setup and hold, func, typ_1p20V_25C (ns)
     - 3.501 / 0.145
     - 3.501 / 0.146
   * - setup and hold, func, fast_1p32V_m40C (ns)
     - 4.573 / 0.070
     - 4.573 / 0.070
   * - setup and hold, bist, slow_1p08V_125C (ns)
     - 0.503 / 0.069
     - 0.502 / 0.070
   * - setup and hold, bist, typ_1p20V_25C (ns)
     - 3.501 / 0.145
     - 3.501 / 0.146
   * - setup and hold, bist, fast_1p32V_m40C (ns)
     - 4.573 / 0.070
     - 4.573 / 0.070
   * - setup and hold, shift, slow_1p08V_125C (ns)
     - 1.675 / 0.180
     - 1.678 / 0.181
   * - setup and hold, shift, typ_1p20V_25C (ns)
     - 5.576 / 0.145
     - 5.577 / 0.146
   * - setup and hold, shift, fast_1p32V_m40C (ns)
     - 7.566 / 0.068
     - 7.567 / 0.068
   * - setup and hold, capture, slow_1p08V_125C (ns)
     - 1.675 / 0.180
     - 1.677 / 0.181
   * - setup and hold, capture, typ_1p20V_25C (ns)
     - 5.576 / 0.145
     - 5.577 / 0.146
   * - setup and hold, capture, fast_1p32V_m40C (ns)
     - 7.566 / 0.068
     - 7.567 / 0.068
   * - read-back on the PDK's views, the hand-off views, func, slow_1p08V_125C, setup and hold (ns)
     - 0.254 / 0.053
     - 0.254 / 0.054
   * - read-back on the PDK's views, the hand-off views, bist, slow_1p08V_125C, setup and hold (ns)
     - 0.254 / 0.053
     - 0.254 / 0.054
   * - read-back on the PDK's views, the hand-off views, shift, slow_1p08V_125C, setup and hold (ns)
     - 1.654 / 0.155
     - 1.656 / 0.156
   * - read-back on the PDK's views, the hand-off views, capture, slow_1p08V_125C, setup and hold (ns)
     - 1.654 / 0.155
     - 1.656 / 0.156
   * - read-back on the PDK's views, the hand-off views, func, typ_1p20V_25C, setup and hold (ns)
     - 3.310 / 0.111
     - 3.310 / 0.112
   * - read-back on the PDK's views, the hand-off views, func, fast_1p32V_m40C, setup and hold (ns)
     - 4.573 / 0.039
     - 4.573 / 0.039
   * - read-back on the PDK's views, the Liberty model, func, slow_1p08V_125C, setup and hold (ns)
     - 1.654 / 0.175
     - 1.656 / 0.176
   * - read-back on the PDK's views, the Liberty model, func, typ_1p20V_25C, setup and hold (ns)
     - 5.560 / 0.556
     - 5.562 / 0.556
   * - read-back on the PDK's views, the Liberty model, func, fast_1p32V_m40C, setup and hold (ns)
     - 7.554 / 0.817
     - 7.554 / 0.817
   * - placed cells
     - 54,082
     - 54,089
   * - cell area (um2)
     - 895,165
     - 895,232
   * - wire length (um)
     - 2,851,703
     - 2,852,491
   * - power at the virus load (mW)
     - 66.283
     - 66.319
   * - IR drop VDD (mV)
     - 6.120
     - 6.120
   * - IR drop VSS (mV)
     - 6.870
     - 6.880
   * - DRC
     - pass, 3 of 3 items
     - pass, 3 of 3 items
   * - LVS
     - pass, 26 of 26 items
     - pass, 26 of 26 items

Power virus
-----------

``make virus`` ran on both final netlists in the make signoff run (Power
virus activity, section Release 1.2): the same window of 40,000 core cycles
from 872,239 to 1,211,319 ns and the same macro accesses on release 1.1's
netlist and the ECO's. At that activity the ECO's sign-off reads 66.319 mW
against 66.283 mW; the frequency loop's group, which holds five of the seven
gates, rises from 0.901 to 0.932 mW, and static IR drop stays at 6.12 mV on
VDD and moves from 6.87 to 6.88 mV on VSS (0.51% and 0.57% at the virus's
power, 7.65 and 8.60 mV at 1.25 times it against 24 mV).

What was not run
----------------

Not run, and weaknesses of the tests:

- The DSP reset during holdover in the top-level bench is the shortest reset
  that a ring write makes (CTRL.dsp_reset set by one frame and cleared by the
  next, 5.6 us), not the two-cycle minimum of the specification's Resets
  section; the reset sweep (scripts/resets.sh) makes the minimum length, but
  not during holdover.
- The top-level bench checks its holdover tests dump by dump against its own
  SystemVerilog reference of the loop, which follows the specification's rule;
  the reference model's holdover is checked against the RTL only by the unit
  bench fll_tb, which replays the model's vectors (tests/cases/loops.hex),
  and by the model's self-test.
- On the patched copy the reset sweep forces the loop's lock input to 1 while
  its traffic runs, because its ADC stream is a counter with no pilot for
  finger 0 to lock on, and with the patch the loop would send no DAC frame to
  reset into. The sweep therefore runs release 1.1's loop behaviour on the
  patched RTL and tests no holdover; finger 0's lock flop and FNG_STATUS are
  not forced.
- Mutant 92 in finger.sv survives as in release 1.1 (README, Open); the
  sign-off draw put no mutant in the lines that the patch changes.
