`timescale 1ns/1ps

module ring_if_tb;

  localparam int DEPTH = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_di = 1'b0;
  logic ring_fi = 1'b0;
  logic ring_do;
  logic ring_fo;
  logic bist_busy = 1'b0;
  int errors = 0;

  always #4.2385 clk = !clk;
  always #50 ring_clk = !ring_clk;

  logic core_rst_n;
  logic ring_rst_n;

  rst_sync u_core_rst (
    .clk          (clk),
    .arst_n       (rst_n),
    .bypass       (1'b0),
    .bypass_rst_n (rst_n),
    .rst_n_out    (core_rst_n)
  );

  rst_sync u_ring_rst (
    .clk          (ring_clk),
    .arst_n       (rst_n),
    .bypass       (1'b0),
    .bypass_rst_n (rst_n),
    .rst_n_out    (ring_rst_n)
  );

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  ring_if u_ring_if (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_di    (ring_di),
    .ring_fi    (ring_fi),
    .ring_do    (ring_do),
    .ring_fo    (ring_fo),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tst_mode   (1'b0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack)
  );

  logic        snap_win_req;
  logic        egy_win_req;
  logic [11:0] win_addr;
  logic        snap_win_ack;
  logic        egy_win_ack;
  logic [2:0]  window_delay;
  logic        cmd_bist_start;
  logic        cmd_search;
  logic [2:0]  fng_assign;
  logic [2:0]  cfg_fng_enable;
  logic [3:0]  cfg_log2_len;
  int bist_starts = 0;
  int searches = 0;
  int assigns = 0;
  int writes_seen = 0;

  regs #(.LANES(24)) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_ack             (reg_ack),
    .snap_win_req        (snap_win_req),
    .egy_win_req         (egy_win_req),
    .win_addr            (win_addr),
    .snap_win_rdata      ({20'ha5a50, win_addr}),
    .snap_win_ack        (snap_win_ack),
    .egy_win_rdata       ({20'h0000c, win_addr}),
    .egy_win_ack         (egy_win_ack),
    .ctrl_adc_reset      (),
    .ctrl_dsp_reset      (),
    .ctrl_snap_raw       (),
    .ctrl_fll_enable     (),
    .ctrl_timing_enable  (),
    .cmd_search          (cmd_search),
    .cmd_passes          (),
    .cmd_abort           (),
    .cmd_bist_start      (cmd_bist_start),
    .cfg_log2_len        (cfg_log2_len),
    .cfg_snapshots       (),
    .cfg_dump_shift      (),
    .cfg_energy_shift    (),
    .cfg_pass_first      (),
    .cfg_pass_count      (),
    .cfg_win_base        (),
    .cfg_nco_base        (),
    .cfg_fll_scale_shift (),
    .cfg_fll_kp_shift    (),
    .cfg_fll_ki_shift    (),
    .cfg_dac_init        (),
    .cfg_fng_enable      (cfg_fng_enable),
    .cfg_fng_hyp         (),
    .cfg_fng_chips       (),
    .cfg_fng_kp_shift    (),
    .cfg_fng_ki_shift    (),
    .cfg_fng_scale_shift (),
    .fng_assign          (fng_assign),
    .search_busy         (1'b0),
    .search_done         (1'b1),
    .overload            (1'b0),
    .bist_busy           (bist_busy),
    .bist_done           (1'b0),
    .bist_pass           (1'b0),
    .bist_fail           (1'b0),
    .dac_busy            (1'b1),
    .snap_tb             (16'h1234),
    .tb_count            (16'h4321),
    .progress_passes     (8'd7),
    .progress_round      (4'd2),
    .top_hyp             ({8{12'h0ab}}),
    .top_valid           (8'h01),
    .top_energy          ({8{16'h00ee}}),
    .carrier_corr        (32'hfedc_ba98),
    .timing_corr         (32'h0000_0100),
    .dac_word            (16'h8000),
    .fng_locked          (3'b101),
    .fng_dumps           ({8'd3, 8'd2, 8'd1}),
    .fng_rate            ({32'd30, 32'd20, 32'd10}),
    .fng_prompt_i        ({10'h3ff, 10'h001, 10'h200}),
    .fng_prompt_q        ({10'h1ff, 10'h002, 10'h100})
  );

  // memory windows answer three cycles after the request
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_delay <= '0;
    end else if ((snap_win_req || egy_win_req) && !snap_win_ack && !egy_win_ack) begin
      window_delay <= window_delay + 3'd1;
    end else begin
      window_delay <= '0;
    end
  end
  assign snap_win_ack = snap_win_req && (window_delay == 3'd3);
  assign egy_win_ack = egy_win_req && (window_delay == 3'd3);

  // handshake checks in the core domain
  int request_cycles = 0;
  int longest_request = 0;
  always @(posedge clk) begin
    if (cmd_bist_start) bist_starts++;
    if (cmd_search) searches++;
    if (fng_assign != 0) assigns++;
    if (reg_req && reg_ack && reg_write) writes_seen++;
    if (reg_req) begin
      request_cycles++;
      if (request_cycles > longest_request) longest_request = request_cycles;
    end else begin
      request_cycles = 0;
    end
  end

  int ring_resets = 0;
  always @(posedge u_ring_if.ring_reset) begin
    ring_resets++;
  end

  // the stream as sent and as expected eight cycles later
  int cycle = 0;
  logic expect_f [0:8191];
  logic expect_d [0:8191];
  logic checking [0:8191];
  int checked = 0;

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge ring_clk) begin
    if (cycle >= DEPTH && checking[cycle - DEPTH]) begin
      checked++;
      if (ring_fo !== expect_f[cycle - DEPTH] || ring_do !== expect_d[cycle - DEPTH]) begin
        $display("FAIL cycle %0d: ring_fo %b ring_do %b, expected %b %b", cycle - DEPTH, ring_fo, ring_do, expect_f[cycle - DEPTH], expect_d[cycle - DEPTH]);
        errors++;
      end
    end
  end

  task automatic drive(input logic f, input logic d, input logic expected_d);
    @(posedge ring_clk);
    #1;
    ring_fi = f;
    ring_di = d;
    expect_f[cycle] = f;
    expect_d[cycle] = expected_d;
    checking[cycle] = 1'b1;
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      logic d;
      d = 1'($urandom);
      drive(1'b0, d, d);
    end
  endtask

  // discard_at (1 to 55) raises ring_fi for high_length bits from there; read_value is what a taken read returns
  task automatic frame(input logic write, input logic [6:0] hop, input logic [15:0] address, input logic [31:0] data,
                       input logic [31:0] read_value, input int discard_at = 0, input int high_length = 1);
    logic [55:0] bits;
    logic [55:0] out;
    logic        whole_hop;
    logic        replace;
    bits = {write, hop, address, data};
    out = bits;
    whole_hop = (discard_at == 0) || (discard_at > 7);
    if (whole_hop) begin
      out[54:48] = hop - 7'd1;
    end
    for (int i = 0; i < 56; i++) begin
      replace = whole_hop && (hop == 0) && !write && (i >= 24) && (discard_at == 0 || i < discard_at);
      if (replace) begin
        out[55 - i] = read_value[55 - i];
      end
    end
    for (int i = 0; i < 56; i++) begin
      drive((i == 0) || (discard_at != 0 && i >= discard_at && i < discard_at + high_length), bits[55 - i], out[55 - i]);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    frame(1'b1, 7'd0, address, data, 32'd0);
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    frame(1'b0, 7'd0, address, 32'h0bad_f00d, expected);
  endtask

  initial begin
    for (int i = 0; i < 8192; i++) begin
      checking[i] = 1'b0;
    end
    #1000;
    rst_n = 1'b1;
    idle(4);

    // forwarding and hop count
    frame(1'b1, 7'd5, 16'h0001, 32'h0000_001f, 32'd0);
    idle(3);
    frame(1'b0, 7'd1, 16'h0000, 32'h1234_5678, 32'd0);
    idle(2);
    read_register(16'h0001, 32'h0);

    // writes and reads, back to back
    write_register(16'h0001, 32'hffff_ff19);
    read_register(16'h0001, 32'h0000_0019);
    read_register(16'h0000, 32'h5053_0218);
    write_register(16'h0004, 32'h0000_a3bf);
    read_register(16'h0004, 32'h0000_a3bc);
    write_register(16'h0004, 32'h0000_0002);
    read_register(16'h0004, 32'h0000_0006);
    write_register(16'h0003, 32'hffff_ffff);
    read_register(16'h0003, 32'h0000_0d02);
    read_register(16'h0009, 32'h0002_0007);
    read_register(16'h0013, 32'h00ee_00ab);
    read_register(16'h0010, 32'h00ee_80ab);
    read_register(16'h0011, 32'h00ee_00ab);
    read_register(16'h0021, 32'hfedc_ba98);
    read_register(16'h0028, 32'h0000_0829);
    read_register(16'h0032, 32'h0091_5040);
    read_register(16'h0100, 32'h0);

    // finger registers and clamps
    write_register(16'h0042, 32'hfff5_f12c);
    read_register(16'h0042, 32'h00f5_f100);
    write_register(16'h003a, 32'h0000_0003);
    read_register(16'h003a, 32'h0000_0010);
    read_register(16'h003b, 32'h0000_0200);
    read_register(16'h0043, 32'h0000_0301);
    read_register(16'h0044, 32'd30);
    read_register(16'h0045, 32'h01ff_ffff);
    read_register(16'h0046, 32'h0);
    write_register(16'h0038, 32'h1);
    write_register(16'h0039, 32'h0000_0abc);
    read_register(16'h0039, 32'h0000_0abc);
    write_register(16'h0031, 32'h0000_0123);

    // commands, bist_start alone when written with search
    write_register(16'h0002, 32'h0000_0009);
    write_register(16'h0002, 32'h0000_0001);
    read_register(16'h0002, 32'h0);

    // memory windows, and zero while BIST owns the macros
    read_register(16'h1005, 32'ha5a5_0005);
    read_register(16'h2abc, 32'h0000_cabc);
    bist_busy = 1'b1;
    read_register(16'h2abc, 32'h0);
    write_register(16'h0002, 32'h0000_0009);
    idle(4);
    bist_busy = 1'b0;

    // a frame not for this chip
    frame(1'b1, 7'd3, 16'h0006, 32'h0000_1111, 32'd0);
    read_register(16'h0006, 32'h0);

    // discarded frames: hop bits, address, last bit, partly replaced read data
    frame(1'b1, 7'd0, 16'h0006, 32'h0000_2222, 32'd0, 5);
    idle(1);
    frame(1'b1, 7'd0, 16'h0006, 32'h0000_2222, 32'd0, 12);
    idle(1);
    frame(1'b1, 7'd0, 16'h0006, 32'h0000_2222, 32'd0, 55);
    idle(1);
    write_register(16'h0006, 32'h0000_5a5a);
    frame(1'b0, 7'd0, 16'h0006, 32'hffff_ffff, 32'h0000_5a5a, 40);
    idle(1);
    read_register(16'h0006, 32'h0000_5a5a);

    // no frame starts before ring_fi falls; here bit 31 would start one with hop count 0 that writes WIN_BASE
    frame(1'b1, 7'd0, 16'h0006, 32'h0100_000c, 32'd0, 29, 3);
    idle(30);
    read_register(16'h0006, 32'h0000_5a5a);

    // 63 cycles of ring_fi high are not a ring reset, 64 are
    for (int i = 0; i < 63; i++) begin
      drive(1'b1, 1'b0, 1'b0);
    end
    idle(2);
    if (ring_resets != 0) begin
      $display("FAIL ring reset after 63 cycles");
      errors++;
    end
    for (int i = 0; i < 64; i++) begin
      drive(1'b1, 1'b1, 1'b1);
    end
    idle(2);
    if (ring_resets != 1) begin
      $display("FAIL no ring reset after 64 cycles");
      errors++;
    end

    // ring_fi held high after a discard keeps the receiver waiting
    frame(1'b1, 7'd0, 16'h0006, 32'h0000_3333, 32'd0, 30, 56);
    for (int i = 0; i < 5; i++) begin
      drive(1'b1, 1'b0, 1'b0);
    end
    idle(1);
    read_register(16'h0006, 32'h0000_5a5a);

    // ring reset in mid-frame, then a frame in the first cycle after ring_fi falls
    frame(1'b1, 7'd0, 16'h0006, 32'h0000_4444, 32'd0, 30, 56);
    for (int i = 0; i < 50; i++) begin
      logic d;
      d = 1'($urandom);
      drive(1'b1, d, d);
    end
    idle(1);
    read_register(16'h0006, 32'h0000_5a5a);
    write_register(16'h0006, 32'h0000_0077);
    read_register(16'h0006, 32'h0000_0077);
    idle(12);

    if (bist_starts != 1 || searches != 1 || assigns != 2) begin
      $display("FAIL commands: bist_start %0d search %0d assign %0d", bist_starts, searches, assigns);
      errors++;
    end
    if (ring_resets != 2) begin
      $display("FAIL %0d ring resets, expected 2", ring_resets);
      errors++;
    end
    if (longest_request > 8) begin
      $display("FAIL a register request lasted %0d core cycles", longest_request);
      errors++;
    end
    if (cfg_log2_len != 4'd6 || cfg_fng_enable != 3'b010) begin
      $display("FAIL configuration outputs: log2_len %0d enable %b", cfg_log2_len, cfg_fng_enable);
      errors++;
    end
    $display("%0d ring cycles checked, %0d writes, longest request %0d core cycles", checked, writes_seen, longest_request);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
