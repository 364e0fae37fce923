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
