PSYNC interface
===============

This document gives what is seen at the pins and in the registers, and the
outcome wherever two requests meet on one address or resource. The structure
and arithmetic behind it are in the PSYNC specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Clock
     - Function
   * - core_clk
     - in
     - north
     - own
     - core clock, 117.9648 MHz
   * - rst_n
     - in
     - north
     - none
     - reset, active low, asynchronous, at least 1 us
   * - adc_clk
     - in
     - west
     - own
     - ADC forwarded clock, 9.8304 MHz
   * - adc_d[7:0]
     - in
     - west
     - adc_clk, both edges
     - I after the rising edge, Q after the falling edge, two's complement
   * - dac_sclk
     - out
     - east
     - core_clk / 12
     - DAC serial clock, 9.8304 MHz
   * - dac_sdo
     - out
     - east
     - dac_sclk
     - DAC data, MSB first, stable 20 ns either side of the rising edge
   * - dac_csn
     - out
     - east
     - dac_sclk
     - DAC frame select, active low
   * - sts[3:0]
     - out
     - east
     - quasi-static
     - status, see below
   * - ring_clk
     - in
     - south
     - own
     - ring clock, 10 MHz; 25 MHz test clock in shift and capture
   * - ring_di, ring_fi
     - in
     - south
     - ring_clk
     - ring data and frame
   * - ring_do, ring_fo
     - out
     - south
     - ring_clk
     - forwarded ring data and frame, 8 cycles later
   * - tst_mode
     - in
     - south
     - static
     - test mode, selects ring_clk on every tree
   * - tst_se
     - in
     - south
     - ring_clk
     - scan enable
   * - tst_bist
     - in
     - south
     - static
     - memory BIST mode
   * - tst_si[3:0]
     - in
     - south
     - ring_clk
     - scan inputs
   * - tst_so[3:0]
     - out
     - south
     - ring_clk
     - scan outputs

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Timing at the pins
   * - adc_d
     - Data settle within 20 ns of each adc_clk edge and hold 2 ns, so the
       input delay is 2 to 20 ns on both edges.
   * - ring_di, ring_fi
     - Input delay 2 to 12 ns after the rising edge of ring_clk.
   * - ring_do, ring_fo
     - At most 12 ns clock-to-out and at least 2 ns hold, so the output delay
       is -2 to 88 ns.
   * - dac_sdo, dac_csn
     - Stable 20 ns either side of the rising edge of dac_sclk at the pins,
       an output delay of -20 to 20 ns against that pin.
   * - sts
     - Registered in the core domain and changed only by events that software
       polls. Read after at least 1 us.
   * - outputs
     - Each drives 10 pF.

.. list-table:: sts
   :header-rows: 1

   * - Bit
     - func mode (tst_bist = 0)
     - bist mode (tst_bist = 1)
   * - 0
     - STATUS.search_done
     - STATUS.bist_done
   * - 1
     - STATUS.search_busy
     - STATUS.bist_pass
   * - 2
     - finger 0 locked
     - STATUS.bist_fail
   * - 3
     - STATUS.overload
     - STATUS.bist_busy

Registers
---------

Registers are 32 bits at 16-bit word addresses, reached by ring frames. Bits
not listed read 0 and ignore writes. Addresses not listed read 0 and ignore
writes. A write to a read-only register is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5053_02LL
     - 7:0 LANES, 15:8 revision (0x02), 31:16 0x5053
   * - 0x0001
     - CTRL
     - RW
     - 0
     - 0 adc_reset, 1 dsp_reset, 2 snap_raw, 3 fll_enable, 4 timing_enable
   * - 0x0002
     - CMD
     - WO, reads 0
     - 0
     - 0 search, 1 passes, 2 abort, 3 bist_start (each a one-cycle pulse on a
       write of 1)
   * - 0x0003
     - STATUS
     - RO
     - 0
     - 0 search_busy, 1 search_done, 2 overload, 3 bist_busy, 4 bist_done,
       5 bist_pass, 6 bist_fail, 10:8 finger 2 to 0 locked, 11 dac_busy
   * - 0x0004
     - SRCH_CFG
     - RW
     - 0x0000_6909
     - 3:0 log2_len (6 to 12), 7:4 snapshots - 1, 11:8 dump_shift,
       15:12 energy_shift
   * - 0x0005
     - SRCH_PASS
     - RW
     - 0
     - 7:0 first, 23:16 count (0 runs to the end of the window)
   * - 0x0006
     - WIN_BASE
     - RW
     - 0
     - 15:0 window base in half chips
   * - 0x0007
     - SNAP_TB
     - RO
     - 0
     - 15:0 time base at the first sample of the last snapshot
   * - 0x0008
     - TB_NOW
     - RO
     - 0
     - 15:0 current time base count
   * - 0x0009
     - SRCH_PROGRESS
     - RO
     - 0
     - 7:0 passes completed in the current round, 19:16 round, from 0
   * - 0x0010 to 0x0017
     - TOP0 to TOP7
     - RO
     - 0
     - 11:0 hypothesis, 15 valid, 31:16 energy; TOP0 is the strongest, and an
       empty entry reads 0
   * - 0x0020
     - FE_NCO_BASE
     - RW
     - 0
     - 31:0 carrier NCO base step per ADC sample
   * - 0x0021
     - FE_NCO_CORR
     - RO
     - 0
     - 31:0 frequency loop correction, signed; 0 while finger 0 is not
       locked
   * - 0x0022
     - TIMING_CORR
     - RO
     - 0
     - 31:0 finger 0's correction to the timing NCO, signed
   * - 0x0028
     - FLL_CFG
     - RW
     - 0x0000_0829
     - 3:0 scale_shift, 7:4 kp_shift, 11:8 ki_shift
   * - 0x0029
     - DAC_WORD
     - RO
     - 0x0000_8000
     - 15:0 current DAC word, held while finger 0 is not locked
   * - 0x002A
     - DAC_INIT
     - RW
     - 0x0000_8000
     - 15:0 DAC word after rst_n or a DSP reset
   * - 0x0030 + 8 f
     - FNG_CTRL (finger f, 0 to 2)
     - RW
     - 0
     - 0 enable
   * - 0x0031 + 8 f
     - FNG_HYP
     - RW
     - 0
     - 11:0 hypothesis
   * - 0x0032 + 8 f
     - FNG_CFG
     - RW
     - 0x0091_5040
     - 8:0 chips a dump (16 to 256), 15:12 kp_shift, 19:16 ki_shift,
       23:20 scale_shift
   * - 0x0033 + 8 f
     - FNG_STATUS
     - RO
     - 0
     - 0 locked, 15:8 dumps since assignment (saturating)
   * - 0x0034 + 8 f
     - FNG_RATE
     - RO
     - 0
     - 31:0 DLL correction, signed
   * - 0x0035 + 8 f
     - FNG_PROMPT
     - RO
     - 0
     - 15:0 last scaled prompt I, 31:16 last scaled prompt Q, signed
   * - 0x1000 to 0x17FF
     - SNAP_MEM
     - RO
     - memory
     - snapshot word (address - 0x1000)
   * - 0x2000 to 0x2FFF
     - EGY_MEM
     - RO
     - memory
     - 15:0 energy of hypothesis (address - 0x2000)

Values written outside a field's range are clamped: log2_len to 6 to 12 and
chips to 16 to 256.

Frequency loop
--------------

The frequency loop runs while CTRL.fll_enable is 1. Its carrier correction
reads in FE_NCO_CORR, and the carrier NCO steps by FE_NCO_BASE plus
FE_NCO_CORR. Its DAC word reads in DAC_WORD, and the DAC port sends the word
whenever it changes. rst_n and a DSP reset load DAC_WORD from DAC_INIT, and
while the DSP reset is held, DAC_WORD follows DAC_INIT. The port then sends the
word once after the reset. Finger 0's lock reads in
FNG_STATUS.locked of finger 0 (0x0033) and STATUS bit 8, and on sts[2] in func
mode.

The loop updates FE_NCO_CORR and DAC_WORD only while fll_enable is 1 and
finger 0 is locked, and holds otherwise. It decides at each dump of
finger 0 from the lock as it is then, and that decision covers both words of
the dump.

- FE_NCO_CORR reads 0 from the core_clk edge after the one at which finger
  0's lock falls, so the carrier NCO steps by FE_NCO_BASE alone. If the lock
  falls at a dump at which the loop updates, that dump's correction stands in
  FE_NCO_CORR for one core cycle, and the dump still updates DAC_WORD.
- While the loop holds, DAC_WORD keeps its value, so no new DAC frame is sent.
- After finger 0 locks again (FNG_STATUS.locked reads 1), its next dump only
  records and the one after updates FE_NCO_CORR and DAC_WORD again.
- Clearing FNG_CTRL.enable of finger 0, or writing its FNG_HYP while it is
  enabled, clears its lock at the next core_clk edge after the register
  changes, so FE_NCO_CORR reads 0 one edge later.
- Writing CTRL.fll_enable = 0 clears the loop and FE_NCO_CORR. Writing fll_enable = 1 during holdover has no effect until a dump at
  which finger 0 is locked, and that dump only records.
- A DSP reset loads DAC_WORD from DAC_INIT, and so gives up
  a held word unless it has been copied into DAC_INIT.

To keep the held word across a DSP reset, software copies it into DAC_INIT
first:

1. Write CTRL with fll_enable = 0 and the other bits as they are. DAC_WORD
   cannot change while fll_enable is 0, so it cannot change between the read
   and the reset even if finger 0 locks again meanwhile.
2. Read DAC_WORD and write its bits 15:0 into DAC_INIT.
3. Write CTRL with dsp_reset = 1, then with dsp_reset = 0.
4. Write CTRL with fll_enable = 1 when the loop is to run again. This can be
   the write that ends the reset.

DAC_WORD then does not change, so no frame goes out during the reset, and the
one frame that the reset requests, sent once the reset has ended, carries the
held word. Without the copy the word becomes DAC_INIT at the start of the
reset, and a frame carrying it goes out during the reset, before the frame
that follows the reset. After the reset finger 0 assigns itself again,
and the loop updates from the second dump after it locks.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ring write to a register and a unit's update of it in one cycle
     - Configuration registers are written only by the ring. Status fields
       are written only by the units and are read-only. The sticky
       STATUS.overload and STATUS.search_done are cleared only by the start of
       the next search, a DSP reset or rst_n, so there is no write-one-to-clear
       race.
   * - CMD.search or CMD.passes while a search is busy
     - Ignored. CMD.abort ends the busy search.
   * - CMD.search or CMD.passes during a DSP reset, or while BIST is busy
     - Ignored.
   * - CMD.search and CMD.passes in one write
     - CMD.search runs.
   * - CMD.abort with CMD.search or CMD.passes in one write
     - The abort wins. A busy search ends and no new search starts.
   * - CMD.bist_start with CMD.search or CMD.passes in one write
     - BIST runs and the search command is ignored.
   * - A configuration write while a search is busy
     - Takes effect at the next search. The sequencer copies SRCH_CFG,
       SRCH_PASS, WIN_BASE and CTRL.snap_raw at the command.
   * - BIST and functional access to a macro
     - BIST owns the six macros while STATUS.bist_busy is 1. Search commands are
       then ignored, and SNAP_MEM and EGY_MEM read 0. CMD.bist_start during a
       search is ignored. CMD.bist_start while BIST is busy is ignored. BIST
       overwrites the contents of every macro.
   * - Snapshot capture and a pass read of the snapshot
     - Never at once: the sequencer runs each round's capture before its
       passes.
   * - SNAP_MEM or EGY_MEM read during a capture or a search
     - Served in the first cycle in which the macro is free, which comes within
       four cycles. The data are the memory's contents then, which a search
       may be changing, so the order is free.
   * - SNAP_MEM or EGY_MEM read during a DSP reset
     - Served. The DSP reset keeps the memory contents and leaves the memory
       windows running.
   * - A finger reassigned while it tracks
     - The partial dump is discarded and the DLL restarts from zero. The new
       hypothesis is correlated from the first half-chip boundary after the
       next start of a half chip, that is one to two half chips after the
       write.
   * - FNG_CFG or FLL_CFG written while a finger tracks
     - A dump uses the values in force at its strobe, and the running
       interval ends with the N that it started with. New shifts apply from
       the next dump and a new N from the next interval.
   * - A DAC word change during a frame
     - The frame completes; the latest word follows.
   * - Finger 0's lock lost at a dump at which the frequency loop updates
     - FE_NCO_CORR holds that dump's correction for one core cycle and then
       reads 0. The dump's DAC_WORD update still takes place, and later dumps
       hold until finger 0 locks again.
   * - FNG_CTRL.enable cleared, or FNG_HYP written, for finger 0 while the
       frequency loop updates
     - Finger 0's lock is cleared at the next core_clk edge after the register
       changes, and FE_NCO_CORR reads 0 from the edge after that. A dump
       whose strobe came before still updates DAC_WORD if the loop acts on
       it.
   * - CTRL.fll_enable written while the frequency loop holds
     - 0 clears the loop. 1 has no effect until a dump at
       which finger 0 is locked, and that dump only records.
   * - A DSP reset while the frequency loop holds
     - DAC_WORD is loaded from DAC_INIT. Copying DAC_WORD
       into DAC_INIT first keeps the held word (see `Frequency loop`_).
   * - A ring frame during a ring reset or rst_n
     - Not accepted. Frames that arrive during rst_n are not forwarded either,
       since the forward path is in reset.
