Releases
========

Release 1.0
-----------

Release 1.0 is built from commit f0ebd65. The release commit adds to it the
record that make signoff wrote (runs/signoff.csv), the pictures of that run
(runs/routed.png, runs/congestion.png, runs/ir_map.png, runs/ir_vdd.png,
runs/ir_vss.png) and the documents; no input of the flow, the benches or the
sign-off configuration differs.

make signoff on f0ebd65
~~~~~~~~~~~~~~~~~~~~~~~

`make signoff THREADS=12` ran in a clean clone of f0ebd65 with an empty build
folder, from 09:22 to 12:11 (2 h 48 min). Every step passed
(build/signoff.txt):

.. code-block:: text

   PASS flow
   PASS final_checks
   PASS xcheck
   PASS xcheck_broken
   PASS window
   PASS window_broken
   PASS resets
   PASS resets_broken
   PASS resets_planted
   PASS units_broken
   PASS signoff
   PASS ir_map
   PASS ir_maps
   PASS ir_report
   PASS ir_report_broken
   PASS handoff
   PASS handoff_broken
   PASS virus_broken

The sign-off step (`signoff run signoff/psync.toml -j 12 --record`) ended:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=4146 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 synth_cells=95129 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=8.9214e+05 wire_length_um=2.8233e+06 power_mw=65.933 period_ns=8.477 setup_slack_ns=0.29568 hold_slack_ns=0.06731 timed_endpoints=85914 exceptions=28 excepted_endpoints=29552 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable there, since a clean clone has no locked
limits beside it. The hand-off views were built and read back in the same run
(build/handoff/readback.txt):

.. code-block:: text

   handoff: PASS, 0 of 19 views failed

   mode     corner           constraints  setup WNS  setup TNS   hold WNS   hold TNS
   func     slow_1p08V_125C  handoff          0.076      0.000      0.180      0.000
   shift    slow_1p08V_125C  handoff          1.315      0.000      0.147      0.000
   func     typ_1p20V_25C    handoff          3.150      0.000      0.102      0.000
   func     fast_1p32V_m40C  handoff          4.602      0.000      0.041      0.000
   func     slow_1p08V_125C  model            1.314                 0.357

These sessions time the standard cells on the PDK's own Liberty views, and
sign-off on the flow platform's copy of them (runs/closure.rst).

Release run on 5815564
~~~~~~~~~~~~~~~~~~~~~~

`signoff run signoff/psync.toml --release -j 12` ran from 12:12 to 13:06 in a
clean clone of 5815564 with the locked limits beside it (`signoff lock`:
LOCK PASS) and the build of the make signoff run above linked as its build
folder. Nothing is on the pending list (signoff/pending is empty). It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        78 of 78 items passed
   PASS  ir           2 of 2 items passed, 673 s
   PASS  lvs          26 of 26 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 2361 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_pass_cycles=4146 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 synth_cells=95129 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=8.9214e+05 wire_length_um=2.8233e+06 power_mw=65.933 period_ns=8.477 setup_slack_ns=0.29568 hold_slack_ns=0.06731 timed_endpoints=85914 exceptions=28 excepted_endpoints=29552 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Thirty checks passed; frozen, rebuilt, levels and faults had nothing to judge
(the configuration freezes nothing, lists no rebuilt view, fault or hardened
block). The figures equal those of the make signoff run, and the record check
compared all 19 items of runs/signoff.csv with them. Release 1.0 is therefore
commit 5815564.

Release 1.1
-----------

Release 1.1 is built from commit 6caba86, which puts egy and the energy
collars into a 250 um channel between the energy macros (runs/energy_corner.rst)
and runs the virus over exactly 40,000 core cycles. The release commit adds to
it the record of the make signoff run below (runs/signoff.csv), that run's
pictures, the documents and the record scripts (scripts/energy_corner.py,
scripts/release_compare.py and `make energy-corner`), which neither the build
nor the sign-off reads.

make signoff on 6caba86
~~~~~~~~~~~~~~~~~~~~~~~

`make signoff THREADS=12` ran in a clean clone of 6caba86 with an empty build
folder, from 19:06 to 21:20 (2 h 14 min). Every step passed (build/signoff.txt):
flow, final_checks, xcheck, xcheck_broken, window, window_broken, resets,
resets_broken, resets_planted, units_broken, signoff, ir_map, ir_maps,
ir_report, ir_report_broken, handoff, handoff_broken and virus_broken. The
sign-off step ended:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 113 s
   PASS  slack        78 of 78 items passed, 94 s
   PASS  power        5 of 5 items passed, 617 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  lvs          26 of 26 items passed, 991 s
   PASS  drc          3 of 3 items passed, 2301 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=4145 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 bench_virus_cycles=40000 synth_cells=95129 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=8.9517e+05 wire_length_um=2.8517e+06 power_mw=66.283 period_ns=8.477 setup_slack_ns=0.50255 hold_slack_ns=0.067997 timed_endpoints=85926 exceptions=28 excepted_endpoints=29576 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The hand-off views were built and read back in the same run
(build/handoff/readback.txt):

.. code-block:: text

   handoff: PASS, 0 of 19 views failed

   mode     corner           constraints  setup WNS  setup TNS   hold WNS   hold TNS
   func     slow_1p08V_125C  handoff          0.254      0.000      0.053      0.000
   shift    slow_1p08V_125C  handoff          1.654      0.000      0.155      0.000
   func     typ_1p20V_25C    handoff          3.310      0.000      0.111      0.000
   func     fast_1p32V_m40C  handoff          4.573      0.000      0.039      0.000
   func     slow_1p08V_125C  model            1.654                 0.175

The make signoff run on 68d43b2 before it, the first with the new corner,
failed only sign-off's electrical check, on one energy macro output at
69.17 fF against 64 fF; 6caba86 fixes the routed repair's rule
(runs/energy_corner.rst).

Release run on e2849f9
~~~~~~~~~~~~~~~~~~~~~~

`signoff run signoff/psync.toml --release -j 12` ran from 21:24 to 22:03 in a
clean clone of e2849f9 with the locked limits beside it (`signoff lock`: LOCK
PASS) and the build of the make signoff run above linked as its build folder.
Nothing is on the pending list (signoff/pending is empty). It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        78 of 78 items passed, 134 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  lvs          26 of 26 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1908 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_pass_cycles=4145 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 bench_virus_cycles=40000 synth_cells=95129 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=8.9517e+05 wire_length_um=2.8517e+06 power_mw=66.283 period_ns=8.477 setup_slack_ns=0.50255 hold_slack_ns=0.067997 timed_endpoints=85926 exceptions=28 excepted_endpoints=29576 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Thirty checks passed; frozen, rebuilt, levels and faults had nothing to judge.
The figures equal those of the make signoff run, and the record check
compared all 20 items of runs/signoff.csv with them. Release 1.1 is therefore
commit e2849f9. Release 1.0 stays buildable from f0ebd65, whose flow is that
of its own commit.

Release 1.2
-----------

Release 1.2 is release 1.1 with the frequency-loop holdover, made as an ECO on
release 1.1's final database (Frequency-loop holdover ECO). Release 1.2 is
commit 0fd820b itself: its runs/signoff.csv already holds the figures that
the make signoff run below recorded for both levels, psync and
psync-holdover, and its pictures (release 1.1's and runs/eco_cells.png) equal
those that run drew. The documents that record the run, and copies of the
ECO's reports (runs/eco_edit.rpt, runs/eco_nets.txt), came in later commits,
which change no input of the flow, the ECO stage, the benches, the patch or
the sign-off configuration.

make signoff on 0fd820b
~~~~~~~~~~~~~~~~~~~~~~~

`make signoff THREADS=12` ran in a clean clone of 0fd820b with an empty build
folder, from 03:17 to 08:11 (4 h 54 min). Every step passed (build/signoff.txt):
flow, final_checks, xcheck, xcheck_broken, window, window_broken, resets, resets_broken, resets_planted, units_broken, signoff, ir_map, ir_maps, ir_report, ir_report_broken, handoff, handoff_broken, virus_broken, virus_cycles_broken, eco_flow, eco_final_checks, eco_signoff, eco_ir_map, eco_ir_maps, eco_ir_report, eco_model, eco_units, eco_walk, eco_holdover_broken, eco_xcheck, eco_xcheck_broken, eco_window, eco_window_broken, eco_resets, eco_resets_broken, eco_resets_planted, eco_units_broken, eco_handoff and eco_handoff_broken.

Release 1.1's final netlist in that run has the md5 8bb2d539 of release 1.1's
own make signoff run, and its sign-off step ended as release 1.1's did (29
passed, setup +0.50255 ns, hold +0.067997 ns, 66.283 mW). The ECO's sign-off
step ended:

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

Release runs on 0fd820b
~~~~~~~~~~~~~~~~~~~~~~~

Both release runs ran in a clean clone of 0fd820b beside the locked limits
(`signoff lock`: LOCK PASS), with the build folder of the make signoff run
above linked as its build folder and each run's output in a folder of its
own, while that run's later steps went on. Nothing is on the pending list
(signoff/pending is empty).

`signoff run signoff/psync.toml --release -j 6 --out build/signoff/psync-release`
ran from 05:26 to 06:10, after the make signoff run's sign-off step of release
1.1, and ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 62 s
   PASS  bench        17 of 17 items passed, 69 s
   PASS  grid         11 of 11 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  crossings    13 of 13 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  macros       11 of 11 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   37 of 37 items passed, 202 s
   PASS  slack        78 of 78 items passed, 248 s
   PASS  corners      18 of 18 items passed, 248 s
   PASS  clocks       32 of 32 items passed, 555 s
   PASS  constrained  33 of 33 items passed, 556 s
   PASS  exceptions   3 of 3 items passed, 558 s
   PASS  sdc          40 of 40 items passed, 570 s
   PASS  routing      6 of 6 items passed, 666 s
   PASS  power        5 of 5 items passed, 687 s
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  gatesim      24 of 24 items passed, 1262 s
   PASS  rtl          6 of 6 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1445 s
   PASS  lvs          26 of 26 items passed, 1694 s
   PASS  drc          3 of 3 items passed, 2594 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_pass_cycles=4145 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 bench_virus_cycles=40000 synth_cells=95129 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=8.9517e+05 wire_length_um=2.8517e+06 power_mw=66.283 period_ns=8.477 setup_slack_ns=0.50255 hold_slack_ns=0.067997 timed_endpoints=85926 exceptions=28 excepted_endpoints=29576 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

`signoff run signoff/psync_holdover.toml --release -j 8 --out
build/eco/signoff/release` ran from 07:13 to 07:54, after the ECO's
sign-off step, and ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 67 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  placement    3 of 3 items passed, 111 s
   PASS  crossings    13 of 13 items passed, 126 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  grid         11 of 11 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   37 of 37 items passed, 184 s
   PASS  corners      18 of 18 items passed, 197 s
   PASS  slack        78 of 78 items passed, 205 s
   PASS  macros       11 of 11 items passed, 249 s
   PASS  frozen       5 of 5 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  clocks       32 of 32 items passed, 386 s
   PASS  sdc          40 of 40 items passed, 387 s
   PASS  constrained  33 of 33 items passed, 387 s
   PASS  power        5 of 5 items passed, 676 s
   PASS  routing      6 of 6 items passed, 682 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  gatesim      24 of 24 items passed, 894 s
   PASS  rtl          6 of 6 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1195 s
   PASS  lvs          26 of 26 items passed, 1848 s
   PASS  drc          3 of 3 items passed, 2500 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_holdover_dac_walk=0 bench_pass_cycles=4145 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 bench_virus_cycles=40000 synth_cells=95306 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=8.9523e+05 wire_length_um=2.8525e+06 power_mw=66.319 period_ns=8.477 setup_slack_ns=0.50246 hold_slack_ns=0.067564 timed_endpoints=85926 exceptions=28 excepted_endpoints=29576 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync-holdover: 31 passed; not applicable: rebuilt, levels, faults

Each run's figures equal those of the make signoff run, and its record check
compared them with runs/signoff.csv of 0fd820b: 20 items for psync and
21 for psync-holdover. Release 1.2 is therefore commit 0fd820b, and
releases 1.0 and 1.1 stay buildable from f0ebd65 and 6caba86, whose flows are
those of their own commits. The hand-off views of release 1.2 are built from
the ECO's database and read back in build/eco/handoff by the run's eco_handoff step: 0 of 19 views
failed, and the read-back on the PDK's views gives func setup at slow of
+0.254 ns and hold at fast of +0.039 ns, as for release 1.1.

Release 1.3
-----------

Release 1.3 is revision 0x02 of the RTL (the frequency-loop holdover and the
repairs of runs/repairs.rst, ID[15:8] = 0x02), laid out anew on release 1.1's
floorplan. It is built from commit 1b8dc3f. The release commit 5475fe0 adds
the record of the make signoff run below (runs/signoff.csv) and that run's
pictures; the documents that record the run came after it, and no input of
the flow, the benches or the sign-off configuration differs.

make signoff on 1b8dc3f
~~~~~~~~~~~~~~~~~~~~~~~

`make signoff THREADS=12` ran in the working checkout from 03:49 to
06:08 (2 h 19 min). The build folder held the stages up to global route from the run on
d95c3ff, whose inputs are the same content, so the flow started at the routed
repair, whose script had changed. The recipe's steps ran from its own
commands in two lanes side by side: the layout lane (flow, final_checks, the
sign-off step with -j 12, the IR maps and report, the hand-off views and the
virus activity's planted faults) and the RTL lane (xcheck, window, the reset
sweep and its planted faults, units_broken and repairs_broken, with three
threads). Every step passed (build/signoff.txt):

.. code-block:: text

   PASS xcheck
   PASS xcheck_broken
   PASS window
   PASS window_broken
   PASS resets
   PASS resets_broken
   PASS resets_planted
   PASS flow
   PASS units_broken
   PASS final_checks
   PASS repairs_broken
   PASS signoff
   PASS ir_map
   PASS ir_maps
   PASS ir_report
   PASS ir_report_broken
   PASS handoff
   PASS handoff_broken
   PASS virus_broken
   PASS virus_cycles_broken

The whole-window run (scripts/window.sh, build/window/run.log) counted the
passes of one window and their length; its planted fault, a limit of 170
passes, failed as it should (window_broken):

.. code-block:: text

   ID 50530218, 24 lanes, 171 passes expected
   command frame ends at core cycle 1590, sts[1] rises at 1608, sts[0] at 905813
   904223 core cycles from the end of the command frame to sts[0]
   pass length 4138 to 4138 core cycles, first pass ends between cycles 202309 and 202329
   FIGURE window_passes 171
   FIGURE window_pass_cycles 4138.2
   WINDOW PASS

The sign-off step (`signoff run signoff/psync.toml -j 12 --record`) ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 62 s
   PASS  placement    3 of 3 items passed, 115 s
   PASS  bench        17 of 17 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  grid         11 of 11 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   37 of 37 items passed, 171 s
   PASS  macros       11 of 11 items passed, 184 s
   PASS  corners      18 of 18 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  slack        78 of 78 items passed, 200 s
   PASS  crossings    13 of 13 items passed, 204 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  clocks       32 of 32 items passed, 311 s
   PASS  sdc          40 of 40 items passed, 312 s
   PASS  constrained  33 of 33 items passed, 312 s
   PASS  routing      6 of 6 items passed, 450 s
   PASS  power        5 of 5 items passed, 723 s
   PASS  gatesim      24 of 24 items passed, 855 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  rtl          6 of 6 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 1064 s
   PASS  lvs          26 of 26 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 3758 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_holdover_dac_walk=0 bench_pass_cycles=4145 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 bench_virus_cycles=40000 synth_cells=96229 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=9.1178e+05 wire_length_um=3.0328e+06 power_mw=70.071 period_ns=8.477 setup_slack_ns=0.035325 hold_slack_ns=0.055214 timed_endpoints=93907 exceptions=27 excepted_endpoints=29836 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The hand-off views were built and read back in the same run
(build/handoff/readback.txt); on the PDK's own views setup at slow misses by
0.034 ns on the path from u_regs.ctrl_dsp_reset to u_egy_ram0's A_MEN, which
sign-off reads at +0.035 ns:

.. code-block:: text

   handoff: PASS, 0 of 19 views failed

   mode     corner           constraints  setup WNS  setup TNS   hold WNS   hold TNS
   func     slow_1p08V_125C  handoff         -0.034     -0.034      0.100      0.000
   bist     slow_1p08V_125C  handoff         -0.034     -0.034      0.100      0.000
   shift    slow_1p08V_125C  handoff          1.303      0.000      0.048      0.000
   capture  slow_1p08V_125C  handoff          1.303      0.000      0.048      0.000
   func     slow_1p08V_125C  repository      -0.034     -0.034      0.100      0.000
   bist     slow_1p08V_125C  repository      -0.034     -0.034      0.100      0.000
   shift    slow_1p08V_125C  repository       1.303      0.000      0.048      0.000
   capture  slow_1p08V_125C  repository       1.303      0.000      0.048      0.000
   func     typ_1p20V_25C    handoff          3.157      0.000      0.064      0.000
   func     fast_1p32V_m40C  handoff          4.475      0.000      0.029      0.000
   func     slow_1p08V_125C  model            1.303                 0.220
   func     typ_1p20V_25C    model            5.348                 0.582

Release run on 5475fe0
~~~~~~~~~~~~~~~~~~~~~~

`signoff run signoff/psync.toml --release -j 6` ran from 05:41 to 06:30 in a
clean clone of 5475fe0 beside the locked limits (`signoff lock`: LOCK PASS),
with the make signoff run's flow folder linked as its build/flow and its own
build/signoff, while that run's hand-off and virus steps went on. Nothing is
on the pending list (signoff/pending is empty). It ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 47 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  grid         11 of 11 items passed, 114 s
   PASS  crossings    13 of 13 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  bench        17 of 17 items passed, 318 s
   PASS  parasitics   3 of 3 items passed, 376 s
   PASS  electrical   37 of 37 items passed, 468 s
   PASS  macros       11 of 11 items passed, 518 s
   PASS  slack        78 of 78 items passed, 533 s
   PASS  corners      18 of 18 items passed, 539 s
   PASS  coverage     3 of 3 items passed, 568 s
   PASS  exceptions   3 of 3 items passed, 583 s
   PASS  clocks       32 of 32 items passed, 583 s
   PASS  constrained  33 of 33 items passed, 584 s
   PASS  sdc          40 of 40 items passed, 584 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  power        5 of 5 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 1643 s
   PASS  lvs          26 of 26 items passed, 1648 s
   PASS  rtl          6 of 6 items passed, 1689 s
   PASS  gatesim      24 of 24 items passed, 1734 s
   PASS  mutants      2 of 2 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 2985 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_holdover_dac_walk=0 bench_pass_cycles=4145 bench_virus_start_ns=8.7224e+05 bench_virus_end_ns=1.2113e+06 bench_virus_cycles=40000 synth_cells=96229 die_area_um2=5.7121e+06 core_area_um2=2.8548e+06 cell_area_um2=9.1178e+05 wire_length_um=3.0328e+06 power_mw=70.071 period_ns=8.477 setup_slack_ns=0.035325 hold_slack_ns=0.055214 timed_endpoints=93907 exceptions=27 excepted_endpoints=29836 max_delays_ns=38.477 multicycles=17
   SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the make signoff run, and its record check
compared them with runs/signoff.csv of 5475fe0 (21 items). Release 1.3 is
therefore commit 5475fe0.
