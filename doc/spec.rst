PSYNC specification
===================

PSYNC is the pilot PN synchronizer of a CDMA repeater. It takes the repeater's
baseband I/Q at eight samples per chip, searches a window of short-code
offsets for base-station pilots, tracks up to three paths with delay-locked
loops, and runs a frequency loop that steers its own carrier NCO and the
board's reference oscillator through a serial DAC. It is one flat chip in IHP
SG13G2 with a 48-pad ring. The chip rate is 1.2288 Mcps and the core clock is
96 times that, 117.9648 MHz, with its period given as 8.477 ns everywhere.

The ports and registers, and the outcome wherever two requests meet on one
address or resource, are given in the interface specification. This document
gives the structure, the arithmetic and the timing.

Level and hierarchy
-------------------

There is one level, ``psync``. The top module ``psync_chip`` holds the 48 pad
cells and one instance ``u_core`` of ``psync_core``. The chip is placed and
routed flat. The sizing parameter ``LANES`` is the number of searcher lanes, a
multiple of 4 from 24 to 32.

.. list-table:: Units of psync_core
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - adc_if
     - DDR capture of I and Q, 8-entry Gray-pointer FIFO into the core domain
     - adc_clk, core_clk
   * - fe_derot
     - carrier NCO (32-bit phase, quarter-wave sine table) and complex multiply
     - core_clk
   * - fe_interp
     - cubic Farrow interpolator steered by the timing NCO
     - core_clk
   * - fe_decim
     - anti-alias filter and decimation by 4 to two samples per chip
     - core_clk
   * - timebase
     - free-running half-chip count of the decimated stream
     - core_clk
   * - snap
     - snapshot capture and pass read-out, memory window to the snapshot
     - core_clk
   * - srch
     - LANES lanes, PN tap line, sample broadcast, dump chain
     - core_clk
   * - egy
     - dump scaling, squaring, read-modify-write accumulate, top-8 sorter,
       memory window to the energies
     - core_clk
   * - finger (three instances, u_finger0 to u_finger2)
     - E, P and L correlators, code NCO, DLL
     - core_clk
   * - fll
     - cross-product discriminator, loop filter, carrier NCO and DAC words
     - core_clk
   * - dac_if
     - 16-bit three-wire serial port, dac_sclk as core_clk divided by 12
     - core_clk
   * - ring_if
     - ring frames, forward path, handshake into the core domain
     - ring_clk, core_clk
   * - regs
     - register file and command decode
     - core_clk
   * - seq
     - search sequencer
     - core_clk
   * - mbist and mbist_collar (six instances)
     - March C- controller and one collar beside each macro
     - core_clk

Kit cells are reached only through wrappers: ``sram_512x32`` and
``sram_512x64`` (the SRAM macros, A_DLY tied to 1), ``clk_gate``
(sg13g2_slgcp_1), ``clk_mux`` (the test clock mux), ``sync_bit`` (two-flop
synchronizer) and ``rst_sync`` (reset synchronizer).

Memories
--------

Four RM_IHPSG13_1P_512x32_c2_bm_bist macros (``u_snap_ram0`` to
``u_snap_ram3``) hold the snapshot and two RM_IHPSG13_1P_512x64_c2_bm_bist
macros (``u_egy_ram0`` and ``u_egy_ram1``) hold the energies. The six wrappers
are instantiated in psync_core, with their functional ports on snap and egy
and their BIST ports on the collars.

A snapshot sample is 16 bits, I in the low byte and Q in the high byte, both
two's complement. Sample n (0 to 4,095) is in macro n / 1024 at address
(n / 2) mod 512, in bits 15 to 0 when n is even and 31 to 16 when n is odd.

An energy is an unsigned 16-bit number. The energy of hypothesis h is in
energy word w = h / 4, bits 16 (h mod 4) + 15 to 16 (h mod 4). Even words are
in u_egy_ram0 and odd words in u_egy_ram1, at address w / 2, so consecutive
words alternate between the macros.

In test mode (tst_mode = 1) the wrappers hold both memory enables low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - core_clk
     - north pad
     - 8.477 ns
     - all DSP, memories, registers and the DAC port
   * - adc_clk
     - west pad, forwarded by the ADC
     - 101.725 ns, data on both edges
     - ADC capture and the FIFO write side
   * - ring_clk
     - south pad
     - 100 ns in func and bist, 40 ns in shift and capture
     - ring interface; in test modes every flop
   * - dac_sclk
     - generated on port dac_sclk, core_clk divided by 12
     - 101.724 ns
     - forwarded to the DAC

The three pad clocks are mutually asynchronous. In test mode the clock muxes
``u_core_clk_mux`` and ``u_adc_clk_mux`` at the roots of the core and ADC trees
select ring_clk, so one 25 MHz tester clock drives every flop. Clock gates
(``clk_gate``) stop the lane bank outside passes and each finger while it is
disabled. Their test enable is tst_se.

The six SRAM clock pins (A_CLK and A_BIST_CLK, tied together in the wrapper)
are driven from an upper node of the core tree so that they receive the clock
0.6 to 1.0 ns ahead of the register leaves at the slow corner.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - tst_mode
     - tst_se
     - tst_bist
     - Purpose
   * - func
     - 0
     - 0
     - 0
     - normal operation
   * - bist
     - 0
     - 0
     - 1
     - March C- test of all six macros at core_clk speed, result on sts
   * - shift
     - 1
     - 1
     - 0
     - scan shift at 25 MHz from the ring_clk pad
   * - capture
     - 1
     - 0
     - 0
     - scan capture from the same clock

In test mode the reset synchronizers are bypassed, so rst_n resets every flop
directly, and the clock gates are opened by tst_se.

In capture mode the logic works as in func mode, at the rate of the test clock.
adc_if then takes I on the falling edge of the test clock and Q on the next
rising edge. In the test modes adc_d changes only 2 to 12 ns after the rising
edge of the test clock, so I and Q of a pair are equal, and the core reads up
to one pair a cycle. The memory enables are held low, so captures, passes and
BIST reach no macro and the contents stay as they were, while the sequencer
runs its rounds and passes as usual. The ring takes writes there. A read
returns no usable data, because the core side of the handshake runs at the
ring's own rate and replaces the data field too late.

Resets
------

Every flop has an asynchronous reset. rst_n asserts every domain's reset at
once and is released into each domain through its own ``rst_sync``, so a
domain leaves reset two rising edges of its own clock after rst_n rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Keeps
     - Minimum length
   * - rst_n
     - pin, active low
     - every flop of every domain, every register to its reset value
     - memory contents
     - 1 us
   * - ADC reset
     - CTRL.adc_reset = 1
     - the ADC domain and both sides of the sample FIFO
     - everything else
     - 4 adc_clk cycles (407 ns)
   * - DSP reset
     - CTRL.dsp_reset = 1
     - fe_derot, fe_interp, fe_decim, timebase, snap, srch, egy, the
       fingers, fll and seq, to their reset state, so STATUS.search_done and
       overload, TOP0 to TOP7 and SNAP_TB read 0
     - the registers, FNG_PROMPT, ring_if, adc_if, dac_if (a frame in
       progress ends normally), mbist, memory contents
     - 2 core_clk cycles
   * - ring reset
     - ring_fi high for 64 consecutive ring_clk cycles
     - the frame receiver of ring_if and the core side of its handshake
     - the 8-stage forward path and everything else
     - 64 ring_clk cycles

The minimum lengths cover what each reset must clear. rst_n must outlast two
edges of the slowest clock (adc_clk, 203 ns) and the core side of every
handshake. 1 us leaves margin for a board supervisor. The ADC reset is applied
asynchronously in the ADC domain and synchronously on the FIFO's read side.
Four adc_clk cycles let the ADC domain's synchronizer release and the empty
pointers reach the read side. The DSP reset is a synchronous clear of registered
state in one domain, so two cycles are enough. A register write takes one ring
frame (5.6 us), so a write that sets a reset bit and a later write that clears
it always exceed both minimums.

No port accepts a transfer while the logic behind it is in reset. ADC samples
are dropped during an ADC reset. A search command (CMD.search or CMD.passes)
written during a DSP reset is ignored. A ring frame can't start during a ring
reset, because ring_fi is high. After a DSP reset the DAC port sends the
current DAC word once, whether or not it changed (see `DAC port`_).

A ring reset is synchronized into core_clk and aborts any register handshake in
flight, so no register changes. The abort is asserted asynchronously, so it
also clears a handshake whose core side is still waiting for core_clk. The
forward path is reset by rst_n only, so the 64-cycle pattern reaches the next
chip on the ring.

rst_n keeps the memory contents except a word that is being written when
rst_n falls. That word is undefined, because rst_n is asynchronous to the
macro's clock.

mbist is reset by rst_n alone. A DSP, ADC or ring reset during a BIST run
leaves the run, its length and its result unchanged. rst_n ends a run without
a result, so STATUS.bist_done, bist_pass and bist_fail read 0, and the macro
contents are undefined until a run completes. In bist mode the run then starts
again from its beginning. In func mode no run starts, and the macros are free
for functional access as soon as the core domain leaves reset.

A DSP reset or rst_n during a snapshot capture ends the capture and its search,
and SNAP_TB reads 0. Each snapshot word whose two samples were taken before the
reset's first core cycle holds them, and the other words keep their contents.
After rst_n the last of those words is undefined, as above. An ADC reset leaves
a capture running. The samples dropped during the reset are missing from the
snapshot, which goes on with the first pair after it. A ring reset has no
effect on a capture.

In test mode every flop leaves reset as rst_n rises, so the tester changes
rst_n between the edges of the test clock, and a ring frame can start in the
first ring_clk cycle after rst_n rises. The DSP reset and the ring reset's
frame receiver work as in func mode. Scan needs every asynchronous reset to
come from rst_n, so two resets are reduced there:

- The abort of the core side of the handshake is not applied. Both sides then
  run on the test clock and finish a register access long before ring_fi has
  been high for 64 cycles, so a ring reset cannot meet a handshake.
- CTRL.adc_reset does not reset the ADC domain and clears only the read side
  of the sample FIFO. The two pointers then disagree, and the raw stream
  repeats or drops pairs until the next rst_n. In test mode the ADC path is
  reset with rst_n.

The minimum lengths count cycles of the test clock in test mode, and rst_n
still lasts 1 us. A reset shorter than its minimum is outside this
specification, and its outcome is undefined. Only rst_n can be that short,
because a ring frame lasts longer than the minimum of either CTRL bit. ring_fi
high for fewer than 64 cycles is not a reset but a discard (see `Ring
frames`_).

Ring frames
-----------

A ring frame is 56 bits sent MSB first on ring_di, one bit a ring_clk cycle,
with ring_fi high on the first bit and low on the other 55.

.. list-table::
   :header-rows: 1

   * - Bits (in order sent)
     - Field
   * - 0
     - write flag, 1 for a write
   * - 1 to 7
     - hop count, 7 bits, MSB first
   * - 8 to 23
     - register address, 16 bits, MSB first
   * - 24 to 55
     - data, 32 bits, MSB first

The chip forwards every bit of ring_di and ring_fi to ring_do and ring_fo
exactly 8 ring_clk cycles later. In each frame whose bits 0 to 7 it receives
without a discard, it decrements the hop count by one, modulo 128. The count
leaves before the rest of the frame arrives, so a frame discarded after bit 7
is forwarded with the decremented count. A frame whose hop count arrives as
zero is taken by this chip. A taken write forwards its data unchanged, and a
taken read replaces the data field with the register's value. A taken write
changes its register, and a taken read samples its register, one ring_clk
period plus three to five core_clk cycles after the rising edge of ring_clk
that samples bit 55 (write) or bit 23 (read); in test mode, five test-clock
edges after it.

A frame starts on a cycle in which ring_fi is high and the receiver is idle.
The receiver is idle after reset, after bit 55 of a frame, and in every cycle
in which ring_fi was low in the cycle before while no frame was in progress.
Back-to-back frames, with bit 0 of the next in the cycle after bit 55, are
allowed. If ring_fi is high on any bit from 1 to 55, the frame in progress is
discarded without a register access and the receiver waits for ring_fi to fall.
Its remaining bits, from the one on which ring_fi is high, are forwarded
unchanged. Register reads have no side
effects, so a read discarded after its data field began leaves only a partly
replaced data field on ring_do.

Sixty-four consecutive cycles of ring_fi high are a ring reset. The receiver
stays in reset until ring_fi falls, and the next frame can start in the cycle
after that.

Search
------

**Code.** The I and Q short codes have the characteristic polynomials

  P_I(x) = x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1

  P_Q(x) = x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1

so that, for instance, i(n) = i(n-15) xor i(n-10) xor i(n-8) xor i(n-7) xor
i(n-6) xor i(n-2). A 0 is inserted after the run of 14 zeros, which makes the
period 32,768 chips. Chip index 0 is the chip that follows the run of 15 zeros,
so chips 32,753 to 32,767 are 0 and chip 0 is 1 in both codes. A code bit 0 is
sent as +1 and a bit 1 as -1.

The hardware keeps the code state as x^m mod P(x) and computes the state for
any chip index m from 0 to 32,766 in 15 cycles by square-and-multiply on the
bits of m. The output bit is the parity of the state ANDed with a constant
mask. The mask of each code is the unique one that makes chips 32,753 to 32,766
zero and chip 0 one, and the reference model derives it. Chip 32,767 is the
inserted 0.

A half-chip index i (0 to 65,535) refers to chip i / 2.

**Time base.** ``timebase`` counts the decimated samples (two per chip) in a
16-bit half-chip counter, which the DSP reset clears. Snapshot capture records
the count at its first sample in SNAP_TB.

**Hypotheses.** Hypothesis h (0 to 4,095) despreads snapshot sample n with the
code at half-chip index (SNAP_TB + WIN_BASE + h + n) mod 65,536. A window of
4,096 hypotheses covers 2,048 chips, so 16 windows cover the code. A finger
assigned to hypothesis h follows the code at the same index on the same time
base.

**Lanes.** Lane k of pass p tests hypothesis p LANES + k. A pass streams the
4,096 snapshot samples, one a cycle, to every lane. The PN generator is loaded
with the state for the pass's first hypothesis, filled LANES - 1 half chips
into a tap line of one stage a half chip, and lane k takes stage LANES - 1 - k.
For sample n, lane k therefore multiplies by the code at half-chip index
(SNAP_TB + WIN_BASE + p LANES + k + n). With s = s_I + j s_Q and code bits
c_I and c_Q as plus or minus 1, a lane adds

  y_I = s_I c_I + s_Q c_Q

  y_Q = s_Q c_I - s_I c_Q

to 21-bit accumulators, which hold a full-scale matched pilot over 4,096
samples (256 x 4,096 = 2^20). Every L samples (L = 2^SRCH_CFG.log2_len, 64 to
4,096) every lane copies its accumulators into its dump register and restarts
them, and the dump registers shift along a chain into egy, lane 0 first, one
lane a cycle.

A window needs ceil(4,096 / LANES) passes (171 at 24 lanes). In the last pass
of the window, lanes whose hypothesis is 4,096 or more are masked: their byte
masks stay low and they send nothing to the sorter. A pass is at most 60 cycles
of PN setup and pipeline fill plus 4,096 sample cycles, 4,156 in all, against
the requirement of 4,200. The dump chain of a pass's last dump drains while the
next pass sets up.

**Energy.** For each dump egy

1. shifts I and Q right arithmetically by SRCH_CFG.dump_shift and saturates
   each to -511 to +511 (symmetric, so that -512 never occurs),
2. forms e = I^2 + Q^2 (19 bits, at most 522,242),
3. adds the dither 8 k mod 2^S, where S = SRCH_CFG.energy_shift and k counts
   the dumps accumulated for this hypothesis in this search from 0,
4. shifts right by S, which gives at most 65,280 for S of 3 or more, and
5. adds the result to the stored energy with saturation at 65,535. The first
   dump of each hypothesis in a search (k = 0) adds to 0 in place of the
   stored energy. This saturation, and the one before the add below, set the
   sticky STATUS.overload; the clamp of step 1 does not.

With S below 3 a single shifted energy can exceed 16 bits. It is then
saturated to 65,535 before the add and sets STATUS.overload, so the stored
energy is the same as if step 5 had saturated it.

Software sets S to 3 + log2(dumps per pass x snapshots), rounded up. With D
dumps of equal energy e and 2^(S-3) = D, the dither makes the total exactly
floor(e / 8), so a weak pilot is not lost to truncation and the largest total
still fits in 16 bits.

Four consecutive lanes fill one 64-bit energy word. The accumulate reads the
word at clock edge t, registers the read data at t+1, adds the four energies
during cycle t+1, and writes at edge t+2. This is the one-cycle stage that the
requirements fix, and an RTL assertion checks it. Consecutive words alternate
between the macros, so no word is read again before its write.

**Top 8.** During the last dump of the last snapshot, each new energy enters
the top-8 sorter, one per cycle. The sorter keeps energy and hypothesis in
descending order of energy. A new energy enters above an entry only if it is
strictly greater, so ties keep the lower hypothesis. At the start of a search
all eight entries are empty, and an empty entry takes any energy. Only the
hypotheses of the passes searched enter.

**Sequence.** CMD.search runs SRCH_CFG.snapshots rounds, each a snapshot
capture followed by the passes SRCH_PASS.first to SRCH_PASS.first +
SRCH_PASS.count - 1 (count 0 means to the end of the window). Passes past the
window's last are not run. CMD.passes runs the passes once over the stored
snapshot, as one round. STATUS.search_busy is set from the command until the
last sorter entry, when STATUS.search_done is set and sts[0] rises. A run that
ends with the window's masked last pass ends up to eight cycles sooner than one
whose last pass is full. CMD.abort stops the search at once; the energies of the
passes run so far are then undefined and search_done stays low.

**Snapshot.** In normal mode the snapshot takes 4,096 consecutive samples of
the decimated stream. In raw mode (CTRL.snap_raw = 1) it takes 4,096
consecutive ADC sample pairs straight from the FIFO, bypassing the front end,
for production test and bring-up. A raw capture is armed by the search command
and starts with the pair after the first pair whose I and Q are both -128
(0x80), so that a tester knows the first sample. In a search of several
snapshots each capture is armed when its round starts, after the passes of the
round before, and a marker that arrives earlier is ignored. Each snapshot's
passes use its own SNAP_TB, so every snapshot's hypothesis h refers to the same
code phase.

Front end
---------

adc_d carries I launched on the rising edge of adc_clk and Q launched on the
falling edge, both two's complement. adc_if captures I on the falling edge and
Q on the next rising edge, and writes the pair into an 8-entry FIFO with Gray
pointers, whose pointers cross through ``sync_bit``. A pair is written at the
rising edge of adc_clk after the one that captures its Q, and raw_valid
presents it at the third or fourth core_clk edge after that write. The core side reads one
pair a sample (9.8304 Msps), so raw_valid pulses are 11 to 13 core cycles
apart. Pairs that arrive while the ADC domain is in reset are dropped, and
raw_valid stays low while CTRL.adc_reset clears the read side, including its
first cycle.

fe_derot takes the angle n = theta[31:22] of each sample from its 32-bit
carrier phase theta. A quarter-wave table of 256 entries,
T(k) = round(511 sin(2 pi (k + 0.5) / 1024)), gives the sine as T(n mod 256)
in the first quadrant, T(255 - n mod 256) in the second and the negatives of
these in the third and fourth, and the cosine as the sine of n + 256. The
table is generated by scripts/sine_table.py. With >> an arithmetic right
shift, the outputs are

  derot_i = (I cos + Q sin + 128) >> 8

  derot_q = (Q cos - I sin + 128) >> 8

which stay within -362 to +362, so they need no saturation. theta then
advances by FE_NCO_BASE plus carrier_corr, both as they are in the cycle after
the sample, modulo 2^32. theta is 0 after rst_n and after the DSP reset, so
the first sample after a reset is taken at angle 0. One multiplier serves the
four products, so a sample takes 8 cycles, and derot_valid follows raw_valid
by 8 cycles.

fe_interp is a cubic Farrow interpolator on the four newest derotated samples
x(-1), x(0), x(1) and x(2), x(2) the newest. Its timing NCO holds the position
of the next output after x(0) as a 32-bit number in units of 2^-30 sample.
After each new sample, while the position is below 2^30, it emits an output at
mu = position[29:20] and adds 2^30 - c to the position, then it takes 2^30
off. c is TIMING_CORR limited to -2^26 to +2^26 (a sixteenth of a sample)
while CTRL.timing_enable is 1, and 0 otherwise, both taken in the cycle before.
TIMING_CORR itself reads the DLL's corr without the limit. An input therefore
gives 0, 1 or 2 outputs, one on average with c at 0. A positive correction
shortens the output interval and so advances the stream against the input, as
a positive FNG_RATE advances the code of fingers 1 and 2. Each output is the
Lagrange cubic in Newton form,

  a = x(1) - x(0), u = x(1) - 2 x(0) + x(-1), d = x(2) - 3 x(1) + 3 x(0) - x(-1)

  m = floor(683 (1024 + mu) / 1024)

  T = u + floor(d m / 2^11)

  t = a - floor(T (1024 - mu) / 2^11)

  y = x(0) + floor((t mu + 512) / 1024)

saturated to -512 to +511. It is within 1.5 of the exact interpolant at x(0) +
mu / 1024. After rst_n or a DSP reset the position is 0 and the samples before
the first are taken as 0, so with c at 0 every output has mu = 0 and equals
x(0), the sample two before the newest. One multiplier serves the seven
products of an output, so outputs are at least 8 cycles apart, and a sample
that arrives while the interpolator is busy waits in a one-sample buffer. The
limit on c keeps the buffer from being overrun with inputs 11 cycles apart (see
`Sizes and margins`_), and an RTL assertion checks that no sample arrives while
the buffer is full and the interpolator busy. The check is off in test mode,
where the core can read a pair every cycle. The stream feeds the fingers and
fe_decim.

fe_decim numbers the interp samples from the DSP reset, and decim_phase is the
number of the current sample modulo 4. At each sample j with phase 1 it
outputs

  decim = sat8(floor((x(j) + 3 x(j-1) + 5 x(j-2) + 7 x(j-3) + 7 x(j-4) + 5 x(j-5) + 3 x(j-6) + x(j-7) + 64) / 128))

with samples before the reset taken as 0, and sat8 saturating to -128 to
+127. The taps are two 4-sample boxes and a 2-sample box in cascade, with
zeros at multiples of a quarter of the interp rate, where the decimation folds.
An output belongs to the half chip of the four samples from phase 0 to
phase 3 before j, whose centre is the filter's. decim_valid follows the phase-1
sample by 3 cycles, and timebase counts it, so the half chip that starts at an
interp sample with decim_phase 0 is counted as tb_count + 1, tb_count read in
that sample's cycle.

Tracking
--------

Each finger has a 32-bit code NCO, a PN generator and six correlators, and
correlates the eight-per-chip stream with the code at +1/2, 0 and -1/2 chip
(E, P and L). At each interp sample the code NCO forms nco + 2^30 + r as a
signed sum, r being FNG_RATE for fingers 1 and 2 limited to -2^26 to +2^26 as
c is in fe_interp, as it was in the cycle before the sample, and 0 for finger
0, whose DLL steers fe_interp instead. FNG_RATE itself reads the DLL's corr
without the limit. The sample starts a new half chip when the sum reaches 2^32,
and the NCO keeps the sum modulo 2^32. The sum exceeds nco by at least
2^30 - 2^26, so a half chip takes 64/17 to 64/15 samples and a finger keeps
making dumps whatever its DLL's corr. For a sample in the half chip with prompt
index i, P uses the code at half-chip index i, E at i + 1 and L at i - 1. With
code bits c_I and c_Q as plus or minus 1, each correlator adds

  y_I = x_I c_I + x_Q c_Q

  y_Q = x_Q c_I - x_I c_Q

into a 22-bit accumulator. At the 2N-th half-chip boundary of an interval
(N = FNG_CFG.chips, 16 to 256) the six sums form a dump and the accumulators
restart with the sample at that boundary. The sums are updated one a cycle in
the second to seventh cycles after each sample, and read a cycle before their
update, so interp samples must be at least 6 cycles apart, which an RTL
assertion checks. The dump leaves the finger on dump_value
one correlator a cycle, in the order E_I, E_Q, L_I, L_Q, P_I and P_Q.

Enabling a finger (FNG_CTRL.enable from 0 to 1) or writing FNG_HYP while it is
enabled assigns it to hypothesis FNG_HYP. The correlators and the DLL are
cleared and no dump is made from the partial interval. FNG_STATUS and
FNG_RATE read 0, and FNG_PROMPT keeps the last dump's values. At the first interp
sample with decim_phase 0 after the assignment the finger sets its NCO to 0
and loads its PN generator for half-chip index tb_count + WIN_BASE + FNG_HYP
(modulo 2^16). Correlation starts at the next half-chip boundary, four samples
later, with prompt index tb_count + 2 + WIN_BASE + FNG_HYP, which is that
half chip's own time base count plus WIN_BASE + FNG_HYP. So the finger follows
the code at the same index on the same time base as the search. The load and
the two steps that fill the prompt and late codes take at most 19 cycles, and
an RTL assertion checks that they end before that boundary. A finger that is
disabled clears its DLL, so TIMING_CORR, FNG_RATE and FNG_STATUS read 0, and
its clock gate stops it once a dump already strobed has left on dump_value. After a DSP reset an enabled finger assigns itself again
and loads at the first interp sample, whose decim_phase is 0.

At each dump the DLL scales the six sums to 10 bits with saturation, forms the
early energy less the late energy, and runs a second-order loop filter with
shift gains. A finger is locked when its prompt energy exceeds the sum of its
early and late energies for four consecutive dumps, and unlocked after four
that don't. FNG_STATUS counts the dumps since assignment, saturating at 255.
The DLL takes the shifts of FNG_CFG at each dump, so a change to them applies
from the next dump without an assignment. A dump uses the FNG_CFG and FLL_CFG
values in force at its strobe, and P(k-1) keeps the scaling of its own dump. N
is taken at the start of each interval, so a new FNG_CFG.chips applies from
the next interval.

The frequency loop forms P_I(k-1) P_Q(k) - P_Q(k-1) P_I(k) from finger 0's
prompt sums, scaled by its own FLL_CFG.scale_shift. Its proportional path
drives the carrier correction (FE_NCO_CORR), added to FE_NCO_BASE. Its
integrator drives only the DAC word, so at lock the oscillator carries the
whole frequency correction and the correction returns to near zero. A DAC word
above 0x8000 must lower the received carrier frequency, which the board's
wiring ensures.

The loop arithmetic is exact, so that the reference model can follow it.
Scaling is an arithmetic right shift by the loop's scale_shift followed by
saturation to -511 to +511. With sat32 saturating to a signed 32-bit number and
<<< a left shift of a signed value, at each dump a DLL computes

  d = (E_I^2 + E_Q^2) - (L_I^2 + L_Q^2)

  integ = sat32(integ + (d <<< ki_shift))

  corr = sat32(integ + (d <<< kp_shift))

where corr is the finger's code NCO correction (TIMING_CORR for finger 0,
FNG_RATE for all three) and integ starts at 0 on assignment. The frequency loop
computes, at each prompt dump k of finger 0 at which it acts,

  x = P_I(k-1) P_Q(k) - P_Q(k-1) P_I(k)

  carrier_corr = sat32(x <<< kp_shift)

  dac_acc = satu32(dac_acc + (x <<< ki_shift))

with satu32 saturating to 0 and 2^32 - 1, and the DAC word is the upper 16
bits of dac_acc. dac_acc starts at DAC_INIT x 2^16 after rst_n and the DSP
reset. The loop acts at a prompt dump of finger 0 only while CTRL.fll_enable
is 1 and finger 0 is locked, as given under Holdover below. The first dump
after an assignment of finger 0, after fll_enable rises and after finger 0
locks again only records P(k-1). While fll_enable is 0, carrier_corr is 0 and
dac_acc holds. A positive x means that the carrier
turns anticlockwise, so a larger carrier word and a larger DAC word both
reduce it.

Each loop has its own multiplier, and a squarer in the DLL. corr is written 8
core cycles after the dump strobe and carrier_corr 9, within the budget of 9,
which an RTL assertion in each loop checks, and dac_acc two cycles after
carrier_corr. The code NCOs and the timing NCO take a new corr from the cycle
after it is written, 9 cycles after the dump strobe.

**Holdover.** When finger 0 loses its pilot, the cross products are noise,
and integrating them would walk the DAC word away from its disciplined value.
The loop therefore holds while finger 0 is not locked.

Cycles are counted from a dump strobe of finger 0, which is cycle 0 and ends at
edge E1, so cycle n ends at edge E(n+1). Finger 0's DLL updates its lock flop
at E9, the same edge at which the loop writes carrier_corr, and dac_acc is
updated at E11. The loop decides once for each dump, at the strobe, from the
lock flop as it reads in the strobe cycle. The strobe sets the loop's two
decision registers to

  recorded = locked

  acting = locked AND recorded AND NOT dump_first

with recorded on the right as it was before the strobe. The carrier write at E9 and the dac_acc update at E11 of a dump both follow
acting, so they follow the same decision. The exception is that carrier_corr
is cleared from the lock flop itself and not at a dump: carrier_corr is 0 from
the first edge at which the lock flop reads 0, one edge after the flop falls.

- Lock lost at a dump at which the loop acts. The lock flop falls at E9 as
  carrier_corr takes that dump's word, so the word stands for one cycle
  (cycle 9) and carrier_corr is 0 from E10. The dump's dac_acc update still
  happens at E11, because it was decided at the strobe.
- Holding. At every later strobe at which finger 0 is not locked, recorded and
  acting are set to 0. dac_acc keeps its value, so the DAC word does not change
  and no new DAC frame is sent, and carrier_corr stays 0, so the carrier NCO
  steps by FE_NCO_BASE alone.
- Relock. The first dump whose strobe finds finger 0 locked only records
  P(k-1), as after fll_enable rises, and the next dump acts. The lock flop
  rises at E9 of a dump, so the loop acts again at the second dump after the
  one at which finger 0 locks.
- Finger 0 disabled or reassigned. Clearing FNG_CTRL.enable of finger 0, or
  writing its FNG_HYP while it is enabled, clears its DLL and its lock flop at
  the next edge, so carrier_corr is 0 one edge later and the carrier NCO
  returns to FE_NCO_BASE at once, without waiting for a dump (design review
  R19). A dump whose strobe came before the clear keeps its decision, so if
  it acts, its dac_acc update still happens at E11.
- CTRL.fll_enable written during holdover. Writing 0 clears recorded, acting
  and carrier_corr. Writing 1 changes nothing until a
  strobe at which finger 0 is locked, and that dump only records.
- DSP reset during holdover. The reset loads dac_acc from DAC_INIT, so the
  held word is lost unless software copies DAC_WORD into
  DAC_INIT before the reset (interface specification, section Frequency loop).
  The DAC frame that the reset requests is sent once the reset has ended
  (design review R15). With the copy the word does not change, and that frame,
  which carries the held word, is the only one. Without it the word becomes
  DAC_INIT at the first edge of the reset, and a frame carrying DAC_INIT starts at the next falling edge of dac_sclk, during the
  reset (see `DAC port`_).

ID[15:8] is the revision number and reads 0x02.

**Loop gains.** A pilot of amplitude A on each of I and Q at the ADC gives a
matched prompt sum of about 32 N A, so its scaled prompt is
32 N A / 2^scale_shift. The DLL's gain per dump grows as N times the square of
the scaled prompt times 2^kp_shift. The reset values (scale_shift 9,
kp_shift 5, ki_shift 1) put a half-scale pilot (A = 64) at a prompt of 256 at
N = 64, where it locks within 4 dumps, and keep a full-scale pilot below the
511 that would spoil the lock test. For another N, scale_shift = log2(N) + 3
keeps the prompt at the same level, so that the gain changes with N alone. At
N = 16 with the reset scale_shift the gain is 64 times lower and the rate takes
hundreds of dumps to settle. The frequency loop's reset values (scale_shift 9,
kp_shift 2, ki_shift 8) keep the gain of its proportional path, the square of
the scaled prompt times 2 pi N / 1.2288 MHz times 2^kp_shift times
9.8304 MHz / 2^32, at 0.2 for a half-scale pilot and below 1 for a full-scale
one.

DAC port
--------

dac_sclk is core_clk divided by 12, high for six core cycles and low for six,
and starts low after reset. A frame is 16 bits, MSB first. dac_csn falls with
the MSB, and dac_sdo and dac_csn change only in the core cycle in which
dac_sclk falls, so the DAC samples on the rising edge, half a dac_sclk period
from each change. An RTL assertion checks this rule. dac_csn rises after the
16th rising edge and stays high for at least two dac_sclk periods. A frame
starts at the first falling edge of dac_sclk after the word changes, once
dac_csn has been high for two periods.

A frame is sent whenever the DAC word differs from the last word sent, and once
after rst_n or a DSP reset whatever the word, so that the DAC never holds a word
from before the reset. The word is taken when its frame starts, so a change
during a frame is sent after it, as the latest word. dac_resend requests the
extra frame after a DSP reset, and a frame in progress then completes first.
STATUS.dac_busy is 1 while a frame is in progress or one is waiting to start.

Memory BIST
-----------

mbist runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up
r0) with solid and checkerboard backgrounds on all six macros at once, through
their BIST ports. It raises A_BIST_EN only after both memory enables have been
low for a cycle and lowers them for a cycle before it drops A_BIST_EN. It starts
on CMD.bist_start, or after reset when tst_bist is 1. In bist mode sts[2:0]
show done, pass and fail, and the same bits are in STATUS.

A run takes one operation a cycle, 10,240 cycles for ten operations on each of
512 addresses with two backgrounds, plus 4 cycles of setup and 8 to finish.
STATUS.bist_busy (sts[3] in bist mode) is therefore high for exactly 10,252
core cycles, and bist_done rises as it falls. The checkerboard background is
the second, so a run leaves every word of every macro holding the value of the
last element: bit b of the word at address a is 1 when a + b is odd. Even
addresses hold 0xAAAA_AAAA (0xAAAA in each energy), odd addresses 0x5555_5555.
Read through the memory windows, snapshot word w then holds 0xAAAA_AAAA when w
is even and 0x5555_5555 when it is odd, and the energy of hypothesis h holds
0xAAAA when h / 8 is even and 0x5555 when it is odd. This is the same after a
run in bist mode and one started by CMD.bist_start in func mode.
In test mode the memory enables are held low, so a run reaches no macro and
leaves the contents as they were.

Test
----

Flops are scan flops (sg13g2_sdfrbp) in four balanced chains from tst_si[3:0]
to tst_so[3:0]. Falling-edge flops come first in their chain, and a chain that
crosses clock trees gets a lockup latch (sg13g2_dllrq_1). Until the chains are
stitched, tst_so is driven low. Once they are, tst_so shows the last flop of
each chain in every mode, so outside shift mode it follows that flop's state
and carries no meaning.

Unit boundaries
---------------

Every core-domain unit has the ports ``clk`` (the core tree) and ``rst_n``
(the core domain's synchronized reset, asynchronous assertion). Units cleared
by the DSP reset also take ``dsp_clear``, a synchronous clear from CTRL. All
strobes are one core cycle wide. Signal names between units:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - raw_valid, raw_i, raw_q
     - 1, 8, 8
     - adc_if
     - fe_derot, snap
     - one ADC sample pair from the FIFO
   * - derot_valid, derot_i, derot_q
     - 1, 10, 10
     - fe_derot
     - fe_interp
     - derotated sample
   * - interp_valid, interp_i, interp_q
     - 1, 10, 10
     - fe_interp
     - fe_decim, fingers
     - eight-per-chip stream, interp_valid at least 8 cycles apart
   * - decim_valid, decim_i, decim_q
     - 1, 8, 8
     - fe_decim
     - snap, timebase
     - two-per-chip stream
   * - decim_phase
     - 2
     - fe_decim
     - fingers
     - position of the current interp sample among the four of a half chip,
       with the filter delay removed; 0 where a half chip starts, which
       timebase will count as tb_count + 1
   * - tb_count
     - 16
     - timebase
     - snap, fingers, regs
     - half-chip count
   * - carrier_corr
     - 32
     - fll
     - fe_derot, regs
     - signed carrier correction, added to FE_NCO_BASE
   * - timing_corr
     - 32
     - finger 0
     - fe_interp, regs
     - signed timing NCO correction
   * - dump, dump_first, dump_value
     - 1, 1, 22
     - finger 0
     - fll
     - finger 0's dump, one sum a cycle from the dump strobe in the order
       E_I, E_Q, L_I, L_Q, P_I, P_Q. dump_first marks the first dump since
       assignment.
   * - dac_word
     - 16
     - fll
     - dac_if, regs
     - DAC word
   * - locked
     - 1
     - each finger
     - regs, and fll (finger 0's)
     - the finger's lock flop, FNG_STATUS.locked
   * - dac_resend
     - 1
     - core
     - dac_if
     - send the current word once (after rst_n and the DSP reset)
   * - mem_men, mem_wen, mem_ren, mem_addr, mem_din, mem_bm
     - one enable a macro (4 at snap, 2 at egy), 1, 1, 9, 32 or 64, 32 or
       64
     - snap, egy
     - sram wrappers
     - functional macro ports. A unit makes at most one access a cycle, so
       only mem_men is per macro and the other signals go to each of its
       macros.
   * - mem_dout
     - 128
     - sram wrappers
     - snap, egy
     - read data of each macro, macro m in bits 32 m (snap) or 64 m (egy)
       upwards. Both units register every bit straight from the macro pins,
       with no logic in front, and select the macro a cycle later.
   * - bist_* (en, men, wen, ren, addr, din, bm)
     - per macro
     - collars
     - sram wrappers
     - BIST macro ports
   * - reg_req, reg_write, reg_addr, reg_wdata, reg_rdata, reg_ack
     - 1, 1, 16, 32, 32, 1
     - ring_if, regs
     - regs, ring_if
     - core-side register access; reg_ack ends it within 8 cycles
   * - win_req, win_addr, win_rdata, win_ack
     - 1, 12 (11 at snap), 32, 1
     - regs, snap or egy
     - snap or egy, regs
     - memory window read, one set for each unit. win_req is held until
       win_ack, which is high for one cycle with win_rdata valid.
   * - cmd_search, cmd_passes, cmd_abort, cfg_log2_len, cfg_snapshots_m1,
       cfg_dump_shift, cfg_energy_shift, cfg_pass_first, cfg_pass_count,
       cfg_win_base, cfg_snap_raw, bist_busy
     - 1, 1, 1, 4, 4, 4, 4, 8, 8, 16, 1, 1
     - regs, mbist
     - seq
     - CMD strobes, SRCH_CFG, SRCH_PASS, WIN_BASE, CTRL.snap_raw and
       STATUS.bist_busy
   * - search_busy, search_done, progress_passes, progress_round
     - 1, 1, 8, 4
     - seq
     - regs
     - STATUS and SRCH_PROGRESS fields
   * - search_start, search_abort
     - 1, 1
     - seq
     - snap, srch, egy
     - an accepted command (egy clears the top 8 and STATUS.overload), and
       an abort
   * - log2_len, dump_shift, energy_shift
     - 4, 4, 4
     - seq
     - srch, egy
     - SRCH_CFG fields as copied at the command, log2_len clamped to 6 to 12
   * - capture_start, capture_raw, capture_done
     - 1, 1, 1
     - seq, seq, snap
     - snap, snap, seq
     - one snapshot capture and its end
   * - snap_tb
     - 16
     - snap
     - seq, regs, fingers
     - SNAP_TB
   * - pass_start, pass_index, pass_hypothesis, pass_first_dump, pass_sort
     - 1, 16, 13, 10, 1
     - seq
     - srch
     - one pass: code index of lane 0 at sample 0, hypothesis of lane 0,
       the dither count k of its first dump, and whether it is in the last
       round
   * - pass_done, srch_idle
     - 1, 1
     - srch
     - seq
     - the pass's last sample taken, and no pass or dump chain running
   * - read_start, sample_valid, sample_i, sample_q
     - 1, 1, 8, 8
     - srch, snap
     - snap, srch
     - pass read-out, one sample a cycle from the fifth cycle after
       read_start
   * - dump_valid, dump_i, dump_q, dump_hypothesis, dump_masked, dump_index,
       dump_sort
     - 1, 21, 21, 12, 1, 10, 1
     - srch
     - egy
     - the dump chain, one lane a cycle with its hypothesis, mask, dither
       count k and whether it enters the sorter
   * - egy_idle, overload
     - 1, 1
     - egy
     - seq, regs
     - no energy in flight, and STATUS.overload
   * - top_energy_flat, top_hyp_flat, top_valid
     - 128, 96, 8
     - egy
     - regs
     - TOP0 to TOP7, entry n in bits 16 n, 12 n and n upwards

Floorplan
---------

The core is square, with its side set at RTL freeze for 53% utilization,
counting standard cells and macros over the core area less the keep-out. The
placed cells of the frozen RTL take 848,315 um2 and the macros 619,086 um2,
so the core is 1,690 um on a side. The pad ring of 180 um pads, the 70 um
bond pads and the seal ring bring the die to 2,390 um.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - die
     - 2,390 x 2,390 um
     - 5.712 mm2
   * - core
     - 1,690 x 1,690 um
     - 2.855 mm2
   * - core less the 300 x 300 um keep-out
     - 
     - 2.765 mm2
   * - standard cells and macros at placement
     - 
     - 1.466 mm2 (53.0%)

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Reason
   * - northwest corner
     - snapshot macros in two rows of two, the top row flush with the north
       edge (R0, pins down), the lower row mirrored (MX, pins up), with a 60
       to 80 um channel holding snap and two collars
     - shortest read path from the macro pins to the pass registers
   * - southeast corner
     - energy macros in two rows, the bottom row flush with the south edge
       (MX, pins up), the upper row R0 (pins down), with a 250 um channel
       holding egy and the two energy collars
     - the one-cycle accumulate at the pins
   * - centre
     - lane bank, lanes ordered along the PN tap line, broadcast spine down its
       middle
     - data flows from the snapshot channel to the energy channel
   * - west
     - adc_if and the front end
     - beside the ADC pads
   * - north, east of the snapshot
     - fingers and fll
     - between the front end and the DAC
   * - east
     - dac_if and status
     - beside their pads
   * - southwest
     - ring_if, regs, seq, the mbist controller and the test muxes
     - beside the ring and test pads
   * - northeast corner
     - 300 x 300 um keep-out for the process monitor
     - read at wafer sort

The energy channel is sized from the placed area of egy and the two energy
collars, which is their flops and every cell whose outputs reach only them. In
the final netlist of release 1.0 these were 6,216 cells of 105,273 um2. At 65%
local density they take 206.5 um of rows over the macros' 784.48 um, and with
a 20 um halo at each macro face the channel is 250 um, which leaves 55 rows
(207.9 um). The energy logic is fenced into these rows during global placement,
and the lane bank's dump bus and the register access enter the channel from its
west end, which opens onto the core. The energy corner is 653 um high with its
halo, so the lane bank starts about 170 um further north than in release 1.0.

Macros keep a 20 um halo and channels of at least 40 um. The keep-out carries
placement blockages and routing blockages on Metal1 to Metal5, so only
TopMetal1 and TopMetal2 cross it. Database blockages do not stop metal fill,
which is added to the GDS, so the fill step excludes the keep-out on Metal1 to
Metal5, Activ and GatPoly, and make signoff fails if the filled GDS has any
shape on those layers inside it.

Every SRAM input has an antenna diode (sg13g2_antennanp) of its own in the
rows just outside the halo, and so does every gate that an SRAM output drives.
The SRAMs' LEF views give only part of their own wire and gate area, and the
routers' antenna check reads those views, so it passes nets that exceed the
technology's cumulative ratio of 200 once the wire inside the macro is
counted. The diodes go in before global routing, with every other cell held,
and each later repair that gives an SRAM pin a new net adds a diode for it.
make signoff runs the kit's antenna deck on the final GDS, macros included, in
a stricter form in which a diode or a driver's diffusion counts for a layer
only once the metal up to that layer joins it to the gate. The pads' LEF views
carry no antenna data either, but their core-side pins lie 170 um outside the
rows, so they get no diode and rest on the GDS check alone.

.. list-table:: Pads, in order
   :header-rows: 1

   * - Side
     - Order
     - Count
   * - west, south to north
     - VDD, adc_d[0] to adc_d[3], adc_clk, adc_d[4] to adc_d[7], VSS
     - 11
   * - north, west to east
     - VDD, VSS, IOVDD, core_clk, rst_n, IOVSS, VDD, VSS
     - 8
   * - east, south to north
     - VDD, VSS, sts[0] to sts[3], dac_csn, dac_sdo, dac_sclk, IOVDD, IOVSS
     - 11
   * - south, west to east
     - tst_si[0] to tst_si[3], tst_se, ring_clk, ring_di, ring_fi, ring_do,
       ring_fo, tst_mode, tst_bist, VDD, VSS, tst_so[0] to tst_so[3]
     - 18

The 18 south pads take 1,440 um of a row of about 1,660 um, and the energy
block covers about 825 um of it, so the eight pads at the east end face the
energy macros. These are tst_mode, tst_bist, VDD, VSS and tst_so[3:0]. Their
signals run west in the gap between the core and the pads on Metal2 to Metal4,
under the TopMetal core ring, and the ring signals and ring_clk enter the core
west of the energy block.

Power grid
----------

Metal1 rails follow the rows. Each rail has a core ring 5 um wide, VDD outside
VSS, the two rings 2 um apart and 4.5 um outside the core. The rings run on
TopMetal1 along the west and east sides and on TopMetal2 along the north and
south sides. The pad ring carries VDD and VSS rails on TopMetal1 through every
pad and filler cell, and straps join the core rings to these rails on all four
sides. The counts below are those of the final database of the build of commit
f0ebd65.

.. list-table:: Straps from the core rings to the pad ring
   :header-rows: 1

   * - Side
     - Placed at
     - Layer and width
     - VDD straps
     - VSS straps
   * - west, east
     - every pad cell and every 50 um filler between pads, VSS also at the
       20 um filler beside each 50 um one, and no VDD strap at the VDD pad
     - TopMetal2, 3.3 to 20 um
     - 20 a side
     - 31 a side
   * - north
     - every pad cell, signal and supply pads alike
     - VDD on TopMetal2, VSS on TopMetal1, 4 um
     - 8
     - 8
   * - south
     - every pad cell, signal and supply pads alike
     - VDD on TopMetal2, VSS on TopMetal1, 4 um
     - 18
     - 18

On the west and east sides each strap lands on its ring and on the pad ring's
rail through TopVia2 arrays. The VDD pad of each of these sides reaches the
ring along the pad ring's rail and the VDD strap of the filler beside it, 8 um
from the pad's edge. At each north and south pad the VSS strap runs from the
pad's VSS rail under the outer VDD ring onto the inner VSS ring, where four
TopVia2 cuts join them. The VDD strap runs from the outer VDD ring over the
pad's VSS rail onto its VDD rail, where 18 TopVia2 cuts join them, except at
the three VDD pads of these sides, whose rail already has TopMetal2. The 52
north and south straps have 518 TopVia2 cuts in all.

The mesh is TopMetal1 (vertical) and TopMetal2 (horizontal) straps, 2.2 um
wide, at one pitch of 75.6 um over the whole core, the lane bank included,
with the VDD and VSS straps interleaved half a pitch apart (22 VDD and 23 VSS
straps on each layer). A via stack joins each rail to each TopMetal1 strap of
its net that crosses it, with five cuts on each of Via1 to Via4 and two on
TopVia1, and one TopVia2 cut joins the two mesh layers at each crossing. Metal5
stripes, 4 um wide at a 40 um pitch, cross each SRAM's upright Metal4 supply
pins and are joined to TopMetal1. Only TopMetal1 and TopMetal2 cross the
keep-out.

The limit is 2% of 1.2 V at 1.25 times the virus's average power. Static drop
scales with current, so sign-off holds each rail to 1.6% (19.2 mV) at the
virus's own power. The first budget is 4 mV from the pads through the ring,
7 mV in the mesh, and 8 mV in the via stacks and Metal1, at the virus's own
power (5, 8.75 and 10 mV at 1.25 times).

The drop at a cell pin is split into these three parts. The pads and ring part
is one figure for each rail, the drop where current crosses from the ring into
the rows, weighted by that current. The via stacks and Metal1 part of a pin is
the drop from the pin along its rail to the nearest stack and up it to
TopMetal1, the lesser of the two sides, and the mesh part is the rest of the
pin's drop. The drops come from the sign-off run's voltage at each pin and
current in each segment of the grid, with each segment's resistance from the
kit's sheet and cut resistances and the final layout. The grid is judged in
tiles of 50 um, each by its worst cell pin. A tile is a hot spot when its mesh
part or its via stacks and Metal1 part exceeds its share, and a rail misses its
budget when its pads and ring part exceeds 4 mV. Either is cleared with straps,
vias or pad connections, or by spreading the clock buffers in the tile, with
timing still closed.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - snapshot
     - 4,096 samples
     - 4 macros x 512 words x 2 samples
   * - energies
     - 4,096 hypotheses
     - 2 macros x 512 words x 4 energies
   * - passes a window
     - 171 at 24 lanes, 147 at 28, 128 at 32
     - ceil(4,096 / LANES), at most 171 by the requirements
   * - pass length
     - at most 4,156 core cycles
     - 4,096 samples and at most 60 cycles of setup, against 4,200
   * - lane accumulator
     - 21 bits
     - 256 x 4,096 = 2^20 for a full-scale matched pilot
   * - energy before the shift
     - 19 bits
     - 2 x 511^2 = 522,242
   * - energy after the shift
     - at most 65,280
     - 522,242 / 8, so the largest total fits in 16 bits
   * - tracking loop latency
     - at most 9 core cycles
     - from dump to NCO word, by the requirements
   * - macro area
     - 619,086 um2
     - 4 x 79,720 + 2 x 150,103
   * - energy channel
     - 250 um
     - 105,273 um2 / 0.65 / 784.48 um = 206.5 um, 55 rows of 3.78 um and
       two 20 um halos
   * - timing correction c and code NCO rate r
     - -2^26 to +2^26
     - the largest power of two at or below 2^30 / 9, the most that inputs
       11 cycles apart carry (below)

fe_interp spends 2 cycles on an input and 8 on each output, and an input
carries 2^30 / (2^30 - c) outputs on average. With inputs as close as 11
cycles apart, the mean cost 2 + 8 / (1 - c / 2^30) must stay at or below 11
cycles, so c must not exceed 2^30 / 9. At 2^27 the cost is 11.14 cycles and
the one-sample buffer is overrun, and at 2^26 it is 10.53. An input with two
outputs takes 18 cycles, so the next sample waits 7 cycles in the buffer. An
input with one output takes 10 cycles and one with none 2, so with inputs at
least 11 cycles apart the first shortens the wait by at least 1 cycle and the
second by at least 9. The
position after an input with two outputs is at least 2^30 - 2^27 and falls by
at most 2^26 with each input of one output, so the next input with two outputs
comes after at least 13 inputs of one output or after an input of none. The
wait is back to 0 by then, so the buffer is always empty when a sample finds
the interpolator busy. The code NCOs take the same limit, which keeps a
finger's half chip between 64/17 and 64/15 samples.
