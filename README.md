# PSYNC

PSYNC is the pilot PN synchronizer of a CDMA repeater, in IHP SG13G2. It takes
8-bit baseband I/Q at eight samples per chip, searches 4,096 half-chip
hypotheses of the short PN code with 24 correlator lanes, tracks three paths
with delay-locked loops, and disciplines the board's reference oscillator
through a serial DAC. The core runs at 117.96 MHz with six SRAM macros in a
48-pad ring. It is one flat level, `psync`, with the top module `psync_chip`.

![routed chip](runs/routed.png)

The routed chip on the 1,690 um core and 2,390 um die, from `make signoff` on
commit 9727876 (fill not drawn): snapshot macros in the northwest corner, energy macros in the
southeast, the process-monitor keep-out in the northeast corner, the lane bank
between them. The chip is not signed off; what is still missed stands in
signoff/pending.

## Targets

Figures are from `make signoff` in a clean checkout of 9727876 with
THREADS=12 unless another run is named. The flow, the project's own checks and
their planted faults all passed in it, and the sign-off run finished every
check and wrote its record (runs/signoff.csv, written by `signoff run
--record`). Its verdict was SIGNOFF FAIL: four SRAM outputs over their
capacitance limit and the test-mode port skew of the ADC tree's registers
failed, and three rows of signoff/pending named misses that the run no
longer had (setup in func and bist, and the missing record). The rows are
brought up to date after that run; no sign-off run has read them since.
Commit 8aa5154 mends the cause of the port skew and has not yet run to
sign-off. The run used twelve threads where earlier runs used eight, and
runs repeat exactly only at one thread count, so its figures do not compare
one to one with those of earlier runs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| setup in every mode, slow_1p08V_125C, extracted | 0 | met, worst +0.080 ns (func and bist); shift and capture +1.335 ns | make signoff, 9727876 |
| hold in every mode, every corner, extracted | 0 | met, worst +0.069 ns at fast | make signoff, 9727876 |
| port budgets against the clock pins | the specification's | met in all four modes (`sdc` 40 of 40) | make signoff, 9727876 |
| port register skew, shift and capture | 1.2 ns | 1.477 ns: the ADC tree's pair_q registers 1.48 ns early | make signoff, 9727876 |
| slew, capacitance, fanout | Liberty and SDC | four SRAM outputs over 64 fF at slow, worst 72.39 fF; one at typ, 65.62 fF | make signoff, 9727876 |
| SRAM clock lead at slow, final layout | 0.6 to 1.0 ns | 0.629 to 0.914 ns (0.248 to 0.379 ns at fast) | scripts/clock_lead.py in make signoff, 9727876 |
| clock-pin slew at typ | 150 ps | 105 ps | make signoff, 9727876 |
| pass length | at most 4,200 core cycles | 4,146 | bench test=virus, make signoff, 9727876 |
| passes a window | at most 171 | 171 | scripts/window.sh in make signoff, 9727876 |
| logic cells | about 33,000 (bar 66,000) | 44,487 (`size` passes) | make signoff, 9727876 |
| utilization at RTL freeze | 53% | 52.9% on the routed chip, core 1,690 um | make signoff, 9727876 |
| power at the virus load | none | 63.68 mW | make signoff, 9727876 |
| static IR drop at the virus's power | 1.6% a rail | 0.78% (9.3 mV), `ir` passes | make signoff, 9727876, read by scripts/ir_map.py |
| memory BIST, final netlist | every macro passes | passes (`gatesim` 24 of 24) | make signoff, 9727876 |
| bench runs, RTL and both netlists | all pass | all pass (`bench` 17 of 17) | make signoff, 9727876 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | make signoff, 9727876 |
| line and branch coverage | 90% | 98.1% and 96.5% | make signoff, 9727876 |
| scan chains, final netlist | four, balanced | 1,755 to 1,756 flops, each flushed | scripts/scan_shift.py in make signoff, 9727876 |
| resets at their minimum length, random start, across each crossing | all pass | 26 of 26 | scripts/resets.sh in make signoff, 9727876 |
| global route overflow, also in front of the energy block | 0 | 0 gcells over capacity | flow `global_route`, 9727876 |
| detailed route, antennas | no violation | 0 and 0 | flow `route` and `route_eco`, 9727876 |
| no control output unknown after reset | none | none | scripts/xcheck.sh in make signoff, 9727876 |
| keep-out in the filled GDS | no shape below TopMetal1 | none | scripts/keepout_gds.py in make signoff, 9727876 |
| LVS | clean | clean | make signoff, 9727876 |
| DRC, density and fill included | no marker | none counted; 604 markers where the kit's bond pads meet their I/O cells (Pad.fR) are noted and not counted by the sign-off command | make signoff, 9727876 |

![static IR drop](runs/ir_map.png)

Static IR drop at the virus's power, worst of VDD and VSS in 20 um tiles, in
six steps from the least (light blue) to the worst, 9.3 mV (purple), drawn by
scripts/ir_map.py from the sign-off run above (runs/ir_map.png). The congestion map of the
global route is runs/congestion.png.

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit at full
size with LANES = 24, the top-level testbench and the unit benches, the reset
sweep, the constraints of all four modes, the clock-domain crossings, and the
flow from synthesis to a GDS with seal ring and fill, with a routed repair
stage on its own extraction. `make signoff` rebuilds all of it from a clean
checkout in about two hours and fifty minutes with twelve threads (the flow
about two hours, the sign-off run about 50 minutes) and ends in the sign-off run and
the project's own checks, each of which is also seen to fail on a planted
fault. Setup, hold, DRC, LVS, IR drop, power and the record pass in it.

Open, each a row in signoff/pending: the port skew of the ADC tree's registers
in shift and capture (1.477 against 1.2 ns), whose cause commit 8aa5154 mends
without a sign-off run yet, and SRAM data outputs over their 64 fF limit (four
at slow, worst 72.39 fF, one at typ). The routed repair buffers an output net
only where its first extraction is over the limit, and the rerouted nets come
out longer. The energy macros' readers lie north of the upper energy macro; a
trial that moved them into the macros' channel met placement timing but
overflowed global route (runs/routing.rst). The chip is not signed off. The
logic is 35% over the planned 33,000 cells (see runs/first_synthesis.rst).
Control mutant 92 (finger 2 accumulating outside its TRACK state) survives the
control draw: finger 2's dump outputs reach no port, so the chip bench cannot
see it; the unit bench tests/unit/finger_tb.sv fails on it
(tests/cases/finger_accumulate_outside_track.patch) and passes on the RTL. The
reset sweep leaves out resets in the test modes, resets shorter than their
minimum, a reset during BIST or a snapshot capture, and the ring reset swept
across the sample FIFO.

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

It runs the model's self-test, the unit benches, `signoff run
signoff/psync.toml --only lock,design,bench,mutants` and `--only coverage`, the reset sweep, the flow through
detailed placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, `signoff run --early` on
the placed database, and the floorplan check, each with its planted-fault run.

    make signoff THREADS=12

builds the chip to GDS from the checkout, runs `signoff run
signoff/psync.toml --record`, the SRAM clock lead and the scan flush on the
final layout and netlist, the four-state reset check, the whole-window run,
the reset sweep and the keep-out check, each with its planted fault, and draws
the IR map. The
verdicts are listed in build/signoff.txt. Only SIGNOFF PASS signs the chip
off.

The reset sweep (`make resets`, in make ci and make signoff) builds the chip once in Verilator and runs 26
cases of tests/resets/resets_tb.sv on it in about 70 seconds, most of which is the build. Ten runs start every
flop and memory word at random or at zero, apply rst_n for 1 us alone or with the ring, ADC and DSP resets at
their minimum lengths, and check the pins, every register's reset value, a ring frame in the first cycle after
the resets, the first ADC pair, and one output trace for all start states. Five runs apply each reset alone and
all together while ADC pairs flow, a write frame is in flight, a DAC frame goes out and a search runs, and check
what the specification's Resets section states. Eleven runs start a reset at each core cycle of one transfer
through the sample FIFO (48 cycles) and through the register handshake (97 cycles). They check that every ADC
pair arrives whole, in order and never from before a reset, that a search command taken during a DSP reset is
ignored while one taken in the next cycle runs, and that a register write is either complete or absent. The
bench sets the CTRL reset bits directly for their minimum length, because a ring write cannot make them that
short, and it stops core_clk to let a ring reset meet a handshake. `make resets-broken` must find a planted
fault, raw_valid high in the first cycle of an ADC reset. Resets in test mode, resets shorter than their
minimum, a reset during BIST or a snapshot capture, and the ring reset swept across the sample FIFO are not
covered.

| Folder | Contents |
|---|---|
| doc | specification, interface, design review |
| rtl | SystemVerilog, one module per file |
| tb | top-level testbench |
| tests | unit benches, search vectors and planted faults |
| model | Python reference model and the vector generator |
| constraints | SDC for func, bist, shift and capture |
| flow | synthesis, floorplan, power grid, placement and later stages |
| scripts | checks of the project's own |
| signoff | sign-off configuration, locked limits, open items |
| runs | run table and records |
