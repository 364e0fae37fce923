Static IR drop at the virus load
================================

``make signoff`` in a clean checkout of commit 573b3be (twelve threads) ran
the sign-off, whose ``ir`` check passed on both rails at 63.66 mW (its verdict
was SIGNOFF FAIL on other checks):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 743 s
   drop/VDD 0.77683 % (at most 1.6), 9.32 mV at clkbuf_2_0_0_u_core.clk_regs (1254.68, 1595.61)
   drop/VSS 0.6645 % (at most 1.6), 7.97 mV at clkbuf_5_23_0_u_core.u_srch.bank_clk (919.157, 1070.04)

``scripts/ir_report.py`` then read that run's voltage at every pin and current
in every segment of both rails, with the final DEF and the power of each
instance from the same folder, and judged them against the limit and the
hot-spot criterion of the specification, section Power grid. Static drop is
linear in the load current, so the figures at 1.25 times the virus's power
are the sign-off's times 1.25. The limit there is 24.0 mV a rail, and the
shares of the budget are 4 mV for the pads and ring, 7 mV for the mesh and
8 mV for the via stacks and Metal1 at the virus's own power.

.. list-table:: Static drop, make signoff on 573b3be, read by scripts/ir_report.py
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit or share
   * - worst cell pin, virus's power
     - 9.32 mV (clkbuf_2_0_0 of clk_regs)
     - 7.97 mV (clkbuf_5_23_0 of bank_clk)
     -
   * - worst cell pin, 1.25 times
     - 11.65 mV
     - 9.97 mV
     - 24.0 mV
   * - worst macro pin, 1.25 times
     - 9.56 mV (u_snap_ram3, VDDARRAY!)
     - 7.60 mV (u_snap_ram3, VSS!)
     - 24.0 mV
   * - worst cell pin within 50 um of the keep-out, 1.25 times
     - 9.97 mV
     - 7.46 mV
     - 24.0 mV
   * - pads and ring
     - 4.71 mV
     - 3.99 mV
     - 4 mV
   * - largest mesh part of a tile
     - 3.77 mV
     - 3.52 mV
     - 7 mV
   * - largest via stacks and Metal1 part of a tile
     - 1.24 mV
     - 1.18 mV
     - 8 mV
   * - tiles over a share
     - 0 of 856
     - 0 of 872
     - 0

The limit is met with about half of it to spare. The mesh and the via stacks
stay far inside their shares in every tile, the lane bank included, so the
uniform strap pitch stands and no strap or via is added there. The VDD pads
and ring part misses its share and VSS sits at its own, so
``scripts/ir_report.py`` fails on this run.

.. code-block:: text

   VDD current from the pad ring into the core's ring: west 28.8 mA, east 22.8 mA, south 0.0 mA, north 0.0 mA
   VSS current from the pad ring into the core's ring: west 22.5 mA, east 29.1 mA, south 0.0 mA, north 0.0 mA
   VDD cells within 20 um of the north edge of the rows: 7.06 to 7.72 mV
   VDD   north pad u_pad_vdd_n1 (sg13g2_IOPadVdd): supply pin 0.02 mV
   VDD 856 tiles of 50 um; the worst, in mV at the virus's power:
           tile um   drop pads+ring   mesh stacks+M1  pin
       1250,  1550   9.32      4.71   3.44      1.17  clkbuf_2_0_0_u_core.clk_regs (sg13g2_buf_8)
       1300,  1550   9.17      4.71   3.46      1.00  _110657_ (sg13g2_a21oi_1)
       1250,  1300   9.04      4.71   3.77      0.57  FILLER_258_1875 (sg13g2_fill_4)
   VSS 872 tiles of 50 um; the worst, in mV at the virus's power:
        900,  1050   7.97      3.99   3.38      0.60  clkbuf_5_23_0_u_core.u_srch.bank_clk (sg13g2_buf_8)
   ir_report: MISSED VDD pads and ring at 4.71 mV

The cause is the joint between the pads and the core's ring. The ring is joined
to the pad ring by TopMetal2 straps on the west and east sides only, so all the
current of both rails enters the core there, and the supply pads of the north
and south sides feed it only along the pad ring and round the corners. The pad
ring itself sags to 4.09 mV (VDD) and 5.33 mV (VSS) along the west side. Along
the north edge of the rows, east of the snapshot macros, the cells drop 7.1 to
7.7 mV on VDD, while the supply pin of u_pad_vdd_n1 beside them, above the
keep-out's west edge, sits at 0.02 mV. Two smaller causes add to it: 14 of the
22 VDD TopMetal2 straps and 7 of the 23 VSS ones stop at the outermost
TopMetal1 strap of their net and never reach the ring, and each strap that does
reach it joins it through two TopVia2 cuts.

The fix is more metal at the pads, not in the mesh: straps that join the
core's rings to the supply rails of every north and south pad, as the west and
east sides have. This grid change has not been made, so no run measures its
effect yet.

The worst tiles hold the upper levels of the core clock tree (clkbuf_1_0_2,
clkbuf_2_0_0 and clkbuf_7_32_0 of clk_regs, 13 to 19 uW each, in tile 1250,
1550) and of the lane bank's tree (clkbuf_5_23_0 and clkbuf_6_46_0 of bank_clk
in tile 900, 1050 on VSS). Their tiles' mesh and stack parts are within their
shares, so they are not moved.

.. image:: ir_vdd.png
   :width: 45%

.. image:: ir_vss.png
   :width: 45%

VDD (left) and VSS at the virus's power in 20 um tiles, six steps from the
least (light blue) to the worst of each rail (purple, 9.3 and 8.0 mV), drawn
by ``scripts/ir_map.py --net`` from the same run. The macros and the keep-out
are blank.

**Method.** The sign-off gives each segment's current but no node voltages.
Each segment's resistance is taken from the kit's sheet and cut resistances,
the width of the supply wires in the final DEF and the cut count of its via,
and the drop along a path is the sum of current times resistance. The pads and
ring part starts from the pads' supply pins, follows the least sum of drops
along the pad straps and the ring, and weights the drop where current crosses
into the rows by that current. The via stacks and Metal1 part is the lesser of
the two paths from the pin along its rail to the nearest stack on either side
and up it to TopMetal1, and the mesh part is the rest of the pin's drop. On the
rail at y 453.6 um the rebuilt Metal1 drop between the first two cells (0.088
mV at 74.4 uA) matches the sign-off's pin voltages (3.196 and 3.283 mV). As a
check, the first cell on each rail drops 0.69 mV (VDD) and 0.44 mV (VSS) more
than the rebuilt ring end at the median, where the rail segment between them
accounts for about 0.36 mV on that rail, so the pads and ring part reads up to
about 0.3 mV low and the mesh part that much high. VSS, at 3.99 mV, is
therefore likely over its share as well. The script fails when this median is
more than 1 mV off, when a file is missing or a line unread, on a limit miss
and on a share miss. The planted macro pin in
tests/cases/ir_macro_pin_planted.csv, appended to the VDD voltages of this run,
is reported as a limit miss (37.50 mV at 1.25 times).

Not covered: the split of macro pins (only their drop is judged), IOVDD and
IOVSS, which the sign-off leaves out, and the pads' own current. No sign-off
run after a grid change exists.

Straps at the north and south pads
----------------------------------

The pads-and-ring part of VDD was over its 4 mV share because the core's
rings met the pad ring only on the west and east sides: pdngen joins a ring to
a pad with a strap on the ring side's own layer, and on the north and south
sides that strap would have crossed the other supply's TopMetal1 rail in the
pad. Commit 1fe0d62 adds, after pdngen, one VSS strap on TopMetal1 and one VDD
strap on TopMetal2, each 4 um wide, at every north and south pad
(flow/pad_straps.tcl): 52 straps, with TopVia2 arrays where a strap meets a
rail of its own net on the other layer, and none on the VDD pads, whose own
cuts join their rails.

The trial added the straps to the final database of the four-thread trial in
runs/closure.rst and ran sign-off's grid, power and ir checks on it, then this
record's script. The kit's DRC deck, tables topmetal1, topvia2, topmetal2 and
offgrid, ran on clips of the streamed layout along the north and south pad
rows, with and without the straps: both gave the same markers, a TopMetal1
width marker where the clip cuts the ring and twelve off-grid Metal1 pin
markers inside kit cells. The whole-chip DRC, density and LVS were not run on
the trial.

.. list-table:: Trial of flow/pad_straps.tcl, at the virus's power
   :header-rows: 1

   * - Figure
     - Without straps (make signoff, 573b3be)
     - With straps (trial)
   * - sign-off ir, VDD
     - 0.78% (9.32 mV)
     - 0.47% (5.66 mV)
   * - sign-off ir, VSS
     - 0.66% (7.97 mV)
     - 0.51% (6.10 mV)
   * - VDD pads and ring, against 4 mV
     - 4.71 mV
     - 2.14 mV
   * - VSS pads and ring, against 4 mV
     - 3.99 mV
     - 2.54 mV
   * - VDD current into the core's ring, west, east, south, north
     - 28.8, 22.8, 0.0, 0.0 mA
     - 14.0, 9.8, 14.2, 14.0 mA
   * - tiles over a share
     - 0
     - 0

make signoff on 1fe0d62, the first run with the straps, gave sign-off IR drops
of 5.66 mV (VDD) and 6.26 mV (VSS), and scripts/ir_report.py passed in it: the
pads-and-ring parts were 2.15 and 2.58 mV, the largest mesh parts 3.04 and
3.32 mV, the largest via stacks and Metal1 parts 1.07 and 0.95 mV, and no
50 um tile was over a share. At 1.25 times the virus's power the worst cell
pins were 7.07 and 7.82 mV, against 24 mV. Beside the keep-out the worst cell
pins were 3.73 mV (VDD) and 3.83 mV (VSS).

make signoff on f0ebd65, with the virus workload of 93eb6a8 (65.93 mW against
63.77 mW) and the routed repair's buffer-chain removal, gave 5.80 mV (VDD,
0.48%) and 6.44 mV (VSS, 0.54%), and scripts/ir_report.py passed: pads and ring
2.21 and 2.67 mV, the largest mesh parts 3.12 and 3.42 mV, the largest via
stacks and Metal1 parts 1.16 and 0.95 mV, no 50 um tile over a share, and at
1.25 times the virus's power 7.25 and 8.05 mV at the worst cell pins, against
24 mV. The worst macro pins were 3.85 mV (VDD, u_snap_ram3 VDDARRAY!) and
4.12 mV (VSS, u_snap_ram3). Beside the keep-out the worst cell pins were
3.80 mV (VDD) and 3.91 mV (VSS). runs/ir_map.png, runs/ir_vdd.png and
runs/ir_vss.png were drawn from that run for release 1.0.

make signoff on 6caba86 (release 1.1, egy in the 250 um energy channel, the
lane bank 170 um further north, the virus window exactly 40,000 cycles, 66.28
mW) gave 6.12 mV (VDD, 0.51%) and 6.87 mV (VSS, 0.57%), and
scripts/ir_report.py passed: pads and ring 2.12 and 2.66 mV, the largest mesh
parts 2.82 and 3.16 mV, the largest via stacks and Metal1 parts 1.90 and
2.66 mV, no 50 um tile over a share, and at 1.25 times the virus's power 7.65
and 8.59 mV at the worst cell pins, against 24 mV. The worst cell pins of both
rails are clock repeaters near (1,850, 1,010) um, north of the upper energy
macro, where the via stacks and Metal1 part is largest. The worst macro pins
are at u_egy_ram1, 4.15 mV (VDD, VDDARRAY!) and 4.11 mV (VSS). Beside the
keep-out the worst cell pins were 3.57 mV (VDD) and 3.72 mV (VSS).
runs/ir_map.png, runs/ir_vdd.png and runs/ir_vss.png are now from this run.
The grid stays as drawn.
