`timescale 1ns/1ps

module resets_tb;

  localparam real CORE_PERIOD_NS = 8.477;
  localparam real ADC_PERIOD_NS = 101.725;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real TEST_PERIOD_NS = 40.0;

  // minimum lengths, the ADC reset's 407 ns rounded up to whole core cycles
  localparam real RST_N_NS = 1000.0;
  localparam int ADC_RESET_CYCLES = 49;
  localparam int DSP_RESET_CYCLES = 2;
  localparam int RING_RESET_CYCLES = 64;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0001;
  localparam logic [15:0] CMD = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] SRCH_CFG = 16'h0004;
  localparam logic [15:0] SRCH_PASS = 16'h0005;
  localparam logic [15:0] WIN_BASE = 16'h0006;
  localparam logic [15:0] SNAP_TB = 16'h0007;
  localparam logic [15:0] TB_NOW = 16'h0008;
  localparam logic [15:0] SRCH_PROGRESS = 16'h0009;
  localparam logic [15:0] TOP = 16'h0010;
  localparam logic [15:0] FE_NCO_BASE = 16'h0020;
  localparam logic [15:0] FE_NCO_CORR = 16'h0021;
  localparam logic [15:0] TIMING_CORR = 16'h0022;
  localparam logic [15:0] FLL_CFG = 16'h0028;
  localparam logic [15:0] DAC_WORD = 16'h0029;
  localparam logic [15:0] DAC_INIT = 16'h002A;
  localparam logic [15:0] FNG_CTRL = 16'h0030;
  localparam logic [15:0] FNG_HYP = 16'h0031;
  localparam logic [15:0] FNG_CFG = 16'h0032;
  localparam logic [15:0] FNG_STATUS = 16'h0033;
  localparam logic [15:0] FNG_RATE = 16'h0034;
  localparam logic [15:0] FNG_PROMPT = 16'h0035;
  localparam logic [15:0] SNAP_MEM = 16'h1000;
  localparam logic [15:0] EGY_MEM = 16'h2000;

  localparam logic [31:0] SNAP_RAW = 32'h04;
  localparam logic [31:0] FLL_ENABLE = 32'h08;
  localparam logic [31:0] CMD_SEARCH = 32'h1;
  localparam logic [31:0] CMD_PASSES = 32'h2;
  localparam logic [31:0] CMD_ABORT = 32'h4;
  localparam logic [31:0] CMD_BIST = 32'h8;
  localparam logic [31:0] SEARCH_BUSY = 32'h001;
  localparam logic [31:0] SEARCH_DONE = 32'h002;
  localparam logic [31:0] BIST_BUSY = 32'h008;
  localparam logic [31:0] BIST_DONE = 32'h010;
  localparam logic [31:0] BIST_PASS = 32'h020;
  localparam logic [31:0] BIST_FAIL = 32'h040;
  localparam logic [31:0] DAC_BUSY = 32'h800;
  localparam int BIST_CYCLES = 10252;

  localparam int HISTORY = 4096;

  // pins
  logic       core_clk;
  logic       rst_n = 1'b1;
  logic       adc_clk;
  logic [7:0] adc_d = 8'h00;
  logic       ring_clk;
  logic       ring_di = 1'b0;
  logic       ring_fi = 1'b0;
  logic       tst_mode = 1'b0;
  logic       tst_se = 1'b0;
  logic       tst_bist = 1'b0;
  logic [3:0] tst_si = 4'h0;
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

  dac_monitor u_dac (
    .dac_sclk (dac_sclk),
    .dac_sdo  (dac_sdo),
    .dac_csn  (dac_csn),
    .rst_n    (rst_n)
  );

  int    errors = 0;
  string case_name = "power";
  bit    verbose = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // clocks, the ADC phase set from the command line. In test mode the ring_clk pad drives every tree, and the
  // periods below follow it.
  bit  core_hold = 1'b0;
  real adc_offset_ns = 13.7;
  real ring_period_ns = RING_PERIOD_NS;
  real tree_period_ns = CORE_PERIOD_NS;
  real adc_period_ns = ADC_PERIOD_NS;
  wire tree_clk = tst_mode ? ring_clk : core_clk;
  wire adc_tree_clk = tst_mode ? ring_clk : adc_clk;

  initial begin
    core_clk = 1'b0;
    #2.1;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      if (!core_hold || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    adc_clk = 1'b0;
    void'($value$plusargs("adc_offset_ns=%f", adc_offset_ns));
    $display("adc_clk from %0.1f ns", adc_offset_ns);
    #(adc_offset_ns);
    forever begin
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #31.0;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  longint core_edge = 0;

  // ADC pairs, Q a function of I so that a half pair shows. With markers on, the pair with I 0x80 is a capture
  // marker.
  bit adc_markers = 1'b0;

  function automatic logic [7:0] q_of(input logic [7:0] value_i);
    if (adc_markers && value_i == 8'h80) begin
      return 8'h80;
    end
    return value_i * 8'd29 + 8'd101;
  endfunction

  longint adc_pair = 0;

  always @(negedge adc_tree_clk) begin
    #10.0;
    adc_d = q_of(8'(adc_pair));
  end

  // ADC domain in reset from its source until two adc_clk edges after the source clears
  int     adc_sources = 0;
  int     adc_release_edges = -1;
  bit     adc_resync = 1'b0;
  longint adc_first_pair = -1;
  real    adc_release_ns = 0.0;

  task automatic adc_source(input bit asserted);
    if (asserted) begin
      adc_sources++;
      adc_resync = 1'b1;
      adc_undefined = 1'b0;
      adc_first_pair = -1;
      adc_release_edges = -1;
    end else begin
      adc_sources--;
      if (adc_sources == 0) begin
        adc_release_edges = tst_mode ? 1 : 2;
      end
    end
  endtask

  // The domain leaves reset at the second edge, so the pair that starts there is its first. In test mode there
  // is no synchronizer and the first edge starts it.
  always @(posedge adc_tree_clk) begin
    adc_pair++;
    if (adc_release_edges > 0) begin
      adc_release_edges--;
      if (adc_release_edges == 0) begin
        adc_first_pair = adc_pair;
        adc_release_ns = $realtime;
        adc_release_edges = -1;
      end
    end
    #10.0;
    adc_d = 8'(adc_pair);
  end

  // the raw stream out of the sample FIFO: whole pairs, in order, none lost, none from before a reset
  logic [7:0] adc_last_i = 8'h00;
  bit         adc_started = 1'b0;
  longint     adc_pairs_seen = 0;
  real        adc_last_valid_ns = 0.0;
  bit         adc_check = 1'b0;
  int         adc_resyncs = 0;
  int         adc_dropped = 0;
  bit         adc_undefined = 1'b0;

  // samples that a raw capture takes, each at the core edge that follows
  logic [15:0] capture_log [$];

  always @(negedge tree_clk) begin
    logic       valid;
    logic [7:0] value_i;
    logic [7:0] value_q;
    valid = dut.u_core.raw_valid;
    value_i = dut.u_core.raw_i;
    value_q = dut.u_core.raw_q;
    if (valid && rst_n && dut.u_core.u_snap.capture_state == 2'd2 && !dut.u_core.ctrl_dsp_reset
        && !dut.u_core.search_abort) begin
      capture_log.push_back({value_q, value_i});
    end
    if (adc_check && valid) begin
      adc_pairs_seen++;
      adc_last_valid_ns = $realtime;
      if (value_q !== q_of(value_i)) begin
        fail($sformatf("raw pair I %02h Q %02h is not one pair", value_i, value_q));
      end
      if (dut.u_core.ctrl_adc_reset || adc_sources > 0) begin
        fail($sformatf("raw pair I %02h while the ADC domain is in reset", value_i));
      end else if (adc_undefined) begin
        if (verbose && value_i !== adc_last_i + 8'd1) begin
          $display("%0.1f ns: raw pair I %02h follows I %02h after an ADC reset in test mode", $realtime, value_i,
                   adc_last_i);
        end
      end else if (adc_resync) begin
        if (adc_first_pair < 0) begin
          fail($sformatf("raw pair I %02h before the ADC domain left reset", value_i));
        end else if (adc_started) begin
          adc_resyncs++;
          adc_dropped += int'(8'(value_i - adc_last_i - 8'd1));
        end
        if (adc_first_pair >= 0 && value_i !== 8'(adc_first_pair)) begin
          fail($sformatf("first raw pair after the ADC reset has I %02h, expected %02h (the first pair after the release at %0.1f ns)",
                         value_i, 8'(adc_first_pair), adc_release_ns));
        end
        adc_resync = 1'b0;
      end else if (adc_started && value_i !== adc_last_i + 8'd1) begin
        fail($sformatf("raw pair I %02h follows I %02h", value_i, adc_last_i));
      end
      adc_started = 1'b1;
      adc_last_i = value_i;
    end
    // the read side's synchronizer takes three cycles of the test clock in test mode
    if (adc_check && adc_resync && adc_first_pair >= 0
        && $realtime > adc_release_ns + (tst_mode ? 6.0 : 3.0) * adc_period_ns) begin
      fail($sformatf("no raw pair within %0d ADC periods after the ADC domain left reset at %0.1f ns", tst_mode ? 6 : 3,
                     adc_release_ns));
      adc_resync = 1'b0;
      adc_started = 1'b0;
    end
    if (adc_check && !adc_resync && !adc_undefined && adc_sources == 0 && !dut.u_core.ctrl_adc_reset && adc_started
        && $realtime > adc_last_valid_ns + 2.0 * adc_period_ns) begin
      fail("the raw stream stopped outside a reset");
      adc_last_valid_ns = $realtime;
    end
  end

  // A reset asks for one frame of the current word, and a frame in progress completes first, so each reset
  // lets the next two frames repeat a word.
  int dac_repeats = 0;

  function automatic void allow_dac_repeats();
    dac_repeats = 2;
    u_dac.allow_repeat = 1'b1;
  endfunction

  always @(posedge dac_csn) begin
    #0.001;
    if (dac_repeats > 0) begin
      dac_repeats--;
    end
    u_dac.allow_repeat = dac_repeats > 0;
  end

  // The CTRL reset bits are set in their register for exactly their minimum length, because a ring write
  // cannot make a pulse shorter than a frame.
  // In test mode the bit clears only the read side of the sample FIFO, and the stream is undefined until rst_n.
  task automatic adc_reset_pulse(input int cycles);
    @(posedge tree_clk);
    #1.0;
    dut.u_core.u_regs.ctrl_adc_reset = 1'b1;
    if (!tst_mode) begin
      adc_source(1'b1);
    end
    repeat (cycles) @(posedge tree_clk);
    #1.0;
    dut.u_core.u_regs.ctrl_adc_reset = 1'b0;
    if (tst_mode) begin
      adc_undefined = 1'b1;
    end else begin
      adc_source(1'b0);
    end
  endtask

  logic [15:0] dac_init_word = 16'h8000;
  bit          dac_each_reset = 1'b0;

  longint dsp_first_edge = -1;
  longint dsp_last_edge = -1;
  real    dsp_release_ns = 0.0;

  task automatic dsp_reset_pulse(input int cycles);
    @(posedge tree_clk);
    #1.0;
    dut.u_core.u_regs.ctrl_dsp_reset = 1'b1;
    dsp_first_edge = core_edge + 1;
    dsp_last_edge = core_edge + cycles;
    allow_dac_repeats();
    repeat (cycles) @(posedge tree_clk);
    #1.0;
    dut.u_core.u_regs.ctrl_dsp_reset = 1'b0;
    dsp_release_ns = $realtime;
    if (dac_each_reset) begin
      expect_dac_after(dsp_release_ns, dac_init_word, "DAC word after a DSP reset of the sweep");
    end
  endtask

  // four adc_clk cycles, which in test mode are four cycles of the test clock
  function automatic int adc_reset_cycles();
    return tst_mode ? 4 : ADC_RESET_CYCLES;
  endfunction

  task automatic both_pulses();
    fork
      adc_reset_pulse(adc_reset_cycles());
      dsp_reset_pulse(DSP_RESET_CYCLES);
    join
  endtask

  // core edge at which regs takes each access
  longint take_edge = -1;
  bit     take_dsp = 1'b0;
  logic   [15:0] take_address = 16'h0;
  bit     request_was = 1'b0;

  always @(posedge tree_clk) begin
    core_edge++;
    if (dut.u_core.reg_req && !request_was) begin
      if (verbose) begin
        $display("take at core edge %0d, %0.1f ns: address %04h write %b data %08h", core_edge, $realtime, dut.u_core.reg_addr, dut.u_core.reg_write, dut.u_core.reg_wdata);
      end
      take_edge = core_edge;
      take_dsp = dut.u_core.dsp_clear;
      take_address = dut.u_core.reg_addr;
    end
    request_was = dut.u_core.reg_req;
  end

  // ring master, driving 6 ns after the rising edge and sampling the outputs half a cycle in
  longint ring_cycle = -1;
  bit     sent_fi [HISTORY];
  bit     seen_do [HISTORY];
  bit     reset_near [HISTORY];

  function automatic int slot(input longint cycle);
    return int'(cycle % HISTORY);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    reset_near[slot(ring_cycle)] = !rst_n;
    #(ring_period_ns / 2.0);
    sent_fi[slot(ring_cycle)] = ring_fi;
    seen_do[slot(ring_cycle)] = ring_do;
    if (!rst_n) begin
      reset_near[slot(ring_cycle)] = 1'b1;
    end
    if (ring_cycle >= 16) begin
      bit lost;
      lost = 1'b0;
      for (longint k = ring_cycle - 10; k <= ring_cycle; k++) begin
        lost = lost || reset_near[slot(k)];
      end
      if (lost && (ring_fo !== 1'b0 && !rst_n)) begin
        fail($sformatf("ring_fo is %b during rst_n", ring_fo));
      end
      if (!lost && ring_fo !== sent_fi[slot(ring_cycle - 8)]) begin
        fail($sformatf("ring_fo is %b in ring cycle %0d, ring_fi was %b 8 cycles before", ring_fo, ring_cycle, sent_fi[slot(ring_cycle - 8)]));
      end
    end
  end

  always @(negedge rst_n) begin
    if (ring_cycle >= 0) begin
      reset_near[slot(ring_cycle)] = 1'b1;
    end
  end

  task automatic drive(input bit frame, input bit data);
    @(posedge ring_clk);
    #6.0;
    ring_fi = frame;
    ring_di = data;
  endtask

  // returns 1 ns after the edge that starts the given ring cycle
  task automatic wait_ring_cycle(input longint cycle);
    while (ring_cycle < cycle) begin
      @(posedge ring_clk);
      #1.0;
    end
  endtask

  longint frame_start = -1;

  task automatic send_frame(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [55:0] bits;
    bits = {write, 7'd0, address, data};
    for (int j = 0; j < 56; j++) begin
      if (rst_n !== 1'b1 && j > 0) begin
        break;
      end
      drive(j == 0, bits[55 - j]);
      if (j == 0) begin
        frame_start = ring_cycle;
      end
    end
    drive(1'b0, 1'b0);
  endtask

  // the first bits of a write, so that a ring reset can follow from the next bit
  task automatic send_partial(input logic [15:0] address, input logic [31:0] data, input int count);
    logic [55:0] bits;
    bits = {1'b1, 7'd0, address, data};
    for (int j = 0; j < count; j++) begin
      drive(j == 0, bits[55 - j]);
    end
  endtask

  function automatic bit reset_between(input longint first, input longint last);
    for (longint k = first; k <= last; k++) begin
      if (reset_near[slot(k)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic frame_response(input longint start, input bit write, input logic [15:0] address, output logic [31:0] value);
    logic [55:0] returned;
    wait_ring_cycle(start + 64);
    #(ring_period_ns / 2.0);
    for (int j = 0; j < 56; j++) begin
      returned[55 - j] = seen_do[slot(start + 8 + j)];
    end
    if (returned[55:32] !== {write, 7'h7F, address}) begin
      fail($sformatf("frame to %04h of cycle %0d came back with header %06h", address, start, returned[55:32]));
    end
    value = returned[31:0];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    longint start;
    send_frame(1'b1, address, value);
    start = frame_start;
    fork
      begin
        automatic longint frame = start;
        automatic logic [15:0] where = address;
        automatic logic [31:0] written = value;
        automatic logic [31:0] echoed;
        frame_response(frame, 1'b1, where, echoed);
        if (!reset_between(frame, frame + 64) && echoed !== written) begin
          fail($sformatf("write of %08h to %04h forwarded data %08h", written, where, echoed));
        end
      end
    join_none
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    longint start;
    send_frame(1'b0, address, 32'h0);
    start = frame_start;
    frame_response(start, 1'b0, address, value);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  task automatic ring_level(input int count, input bit frame);
    for (int j = 0; j < count; j++) begin
      drive(frame, 1'b0);
    end
  endtask

  // a ring reset of the given length of ring_fi high, ended by one low cycle
  task automatic ring_reset(input int count);
    ring_level(count, 1'b1);
    ring_level(1, 1'b0);
  endtask

  // rst_n 40 ns after a rising ring edge, so the ring domain leaves reset two edges later
  longint rst_release_cycle = -1;
  real    rst_release_ns = 0.0;

  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    adc_source(1'b1);
    allow_dac_repeats();
    #(length_ns);
    if (dac_sclk !== 1'b0 || dac_csn !== 1'b1 || sts !== 4'h0) begin
      fail($sformatf("at the end of rst_n dac_sclk %b, dac_csn %b, sts %04b", dac_sclk, dac_csn, sts));
    end
    rst_n = 1'b1;
    adc_source(1'b0);
    rst_release_cycle = ring_cycle;
    rst_release_ns = $realtime;
    dac_init_word = 16'h8000;
    if (dac_each_reset) begin
      expect_dac_after(rst_release_ns, dac_init_word, "DAC word after a rst_n of the sweep");
    end
  endtask

  // In test mode rst_n reaches every flop directly, so it moves in the low half of the test clock.
  task automatic rst_n_on_ring_edge(input real length_ns);
    @(posedge ring_clk);
    #(tst_mode ? 25.0 : 40.0);
    pulse_rst_n(length_ns);
  endtask

  // word of the first DAC frame to start after a reset
  task automatic expect_dac_after(input real after_ns, input logic [15:0] expected, input string what);
    fork
      begin
        automatic real from_ns = after_ns;
        automatic logic [15:0] word = expected;
        automatic string label = what;
        automatic real deadline = $realtime + 6000.0 * tree_period_ns / CORE_PERIOD_NS;
        automatic int index = -1;
        while (index < 0 && $realtime < deadline) begin
          #50.0;
          for (int k = 0; k < u_dac.frames; k++) begin
            if (index < 0 && u_dac.end_log[k] - 192.0 * tree_period_ns > from_ns - 0.5 * tree_period_ns) begin
              index = k;
            end
          end
        end
        if (index < 0) begin
          fail($sformatf("%s: no DAC frame within 6 us", label));
        end else if (u_dac.word_log[index] !== word) begin
          fail($sformatf("%s: DAC frame carried %04h, expected %04h", label, u_dac.word_log[index], word));
        end
      end
    join_none
  endtask

  // every readable register at its reset value
  task automatic check_reset_values(input string what);
    logic [31:0] value;
    expect_reg(ID, 32'hFFFF_FF00, 32'h5053_0200, {what, ", ID"});
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, {what, ", CTRL"});
    expect_reg(CMD, 32'hFFFF_FFFF, 32'h0, {what, ", CMD"});
    expect_reg(STATUS, ~DAC_BUSY, 32'h0, {what, ", STATUS"});
    expect_reg(SRCH_CFG, 32'hFFFF_FFFF, 32'h0000_6909, {what, ", SRCH_CFG"});
    expect_reg(SRCH_PASS, 32'hFFFF_FFFF, 32'h0, {what, ", SRCH_PASS"});
    expect_reg(SNAP_TB, 32'hFFFF_FFFF, 32'h0, {what, ", SNAP_TB"});
    expect_reg(SRCH_PROGRESS, 32'hFFFF_FFFF, 32'h0, {what, ", SRCH_PROGRESS"});
    for (int k = 0; k < 8; k++) begin
      expect_reg(TOP + 16'(k), 32'hFFFF_FFFF, 32'h0, $sformatf("%s, TOP%0d", what, k));
    end
    expect_reg(FE_NCO_BASE, 32'hFFFF_FFFF, 32'h0, {what, ", FE_NCO_BASE"});
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, {what, ", FE_NCO_CORR"});
    expect_reg(TIMING_CORR, 32'hFFFF_FFFF, 32'h0, {what, ", TIMING_CORR"});
    expect_reg(FLL_CFG, 32'hFFFF_FFFF, 32'h0000_0829, {what, ", FLL_CFG"});
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, 32'h0000_8000, {what, ", DAC_WORD"});
    expect_reg(DAC_INIT, 32'hFFFF_FFFF, 32'h0000_8000, {what, ", DAC_INIT"});
    for (int f = 0; f < 3; f++) begin
      automatic logic [15:0] base = 16'(8 * f);
      expect_reg(FNG_CTRL + base, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, FNG_CTRL %0d", what, f));
      expect_reg(FNG_HYP + base, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, FNG_HYP %0d", what, f));
      expect_reg(FNG_CFG + base, 32'hFFFF_FFFF, 32'h0091_5040, $sformatf("%s, FNG_CFG %0d", what, f));
      expect_reg(FNG_STATUS + base, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, FNG_STATUS %0d", what, f));
      expect_reg(FNG_RATE + base, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, FNG_RATE %0d", what, f));
      expect_reg(FNG_PROMPT + base, 32'hFFFF_FFFF, 32'h0, $sformatf("%s, FNG_PROMPT %0d", what, f));
    end
    reg_read(TB_NOW, value);
    if (value[31:16] !== 16'h0) begin
      fail($sformatf("%s, TB_NOW reads %08h", what, value));
    end
  endtask

  // output trace from the end of the power-up reset, the same for every start state
  longint digest = 64'hCBF2_9CE4_8422_2325;
  bit     digest_on = 1'b0;

  always @(negedge core_clk) begin
    if (digest_on) begin
      digest = (digest ^ 64'({tst_so, sts, ring_fo, ring_do, dac_csn, dac_sdo, dac_sclk})) * 64'h0000_0100_0000_01B3;
    end
  end

  // traffic with a DAC frame at every finger 0 dump and a window search
  task automatic start_traffic();
    // Release 1.2: the frequency loop acts only while finger 0 is locked, and this bench's ADC stream is a
    // counter with no pilot for finger 0 to lock on. The bench holds the loop's lock input at 1, so that the
    // loop acts at every finger 0 dump as in release 1.1 and DAC frames keep starting at that period. The
    // finger's own lock flop and FNG_STATUS are not forced. Holdover itself is tested by the top-level bench
    // (tb/psync_tb.sv, test=fll), not here.
    force dut.u_core.u_fll.locked = 1'b1;
    reg_write(DAC_INIT, 32'h0000_1234);
    dac_init_word = 16'h1234;
    reg_write(FLL_CFG, 32'h0000_0822);
    reg_write(FNG_CFG, 32'h0091_5010);
    for (int f = 0; f < 3; f++) begin
      reg_write(FNG_HYP + 16'(8 * f), 32'(100 + 17 * f));
      reg_write(FNG_CTRL + 16'(8 * f), 32'h1);
    end
    reg_write(CTRL, FLL_ENABLE);
    reg_write(WIN_BASE, 32'h0000_0100);
    reg_write(SRCH_PASS, 32'h0);
    reg_write(CMD, CMD_PASSES);
  endtask

  // Finger 0 dumps every 128 ADC samples and each dump changes the DAC word, so DAC frames start at that
  // period. A reset is placed six bits into the frame after the next one to start.
  real reset_at_ns = 0.0;

  task automatic plan_reset(input string what, input int lead_cycles);
    real deadline;
    deadline = $realtime + 60000.0;
    while (dac_csn !== 1'b1 && $realtime < deadline) begin
      #20.0;
    end
    while (dac_csn !== 1'b0 && $realtime < deadline) begin
      #20.0;
    end
    if (dac_csn !== 1'b0) begin
      fail($sformatf("%s: no DAC frame within 60 us", what));
    end
    reset_at_ns = $realtime + 128.0 * ADC_PERIOD_NS + 6.0 * 12.0 * CORE_PERIOD_NS;
    while ($realtime < reset_at_ns - real'(lead_cycles) * RING_PERIOD_NS) begin
      #10.0;
    end
  endtask

  task automatic wait_reset_time();
    while ($realtime < reset_at_ns) begin
      #1.0;
    end
  endtask

  // what must be running when a reset starts
  longint pairs_before = 0;

  task automatic check_traffic(input string what);
    if (dac_csn !== 1'b0) begin
      fail($sformatf("%s: no DAC frame in progress when the reset starts", what));
    end
    if (sts[1] !== 1'b1) begin
      fail($sformatf("%s: no search running when the reset starts", what));
    end
    if (adc_pairs_seen < pairs_before + 10) begin
      fail($sformatf("%s: ADC pairs are not flowing when the reset starts", what));
    end
    if (verbose) begin
      $display("%s starts at %0.1f ns, %0d ADC pairs so far", what, $realtime, adc_pairs_seen);
    end
  endtask

  task automatic power_up();
    logic [31:0] value;
    #1.0;
    rst_n = 1'b0;
    adc_source(1'b1);
    #1.0;
    $asserton;
    wait_ring_cycle(10);
    @(posedge ring_clk);
    #(tst_mode ? 25.0 : 40.0);
    rst_n = 1'b1;
    adc_source(1'b0);
    rst_release_cycle = ring_cycle;
    adc_check = 1'b1;
    expect_dac_after(0.0, 16'h8000, "DAC word after the power-up reset");
    wait_ring_cycle(rst_release_cycle + 1);

    // a read cannot return its data in test mode
    if (!tst_mode) begin
      reg_read(ID, value);
      if (value[31:8] !== 24'h5053_02) begin
        fail($sformatf("ID reads %08h after the power-up reset", value));
      end
    end
  endtask

  // Random start state, then rst_n alone or all four resets at their minimum lengths. rst_n falls after the
  // start so that every flop sees its reset edge.
  task automatic case_power(input bit rst_n_only);
    longint first_cycle;

    #21.0;
    if (verbose) begin
      $display("start state: FE_NCO_BASE %08h, dac_if divider %0d, ring_if high_count %0d", dut.u_core.u_regs.cfg_nco_base,
               dut.u_core.u_dac_if.divider, dut.u_core.u_ring_if.high_count);
    end
    rst_n = 1'b0;
    adc_source(1'b1);
    ring_fi = !rst_n_only;
    #1.0;
    $asserton;
    #(RST_N_NS - 1.0);
    if (dac_sclk !== 1'b0 || dac_csn !== 1'b1 || sts !== 4'h0 || ring_fo !== 1'b0 || ring_do !== 1'b0 || tst_so !== 4'h0) begin
      fail($sformatf("outputs at the end of rst_n: dac_sclk %b dac_csn %b sts %04b ring_fo %b ring_do %b tst_so %04b",
                     dac_sclk, dac_csn, sts, ring_fo, ring_do, tst_so));
    end
    rst_n = 1'b1;
    adc_source(1'b0);
    rst_release_cycle = ring_cycle;
    rst_release_ns = $realtime;
    digest_on = 1'b1;
    adc_check = 1'b1;
    expect_dac_after(0.0, 16'h8000, "DAC word after rst_n from a random start");

    // the ADC and DSP resets from the first core edge out of reset, the ring reset from the first ring cycle
    first_cycle = rst_release_cycle + 2;
    if (!rst_n_only) begin
      fork
        begin
          @(posedge core_clk);
          both_pulses();
        end
      join_none
      first_cycle = first_cycle + RING_RESET_CYCLES + 1;
    end
    wait_ring_cycle(rst_release_cycle + 1);
    if (!rst_n_only) begin
      ring_reset(RING_RESET_CYCLES);
    end
    reg_write(WIN_BASE, 32'h0000_A5C3);
    if (frame_start != first_cycle) begin
      fail($sformatf("first frame started in ring cycle %0d, expected %0d", frame_start, first_cycle));
    end
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_A5C3, "write in the first cycle after the resets");
    reg_write(WIN_BASE, 32'h0);
    check_reset_values("after the resets from a random start");
    if (sts !== 4'h0) begin
      fail($sformatf("sts reads %04b after the resets from a random start", sts));
    end

    // one pass over the kept snapshot
    after_reset_search("the resets from a random start");
    digest_on = 1'b0;
    $display("DIGEST %016h at %0.1f us", digest, $realtime / 1000.0);
  endtask

  // each reset alone in mid-traffic, and all together
  task automatic settle_traffic(input string what);
    logic [31:0] value;
    start_traffic();
    pairs_before = adc_pairs_seen;
    #(30000.0);
    reg_read(STATUS, value);
    if (!value[0]) begin
      fail($sformatf("%s: no search running before the reset", what));
    end
  endtask

  task automatic case_rst_n();
    settle_traffic("rst_n");
    plan_reset("rst_n", 12);
    fork
      send_frame(1'b1, WIN_BASE, 32'h0000_7777);
      begin
        wait_reset_time();
        check_traffic("rst_n");
        rst_n_on_ring_edge(RST_N_NS);
      end
    join
    expect_dac_after(rst_release_ns, 16'h8000, "DAC word after rst_n in mid-traffic");

    // the first frame in the first ring cycle out of reset
    wait_ring_cycle(rst_release_cycle + 1);
    reg_write(WIN_BASE, 32'h0000_1357);
    if (frame_start != rst_release_cycle + 2) begin
      fail($sformatf("first frame after rst_n started in ring cycle %0d, expected %0d", frame_start, rst_release_cycle + 2));
    end
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_1357, "write in the first ring cycle after rst_n");
    reg_write(WIN_BASE, 32'h0);
    check_reset_values("after rst_n in mid-traffic");
    after_reset_search("rst_n");
  endtask

  task automatic after_reset_search(input string what);
    logic [31:0] value;
    reg_write(SRCH_PASS, 32'h0001_0000);
    reg_write(CMD, CMD_PASSES);
    #(4300.0 * CORE_PERIOD_NS);
    reg_read(STATUS, value);
    if (value[1:0] !== 2'b10) begin
      fail($sformatf("%s: one pass after the reset left STATUS %08h", what, value));
    end
  endtask

  task automatic case_adc();
    logic [31:0] progress;
    logic [31:0] value;
    settle_traffic("ADC reset");
    reg_read(SRCH_PROGRESS, progress);
    plan_reset("ADC reset", 12);
    fork
      send_frame(1'b1, WIN_BASE, 32'h0000_7777);
      begin
        wait_reset_time();
        check_traffic("ADC reset");
        adc_reset_pulse(ADC_RESET_CYCLES);
      end
    join
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_7777, "write frame in flight through the ADC reset");
    expect_reg(CTRL, 32'hFFFF_FFFF, FLL_ENABLE, "CTRL after the ADC reset");
    expect_reg(FNG_CTRL, 32'hFFFF_FFFF, 32'h1, "FNG_CTRL after the ADC reset");
    reg_read(STATUS, value);
    if (value[1:0] !== 2'b01) begin
      fail($sformatf("the search did not continue through the ADC reset, STATUS %08h", value));
    end
    #(40000.0);
    reg_read(SRCH_PROGRESS, value);
    if (value[7:0] <= progress[7:0]) begin
      fail($sformatf("SRCH_PROGRESS went from %08h to %08h across the ADC reset", progress, value));
    end
  endtask

  task automatic case_dsp();
    logic [31:0] value;
    real release_ns;
    settle_traffic("DSP reset");
    plan_reset("DSP reset", 12);
    fork
      send_frame(1'b1, WIN_BASE, 32'h0000_7777);
      begin
        wait_reset_time();
        check_traffic("DSP reset");
        dsp_reset_pulse(DSP_RESET_CYCLES);
      end
    join
    release_ns = dsp_release_ns;
    expect_dac_after(release_ns, 16'h1234, "DAC word after the DSP reset");
    if (sts[1] !== 1'b0) begin
      fail("sts[1] still shows a search after the DSP reset");
    end
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_7777, "write frame in flight through the DSP reset");
    reg_read(TB_NOW, value);
    if (value[15:0] > 16'(int'(($realtime - release_ns) / (4.0 * ADC_PERIOD_NS))) + 16'd4) begin
      fail($sformatf("TB_NOW reads %0d %0.0f ns after the DSP reset", value[15:0], $realtime - release_ns));
    end
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, 32'h0, "STATUS after the DSP reset");
    expect_reg(CTRL, 32'hFFFF_FFFF, FLL_ENABLE, "CTRL after the DSP reset");
    expect_reg(FNG_CTRL, 32'hFFFF_FFFF, 32'h1, "FNG_CTRL after the DSP reset");
    expect_reg(DAC_INIT, 32'hFFFF_FFFF, 32'h1234, "DAC_INIT after the DSP reset");
    reg_read(FNG_STATUS, value);
    if (value[15:8] > 8'd3) begin
      fail($sformatf("finger 0 shows %0d dumps soon after the DSP reset", value[15:8]));
    end
    after_reset_search("DSP reset");
  endtask

  // ring_fi rises at bit 10 of a write and stays high for the minimum, so the write is dropped and the reset
  // starts at the edge after the 64th cycle
  task automatic case_ring();
    logic [31:0] value;
    settle_traffic("ring reset");
    reg_write(WIN_BASE, 32'h0000_4444);
    plan_reset("ring reset", 10 + RING_RESET_CYCLES + 1);
    fork
      begin
        send_partial(WIN_BASE, 32'h0000_7777, 10);
        ring_reset(RING_RESET_CYCLES);
        reg_write(WIN_BASE, 32'h0000_5555);
      end
      begin
        @(posedge dut.u_core.u_ring_if.ring_reset);
        check_traffic("ring reset");
      end
    join
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_5555, "write in the first cycle after the ring reset");
    reg_read(STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("the search did not continue through the ring reset, STATUS %08h", value));
    end
    expect_reg(CTRL, 32'hFFFF_FFFF, FLL_ENABLE, "CTRL after the ring reset");
  endtask

  task automatic case_all();
    settle_traffic("all resets");
    reg_write(WIN_BASE, 32'h0000_4444);
    plan_reset("all resets", 10 + RING_RESET_CYCLES + 1);
    fork
      begin
        send_partial(WIN_BASE, 32'h0000_7777, 10);
        ring_reset(RING_RESET_CYCLES);
        reg_write(WIN_BASE, 32'h0000_5555);
      end
      begin
        @(posedge dut.u_core.u_ring_if.ring_reset);
        check_traffic("all resets");
        both_pulses();
      end
    join
    expect_dac_after(dsp_release_ns, 16'h1234, "DAC word after all resets");
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_5555, "write in the first cycle after the ring reset");
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, 32'h0, "STATUS after all resets");
    expect_reg(CTRL, 32'hFFFF_FFFF, FLL_ENABLE, "CTRL after all resets");
    after_reset_search("all resets");
  endtask

  // the request of the frame being sent, past the one of a write that has just ended
  task automatic wait_request();
    #(2.0 * ring_period_ns);
    @(posedge dut.u_core.u_ring_if.request);
  endtask

  // sample FIFO: one reset at each core cycle of a pair's way from its I edge until the read pointer is back
  int sweep_first = 0;
  int sweep_last = 47;

  task automatic sweep_adc(input string kind);
    dac_each_reset = 1'b1;
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      @(negedge adc_clk);
      repeat (offset) @(posedge core_clk);
      #0.5;
      if (kind == "adc") begin
        adc_reset_pulse(ADC_RESET_CYCLES);
      end else if (kind == "dsp") begin
        dsp_reset_pulse(DSP_RESET_CYCLES);
      end else begin
        pulse_rst_n(RST_N_NS);
      end
      // long enough for the DAC frame that each reset asks for
      #(25.0 * ADC_PERIOD_NS);
      if (verbose) begin
        $display("offset %0d done, %0d pairs, %0d dropped", offset, adc_pairs_seen, adc_dropped);
      end
    end
    $display("sweep: %0d pairs taken, %0d dropped by %0d resets", adc_pairs_seen, adc_dropped, adc_resyncs);
    if (kind != "dsp" && adc_resyncs != sweep_last - sweep_first + 1) begin
      fail($sformatf("%0d resets of the ADC domain seen in the stream, expected %0d", adc_resyncs, sweep_last - sweep_first + 1));
    end
  endtask

  // ring handshake: one reset at each core cycle from the ring side's request, through the four phases
  task automatic sweep_ring_dsp();
    logic [31:0] value;
    logic [31:0] memory_word;
    int accepted;
    int ignored;
    accepted = 0;
    ignored = 0;
    dac_each_reset = 1'b1;
    reg_read(SNAP_MEM + 16'd5, memory_word);
    reg_write(SRCH_PASS, 32'h0001_0000);
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      bit busy;

      // a search command
      fork
        send_frame(1'b1, CMD, CMD_PASSES);
        begin
          wait_request();
          repeat (offset) @(posedge core_clk);
          dsp_reset_pulse(DSP_RESET_CYCLES);
        end
      join
      #(20.0 * CORE_PERIOD_NS);
      busy = sts[1];
      if (take_address !== CMD) begin
        fail($sformatf("offset %0d: the core side took %04h, expected the command", offset, take_address));
      end else if (take_dsp) begin
        ignored++;
        if (busy) begin
          fail($sformatf("offset %0d: a command taken during the DSP reset started a search", offset));
        end
      end else begin
        if (take_edge == dsp_last_edge + 1 || take_edge == dsp_first_edge - 1) begin
          accepted++;
        end
        if (!busy && take_edge > dsp_last_edge) begin
          fail($sformatf("offset %0d: a command taken at core edge %0d, after the DSP reset ended at %0d, did not start a search",
                         offset, take_edge, dsp_last_edge));
        end
      end
      if (busy) begin
        reg_write(CMD, CMD_ABORT);
      end

      // a read of the snapshot memory and of a register
      fork
        reg_read(SNAP_MEM + 16'd5, value);
        begin
          wait_request();
          repeat (offset) @(posedge core_clk);
          dsp_reset_pulse(DSP_RESET_CYCLES);
        end
      join
      if (value !== memory_word) begin
        fail($sformatf("offset %0d: SNAP_MEM read across the DSP reset returned %08h, expected %08h", offset, value, memory_word));
      end
      fork
        reg_write(WIN_BASE, 32'(offset));
        begin
          wait_request();
          repeat (offset) @(posedge core_clk);
          dsp_reset_pulse(DSP_RESET_CYCLES);
        end
      join
      expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'(offset), $sformatf("offset %0d: write across the DSP reset", offset));
    end
    $display("sweep: %0d commands taken in the DSP reset were ignored, %0d taken next to it were accepted", ignored, accepted);
    if (ignored == 0 || accepted == 0) begin
      fail("the sweep did not reach both sides of the DSP reset");
    end
  endtask

  task automatic sweep_ring_adc();
    logic [31:0] value;
    logic [31:0] memory_word;
    reg_read(SNAP_MEM + 16'd9, memory_word);
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      fork
        reg_write(WIN_BASE, 32'h0000_5000 + 32'(offset));
        begin
          wait_request();
          repeat (offset) @(posedge core_clk);
          adc_reset_pulse(ADC_RESET_CYCLES);
        end
      join
      fork
        reg_read(SNAP_MEM + 16'd9, value);
        begin
          wait_request();
          repeat (offset) @(posedge core_clk);
          adc_reset_pulse(ADC_RESET_CYCLES);
        end
      join
      if (value !== memory_word) begin
        fail($sformatf("offset %0d: SNAP_MEM read across the ADC reset returned %08h, expected %08h", offset, value, memory_word));
      end
      expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_5000 + 32'(offset), $sformatf("offset %0d: write across the ADC reset", offset));
    end
    $display("sweep: %0d pairs taken, %0d dropped by %0d resets", adc_pairs_seen, adc_dropped, adc_resyncs);
  endtask

  task automatic sweep_ring_rst_n();
    bit early;
    longint expected_start;
    dac_each_reset = 1'b1;
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      fork
        reg_write(WIN_BASE, 32'h0000_3000 + 32'(offset));
        begin
          wait_request();
          repeat (offset) @(posedge core_clk);
          #1.0;
          pulse_rst_n(RST_N_NS);
        end
      join

      // odd offsets send the frame one cycle early, its first bit taken at the edge that ends the reset
      early = offset % 2 == 1;
      if (early) begin
        wait_ring_cycle(rst_release_cycle);
        send_frame(1'b1, FE_NCO_BASE, 32'h0100_0000 + 32'(offset));
        expected_start = rst_release_cycle + 1;
      end else begin
        wait_ring_cycle(rst_release_cycle + 1);
        reg_write(FE_NCO_BASE, 32'h0100_0000 + 32'(offset));
        expected_start = rst_release_cycle + 2;
      end
      if (frame_start != expected_start) begin
        fail($sformatf("offset %0d: frame after rst_n started in ring cycle %0d, expected %0d", offset, frame_start, expected_start));
      end
      expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0, $sformatf("offset %0d: WIN_BASE after rst_n", offset));
      expect_reg(FE_NCO_BASE, 32'hFFFF_FFFF, early ? 32'h0 : 32'h0100_0000 + 32'(offset),
                 $sformatf("offset %0d: write starting in the %s ring cycle after rst_n", offset, early ? "last" : "first"));
    end
  endtask

  // the ring reset can meet a handshake only while core_clk stands, so the clock is stopped at each cycle of it
  task automatic sweep_ring_ring();
    int aborted;
    int completed;
    aborted = 0;
    completed = 0;
    adc_check = 1'b0;
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit taken;
      longint request_edge;
      old_value = 32'h0000_4000 + 32'(offset);
      new_value = 32'h0000_8000 + 32'(offset);
      reg_write(WIN_BASE, old_value);
      fork
        begin
          send_frame(1'b1, WIN_BASE, new_value);
          ring_reset(RING_RESET_CYCLES);
          reg_write(FE_NCO_BASE, 32'h0200_0000 + 32'(offset));
        end
        begin
          wait_request();
          request_edge = core_edge;
          repeat (offset) @(posedge core_clk);
          #1.0;
          taken = take_edge > request_edge;
          if (verbose) begin
            $display("offset %0d: request at core edge %0d, last take at %0d, core clock stopped at %0.1f ns", offset, request_edge, take_edge, $realtime);
          end
          u_dac.pause(1'b1);
          core_hold = 1'b1;
          wait (ring_fi === 1'b1);
          wait (ring_fi === 1'b0);

          // the chip takes the 64th cycle in at the edge after it and asserts the reset there
          @(posedge ring_clk);
          #10.0;
          if (!dut.u_core.u_ring_if.ring_reset) begin
            fail($sformatf("offset %0d: no ring reset after %0d cycles of ring_fi high", offset, RING_RESET_CYCLES));
          end
          core_hold = 1'b0;
          if (verbose) begin
            $display("offset %0d: core clock restarted at %0.1f ns, take at %0d", offset, $realtime, take_edge);
          end
          #(10.0 * CORE_PERIOD_NS);
          u_dac.pause(1'b0);
        end
      join
      if (taken) begin
        completed++;
      end else begin
        aborted++;
      end
      expect_reg(WIN_BASE, 32'hFFFF_FFFF, taken ? new_value : old_value,
                 $sformatf("offset %0d: WIN_BASE after a ring reset with the core clock stopped %s the write was taken", offset,
                           taken ? "after" : "before"));
      expect_reg(FE_NCO_BASE, 32'hFFFF_FFFF, 32'h0200_0000 + 32'(offset), $sformatf("offset %0d: write in the first cycle after the ring reset", offset));
    end
    $display("sweep: %0d writes aborted by the ring reset, %0d taken before the core clock stopped", aborted, completed);
    if (aborted == 0 || completed == 0) begin
      fail("the sweep did not reach both sides of the register write");
    end
  endtask


  // BIST: one word of each macro at both parities, read through the ring
  task automatic check_background(input string what);
    int snap_words [4] = '{0, 513, 1100, 2047};
    int energies [2] = '{0, 12};
    foreach (snap_words[k]) begin
      expect_reg(SNAP_MEM + 16'(snap_words[k]), 32'hFFFF_FFFF, (snap_words[k] % 2 == 0) ? 32'hAAAA_AAAA : 32'h5555_5555,
                 $sformatf("%s, snapshot word %0d", what, snap_words[k]));
    end
    foreach (energies[k]) begin
      expect_reg(EGY_MEM + 16'(energies[k]), 32'hFFFF_FFFF, ((energies[k] / 8) % 2 == 0) ? 32'h0000_AAAA : 32'h0000_5555,
                 $sformatf("%s, energy %0d", what, energies[k]));
    end
  endtask

  // core edges with bist_busy high, counted from the start of a run
  longint bist_busy_edges = 0;

  always @(posedge tree_clk) begin
    if (dut.u_core.bist_busy === 1'b1) begin
      bist_busy_edges++;
    end
  end

  task automatic bist_started(input string what);
    real deadline;
    deadline = $realtime + 2000.0;
    while (dut.u_core.bist_busy !== 1'b1 && $realtime < deadline) begin
      #(tree_period_ns);
    end
    if (dut.u_core.bist_busy !== 1'b1) begin
      fail($sformatf("%s: BIST did not start", what));
    end
  endtask

  task automatic bist_command(input string what);
    bist_busy_edges = 0;
    reg_write(CMD, CMD_BIST);
    bist_started(what);
  endtask

  task automatic bist_ended(input string what);
    real deadline;
    deadline = $realtime + real'(BIST_CYCLES) * tree_period_ns + 20000.0;
    while (dut.u_core.bist_busy !== 1'b0 && $realtime < deadline) begin
      #100.0;
    end
    if (dut.u_core.bist_busy !== 1'b0) begin
      fail($sformatf("%s: BIST did not end", what));
    end else if (bist_busy_edges != BIST_CYCLES) begin
      fail($sformatf("%s: bist_busy was high for %0d core cycles, expected %0d", what, bist_busy_edges, BIST_CYCLES));
    end
  endtask

  // the ADC, DSP and ring resets each alone during a run, which none of them may change
  task automatic case_bist();
    logic [31:0] value;
    bist_command("BIST with resets");
    #(500.0 * CORE_PERIOD_NS);
    adc_reset_pulse(ADC_RESET_CYCLES);
    #(500.0 * CORE_PERIOD_NS);
    dsp_reset_pulse(DSP_RESET_CYCLES);
    reg_write(CMD, CMD_PASSES);
    expect_reg(STATUS, SEARCH_BUSY | BIST_BUSY | BIST_DONE, BIST_BUSY, "search command after a DSP reset during BIST");
    send_partial(WIN_BASE, 32'h0000_7777, 10);
    ring_reset(RING_RESET_CYCLES);
    reg_write(WIN_BASE, 32'h0000_5555);
    if (dut.u_core.bist_busy !== 1'b1) begin
      fail("BIST ended before the last reset, so the case does not show it");
    end
    bist_ended("BIST with the ADC, DSP and ring resets");
    expect_reg(STATUS, SEARCH_BUSY | BIST_BUSY | BIST_DONE | BIST_PASS | BIST_FAIL, BIST_DONE | BIST_PASS,
               "STATUS after BIST with the ADC, DSP and ring resets");
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_5555, "write in the first cycle after the ring reset during BIST");
    check_background("after BIST with the ADC, DSP and ring resets");
  endtask

  // rst_n ends a run without a result, and the macros are free again at once
  task automatic case_bist_rst_n();
    bist_command("BIST before rst_n");
    #(4000.0 * CORE_PERIOD_NS);
    rst_n_on_ring_edge(RST_N_NS);
    wait_ring_cycle(rst_release_cycle + 1);
    reg_write(WIN_BASE, 32'h0000_1357);
    if (frame_start != rst_release_cycle + 2) begin
      fail($sformatf("first frame after rst_n started in ring cycle %0d, expected %0d", frame_start, rst_release_cycle + 2));
    end
    if (dut.u_core.bist_busy !== 1'b0) begin
      fail("BIST started again after rst_n in func mode");
    end
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_1357, "write in the first ring cycle after rst_n during BIST");
    expect_reg(STATUS, 32'h0000_007F, 32'h0, "STATUS after rst_n during BIST");
    after_reset_search("rst_n during BIST");
    bist_command("BIST after rst_n");
    bist_ended("BIST after rst_n");
    expect_reg(STATUS, BIST_BUSY | BIST_DONE | BIST_PASS | BIST_FAIL, BIST_DONE | BIST_PASS, "STATUS after BIST after rst_n");
    check_background("after BIST after rst_n");
  endtask

  // in bist mode a run cut by rst_n starts again, whole, when rst_n ends
  task automatic case_bist_mode();
    bist_started("BIST in bist mode");
    #(4000.0 * CORE_PERIOD_NS);
    if (sts !== 4'b1000) begin
      fail($sformatf("sts reads %04b during BIST in bist mode", sts));
    end
    rst_n_on_ring_edge(RST_N_NS);
    bist_busy_edges = 0;
    bist_started("BIST after rst_n in bist mode");
    bist_ended("BIST after rst_n in bist mode");
    #(10.0 * CORE_PERIOD_NS);
    if (sts !== 4'b0011) begin
      fail($sformatf("sts reads %04b after BIST in bist mode, expected done and pass", sts));
    end
    check_background("after BIST after rst_n in bist mode");
  endtask

  // snapshot capture
  function automatic logic [31:0] snapshot_word(input int word);
    case (word / 512)
      0: return dut.u_core.u_snap_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word % 512];
      1: return dut.u_core.u_snap_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word % 512];
      2: return dut.u_core.u_snap_ram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word % 512];
      default: return dut.u_core.u_snap_ram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word % 512];
    endcase
  endfunction

  logic [31:0] snapshot_before [2048];

  task automatic start_capture(input string what);
    for (int word = 0; word < 2048; word++) begin
      snapshot_before[word] = snapshot_word(word);
    end
    capture_log.delete();
    reg_write(CTRL, SNAP_RAW);
    reg_write(SRCH_PASS, 32'h0001_0000);
    reg_write(CMD, CMD_SEARCH);
  endtask

  // Each word whose two samples were taken holds them and every other word what it held before the capture.
  // The last of them is undefined when rst_n cut its write.
  task automatic check_snapshot(input string what, input bit last_either, input int jumps);
    int written;
    int wrong;
    int found;
    written = capture_log.size() / 2;
    wrong = 0;
    for (int word = 0; word < 2048; word++) begin
      logic [31:0] value;
      logic [31:0] expected;
      value = snapshot_word(word);
      expected = (word < written) ? {capture_log[2 * word + 1], capture_log[2 * word]} : snapshot_before[word];
      if (value !== expected && !(last_either && word == written - 1)) begin
        if (wrong < 4) begin
          fail($sformatf("%s: snapshot word %0d holds %08h, expected %08h (%0d samples taken)", what, word, value, expected,
                         capture_log.size()));
        end
        wrong++;
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: %0d snapshot words wrong in all", what, wrong));
    end

    // consecutive pairs but for those that a reset dropped
    found = 0;
    for (int n = 1; n < capture_log.size(); n++) begin
      if (capture_log[n][7:0] !== capture_log[n - 1][7:0] + 8'd1) begin
        found++;
      end
    end
    if (capture_log.size() == 0 || capture_log[0][7:0] !== 8'h81 || found != jumps) begin
      fail($sformatf("%s: %0d samples taken from I %02h with %0d gaps, expected a start at 81 and %0d gaps", what,
                     capture_log.size(), capture_log.size() > 0 ? capture_log[0][7:0] : 8'h00, found, jumps));
    end
    if (verbose) begin
      $display("%s: %0d samples taken, %0d words written", what, capture_log.size(), written);
    end
  endtask

  task automatic capture_ended(input string what);
    real deadline;
    deadline = $realtime + 4500.0 * ADC_PERIOD_NS + 5000.0 * CORE_PERIOD_NS;
    while (sts[0] !== 1'b1 && $realtime < deadline) begin
      #200.0;
    end
    if (sts[0] !== 1'b1) begin
      fail($sformatf("%s: the search did not end", what));
    end
  endtask

  // a reset about 1,500 samples into a raw capture
  task automatic case_capture(input string kind);
    logic [31:0] value;
    string what;
    what = {kind, " reset during a capture"};
    start_capture(what);
    wait (capture_log.size() >= 1501);
    if (kind == "dsp") begin
      dsp_reset_pulse(DSP_RESET_CYCLES);
    end else if (kind == "adc") begin
      adc_reset_pulse(ADC_RESET_CYCLES);
    end else if (kind == "ring") begin
      send_partial(WIN_BASE, 32'h0000_7777, 10);
      ring_reset(RING_RESET_CYCLES);
      reg_write(WIN_BASE, 32'h0000_5555);
    end else begin
      rst_n_on_ring_edge(RST_N_NS);
    end

    if (kind == "dsp" || kind == "rst_n") begin
      // the capture and its search end, and the words not yet written keep their contents
      #(20.0 * CORE_PERIOD_NS);
      check_snapshot(what, kind == "rst_n", 0);
      expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, 32'h0, {"STATUS after a ", what});
      expect_reg(SNAP_TB, 32'hFFFF_FFFF, 32'h0, {"SNAP_TB after a ", what});
      if (capture_log.size() >= 2048 || capture_log.size() < 1501) begin
        fail($sformatf("%s: %0d samples taken, expected the reset in the second snapshot macro", what, capture_log.size()));
      end

      // the next capture from the start
      start_capture({"capture after a ", what});
      capture_ended({"capture after a ", what});
      check_snapshot({"capture after a ", what}, 1'b0, 0);
    end else begin
      // the capture goes on, without the pairs dropped by an ADC reset
      capture_ended(what);
      check_snapshot(what, 1'b0, kind == "adc" ? 1 : 0);
      if (kind == "ring") begin
        expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_5555, "write in the first cycle after the ring reset during a capture");
      end
    end
    if (capture_log.size() != 4096) begin
      fail($sformatf("%s: the last capture took %0d samples", what, capture_log.size()));
    end
  endtask

  // test mode: traffic with a DAC frame from a DSP reset and a search
  task automatic settle_test(input string what);
    #(300.0 * TEST_PERIOD_NS);
    reg_write(DAC_INIT, 32'h0000_1234);
    dac_init_word = 16'h1234;
    reg_write(SRCH_PASS, 32'h0);
    pairs_before = adc_pairs_seen;
    dsp_reset_pulse(DSP_RESET_CYCLES);
    reg_write(CMD, CMD_PASSES);
    #(20.0 * TEST_PERIOD_NS);
    if (sts[1] !== 1'b1) begin
      fail($sformatf("%s: no search running before the reset", what));
    end
  endtask

  // DAC_INIT shows in the frame that a DSP reset sends, which is how a write is seen in test mode
  task automatic expect_dac_init(input logic [15:0] word, input string what);
    #(400.0 * TEST_PERIOD_NS);
    dsp_reset_pulse(DSP_RESET_CYCLES);
    expect_dac_after(dsp_release_ns, word, what);
    #(400.0 * TEST_PERIOD_NS);
  endtask

  task automatic case_test_rst_n();
    settle_test("rst_n in test mode");
    fork
      send_frame(1'b1, DAC_INIT, 32'h0000_7777);
      begin
        wait_ring_cycle(ring_cycle + 12);
        check_traffic("rst_n in test mode");
        rst_n_on_ring_edge(RST_N_NS);
      end
    join
    expect_dac_after(rst_release_ns, 16'h8000, "DAC word after rst_n in test mode");

    // a write in the first ring cycle after rst_n, then a search command
    wait_ring_cycle(rst_release_cycle);
    reg_write(DAC_INIT, 32'h0000_5A5A);
    if (frame_start != rst_release_cycle + 1) begin
      fail($sformatf("first frame after rst_n in test mode started in ring cycle %0d, expected %0d", frame_start,
                     rst_release_cycle + 1));
    end
    if (sts !== 4'h0) begin
      fail($sformatf("sts reads %04b after rst_n in test mode", sts));
    end
    expect_dac_init(16'h5A5A, "DAC_INIT written in the first ring cycle after rst_n in test mode");
    reg_write(CMD, CMD_PASSES);
    #(20.0 * TEST_PERIOD_NS);
    if (sts[1] !== 1'b1) begin
      fail("search command after rst_n in test mode not taken");
    end
  endtask

  // the DSP reset in mid-traffic, then at each core edge of a search command's way to the sequencer
  task automatic case_test_dsp();
    int accepted;
    int ignored;
    settle_test("DSP reset in test mode");
    fork
      send_frame(1'b1, DAC_INIT, 32'h0000_7777);
      begin
        wait_ring_cycle(ring_cycle + 12);
        check_traffic("DSP reset in test mode");
        dsp_reset_pulse(DSP_RESET_CYCLES);
      end
    join
    expect_dac_after(dsp_release_ns, 16'h1234, "DAC word after the DSP reset in test mode");
    #(20.0 * TEST_PERIOD_NS);
    if (sts[1] !== 1'b0) begin
      fail("sts[1] still shows a search after the DSP reset in test mode");
    end
    expect_dac_init(16'h7777, "DAC_INIT written across the DSP reset in test mode");

    accepted = 0;
    ignored = 0;
    for (int offset = 0; offset <= 12; offset++) begin
      bit busy;
      fork
        send_frame(1'b1, CMD, CMD_PASSES);
        begin
          wait_request();
          repeat (offset) @(posedge tree_clk);
          dsp_reset_pulse(DSP_RESET_CYCLES);
        end
      join
      #(20.0 * TEST_PERIOD_NS);
      busy = sts[1];
      if (take_address !== CMD) begin
        fail($sformatf("offset %0d: the core side took %04h, expected the command", offset, take_address));
      end else if (take_dsp) begin
        ignored++;
        if (busy) begin
          fail($sformatf("offset %0d: a command taken during the DSP reset in test mode started a search", offset));
        end
      end else begin
        if (take_edge == dsp_last_edge + 1) begin
          accepted++;
        end
        if (!busy && take_edge > dsp_last_edge) begin
          fail($sformatf("offset %0d: a command taken after the DSP reset in test mode did not start a search", offset));
        end
      end
      if (busy) begin
        reg_write(CMD, CMD_ABORT);
      end
      #(400.0 * TEST_PERIOD_NS);
    end
    $display("test mode: %0d commands taken in the DSP reset were ignored, %0d taken in the cycle after it were accepted",
             ignored, accepted);
    if (ignored == 0 || accepted == 0) begin
      fail("the sweep in test mode did not reach both sides of the DSP reset");
    end
  endtask

  task automatic case_test_ring(input bit together);
    string what;
    what = together ? "all resets in test mode" : "ring reset in test mode";
    settle_test(what);
    fork
      begin
        send_partial(DAC_INIT, 32'h0000_7777, 10);
        ring_reset(RING_RESET_CYCLES);
        reg_write(DAC_INIT, 32'h0000_5A5A);
      end
      begin
        @(posedge dut.u_core.u_ring_if.ring_reset);
        check_traffic(what);
        if (together) begin
          both_pulses();
        end
      end
    join
    #(20.0 * TEST_PERIOD_NS);
    if (sts[1] !== !together) begin
      fail($sformatf("%s: sts[1] reads %b after the resets", what, sts[1]));
    end
    if (together) begin
      expect_dac_after(dsp_release_ns, 16'h1234, {"DAC word after ", what});
    end
    expect_dac_init(16'h5A5A, {"DAC_INIT written in the first cycle after the ", what});
  endtask

  // Sixteen ADC resets 33 cycles apart meet every position of the FIFO's pointers. The rest of the chip runs on,
  // and rst_n makes the stream whole again.
  task automatic case_test_adc();
    longint pairs;
    settle_test("ADC reset in test mode");
    wait_ring_cycle(ring_cycle + 12);
    check_traffic("ADC reset in test mode");
    for (int k = 0; k < 16; k++) begin
      adc_reset_pulse(adc_reset_cycles());
      repeat (33 - adc_reset_cycles() - 1) @(posedge tree_clk);
    end
    pairs = adc_pairs_seen;
    #(400.0 * TEST_PERIOD_NS);
    if (sts[1] !== 1'b1 || adc_pairs_seen < pairs + 40) begin
      fail($sformatf("after the ADC resets in test mode sts[1] is %b and %0d pairs came in 400 cycles", sts[1],
                     adc_pairs_seen - pairs));
    end
    expect_dac_init(16'h1234, "DAC frame after the ADC resets in test mode");
    rst_n_on_ring_edge(RST_N_NS);
    #(400.0 * TEST_PERIOD_NS);
    if (adc_resync || adc_undefined) begin
      fail("the raw stream did not start again after rst_n in test mode");
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("first=%d", sweep_first));
    void'($value$plusargs("last=%d", sweep_last));
    verbose = $test$plusargs("verbose");
    u_dac.core_period_ns = CORE_PERIOD_NS;

    // the flops start at random, so the RTL assertions wait for the reset
    $assertoff;
    $display("case %s", case_name);
    if (case_name.substr(0, 4) == "test_") begin
      tst_mode = 1'b1;
      ring_period_ns = TEST_PERIOD_NS;
      tree_period_ns = TEST_PERIOD_NS;
      adc_period_ns = TEST_PERIOD_NS;
      u_dac.core_period_ns = TEST_PERIOD_NS;
    end
    tst_bist = case_name == "bist_mode";
    adc_markers = case_name.substr(0, 7) == "capture_";
    if (case_name == "power" || case_name == "power_rst_n") begin
      case_power(case_name == "power_rst_n");
    end else begin
      power_up();
      case (case_name)
        "rst_n": case_rst_n();
        "adc": case_adc();
        "dsp": case_dsp();
        "ring": case_ring();
        "all": case_all();
        "sweep_adc_adc": sweep_adc("adc");
        "sweep_adc_dsp": sweep_adc("dsp");
        "sweep_adc_rst_n": sweep_adc("rst_n");
        "sweep_ring_dsp": sweep_ring_dsp();
        "sweep_ring_adc": sweep_ring_adc();
        "sweep_ring_rst_n": sweep_ring_rst_n();
        "sweep_ring_ring": sweep_ring_ring();
        "bist": case_bist();
        "bist_rst_n": case_bist_rst_n();
        "bist_mode": case_bist_mode();
        "capture_dsp": case_capture("dsp");
        "capture_adc": case_capture("adc");
        "capture_ring": case_capture("ring");
        "capture_rst_n": case_capture("rst_n");
        "test_rst_n": case_test_rst_n();
        "test_dsp": case_test_dsp();
        "test_ring": case_test_ring(1'b0);
        "test_all": case_test_ring(1'b1);
        "test_adc": case_test_adc();
        default: fail($sformatf("unknown case %s", case_name));
      endcase
    end
    #(8000.0);
    if (errors + u_dac.errors == 0) begin
      $display("RESETS PASS %s", case_name);
    end else begin
      $display("RESETS FAIL %s (%0d errors)", case_name, errors + u_dac.errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog at %0.0f us", limit_us));
    $display("RESETS FAIL %s (%0d errors)", case_name, errors + u_dac.errors);
    $finish;
  end

endmodule
