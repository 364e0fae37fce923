# PSYNC

PSYNC is the pilot PN synchronizer of a CDMA repeater, in IHP SG13G2. It takes
8-bit baseband I/Q at eight samples per chip, searches 4,096 half-chip
hypotheses of the short PN code with 24 correlator lanes, tracks three paths
with delay-locked loops, and disciplines the board's reference oscillator
through a serial DAC. The core runs at 117.96 MHz with six SRAM macros in a
48-pad ring. It is one flat level, `psync`, with the top module `psync_chip`.

![routed chip](runs/routed.png)

The routed chip on the 1,690 um core and 2,390 um die, from `make signoff` on
commit d7047c9 (fill not drawn): snapshot macros in the northwest corner, energy macros in the
southeast, the process-monitor keep-out in the northeast corner, the lane bank
between them. The chip is not signed off; what is still missed stands in
signoff/pending.

## Targets

Figures are from `make signoff` in a clean checkout of d7047c9 with
THREADS=8 unless another run is named. That run started at f4dc0c7; the two
later commits changed only the routed repair stage, the fill and documents,
and did so before the run reached those stages. The flow, the project's own
checks and their planted faults all passed in it. The sign-off command was
killed for memory during DRC, while reading 11.4 million off-grid markers on
the Metal3 to Metal5 fill, so its DRC, record and goals checks gave no
verdict and no report was written; every other check finished, and the
figures below are from its printed results. Commit 1a85456 puts the fill on
the grid; its fill step on this chip had not finished after 40 minutes, and
no DRC has run on it yet. The first routed chip is the run of the same flow before the routed
repair stage, in runs/routing.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| setup in every mode, slow_1p08V_125C, extracted | 0 | func and bist -0.052 ns on one endpoint (energy collar compare); shift and capture met | make signoff, d7047c9 |
| hold in every mode, slow and fast, extracted | 0 | met | make signoff, d7047c9 |
| port budgets against the clock pins | the specification's | met in all four modes (`sdc` 40 of 40) | make signoff, d7047c9 |
| port register skew, shift and capture | 1.2 ns | 1.216 ns on the falling-edge ADC capture flops | make signoff, d7047c9 |
| slew, capacitance, fanout | Liberty and SDC | one SRAM output at 68.35 fF against 64 fF | make signoff, d7047c9 |
| SRAM clock lead at slow, final layout | 0.6 to 1.0 ns | 0.612 to 0.900 ns (0.235 to 0.373 ns at fast) | scripts/clock_lead.py in make signoff, d7047c9 |
| clock-pin slew at typ | 150 ps | met (`clocks` slew items) | make signoff, d7047c9 |
| pass length | at most 4,200 core cycles | 4,146 | bench test=virus, make signoff, d7047c9 |
| passes a window | at most 171 | 171 (904,205 cycles with the capture, 4,138 a pass) | scripts/window.sh in make signoff, d7047c9 |
| logic cells | about 33,000 (bar 66,000) | 44,487 (`size` passes) | first routed chip, same RTL; `size` passed in make signoff, d7047c9 |
| utilization at RTL freeze | 53% | 53.0% after placement, core 1,690 um | flow `place`, acc30f7 |
| static IR drop at the virus's power | 1.6% a rail | 0.77% (9.3 mV), `ir` passes | make signoff, d7047c9, read by scripts/ir_map.py |
| memory BIST, final netlist | every macro passes | passes (`gatesim` 24 of 24) | make signoff, d7047c9 |
| bench runs, RTL and both netlists | all pass | 12 of 12 on each | make signoff, d7047c9 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | make signoff, d7047c9 |
| line and branch coverage | 90% | 98.1% and 96.5% | first routed chip, same RTL and bench; `coverage` passed in make signoff, d7047c9 |
| scan chains, final netlist | four, balanced | 1,755 to 1,756 flops, 8 lockup latches, each flushed | scripts/scan_shift.py in make signoff, d7047c9 |
| global route overflow, also in front of the energy block | 0 | 0 gcells over capacity | flow `global_route`, d7047c9 |
| detailed route, antennas | no violation | 0 and 0 | flow `route` and `route_eco`, d7047c9 |
| no control output unknown after reset | none | none | scripts/xcheck.sh in make signoff, d7047c9 |
| keep-out in the filled GDS | no shape below TopMetal1 | none | scripts/keepout_gds.py in make signoff, d7047c9 |
| LVS | clean | clean | make signoff, d7047c9 |
| DRC | no marker | not judged: the sign-off command was killed for memory reading 11.4 million off-grid fill markers | make signoff, d7047c9 |

![static IR drop](runs/ir_map.png)

Static IR drop at the virus's power, worst of VDD and VSS in 20 um tiles, in
six steps from the least (light blue) to the worst, 9.3 mV (purple), drawn by
scripts/ir_map.py from the sign-off run above (runs/ir_map.png). The congestion map of the
global route is runs/congestion.png.

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit at full
size with LANES = 24, the top-level testbench (twelve runs) and the unit
benches, the constraints of all four modes, the clock-domain crossings, and
the flow from synthesis to a GDS with seal ring and fill, with a routed repair
stage on its own extraction. `make signoff` rebuilds all of it from a clean
checkout in about three hours with eight threads and ends in the sign-off run
and the project's own checks, each of which is also seen to fail on a planted
fault.

Open, each a row in signoff/pending: the sign-off run of make signoff did not
finish (DRC, record and goals gave no verdict, see the Targets above), one setup endpoint at -0.052 ns on the
energy collar's compare, one SRAM output 4 fF over its capacitance limit, and
the port skew of the falling-edge ADC capture flops in the test modes (1.216
against 1.2 ns). The energy logic and its collars are placed largely north of
the upper energy macro rather than in the macros' channel, which is the cause
behind the first two; runs/routing.rst gives the diagnosis. The chip is not
signed off. The logic is 35% over the planned 33,000 cells (see
runs/first_synthesis.rst). The reset sweep from a random start state in every
cycle of a transfer between clocks, which the requirements ask for, is not
done. Mutant 92 (finger 2's correlator state overwritten by the first dump)
survives the control draw.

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
signoff/psync.toml --only lock,design,bench,mutants` and `--only coverage`, the flow through
detailed placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, `signoff run --early` on
the placed database, and the floorplan check, each with its planted-fault run.

    make signoff THREADS=8

builds the chip to GDS from the checkout, runs `signoff run
signoff/psync.toml --record`, the SRAM clock lead and the scan flush on the
final layout and netlist, the four-state reset check, the whole-window run and
the keep-out check, each with its planted fault, and draws the IR map. The
verdicts are listed in build/signoff.txt. Only SIGNOFF PASS signs the chip
off.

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
