Closure after the first full sign-off
=====================================

make signoff on commit 573b3be
------------------------------

`make signoff THREADS=12` ran in a clean checkout of 573b3be, the first
commit with the ADC capture registers' clock branch built after the ADC
tree's test-mode delay cells (8aa5154). The flow, the project's own checks and
the sign-off run finished. The verdict was SIGNOFF FAIL, on two pending rows
that the run no longer missed and on the SRAM outputs' load.

.. code-block:: text

   FAIL  clocks       32 of 34 items passed
           fail pending/port_skew/shift/slow_1p08V_125C/ring_clk: nothing fails under the pending row ...: remove the row
   OPEN  electrical   29 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_core.u_egy_ram0.u_macro/A_DOUT[15] 72.62 fF (at most 64),
                u_core.u_snap_ram1.u_macro/A_DOUT[1] 69.54 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core.u_egy_ram0.u_macro/A_DOUT[15] 65.82 fF (at most 64)
   PASS  slack        78 of 78 items passed
   PASS  drc, lvs, ir, power, gatesim (24 of 24), mutants, coverage, sdc (40 of 40), and the rest

.. list-table::
   :header-rows: 1

   * - Figure
     - 9727876
     - 573b3be
   * - port skew, shift and capture, slow
     - 1.477 ns (pair_q at 2.305, mean 3.782)
     - 0.580 ns (capture_i[1] at 3.228, mean 3.808)
   * - setup, worst mode and corner
     - +0.080 ns
     - +0.274 ns
   * - hold, worst mode and corner
     - +0.069 ns
     - +0.062 ns
   * - SRAM outputs over 64 fF at slow
     - 4, worst 72.39 fF
     - 7, worst 72.62 fF
   * - global route, setup at slow before and after repair
     - -5.016 and -2.928 ns
     - -3.946 and -0.741 ns

The port skew is met. The SRAM outputs' load is not, and it varies from run to
run with the reroute of the routed repair.

SRAM output load
----------------

The energy block's readers were placed north of the upper energy macro, while
both energy macros' pins face the channel between them, so each read-data net
ran round the macro's west end over 800 um or more. The snapshot macros'
outputs had the same problem to a lesser degree. repair_design ran at
placement, at global route and after routing without margin, so a net that
was legal on its estimate came out over once routed, and the routed repair
buffered only the nets that its first extraction found over.

Commit 5f17cdf puts a sg13g2_buf_4 in the channel row nearest each of the 256
SRAM data outputs, 20 um from its pin, fixed before global placement, with
the stub between macro and buffer marked don't-touch (flow/sram_buffers.tcl).
The repairs before routing keep 20% capacitance and 10% slew margin. The load
on every SRAM data output is reported at global route and on the extracted
final database (flow/sram_load.tcl).

The trial ran from global placement on the current checkout with four
threads.

.. list-table:: Worst SRAM data output load at slow
   :header-rows: 1

   * - Database
     - Before
     - After (trial of 5f17cdf)
   * - global route, router estimates
     - 67.30 fF, 2 of 256 over 64 fF (a global-route database of an earlier
       build without the buffers, its commit not recorded, measured with
       flow/sram_load.tcl)
     - 10.70 fF, none over
   * - routed, extracted, before the routed repair
     - not recorded
     - 10.60 fF, none over
   * - final, sign-off extraction
     - 72.62 fF, 7 over (make signoff, 573b3be)
     - none over (sign-off electrical on the trial)

Global route also improved, since the read paths no longer carried the
macros' weak drive over the long nets. Setup at slow read -3.622 ns before
repair and -0.040 ns after it (against -3.946 and -0.741 ns on 573b3be),
with no gcell over capacity.

Routed repair margin
--------------------

The trial's sign-off then found one new miss:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_egy.read_data[110]$_DFF_PN0_/Q 306.4 fF (at most 300)

The energy read-data registers now stand in the channel beside the SRAM
buffers, and their own outputs run round the macro to the accumulate logic.
The flow's extraction read that net at 299.5 fF, and sign-off's slow corner
takes the extracted capacitance times 1.12. A capacitance margin of 15% in the
routed repair's repair_design (521bdd0) did not buffer those nets. Commit
3101d04 buffers, beside the driver, every standard cell whose extracted load
times 1.15 is over its Liberty limit; on the trial that took 14 drivers, the
worst the read-data register at 366.9 fF. Sign-off on the trial's final
database then passed electrical in every mode and corner, with setup at
+0.170 ns and hold at +0.068 ns.

Still open after these trials: the trial ran with four threads and the record
uses twelve, so the layout of the next make signoff is not the trial's.

make signoff on commit 1fe0d62
------------------------------

`make signoff THREADS=12` ran in a clean checkout of 1fe0d62, with the SRAM
output buffers, the routed repair's margin and the pad straps of
runs/ir.rst. Global route matched the four-thread trial exactly (setup
-3.622 ns before repair and -0.040 ns after it, worst SRAM output load
10.70 fF). The flow's own extraction of the final database read setup at
-0.016 ns at slow in func mode (energy read data to A_DIN) and hold at
+0.047 ns at fast. Sign-off, on its own extraction, then passed every check:

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  electrical   37 of 37 items passed
   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
           note: not counted: 604 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   figures: ... power_mw=63.774 period_ns=8.477 setup_slack_ns=0.1696 hold_slack_ns=0.068213 ...
   SIGNOFF PASS psync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 573b3be
     - 1fe0d62
   * - setup, worst mode and corner
     - +0.274 ns
     - +0.170 ns (read_data[98] to u_egy_ram0 A_DIN[44])
   * - hold, worst mode and corner
     - +0.062 ns
     - +0.068 ns
   * - SRAM outputs over 64 fF at slow
     - 7, worst 72.62 fF
     - none
   * - port skew, shift and capture
     - 0.580 ns
     - 0.647 ns
   * - IR drop, VDD and VSS at the virus's power
     - 9.32 and 7.97 mV
     - 5.66 and 6.26 mV
   * - power at the virus load
     - 63.66 mW
     - 63.77 mW

The worst setup path is now the energy accumulate, from a read-data register
in the macros' channel to an energy macro's A_DIN, 0.10 ns closer to its limit
than the worst path of 573b3be. The project's scripts, including
the IR report with its planted macro pin, all passed in the same run.

Release run on the build of 1fe0d62
-----------------------------------

`signoff run signoff/psync.toml --release` ran on the build of the run above,
from a checkout of 1fe0d62 with the locked limits beside it. The lock check
passed there, and so did every other check, DRC included (the note says that
the kit's extra rules are not run on a release of over 10,000 cells), except
the record:

.. code-block:: text

   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 29552, recorded as 29536 (within 0.02)
   SIGNOFF FAIL psync (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The checkout's runs/signoff.csv held the record of 9727876, since a make
signoff run writes its record into its own checkout and that file is
committed afterwards. The release run therefore needs a commit whose
runs/signoff.csv was written by make signoff on that same content.

Buffer chains on the energy write path
--------------------------------------

The PDK's own standard-cell Liberty views, which the flow and the hand-off
read-back use, and the flow platform's copy of them, which sign-off uses,
differ in their data (cell footprints, sdf conditions, pin capacitance
ranges, timing tables). OpenSTA on the final database of 1fe0d62 with
sign-off's slow SPEF and func constraints read setup at slow as follows
(the SRAM view made no difference):

.. list-table::
   :header-rows: 1

   * - Standard cells
     - 512x64 SRAM
     - func setup, slow
   * - flow platform's copy
     - sign-off's copy of the platform view
     - +0.170 ns
   * - flow platform's copy
     - PDK
     - +0.170 ns
   * - PDK
     - sign-off's copy of the platform view
     - -0.016 ns (TNS -0.021 ns)
   * - PDK
     - PDK
     - -0.016 ns (TNS -0.021 ns)

Both views put the same path worst: read_data[98] to u_egy_ram0 A_DIN[44],
through a chain of 20 sg13g2_buf_1 (rebuffer19002 to rebuffer19025), each
with a single load, 2.2 ns of the path's delay at slow. repair_timing at
global route had built it, and the final database held 163 rebuffer cells,
two chains of them (20 and 8 deep) adding only delay.

flow/buffer_chains.tcl, run by the routed repair (flow/route_eco.tcl) ahead
of its incremental global route, removes each rebuffer cell that drives a
single load next to another such cell, and the routed repair routes the
joined nets again with its other changes. The removal runs before
global_route -start_incremental, since the incremental router stops with
GRT-0703 when it merges the two nets of a removed buffer.

The trial ran the routed repair and the later stages of the flow on the
route database of 1fe0d62 with three threads (the record uses twelve):
28 cells removed in 2 chains, 0 violations after detailed route, 0 antenna
violations. The flow's own extraction, on the PDK's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1fe0d62
     - trial
   * - routed repair, setup at slow before repair
     - -0.565 ns
     - -0.184 ns
   * - func setup at slow, final
     - -0.016 ns (TNS -0.021 ns)
     - +0.076 ns
   * - hold at fast, final
     - +0.047 ns
     - +0.046 ns
   * - worst SRAM data output load, slow
     - 10.60 fF
     - 10.60 fF

The worst setup path of the trial is a ripple of the energy accumulate, from
read_data[80] to u_egy_ram0 A_DIN[24], with no buffer chain in it.

make signoff on commit f0ebd65
------------------------------

`make signoff THREADS=12` ran in a clean checkout of f0ebd65, the first run
with the buffer-chain removal and the virus workload of 93eb6a8. The routed
repair removed the same 28 cells in 2 chains as the trial, and the flow's own
extraction read the trial's figures (func setup at slow +0.076 ns, hold at
fast +0.046 ns). Sign-off passed every check:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 135 s
   PASS  electrical   37 of 37 items passed, 132 s
   PASS  power        5 of 5 items passed, 640 s
   PASS  ir           2 of 2 items passed, 721 s
   PASS  lvs          26 of 26 items passed, 1325 s
   PASS  drc          3 of 3 items passed, 2932 s
   figures: ... power_mw=65.933 period_ns=8.477 setup_slack_ns=0.29568 hold_slack_ns=0.06731 ...
   SIGNOFF PASS psync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1fe0d62
     - f0ebd65
   * - setup, worst mode and corner (sign-off)
     - +0.170 ns
     - +0.296 ns (read_data[64] to u_egy_ram0 A_DIN[15])
   * - func setup at slow on the PDK's views (hand-off read-back)
     - -0.016 ns
     - +0.076 ns
   * - hold, worst mode and corner
     - +0.068 ns
     - +0.067 ns
   * - port skew, shift and capture
     - 0.647 ns
     - 0.647 ns
   * - IR drop, VDD and VSS at the virus's power
     - 5.66 and 6.26 mV
     - 5.80 and 6.44 mV
   * - power at the virus load
     - 63.77 mW
     - 65.93 mW (workload of 93eb6a8)
   * - cell area (sign-off)
     - 892,369 um2
     - 892,135 um2

The rise in power and IR drop comes from the workload, which keeps the energy
path busy (runs/virus.rst). The routed database before the routed repair
(route.odb) has the same md5 as that of 1fe0d62.
