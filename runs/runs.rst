Runs
====

Each row is one run of the flow. Slack is at slow_1p08V_125C in func mode
with 5% derate and 0.25 ns (setup) and 0.05 ns (hold) uncertainty, on
placement wire estimates with ideal clocks until the clock tree exists.
Utilization is standard cells and macros over the core less the keep-out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - trial placement
     - 4ec0fa8
     - detailed placement
     - -1.62
     - -112.89
     - -0.34
     - not routed
     - not routed
     - 817,716
     - 58.2% (core 1,600 um)
   * - placed timing closed
     - da81878
     - detailed placement
     - 0.00 (worst +0.08)
     - 0.00
     - -0.24
     - not routed
     - not routed
     - 848,315
     - 59.4% (core 1,600 um)
   * - placement at 53%, clean checkout
     - acc30f7
     - detailed placement
     - 0.00 (worst +0.05)
     - 0.00
     - -0.16
     - not routed
     - not routed
     - 846,831
     - 53.0% (core 1,690 um)
   * - scan and clock tree
     - f973047
     - clock tree, repaired
     - +0.030 (estimated wires)
     - 0.00
     - +0.050 at fast
     - not routed
     - not routed
     - 883,223
     - 54.3% (core 1,690 um)
   * - first global route
     - f973047 and the routing stages in progress
     - global route, after timing repair
     - not read
     - not read
     - not read
     - congestion (GRT-0116)
     - not routed
     - not read
     - 54.3% (core 1,690 um)
   * - first routed chip, full sign-off
     - f973047 with the global route of f4dc0c7
     - GDS with seal ring and fill
     - -0.072 (sign-off)
     - -0.12
     - -0.353 at fast (sign-off)
     - 0
     - 8 (M2Fil.h, M3Fil.h)
     - 888,441
     - 54.5% (core 1,690 um)
   * - make signoff, clean checkout
     - d7047c9
     - GDS with seal ring and fill; sign-off killed in DRC
     - -0.052 (sign-off)
     - -0.05
     - met (sign-off)
     - 0
     - not judged (off-grid fill)
     - not read
     - not read
   * - make signoff, clean checkout, 12 threads
     - 9727876
     - GDS with seal ring and fill; whole sign-off (SIGNOFF FAIL)
     - +0.080 (sign-off, every mode and corner)
     - 0.00
     - +0.069 (sign-off, every mode and corner)
     - 0
     - 0 (604 Pad.fR markers, a recommended rule, inside the I/O cells, not counted)
     - 892,510 (sign-off)
     - 54.6% (core 1,690 um)
   * - make signoff, clean checkout, 12 threads
     - 573b3be
     - GDS with seal ring and fill; whole sign-off (SIGNOFF FAIL)
     - +0.274 (sign-off, every mode and corner)
     - 0.00
     - +0.062 (sign-off, every mode and corner)
     - 0
     - 0 (604 Pad.fR markers, a recommended rule, inside the I/O cells, not counted)
     - 890,996 (sign-off)
     - 54.6% (core 1,690 um)
   * - SRAM output buffers, trial, 4 threads
     - 5f17cdf, then 3101d04 from the routed repair
     - GDS with seal ring and fill; sign-off without DRC, LVS and the bench
     - +0.170 (sign-off)
     - 0.00
     - +0.068 (sign-off)
     - 0
     - not run
     - 892,180 (sign-off, before 3101d04)
     - 54.6% (core 1,690 um)
   * - make signoff, clean checkout, 12 threads
     - 1fe0d62
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS)
     - +0.170 (sign-off, every mode and corner)
     - 0.00
     - +0.068 (sign-off, every mode and corner)
     - 0
     - 0 (604 Pad.fR markers, a recommended rule, inside the I/O cells, not counted)
     - 892,369 (sign-off)
     - 54.6% (core 1,690 um)
   * - make signoff, clean checkout, 12 threads
     - f0ebd65
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS)
     - +0.296 (sign-off, every mode and corner)
     - 0.00
     - +0.067 (sign-off, every mode and corner)
     - 0
     - 0 (604 Pad.fR markers, a recommended rule, inside the I/O cells, not counted)
     - 892,135 (sign-off)
     - 54.6% (core 1,690 um)
   * - energy corner trials, 4 and 8 threads
     - before 33e88b1
     - global placement, one to global route
     - -5.16 to +0.29 (placement)
     - -1,967 to 0.00 (placement)
     - not timed
     - 0 (one trial)
     - not routed
     - not read
     - 53.3% (placement)
   * - make signoff, clean checkout, 12 threads
     - 68d43b2 (250 um energy channel)
     - GDS with seal ring and fill; whole sign-off (SIGNOFF FAIL, electrical)
     - +0.503 (sign-off)
     - 0.00
     - +0.068 (sign-off)
     - 0
     - 0 (604 Pad.fR markers, a recommended rule, inside the I/O cells, not counted)
     - 895,107 (sign-off)
     - 54.8% (core 1,690 um)
   * - make signoff, clean checkout, 12 threads
     - 6caba86
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS)
     - +0.503 (sign-off, every mode and corner)
     - 0.00
     - +0.068 (sign-off, every mode and corner)
     - 0
     - 0 (604 Pad.fR markers, a recommended rule, inside the I/O cells, not counted)
     - 895,165 (sign-off)
     - 54.8% (core 1,690 um)
   * - make signoff, clean checkout, 12 threads: release 1.1
     - 0fd820b
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS)
     - +0.503 (sign-off, every mode and corner)
     - 0.00
     - +0.068 (sign-off, every mode and corner)
     - 0
     - 0 (604 Pad.fR markers, a recommended rule, inside the I/O cells, not counted)
     - 895,165 (sign-off)
     - 54.8% (core 1,690 um)
   * - same run: holdover ECO of release 1.2 on it
     - 0fd820b
     - 7 gates on the final database, ECO route, GDS with seal ring and fill; whole sign-off (SIGNOFF PASS)
     - +0.502 (sign-off, every mode and corner)
     - 0.00
     - +0.068 (sign-off, every mode and corner)
     - 0
     - 0 (604 Pad.fR markers, a recommended rule, inside the I/O cells, not counted)
     - 895,232 (sign-off)
     - 54.8% (core 1,690 um)
   * - revision 0x02, first layout
     - 2cfd8b5
     - global route: stopped on congestion (GRT-0116) after 433 repair buffers
     - -0.143 after the tree's repair (fe_interp position)
     - -12.3
     - +0.050 at fast
     - GRT-0116
     - not routed
     - not read
     - not read
   * - revision 0x02, position path and code NCO rate shortened
     - b072d7a
     - GDS; setup missed on the kit's views (-0.907 ring address to reg_rdata), energy SRAM clock leads 0.539 and 0.558 ns
     - -0.907 (flow's extraction, kit's views)
     - -2.699
     - +0.048 at fast
     - 0
     - 0 after route_eco
     - not read
     - not read
   * - revision 0x02, last ECO stage
     - 84a8518
     - GDS, final checks passed; floorplan check at placement 909 of 910 energy cells in the channel
     - +0.187 (flow's extraction, kit's views)
     - 0.00
     - +0.034 at fast
     - 0
     - 0 after final_eco
     - not read
     - not read
   * - revision 0x02, energy fence 20 um inside the channel
     - d95c3ff
     - GDS, SIGNOFF FAIL (electrical and clocks, two slews)
     - +0.064 (flow's extraction, kit's views)
     - 0.00
     - +0.037 at fast
     - 0
     - 0 after final_eco
     - not read
     - not read
   * - revision 0x02, last ECO stage mends slow macro and clock pins (release 1.3)
     - 1b8dc3f
     - GDS, SIGNOFF PASS (sign-off setup +0.035, hold +0.055)
     - -0.034 (flow's extraction, kit's views)
     - -0.034
     - +0.036 at fast
     - 0
     - 0 after final_eco
     - 911,778 (sign-off's figure)
     - not read
   * - revision 0x02, antenna diodes at the SRAM pins
     - 9c6581b
     - GDS, SIGNOFF PASS (sign-off setup +0.328, hold +0.045), no gate net over the antenna limit on the GDS
     - +0.165 (flow's extraction, kit's views)
     - 0.00
     - +0.027 at fast
     - 0
     - 0 after final_eco
     - 923,448 (sign-off's figure)
     - not read

Records
-------

- `First synthesis and LANES <first_synthesis.rst>`_
- `Timing at placement <placement_timing.rst>`_
- `Scan and clock tree <clock_tree.rst>`_
- `Routing and the first full sign-off <routing.rst>`_
- `Closure after the first full sign-off <closure.rst>`_
- `Static IR drop at the virus load <ir.rst>`_
- `Power virus activity <virus.rst>`_
- `Releases <release.rst>`_
- `Release 1.1: the energy corner <energy_corner.rst>`_
- `Release 1.2: frequency-loop holdover ECO <eco_holdover.rst>`_
- `Revision 0x02: repairs and their layout <repairs.rst>`_
- `Antennas at the SRAM pins <antenna.rst>`_
