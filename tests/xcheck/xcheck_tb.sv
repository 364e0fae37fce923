`timescale 1ns/1ps

`define CHECK(signal) if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal));

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.477;
  localparam real ADC_PERIOD_NS = 101.725;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real RESET_NS = 1000.0;
  localparam real CHECK_START_NS = 100.0;
  localparam real AFTER_RESET_NS = 12000.0;

  logic       core_clk;
  logic       rst_n;
  logic       adc_clk;
  logic [7:0] adc_d;
  logic       ring_clk;
  logic       ring_di;
  logic       ring_fi;
  logic       tst_mode;
  logic       tst_se;
  logic       tst_bist;
  logic [3:0] tst_si;
  wire        dac_sclk;
  wire        dac_sdo;
  wire        dac_csn;
  wire  [3:0] sts;
  wire        ring_do;
  wire        ring_fo;
  wire  [3:0] tst_so;

  psync_chip dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .adc_clk  (adc_clk),
    .adc_d    (adc_d),
    .dac_sclk (dac_sclk),
    .dac_sdo  (dac_sdo),
    .dac_csn  (dac_csn),
    .sts      (sts),
    .ring_clk (ring_clk),
    .ring_di  (ring_di),
    .ring_fi  (ring_fi),
    .ring_do  (ring_do),
    .ring_fo  (ring_fo),
    .tst_mode (tst_mode),
    .tst_se   (tst_se),
    .tst_bist (tst_bist),
    .tst_si   (tst_si),
    .tst_so   (tst_so)
  );

  // +undriven=NAME leaves one input floating, to show that the check fails
  string undriven = "";
  int    unknown_count = 0;
  int    sample_count = 0;
  real   release_ns = 0.0;
  bit    checking = 1'b0;

  // each signal is reported the first time it is unknown
  string unknown_names [$];

  function automatic void report_unknown(input string name, input string value);
    bit seen = 1'b0;
    unknown_count++;
    foreach (unknown_names[i]) begin
      if (unknown_names[i] == name) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      unknown_names.push_back(name);
      $display("UNKNOWN %0.3f ns: %s = %s", $realtime, name, value);
    end
  endfunction

  int error_count = 0;

  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks, mutually asynchronous
  initial begin
    core_clk = 1'b0;
    #1.3;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    adc_clk = 1'b0;
    #7.9;
    forever begin
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #23.0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // static inputs and the reset pulse
  initial begin
    void'($value$plusargs("undriven=%s", undriven));
    rst_n = 1'b0;
    tst_mode = (undriven == "tst_mode") ? 1'bz : 1'b0;
    tst_se = (undriven == "tst_se") ? 1'bz : 1'b0;
    tst_bist = (undriven == "tst_bist") ? 1'bz : 1'b0;
    tst_si = (undriven == "tst_si") ? 4'bzzzz : 4'b0000;
    adc_d = (undriven == "adc_d") ? 8'hzz : 8'h00;
    ring_di = (undriven == "ring_di") ? 1'bz : 1'b0;
    ring_fi = (undriven == "ring_fi") ? 1'bz : 1'b0;
    if (undriven != "") begin
      $display("input %s left undriven", undriven);
    end

    #(CHECK_START_NS);
    checking = 1'b1;
    #(RESET_NS - CHECK_START_NS);
    rst_n = 1'b1;
    release_ns = $realtime;
    $display("rst_n low for %0.1f ns, released at %0.1f ns", RESET_NS, release_ns);
  end

  // ADC samples, settled 10 ns after each edge
  logic [7:0] adc_pattern = 8'h5a;

  always @(adc_clk) begin
    #10.0;
    adc_pattern = {adc_pattern[6:0], adc_pattern[7] ^ adc_pattern[5] ^ adc_pattern[4] ^ adc_pattern[3]};
    if (undriven != "adc_d") begin
      adc_d = adc_pattern;
    end
  end

  // one ID read over the ring, so that the frame receiver and the handshake move
  localparam int FRAME_BITS = 56;
  localparam int FRAME_START_CYCLE = 20;

  logic [FRAME_BITS-1:0] frame = {1'b0, 7'd0, 16'h0000, 32'h0000_0000};
  logic [FRAME_BITS-1:0] returned = '0;
  int ring_cycle = -1;
  int frame_bit;
  int return_bit;

  always @(posedge ring_clk) begin
    if (rst_n === 1'b1) begin
      ring_cycle++;
    end
    frame_bit = ring_cycle - FRAME_START_CYCLE;
    #6.0;
    if (undriven != "ring_fi") begin
      ring_fi = (frame_bit == 0);
    end
    if (undriven != "ring_di") begin
      ring_di = (frame_bit >= 0 && frame_bit < FRAME_BITS) ? frame[FRAME_BITS-1-frame_bit] : 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    #50.0;
    return_bit = ring_cycle - FRAME_START_CYCLE - 8;
    if (return_bit >= 0 && return_bit < FRAME_BITS) begin
      returned[FRAME_BITS-1-return_bit] = ring_do;
    end
  end

  // the port sends the DAC word once after rst_n
  int dac_frames = 0;

  always @(negedge dac_csn) begin
    if (rst_n === 1'b1) begin
      dac_frames++;
    end
  end

  // every output, and the control state of every unit, once a core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      sample_count++;

      // pins
      `CHECK(dac_sclk)
      `CHECK(dac_sdo)
      `CHECK(dac_csn)
      `CHECK(sts)
      `CHECK(ring_do)
      `CHECK(ring_fo)
      `CHECK(tst_so)

      // clock roots, gated clocks and resets
      `CHECK(dut.u_core.clk)
      `CHECK(dut.u_core.adc_tree_clk)
      `CHECK(dut.u_core.core_rst_n)
      `CHECK(dut.u_core.adc_rst_n)
      `CHECK(dut.u_core.ring_rst_n)
      `CHECK(dut.u_core.u_ring_if.abort_rst_n)
      `CHECK(dut.u_core.u_srch.bank_clk)
      `CHECK(dut.u_core.g_finger[0].u_finger.gated_clk)
      `CHECK(dut.u_core.g_finger[1].u_finger.gated_clk)
      `CHECK(dut.u_core.g_finger[2].u_finger.gated_clk)
      `CHECK(dut.u_core.dsp_clear)
      `CHECK(dut.u_core.started)
      `CHECK(dut.u_core.dac_resend)

      // ring interface
      `CHECK(dut.u_core.u_ring_if.frame_stage)
      `CHECK(dut.u_core.u_ring_if.replace_stage)
      `CHECK(dut.u_core.u_ring_if.busy)
      `CHECK(dut.u_core.u_ring_if.armed)
      `CHECK(dut.u_core.u_ring_if.bit_index)
      `CHECK(dut.u_core.u_ring_if.frame_write)
      `CHECK(dut.u_core.u_ring_if.frame_taken)
      `CHECK(dut.u_core.u_ring_if.read_loaded)
      `CHECK(dut.u_core.u_ring_if.high_count)
      `CHECK(dut.u_core.u_ring_if.ring_reset)
      `CHECK(dut.u_core.u_ring_if.request)
      `CHECK(dut.u_core.u_ring_if.request_write)
      `CHECK(dut.u_core.u_ring_if.ack_ring)
      `CHECK(dut.u_core.u_ring_if.request_core)
      `CHECK(dut.u_core.u_ring_if.pending)
      `CHECK(dut.u_core.u_ring_if.done)

      // registers and commands
      `CHECK(dut.u_core.u_regs.active)
      `CHECK(dut.u_core.reg_ack)
      `CHECK(dut.u_core.ctrl_adc_reset)
      `CHECK(dut.u_core.ctrl_dsp_reset)
      `CHECK(dut.u_core.ctrl_snap_raw)
      `CHECK(dut.u_core.ctrl_fll_enable)
      `CHECK(dut.u_core.ctrl_timing_enable)
      `CHECK(dut.u_core.cmd_search)
      `CHECK(dut.u_core.cmd_passes)
      `CHECK(dut.u_core.cmd_abort)
      `CHECK(dut.u_core.cmd_bist_start)
      `CHECK(dut.u_core.snap_win_req)
      `CHECK(dut.u_core.egy_win_req)
      `CHECK(dut.u_core.fng_assign)
      `CHECK(dut.u_core.cfg_fng_enable)
      `CHECK(dut.u_core.cfg_log2_len)
      `CHECK(dut.u_core.cfg_snapshots)
      `CHECK(dut.u_core.cfg_pass_first)
      `CHECK(dut.u_core.cfg_pass_count)
      `CHECK(dut.u_core.cfg_fng_chips)

      // sequencer
      `CHECK(dut.u_core.u_seq.state)
      `CHECK(dut.u_core.u_seq.search_busy)
      `CHECK(dut.u_core.u_seq.search_done)
      `CHECK(dut.u_core.u_seq.search_start)
      `CHECK(dut.u_core.u_seq.search_abort)
      `CHECK(dut.u_core.u_seq.capture_start)
      `CHECK(dut.u_core.u_seq.capture_raw)
      `CHECK(dut.u_core.u_seq.pass_start)
      `CHECK(dut.u_core.u_seq.pass_sort)
      `CHECK(dut.u_core.u_seq.progress_passes)
      `CHECK(dut.u_core.u_seq.progress_round)
      `CHECK(dut.u_core.u_seq.rounds_m1)
      `CHECK(dut.u_core.u_seq.current_pass)
      `CHECK(dut.u_core.u_seq.final_pass)
      `CHECK(dut.u_core.u_seq.passes_enabled)
      `CHECK(dut.u_core.u_seq.log2_len)

      // snapshot
      `CHECK(dut.u_core.u_snap.capture_state)
      `CHECK(dut.u_core.u_snap.raw_mode)
      `CHECK(dut.u_core.u_snap.capture_count)
      `CHECK(dut.u_core.u_snap.capture_done)
      `CHECK(dut.u_core.u_snap.write_pending)
      `CHECK(dut.u_core.u_snap.reading)
      `CHECK(dut.u_core.u_snap.read_count)
      `CHECK(dut.u_core.u_snap.fetch_valid)
      `CHECK(dut.u_core.u_snap.word_valid)
      `CHECK(dut.u_core.u_snap.odd_pending)
      `CHECK(dut.u_core.u_snap.sample_valid)
      `CHECK(dut.u_core.u_snap.window_state)
      `CHECK(dut.u_core.u_snap.win_ack)
      `CHECK(dut.u_core.snap_mem_men)
      `CHECK(dut.u_core.snap_mem_wen)
      `CHECK(dut.u_core.snap_mem_ren)

      // lanes
      `CHECK(dut.u_core.u_srch.state)
      `CHECK(dut.u_core.u_srch.fill_count)
      `CHECK(dut.u_core.u_srch.sample_count)
      `CHECK(dut.u_core.u_srch.bank_enable)
      `CHECK(dut.u_core.u_srch.broadcast_valid)
      `CHECK(dut.u_core.u_srch.dump_load)
      `CHECK(dut.u_core.u_srch.dump_number)
      `CHECK(dut.u_core.u_srch.chain_count)
      `CHECK(dut.u_core.u_srch.read_start)
      `CHECK(dut.u_core.u_srch.pass_done)
      `CHECK(dut.u_core.u_srch.idle)
      `CHECK(dut.u_core.u_srch.dump_valid)
      `CHECK(dut.u_core.u_srch.u_code.busy)
      `CHECK(dut.u_core.u_srch.u_code.pending)
      `CHECK(dut.u_core.u_srch.u_code.step)

      // energies
      `CHECK(dut.u_core.u_egy.scale_valid)
      `CHECK(dut.u_core.u_egy.square_valid)
      `CHECK(dut.u_core.u_egy.sum_valid)
      `CHECK(dut.u_core.u_egy.term_valid)
      `CHECK(dut.u_core.u_egy.rmw_read)
      `CHECK(dut.u_core.u_egy.read_pending)
      `CHECK(dut.u_core.u_egy.write_pending)
      `CHECK(dut.u_core.u_egy.sort_valid)
      `CHECK(dut.u_core.u_egy.idle)
      `CHECK(dut.u_core.u_egy.overload)
      `CHECK(dut.u_core.u_egy.top_valid)
      `CHECK(dut.u_core.u_egy.window_state)
      `CHECK(dut.u_core.u_egy.win_ack)
      `CHECK(dut.u_core.egy_mem_men)
      `CHECK(dut.u_core.egy_mem_wen)
      `CHECK(dut.u_core.egy_mem_ren)

      // fingers and loops
      `CHECK(dut.u_core.g_finger[0].u_finger.state)
      `CHECK(dut.u_core.g_finger[0].u_finger.running)
      `CHECK(dut.u_core.g_finger[0].u_finger.accumulating)
      `CHECK(dut.u_core.g_finger[0].u_finger.slot)
      `CHECK(dut.u_core.g_finger[0].u_finger.dump)
      `CHECK(dut.u_core.g_finger[0].u_finger.locked)
      `CHECK(dut.u_core.g_finger[0].u_finger.u_pn_gen.busy)
      `CHECK(dut.u_core.g_finger[0].u_finger.u_dll.step)
      `CHECK(dut.u_core.g_finger[0].u_finger.u_dll.streak)
      `CHECK(dut.u_core.g_finger[1].u_finger.state)
      `CHECK(dut.u_core.g_finger[1].u_finger.running)
      `CHECK(dut.u_core.g_finger[1].u_finger.accumulating)
      `CHECK(dut.u_core.g_finger[1].u_finger.slot)
      `CHECK(dut.u_core.g_finger[1].u_finger.dump)
      `CHECK(dut.u_core.g_finger[1].u_finger.locked)
      `CHECK(dut.u_core.g_finger[1].u_finger.u_pn_gen.busy)
      `CHECK(dut.u_core.g_finger[1].u_finger.u_dll.step)
      `CHECK(dut.u_core.g_finger[1].u_finger.u_dll.streak)
      `CHECK(dut.u_core.g_finger[2].u_finger.state)
      `CHECK(dut.u_core.g_finger[2].u_finger.running)
      `CHECK(dut.u_core.g_finger[2].u_finger.accumulating)
      `CHECK(dut.u_core.g_finger[2].u_finger.slot)
      `CHECK(dut.u_core.g_finger[2].u_finger.dump)
      `CHECK(dut.u_core.g_finger[2].u_finger.locked)
      `CHECK(dut.u_core.g_finger[2].u_finger.u_pn_gen.busy)
      `CHECK(dut.u_core.g_finger[2].u_finger.u_dll.step)
      `CHECK(dut.u_core.g_finger[2].u_finger.u_dll.streak)
      `CHECK(dut.u_core.u_fll.step)
      `CHECK(dut.u_core.u_fll.recorded)
      `CHECK(dut.u_core.u_fll.acting)
      `CHECK(dut.u_core.dac_word)

      // front end
      `CHECK(dut.u_core.u_adc_if.write_pointer)
      `CHECK(dut.u_core.u_adc_if.write_gray)
      `CHECK(dut.u_core.u_adc_if.read_gray_synced)
      `CHECK(dut.u_core.u_adc_if.full)
      `CHECK(dut.u_core.u_adc_if.read_pointer)
      `CHECK(dut.u_core.u_adc_if.read_gray)
      `CHECK(dut.u_core.u_adc_if.write_gray_synced)
      `CHECK(dut.u_core.u_adc_if.empty)
      `CHECK(dut.u_core.u_adc_if.pair_valid)
      `CHECK(dut.u_core.raw_valid)
      `CHECK(dut.u_core.u_fe_derot.step)
      `CHECK(dut.u_core.derot_valid)
      `CHECK(dut.u_core.u_fe_interp.state)
      `CHECK(dut.u_core.u_fe_interp.step)
      `CHECK(dut.u_core.u_fe_interp.pending)
      `CHECK(dut.u_core.u_fe_interp.position)
      `CHECK(dut.u_core.interp_valid)
      `CHECK(dut.u_core.u_fe_decim.stage)
      `CHECK(dut.u_core.u_fe_decim.sample_phase)
      `CHECK(dut.u_core.decim_valid)
      `CHECK(dut.u_core.decim_phase)
      `CHECK(dut.u_core.tb_count)

      // DAC port
      `CHECK(dut.u_core.u_dac_if.divider)
      `CHECK(dut.u_core.u_dac_if.bits_left)
      `CHECK(dut.u_core.u_dac_if.gap)
      `CHECK(dut.u_core.u_dac_if.resend)
      `CHECK(dut.u_core.u_dac_if.start)
      `CHECK(dut.u_core.u_dac_if.last_sent)
      `CHECK(dut.u_core.u_dac_if.shift)
      `CHECK(dut.u_core.u_dac_if.dac_busy)

      // memory BIST
      `CHECK(dut.u_core.u_mbist.phase)
      `CHECK(dut.u_core.u_mbist.step)
      `CHECK(dut.u_core.u_mbist.background)
      `CHECK(dut.u_core.u_mbist.element)
      `CHECK(dut.u_core.u_mbist.operation)
      `CHECK(dut.u_core.u_mbist.address)
      `CHECK(dut.u_core.u_mbist.bist_mode)
      `CHECK(dut.u_core.u_mbist.bist_mode_seen)
      `CHECK(dut.u_core.u_mbist.begin_test)
      `CHECK(dut.u_core.bist_busy)
      `CHECK(dut.u_core.bist_done)
      `CHECK(dut.u_core.bist_pass)
      `CHECK(dut.u_core.bist_fail)
      `CHECK(dut.u_core.bist_en)
      `CHECK(dut.u_core.bist_men)
      `CHECK(dut.u_core.bist_wen)
      `CHECK(dut.u_core.bist_ren)
      `CHECK(dut.u_core.bist_check)
      `CHECK(dut.u_core.bist_clear)
      `CHECK(dut.u_core.collar_fail)
      `CHECK(dut.u_core.u_collar_snap0.check_read)
      `CHECK(dut.u_core.u_collar_snap0.check_data)
      `CHECK(dut.u_core.u_collar_egy0.check_read)
      `CHECK(dut.u_core.u_collar_egy0.check_data)

      // control pins of the six macros
      `CHECK(dut.u_core.u_snap_ram0.u_macro.A_MEN)
      `CHECK(dut.u_core.u_snap_ram0.u_macro.A_WEN)
      `CHECK(dut.u_core.u_snap_ram0.u_macro.A_REN)
      `CHECK(dut.u_core.u_snap_ram0.u_macro.A_BIST_EN)
      `CHECK(dut.u_core.u_snap_ram0.u_macro.A_BIST_MEN)
      `CHECK(dut.u_core.u_snap_ram0.u_macro.A_BIST_WEN)
      `CHECK(dut.u_core.u_snap_ram0.u_macro.A_BIST_REN)
      `CHECK(dut.u_core.u_snap_ram1.u_macro.A_MEN)
      `CHECK(dut.u_core.u_snap_ram1.u_macro.A_WEN)
      `CHECK(dut.u_core.u_snap_ram1.u_macro.A_REN)
      `CHECK(dut.u_core.u_snap_ram1.u_macro.A_BIST_EN)
      `CHECK(dut.u_core.u_snap_ram1.u_macro.A_BIST_MEN)
      `CHECK(dut.u_core.u_snap_ram1.u_macro.A_BIST_WEN)
      `CHECK(dut.u_core.u_snap_ram1.u_macro.A_BIST_REN)
      `CHECK(dut.u_core.u_snap_ram2.u_macro.A_MEN)
      `CHECK(dut.u_core.u_snap_ram2.u_macro.A_WEN)
      `CHECK(dut.u_core.u_snap_ram2.u_macro.A_REN)
      `CHECK(dut.u_core.u_snap_ram2.u_macro.A_BIST_EN)
      `CHECK(dut.u_core.u_snap_ram2.u_macro.A_BIST_MEN)
      `CHECK(dut.u_core.u_snap_ram2.u_macro.A_BIST_WEN)
      `CHECK(dut.u_core.u_snap_ram2.u_macro.A_BIST_REN)
      `CHECK(dut.u_core.u_snap_ram3.u_macro.A_MEN)
      `CHECK(dut.u_core.u_snap_ram3.u_macro.A_WEN)
      `CHECK(dut.u_core.u_snap_ram3.u_macro.A_REN)
      `CHECK(dut.u_core.u_snap_ram3.u_macro.A_BIST_EN)
      `CHECK(dut.u_core.u_snap_ram3.u_macro.A_BIST_MEN)
      `CHECK(dut.u_core.u_snap_ram3.u_macro.A_BIST_WEN)
      `CHECK(dut.u_core.u_snap_ram3.u_macro.A_BIST_REN)
      `CHECK(dut.u_core.u_egy_ram0.u_macro.A_MEN)
      `CHECK(dut.u_core.u_egy_ram0.u_macro.A_WEN)
      `CHECK(dut.u_core.u_egy_ram0.u_macro.A_REN)
      `CHECK(dut.u_core.u_egy_ram0.u_macro.A_BIST_EN)
      `CHECK(dut.u_core.u_egy_ram0.u_macro.A_BIST_MEN)
      `CHECK(dut.u_core.u_egy_ram0.u_macro.A_BIST_WEN)
      `CHECK(dut.u_core.u_egy_ram0.u_macro.A_BIST_REN)
      `CHECK(dut.u_core.u_egy_ram1.u_macro.A_MEN)
      `CHECK(dut.u_core.u_egy_ram1.u_macro.A_WEN)
      `CHECK(dut.u_core.u_egy_ram1.u_macro.A_REN)
      `CHECK(dut.u_core.u_egy_ram1.u_macro.A_BIST_EN)
      `CHECK(dut.u_core.u_egy_ram1.u_macro.A_BIST_MEN)
      `CHECK(dut.u_core.u_egy_ram1.u_macro.A_BIST_WEN)
      `CHECK(dut.u_core.u_egy_ram1.u_macro.A_BIST_REN)
    end
  end

  // verdict
  initial begin
    #(RESET_NS + AFTER_RESET_NS);
    if (returned[55:32] !== {1'b0, 7'h7f, 16'h0000}) begin
      report_error($sformatf("ID read forwarded with header %h", returned[55:32]));
    end
    if (returned[31:8] !== 24'h5053_02) begin
      report_error($sformatf("ID read returned %h", returned[31:0]));
    end
    $display("%0d core cycles checked, from %0.1f ns into rst_n to %0.1f ns after its release", sample_count, CHECK_START_NS, AFTER_RESET_NS);
    if (dac_frames != 1) begin
      report_error($sformatf("%0d DAC frames after rst_n, expected 1", dac_frames));
    end
    $display("ID read returned %h, %0d DAC frame sent", returned, dac_frames);
    if (unknown_count == 0 && error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d signals unknown in %0d samples, %0d errors)", unknown_names.size(), unknown_count, error_count);
    end
    $finish;
  end

endmodule
