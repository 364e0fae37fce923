Antennas at the SRAM pins
=========================

The SRAMs' LEF views carry antenna data for their pins, but only part of it.
A_ADDR[5] of the energy macro, for example, gives a gate area of 0.20 um2,
13.9 um2 of Metal2 and a ratio of its own of 70 on Metal2, and nothing of the
macro's wire on the other layers. The routers' antenna check and sign-off's
`antenna` check read these views. Read from the GDS, with the metal and gates
inside the macros, release 1.3's final layout (fc53c57) has one gate net over
the technology's cumulative ratio of 200: u_core.u_egy_ram0.u_macro/A_ADDR[5]
(net net13645), 228 on Metal4. That figure comes from a check of that GDS with
the stricter antenna deck described below; this record did not repeat it,
since release 1.3's build was not kept.

The kit's own antenna deck passes most such nets, because it counts a diode,
or a driver's diffusion, anywhere on the net, whatever metal joins it. The
stricter copy counts it for a layer only once the metal up to that layer
joins it to the gate, which is how the charge is collected during
processing. A repair by the router's diodes alone does not hold either, since
each new route moves the faults to other nets and the macro's own wire takes
up to 41% of the limit.

Fix
---

flow/macro_diodes.tcl gives every SRAM input an sg13g2_antennanp of its own,
and every gate that an SRAM output drives. Each diode is named after its pin.
The global route stage places them before routing, legalized with every other
cell held, and again after its repair for the pins that the repair put on new
nets. The routed repair and the last ECO stage do the same after their own
buffering. The rows end at each macro's 20 um halo, so no diode sits nearer to
its pin than that. Distances below are from the pin to the diode's pin,
Manhattan:

.. list-table:: Diodes by stage, make signoff on 9c6581b
   :header-rows: 1

   * - Stage
     - Diodes added
     - Pins and loads with a diode
     - Median, 90%, farthest (um)
   * - global route
     - 1,555 before routing, 81 after the repair
     - 1,550 of 1,550
     - 30.8, 65.6, 96.8
   * - routed repair
     - 210 (72 buffers beside macro pins)
     - 1,544 of 1,544
     - 31.9, 68.9, 96.8
   * - last ECO
     - 34 (10 buffers beside macro pins)
     - 1,544 of 1,544
     - 32.2, 69.7, 96.8

The final netlist holds 2,069 diodes: 1,880 of the SRAMs' (336 of them stay
on the driver side of a buffer that a repair placed later) and 189 from the
routers' antenna repair.

Check
-----

scripts/antenna_gds.py writes the stricter deck from the kit's antenna.drc at
run time, runs it on the final GDS and fails on every gate net that it marks,
naming the placed cell around the gate from the final DEF. It also fails if
the kit's deck no longer has the lines that it changes, if KLayout stops
before the last rule, or if the report has no cumulative metal rule. make
signoff runs it (`make -C flow antenna-gds`) and its planted fault
(`antenna-gds-broken`): tests/cases/antenna_planted.py draws three inverters,
each under 240 um2 of Metal4, one with no diode, one with a diode that only
Metal5 joins and one with a diode joined on Metal2. The check must name
exactly the first two, both at 996 from Metal4 on, and it does. The kit's deck
passes the second as well.

Results
-------

`make -C flow cts THREADS=12` built the stages up to the clock tree from an
empty build folder, with the inputs of 9c6581b, and the steps of
`make signoff THREADS=12` then ran from the recipe's own commands in two
lanes, the layout from global route on and the RTL runs, with the GDS
antenna check (two threads, 21:13 to 21:45) beside the sign-off step.
The first attempt stopped at the routed repair, whose SPEF reader rejected a
diode named after a flop with escaped characters; the names now keep letters,
digits and underscores only, and the layout lane ran again from global route.
The check's report on the final GDS:

.. code-block:: text

   antenna_gds: 0 gate nets marked in /work/main/build/flow/final.gds
   ANTENNA PASS

and on its planted layout (antenna_gds_broken):

.. code-block:: text

   FAIL antenna: gate at (0.65, 0.59), cells not named: 996.0 from Metal4 on (limit 200), 2 gates, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   FAIL antenna: gate at (40.65, 0.59), cells not named: 996.0 from Metal4 on (limit 200), 2 gates, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   ANTENNA FAIL

.. list-table:: Release 1.3 and the layout with the diodes
   :header-rows: 1

   * - Figure
     - 1b8dc3f (release 1.3)
     - 9c6581b
   * - gate nets over 200 on the GDS, stricter deck
     - 1 (A_ADDR[5] of u_egy_ram0, 228 on Metal4; not repeated here)
     - 0
   * - sign-off's `antenna` check
     - 1 of 1
     - 1 of 1
   * - diodes in the final netlist
     - not counted
     - 2,069
   * - sign-off setup, slow
     - +0.035 ns (A_MEN of u_egy_ram0)
     - +0.328 ns (u_collar_egy1.expect_data[1] to u_collar_egy1.fail)
   * - sign-off hold, fast
     - +0.055 ns
     - +0.045 ns
   * - setup and hold on the PDK's views, the flow's extraction
     - -0.034 ns and +0.036 ns
     - +0.165 ns and +0.027 ns
   * - cell area, sign-off's figure
     - 911,778 um2
     - 923,448 um2
   * - power at the virus load, typ
     - 70.07 mW
     - 70.17 mW
   * - IR drop, VDD and VSS
     - 0.67% and 0.80%
     - 0.68% and 0.80%
   * - SRAM clock lead at slow
     - 0.685 to 0.950 ns
     - 0.673 to 0.954 ns
   * - DRC and LVS
     - clean
     - clean

The sign-off step ended:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 90 s
   PASS  slack        78 of 78 items passed, 292 s
   PASS  lvs          26 of 26 items passed, 2161 s
   PASS  drc          3 of 3 items passed, 5143 s
   SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other step of make signoff passed too (build/signoff.txt).

Not checked
-----------

The pads' LEF views carry no antenna data either. Their core-side pins lie
170 um outside the rows, so they get no diode, and their nets rest on the GDS
check alone. The kit's own antenna deck was not run on this layout apart from
the stricter copy.
