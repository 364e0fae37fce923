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

Commit 1a85456 moved every fill instance onto the grid and fitted each
pattern with half the spacing round it, since patterns aligned to two
neighbouring gaps had come as close as 15 nm. Its fill on the whole chip had
not finished after 40 minutes: ground kept only half the spacing from the
wires joins the gaps into one polygon with millions of holes.

The remaining misses have one cause in common with the first routed chip.
The energy logic and its collars are placed largely north of the upper energy
macro, so the collar compare (leaf clock buffer at 0.91 ns, an o21ai_1 at
2.02 ns on a long net) and the SRAM outputs' nets are long. Next comes a
placement region for the energy logic in the macros' channel. The port skew
of the falling-edge ADC capture flops comes from the pad's slow falling edge
under the 1 ns input transition, behind the ADC tree's test-mode delay.

Fill on the deck's least width
------------------------------

A sign-off DRC (``--only drc``) ran on the filled GDS of the run above, with
the fill of commit aa0096b (gaps spaced by the full 0.43 um again, all
squares moved onto the 5 nm grid). The deck's metal fill rules want a width
of at least 1.0 um (M1Fil.a1 to M5Fil.a1), which 2.67 million of the 0.5 um
squares and 0.3 um bars missed, and 800 pairs of fill shapes stood closer
than 0.42 um (M2Fil.b to M5Fil.b), where the fill had aligned two parts of
one gap on their own. The density, front-end and well decks gave no marker.
The check was stopped after those decks, before it read the 810 MB report of
the metal fill deck.

Commit efecb17 fills Metal1 to Metal5 with 1 um squares alone, in two passes,
each gap aligned to itself, and drops each square that comes within 0.43 um
of one already kept on its layer (61 of 7.3 million on this chip). The fill
took 15 minutes. A density probe outside the repository, in 800 um windows at
a 400 um step, read the least Metal2 density at 25.5% and Metal3 at 28.1%,
both in the lane bank, against the rule's 25%.

Energy logic in the macros' channel
-----------------------------------

A trial moved the cells that read the energy macros' outputs, the collars'
and wrappers' registers and their private fan-in gates (646 cells) into the
channel between the two energy macros, each before its own macro's pins, at
detailed placement (commit aa0096b). A placement region for them had made
global placement diverge (GPL-0305). At placement, with ideal clocks at the
slow corner, the worst setup slack rose from -0.18 ns (a collar read-data
register) to +0.06 ns. Global route of a clean-checkout run of 77dcbd3 then
overflowed in 968 gcells, 835 of them horizontal: the nets between the
channel and the energy logic north of the upper macro went round the macros'
east end, through the gap before the pad ring (x 2,000 to 2,250 um), and
round their west end (x 1,200 to 1,300 um). The trial was taken out again
(commit 808c174), so the collar compare's setup and the SRAM output's
load stay open. A channel that holds the collars needs the energy logic that
they serve on its west side, where the channel opens onto the core, and not
north of the upper macro.

ADC capture branch
------------------

The falling-edge ADC capture registers now hang on buffers straight from the
ADC clock mux, ahead of the delay cells that balance the ADC tree to the
core tree in the test modes (commit 77dcbd3). At the tree stage of the trial
(placement parasitics, slow corner, shift mode) they were clocked at
3.83 ns, against 3.7 to 4.2 ns for the core tree's registers; before, they
stood 1.216 ns after the mean of ring_clk's port-path registers.

make signoff on commit 9727876
------------------------------

`make signoff THREADS=12` ran in a clean checkout of 9727876, with the fill
of efecb17, the ADC capture branch of 77dcbd3 and no channel trial. The flow
took about two hours to the GDS and the sign-off run about 50 minutes. The
flow's own figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route, before and after repair
     - setup -5.016 and -2.928 ns at slow, hold -0.007 and -0.133 ns,
       router estimates; 0 gcells over capacity
   * - detailed route
     - 0 violations, 0 antennas
   * - routed repair
     - 67 buffers beside macro pins, 40 beside drivers over their
       capacitance limit, 148 new or resized cells, setup +0.024 ns on its
       extraction; 0 violations, 0 antennas after rerouting
   * - flow's own extraction, final database
     - setup +0.014 ns at slow (func and bist), +1.313 ns (shift and
       capture); hold +0.050 ns at fast
   * - fill
     - 7.3 million 1 um squares on Metal1 to Metal5, 15 minutes
   * - scripts of the project
     - clock lead 0.629 to 0.914 ns at slow, scan flush of the four chains,
       four-state reset check, whole window, reset sweep (26 of 26),
       keep-out; each planted fault failed as it should

The sign-off run then gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3055 s
           note: not counted: 604 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   FAIL  electrical   29 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_core.u_egy_ram0.u_macro/A_DOUT[18] 72.39 fF (at most 64), u_core.u_snap_ram2.u_macro/A_DOUT[9] 71.88 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core.u_egy_ram0.u_macro/A_DOUT[18] 65.62 fF (at most 64)
   FAIL  slack        78 of 80 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   OPEN  clocks       30 of 32 items passed
           fail port_skew/shift/slow_1p08V_125C/ring_clk: 1.4771 ns (at most 1.2), u_core.u_adc_if.pair_q[1]$_DFF_PN0_/CLK at 2.305, mean 3.782; 8 of 29 port registers over
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row psync:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   PASS  design, placement, bench, size, structure, antenna, grid, equiv, parasitics, macros, corners,
         crossings, coverage, constrained, sdc, exceptions, power, gatesim, routing, mutants, ir, rtl, lvs, goals

Setup is met at +0.080 ns and hold at +0.069 ns in every mode and corner; the
collar compare that missed by 0.052 ns before is met. The ADC capture
registers' own clock branch had been built before the ADC tree's test-mode
delay cells, which were then inserted ahead of that branch and not of the
tree, so the tree's other registers came 1.48 ns early; commit 8aa5154 builds
the branch after the delay cells. Four SRAM outputs, the worst on an energy macro and the next on a snapshot
macro, are over their 64 fF limit after rerouting.
