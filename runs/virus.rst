Power virus activity
====================

The power virus is the testbench's run ``test=virus``. After a raw snapshot
capture it assigns the three fingers at 16 chips a dump with the timing and
frequency loops closed, gives the carrier NCO a base step, times eight passes,
and then starts the passes of a whole window over random full-scale ADC
samples, with a dump every 64 samples. Its window of exactly 40,000 core
cycles begins on the first whole nanosecond at least 100 cycles after that
command and is printed as the figures virus_start_ns and virus_end_ns. The
testbench counts the rising edges of core_clk in the window, prints the count
as virus_cycles, and fails unless it is 40,000. Ring frames read the snapshot
and energy memories back to back throughout. The sign-off's power check takes
the activity of this window on the final netlist, and its power is the load of
the IR drop check.

Hand-off view
-------------

``make virus`` writes the window's activity on the final netlist to
build/handoff/virus.saif, with a summary in build/handoff/virus.txt. The make
variable VIRUS_NETLIST names the netlist (build/flow/final.v by default), and
scripts/virus_activity.py does the work:

1. It builds the testbench on the RTL in Verilator, runs ``test=virus`` to its
   end, which must pass, and takes the window from its figures, whose
   virus_cycles must be 40,000. A second run counts every read and write at
   the pins of each macro in the window, and the rising edges of core_clk.
2. It builds the testbench on the netlist with the kit's cell, pad and SRAM
   models, runs it to the end of the window, and traces every net of the chip
   from the start of the window.
3. The netlist run must start its window at the same time, report no error,
   and make exactly the RTL's reads and writes at every macro. The RTL and
   netlist runs must each count exactly 40,000 rising edges of core_clk in the
   window, the trace must give core_clk 80,000 toggles (within one, since a
   falling edge can lie on a whole nanosecond at the window's ends), and every
   connected pin of the netlist must have a traced net.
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

.. list-table:: scripts/virus_activity.py as ``make virus`` runs it, 2 jobs, at commit 93eb6a8 on the final netlist of make signoff at 1fe0d62 (md5 82bc99c1)
   :header-rows: 1

   * - Step
     - Time
   * - RTL build and two runs
     - 37 s and 0.9 s a run
   * - netlist build (Verilator, 2 jobs)
     - 482 s
   * - netlist run to the end of the window (one thread)
     - 400 s
   * - whole target
     - 924 s

The view holds 53,765 nets and 185,412 pins, the pin count of the sign-off's
own power run on that netlist. OpenSTA annotated 185,446 pin activities from
it (the 34 ports count twice) and left none unannotated. The window runs from
872,238 to 1,211,319 ns. The same script with the testbench of 1fe0d62, before
the workload change below, took 875 s and gave the window from 866,638 to
1,205,719 ns, the same as the sign-off's own activity run of 1fe0d62.

The check was seen to fail on a planted netlist.
tests/cases/virus_snap_ram1_enable_low.txt ties A_MEN of u_snap_ram1 low in
the script's copy of the netlist, and ``make virus-broken`` expects that run
to fail on the count. The script with that plant, run on the final netlist of
an earlier build (md5 46384eb6), ended with::

    virus: u_core.u_snap_ram1.u_macro has (0, 0) reads and writes on the netlist, (5121, 0) on the RTL
    VIRUS FAIL

Macro accesses
--------------

The counts are those of the RTL runs, and the netlist runs made exactly the
same counts, since the script requires it. Before is the testbench of 1fe0d62,
after is that of 93eb6a8 with the workload change, both on the final netlist
of 1fe0d62. Both runs used the testbench's earlier 1 ps precision, at which
the core clock ran at 8.478 ns. The counts in a window of exactly 40,000
cycles are given under "Window of exactly 40,000 cycles" below.

.. list-table:: Reads and writes in the window against the most that passes allow (scripts/virus_activity.py and virus_report.py)
   :header-rows: 1

   * - Macro
     - Reads before
     - Reads after
     - Most reads from passes
     - Writes before
     - Writes after
     - Most writes from passes
   * - u_snap_ram0
     - 5,109
     - 5,109
     - 5,120
     - 0
     - 0
     - 0
   * - u_snap_ram1
     - 5,121
     - 5,121
     - 5,120
     - 0
     - 0
     - 0
   * - u_snap_ram2
     - 4,996
     - 4,996
     - 5,120
     - 0
     - 0
     - 0
   * - u_snap_ram3
     - 4,609
     - 4,609
     - 5,120
     - 0
     - 0
     - 0
   * - u_egy_ram0
     - 243
     - 1,869
     - 1,875
     - 231
     - 1,857
     - 1,875
   * - u_egy_ram1
     - 245
     - 1,871
     - 1,875
     - 231
     - 1,857
     - 1,875

The maxima follow from the specification. A pass streams one snapshot sample a
cycle and reads a 32-bit word, two samples, every other cycle. Each snapshot
macro holds a quarter of the samples, so it is read 512 times a pass, and a
window of 40,000 cycles overlaps at most ten quarters of one macro, 5,120
reads. The four macros together can give at most one read every other cycle,
20,000 in the window, against 19,837 made in the 40,000-cycle run (19,835 in
the runs above). Snapshot writes come only from captures, which never overlap
passes, so a window of passes has none. A raw capture would write one word
every 24 cycles at most, about 1,670 in the window, with the lanes and the
energy path idle. Ring reads come on top of either memory's count, at most one
a frame of 661 core cycles, 60 in the window.

Every dump of a pass sends 24 lanes to the energy path, that is six energy
words, each read and written once, three in each macro. Dumps come at most
once every 64 samples (log2_len 6), so each energy macro can be read and
written 3 x 40,000 / 64 = 1,875 times. With the default coherent length of
512 samples the virus reached one eighth of that, and with 64 it reaches 99%.

Toggle rate of each unit
------------------------

The rates come from the two views of the final netlist of 1fe0d62, before and
after the workload change. Both views were made with the earlier 1 ps
testbench and its 8.478 ns clock, and the rates were not measured again in the
exact window. A rate is the transitions per core cycle averaged over the nets
that a unit's cells drive, or over the outputs of its registers alone.
Register and macro names give their unit. An unnamed cell joins the unit whose
registers its outputs feed, found forward through other unnamed cells by the
count of input pins. Cells found backwards from the clock pins of registers,
clock gates, latches and macros form the clock tree, clock muxes and gates
included. The scan group holds the scan-enable tree, the lockup latches and
the buffers between chain links. A macro's name alone (egy_ram0) stands for
the cells that drive its pins, mostly ties and pin buffers.

.. list-table:: Toggle rate in the window, transitions per core cycle (scripts/virus_report.py, final netlist of 1fe0d62)
   :header-rows: 1

   * - Unit
     - Nets
     - All nets before
     - All nets after
     - Registers before
     - Registers after
   * - clock tree
     - 1,893
     - 1.871
     - 1.871
     -
     -
   * - srch
     - 12,522
     - 0.256
     - 0.278
     - 0.125
     - 0.170
   * - fe_interp
     - 3,548
     - 0.115
     - 0.111
     - 0.061
     - 0.060
   * - fe_derot
     - 1,890
     - 0.091
     - 0.094
     - 0.048
     - 0.064
   * - fe_decim
     - 942
     - 0.078
     - 0.078
     - 0.037
     - 0.037
   * - snap
     - 1,372
     - 0.078
     - 0.078
     - 0.077
     - 0.077
   * - snapshot macros (data outputs)
     - 128
     - 0.058 to 0.064
     - 0.058 to 0.064
     -
     -
   * - finger0, finger1, finger2
     - 4,738, 5,164, 5,065
     - 0.045, 0.041, 0.042
     - 0.045, 0.042, 0.043
     - 0.030, 0.029, 0.028
     - 0.030, 0.029, 0.029
   * - dac_if
     - 193
     - 0.036
     - 0.036
     - 0.046
     - 0.046
   * - adc_if
     - 878
     - 0.027
     - 0.027
     - 0.016
     - 0.016
   * - fll
     - 2,239
     - 0.016
     - 0.017
     - 0.0004
     - 0.0004
   * - egy
     - 5,066
     - 0.0070
     - 0.049
     - 0.0044
     - 0.040
   * - energy macros (data outputs)
     - 128
     - 0.0004
     - 0.018
     -
     -
   * - energy macro pin drivers (egy_ram0, egy_ram1)
     - 301, 96
     - 0.0060, 0.0010
     - 0.090, 0.0078
     -
     -
   * - ring_if
     - 592
     - 0.0059
     - 0.0059
     - 0.0066
     - 0.0066
   * - timebase
     - 93
     - 0.0033
     - 0.0033
     - 0.0026
     - 0.0026
   * - regs
     - 2,318
     - 0.0020
     - 0.0020
     - 0.0001
     - 0.0001
   * - seq
     - 965
     - 0.0001
     - 0.0002
     - 0.0000
     - 0.0000
   * - mbist and the six collars
     - 1,716
     - 0.0000 to 0.012
     - 0.0000 to 0.012
     - 0.0000
     - 0.0000

Power of each group
-------------------

The sign-off's instance power of the virus window (``make signoff`` at
1fe0d62, power/instances.tsv at the typical corner) is summed here by the same
grouping, read from the netlist that the sign-off run wrote from its own
database. That run used the workload before the change and, like the run of
f0ebd65 below, the earlier 1 ps testbench. The 115,114 fill cells draw nothing
and are left out. The power tables came from::

    python3 scripts/virus_report.py --netlist build/virus/netlist.v \
        --power build/signoff/psync/power/instances.tsv --power-netlist build/signoff/psync/layout/final.v

.. list-table:: Power of each group in mW, workload before the change (sign-off instance power at 1fe0d62)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Total
     - Share
   * - clock tree
     - 1,893
     - 10.552
     - 9.978
     - 20.531
     - 32.2%
   * - srch
     - 12,522
     - 13.477
     - 3.304
     - 16.784
     - 26.3%
   * - finger0, finger1, finger2
     - 14,967
     - 7.882
     - 0.760
     - 8.644
     - 13.6%
   * - egy
     - 5,066
     - 3.672
     - 0.033
     - 3.706
     - 5.8%
   * - fe_interp
     - 3,548
     - 1.734
     - 0.430
     - 2.165
     - 3.4%
   * - snap
     - 1,372
     - 1.630
     - 0.209
     - 1.840
     - 2.9%
   * - mbist and the six collars
     - 1,716
     - 1.688
     - 0.050
     - 1.738
     - 2.7%
   * - pads, pad ring and bond pads
     - 320
     - 0.253
     - 1.394
     - 1.646
     - 2.6%
   * - regs
     - 2,318
     - 1.329
     - 0.009
     - 1.338
     - 2.1%
   * - snapshot macros
     - 4
     - 1.133
     - 0.004
     - 1.140
     - 1.8%
   * - fe_derot
     - 1,890
     - 0.906
     - 0.196
     - 1.102
     - 1.7%
   * - fll
     - 2,239
     - 0.877
     - 0.037
     - 0.915
     - 1.4%
   * - adc_if, dac_if, ring_if and timebase
     - 1,756
     - 0.729
     - 0.056
     - 0.786
     - 1.2%
   * - seq
     - 965
     - 0.612
     - 0.000
     - 0.613
     - 1.0%
   * - fe_decim
     - 942
     - 0.483
     - 0.082
     - 0.565
     - 0.9%
   * - macro pin drivers and ties
     - 878
     - 0.033
     - 0.143
     - 0.178
     - 0.3%
   * - psync_core's own registers, scan and reset synchronizers
     - 1,378
     - 0.068
     - 0.001
     - 0.069
     - 0.1%
   * - energy macros
     - 2
     - 0.016
     - 0.000
     - 0.016
     - 0.0%
   * - total
     - 53,776
     -
     -
     - 63.776
     -

Leakage adds 0.01 mW in all. The clock tree and srch together draw 58% of the
power, the concentration that the requirements name as a risk. Most of the
power of egy, seq, regs, mbist and the collars is the internal power of their
registers' clock pins, since their data hardly moved in the window. The energy
macros drew 8 uW each against 0.27 to 0.29 mW for each snapshot macro.

Power with the new workload
---------------------------

``make signoff`` at f0ebd65, the first sign-off run with the workload of
93eb6a8, put the virus window from 872,238 to 1,211,319 ns and its power at
65.93 mW (typical corner), against 63.77 mW at 1fe0d62. It ran the earlier
1 ps testbench with its 8.478 ns clock. The power and IR drop of release 1.0
are those of that window; release 1.1 ran the exact one (last section). The
same command as above, on that run's netlists and instance power, gave the table
below. Each energy macro now draws 0.33 mW against 8 uW, egy 4.00 mW against
3.71 mW, and srch 17.58 mW against 16.78 mW. In the same window the energy
macros made 1,869 and 1,871 reads and 1,857 writes each of the 1,875 that the
passes allow, and the snapshot macros 5,109, 5,121, 4,996 and 4,609 reads, the
counts that the same workload made on the netlist of 1fe0d62. Leakage adds
0.01 mW in all, and the 115,124 fill and tap cells draw nothing. The clock
tree and srch together draw 58% of the power.

.. list-table:: Power of each group in mW, workload of 93eb6a8 (sign-off instance power at f0ebd65)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Total
     - Share
   * - clock tree
     - 1,893
     - 10.552
     - 9.981
     - 20.534
     - 31.1%
   * - srch
     - 12,522
     - 14.003
     - 3.570
     - 17.576
     - 26.7%
   * - finger0, finger1, finger2
     - 14,967
     - 8.093
     - 0.770
     - 8.866
     - 13.4%
   * - egy
     - 5,041
     - 3.701
     - 0.299
     - 4.000
     - 6.1%
   * - fe_interp
     - 3,548
     - 1.751
     - 0.417
     - 2.168
     - 3.3%
   * - snap
     - 1,372
     - 1.634
     - 0.209
     - 1.844
     - 2.8%
   * - mbist and the six collars
     - 1,716
     - 1.695
     - 0.061
     - 1.757
     - 2.7%
   * - pads, pad ring and bond pads
     - 320
     - 0.253
     - 1.398
     - 1.652
     - 2.5%
   * - regs
     - 2,318
     - 1.331
     - 0.009
     - 1.340
     - 2.0%
   * - snapshot macros
     - 4
     - 1.133
     - 0.004
     - 1.140
     - 1.7%
   * - fe_derot
     - 1,890
     - 0.886
     - 0.190
     - 1.077
     - 1.6%
   * - fll
     - 2,239
     - 0.865
     - 0.038
     - 0.904
     - 1.4%
   * - adc_if, dac_if, ring_if and timebase
     - 1,756
     - 0.729
     - 0.056
     - 0.786
     - 1.2%
   * - energy macros
     - 2
     - 0.650
     - 0.002
     - 0.653
     - 1.0%
   * - seq
     - 965
     - 0.613
     - 0.000
     - 0.613
     - 0.9%
   * - fe_decim
     - 942
     - 0.483
     - 0.082
     - 0.565
     - 0.9%
   * - macro pin drivers and ties
     - 875
     - 0.081
     - 0.304
     - 0.386
     - 0.6%
   * - psync_core's own registers, scan and reset synchronizers
     - 1,378
     - 0.073
     - 0.001
     - 0.074
     - 0.1%
   * - total
     - 53,748
     -
     -
     - 65.935
     -

Idle units and the workload change
----------------------------------

Before commit 93eb6a8 the energy path idled although the design lets it work.
The raw capture set SRCH_CFG to 0x6909 (512 samples a dump, dump shift 9,
energy shift 6), so a lane's dump of random samples was about 2,400 at one
standard deviation, it scaled to about 4, and almost every energy rounded to
0. egy and the energy macros then saw almost no data, and their
read-modify-writes ran at one eighth of the rate that the design allows. The
carrier NCO also stood still apart from the frequency loop's correction,
because FE_NCO_BASE stayed 0.

The fix is in the workload, not the design. Since 93eb6a8 the raw capture sets
SRCH_CFG to 0x9206, which gives a dump every 64 samples, a dump shift of 2
that keeps most scaled dumps below 511 (a 64-sample dump has a standard
deviation of about 840), and the energy shift of 9 that the specification
gives for 64 dumps a pass. After CTRL the run writes FE_NCO_BASE with
0x1357_9BDF, which moves the carrier angle on every sample. On the same
netlist the energy macros now make 99% of their possible read-modify-writes,
egy's registers toggle nine times as often, srch's registers 36% more and
fe_derot's 33% more. The pass still takes 4,146 cycles, and no other unit
moved by more than 0.005. The same change, run earlier on the final netlist of
another build (md5 46384eb6), gave the same counts and unit rates within
0.001.

The other units idle by design or run at their own fixed rate. BIST owns the
macros only outside a search, so mbist and the collars stay idle in any window
of passes. The fingers, the FLL and the front end already run at their
fastest settings (16 chips a dump, loops closed), regs and ring_if are limited
by the ring's 10 MHz frames, and seq only starts passes.

Window of exactly 40,000 cycles
-------------------------------

The testbench ran at a precision of 1 ps until this change. The core clock's
half period of 4.2385 ns was rounded to 4.239 ns, so the clock ran at
8.478 ns, and the window printed from the nominal period held 39,995.5 core
cycles. The view of release 1.0 (``make virus`` in ``make signoff`` at
f0ebd65) reports::

    window 872238 to 1211319 ns, 39995.5 core cycles (40000 at the nominal period)

The testbench now has a precision of 100 fs (``timescale 1ns/100fs``), at
which the half periods of the core clock and of the ADC clock (50.8625 ns) are
exact. The window starts on a whole nanosecond, and 40,000 periods of
8.477 ns are 339,080 ns, so both ends are printed exactly. The rising edges of
core_clk lie at 7.5385 + 8.477k ns and never on a whole nanosecond, so the
count of edges in [virus_start_ns, virus_end_ns) does not depend on the order
of events at either end. Verilator writes the finest precision of the build
as the trace's TIMESCALE, now 100fs, and scripts/virus_activity.py reads it
in any unit from s to fs. The workload's register accesses and passes are
unchanged.

The other files built with a testbench were checked for the same rounding.
tb/dac_monitor.sv stays at 1 ps, because its only delay is 1 ps. The wrapper
that the script writes also stays at 1 ps, because it waits whole nanoseconds
only. ``--timescale 1ns/1ps`` in the script and in tests/unit/run.sh sets the
default for files without a directive, that is the RTL and the netlist, which
have no delays. The unit benches that run the core period, the reset sweep,
the whole-window bench and the four-state bench still round its half period at
1 ps, but they count core cycles by their edges or check function, and time no
window, so they are unchanged.

The testbench and script of aeef3ec were run with the final netlist of release
1.0 (build/flow/final.v of ``make signoff`` at f0ebd65, md5 adb233da) as
``--netlist``::

    python3 scripts/virus_activity.py --netlist build/flow/final.v --out OUT --work WORK --threads 2

They ran from a working tree of 4c14408 that held the same two files, so the
summary names 4c14408 with local changes. The run ended in VIRUS PASS with
these lines::

    window 872239 to 1211319 ns, 40000 core cycles in the bench and in the RTL and netlist runs, 80000 core_clk toggles in the trace at 100fs
    pass_cycles 4145
    annotated 185388 pin activities

.. list-table:: The virus window on the final netlist of release 1.0, with the 1 ps and the 100 fs testbench
   :header-rows: 1

   * - Figure
     - 1 ps (make virus at f0ebd65, 12 jobs)
     - 100 fs (aeef3ec, 2 jobs)
   * - window
     - 872,238 to 1,211,319 ns (339,081 ns)
     - 872,239 to 1,211,319 ns (339,080 ns)
   * - core cycles in the window
     - 39,995.5, from the trace
     - 40,000 in the bench, the RTL run and the netlist run
   * - core_clk toggles in the trace
     - 79,991
     - 80,000
   * - trace time scale
     - 1ps
     - 100fs
   * - pass_cycles
     - 4,146
     - 4,145
   * - reads of u_snap_ram0 to u_snap_ram3
     - 5,109, 5,121, 4,996, 4,609
     - 5,109, 5,121, 4,998, 4,609
   * - reads and writes of u_egy_ram0 and u_egy_ram1
     - 1,869 and 1,857, 1,871 and 1,857
     - 1,869 and 1,857, 1,871 and 1,857
   * - nets, pins and annotated pin activities of the view
     - 53,737, 185,354, 185,388
     - 53,737, 185,354, 185,388
   * - netlist build, netlist run, whole script
     - 310 s, 554 s, 892 s
     - 407 s, 407 s, 851 s

The bench's pass figure fell from 4,146 to 4,145 cycles. It divides the time
of eight passes by 8.477 ns, which overstated a pass by 0.012% while the clock
ran at 8.478 ns. A copy of the testbench built at 1 ps gives 4,146 again, and
its virus run fails on the new count::

    FIGURE virus_cycles 39996
    ERROR 1211319.0 ns: the virus window holds 39996 core cycles, not 40,000
    BENCH FAIL (1 errors)

The script with the plant of ``make virus-broken``, on the same netlist and
with its own work folder, still fails on the count of the tied macro, after
the netlist run has counted its 40,000 cycles::

    virus: u_core.u_snap_ram1.u_macro has (0, 0) reads and writes on the netlist, (5121, 0) on the RTL
    VIRUS FAIL

``signoff run signoff/psync.toml --only bench`` with the new testbench passed
17 of 17 items, every one of the twelve runs included, with
bench_virus_cycles=40000 and bench_pass_cycles=4145. The RTL bench's
``test=virus`` alone, built by tests/unit/run.sh, prints the same window and
count. The script's own checks of the cycle count and of the clock's toggles
were not seen to fail on a plant.

What was not run
----------------

The sign-off's power and IR checks have not run the window of exactly 40,000
cycles, only its bench check has. Power, IR drop, the toggle rates, the power
of each group and the counts under Macro accesses therefore still come from
the older window with the 8.478 ns clock. The view is the functional mode's window
only, at zero delay, so it has no glitches, like the sign-off's own activity.
The netlist run stops at the end of the window, so the rest of ``test=virus``
on the netlist is left to the sign-off's gate-level runs. No activity was
taken from an RTL trace, and no tool other than OpenSTA has read the view. The
grouping of unnamed cells into units follows their fanout and is an
attribution, not a hierarchy that synthesis kept.

Release 1.1
-----------

``make signoff`` at 6caba86, the layout of release 1.1 with egy in the energy
channel, is the first sign-off run with the 100 fs testbench. Its bench put the
window from 872,239 to 1,211,319 ns with bench_virus_cycles=40000 and
bench_pass_cycles=4145, and sign-off's power check counted activity over that
window: 66.28 mW at the typical corner, against 65.93 mW for release 1.0 in
its 39,995.5-cycle window. ``make virus`` in the same run, on its final
netlist (md5 8bb2d539), reported::

    window 872239 to 1211319 ns, 40000 core cycles in the bench and in the RTL and netlist runs, 80000 core_clk toggles in the trace at 100fs
    annotated 186422 pin activities

with the same macro accesses as the 100 fs run above: 5,109, 5,121, 4,998 and
4,609 snapshot reads, and 1,869 and 1,871 reads and 1,857 writes each at the
energy macros. The toggle rates and the group power tables above were not
made again for release 1.1.

Release 1.2 (holdover ECO)
--------------------------

The ECO of release 1.2 adds seven gates to the frequency loop and the
register read data. ``make virus`` ran on each of the two final netlists of
the make signoff run on commit 0fd820b, in a clean clone with an empty build
folder (see the ECO's run record, Frequency-loop holdover ECO): on release
1.1's netlist (md5 8bb2d539, the same as release 1.1's own ``make signoff``
run) with design.json, in its hand-off step, and on the ECO's netlist (md5
1cdc345a) with the patched RTL and bench (``VIRUS_DESIGN=build/eco/design.json``),
in the ECO's hand-off step. scripts/virus_report.py then read each summary
and SAIF with the instance power of that netlist's sign-off step
(``signoff run signoff/psync.toml`` and ``signoff run
signoff/psync_holdover.toml`` in the same run).

Both runs put the window from 872,239 to 1,211,319 ns and counted 40,000
core cycles in the bench and in the RTL and netlist runs, with 80,000
core_clk toggles in the trace and 4,145 cycles a pass. The macro accesses are
the same in both: 5,109, 5,121, 4,998 and 4,609 snapshot reads, and 1,869 and
1,871 reads and 1,857 writes each at the energy macros. The ECO's view holds
54,274 nets and 186,410 pins (release 1.1: 54,267 and 186,388), and OpenSTA
annotated 186,444 pin activities (186,422).

.. list-table:: Toggle rate (transitions per core cycle) and power (mW, typ) of the groups that differ, release 1.1 against 1.2
   :header-rows: 1

   * - Group
     - Cells 1.1 / 1.2
     - Toggle rate, all nets
     - Toggle rate, registers
     - Power
   * - fll
     - 2,534 / 2,539
     - 0.0149 / 0.0148
     - 0.0004 / 0.0003
     - 0.901 / 0.932
   * - regs
     - 2,374 / 2,376
     - 0.0020 / 0.0020
     - 0.0001 / 0.0001
     - 1.341 / 1.341
   * - fe_derot
     - 1,961 / 1,961
     - 0.0957 / 0.0952
     - 0.0637 / 0.0630
     - 1.100 / 1.109
   * - dac_if
     - 197 / 197
     - 0.0360 / 0.0355
     - 0.0457 / 0.0455
     - 0.241 / 0.242
   * - pads
     - 272 / 272
     - 0.0872 / 0.0871
     - (none)
     - 1.781 / 1.775
   * - clock tree
     - 1,855 / 1,855
     - 1.8821 / 1.8821
     - (none)
     - 20.719 / 20.719
   * - whole chip
     - 168,796 / 168,808 instances
     -
     -
     - 66.283 / 66.319

Every other group has the same toggle rates within 0.0001 and the same power
within 0.001 mW. The patched bench's virus workload is the same as release
1.1's. The window runs on random ADC samples, and the patched loop holds
while finger 0 is unlocked, so the carrier correction, the derotator and the
DAC port can switch differently; the small changes in those groups fit that,
but the runs do not record finger 0's lock in the window, so the cause is
not shown. The loop's own power rises by 0.031 mW with its five new gates.

scripts/virus_activity.py's own count of 40,000 core cycles was seen to fail
on a bad input: ``make virus-cycles-broken`` moves the end of the RTL run's
window one core period early (tests/cases/virus_window_short.txt), after the
bench's count has passed, and requires the script to end with::

    virus: the RTL run counts 39999 core cycles in the window, not 40000
    VIRUS FAIL

It did, on release 1.1's netlist in the same build folder (40 s).
