Timing at placement
===================

The trial placement (commit 4ec0fa8) missed the -0.42 ns target. The worst
register groups were these:

.. code-block:: text

   -1.62 u_core.u_snap.win_rdata         (31 endpoints)
   -1.61 u_core.u_snap.word              (30)
   -1.04 u_core.g_finger.u_finger.correlation (114)
   -0.79 u_core.u_egy.win_rdata          (16)
   -0.61 u_core.g_finger.u_finger.u_dll.corr  (44)
   -0.50 u_core.g_finger.u_finger.u_dll.integ (43)
   -0.46 u_core.u_fe_derot.phase         (4)
   -0.45 u_core.u_fe_interp.product      (5)

The SRAM read data (6.45 to 6.72 ns clock-to-output at the slow corner) went
through a four-way mux before the snap and window registers. snap and egy now
register each macro's A_DOUT directly and select the macro a cycle later. The
fingers register the code bits and the sample before the accumulate, and the
DLL, FLL, derotator and interpolator split their wide saturating sums over two
cycles within the nine-cycle loop budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4ec0fa8
     - da81878
   * - WNS
     - -1.62 ns
     - 0.00 ns (worst slack +0.08 ns)
   * - TNS
     - -112.89 ns
     - 0.00 ns
   * - failing endpoints
     - 376
     - 0
   * - worst hold (ideal clocks)
     - -0.34 ns
     - -0.24 ns
   * - logic cells
     - 42,414
     - 44,543

The worst path of each unit at da81878:

.. code-block:: text

   +0.08 u_fe_decim    u_core.u_fe_decim.decim_i
   +0.15 u_srch        u_core.u_srch.g_lane.u_lane.accumulator_i
   +0.22 u_fe_interp   u_core.u_fe_interp.position
   +0.30 fingers       u_core.g_finger.u_finger.u_dll.magnitude
   +0.44 u_egy         u_core.u_egy.sort_energy
   +0.48 u_fe_derot    u_core.u_fe_derot.accumulator
   +0.51 collars       u_core.u_collar_egy1.read_data
   +0.60 u_fll         u_core.u_fll.product
   +0.63 u_snap        u_core.u_snap.read_data
   +1.78 u_regs        u_core.u_regs.reg_rdata
   +3.50 u_adc_if      u_core.u_adc_if.read_pointer
   +3.92 u_seq         u_core.u_seq.progress_round

The hold figures use ideal clocks and are left to the clock tree, which gives
the SRAM clock pins their planned lead. The scan flops, clock gates, 5% derate
and uncertainty were all in both runs.
