Frequency-loop holdover ECO (release 1.2)
=========================================

Release 1.2 adds the holdover of the frequency loop to release 1.1 as a
functional ECO on release 1.1's final database. The specification states the
rule in its section Tracking and derives the gates in its section "Holdover
ECO (release 1.2)"; the PSYNC interface gives the software's view in its
section Frequency loop. This record gives the reason for the change, what the
ECO stage changed, and the sign-off of the result against release 1.1.

All figures below come from one build folder, made on commit COMMIT_ECO from
committed files: release 1.1's flow (``make -C flow gds pictures final
THREADS=12``, whose final netlist has the md5 8bb2d539 of release 1.1's
``make signoff`` run), ``signoff run signoff/psync.toml -j 6`` on it, then
``make eco-signoff THREADS=10``, which runs the ECO's steps of ``make
signoff``. This is not yet the release run: ``make signoff`` from a clean
checkout, which builds and signs off both releases in one run, has not been
run on this commit (see the README).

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
cone), and adds the gates that the specification counts by hand. Its report,
build/eco/flow/eco_edit.rpt:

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
routed the 17 nets in ECO mode; the detailed router also moved 70
neighbouring nets (build/eco/flow/eco_route_nets.txt), among them clock-tree
trunk nets near the new gates, whose cells and sinks stay as they were. The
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
3. This build: the route and sign-off below.

Sign-off
--------

SIGNOFF_RESULT

.. list-table:: Release 1.1 against release 1.2 (scripts/release_compare.py on the two sign-off runs and hand-off read-backs of this build folder)
   :header-rows: 1

COMPARE_TABLE

Power virus
-----------

VIRUS_SECTION

What was not run
----------------

NOT_RUN
