# PSYNC

PSYNC is the pilot PN synchronizer of a CDMA repeater, in IHP SG13G2. It takes
8-bit baseband I/Q at eight samples per chip, searches 4,096 half-chip
hypotheses of the short PN code with 24 correlator lanes, tracks three paths
with delay-locked loops, and disciplines the board's reference oscillator
through a serial DAC. The core runs at 117.96 MHz with six SRAM macros in a
48-pad ring. It is one flat level, `psync`, with the top module `psync_chip`.

![placed chip](runs/placed.png)

The placed chip on the 1,690 um core (commit f973047): snapshot macros in the northwest corner, energy macros in the
southeast, the process-monitor keep-out in the northeast corner, the lane bank
between them.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| setup at slow_1p08V_125C, func mode, placed | WNS at least -0.42 ns | 0.00 ns (worst +0.05 ns), TNS 0, on the 1,690 um core | flow `place` from a clean checkout, acc30f7 |
| setup and hold after the clock tree, func mode | 0 | setup +0.030 ns at slow, hold +0.050 ns at fast, estimated wires | flow `cts`, f973047 |
| setup and hold in every mode, slow and fast, routed and extracted | 0 | not run | open |
| SRAM clock lead at slow | 0.6 to 1.0 ns | 0.738 to 0.858 ns | scripts/clock_lead.py, f973047 |
| clock-pin slew at typ | 150 ps | 148 ps in the trees, 92 ps at sinks | flow `cts`, f973047 |
| pass length | at most 4,200 core cycles | 4,146 | bench test=virus, 5f20979 |
| passes a window | at most 171 | 171 (904,205 cycles with the capture, 4,138 a pass) | scripts/window.sh, 774efd0 |
| logic cells | about 33,000 (bar 66,000) | 44,543 | `signoff --only size`, da81878 |
| utilization at RTL freeze | 53% | 53.1% after placement, 54.3% after scan and tree, core 1,690 um | flow `cts`, f973047 |
| static IR drop at the virus's power | 1.6% a rail | not run | open |
| memory BIST, final netlist | every macro passes | passes on RTL | bench test=bist, 5f20979 |
| bench runs | all pass | 12 of 12 | `signoff --only lock,design,bench`, 5f20979 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `signoff --only mutants`, 5f20979 |
| line and branch coverage | 90% | passes | `signoff --only coverage`, da81878 |
| scan chains | four, balanced | 1,755 to 1,756 flops, 8 lockup latches, flushed | scripts/scan_shift.py, f973047 |
| global route overflow, including the south pads in front of the energy block | 0 | 0 gcells over capacity on an earlier tree database; the repaired one ended in congestion | flow `global_route`, in progress |
| DRC, LVS | no marker | not run | open |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit at full
size with LANES = 24, the top-level testbench (twelve runs) and the unit
benches, the constraints of all four modes, the clock-domain crossings, and
the flow through scan stitching and the clock trees on the 1,690 um core.

Open: routing (the stages stand in flow/route.mk; the first global route
of the tree database had no overflow, but the incremental route after timing
repair ended in congestion, and setup at global route read -4.6 ns on the
energy collar before repair, see runs/clock_tree.rst), the GDS with seal ring and fill, and the whole sign-off
(timing on extracted parasitics, power, IR, DRC and LVS). The chip is not
signed off. The logic is 35% over the planned 33,000 cells (see
runs/first_synthesis.rst).

## Use

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, Yosys with read_slang,
OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and judges every check that it names.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the unit benches, `signoff run
signoff/psync.toml --only lock,design,bench,mutants`, the flow through
detailed placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, `signoff run --early` on
the placed database, and the floorplan check, each with its planted-fault run.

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
