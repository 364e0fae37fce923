Release 1.0
===========

Release 1.0 is built from commit f0ebd65. The release commit adds to it the
record that make signoff wrote (runs/signoff.csv), the pictures of that run
(runs/routed.png, runs/congestion.png, runs/ir_map.png, runs/ir_vdd.png,
runs/ir_vss.png) and the documents; no input of the flow, the benches or the
sign-off configuration differs.

make signoff on f0ebd65
-----------------------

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
