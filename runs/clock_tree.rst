Scan and clock tree
===================

Commit f973047 moved the core to 1,690 um for 53% utilization, stitched the
scan chains and built the clock trees. Slack is from one session with the
slow, typical and fast views and placement wire estimates, not from extracted
parasitics.

.. code-block:: text

   slow setup WNS   0.030 TNS    0.000   hold WNS   0.231 TNS    0.000 ns
   typ  setup WNS   3.014 TNS    0.000   hold WNS   0.121 TNS    0.000 ns
   fast setup WNS   4.633 TNS    0.000   hold WNS   0.050 TNS    0.000 ns

The larger core first cost placement timing (WNS from +0.08 to -0.20 ns with
ideal clocks, on the fe_interp position adder), which repair after the tree
recovered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - scan chains
     - 1,756, 1,756, 1,755 and 1,755 flops, 8 lockup latches
   * - core_clk latency at slow
     - mean 3.576 ns, 3.336 to 3.930 ns over 6,758 registers
   * - SRAM clock lead at slow
     - 0.738 to 0.858 ns
   * - SRAM clock lead at fast
     - 0.319 to 0.377 ns
   * - clock slew at typ
     - 148 ps in the trees, 92 ps at sinks
   * - utilization
     - 53.1% after placement, 54.3% after scan and tree

The margin of +0.030 ns at slow is thin ahead of routing. The falling-edge ADC
capture flops get their clock about 1.36 ns after the rising-edge ones at slow,
because the input pad falls slowly under the constraints' 1 ns input
transition, which signoff's port-skew check may flag in shift and capture.
Not run here: extracted timing, gate-level simulation, equivalence.

The first global route of this database, after timing repair at global
route, ended with congestion (GRT-0116). The routing stages are not finished.

A global route of an earlier tree database on the same core had no gcell over
capacity, also in the gap in front of the energy block where the south pads'
signals run west (picture congestion.png). On the final tree database the
first global route again had no overflow (Metal2 37.6%, Metal3 29.5% of the
adjusted resources), but the timing read at global route was far worse than
at the tree: setup WNS -4.631 ns, on u_core.u_collar_egy1.fail, with 326
failing endpoints. Repair brought it to -2.223 ns and -31.0 ns TNS, and the
incremental route after it stopped with GRT-0116. The placed picture shows
the energy collars and egy logic west of the energy macros rather than in
their channel, so the routed detours round the macros are the first thing
to read next.
