PSYNC integration notes
=======================

PSYNC is the pilot PN synchronizer of a CDMA repeater, a 2,390 um square die
in IHP SG13G2 with a 48-pad ring. It takes 8-bit I/Q from the repeater's ADC,
is configured and read over a serial register ring, and steers the board's
reference oscillator through a three-wire serial DAC. These notes give what a
board or test engineer needs at the pads. The behaviour behind the ports and
registers is in the PSYNC specification and the PSYNC interface document,
and the pad coordinates are in the PSYNC pinout.

Pads and bonding
----------------

Every pad cell has a 70 um bond pad in front of it, between the pad and the
seal ring, and the package connects there. Bond pad centres lie 105 um from
the die edge. The PSYNC pinout numbers the pads anticlockwise from the
southwest corner and gives each pad and bond pad centre, as the final
database holds them.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
     - Count
   * - south, west to east
     - tst_si[0] to tst_si[3], tst_se, ring_clk, ring_di, ring_fi, ring_do,
       ring_fo, tst_mode, tst_bist, VDD, VSS, tst_so[0] to tst_so[3]
     - 18
   * - east, south to north
     - VDD, VSS, sts[0] to sts[3], dac_csn, dac_sdo, dac_sclk, IOVDD, IOVSS
     - 11
   * - north, west to east
     - VDD, VSS, IOVDD, core_clk, rst_n, IOVSS, VDD, VSS
     - 8
   * - west, south to north
     - VDD, adc_d[0] to adc_d[3], adc_clk, adc_d[4] to adc_d[7], VSS
     - 11

Inputs use sg13g2_IOPadIn. Outputs use sg13g2_IOPadOut16mA, except ring_do
and ring_fo, which use sg13g2_IOPadOut30mA for the ring's 12 ns
clock-to-output.

Supplies
--------

The core runs from VDD and VSS, the pad ring's drivers and receivers from
IOVDD and IOVSS. The voltages are those of the kit's corners at which the chip
is timed.

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Range timed, slow to fast
     - Pads
   * - VDD
     - 1.2 V
     - 1.08 to 1.32 V
     - five: one west, two north, one east, one south
   * - VSS
     - 0 V
     -
     - five: one west, two north, one east, one south
   * - IOVDD
     - 3.3 V
     - 3.0 to 3.6 V
     - two: one north, one east
   * - IOVSS
     - 0 V
     -
     - two: one north, one east

Each side carries at least one VDD and VSS pair, so the core grid is fed from
all four sides. The south pair stands in front of the energy macros, east of
the ring and test pads.

Power-up and reset
------------------

The board holds rst_n low while the supplies ramp and until the three input
clocks run. rst_n asserts every reset at once, asynchronously, and is released into
each clock domain through a two-flop synchronizer, so each domain leaves reset
two of its own clock edges after rst_n rises. Memory contents are not reset.
After rst_n the registers hold their reset values, the DAC port sends
DAC_INIT (0x8000) once, and the chip forwards ring frames.

.. list-table::
   :header-rows: 1

   * - Reset
     - Applied by
     - Minimum length
     - Clears
   * - rst_n
     - pin, low
     - 1 us, with core_clk, adc_clk and ring_clk running
     - every flop of every domain
   * - ADC reset
     - CTRL.adc_reset = 1
     - 4 adc_clk cycles (407 ns)
     - ADC capture and the sample FIFO
   * - DSP reset
     - CTRL.dsp_reset = 1
     - 2 core_clk cycles
     - the front end, time base, snapshot, search, energy path, fingers,
       frequency loop and sequencer
   * - ring reset
     - ring_fi high
     - 64 ring_clk cycles
     - the ring receiver and its handshake into the core

The 1 us of rst_n covers two edges of the slowest clock (adc_clk, 203 ns) and
the core side of every handshake, with margin for a board supervisor. A ring
write takes one frame (5.6 us), so the two register resets are always longer
than their minimum when set and cleared by two writes. In test mode the reset
synchronizers are bypassed and rst_n clears every flop directly, so rst_n
stays high while the tester clocks the chip.

Clocks
------

The three input clocks are mutually asynchronous. Timing assumes a 1 ns
transition at every input pad, and 0.25 ns of setup and 0.05 ns of hold
uncertainty on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Source and use
   * - core_clk
     - north
     - 117.9648 MHz (8.477 ns), 96 times the chip rate
     - from the board; all signal processing, memories, registers and the
       DAC port
   * - adc_clk
     - west
     - 9.8304 MHz (101.725 ns)
     - forwarded by the ADC with its data; ADC capture
   * - ring_clk
     - south
     - 10 MHz in func and bist, 25 MHz in shift and capture
     - ring clock, shared with the other chips on the ring; the tester's clock
       for every flop in test mode
   * - dac_sclk
     - east, output
     - 9.8304 MHz, core_clk divided by 12
     - forwarded to the DAC

Modes
-----

The mode is set by three static pins, which the board ties for functional
use: tst_mode, tst_se and tst_bist low. tst_si[3:0] are read only in shift
mode and are driven or tied on the board.

.. list-table::
   :header-rows: 1

   * - Mode
     - tst_mode
     - tst_se
     - tst_bist
     - Clocks
     - Use
   * - func
     - 0
     - 0
     - 0
     - core_clk, adc_clk, ring_clk
     - normal operation
   * - bist
     - 0
     - 0
     - 1
     - as func, BIST at core_clk speed
     - March C- test of the six SRAM macros
   * - shift
     - 1
     - 1
     - 0
     - ring_clk pad at 25 MHz on every flop
     - scan shift
   * - capture
     - 1
     - 0
     - 0
     - the same 25 MHz test clock
     - scan capture

With tst_mode high the clock muxes at the roots of the core and ADC trees
select ring_clk, the clock gates are opened by tst_se, and the SRAM enables are
held low, so no test-mode clocking reaches a macro. In capture mode adc_if
takes I on the falling edge of the test clock and Q on the next rising edge.
In the test modes the tester changes adc_d only 2 to 12 ns after the rising
edge of the test clock, so I and Q of a pair are equal. tst_se changes in the
same window, after the last shift edge and after the capture edge.

Port timing
-----------

Pads are timed from the clock pad, as the board sees them, so the clock tree's
latency is part of every budget. For an input the table gives the time after
the clock edge by which the board's data settle and the time for which they
hold. For an output it gives the window after the clock edge in which the chip
changes the pad.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock and edge
     - Budget at the pads
   * - adc_d[7:0]
     - func, bist
     - adc_clk, both edges
     - settle within 20 ns, hold 2 ns (I after the rising, Q after the
       falling edge)
   * - ring_di, ring_fi, tst_si[3:0]
     - every mode
     - ring_clk, rising
     - settle within 12 ns, hold 2 ns
   * - tst_se
     - shift, capture
     - ring_clk, rising
     - settle within 12 ns, hold 2 ns
   * - adc_d[7:0]
     - shift, capture
     - ring_clk, rising only
     - settle within 12 ns, hold 2 ns (I and Q of a pair are equal)
   * - ring_do, ring_fo, tst_so[3:0]
     - every mode
     - ring_clk, rising
     - changes 2 to 12 ns after the edge
   * - dac_sdo, dac_csn
     - every mode
     - dac_sclk pad, rising
     - stable 20 ns before and after each rising edge
   * - sts[3:0]
     - every mode
     - none
     - quasi-static, at the pads within 20 ns of their registers, read at
       least 1 us after a change
   * - rst_n
     - every mode
     - none
     - asynchronous, low for at least 1 us

DAC port
--------

dac_sclk is core_clk divided by 12, high for six core cycles and low for six,
and low after reset. A frame carries the 16-bit DAC word MSB first. dac_csn
falls with the MSB and rises after the 16th rising edge of dac_sclk, and stays
high for at least two dac_sclk periods. dac_sdo and dac_csn change only in the
core cycle in which dac_sclk falls, so the DAC samples on the rising edge,
half a period (50.9 ns) from each change, and the pads keep 20 ns either side
of it. A frame is sent whenever the word changes, and once after rst_n or a
DSP reset. The board must wire the DAC and the oscillator so that a word above
0x8000 lowers the received carrier frequency.

Revisions
---------

ID[15:8] reads the revision. Revision 0x02 is a new layout of the RTL with
the frequency-loop holdover and the repairs below. Pins, pads,
modes and clocks are those of releases 1.0 to 1.2.

- The frequency loop updates FE_NCO_CORR and the DAC word only while finger 0
  is locked, so the DAC port sends no frame while finger 0 has lost its pilot
  and the reference oscillator keeps its disciplined word. A DSP reset still
  loads the DAC word from DAC_INIT; to keep the held word across it, software
  copies DAC_WORD into DAC_INIT first, as the PSYNC interface states in its
  section Frequency loop. Release 1.2 (revision 0x01) added this as an ECO on
  release 1.1's layout; releases 1.0 and 1.1 are revision 0x00.
- TIMING_CORR steers the interpolator, and FNG_RATE the code NCO of fingers 1
  and 2, within -2^26 to +2^26 (one sixteenth of a sample); the registers read
  the unlimited correction. Earlier revisions allowed 2^29 to the interpolator,
  which lost samples near that limit, and no limit to the code NCO, which
  stopped a finger whose rate reached -2^30.
- A dump uses FNG_CFG and FLL_CFG as they are at its strobe, a new N applies
  from the next interval, FNG_PROMPT changes in one cycle, and disabling or
  reassigning finger 0 after a dump's strobe no longer spoils that dump's
  update.
- CMD.bist_start written with CMD.search or CMD.passes runs BIST alone.

Output loads and drive
----------------------

Every output is timed into 10 pF, the board's load. The output pads' Liberty
limits at the slow corner are below that (2.1 pF for the 16 mA pad and 2.6 pF
for the 30 mA pad), but their delay tables reach 15 pF. The sign-off
configuration therefore lists the output pads' board-side pins with that
reason, so that their load is held to the range of their tables instead of the
limit, and their slew is not judged. The rising edges at 10 pF, read from the
kit's Liberty tables with a 0.1 ns edge at the pad's input, are these.

.. list-table::
   :header-rows: 1

   * - Pad
     - Ports
     - Delay at slow, typical, fast (ns)
     - Transition at slow, typical, fast (ns)
   * - sg13g2_IOPadOut16mA
     - dac_sclk, dac_sdo, dac_csn, sts[3:0], tst_so[3:0]
     - 4.27, 2.60, 1.84
     - 3.75, 2.45, 1.73
   * - sg13g2_IOPadOut30mA
     - ring_do, ring_fo
     - 4.11, 2.54, 1.83
     - 2.44, 1.62, 1.18

Scan test
---------

Every flop is a scan flop, stitched into four chains from tst_si[n] to
tst_so[n], 7,022 flops in all. The tester runs at 25 MHz (40 ns) on the
ring_clk pad, with the port budgets of the table above, and drives tst_si and
strobes tst_so against the rising edge. For shift and capture, tst_mode is
high, tst_bist low and rst_n high, and tst_se selects shift (1) or capture
(0). The chains below are those of the scan stage of make signoff on commit
9727876.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Rising edges from tst_si to tst_so
     - Begins and ends on
   * - 0
     - 1,756
     - 2
     - 1,755
     - the nine falling-edge ADC capture flops, then the ADC tree; ring
       registers
   * - 1
     - 1,756
     - 2
     - 1,756
     - ring registers
   * - 2
     - 1,755
     - 2
     - 1,755
     - ring registers
   * - 3
     - 1,755
     - 2
     - 1,755
     - ring registers

Between those ends each chain runs through a strip of core registers from
west to east. A lockup latch (sg13g2_dllrq_1) stands wherever a chain passes
from one clock tree to another, and adds no shift cycle. Chain 0 begins with
falling-edge flops, so a bit reaches tst_so[0] one rising edge earlier than
its length. The order of every chain is handed off with the views, and the
tester loads all chains in 1,756 shift cycles. Outside shift mode tst_so shows
the last flop of each chain and carries no meaning.

Memory BIST
-----------

The BIST runs March C- with solid and checkerboard backgrounds on all six
macros at once at core_clk speed, and overwrites their contents.

1. Tie tst_mode and tst_se low and run core_clk at 117.9648 MHz. In test mode
   the memory enables are held low, so a BIST run there reaches no macro.
2. Set tst_bist high and apply rst_n. The BIST starts once when the
   synchronized tst_bist is first seen high after reset. Over the ring it can
   also be started with CMD.bist_start.
3. sts[3] (busy) is high for exactly 10,252 core cycles (86.9 us), and sts[0]
   (done) rises as it falls.
4. Read sts[1] (pass) and sts[2] (fail). The same bits stand in STATUS
   (bist_busy, bist_done, bist_pass, bist_fail).

In bist mode sts shows BIST status in place of the search status. After a run
every word holds the checkerboard, bit b of address a being 1 when a + b is
odd.

Process-monitor keep-out
------------------------

The 300 x 300 um square at the core's northeast corner, from (1740, 1741.2) to
(2040, 2041.2) um in die coordinates as the floorplan places it, is kept for
the process monitor read at wafer sort. It holds no cell and no metal below
TopMetal1, fill included, and only the TopMetal1 and TopMetal2 supply grid
crosses it. The GDS step fails if the filled GDS has any shape of Activ,
GatPoly, Cont, Metal1 to Metal5 or the vias up to TopVia1 in it.

IR drop at the virus load
-------------------------

The power virus is the testbench's 40,000-cycle run of full-scale random
samples with every lane and finger busy and every macro accessed whenever
possible. The requirement holds static IR drop within 2% of 1.2 V on each rail
at 1.25 times the virus's average power. Static drop scales with current, so
sign-off holds each rail to 1.6% (19.2 mV) at the virus's own power. The drop
of each rail, at the virus's power and at 1.25 times it, is given in the table
of the IR drop run record. The virus activity and sign-off's IR reports are
handed off with the views.

Hand-off views
--------------

make handoff builds the views from the final database into build/handoff and
reads each one back with the tool that consumes it. A view that does not read
back fails the target, and the slack that each timing session reports is
recorded beside them.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Read back by
   * - psync_chip.gds
     - layout with seal ring and fill
     - KLayout: one top cell, the die's size, seal ring and fill on every
       metal
   * - psync_chip.lef
     - abstract of the die, signal pins on Metal5 and supply pins on TopMetal2
       of the bond pads
     - OpenROAD, beside the kit's technology; every pin at its bond pad
   * - psync_chip_CORNER.lib
     - timing model of the functional mode at slow_1p08V_125C,
       typ_1p20V_25C and fast_1p32V_m40C, each written with its corner alone
     - OpenSTA, in a board netlist with the functional constraints
   * - psync_chip.v, psync_chip_supplies.v
     - final netlist, and the same with supply pins
     - OpenSTA (timed), and OpenROAD on the kit's cell abstracts (every
       supply pin connected)
   * - psync_chip_CORNER.spef
     - sign-off's extraction of the final layout, else the flow's
     - OpenSTA; every net annotated but the port nets between pad and bond
       pad, which have no wire
   * - psync_chip_MODE.sdc
     - the constraints of func, bist, shift and capture as the timer holds
       them, with no script sourced and no path of the build machine
     - OpenSTA; each times as the repository's constraints do
   * - pinout.csv, scan_chains.json
     - the pinout, and the order of each scan chain
     - the pinout against the abstract and the PSYNC pinout; the chains
       against the netlist
   * - virus.saif, ir/
     - switching activity of the virus run, and sign-off's IR reports and
       node voltages of VDD and VSS
     - present, and the worst drop of each rail read from its report

The models cover paths through the ports alone, so internal paths are timed
on the netlist. dac_sclk is a clock generated on an output port, which the
model writer cannot relate to core_clk, so the DAC port's window is timed on
the netlist and not on the model.

Sign-off status
---------------

Release 1.1 of the chip is signed off at commit 6caba86: make signoff from a
clean checkout ended in SIGNOFF PASS, with setup and hold met in every mode
and corner (worst +0.503 and +0.068 ns), DRC, LVS, IR drop (0.51% on VDD and
0.57% on VSS at the virus's power of 66.28 mW), power, the final-netlist BIST
simulation, the scan flush and every other check passing. Sign-off times the
standard cells on the flow platform's copy of the kit's Liberty views; the
hand-off views' read-back, on the PDK's own views, gives setup at slow of
+0.254 ns and hold at fast of +0.039 ns. Release 1.0 (f0ebd65) has the same
pins, pads and modes, with its energy logic placed north of the
energy macros. Release 1.2 (0fd820b) is release 1.1 with the frequency-loop
holdover as an ECO of seven gates on its layout; make signoff from a clean
checkout signed off both releases in one run, and release 1.2's sign-off
gives setup and hold of +0.502 and +0.068 ns in every mode and corner, IR
drop of 0.51% on VDD and 0.57% on VSS at the virus's power of 66.32 mW, DRC
and LVS clean, with pins, pin order, outline, clock tree and placement kept
from release 1.1.

Release 1.3 (revision 0x02, ID[15:8] = 0x02) is signed off at build commit
1b8dc3f (release commit 5475fe0): make signoff ended in SIGNOFF PASS, with
setup and hold met in every mode and corner (worst +0.035 and +0.055 ns), IR
drop of 0.67% on VDD and 0.80% on VSS at the virus's power of 70.07 mW, DRC
and LVS clean, and the final-netlist simulations, the scan flush and every
other check passing. It keeps the pins, pads, modes and floorplan of release
1.1, and is laid out anew. Its hand-off views' read-back, on the PDK's own
views, gives setup at slow of -0.034 ns and hold at fast of +0.029 ns: the
setup miss is on the path from the DSP reset bit of CTRL to an energy SRAM's
enable, which sign-off, on the flow platform's copy of the standard cells'
views, reads at +0.035 ns. Figures in these notes that come from the kit's
Liberty are not measured on the chip.
