# PSYNC

PSYNC is the pilot PN synchronizer of a CDMA repeater, in IHP SG13G2. It takes
8-bit baseband I/Q at eight samples per chip, searches 4,096 half-chip
hypotheses of the short PN code with 24 correlator lanes, tracks three paths
with delay-locked loops, and disciplines the board's reference oscillator
through a serial DAC. The core runs at 117.96 MHz with six SRAM macros in a
48-pad ring. It is one flat level, `psync`, with the top module `psync_chip`.

![routed chip](runs/routed.png)

The routed chip of release 1.1 on the 1,690 um core and 2,390 um die, from
`make signoff` on commit 6caba86 (fill not drawn): snapshot macros in the
northwest corner, energy macros in the southeast with egy and the energy
collars in the 250 um channel between them, the process-monitor keep-out in
the northeast corner, and the lane bank between them.

## Targets

`make signoff THREADS=12` in a clean checkout of 6caba86 ended in SIGNOFF PASS
(28 checks passed; lock, frozen, rebuilt, levels, faults and record not
applicable, the lock because a clean checkout has no locked limits beside it),
and every script of the project passed, each also failing on its planted
fault. The run wrote its record to runs/signoff.csv. Figures are from that run
unless another is named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| setup in every mode, slow_1p08V_125C, extracted, 5% OCV | 0 | met, worst +0.503 ns (func and bist, egy's word_line[0] to the sorter) | make signoff, 6caba86 |
| hold in every mode, every corner, extracted | 0 | met, worst +0.068 ns at fast | make signoff, 6caba86 |
| setup at slow on the PDK's own Liberty views (hand-off read-back) | 0 | +0.254 ns in func and bist | make handoff in make signoff, 6caba86 |
| port budgets against the clock pins | the specification's | met in all four modes (`sdc` 40 of 40) | make signoff, 6caba86 |
| port register skew, every mode | 1.2 ns in shift and capture | met; shift and capture 0.811 ns (func adc_clk 0.880 ns against its 3.05 ns) | make signoff, 6caba86 |
| slew, capacitance, fanout | Liberty and SDC | met in every mode and corner (`electrical` 37 of 37); worst SRAM data output load 54.50 fF against 64 fF | make signoff, 6caba86; flow/sram_load.tcl |
| SRAM clock lead at slow, final layout | 0.6 to 1.0 ns | 0.723 to 0.824 ns | scripts/clock_lead.py in make signoff, 6caba86 |
| clock-pin slew at typ | 150 ps | 100.0 ps | make signoff, 6caba86 |
| pass length | at most 4,200 core cycles | 4,145 | bench test=virus, make signoff, 6caba86 |
| passes a window | at most 171 | 171 | scripts/window.sh in make signoff, 6caba86 |
| virus window | 40,000 core cycles | 40,000 | bench test=virus, make signoff, 6caba86 |
| logic cells | about 33,000 (bar 66,000) | 44,487 (`size` passes) | make signoff, 6caba86 |
| die area | at most 5,712,100 um2 | 5,712,100 um2 (2,390 um square), core 1,690 um | make signoff, 6caba86 |
| energy logic between the energy macros | egy and the energy collars in the channel | all 910 registers and 6,142 of 6,147 cells, at 66.0% local density | scripts/energy_corner.py on the final layout, 6caba86 |
| power at the virus load | none | 66.28 mW (typ) | make signoff, 6caba86 |
| static IR drop, 1.25 times the virus's power | 2% (24 mV) a rail | VDD 7.65 mV, VSS 8.59 mV (sign-off 0.51% and 0.57% at the virus's power, limit 1.6%) | make signoff, 6caba86; scripts/ir_report.py |
| IR drop parts at the virus's power | pads and ring 4 mV, mesh 7 mV, via stacks and Metal1 8 mV | VDD 2.12, 2.82 and 1.90 mV; VSS 2.66, 3.16 and 2.66 mV; no 50 um tile over a share | scripts/ir_report.py in make signoff, 6caba86 |
| memory BIST, final netlist | every macro passes | passes, a word of each of the six macros read back after BIST in bist and func mode (`gatesim` 24 of 24) | make signoff, 6caba86 |
| bench runs, RTL and both netlists | all pass | all pass (`bench` 17 of 17) | make signoff, 6caba86 |
| mutants | 85% all, 70% control | 30 of 30 and 19 of 20 | make signoff, 6caba86 |
| line and branch coverage | 90% | 98.1% and 96.6% | make signoff, 6caba86 |
| scan chains, final netlist | four, balanced | 1,755 to 1,756 flops, each flushed | scripts/scan_shift.py in make signoff, 6caba86 |
| resets at their minimum length, random start, across each crossing, during BIST and capture, in test mode | all pass | 38 of 38 | scripts/resets.sh in make signoff, 6caba86 |
| global route overflow | 0 | 0 gcells over capacity | flow `global_route`, 6caba86 |
| detailed route, antennas | no violation | 0 and 0 | flow `route` and `route_eco`, 6caba86 |
| no control output unknown after reset | none | none | scripts/xcheck.sh in make signoff, 6caba86 |
| keep-out in the filled GDS | no shape below TopMetal1 | none | scripts/keepout_gds.py in make signoff, 6caba86 |
| LVS | clean | clean | make signoff, 6caba86 |
| DRC, density and fill included | no marker | none counted. The sign-off command notes 604 markers of Pad.fR, the kit's recommended rule that metal leaving a pad opening runs on for at least 7 um, and does not count them. All lie inside the I/O cells, 3 to 7 um from the bond pad, at each of the 48 pads, and none elsewhere (positions read on f0ebd65, the same counts on each layer on 6caba86) | make signoff, 6caba86 |

![static IR drop](runs/ir_map.png)

Static IR drop at the virus's power, worst of VDD and VSS in 20 um tiles, in
six steps from the least (light blue) to the worst, 6.87 mV (purple), drawn by
scripts/ir_map.py from the sign-off run above. Each rail alone is in
runs/ir_vdd.png and runs/ir_vss.png, the congestion map of the global route in
runs/congestion.png, the energy corner placed and routed in
runs/placed_energy.png and runs/routed_energy.png, and the run records in
runs/.

## Releases

| Release | Commit | Built from | Energy corner | Rebuilt by |
|---|---|---|---|---|
| 1.0 | 5815564 | f0ebd65 | egy north of the upper energy macro, 80 um channel | `git checkout f0ebd65`, then `make signoff THREADS=12` |
| 1.1 | e2849f9 | 6caba86 | egy and the energy collars in a 250 um channel between the macros | `git checkout 6caba86`, then `make signoff THREADS=12` |
| 1.2 | 0fd820b | 0fd820b | release 1.1's layout with the frequency-loop holdover as an ECO (7 gates) | `git checkout 0fd820b`, then `make signoff THREADS=12`, which builds and signs off 1.1 and then the ECO |

The release commits of 1.0 and 1.1 are their build commits with the record of
that make signoff run (runs/signoff.csv), the run's pictures and the
documents, and for 1.1 the record scripts (scripts/energy_corner.py,
scripts/release_compare.py, `make energy-corner`); no input of the flow, the
benches or the sign-off configuration differs. Release 1.2 is its build
commit itself: its runs/signoff.csv and pictures already equal those that its
make signoff run wrote, and the documents that record the run came after it.
On each, `signoff run signoff/psync.toml --release` (for 1.2 also
`signoff run signoff/psync_holdover.toml --release`), run in a clean clone
with the locked limits beside it and the build of its make signoff run, ended
in SIGNOFF PASS with nothing on the pending list (Releases). Release 1.1
is the same RTL and synthesized netlist as 1.0 with a new layout of the energy
corner; runs/energy_corner.rst compares the two.

The hand-off views of release 1.1, built by `make handoff` from the final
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

## Release 1.2: frequency-loop holdover (ECO)

Release 1.2 makes the frequency loop hold the DAC word while finger 0 has lost
its pilot, and sets ID[15:8] to 0x01 (the specification's sections Tracking
and "Holdover ECO (release 1.2)", the interface's section Frequency loop). It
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
stage on its own extraction. `make signoff` rebuilds all of it from a clean
checkout and signs the chip off; on 6caba86 it took 2 h 14 min with twelve
threads, and on 0fd820b, with the ECO of release 1.2 after release 1.1, 4 h
54 min.

Release 1.1 moved egy and the energy collars into a 250 um channel between
the energy macros (runs/energy_corner.rst). Against release 1.0, the
read-data nets of the energy macros are 24,067 um routed in all instead of
38,745 um, and the longest 642 um instead of 1,606 um; 38 of the 128 outputs
keep a buffer instead of all of them. No write-data pin of the energy macros
has its worst path from the read registers any more: sign-off's worst there is
+0.666 ns from word_line[0], against +0.296 ns for the accumulate in release
1.0, and the worst setup path of the chip is +0.503 ns.

Release 1.2 adds the frequency-loop holdover as an ECO of seven gates on
release 1.1's final database, signed off at 0fd820b (above, and
runs/eco_holdover.rst).

The power virus runs a window of exactly 40,000 core cycles since aeef3ec
(runs/virus.rst), and its power at 6caba86 is 66.28 mW. The two Liberty sets
behind sign-off (the flow platform's copy of the standard cells) and the flow
and hand-off (the PDK's own) are traced in runs/closure.rst.

Open:

- Control mutant 92 (finger 2 accumulating outside its TRACK state) survives
  the control draw. It changes only finger 2's dump_value, which reaches no
  port: finger 2's FNG_STATUS, FNG_RATE and FNG_PROMPT are now checked against
  the model in the chip bench, and a 24-seed, 3-million-cycle comparison of the
  unit with and without the mutant saw no other output differ. The unit bench
  tests/unit/finger_tb.sv fails on it (tests/cases/finger_accumulate_outside_track.patch).
- In test mode CTRL.adc_reset clears only the read side of the sample FIFO,
  so the raw stream is undefined until the next rst_n. The specification's
  Resets section states this, and the RTL is unchanged.
- Sign-off times the standard cells on the flow platform's copy of the
  kit's Liberty views, whose data differ from the PDK's own; on the PDK's
  views the worst setup slack at slow is 0.25 ns smaller (+0.254 ns against
  +0.503 ns). Which of the two revisions matches silicon is not known here.
- Sign-off reports each endpoint's worst path only, so the accumulate's own
  slack at sign-off in release 1.1 is known only to be above +0.666 ns; the
  flow's final extraction on the PDK's views gives +0.948 ns
  (runs/energy_corner.rst).
- The logic is 35% over the planned 33,000 cells (see runs/first_synthesis.rst).
- Release 1.2's tests, as its run record lists them: the DSP reset during
  holdover in the top-level bench is the shortest one that a ring write makes
  (one frame, 5.6 us), not the two-cycle minimum; the top-level bench checks
  its holdover tests against its own SystemVerilog reference of the loop, and
  only the unit bench fll_tb compares the RTL's holdover with the reference
  model's vectors; and on the patched copy the reset sweep forces the loop's
  lock input to 1 in its traffic, since its ADC stream has no pilot, so it
  runs release 1.1's loop behaviour and tests no holdover.

The sign-off's lock check reads the locked limits beside the checkout, so in
a clean checkout elsewhere it reports nothing to compare (N/A); in the working
checkout it passes.

## RTL freeze

The RTL is frozen as of commit 774efd0, and it has not changed since. The
outline is derived from it in the specification's Floorplan section (core
1,690 um, die 2,390 um, 53.0% at placement), and the chip is built on it.
Later RTL changes need a reason from a report, a review or a failing test.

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
planted-fault run. For the ECO of release 1.2 (`make eco-ci`) it applies
eco/holdover.patch to a clean copy and runs the patched model's self-test, the
unit benches that the patch changes (fll_tb, tracking_tb, ring_if_tb) and
`signoff run signoff/psync_holdover.toml --only lock,design,bench`. CI on
commit 0fd820b took 18 minutes. CI leaves to `make signoff`: the
flow past placement, the ECO stage, every layout, timing, power, IR and
equivalence check, mutants and coverage of the patched RTL, the other unit
benches and project scripts on the patched copy, the ECO's planted faults, the
walk on release 1.1's RTL, and the hand-off views.

    make signoff THREADS=12

builds the chip to GDS from the checkout, then the ECO of release 1.2 on its
final database, and signs off both. For release 1.1 it runs `signoff run
signoff/psync.toml --record`, the SRAM clock lead and the scan flush on the
final layout and netlist, the four-state reset check, the whole-window run,
the reset sweep, the keep-out check and the IR report, each with its planted
fault, draws the IR maps, and builds and reads back the hand-off views, and
`make virus-cycles-broken` must see scripts/virus_activity.py's own count of
the window fail. For the ECO it then builds the patched copy and its
synthesis, the ECO's layout and GDS (`make eco`), runs the ECO's final-layout
checks, `signoff run signoff/psync_holdover.toml --record` into
build/eco/signoff/psync, the IR maps and report, the patched copy's model,
unit benches, walk on release 1.1's RTL (`make eco-walk`), planted holdover
faults (`make eco-units-broken`), four-state, whole-window and reset runs with
their planted faults, and the ECO's hand-off views in build/eco/handoff.
`make eco-signoff` runs the ECO's steps alone on a build folder that holds
release 1.1's flow and sign-off run. The verdicts are listed in
build/signoff.txt. Only SIGNOFF PASS signs the chip off.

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
