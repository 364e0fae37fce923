Power virus activity
====================

The power virus is the testbench's run ``test=virus``. After a raw snapshot
capture it assigns the three fingers at 16 chips a dump with the timing and
frequency loops closed, times eight passes, and then starts the passes of a
whole window over random full-scale ADC samples. Its window of 40,000 core
cycles begins 100 cycles after that command and is printed as the figures
virus_start_ns and virus_end_ns. Ring frames read the snapshot and energy
memories back to back throughout. The sign-off's power check takes the
activity of this window on the final netlist, and its power is the load of the
IR drop check.

Hand-off view
-------------

``make virus`` writes the window's activity on the final netlist to
build/handoff/virus.saif, with a summary in build/handoff/virus.txt. The make
variable VIRUS_NETLIST names the netlist (build/flow/final.v by default), and
scripts/virus_activity.py does the work:

1. It builds the testbench on the RTL in Verilator, runs ``test=virus`` to its
   end, which must pass, and takes the window from its figures. A second run
   counts every read and write at the pins of each macro in the window.
2. It builds the testbench on the netlist with the kit's cell, pad and SRAM
   models, runs it to the end of the window, and traces every net of the chip
   from the start of the window.
3. The netlist run must start its window at the same time, report no error,
   and make exactly the RTL's reads and writes at every macro. The core clock
   must make the window's cycles within 0.1%, and every connected pin of the
   netlist must have a traced net.
4. The view gives every cell pin the activity of its net under the scope
   psync_tb/dut, because OpenSTA annotates pins and not the nets of a flat
   netlist. The script reads it back with ``read_saif -scope psync_tb/dut``
   and reports how many pins it annotated.

Two tool limits needed a workaround. Verilator drives the delayed nets of
``$setuphold`` but not those of ``$recrem``, so the twelve flop and latch
models with an asynchronous reset stayed in reset and every register read 0.
The first netlist run failed at once, with ring_fo stuck low. The script now
adds an assignment from the pin to each such net in a copy of the kit's model.
Verilator's SAIF counts toggles from ``$dumpvars`` on but books the time
before it as low and gives the whole run as the duration, so the script moves
every net's times into the window and checks that they add up to it.

.. list-table:: ``make virus THREADS=2`` on the final netlist of commit 573b3be (md5 f3ff30fd), run from 5f17cdf with this record's scripts
   :header-rows: 1

   * - Step
     - Time
   * - RTL build and two runs
     - 50 s and 1.0 s a run
   * - netlist build (Verilator, 2 jobs)
     - 525 s
   * - netlist run to the end of the window (one thread)
     - 471 s
   * - whole target
     - 1,050 s

The view holds 53,633 nets and 185,141 pins, and OpenSTA annotated 185,175 pin
activities from it (the 34 ports count twice), leaving none unannotated. Its
window runs from 866,638 to 1,205,719 ns, the same as the sign-off's own
activity run.

The check was seen to fail on a planted netlist.
tests/cases/virus_snap_ram1_enable_low.txt ties A_MEN of u_snap_ram1 low in
the script's copy of the netlist, and ``make virus-broken`` expects that run
to fail on the count. Run on the netlist of an earlier build (md5 46384eb6),
it ended with::

    virus: u_core.u_snap_ram1.u_macro has (0, 0) reads and writes on the netlist, (5121, 0) on the RTL
    VIRUS FAIL

Macro accesses
--------------

The counts are those of the RTL run. The netlist run made exactly the same
counts, since the script requires it. The window holds 39,995.5 core cycles
rather than 40,000, because the testbench's half period of 4.2385 ns is
rounded to 4.239 ns at its 1 ps precision, so the clock runs at 8.478 ns.

.. list-table:: Reads and writes in the window against the most that passes allow (make virus, final netlist of 573b3be)
   :header-rows: 1

   * - Macro
     - Reads
     - Most reads from passes
     - Writes
     - Most writes from passes
   * - u_snap_ram0
     - 5,109
     - 5,120
     - 0
     - 0
   * - u_snap_ram1
     - 5,121
     - 5,120
     - 0
     - 0
   * - u_snap_ram2
     - 4,996
     - 5,120
     - 0
     - 0
   * - u_snap_ram3
     - 4,609
     - 5,120
     - 0
     - 0
   * - u_egy_ram0
     - 243
     - 1,875
     - 231
     - 1,875
   * - u_egy_ram1
     - 245
     - 1,875
     - 231
     - 1,875

The maxima follow from the specification. A pass streams one snapshot sample
a cycle and reads a 32-bit word, two samples, every other cycle. Each snapshot
macro holds a quarter of the samples, so it is read 512 times a pass, and a
window of 39,995.5 cycles overlaps at most ten quarters of one macro, 5,120
reads. The four macros together can give at most one read every other cycle,
19,998 in the window, against the 19,835 made. Snapshot writes come only from
captures, which never overlap passes, so a window of passes has none. A raw
capture would write one word every 24 cycles at most, about 1,670 in the
window, with the lanes and the energy path idle. Ring reads come on top of
either memory's count, at most one a frame of 661 core cycles, 60 in the
window.

Every dump of a pass sends 24 lanes to the energy path, that is six energy
words, each read and written once, three in each macro. Dumps come at most
once every 64 samples (log2_len 6), so each energy macro can be read and
written 3 x 39,995.5 / 64 = 1,875 times. The virus uses the default coherent
length of 512 samples, so it reaches one eighth of that.

Toggle rate of each unit
------------------------

The rates come from the hand-off view of the final netlist of commit 573b3be,
as transitions per core cycle averaged over the nets that a unit's cells
drive, and over the outputs of its registers alone. Register and macro names
give their unit. An unnamed cell joins the unit whose registers its outputs
feed, found forward through other unnamed cells by the count of input pins.
Cells found backwards from the clock pins of registers, clock gates, latches
and macros form the clock tree, clock muxes and gates included. The scan
group holds the scan-enable tree, the lockup latches and the buffers between
chain links. A macro's name alone (snap_ram0) stands for the cells that drive
its pins, mostly ties and pin buffers.

.. list-table:: Toggle rate in the window (make virus and scripts/virus_report.py, final netlist of 573b3be)
   :header-rows: 1

   * - Unit
     - Nets
     - All nets
     - Registers
   * - clock tree
     - 1,867
     - 1.868
     -
   * - srch
     - 12,503
     - 0.256
     - 0.125
   * - fe_interp
     - 3,538
     - 0.115
     - 0.061
   * - fe_derot
     - 1,900
     - 0.092
     - 0.048
   * - snap
     - 1,372
     - 0.079
     - 0.077
   * - fe_decim
     - 957
     - 0.079
     - 0.037
   * - snapshot macros (data outputs)
     - 128
     - 0.058 to 0.064
     -
   * - finger0, finger1, finger2
     - 4,724, 5,144, 5,030
     - 0.045, 0.042, 0.042
     - 0.030, 0.029, 0.028
   * - dac_if
     - 198
     - 0.035
     - 0.046
   * - adc_if
     - 877
     - 0.027
     - 0.016
   * - fll
     - 2,259
     - 0.016
     - 0.0004
   * - egy
     - 5,088
     - 0.0071
     - 0.0044
   * - ring_if
     - 592
     - 0.0059
     - 0.0066
   * - timebase
     - 93
     - 0.0033
     - 0.0026
   * - regs
     - 2,323
     - 0.0020
     - 0.0001
   * - energy macros (data outputs)
     - 128
     - 0.0004
     -
   * - seq
     - 961
     - 0.0001
     - 0.0000
   * - mbist and the six collars
     - 1,587
     - 0.0000 to 0.014
     - 0.0000

Power of each group
-------------------

The sign-off's instance power of the virus window (``make signoff`` on commit
573b3be, power/instances.tsv at the typical corner) is summed here by the
same grouping, read from the netlist that the sign-off run wrote from its own
database. The 114,990 fill cells draw nothing and are left out. The tables of
accesses, toggle rates and power came from::

    python3 scripts/virus_report.py --netlist build/virus/netlist.v \
        --power build/signoff/psync/power/instances.tsv --power-netlist build/signoff/psync/layout/final.v

.. list-table:: Power of each group in mW (sign-off instance power, commit 573b3be, grouped by scripts/virus_report.py)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Total
     - Share
   * - clock tree
     - 1,867
     - 10.431
     - 9.913
     - 20.345
     - 32.0%
   * - srch
     - 12,503
     - 13.473
     - 3.302
     - 16.778
     - 26.4%
   * - finger0, finger1, finger2
     - 14,898
     - 7.882
     - 0.753
     - 8.638
     - 13.6%
   * - egy
     - 5,088
     - 3.671
     - 0.033
     - 3.705
     - 5.8%
   * - fe_interp
     - 3,538
     - 1.733
     - 0.437
     - 2.171
     - 3.4%
   * - snap
     - 1,372
     - 1.631
     - 0.227
     - 1.858
     - 2.9%
   * - pads, pad ring and bond pads
     - 320
     - 0.260
     - 1.447
     - 1.706
     - 2.7%
   * - mbist and the six collars
     - 1,587
     - 1.680
     - 0.025
     - 1.705
     - 2.7%
   * - regs
     - 2,323
     - 1.328
     - 0.009
     - 1.337
     - 2.1%
   * - snapshot macros
     - 4
     - 1.133
     - 0.019
     - 1.154
     - 1.8%
   * - fe_derot
     - 1,900
     - 0.907
     - 0.200
     - 1.107
     - 1.7%
   * - fll
     - 2,259
     - 0.877
     - 0.034
     - 0.912
     - 1.4%
   * - adc_if, dac_if, ring_if and timebase
     - 1,760
     - 0.727
     - 0.054
     - 0.782
     - 1.2%
   * - seq
     - 961
     - 0.613
     - 0.000
     - 0.613
     - 1.0%
   * - fe_decim
     - 957
     - 0.484
     - 0.085
     - 0.569
     - 0.9%
   * - macro pin drivers and ties
     - 895
     - 0.041
     - 0.151
     - 0.192
     - 0.3%
   * - psync_core's own registers, scan and reset synchronizers
     - 1,410
     - 0.069
     - 0.001
     - 0.070
     - 0.1%
   * - energy macros
     - 2
     - 0.016
     - 0.000
     - 0.016
     - 0.0%
   * - total
     - 53,644
     -
     -
     - 63.658
     -

Leakage adds 0.01 mW in all. The clock tree and srch together draw 58% of the
power, the concentration that the requirements name as a risk. Most of the
power of egy, seq, regs, mbist and the collars is the internal power of their
registers' clock pins, since their data hardly move in the window. The energy
macros draw 8 uW each against 0.27 to 0.30 mW for each snapshot macro.

Idle units and the proposed workload
------------------------------------

The energy path idles although the design lets it work. With SRCH_CFG at
0x6909 (512 samples a dump, dump shift 9, energy shift 6) a lane's dump of
random samples is about 2,400 at one standard deviation, so it scales to about
4 and almost every energy rounds to 0. egy and the energy macros then see
almost no data, and their read-modify-writes run at one eighth of the rate
that the design allows. The carrier NCO also stands still apart from the
frequency loop's correction, because FE_NCO_BASE stays 0.

The fix is in the workload, not the design. The proposed ``test=virus`` runs
its raw capture with SRCH_CFG at 0x9206 in place of 0x6909, which gives a dump
every 64 samples, a dump shift of 2 that keeps most scaled dumps below 511 (a
64-sample dump has a standard deviation of about 840), and the energy shift of
9 that the specification gives for 64 dumps a pass. After CTRL it writes
FE_NCO_BASE with 0x1357_9BDF, which moves the carrier angle on every sample.
The change is applied in the commit that follows the make signoff run of
1fe0d62, so that run still used the present workload.

The proposal was run through scripts/virus_activity.py on a copy of the
testbench with the change, on the final netlist of an earlier build (md5
46384eb6), beside the present workload on the same netlist. The run passed,
the pass still took 4,146 cycles, and the rate of every other unit moved by
less than 0.005.

.. list-table:: Present and proposed workload (scripts/virus_activity.py and virus_report.py, netlist md5 46384eb6)
   :header-rows: 1

   * - Item
     - Present
     - Proposed
   * - energy macro reads, each
     - 243 and 245
     - 1,869 and 1,871
   * - energy macro writes, each
     - 231
     - 1,857
   * - egy, all nets
     - 0.0070
     - 0.049
   * - egy, registers
     - 0.0044
     - 0.040
   * - energy macro data outputs
     - 0.0004
     - 0.018
   * - energy macro pin drivers
     - 0.0065 and 0.0010
     - 0.089 and 0.022
   * - srch, all nets
     - 0.256
     - 0.278
   * - srch, registers
     - 0.125
     - 0.170
   * - fe_derot, registers
     - 0.048
     - 0.064

The other units idle by design or run at their own fixed rate. BIST owns the
macros only outside a search, so mbist and the collars stay idle in any window
of passes. The fingers, the FLL and the front end already run at their
fastest settings (16 chips a dump, loops closed), regs and ring_if are limited
by the ring's 10 MHz frames, and seq only starts passes.

What was not run
----------------

The sign-off has not run the proposed workload, so its power and IR drop are
not measured. The view is the functional mode's window only, at zero delay,
so it has no glitches, like the sign-off's own activity. The netlist run
stops at the end of the window, so the rest of ``test=virus`` on the netlist
is left to the sign-off's gate-level runs. No activity was taken from an RTL
trace, and no tool other than OpenSTA has read the view. The grouping of
unnamed cells into units follows their fanout and is an attribution, not a
hierarchy that synthesis kept.
