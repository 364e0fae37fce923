`timescale 1ns/1ps

module window_tb;

  localparam real CORE_PERIOD_NS = 8.477;
  localparam real ADC_PERIOD_NS = 101.725;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real RESET_NS = 1000.0;

  // the requirements' limits on a window and a pass
  localparam int PASS_LIMIT = 171;
  localparam int PASS_CYCLE_LIMIT = 4200;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CMD = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] SRCH_PROGRESS = 16'h0009;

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

  int max_passes = PASS_LIMIT;
  int max_pass_cycles = PASS_CYCLE_LIMIT;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    #2.1;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    adc_clk = 1'b0;
    #13.7;
    forever begin
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #31.0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // random ADC samples, I after the rising edge and Q after the falling edge
  int unsigned random_state = 32'h2545_f491;

  always @(adc_clk) begin
    #10.0;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    adc_d = random_state[7:0];
  end

  // status pins, both bits from one core register; the flops power up at random
  longint busy_rise = -1;
  longint done_rise = -1;

  always @(posedge sts[1]) begin
    if (rst_n === 1'b1 && busy_rise < 0) begin
      busy_rise = core_cycle;
    end
  end

  always @(posedge sts[0]) begin
    if (busy_rise >= 0 && done_rise < 0) begin
      done_rise = core_cycle;
    end
  end

  // ring frames, driven 6 ns after the rising edge and read back 8 cycles later
  longint frame_end_cycle;
  longint read_cycle;

  // A read request set at a ring edge passes two synchronizer flops and the pending flag
  // before the register file takes the value, about four core cycles later.
  localparam int READ_LATENCY = 4;

  task automatic ring_frame(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] response);
    logic [55:0] bits;
    logic [55:0] returned;
    bits = {write, 7'd0, address, data};
    returned = '0;
    for (int j = 0; j < 64; j++) begin
      @(posedge ring_clk);
      // the chip takes bit 23 at the edge of cycle 24 and asks the core for the value at the next
      if (j == 25) begin
        read_cycle = core_cycle + READ_LATENCY;
      end
      if (j == 56) begin
        frame_end_cycle = core_cycle;
      end
      #6.0;
      ring_fi = (j == 0);
      ring_di = (j < 56) ? bits[55 - j] : 1'b0;
      if (j >= 8) begin
        #44.0;
        returned[63 - j] = ring_do;
      end
    end
    if (returned[55:32] !== {write, 7'h7f, address}) begin
      fail($sformatf("frame to %04h came back with header %06h", address, returned[55:32]));
    end
    response = returned[31:0];
  endtask

  // progress samples during the search
  longint sample_cycles [$];
  int     sample_passes [$];

  initial begin
    logic [31:0] value;
    int lanes;
    int expected_passes;
    int passes;
    longint command_cycle;
    longint watchdog_cycles;

    void'($value$plusargs("max_passes=%d", max_passes));
    void'($value$plusargs("max_pass_cycles=%d", max_pass_cycles));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state | 32'd1;
    end

    // power-up reset with every clock running
    rst_n = 1'b0;
    adc_d = 8'h00;
    ring_di = 1'b0;
    ring_fi = 1'b0;
    tst_mode = 1'b0;
    tst_se = 1'b0;
    tst_bist = 1'b0;
    tst_si = 4'b0000;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    ring_frame(1'b0, ID, 32'h0, value);
    lanes = value[7:0];
    if (value[31:8] !== 24'h5053_02 || lanes == 0) begin
      fail($sformatf("ID reads %08h", value));
      lanes = 24;
    end
    expected_passes = (4096 + lanes - 1) / lanes;
    $display("ID %08h, %0d lanes, %0d passes expected", value, lanes, expected_passes);

    // one search with every other register at its reset value
    ring_frame(1'b1, CMD, 32'h0000_0001, value);
    command_cycle = frame_end_cycle;
    watchdog_cycles = 2_000_000;

    while (done_rise < 0 && core_cycle - command_cycle < watchdog_cycles) begin
      ring_frame(1'b0, SRCH_PROGRESS, 32'h0, value);
      sample_cycles.push_back(read_cycle);
      sample_passes.push_back(int'(value[7:0]));
    end

    if (done_rise < 0) begin
      fail($sformatf("no search done on sts[0] within %0d core cycles", watchdog_cycles));
    end else begin
      ring_frame(1'b0, SRCH_PROGRESS, 32'h0, value);
      sample_cycles.push_back(read_cycle);
      sample_passes.push_back(int'(value[7:0]));
      passes = value[7:0];
      if (value[19:16] !== 4'd0) begin
        fail($sformatf("SRCH_PROGRESS reads %08h, expected round 0", value));
      end
      ring_frame(1'b0, STATUS, 32'h0, value);
      if (value[1:0] !== 2'b10) begin
        fail($sformatf("STATUS reads %08h after the search, expected done and not busy", value));
      end
      report(command_cycle, passes, expected_passes);
    end

    if (errors == 0) begin
      $display("WINDOW PASS");
    end else begin
      $display("WINDOW FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // The first pass ends at C1 and pass n at C1 + (n - 1) P. Each progress read brackets
  // these ends, and the brackets of all passes together fix P and C1 to a few cycles.
  // The capture is then the time from the command to C1 - P, the start of the first pass.
  task automatic report(input longint command_cycle, input int passes, input int expected_passes);
    longint window_cycles;
    longint low [];
    longint high [];
    longint span_low;
    longint span_high;
    longint first_low;
    longint first_high;
    longint best_low;
    longint best_high;
    longint best_length;
    longint found_length_low;
    longint found_length_high;
    longint capture_cycles;
    real pass_cycles;
    int counted;

    window_cycles = done_rise - busy_rise;
    $display("command frame ends at core cycle %0d, sts[1] rises at %0d, sts[0] at %0d", command_cycle, busy_rise, done_rise);
    $display("%0d core cycles from the end of the command frame to sts[0]", done_rise - command_cycle);
    $display("%0d progress reads during the search", sample_cycles.size());

    // passes seen from the pins, one step at most between reads
    counted = 0;
    for (int k = 1; k < sample_passes.size(); k++) begin
      if (sample_passes[k] < sample_passes[k - 1] || sample_passes[k] > sample_passes[k - 1] + 1) begin
        fail($sformatf("progress went from %0d to %0d between reads", sample_passes[k - 1], sample_passes[k]));
      end
      counted = sample_passes[k];
    end
    if (counted != passes) begin
      fail($sformatf("the reads counted %0d passes, SRCH_PROGRESS reads %0d at the end", counted, passes));
    end
    if (passes != expected_passes) begin
      fail($sformatf("%0d passes, expected %0d for the lanes in ID", passes, expected_passes));
    end

    if (passes < 2) begin
      fail($sformatf("%0d passes, too few to measure", passes));
      return;
    end

    // brackets around the end of each pass
    low = new[passes + 1];
    high = new[passes + 1];
    for (int n = 1; n <= passes; n++) begin
      low[n] = busy_rise;
      high[n] = done_rise;
      foreach (sample_passes[k]) begin
        if (sample_passes[k] < n && sample_cycles[k] > low[n]) begin
          low[n] = sample_cycles[k];
        end
        if (sample_passes[k] >= n && sample_cycles[k] < high[n]) begin
          high[n] = sample_cycles[k];
        end
      end
    end

    span_low = (low[passes] - high[1]) / (passes - 1);
    span_high = (high[passes] - low[1]) / (passes - 1) + 1;
    found_length_low = 0;
    found_length_high = 0;
    best_low = 0;
    best_high = 0;
    for (longint length = span_low; length <= span_high; length++) begin
      first_low = low[1];
      first_high = high[1];
      for (int n = 2; n <= passes; n++) begin
        if (low[n] - (n - 1) * length > first_low) begin
          first_low = low[n] - (n - 1) * length;
        end
        if (high[n] - (n - 1) * length < first_high) begin
          first_high = high[n] - (n - 1) * length;
        end
      end
      if (first_low < first_high) begin
        if (found_length_low == 0) begin
          found_length_low = length;
          best_low = first_low;
          best_high = first_high;
        end
        found_length_high = length;
        best_low = first_low < best_low ? first_low : best_low;
        best_high = first_high > best_high ? first_high : best_high;
      end
    end

    if (found_length_low != 0) begin
      best_length = (found_length_low + found_length_high) / 2;
      $display("pass length %0d to %0d core cycles, first pass ends between cycles %0d and %0d",
        found_length_low, found_length_high, best_low, best_high);
    end else begin
      // passes of unequal length: keep the first pass's own bracket
      best_length = (span_low + span_high) / 2;
      best_low = low[1];
      best_high = high[1];
      $display("note: no single pass length fits every read; the first pass ends between cycles %0d and %0d", best_low, best_high);
    end

    capture_cycles = (best_low + best_high) / 2 - best_length - busy_rise;
    pass_cycles = real'(window_cycles - capture_cycles) / real'(passes);

    $display("FIGURE window_passes %0d", passes);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE window_capture_cycles %0d", capture_cycles);
    $display("FIGURE window_pass_cycles %0.1f", pass_cycles);

    if (passes > max_passes) begin
      fail($sformatf("%0d passes in the window, limit %0d", passes, max_passes));
    end
    if (pass_cycles > real'(max_pass_cycles)) begin
      fail($sformatf("average pass of %0.1f core cycles, limit %0d", pass_cycles, max_pass_cycles));
    end
  endtask

endmodule
