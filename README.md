# PSYNC

PSYNC is the pilot PN synchronizer of a CDMA repeater, in IHP SG13G2. It takes
8-bit baseband I/Q at eight samples per chip, searches 4,096 half-chip
hypotheses of the short PN code with 24 correlator lanes, tracks three paths
with delay-locked loops, and disciplines the board's reference oscillator
through a serial DAC. The core runs at 117.96 MHz with six SRAM macros in a
48-pad ring. It is one flat level, `psync`, with the top module `psync_chip`.

![placed chip](runs/placed.png)

The placed chip: snapshot macros in the northwest corner, energy macros in the
southeast, the process-monitor keep-out in the northeast corner, the lane bank
between them.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| setup at slow_1p08V_125C, func mode, placed | WNS at least -0.42 ns | 0.00 ns (worst +0.08 ns), TNS 0 | flow `place`, da81878 |
| setup and hold in every mode, slow and fast, routed | 0 | not run | open |
| pass length | at most 4,200 core cycles | 4,146 | bench test=virus, da81878 |
| passes a window | at most 171 | 171 (707,632 cycles) | tests/unit/search_tb, da81878 |
| logic cells | about 33,000 (bar 66,000) | 44,543 | `signoff --only size`, da81878 |
| utilization at RTL freeze | 53% | 59.4% at a 1,600 um core | flow `place`, da81878 |
| static IR drop at the virus's power | 1.6% a rail | not run | open |
| memory BIST, final netlist | every macro passes | passes on RTL | bench test=bist, da81878 |
| bench runs | all pass | 10 of 10 | `signoff --only lock,design,bench`, da81878 |
| line and branch coverage | 90% | passes | `signoff --only coverage`, da81878 |
| DRC, LVS | no marker | not run | open |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of every unit at full
size with LANES = 24, the top-level testbench (ten runs) and the unit benches,
the constraints of all four modes, and the flow through detailed placement,
whose timing meets the placement target.

Open: scan stitching, the clock trees, routing, the GDS with seal ring and
fill, and the whole sign-off. The chip is not signed off. The logic is 35%
over the planned 33,000 cells (see runs/first_synthesis.rst).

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
