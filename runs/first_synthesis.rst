First synthesis and LANES
=========================

The first full synthesis of the whole chip at LANES = 24 (commit 4ec0fa8,
flow/synth.tcl, Yosys with read_slang and ABC at the slow corner) gave 42,414
logic cells, counting cells without buffers, ties, pads and macros, and 6,438
flops. After the timing changes of commit da81878, `signoff run --only size`
gives logic_cells = 44,543 and registers = 7,022 (synth_cells = 95,149, most
of the difference being ABC's buffers, which the floorplan stage removes).

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells (unit synthesis, typical mapping)
   * - srch, 24 lanes
     - 10,603 (403 a lane)
   * - three fingers
     - 10,402
   * - egy
     - 3,899
   * - fe_interp
     - 2,719
   * - fll
     - 1,857
   * - regs
     - 1,596
   * - fe_derot
     - 1,414

The requirements ask for about 33,000 cells and allow 24 to 32 lanes. With 24
lanes the chip is already 9,400 to 11,500 cells over 33,000, so each added
group of four lanes (about 1,600 cells) would move it further away. LANES
therefore stays 24, a window takes 171 passes, and the planned size is
corrected to about 44,500 logic cells. The locked bar of 66,000 cells still
holds with margin.

The budget of the plan underestimated the fingers (6,000 planned, 10,400
built, because each finger carries its own PN generator and the exact 32-bit
loop arithmetic) and the lanes (8,400 planned, 10,600 built).
