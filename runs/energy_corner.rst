Release 1.1: the energy corner
==============================

In release 1.0 the channel between the energy macros was 80 um, 40 um of rows
between the halos, and could not hold egy. The placer put egy north of the
upper macro, while both macros' pins face the channel, so every read-data and
write-data net ran round the upper macro. 128 buffers fixed beside the SRAM
outputs and the repairs' buffers carried those nets, and the accumulate, from
egy's read registers through the adder and saturation to A_DIN, was the chip's
worst setup path at sign-off (+0.296 ns).

Release 1.1 is a new layout of the same RTL and the same synthesized netlist.
The channel is 250 um, sized from the placed area of egy and the two energy
collars in the final netlist of release 1.0 (105,273 um2 at 65% over the
macros' 784.48 um, plus the halos, in the specification's Floorplan section).
The macros keep their places against the south and east edges and their
orientations, the lane bank starts 170 um further north, and the die, core,
pads, grid, clocks and scan chains are unchanged.

Placement
---------

The energy logic is named by flow/energy_cells.tcl: the flops of egy and the
energy collars, since only flops keep their module's name after synthesis, and
every other cell whose outputs reach only them through logic. Global placement
fences these cells into the channel's rows (flow/global_place.tcl). The fence
is removed before legalization, because the legalizer keeps every cell that is
not in its group out of a fence, the repair and clock buffers of the energy
logic too, and 103 of them then found no site.

Two tool problems had to be worked around. The placer counts the dummies of
core area without rows, the 300 x 300 um keep-out, as fixed area inside the
fence as well, so the fence read 165% full (GPL-0301). The keep-out therefore
gets rows and fixed fill cells for global placement alone, and its placement
blockage comes back after it. The placer's timing-driven repair adds buffers
that join no group, and those on the energy logic's nets stood in a column at
the channel's west mouth. They are moved to the middle of their nets' other
pins inside the fence.

The trials below were run to global placement or global route with the same
netlist (four or eight threads), and only the last is in the flow.

.. list-table:: Trials of the energy corner, slack at slow in func mode
   :header-rows: 1

   * - Trial
     - Placement WNS (ns)
     - Energy cells in the channel
     - Accumulate at placement (ns)
     - Outcome
   * - 252 um channel, no fence
     - +0.29
     - 3,698 of 6,019 (38.5% local density)
     - +2.150
     - rejected: a third of the energy logic outside the channel
   * - fence, the placer's buffers left where it put them
     - -0.81 (egy's word_line[0] to the sorter, through four buf_1 at the
       channel's mouth)
     - 5,669 of 6,116, 413 buffers at the mouth
     - +0.908
     - global route stopped, the buffers moved in the next trial
   * - fence, the placer's repair not kept (-keep_resize_below_overflow 0)
     - -5.16 (high-fanout nets elsewhere unbuffered, TNS -1,967)
     - 6,189 of 6,208
     - +0.451
     - rejected
   * - fence, buffers moved into it, 252 um channel
     - -0.20
     - 6,097 of 6,110 (62.8%), one egy register legalized 7 um out of the
       west end
     - +1.485
     - global route without overflow; the fence now starts 10 um inside the
       west end
   * - fence 10 um inside the west end, 250 um channel (the flow)
     - -0.23
     - 6,079 of 6,081 (62.6%), all 910 registers of egy and the collars
     - +1.797
     - global route without overflow, setup -0.827 ns before its repair and
       -0.023 ns after

SRAM output buffers
-------------------

The fixed buffers beside the SRAM data outputs (flow/sram_buffers.tcl) now
stand only at the snapshot macros. At the energy macros a buffer stands where a
repair found the load too large:

- 33 outputs keep a buffer of repair_design's long-wire repair (named wire*),
  placed before the tree. Their read registers stand hundreds of microns along
  the channel from the pin, for example A_DOUT[7] of u_egy_ram1 at x = 1,345 um
  and its register read_data[7] at x = 1,861 um, so the net is buffered on its
  way.
- 5 outputs get a buffer from the routed repair (load_buffer*), since their
  extracted load was over or within 15% of the 64 fF limit of the SRAM's slow
  view.
- The other 90 outputs drive their readers directly.

The first make signoff of the new corner, on 68d43b2, buffered only the one
output over 64 fF (A_DOUT[1] of u_egy_ram1, 71.4 fF); the reroute after that
repair took A_DOUT[3] from under the limit to 69.3 fF, and sign-off's
electrical check failed on it (69.17 fF in every mode at slow; every other
check of that run passed). The routed repair's near-limit rule, which buffered
standard cells within 15% of their limit, now reads the SRAMs' slow views too
(6caba86): four more outputs were buffered (56.2 to 63.6 fF), and the worst
SRAM data output after the final extraction is 54.50 fF.

Before and after
----------------

Release 1.0 is make signoff on f0ebd65 and release 1.1 make signoff on
6caba86, both with twelve threads from a clean checkout. The energy figures
come from scripts/energy_corner.py on each run's databases (`make
energy-corner` runs it at the three stages), the rest from scripts/
release_compare.py on each run's sign-off report and hand-off read-back. The
channel is the area between the energy macros' faces, east of their west edge.
A read-data net counts with the nets of the buffers between the SRAM output
and its readers, and a write-data net, which both macros share, with those
between the logic and the pins; lengths are half perimeters at placement and
global route and routed lengths on the final layout.

.. list-table:: Energy corner, slack at slow in func mode
   :header-rows: 1

   * - Figure
     - Release 1.0 (f0ebd65)
     - Release 1.1 (6caba86)
   * - channel between the energy macros
     - 80 um, 29,665 um2 of rows
     - 250 um, 163,160 um2 of rows
   * - energy cells in the channel, placement
     - 759 of 6,080
     - 6,079 of 6,081 (all 910 registers)
   * - energy cells in the channel, final
     - 827 of 6,216
     - 6,142 of 6,147 (all 910 registers)
   * - local density in the channel, placement / global route / final
     - 50.7% / 54.0% / 57.2%
     - 62.6% / 65.7% / 66.0%
   * - global route overflow
     - 0
     - 0
   * - accumulate (read registers to A_DIN), placement estimate
     - +1.475 ns
     - +1.797 ns
   * - accumulate, global route estimate after its repair
     - +0.001 ns
     - +0.786 ns
   * - accumulate, the flow's final extraction on the PDK's Liberty views
     - +0.076 ns
     - +0.948 ns
   * - worst path into the energy macros' A_DIN at sign-off
     - +0.296 ns, read_data[64] to A_DIN[15] (the accumulate)
     - +0.666 ns, word_line[0] to A_DIN[14]; no A_DIN pin has its worst
       path from the read registers
   * - read-data nets, routed, in all / longest
     - 38,745 um / 1,606 um
     - 24,067 um / 642 um
   * - write-data nets, routed, in all / longest
     - 64,697 um / 2,504 um (65 nets)
     - 30,477 um / 786 um (69 nets)
   * - buffers at the energy macros' read-data outputs
     - 128, fixed beside every output
     - 38 (33 long-wire repairs, 5 routed-load repairs)
   * - cells whose outputs drive nothing
     - 0
     - 0

`make energy-corner` in a clone of e2849f9 with the build of the 6caba86 run
printed for the final layout:

.. code-block:: text

   final channel 1255.20 542.88 2040.00 792.88 um, 250.00 um high
   energy logic: 6147 cells (910 flops), 103060 um2, 6142 inside the channel, 5 outside
   channel rows 163160 um2, cells 107670 um2, local density 66.0%
   read data: 128 nets, routed length 24067 um in all, longest 642 um (at u_core.u_egy_ram1.u_macro/A_DOUT[7]), 38 nets with 44 buffers on the way
   write data: 69 nets, routed length 30477 um in all, longest 786 um (at u_core.u_egy_ram0.u_macro/A_DIN[6]), 66 nets with 67 buffers on the way
   buffers at the read-data outputs: load_buffer 5, wire 33
   cells whose outputs drive nothing: 0 []
   accumulate, from the read registers: setup slack +0.948 ns at slow, the flow's final extraction, PDK Liberty, u_core.u_egy.read_data[80]$_DFF_PN0_/Q to u_core.u_egy_ram0.u_macro/A_DIN[19]
   write data at sign-off, worst path from other: setup slack +0.666 ns at slow_1p08V_125C, u_core.u_egy.word_line[0]$_DFF_PN0_/Q to u_core.u_egy_ram0.u_macro/A_DIN[14]

The 1.0 column came from the same script on the databases of the f0ebd65 run.
The count of cells whose outputs drive nothing read 1 on a copy of the final
database of f0ebd65 with the spare inverter of tests/cases/spare_cell_planted.py.

The accumulate gained at every stage after placement: by 0.785 ns at global
route and 0.872 ns on the flow's final extraction, since its nets no longer run
round the upper macro. Sign-off's report gives each endpoint's worst path
only, so the accumulate's own sign-off slack in release 1.1 is known only to
be above +0.666 ns. At placement its estimate was already good in release 1.0
(+1.475 ns), because the placement estimate does not see the macro that the
routes had to pass. The write-data paths from word_line[0], the register that
selects the word in the energy line, now bind the energy corner: word_line[0]
fans out across the 784 um of the channel, to the write-data muxes and the
sorter, and the chip's worst setup path (+0.503 ns) runs from it to the
sorter. Wire length grew by 28,438 um (2,851,703 against 2,823,265 um) and
cell area by 3,030 um2; the lane bank moved north by 170 um, and the write data
now span the 250 um channel. Which of the changes makes up the added wire was
not measured.

The sign-off figures of both runs (scripts/release_compare.py):

.. list-table:: Sign-off, slack at each mode and corner, setup / hold
   :header-rows: 1

   * - Figure
     - Release 1.0 (f0ebd65)
     - Release 1.1 (6caba86)
   * - verdict
     - PASS
     - PASS
   * - setup and hold, func, slow_1p08V_125C (ns)
     - 0.296 / 0.202
     - 0.503 / 0.069
   * - setup and hold, func, typ_1p20V_25C (ns)
     - 3.299 / 0.136
     - 3.501 / 0.145
   * - setup and hold, func, fast_1p32V_m40C (ns)
     - 4.604 / 0.067
     - 4.573 / 0.070
   * - setup and hold, bist, slow_1p08V_125C (ns)
     - 0.296 / 0.202
     - 0.503 / 0.069
   * - setup and hold, bist, typ_1p20V_25C (ns)
     - 3.299 / 0.136
     - 3.501 / 0.145
   * - setup and hold, bist, fast_1p32V_m40C (ns)
     - 4.604 / 0.067
     - 4.573 / 0.070
   * - setup and hold, shift, slow_1p08V_125C (ns)
     - 1.345 / 0.175
     - 1.675 / 0.180
   * - setup and hold, shift, typ_1p20V_25C (ns)
     - 5.253 / 0.136
     - 5.576 / 0.145
   * - setup and hold, shift, fast_1p32V_m40C (ns)
     - 7.280 / 0.067
     - 7.566 / 0.068
   * - setup and hold, capture, slow_1p08V_125C (ns)
     - 1.345 / 0.175
     - 1.675 / 0.180
   * - setup and hold, capture, typ_1p20V_25C (ns)
     - 5.253 / 0.136
     - 5.576 / 0.145
   * - setup and hold, capture, fast_1p32V_m40C (ns)
     - 7.280 / 0.067
     - 7.566 / 0.068
   * - hand-off read-back, func setup at slow on the PDK's views (ns)
     - 0.076
     - 0.254
   * - placed cells
     - 53,578
     - 54,082
   * - cell area (um2)
     - 892,135
     - 895,165
   * - wire length (um)
     - 2,823,265
     - 2,851,703
   * - power at the virus load (mW)
     - 65.933
     - 66.283
   * - IR drop VDD (mV)
     - 5.800
     - 6.120
   * - IR drop VSS (mV)
     - 6.440
     - 6.870

Setup and hold stay positive in every mode and corner. Setup at slow gained
0.207 ns in func and bist and 0.330 ns in shift and capture; hold at fast in
func and bist is +0.070 against +0.067 ns, and hold at slow fell from +0.202 to
+0.069 ns but stays met. Power at the virus load rose by 0.35 mW, with the
window now exactly 40,000 cycles (aeef3ec) against 39,995.5 in release 1.0,
and IR drop by 0.32 mV on VDD and 0.43 mV on VSS, still within each part's
share (runs/ir.rst).

Pictures
--------

.. image:: placed_energy.png

The energy corner placed (runs/placed_energy.png, make signoff on 6caba86):
the lower macro against the south edge, the upper macro above it, and egy and
the collars in the channel between them, densest along the macros' faces.

.. image:: routed_energy.png

The same corner routed, fill not drawn (runs/routed_energy.png): Metal5 (red)
carries most of the channel's horizontal wiring, and over the macros the red
bars are the Metal5 supply stripes.

What was not checked
--------------------

- The accumulate's own slack at sign-off in release 1.1, since sign-off
  reports each endpoint's worst path only; the flow's final extraction on the
  PDK's views gives +0.948 ns.
- The share of the added wire that each change makes up.
- Attempts other than those in the trials table; the fence, the keep-out
  rows and the buffer move were each justified by the failure before them,
  and no setting was swept.
