Routing and the first full sign-off
===================================

First routed database
---------------------

With hold repair left to the tree stage, the global route of the tree
database of f973047 repaired without congestion. Setup at global route read
-5.259 ns before repair and -0.160 ns after it, and hold at fast -0.626 ns on
the router's estimates. Detailed routing then ended with no violation and no
antenna, and the GDS was streamed with seal ring and fill, the keep-out check
passing on it. The whole flow from the tree database took 72 minutes with
four threads. The global route script of that run is the one committed in
f4dc0c7.

The router's congestion report, read by flow/congestion.py, had no gcell over
capacity anywhere, also in the gap in front of the energy block where the
south pads' signals run west under the core ring:

.. code-block:: text

   south gap in front of the energy block: (1255.2, 320.0) to (2040.0, 351.5) um, 550 gcells
     Metal2  usage  20.0% of    2750 tracks, peak gcell 100.0%, 0 gcells over capacity
     Metal3  usage  45.8% of    4400 tracks, peak gcell 100.0%, 0 gcells over capacity
     Metal4  usage  19.9% of    6600 tracks, peak gcell 100.0%, 0 gcells over capacity
     Metal5  usage  19.9% of    7700 tracks, peak gcell  85.7%, 0 gcells over capacity

A full `signoff run signoff/psync.toml` on that database (six cores, 45
minutes) was the first sign-off in every mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first item
   * - placement, grid, routing, antenna, macros, corners, parasitics
     - pass
     - 0 router violations, 2,841,149 um of wire
   * - lvs
     - pass
     - macros, pads and bond pads as black boxes
   * - power, ir
     - pass
     - 63.67 mW from the virus run, IR drop 0.78% (9.3 mV)
   * - slack
     - fail
     - setup -0.072 ns at slow (energy read data to A_DIN); hold -0.231 ns at
       fast (a scan hop between the energy collars); output hold -0.353 ns on
       ring_fo
   * - electrical
     - fail
     - 54 pins over their slew limit at slow, the worst the energy macros'
       A_ADDR[1] at 1.228 ns against 0.595 ns
   * - sdc
     - fail
     - ADC, ring and scan port delays read against the clock pin were
       [5.016, 23.02] ns where the limits ask for a minimum of at most 2 ns
   * - clocks
     - fail
     - port skew 1.217 ns against 1.2 ns in shift and capture, on the
       falling-edge ADC capture flops
   * - gatesim
     - fail
     - run test=regs on the final netlist: tst_so read 1000 where the bench
       expected it low
   * - drc
     - fail
     - M2Fil.h in 5 and M3Fil.h in 3 windows of 800 um, Metal2 and Metal3
       under 25%
   * - record
     - fail
     - no row in runs/signoff.csv yet

Causes and fixes
----------------

The port constraints used the mean register arrival as their reference, but
at pads sign-off judges port budgets against the clock pin. The ADC, ring and
scan ports now use -clock alone, and the clocks are propagated once the trees
exist, so the ring outputs' hold is met by the tree's own latency and the
ADC inputs get hold delay at the tree stage.

The energy logic was placed largely north of the upper energy macro, so its
nets run several hundred microns round it into the macros' channel. The
resizer's buffers stayed at the driver's end, and the wire alone broke the
macros' 0.6 ns slew limit. The new routed repair stage (flow/route_eco.tcl)
puts a buffer beside the macro pins of each such net, then repairs slew,
setup and hold on an extraction of the routed database and routes the changed
nets again. On the database above it added 62 buffers beside the macro pins.

The bench expected tst_so low in functional mode, which holds only before the
chains are stitched. The specification now says that tst_so shows the last
flop of each chain once stitched, and the bench asks for a known value after
reset.

The fill placed only 1 um squares, which did not fit between the lane bank's
Metal2 and Metal3 wires. A window read 11.1% of drawn Metal2 and 11.6% of
fill. Smaller squares and bars along the routing direction now fill the gaps.

Still open from this run: the port skew of the falling-edge ADC capture flops
in the test modes, whose clock comes through the input pad's slow falling edge.

make signoff from a clean checkout
----------------------------------

`make signoff THREADS=8` ran in a clean checkout that started at f4dc0c7 and
was brought to d7047c9 before it reached the routed repair stage; the later
commits changed only that stage, the fill and documents. The flow took about
two hours and ten minutes to the GDS, the global route alone 45 minutes, most
of it in repair_design's incremental legalizations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route, before and after repair
     - setup -3.946 and -0.580 ns at slow, hold -0.367 and -0.310 ns at fast,
       router estimates; 0 gcells over capacity
   * - detailed route
     - 0 violations, 0 antennas
   * - routed repair
     - 59 buffers beside macro pins, 44 beside drivers over their capacitance
       limit, 138 new or resized cells; 0 violations, 0 antennas
   * - flow's own extraction, final database
     - setup -0.119 ns at slow (func), hold +0.051 ns at fast, all modes
   * - scripts of the project
     - clock lead 0.612 to 0.900 ns at slow, scan flush of the four chains,
       four-state reset check, whole window, keep-out; each planted fault
       failed as it should

The sign-off run then gave:

.. code-block:: text

   FAIL  slack        76 of 78 items passed
           fail setup/func/slow_1p08V_125C: -0.052479 ns (at least 0), u_core.u_collar_egy1.read_data[22]$_DFFE_PN0P_/Q to u_core.u_collar_egy1.fail$_DFFE_PN0P_/D; 1 of 14835 endpoints miss
   FAIL  electrical   33 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_egy_ram1.u_macro/A_DOUT[28] 68.35 fF (at most 64)
   FAIL  clocks       30 of 32 items passed
           fail port_skew/shift/slow_1p08V_125C/ring_clk: 1.2163 ns (at most 1.2), u_core.u_adc_if.capture_i[6]$_DFF_NN0_/CLK at 5.023, mean 3.807
   PASS  sdc          40 of 40 items passed
   PASS  power, ir, lvs, rtl, gatesim (24 of 24), mutants, coverage, routing, antenna, grid, macros
   Killed

Every check before DRC finished. The sign-off command itself was then killed
for memory (41 GB) while reading its DRC report of 3.5 GB, which held 11.4
million off-grid markers on Metal1, Metal3, Metal4 and Metal5 fill: aligning
fill to each gap, which raised the lane bank's Metal2 and Metal3 over 25%,
had put the squares off the 5 nm grid. DRC, record and goals gave no verdict,
and no report or record row was written.

Commit 1a85456 moves every fill instance onto the grid and fits each pattern
with half the spacing round it, since patterns aligned to two neighbouring
gaps had come as close as 15 nm. An earlier form of that fix, with the grid
move alone, left no off-grid point in a 300 um window of the lane bank, and
it was that check that found the 15 nm pairs. The fill of 1a85456 on the
whole chip, rerun on this checkout's final database, had not finished after
40 minutes (the fill before it took about a quarter hour), so no DRC has run on it yet.

The remaining misses have one cause in common with the first routed chip.
The energy logic and its collars are placed largely north of the upper energy
macro, so the collar compare (leaf clock buffer at 0.91 ns, an o21ai_1 at
2.02 ns on a long net) and the SRAM outputs' nets are long. Next comes a
placement region for the energy logic in the macros' channel. The port skew
of the falling-edge ADC capture flops comes from the pad's slow falling edge
under the 1 ns input transition, behind the ADC tree's test-mode delay.
