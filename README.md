# PSYNC

PSYNC is the pilot PN synchronizer of a CDMA repeater, in IHP SG13G2. It takes
8-bit baseband I/Q at eight samples per chip, searches 4,096 half-chip
hypotheses of the short PN code with 24 correlator lanes, tracks three paths
with delay-locked loops, and disciplines the board's reference oscillator
through a serial DAC. The core runs at 117.96 MHz with six SRAM macros in a
48-pad ring. It is one flat level, `psync`, with the top module `psync_chip`.

![routed chip](runs/routed.png)

The routed chip of revision 0x02 with antenna diodes at the SRAM pins, on the
1,690 um core and 2,390 um die, from `make signoff` on commit 9c6581b (fill
not drawn), on the floorplan of release 1.1: snapshot macros in the northwest corner, energy
macros in the southeast with egy and the energy collars in the 250 um channel
between them, the process-monitor keep-out in the northeast corner, and the
lane bank between them.

## Targets

The chip is revision 0x02 of the RTL, which holds the frequency-loop holdover
and the repairs that runs/repairs.rst records, on release 1.3's floorplan and
flow, with an antenna diode beside every SRAM input and every gate that an
SRAM output drives (runs/antenna.rst). It was laid out anew and is signed off:
`make signoff THREADS=12` on 9c6581b built it to GDS, passed every project
check with its planted faults, and its sign-off step ended in SIGNOFF PASS
with 29 checks passed. In the working checkout, `make -C flow cts` with
twelve threads first built the stages up to the clock tree from an empty
build folder, with the same inputs, and the steps of make signoff then ran
from the recipe's own commands in two parallel lanes, the layout lane from
global route on and the RTL runs, with the GDS antenna check beside the
sign-off step (runs/antenna.rst). Release 1.3 (1b8dc3f) has no such diodes,
and its GDS breaks the antenna rule on one net. Figures of 9c6581b:

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| setup and hold, every mode and corner, sign-off | 0 | met, worst +0.328 ns setup at slow (func and bist, u_collar_egy1.expect_data[1] to u_collar_egy1.fail) and +0.045 ns hold at fast (`slack` 78 of 78) | make signoff, 9c6581b |
| power at the virus load | none | 70.17 mW (typ) | make signoff, 9c6581b |
| static IR drop at the virus's power, sign-off | 1.6% a rail | VDD 0.68% (8.18 mV), VSS 0.80% (9.55 mV) | make signoff, 9c6581b |
| logic cells | about 33,000 (bar 66,000) | 44,971 (`size` passes) | make signoff, 9c6581b |
| pass length | at most 4,200 core cycles | 4,145 (eight passes from the command to sts[0]; `goals` passes) | sign-off's bench run test=virus, make signoff, 9c6581b |
| passes a window | at most 171 | 171, average pass 4,138.2 core cycles | scripts/window.sh in make signoff, 9c6581b |
| virus window | 40,000 core cycles | 40,000 rising edges of core_clk | sign-off's bench run test=virus, make signoff, 9c6581b |
| setup and hold, the flow's extraction on the PDK's own views | 0 | met: setup +0.165 ns at slow (func and bist), hold +0.027 ns at fast | flow `final` in make signoff, 9c6581b |
| antennas on the GDS, macros included, the stricter deck | cumulative ratio 200 | no gate net marked | scripts/antenna_gds.py in make signoff, 9c6581b |
| slew, capacitance, fanout | Liberty and SDC | met (`electrical` 37 of 37) | make signoff, 9c6581b |
| clock-pin slew at typ | 150 ps | 105.15 ps, 0 of 7,105 pins over (`clocks` 32 of 32) | make signoff, 9c6581b |
| SRAM clock lead at slow, final layout | 0.6 to 1.0 ns | 0.673 to 0.954 ns | scripts/clock_lead.py in make signoff, 9c6581b |
| energy logic between the energy macros | every cell of egy and the energy collars | 910 of 910 at placement | scripts/check_floorplan.py in make ci on 9c6581b (four threads) |
| bench runs, RTL and both netlists | all pass | 17 of 17; `gatesim` 24 of 24 | make signoff, 9c6581b |
| mutants | 85% all, 70% control | 30 of 30 and 18 of 20 (survivors 92 and 100, under Open) | make signoff, 9c6581b |
| line and branch coverage | 90% | 98.1% and 97.0% (`coverage` 3 of 3) | make signoff, 9c6581b |
| resets at their minimum length | all pass | 38 of 38, each group also failing on its planted fault | make signoff, 9c6581b |
| repairs' planted faults | each bench run fails | 10 of 10 found | make repairs-broken in make signoff, 9c6581b |
| equivalence, crossings, routing, antennas, power grid, IR drop, LVS | pass | `equiv` 6 of 6, `crossings` 13 of 13, `routing` 6 of 6, `antenna` 1 of 1, `grid` 11 of 11, `ir` 2 of 2, `lvs` 26 of 26 | make signoff, 9c6581b |
| DRC | no marker | none counted (`drc` 3 of 3) | make signoff, 9c6581b |

The steps after the sign-off step passed too: the GDS antenna check and its
planted fault, the IR maps, the IR report and its planted fault, the hand-off
views with their read-back and planted faults (on the PDK's views func setup
at slow +0.165 ns and hold at fast +0.019 ns, build/handoff/readback.txt),
and the virus activity's planted faults. build/signoff.txt lists every step
PASS. The pictures in
runs/ are this run's.

## Releases

| Release | Commit | Built from | Energy corner | Rebuilt by |
|---|---|---|---|---|
| 1.0 | 5815564 | f0ebd65 | egy north of the upper energy macro, 80 um channel | `git checkout f0ebd65`, then `make signoff THREADS=12` |
| 1.1 | e2849f9 | 6caba86 | egy and the energy collars in a 250 um channel between the macros | `git checkout 6caba86`, then `make signoff THREADS=12` |
| 1.2 | 0fd820b | 0fd820b | release 1.1's layout with the frequency-loop holdover as an ECO (7 gates) | `git checkout 0fd820b`, then `make signoff THREADS=12`, which builds and signs off 1.1 and then the ECO |
| 1.3 | 5475fe0 | 1b8dc3f | revision 0x02 (holdover and repairs) laid out anew on release 1.1's floorplan | `git checkout 5475fe0`, then `make signoff THREADS=12` |

The layout of 9c6581b (the antenna diodes at the SRAM pins) is signed off by
make signoff but is not a release: `signoff run --release` has not been run
on it. The flow's inputs on later commits differ from 9c6581b's by a comment
in flow/macro_diodes.tcl alone, and the content stamps make make signoff
rebuild from global route for it. Release 1.3's GDS has one gate net over the antenna limit, which
sign-off's `antenna` check does not see (runs/antenna.rst).

The release commits of 1.0 and 1.1 are their build commits with the record of
that make signoff run (runs/signoff.csv), the run's pictures and the
documents, and for 1.1 the record scripts (scripts/energy_corner.py,
scripts/release_compare.py, `make energy-corner`); no input of the flow, the
benches or the sign-off configuration differs. Release 1.2 is its build
commit itself: its runs/signoff.csv and pictures already equal those that its
make signoff run wrote, and the documents that record the run came after it.
Release 1.3 is build commit 1b8dc3f with the record of its make signoff run
(runs/signoff.csv) and the run's pictures (5475fe0); the documents that record
the run came after it, and no input of the flow, the benches or the sign-off
configuration differs. On each, `signoff run signoff/psync.toml --release` (for 1.2 also
`signoff run signoff/psync_holdover.toml --release`), run in a clean clone
with the locked limits beside it and the build of its make signoff run, ended
in SIGNOFF PASS with nothing on the pending list (Releases). Release 1.1
is the same RTL and synthesized netlist as 1.0 with a new layout of the energy
corner; runs/energy_corner.rst compares the two.

The scripts and the patch of release 1.2's ECO (eco/holdover.patch,
eco/eco.mk, flow/eco.mk, flow/eco_holdover.py, flow/eco_route.tcl,
flow/eco_nets.py, flow/eco_picture.py, scripts/eco_tree.py and
signoff/psync_holdover.toml) stay in the tree. Revision 0x02 does not need
them, since its RTL holds the holdover, and make signoff and make ci no
longer run them; they run at 0fd820b.

The hand-off views of release 1.3, built by `make handoff` from the final
database and each read back by the tool that consumes it (details under Use):

| View | File in build/handoff | Generator |
|---|---|---|
| GDS with seal ring and fill | psync_chip.gds | flow (`make -C flow gds`), copied |
| LEF abstract | psync_chip.lef | scripts/handoff_abstract.tcl |
| Liberty model, slow, typ and fast | psync_chip_CORNER.lib | scripts/handoff_model.tcl, one session a corner |
| final netlist, and one with supply pins | psync_chip.v, psync_chip_supplies.v | flow (copied), scripts/handoff_abstract.tcl |
| SPEF of each corner | psync_chip_CORNER.spef | sign-off's extraction of the same layout, copied |
| standalone SDC of each mode | psync_chip_MODE.sdc | scripts/handoff_sdc.tcl |
| pinout | pinout.csv, pinout.rst (doc/pinout.rst) | scripts/handoff_pinout.py |
| scan chains | scan_chains.json | flow (scan stage), copied |
| virus activity | virus.saif, virus.txt | scripts/virus_activity.py (`make virus`) |
| IR drop | ir/ | sign-off's IR reports, copied |

`make handoff THREADS=12` rebuilds them after the flow and sign-off have run
(`make signoff` does all three); build/handoff/sources.txt names the file that
each copied view came from, and build/handoff/readback.txt the read-back of
each with the slack of every timing session.

## Release 1.2: frequency-loop holdover (ECO, at 0fd820b)

Release 1.2 makes the frequency loop hold the DAC word while finger 0 has lost
its pilot, and sets ID[15:8] to 0x01 (at 0fd820b, the specification's
sections Tracking and "Holdover ECO (release 1.2)", the interface's section
Frequency loop). It
is a functional ECO on release 1.1's final database: the RTL, benches and
model of release 1.1 stay as committed, and eco/holdover.patch changes a copy
of them in build/eco/tree (scripts/eco_tree.py). flow/eco_holdover.py adds the
seven gates that the specification counts by hand, flow/eco_route.tcl places
and routes them with every start cell held, and the flow's own final, GDS and
checks run on the result (flow/eco.mk, eco/eco.mk). signoff/psync_holdover.toml
signs off the patched RTL and the ECO's layout, with a [frozen] table that
starts from release 1.1's final database and goals on the cells and nets that
the ECO may change.

`make signoff THREADS=12` in a clean clone of 0fd820b with an empty build
folder built release 1.1 and signed it off (its final netlist is release
1.1's, md5 8bb2d539), then built the ECO on its final database and signed
that off: both levels ended in SIGNOFF PASS, and every project script passed,
each also failing on its planted fault (Releases, section Release 1.2). The
ECO's sign-off (level psync-holdover) passed 30 checks; rebuilt, levels,
faults and record (which the run wrote) had nothing to judge. `signoff run
--release` of both configurations on 0fd820b, with the locked limits beside
it and nothing pending, then ended in SIGNOFF PASS: 30 checks for psync and
31 for psync-holdover, the record check included. Release 1.2 is commit 0fd820b. Figures of both releases from
that run:

| Target | Limit | Release 1.1 | Release 1.2 (ECO) | Run, commit |
|---|---|---|---|---|
| setup in every mode and corner, extracted, 5% OCV | 0 | +0.503 ns | +0.502 ns | make signoff, 0fd820b |
| hold in every mode and corner, extracted | 0 | +0.068 ns | +0.068 ns | make signoff, 0fd820b |
| setup and hold on the PDK's own Liberty views (hand-off read-back), func | 0 | +0.254 ns at slow, +0.039 ns at fast | +0.254 ns at slow, +0.039 ns at fast | make handoff in make signoff, 0fd820b |
| DAC word during a 60-dump loss of finger 0's pilot, fll_enable set | the disciplined word held | walks 2 LSB, 4 DAC frames (patched bench on release 1.1's RTL, `make eco-walk`) | held: 0 LSB, 0 frames (`bench_holdover_dac_walk` = 0) | make signoff, 0fd820b |
| logic cells | about 33,000 (bar 66,000) | 44,487 | 44,567 (synthesis of the patched RTL) | make signoff, 0fd820b |
| ECO netlist against the patched RTL's synthesis | equal | | proved (`equiv` 6 of 6) | make signoff, 0fd820b |
| pins, pin order, outline, clock tree and placement of release 1.1 | kept | | kept (`frozen` 5 of 5, 0 placement changes) | make signoff, 0fd820b |
| cells added, removed, moved, resized; nets rerouted | 7, 0, 0, 0; 96 | | 7, 0, 0, 0; 91 | make signoff, 0fd820b |
| power at the virus load | none | 66.28 mW (typ) | 66.32 mW (typ), on the ECO netlist's own activity | make signoff, 0fd820b |
| static IR drop at the virus's power (sign-off) | 1.6% a rail | VDD 0.51%, VSS 0.57% | VDD 0.51%, VSS 0.57% | make signoff, 0fd820b |
| static IR drop, 1.25 times the virus's power | 2% (24 mV) a rail | VDD 7.65 mV, VSS 8.59 mV | VDD 7.65 mV, VSS 8.60 mV | scripts/ir_report.py in make signoff, 0fd820b |
| bench runs, RTL and both netlists | all pass | 17 of 17 | 17 of 17 | make signoff, 0fd820b |
| mutants | 85% all, 70% control | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | make signoff, 0fd820b |
| line and branch coverage | 90% | 98.1% and 96.6% | 98.1% and 96.6% | make signoff, 0fd820b |
| memory BIST and the other benches, final netlist | every macro passes | `gatesim` 24 of 24 | `gatesim` 24 of 24 | make signoff, 0fd820b |
| scan chains, final netlist | each flushed | each flushed | each flushed | scripts/scan_shift.py in make signoff, 0fd820b |
| DRC and LVS | clean | clean (`drc` 3 of 3, `lvs` 26 of 26) | clean (`drc` 3 of 3, `lvs` 26 of 26) | make signoff, 0fd820b |

runs/eco_holdover.rst is the ECO's run record: the DAC word walking on
release 1.1's RTL (2 LSB and 4 DAC frames in 60 dumps without lock) and held
with the patch (0 and 0), the gates, nets and fillers changed, the attempts,
and release 1.1 against 1.2 in every mode and corner. runs/virus.rst has the
virus window on both netlists, and runs/eco_cells.png shows the gates.

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit at full
size with LANES = 24, the top-level testbench and the unit benches, the reset
sweep, the constraints of all four modes, the clock-domain crossings, and the
flow from synthesis to a GDS with seal ring and fill, with a routed repair
stage and a last ECO stage on their own extractions. `make signoff` rebuilds
all of it from a clean checkout and signs the chip off; on 6caba86 it took
2 h 14 min with twelve threads from an empty build folder, and on 1b8dc3f,
from the routed repair on and in two lanes, 2 h 19 min. On 9c6581b the
layout lane took 3 h 56 min from global route to the last step.

The antenna diodes at the SRAM pins and the antenna check on the GDS, macros
included, are closed on 9c6581b (runs/antenna.rst).

Release 1.3 (revision 0x02) holds the frequency-loop holdover, which release
1.2 added to release 1.1's layout as an ECO, and ten repairs of behaviour at
the ports, each with its check in the top-level bench and a planted fault that
takes it back (`make repairs-broken`): a dump cut by a clear of its finger,
the interpolator losing samples near its correction limit, a finger stopped by
its rate, loop configuration read after the strobe, torn FNG_PROMPT and
carrier increment, BIST and a search started by one write, an interval run on
past a lowered N, and a ring-read assertion firing in capture mode. tst_se is
now timed in capture mode, and adc_d in the test modes changes only after the
rising edge of the test clock, as the documents now state. runs/repairs.rst is
the run record, with the layout's own fixes (the interpolator's position path,
the SRAM clock feeds of the energy macros, and the last ECO stage's repair of
slow macro pins and slow register clock pins).

runs/virus.rst describes how the power virus's window is counted. The two
Liberty sets behind sign-off (the flow platform's copy of the standard cells)
and the flow and hand-off (the PDK's own) are traced in runs/closure.rst.

Open:

- The last ECO stage moves an energy macro's clock feed up the tree and
  estimates the lead that it gives, and the estimate runs about 0.2 ns short:
  0.743 ns estimated and 0.954 ns on the final layout for u_egy_ram0 on
  9c6581b (0.755 and 0.950 ns on 1b8dc3f). The stage's setup repair does not
  see the earlier clock. On 1b8dc3f this left the path from
  u_regs.ctrl_dsp_reset to u_egy_ram0's A_MEN at +0.035 ns in sign-off and
  -0.034 ns on the PDK's own views; on 9c6581b the worst setup is +0.328 ns
  in sign-off and +0.165 ns on the PDK's views (Targets).
- Release 1.3's GDS breaks the antenna rule on u_egy_ram0's A_ADDR[5] (228
  on Metal4 against 200, runs/antenna.rst), and no release has the antenna
  diodes yet. The layout of 9c6581b has them and passes the GDS check, but its
  release run has not been made.
- The pads get no antenna diodes, since their core-side pins lie 170 um
  outside the rows; their nets rest on the GDS antenna check, which marks
  none of them on 9c6581b.
- Sign-off limits the clock slew at register clock pins (150 ps at typ). Some
  clock buffer inputs of the tree see more: up to 0.32 ns at typ, on tree nets
  of 4 sinks that run 1.46 mm of wire for a span of 260 um (for example
  clknet_7_81_0), as read on the final extraction of 1b8dc3f with a probe
  that is not kept; the cause in the router is not found, and the layout of
  9c6581b was not probed. The SDC sets no
  clock-path slew limit.
- Control mutants that survive the control draw: 92 (finger 2 accumulating
  outside its TRACK state), which changes only finger 2's dump_value and
  reaches no port (a 24-seed, 3-million-cycle comparison of the unit with and
  without it saw no output differ; tests/unit/finger_tb.sv fails on it,
  tests/cases/finger_accumulate_outside_track.patch), and 100 (finger 1's
  clock gate enable with its dump-transfer term stuck at 1), which keeps a
  disabled finger's clock running and changes no port.
- In test mode CTRL.adc_reset clears only the read side of the sample FIFO,
  so the raw stream is undefined until the next rst_n. The specification's
  Resets section states this, and the RTL is unchanged.
- Sign-off times the standard cells on the flow platform's copy of the
  kit's Liberty views, whose data differ from the PDK's own; on the PDK's
  views the worst setup slack at slow was 0.25 ns smaller on release 1.1
  (+0.254 ns against +0.503 ns). Which of the two revisions
  matches silicon is not known here.
- The logic is over the planned 33,000 cells (44,971 on revision 0x02; see
  runs/first_synthesis.rst).
- The holdover's tests: the DSP reset during holdover in the top-level bench is
  the shortest one that a ring write makes (one frame, 5.6 us), not the
  two-cycle minimum; the top-level bench checks its holdover tests against its
  own SystemVerilog reference of the loop, and only the unit bench fll_tb
  compares the RTL's holdover with the reference model's vectors; and the
  reset sweep forces the loop's lock input to 1 in its traffic, since its ADC
  stream has no pilot, so it tests no holdover.
- The repairs' tests, as their run record lists them: no chip run feeds inputs
  11 cycles apart, so the interpolator's no-loss bound there rests on the
  derivation in the specification; some checks accept either configuration for
  a write one cycle after a strobe; a ring read in capture mode is checked for
  no assertion and its header, not its data field; and the reset sweep still
  drives adc_d after the falling edge in test mode.
- The bench runs take 48 to 65 s together (65 s in the make signoff run on
  1b8dc3f, beside other runs), over sign-off's guide of 40 s,
  which lengthens gate-level simulation and mutants.

The sign-off's lock check reads the locked limits beside the checkout, so in
a clean checkout elsewhere it reports nothing to compare (N/A); in the working
checkout it passes.

## RTL freeze

The RTL of revision 0x02 is frozen as of commit b072d7a. The outline is derived
from the RTL in the specification's Floorplan section (core 1,690 um, die
2,390 um), and the chip is built on it. Later RTL changes need a reason from a
report, a review or a failing test.

## Use

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with read_slang,
OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and judges every check that it names.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the unit benches and their planted faults
(`make units-broken`), `signoff run signoff/psync.toml --only
lock,design,bench,mutants` and `--only coverage`, the reset sweep, the flow
through detailed placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, `signoff run
--early` on the placed database, and the floorplan check, each with its
planted-fault run. CI on 84a8518 ran for 31 minutes and failed its
floorplan check (runs/repairs.rst); on bac119a it passed in 34 minutes, on 1b8dc3f in 39, and on 9c6581b in 48, beside a layout run. CI
leaves to `make signoff` the flow past placement, every layout, timing, power, IR and
equivalence check, the repairs' planted faults and the hand-off views.

    make signoff THREADS=12

builds the chip to GDS from the checkout and signs it off: `signoff run
signoff/psync.toml --record`, the SRAM clock lead and the scan flush on the
final layout and netlist, the four-state reset check, the whole-window run,
the reset sweep, the keep-out check, the antenna check on the GDS (about 30
minutes) and the IR report, each with its planted
fault, the repairs' planted faults (`make repairs-broken`, each of which takes
one repair of revision 0x02 back in a copy of rtl/ and must make its bench run
fail), the IR maps, and the hand-off views with their read-back, and `make
virus-cycles-broken` must see scripts/virus_activity.py's own count of the
window fail. The verdicts are listed in build/signoff.txt. Only SIGNOFF PASS
signs the chip off.

    make handoff THREADS=12

builds the hand-off views from the final database into build/handoff: the GDS
with seal ring and fill, a LEF abstract, a Liberty model of the functional
mode at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (each written with
its corner alone), the final netlist and one with supply pins, sign-off's SPEF
of each corner, a standalone SDC for each mode, the pinout (doc/pinout.rst
holds it as a table), the scan chain order, the virus activity as SAIF on the
final netlist (`make virus`) and sign-off's IR reports. Each view is read back
by the tool that consumes it, and each handed-off SDC must time as the
repository's constraints do; the slack of every session is written to
build/handoff/readback.txt. `make handoff-broken` and `make virus-broken`
plant a fault in a copy of each view and must see each one fail. Nothing
built is committed. doc/integration.rst gives the pads, supplies, resets,
clocks, modes, scan, BIST and port timing for board and test engineers.

The reset sweep (`make resets`, in make ci and make signoff) builds the chip
once in Verilator and runs 38 cases of tests/resets/resets_tb.sv on it in
about two minutes, most of which is the build. Ten runs start every flop and
memory word at random or at zero, apply rst_n for 1 us alone or with the
ring, ADC and DSP resets at their minimum lengths, and check the pins, every
register's reset value, a ring frame in the first cycle after the resets, the
first ADC pair, and one output trace for all start states. Five runs apply
each reset alone and all together while ADC pairs flow, a write frame is in
flight, a DAC frame goes out and a search runs. Eleven runs start a reset at
each core cycle of one transfer through the sample FIFO (48 cycles) and
through the register handshake (97 cycles). Seven runs apply each reset
during a BIST run and during a raw snapshot capture, and five apply each reset
in test mode. Each checks what the specification's Resets section states. The
bench sets the CTRL reset bits directly for their minimum length, because a
ring write cannot make them that short, and it stops core_clk to let a ring
reset meet a handshake. `make resets-broken` and `make resets-planted` must
find a planted fault for each group of runs. Resets shorter than their
minimum are outside the specification and are not tested, and the ring reset
swept across the sample FIFO is not covered.

| Folder | Contents |
|---|---|
| doc | specification, interface, design review, pinout, integration notes |
| rtl | SystemVerilog, one module per file |
| tb | top-level testbench |
| tests | unit benches, search vectors and planted faults |
| model | Python reference model and the vector generator |
| constraints | SDC for func, bist, shift and capture |
| flow | synthesis, floorplan, power grid, placement and later stages |
| scripts | checks of the project's own, hand-off views and the virus activity |
| signoff | sign-off configuration, locked limits, open items |
| runs | run table and records |
