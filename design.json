{
  "top": "psync_chip",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/pn_gen.sv",
    "rtl/adc_if.sv",
    "rtl/fe_sine_table.sv",
    "rtl/fe_derot.sv",
    "rtl/fe_interp.sv",
    "rtl/fe_decim.sv",
    "rtl/timebase.sv",
    "rtl/seq.sv",
    "rtl/snap.sv",
    "rtl/srch_lane.sv",
    "rtl/srch.sv",
    "rtl/egy.sv",
    "rtl/finger_dll.sv",
    "rtl/finger.sv",
    "rtl/fll.sv",
    "rtl/dac_if.sv",
    "rtl/ring_if.sv",
    "rtl/regs.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/psync_core.sv",
    "rtl/psync_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "adc_clk",
      "period_ns": 101.725,
      "target_ns": 101.725
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "psync_tb",
    "files": [
      "tb/dac_monitor.sv",
      "tb/psync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs,finger_clear",
      "+test=ring,finger_chips",
      "+test=resets",
      "+test=search_r1",
      "+test=search_r2",
      "+test=search_r3",
      "+test=track",
      "+test=fll",
      "+test=bist",
      "+test=virus",
      "+test=frontend",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/pncode.py",
    "model/search.py",
    "model/loops.py",
    "model/frontend.py"
  ],
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
