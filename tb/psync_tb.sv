`timescale 1ns/100fs

module psync_tb;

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

  // register fields
  localparam logic [31:0] ADC_RESET = 32'h01;
  localparam logic [31:0] DSP_RESET = 32'h02;
  localparam logic [31:0] SNAP_RAW = 32'h04;
  localparam logic [31:0] FLL_ENABLE = 32'h08;
  localparam logic [31:0] TIMING_ENABLE = 32'h10;
  localparam logic [31:0] CMD_SEARCH = 32'h1;
  localparam logic [31:0] CMD_PASSES = 32'h2;
  localparam logic [31:0] CMD_ABORT = 32'h4;
  localparam logic [31:0] CMD_BIST = 32'h8;
  localparam logic [31:0] SEARCH_BUSY = 32'h001;
  localparam logic [31:0] SEARCH_DONE = 32'h002;
  localparam logic [31:0] OVERLOAD = 32'h004;
  localparam logic [31:0] BIST_BUSY = 32'h008;
  localparam logic [31:0] BIST_DONE = 32'h010;
  localparam logic [31:0] BIST_PASS = 32'h020;
  localparam logic [31:0] BIST_FAIL = 32'h040;
  localparam logic [31:0] LOCKED = 32'h700;
  localparam logic [31:0] DAC_BUSY = 32'h800;

  localparam real ADC_PERIOD_NS = 101.725;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real TEST_PERIOD_NS = 40.0;
  localparam real SAMPLE_RATE_HZ = 1.0e9 / ADC_PERIOD_NS;
  localparam real CHIP_RATE_HZ = 1.2288e6;
  localparam real PI = 3.141592653589793;

  localparam int ADC_QUIET = 0;
  localparam int ADC_RANDOM = 1;
  localparam int ADC_VECTOR = 2;
  localparam int ADC_COUNTER = 3;
  localparam int ADC_PILOT = 4;
  localparam int ADC_PROGRAM = 5;
  localparam int ADC_CONSTANT = 6;

  // segments of an ADC program
  localparam int SEGMENT_ZERO = 0;
  localparam int SEGMENT_RANDOM = 1;
  localparam int SEGMENT_MARKER = 2;
  localparam int SEGMENT_FRONTEND = 3;
  localparam int SEGMENT_TWO = 4;
  localparam int SEGMENT_PATTERN = 5;

  localparam int HISTORY = 8192;
  localparam int VECTOR_WORDS = 8203;
  localparam int ENERGY_BASE = 4107;
  localparam int FRONTEND_WORDS = 24576;
  localparam int TWO_WORDS = 10240;
  localparam logic [31:0] FRONTEND_END = 32'h0FE0_E0D0;

  // pins
  logic       core_clk;
  logic       rst_n;
  logic       adc_clk;
  logic [7:0] adc_d;
  logic       dac_sclk;
  logic       dac_sdo;
  logic       dac_csn;
  logic [3:0] sts;
  logic       ring_clk;
  logic       ring_di;
  logic       ring_fi;
  logic       ring_do;
  logic       ring_fo;
  logic       tst_mode;
  logic       tst_se;
  logic       tst_bist;
  logic [3:0] tst_si;
  logic [3:0] tst_so;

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

  // run state
  real         core_period_ns = 8.477;
  real         ring_period_ns = RING_PERIOD_NS;
  bit          core_hold = 1'b0;
  real         watchdog_ns = 1.0e6;
  bit          verbose = 1'b0;
  int          errors = 0;
  int          lanes = 24;
  int unsigned random_state = 32'h1234_5678;
  logic [31:0] vec [0:VECTOR_WORDS-1];
  logic [31:0] fe_words [0:FRONTEND_WORDS-1];
  logic [31:0] two_words [0:TWO_WORDS-1];

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real core_cycles(input real nanoseconds);
    return nanoseconds / core_period_ns;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic int passes_in_window();
    return (4096 + lanes - 1) / lanes;
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.477;
    end
    #3.3;
    forever begin
      #(core_period_ns / 2.0);
      if (!core_hold || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    adc_clk = 1'b0;
    #17.1;
    forever begin
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #41.0;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int total;
    total = errors + u_dac.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endtask

  // short PN codes
  bit code_i [32768];
  bit code_q [32768];

  task automatic build_codes();
    bit sequence_i [];
    bit sequence_q [];
    int length;
    int start;

    length = 2 * 32767 + 15;
    sequence_i = new[length];
    sequence_q = new[length];
    for (int n = 0; n < 15; n++) begin
      sequence_i[n] = (n == 0);
      sequence_q[n] = (n == 0);
    end
    for (int n = 15; n < length; n++) begin
      sequence_i[n] = sequence_i[n-15] ^ sequence_i[n-10] ^ sequence_i[n-8] ^ sequence_i[n-7] ^ sequence_i[n-6] ^ sequence_i[n-2];
      sequence_q[n] = sequence_q[n-15] ^ sequence_q[n-12] ^ sequence_q[n-11] ^ sequence_q[n-10] ^ sequence_q[n-9] ^ sequence_q[n-5] ^ sequence_q[n-4] ^ sequence_q[n-3];
    end

    // chip 0 follows the run of 14 zeros, which the inserted zero makes 15
    for (int code = 0; code < 2; code++) begin
      start = -1;
      for (int n = 15; n < 15 + 32767 && start < 0; n++) begin
        bit run_of_zeros;
        run_of_zeros = 1'b1;
        for (int k = 1; k <= 14; k++) begin
          if ((code == 0 ? sequence_i[n-k] : sequence_q[n-k]) != 1'b0) begin
            run_of_zeros = 1'b0;
          end
        end
        if (run_of_zeros) begin
          start = n;
        end
      end
      if (start < 0) begin
        fail("no run of 14 zeros in the code");
        return;
      end
      for (int chip = 0; chip < 32768; chip++) begin
        bit value;
        value = (chip < 32753) ? (code == 0 ? sequence_i[start + chip] : sequence_q[start + chip]) : 1'b0;
        if (code == 0) begin
          code_i[chip] = value;
        end else begin
          code_q[chip] = value;
        end
      end
    end
    if (code_i[0] != 1'b1 || code_q[0] != 1'b1) begin
      fail("chip 0 of the short codes is not 1");
    end
  endtask

  // ADC source
  int          adc_mode = ADC_QUIET;
  bit          adc_marker = 1'b0;
  int          adc_vector_index = 4096;
  logic [14:0] adc_counter = 15'd0;
  logic [14:0] adc_counter_after_marker = 15'd0;
  longint      adc_count = 0;
  logic [7:0]  adc_q_hold = 8'd0;
  logic [15:0] adc_constant = 16'h0;
  real         adc_rise_ns = 0.0;
  bit          adc_test_clock = 1'b0;
  int          segment_kind [$];
  int          segment_length [$];
  int          segment_base [$];
  int          segment_position = 0;
  longint      program_count = 0;

  // pilot, delay in half ADC samples
  real         pilot_amplitude = 0.0;
  int          pilot_delay = 0;
  int          pilot_chip0 = 0;
  real         carrier_phase = 0.0;
  bit          oscillator_enable = 1'b0;
  real         oscillator_offset_hz = 0.0;
  real         oscillator_gain_hz = 0.0;
  real         pilot_noise = 0.0;

  function automatic real code_sign(input bit value);
    return value ? -1.0 : 1.0;
  endfunction

  function automatic longint half_sample_position(input longint sample, input int delay);
    return 2 * sample - delay + 64'd16 * 32768 * 64;
  endfunction

  function automatic void chip_values(input longint sample, input int delay, output real value_i, output real value_q);
    longint position;
    longint early;
    longint late;
    int chip_early;
    int chip_late;
    position = half_sample_position(sample, delay);
    early = position >> 1;
    late = (position + 1) >> 1;
    chip_early = int'((pilot_chip0 + early / 8) % 32768);
    chip_late = int'((pilot_chip0 + late / 8) % 32768);
    value_i = 0.5 * (code_sign(code_i[chip_early]) + code_sign(code_i[chip_late]));
    value_q = 0.5 * (code_sign(code_q[chip_early]) + code_sign(code_q[chip_late]));
  endfunction

  // code half-chip index of the pilot
  function automatic longint pilot_half_chip(input longint sample);
    longint position;
    position = half_sample_position(sample, pilot_delay);
    return (2 * pilot_chip0 + position / 8) % 65536;
  endfunction

  function automatic logic [7:0] to_sample(input real value);
    int rounded;
    rounded = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -127) begin
      rounded = -127;
    end
    return rounded[7:0];
  endfunction

  function automatic real received_carrier_hz();
    if (oscillator_enable) begin
      return oscillator_offset_hz - oscillator_gain_hz * (real'(int'(u_dac.word)) - 32768.0);
    end
    return 0.0;
  endfunction

  // near-Gaussian noise of unit deviation, from four uniform draws
  function automatic real noise_sample();
    real sum;
    sum = 0.0;
    for (int k = 0; k < 4; k++) begin
      sum = sum + real'(next_random() >> 8) / 16777216.0;
    end
    return (sum - 2.0) * 1.7320508;
  endfunction

  task automatic pilot_pair(input longint sample, output logic [7:0] value_i, output logic [7:0] value_q);
    real sum_i;
    real sum_q;
    real cosine;
    real sine;
    real noise_i;
    real noise_q;
    chip_values(sample, pilot_delay, sum_i, sum_q);
    sum_i = pilot_amplitude * sum_i;
    sum_q = pilot_amplitude * sum_q;
    cosine = $cos(carrier_phase);
    sine = $sin(carrier_phase);
    noise_i = 0.0;
    noise_q = 0.0;
    if (pilot_noise > 0.0) begin
      noise_i = pilot_noise * noise_sample();
      noise_q = pilot_noise * noise_sample();
    end
    value_i = to_sample(sum_i * cosine - sum_q * sine + noise_i);
    value_q = to_sample(sum_i * sine + sum_q * cosine + noise_q);
    carrier_phase = carrier_phase + 2.0 * PI * received_carrier_hz() / SAMPLE_RATE_HZ;
    if (carrier_phase > PI) begin
      carrier_phase = carrier_phase - 2.0 * PI;
    end
    if (carrier_phase < -PI) begin
      carrier_phase = carrier_phase + 2.0 * PI;
    end
  endtask

  // a program plays its segments in order, then zeros
  task automatic program_pair(output logic [7:0] value_i, output logic [7:0] value_q);
    logic [31:0] word;
    int unsigned draw;
    value_i = 8'h00;
    value_q = 8'h00;
    program_count++;
    if (segment_kind.size() == 0) begin
      return;
    end
    case (segment_kind[0])
      SEGMENT_RANDOM: begin
        draw = next_random();
        value_i = draw[7:0];
        value_q = draw[15:8];
        if (value_i == 8'h80 && value_q == 8'h80) begin
          value_q = 8'h7F;
        end
      end
      SEGMENT_MARKER: begin
        value_i = 8'h80;
        value_q = 8'h80;
      end
      SEGMENT_FRONTEND: begin
        word = fe_words[segment_base[0] + segment_position];
        value_i = word[7:0];
        value_q = word[15:8];
      end
      SEGMENT_TWO: begin
        word = two_words[segment_base[0] + segment_position];
        value_i = word[7:0];
        value_q = word[15:8];
      end
      SEGMENT_PATTERN: begin
        // no byte is ever 0x80, so only a marker segment carries one
        value_i = 8'((segment_position % 97) + 1);
        value_q = 8'(((segment_position * 7) % 101) + 2);
      end
      default: ;
    endcase
    segment_position++;
    if (segment_position >= segment_length[0]) begin
      void'(segment_kind.pop_front());
      void'(segment_length.pop_front());
      void'(segment_base.pop_front());
      segment_position = 0;
    end
  endtask

  task automatic add_segment(input int kind, input int length, input int base);
    segment_kind.push_back(kind);
    segment_length.push_back(length);
    segment_base.push_back(base);
  endtask

  task automatic start_program();
    program_count = 0;
    segment_position = 0;
    adc_mode = ADC_PROGRAM;
  endtask

  task automatic next_pair(output logic [7:0] value_i, output logic [7:0] value_q);
    logic [31:0] word;
    int unsigned draw;
    value_i = 8'h00;
    value_q = 8'h00;
    if (adc_marker) begin
      value_i = 8'h80;
      value_q = 8'h80;
      adc_marker = 1'b0;
      adc_vector_index = 0;
      adc_counter = adc_counter_after_marker;
      return;
    end
    case (adc_mode)
      ADC_RANDOM: begin
        draw = next_random();
        value_i = draw[7:0];
        value_q = draw[15:8];
        if (value_i == 8'h80 && value_q == 8'h80) begin
          value_q = 8'h7F;
        end
      end
      ADC_VECTOR: begin
        if (adc_vector_index < 4096) begin
          word = vec[11 + adc_vector_index];
          value_i = word[7:0];
          value_q = word[15:8];
          adc_vector_index++;
        end
      end
      ADC_COUNTER: begin
        value_i = adc_counter[7:0];
        value_q = {1'b0, adc_counter[14:8]};
        adc_counter = adc_counter + 15'd1;
      end
      ADC_PILOT: begin
        pilot_pair(adc_count, value_i, value_q);
      end
      ADC_PROGRAM: begin
        program_pair(value_i, value_q);
      end
      ADC_CONSTANT: begin
        value_i = adc_constant[7:0];
        value_q = adc_constant[15:8];
      end
      default: ;
    endcase
  endtask

  always @(posedge adc_clk) begin
    adc_rise_ns = $realtime;
  end

  // I after the rising edge, Q after the falling edge
  always @(posedge adc_clk) begin
    logic [7:0] value_i;
    logic [7:0] value_q;
    if (!adc_test_clock) begin
      next_pair(value_i, value_q);
      adc_count++;
      #10.0;
      adc_d = value_i;
      adc_q_hold = value_q;
    end
  end

  always @(negedge adc_clk) begin
    if (!adc_test_clock) begin
      #10.0;
      adc_d = adc_q_hold;
    end
  end

  // in test mode the tester drives the pairs against the test clock in the same way
  always @(posedge ring_clk) begin
    logic [7:0] value_i;
    logic [7:0] value_q;
    if (adc_test_clock) begin
      next_pair(value_i, value_q);
      adc_count++;
      #(0.25 * ring_period_ns);
      adc_d = value_i;
      adc_q_hold = value_q;
    end
  end

  always @(negedge ring_clk) begin
    if (adc_test_clock) begin
      #(0.25 * ring_period_ns);
      adc_d = adc_q_hold;
    end
  end

  // status pins
  real sts_done_rise_ns = -1.0;
  real sts_busy_rise_ns = -1.0;
  real sts_busy_fall_ns = -1.0;

  always @(posedge sts[0]) begin
    sts_done_rise_ns = $realtime;
  end

  // sts[3] is bist_busy in bist mode, timed in periods of the clock as applied
  real core_rise_ns = -1.0;
  real applied_core_period_ns = 8.477;

  always @(posedge core_clk) begin
    if (core_rise_ns > 0.0 && $realtime - core_rise_ns < 1.5 * core_period_ns) begin
      applied_core_period_ns = $realtime - core_rise_ns;
    end
    core_rise_ns = $realtime;
  end

  always @(posedge sts[3]) begin
    sts_busy_rise_ns = $realtime;
  end

  always @(negedge sts[3]) begin
    sts_busy_fall_ns = $realtime;
  end

  // core cycles in the virus window, counted at the rising edge
  real virus_from_ns = -1.0;
  real virus_to_ns = -1.0;
  int  virus_cycles = 0;

  always @(posedge core_clk) begin
    if ($realtime >= virus_from_ns && $realtime < virus_to_ns) begin
      virus_cycles++;
    end
  end

  // ring master, driving at 6 ns and sampling at half the period
  longint   ring_cycle = -1;
  longint   monitor_cycle = -1;
  bit       sent_fi [HISTORY];
  bit       seen_do [HISTORY];
  bit       seen_fo [HISTORY];
  bit       reset_low [HISTORY];
  longint   cycle_adc_count [HISTORY];
  real      cycle_start_ns [HISTORY];
  bit [1:0] transmit_queue [$];
  int       transmit_tag [$];
  longint   tag_cycle [int];
  int       next_tag = 1;
  bit       check_forward = 1'b1;
  longint   reset_release_cycle = 0;
  real      last_write_sampled_ns = 0.0;
  longint   read_adc_count = 0;
  real      read_sampled_ns = 0.0;

  function automatic int slot(input longint cycle);
    return int'(cycle % HISTORY);
  endfunction

  always @(posedge ring_clk) begin
    bit [1:0] entry;
    int tag;
    ring_cycle++;
    reset_low[slot(ring_cycle)] = !rst_n;
    cycle_adc_count[slot(ring_cycle)] = adc_count;
    cycle_start_ns[slot(ring_cycle)] = $realtime;
    #6.0;
    entry = 2'b00;
    if (transmit_queue.size() > 0) begin
      entry = transmit_queue.pop_front();
      tag = transmit_tag.pop_front();
      if (tag != 0) begin
        tag_cycle[tag] = ring_cycle;
      end
    end
    ring_fi = entry[1];
    ring_di = entry[0];
    sent_fi[slot(ring_cycle)] = entry[1];
  end

  always @(negedge rst_n) begin
    if (ring_cycle >= 0) begin
      reset_low[slot(ring_cycle)] = 1'b1;
    end
  end

  // ring_fo must repeat ring_fi 8 cycles later, except for bits that rst_n cleared
  always @(posedge ring_clk) begin
    longint cycle;
    bit lost;
    bit expected;
    #(ring_period_ns / 2.0);
    cycle = ring_cycle;
    seen_do[slot(cycle)] = ring_do;
    seen_fo[slot(cycle)] = ring_fo;
    monitor_cycle = cycle;
    if (check_forward && cycle >= 24) begin
      lost = 1'b0;
      for (longint k = cycle - 9; k <= cycle; k++) begin
        if (reset_low[slot(k)]) begin
          lost = 1'b1;
        end
      end
      expected = lost ? 1'b0 : sent_fi[slot(cycle - 8)];
      if (ring_fo !== expected) begin
        fail($sformatf("ring_fo is %b in ring cycle %0d, expected %b (ring_fi of cycle %0d)", ring_fo, cycle, expected, cycle - 8));
      end
    end
  end

  task automatic ring_step();
    @(posedge ring_clk);
    #(0.3 * ring_period_ns);
  endtask

  task automatic ring_align();
    real offset;
    if (ring_cycle < 0) begin
      ring_step();
      return;
    end
    offset = $realtime - cycle_start_ns[slot(ring_cycle)];
    if (offset < 0.2 * ring_period_ns || offset > 0.45 * ring_period_ns) begin
      ring_step();
    end
  endtask

  task automatic wait_cycle(input longint cycle);
    while (ring_cycle < cycle) begin
      ring_step();
    end
  endtask

  function automatic bit [55:0] frame_bits(input bit write, input logic [6:0] hop, input logic [15:0] address, input logic [31:0] data);
    return {write, hop, address, data};
  endfunction

  function automatic bit [55:0] forwarded_bits(input bit [55:0] bits);
    bit [55:0] result;
    result = bits;
    result[54:48] = bits[54:48] - 7'd1;
    return result;
  endfunction

  // frames
  task automatic push_frame(input bit [55:0] bits, input int discard_at, output int tag);
    tag = next_tag;
    next_tag++;
    for (int j = 0; j < 56; j++) begin
      transmit_queue.push_back({(j == 0) || (j == discard_at), bits[55 - j]});
      transmit_tag.push_back(j == 0 ? tag : 0);
    end
  endtask

  task automatic push_level(input int count, input bit frame, input bit data);
    for (int j = 0; j < count; j++) begin
      transmit_queue.push_back({frame, data});
      transmit_tag.push_back(0);
    end
  endtask

  task automatic wait_tag(input int tag, output longint start);
    while (!tag_cycle.exists(tag)) begin
      ring_step();
    end
    start = tag_cycle[tag];
  endtask

  task automatic gather(input longint start, output bit [55:0] bits);
    for (int j = 0; j < 56; j++) begin
      bits[55 - j] = seen_do[slot(start + 8 + j)];
    end
  endtask

  task automatic frame_result(input int tag, output longint start, output bit [55:0] response);
    wait_tag(tag, start);
    wait_cycle(start + 64);
    gather(start, response);
  endtask

  task automatic check_write_later(input longint start, input bit [55:0] bits);
    fork
      begin
        automatic longint frame_start = start;
        automatic bit [55:0] expected = forwarded_bits(bits);
        automatic bit [55:0] response;
        wait (monitor_cycle >= frame_start + 63);
        gather(frame_start, response);
        if (response !== expected) begin
          fail($sformatf("write frame of cycle %0d forwarded as %014h, expected %014h", frame_start, response, expected));
        end
      end
    join_none
  endtask

  task automatic serve_write(input logic [15:0] address, input logic [31:0] value);
    int tag;
    longint start;
    bit [55:0] bits;
    bits = frame_bits(1'b1, 7'd0, address, value);
    ring_align();
    push_frame(bits, 0, tag);
    wait_tag(tag, start);
    wait_cycle(start + 55);
    last_write_sampled_ns = cycle_start_ns[slot(start + 55)] + ring_period_ns;
    if (verbose) begin
      $display("write %04h %08h taken at %0.1f ns", address, value, last_write_sampled_ns);
    end
    check_write_later(start, bits);
  endtask

  task automatic serve_read(input logic [15:0] address, output logic [31:0] value);
    int tag;
    longint start;
    bit [55:0] bits;
    bit [55:0] response;
    bits = frame_bits(1'b0, 7'd0, address, 32'h5A3C_C3A5 ^ {address, ~address});
    ring_align();
    push_frame(bits, 0, tag);
    frame_result(tag, start, response);
    read_adc_count = cycle_adc_count[slot(start + 24)];
    read_sampled_ns = cycle_start_ns[slot(start + 24)];
    if (response[55:32] !== forwarded_bits(bits) >> 32) begin
      fail($sformatf("read frame of %04h forwarded with header %06h, expected %06h", address, response[55:32], forwarded_bits(bits) >> 32));
    end
    value = response[31:0];
  endtask

  // one process owns the frame code, so that Verilator does not copy it into every call
  int          access_requested = 0;
  int          access_completed = 0;
  bit          access_is_write = 1'b0;
  logic [15:0] access_address = 16'h0;
  logic [31:0] access_value = 32'h0;

  initial begin : ring_server
    forever begin
      wait (access_requested != access_completed);
      if (access_is_write) begin
        serve_write(access_address, access_value);
      end else begin
        serve_read(access_address, access_value);
      end
      access_completed++;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    access_is_write = 1'b1;
    access_address = address;
    access_value = value;
    access_requested++;
    wait (access_completed == access_requested);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    access_is_write = 1'b0;
    access_address = address;
    access_requested++;
    wait (access_completed == access_requested);
    value = access_value;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  task automatic write_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] expected, input string what);
    reg_write(address, value);
    expect_reg(address, 32'hFFFF_FFFF, expected, what);
  endtask

  task automatic wait_ns(input real nanoseconds);
    #(nanoseconds);
  endtask

  // resets
  task automatic expect_dac_frame(input logic [15:0] expected, input string what);
    fork
      begin
        automatic int index = u_dac.frames;
        automatic real deadline = $realtime + 5600.0;
        automatic logic [15:0] word = expected;
        automatic string label = what;
        while (u_dac.frames <= index && $realtime < deadline) begin
          #20.0;
        end
        if (u_dac.frames <= index) begin
          fail($sformatf("%s: no DAC frame within 5.6 us", label));
        end else if (u_dac.word_log[index] !== word) begin
          fail($sformatf("%s: DAC frame carried %04h, expected %04h", label, u_dac.word_log[index], word));
        end
      end
    join_none
  endtask

  // rst_n moves 40 ns after a rising ring_clk edge, so the ring domain leaves reset two edges later
  task automatic pulse_rst_n(input real length_ns, input bit flush, input logic [15:0] dac_preset);
    @(posedge ring_clk);
    #40.0;
    rst_n = 1'b0;
    if (flush) begin
      transmit_queue.delete();
      transmit_tag.delete();
    end
    u_dac.word = dac_preset;
    u_dac.allow_repeat = 1'b1;
    #(length_ns);
    if (dac_sclk !== 1'b0) begin
      fail("dac_sclk not low at the end of rst_n");
    end
    rst_n = 1'b1;
    reset_release_cycle = ring_cycle;
    expect_dac_frame(16'h8000, "DAC word after rst_n");
  endtask

  task automatic power_up(input bit bist_mode);
    tst_bist = bist_mode;
    u_dac.word = 16'h1234;
    u_dac.allow_repeat = 1'b1;
    while ($realtime < 1000.0) begin
      #100.0;
    end
    @(posedge ring_clk);
    #40.0;
    if (dac_sclk !== 1'b0) begin
      fail("dac_sclk not low at the end of the power-up reset");
    end
    rst_n = 1'b1;
    reset_release_cycle = ring_cycle;
    expect_dac_frame(16'h8000, "DAC word after power-up reset");
    ring_step();
    ring_step();
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    reg_read(ID, value);
    if (value[31:8] !== 24'h5053_02 || !(value[7:0] inside {8'd24, 8'd28, 8'd32})) begin
      fail($sformatf("ID reads %08h", value));
    end else begin
      lanes = value[7:0];
    end
  endtask

  // searches
  task automatic start_command(input logic [31:0] command, output real start_ns);
    reg_write(CMD, command);
    start_ns = last_write_sampled_ns;
  endtask

  task automatic wait_search(input real start_ns, input real timeout_ns, input string what, output bit ok);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!(sts_done_rise_ns > start_ns) && $realtime < deadline) begin
      #100.0;
    end
    ok = sts_done_rise_ns > start_ns;
    if (!ok) begin
      fail($sformatf("%s: sts[0] did not rise within %0.0f ns", what, timeout_ns));
    end
  endtask

  task automatic check_done_cleared(input real start_ns, input string what);
    while ($realtime < start_ns + 1000.0) begin
      #100.0;
    end
    if (sts[0] !== 1'b0 && !(sts_done_rise_ns > start_ns)) begin
      fail($sformatf("%s: sts[0] not cleared by the start of the search", what));
    end
  endtask

  // raw capture through CMD.search with one pass
  task automatic raw_capture(input logic [31:0] config_word, input string what);
    real start_ns;
    bit ok;
    reg_write(CTRL, SNAP_RAW);
    reg_write(SRCH_CFG, config_word & ~32'h0000_00F0);
    reg_write(SRCH_PASS, 32'h0001_0000);
    start_command(CMD_SEARCH, start_ns);
    wait_ns(1000.0);
    adc_marker = 1'b1;
    wait_search(start_ns, 4100.0 * ADC_PERIOD_NS + 6000.0 * core_period_ns + 20000.0, what, ok);
  endtask

  task automatic search_case(input string name);
    string path;
    logic [31:0] snap_tb;
    logic [31:0] previous [8];
    int first;
    int count;
    int passes;
    int searched;
    int expected_searched;
    int hypotheses [$];
    bit chosen [4096];
    real start_ns;
    bit ok;

    $display("case %s", name);
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases";
    end
    path = {path, "/", name, ".hex"};
    vec[0] = 32'hDEAD_0001;
    vec[VECTOR_WORDS-1] = 32'hDEAD_0001;
    $readmemh(path, vec);
    if (vec[0] === 32'hDEAD_0001 || vec[VECTOR_WORDS-1] === 32'hDEAD_0001) begin
      fail($sformatf("%s: vector file %s missing or short", name, path));
      return;
    end

    first = vec[1][7:0];
    count = vec[1][23:16];
    passes = (count == 0) ? passes_in_window() - first : count;
    if (first + passes > passes_in_window()) begin
      passes = passes_in_window() - first;
    end
    expected_searched = ((first + passes) * lanes > 4096 ? 4096 : (first + passes) * lanes) - first * lanes;
    searched = 0;
    for (int h = 0; h < 4096; h++) begin
      if (vec[ENERGY_BASE + h] !== 32'hFFFF_FFFF) begin
        searched++;
      end
    end
    if (searched != expected_searched) begin
      fail($sformatf("%s: the vector searches %0d hypotheses, %0d passes at %0d lanes search %0d", name, searched, passes, lanes, expected_searched));
    end

    adc_mode = ADC_VECTOR;
    adc_vector_index = 4096;
    raw_capture(vec[0], {name, " capture"});

    // snapshot layout
    for (int k = 0; k < 4; k++) begin
      int word;
      word = (k == 0) ? 0 : (k == 1) ? 511 : (k == 2) ? 1024 : 2047;
      expect_reg(SNAP_MEM + 16'(word), 32'hFFFF_FFFF, {vec[11 + 2 * word + 1][15:0], vec[11 + 2 * word][15:0]}, {name, " snapshot word"});
    end

    // window base so that the code offset is 0
    reg_read(SNAP_TB, snap_tb);
    reg_write(WIN_BASE, (32'h1_0000 - {16'h0, snap_tb[15:0]}) & 32'hFFFF);
    reg_write(SRCH_CFG, vec[0]);
    reg_write(SRCH_PASS, vec[1]);

    if (name == "search_r3") begin
      for (int h = 0; h < 8; h++) begin
        reg_read(EGY_MEM + 16'(h), previous[h]);
      end
    end

    start_command(CMD_PASSES, start_ns);
    check_done_cleared(start_ns, name);
    wait_search(start_ns, real'(passes) * 4200.0 * core_period_ns + 20000.0, name, ok);
    if (ok) begin
      $display("%s: %0d passes took %0.0f core cycles from command to sts[0]", name, passes, core_cycles(sts_done_rise_ns - start_ns));
    end

    // top 8 and overload
    for (int k = 0; k < 8; k++) begin
      expect_reg(TOP + 16'(k), 32'hFFFF_FFFF, vec[2 + k], $sformatf("%s TOP%0d", name, k));
    end
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE | OVERLOAD, SEARCH_DONE | (vec[10][0] ? OVERLOAD : 32'h0), {name, " STATUS after the passes"});

    // energies
    for (int h = 0; h < 4096; h++) begin
      chosen[h] = 1'b0;
    end
    for (int h = 0; h < 4096; h++) begin
      if (vec[ENERGY_BASE + h] !== 32'hFFFF_FFFF) begin
        hypotheses.push_back(h);
      end
    end
    if (hypotheses.size() <= 96) begin
      foreach (hypotheses[k]) begin
        chosen[hypotheses[k]] = 1'b1;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (vec[2 + k][15]) begin
          for (int offset = -2; offset <= 2; offset++) begin
            int h;
            h = int'(vec[2 + k][11:0]) + offset;
            if (h >= 0 && h < 4096 && vec[ENERGY_BASE + h] !== 32'hFFFF_FFFF) begin
              chosen[h] = 1'b1;
            end
          end
        end
      end
      for (int k = 0; k < 24; k++) begin
        chosen[hypotheses[next_random() % hypotheses.size()]] = 1'b1;
      end
      chosen[hypotheses[0]] = 1'b1;
      chosen[hypotheses[hypotheses.size() - 1]] = 1'b1;
    end
    for (int h = 0; h < 4096; h++) begin
      if (chosen[h]) begin
        expect_reg(EGY_MEM + 16'(h), 32'hFFFF_FFFF, vec[ENERGY_BASE + h], $sformatf("%s energy of hypothesis %0d", name, h));
      end
    end

    if (name == "search_r3") begin
      for (int h = 0; h < 8; h++) begin
        expect_reg(EGY_MEM + 16'(h), 32'hFFFF_FFFF, previous[h], $sformatf("%s energy %0d of words 0 and 1 after the last pass", name, h));
      end
    end
  endtask

  // pilot search
  task automatic locate_window(input int margin, output logic [15:0] base);
    logic [31:0] value;
    longint half_chip;
    reg_read(TB_NOW, value);
    half_chip = pilot_half_chip(read_adc_count);
    base = 16'((half_chip - longint'(value[15:0]) - margin + 65536 * 4) % 65536);
  endtask

  task automatic pilot_search(input logic [31:0] config_word, input int passes, input string what, output bit ok);
    real start_ns;
    int snapshots;
    reg_write(SRCH_CFG, config_word);
    reg_write(SRCH_PASS, passes << 16);
    snapshots = int'(config_word[7:4]) + 1;
    start_command(CMD_SEARCH, start_ns);
    wait_search(start_ns, real'(snapshots) * (4100.0 * 4.0 * ADC_PERIOD_NS + real'(passes) * 4200.0 * core_period_ns) + 50000.0, what, ok);
  endtask

  function automatic int top_hypothesis(input logic [31:0] value);
    return int'(value[11:0]);
  endfunction

  function automatic int signed_value(input logic [31:0] value);
    return int'($signed(value));
  endfunction

  // registers
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] first_tb;
    logic [31:0] finger_cfg [3];
    longint first_adc;
    longint difference;
    logic [15:0] unlisted [23] = '{16'h000A, 16'h000F, 16'h0018, 16'h001F, 16'h0023, 16'h0027, 16'h002B, 16'h002F,
                                 16'h0036, 16'h0037, 16'h003E, 16'h0047, 16'h0048, 16'h0050, 16'h0100, 16'h0801,
                                 16'h0806, 16'h0FFF, 16'h1800, 16'h1FFF, 16'h3000, 16'h8000, 16'hFFFF};

    watchdog_ns = 2.5e6;
    power_up(1'b0);
    adc_mode = ADC_RANDOM;
    wait_ns(4000.0);

    // reset values
    read_lanes();
    // low before the chains are stitched, and the last flop of each chain after
    if ($isunknown(tst_so)) begin
      fail($sformatf("tst_so reads %04b after reset", tst_so));
    end
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    expect_reg(CMD, 32'hFFFF_FFFF, 32'h0, "CMD reads 0");
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    expect_reg(SRCH_CFG, 32'hFFFF_FFFF, 32'h0000_6909, "SRCH_CFG reset value");
    expect_reg(SRCH_PASS, 32'hFFFF_FFFF, 32'h0, "SRCH_PASS reset value");
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0, "WIN_BASE reset value");
    expect_reg(SNAP_TB, 32'hFFFF_FFFF, 32'h0, "SNAP_TB reset value");
    expect_reg(SRCH_PROGRESS, 32'hFFFF_FFFF, 32'h0, "SRCH_PROGRESS reset value");
    for (int k = 0; k < 8; k++) begin
      expect_reg(TOP + 16'(k), 32'hFFFF_FFFF, 32'h0, $sformatf("TOP%0d reset value", k));
    end
    expect_reg(FE_NCO_BASE, 32'hFFFF_FFFF, 32'h0, "FE_NCO_BASE reset value");
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, "FE_NCO_CORR reset value");
    expect_reg(TIMING_CORR, 32'hFFFF_FFFF, 32'h0, "TIMING_CORR reset value");
    expect_reg(FLL_CFG, 32'hFFFF_FFFF, 32'h0000_0829, "FLL_CFG reset value");
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, 32'h0000_8000, "DAC_WORD reset value");
    expect_reg(DAC_INIT, 32'hFFFF_FFFF, 32'h0000_8000, "DAC_INIT reset value");
    for (int f = 0; f < 3; f++) begin
      logic [15:0] base;
      base = 16'(8 * f);
      expect_reg(FNG_CTRL + base, 32'hFFFF_FFFF, 32'h0, $sformatf("FNG_CTRL of finger %0d reset value", f));
      expect_reg(FNG_HYP + base, 32'hFFFF_FFFF, 32'h0, $sformatf("FNG_HYP of finger %0d reset value", f));

      reg_read(FNG_CFG + base, finger_cfg[f]);
      if (finger_cfg[f] !== 32'h0091_5040) begin
        fail($sformatf("FNG_CFG of finger %0d reads %08h after reset, expected 00915040", f, finger_cfg[f]));
      end
      expect_reg(FNG_STATUS + base, 32'hFFFF_FFFF, 32'h0, $sformatf("FNG_STATUS of finger %0d reset value", f));
      expect_reg(FNG_RATE + base, 32'hFFFF_FFFF, 32'h0, $sformatf("FNG_RATE of finger %0d reset value", f));
      expect_reg(FNG_PROMPT + base, 32'hFFFF_FFFF, 32'h0, $sformatf("FNG_PROMPT of finger %0d reset value", f));
    end

    // time base rate
    reg_read(TB_NOW, first_tb);
    first_adc = read_adc_count;
    reg_read(TB_NOW, value);
    difference = (read_adc_count - first_adc) / 4;
    if (((value[15:0] - first_tb[15:0]) & 16'hFFFF) > difference + 2 || ((value[15:0] - first_tb[15:0]) & 16'hFFFF) + 2 < difference) begin
      fail($sformatf("TB_NOW advanced by %0d over %0d ADC pairs", (value[15:0] - first_tb[15:0]) & 16'hFFFF, read_adc_count - first_adc));
    end
    if (value[31:16] !== 16'h0) begin
      fail($sformatf("TB_NOW reads %08h, upper half not 0", value));
    end

    // read-write fields
    write_read(CTRL, 32'hFFFF_FFE0, 32'h0, "CTRL unused bits");
    write_read(CTRL, 32'h0000_001C, 32'h0000_001C, "CTRL snap_raw, fll_enable, timing_enable");
    u_dac.allow_repeat = 1'b1;
    write_read(CTRL, 32'h0000_0003, 32'h0000_0003, "CTRL adc_reset, dsp_reset");
    reg_write(CTRL, 32'h0);
    expect_dac_frame(16'h8000, "DAC word after the DSP reset of the CTRL test");
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL cleared");
    write_read(CMD, 32'hFFFF_FFF0, 32'h0, "CMD without command bits");
    expect_reg(STATUS, SEARCH_BUSY | BIST_BUSY, 32'h0, "no command from unused CMD bits");
    write_read(SRCH_CFG, 32'hFFFF_FFFF, 32'h0000_FFFC, "SRCH_CFG fields, log2_len clamped to 12");
    write_read(SRCH_CFG, 32'hFFFF_0000, 32'h0000_0006, "SRCH_CFG log2_len clamped to 6");
    write_read(SRCH_CFG, 32'h0000_3A57, 32'h0000_3A57, "SRCH_CFG pattern");
    write_read(SRCH_CFG, 32'h0000_6909, 32'h0000_6909, "SRCH_CFG restored");
    write_read(SRCH_PASS, 32'hFFFF_FFFF, 32'h00FF_00FF, "SRCH_PASS fields");
    write_read(SRCH_PASS, 32'h0012_0034, 32'h0012_0034, "SRCH_PASS pattern");
    write_read(SRCH_PASS, 32'h0, 32'h0, "SRCH_PASS cleared");
    write_read(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_FFFF, "WIN_BASE field");
    write_read(WIN_BASE, 32'h1234_5678, 32'h0000_5678, "WIN_BASE pattern");
    write_read(FE_NCO_BASE, 32'hA5A5_5A5A, 32'hA5A5_5A5A, "FE_NCO_BASE pattern");
    write_read(FE_NCO_BASE, 32'h5A5A_A5A5, 32'h5A5A_A5A5, "FE_NCO_BASE inverse pattern");
    write_read(FLL_CFG, 32'hFFFF_FFFF, 32'h0000_0FFF, "FLL_CFG fields");
    write_read(FLL_CFG, 32'h0000_0829, 32'h0000_0829, "FLL_CFG restored");
    write_read(DAC_INIT, 32'hFFFF_1234, 32'h0000_1234, "DAC_INIT field");
    write_read(DAC_INIT, 32'h0000_8000, 32'h0000_8000, "DAC_INIT restored");
    for (int f = 0; f < 3; f++) begin
      logic [15:0] base;
      base = 16'(8 * f);
      write_read(FNG_CTRL + base, 32'hFFFF_FFFE, 32'h0, $sformatf("FNG_CTRL %0d unused bits", f));
      write_read(FNG_CTRL + base, 32'h0000_0001, 32'h1, $sformatf("FNG_CTRL %0d enable", f));
      write_read(FNG_CTRL + base, 32'h0, 32'h0, $sformatf("FNG_CTRL %0d disable", f));
      write_read(FNG_HYP + base, 32'hFFFF_FFFF, 32'h0000_0FFF, $sformatf("FNG_HYP %0d field", f));
      write_read(FNG_HYP + base, 32'h0000_0ABC, 32'h0000_0ABC, $sformatf("FNG_HYP %0d pattern", f));
      write_read(FNG_CFG + base, 32'hFFFF_FFFF, 32'h00FF_F100, $sformatf("FNG_CFG %0d fields, chips clamped to 256", f));
      write_read(FNG_CFG + base, 32'h0000_0000, 32'h0000_0010, $sformatf("FNG_CFG %0d chips clamped to 16", f));
      write_read(FNG_CFG + base, 32'h0012_3080, 32'h0012_3080, $sformatf("FNG_CFG %0d pattern", f));
      reg_write(FNG_CFG + base, finger_cfg[f]);
    end

    // commands in one write
    reg_write(CTRL, SNAP_RAW);
    reg_write(SRCH_PASS, 32'h0001_0000);
    reg_write(CMD, CMD_SEARCH | CMD_PASSES);
    wait_ns(60000.0);
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, SEARCH_BUSY, "CMD.search with CMD.passes runs the search, which waits for its marker");
    reg_write(CMD, CMD_ABORT | CMD_SEARCH);
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, 32'h0, "CMD.abort with CMD.search ends the busy search and starts none");
    reg_write(CMD, CMD_ABORT | CMD_PASSES);
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, 32'h0, "CMD.abort with CMD.passes starts no search");
    reg_write(CTRL, 32'h0);
    reg_write(SRCH_PASS, 32'h0);

    // read-only registers ignore writes
    reg_write(ID, 32'h0);
    expect_reg(ID, 32'hFFFF_FF00, 32'h5053_0200, "ID after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    reg_write(SNAP_TB, 32'hFFFF_FFFF);
    expect_reg(SNAP_TB, 32'hFFFF_FFFF, 32'h0, "SNAP_TB after a write");
    reg_write(SRCH_PROGRESS, 32'hFFFF_FFFF);
    expect_reg(SRCH_PROGRESS, 32'hFFFF_FFFF, 32'h0, "SRCH_PROGRESS after a write");
    reg_write(TOP + 16'd3, 32'hFFFF_FFFF);
    expect_reg(TOP + 16'd3, 32'hFFFF_FFFF, 32'h0, "TOP3 after a write");
    reg_write(FE_NCO_CORR, 32'h1234_5678);
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, "FE_NCO_CORR after a write");
    reg_write(TIMING_CORR, 32'h1234_5678);
    expect_reg(TIMING_CORR, 32'hFFFF_FFFF, 32'h0, "TIMING_CORR after a write");
    reg_write(DAC_WORD, 32'h0000_1111);
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, 32'h0000_8000, "DAC_WORD after a write");
    reg_write(FNG_STATUS + 16'd8, 32'hFFFF_FFFF);
    expect_reg(FNG_STATUS + 16'd8, 32'hFFFF_FFFF, 32'h0, "FNG_STATUS 1 after a write");
    reg_write(FNG_RATE + 16'd16, 32'hFFFF_FFFF);
    expect_reg(FNG_RATE + 16'd16, 32'hFFFF_FFFF, 32'h0, "FNG_RATE 2 after a write");
    reg_write(FNG_PROMPT, 32'hFFFF_FFFF);
    expect_reg(FNG_PROMPT, 32'hFFFF_FFFF, 32'h0, "FNG_PROMPT 0 after a write");
    reg_read(TB_NOW, first_tb);
    first_adc = read_adc_count;
    reg_write(TB_NOW, 32'h0000_8000 ^ first_tb);
    reg_read(TB_NOW, value);
    difference = (read_adc_count - first_adc) / 4;
    if (((value[15:0] - first_tb[15:0]) & 16'hFFFF) > difference + 2 || ((value[15:0] - first_tb[15:0]) & 16'hFFFF) + 2 < difference) begin
      fail($sformatf("TB_NOW changed by a write: %04h then %04h over %0d ADC pairs", first_tb[15:0], value[15:0], read_adc_count - first_adc));
    end
    reg_read(SNAP_MEM + 16'd5, first_tb);
    reg_write(SNAP_MEM + 16'd5, ~first_tb);
    expect_reg(SNAP_MEM + 16'd5, 32'hFFFF_FFFF, first_tb, "SNAP_MEM after a write");
    reg_read(EGY_MEM + 16'd5, first_tb);
    reg_write(EGY_MEM + 16'd5, ~first_tb);
    expect_reg(EGY_MEM + 16'd5, 32'hFFFF_FFFF, first_tb, "EGY_MEM after a write");
    if (first_tb[31:16] !== 16'h0) begin
      fail($sformatf("EGY_MEM reads %08h, upper half not 0", first_tb));
    end

    // unlisted addresses read 0 and ignore writes
    reg_write(WIN_BASE, 32'h0000_2468);
    reg_write(FE_NCO_BASE, 32'h0);
    foreach (unlisted[k]) begin
      write_read(unlisted[k], 32'hFFFF_FFFF, 32'h0, $sformatf("unlisted address %04h", unlisted[k]));
    end
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writes to unlisted addresses");
    expect_reg(SRCH_CFG, 32'hFFFF_FFFF, 32'h0000_6909, "SRCH_CFG after writes to unlisted addresses");
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_2468, "WIN_BASE after writes to unlisted addresses");
    expect_reg(FE_NCO_BASE, 32'hFFFF_FFFF, 32'h0, "FE_NCO_BASE after writes to unlisted addresses");
    expect_reg(STATUS, 32'hFFFF_F7FF, 32'h0, "STATUS after writes to unlisted addresses");
  endtask

  // ring
  task automatic test_ring();
    real search_start_ns;
    bit ok;
    int tags [5];
    longint start;
    longint reset_start;
    bit [55:0] bits [5];
    bit [55:0] response;
    int tag;
    int discarded [56];
    int lengths [6] = '{63, 64, 65, 66, 67, 90};

    watchdog_ns = 1.5e6;
    power_up(1'b0);
    adc_mode = ADC_RANDOM;
    wait_ns(3000.0);
    read_lanes();

    // back-to-back frames
    bits[0] = frame_bits(1'b1, 7'd0, FE_NCO_BASE, 32'h1357_9BDF);
    bits[1] = frame_bits(1'b0, 7'd0, FE_NCO_BASE, 32'hFFFF_0000);
    bits[2] = frame_bits(1'b1, 7'd0, WIN_BASE, 32'h0000_2468);
    bits[3] = frame_bits(1'b0, 7'd0, WIN_BASE, 32'h1111_1111);
    bits[4] = frame_bits(1'b0, 7'd0, ID, 32'h0000_0000);
    ring_align();
    for (int k = 0; k < 5; k++) begin
      push_frame(bits[k], 0, tags[k]);
    end
    for (int k = 0; k < 5; k++) begin
      longint frame_start;
      bit [55:0] expected;
      frame_result(tags[k], frame_start, response);
      if (k > 0 && frame_start != tag_cycle[tags[k-1]] + 56) begin
        fail($sformatf("frame %0d did not follow the previous one back to back", k));
      end
      expected = forwarded_bits(bits[k]);
      if (k == 1) begin
        expected[31:0] = 32'h1357_9BDF;
      end else if (k == 3) begin
        expected[31:0] = 32'h0000_2468;
      end else if (k == 4) begin
        expected[31:0] = {24'h5053_02, 8'(lanes)};
      end
      if (response !== expected) begin
        fail($sformatf("back-to-back frame %0d returned %014h, expected %014h", k, response, expected));
      end
    end

    // frames for other chips
    bits[0] = frame_bits(1'b1, 7'd3, WIN_BASE, 32'h0000_0BAD);
    bits[1] = frame_bits(1'b0, 7'd1, WIN_BASE, 32'h2222_3333);
    bits[2] = frame_bits(1'b0, 7'd127, FE_NCO_BASE, 32'h4444_5555);
    bits[3] = frame_bits(1'b1, 7'd64, FE_NCO_BASE, 32'h0000_0000);
    bits[4] = frame_bits(1'b1, 7'd1, CTRL, 32'h0000_0003);
    ring_align();
    for (int k = 0; k < 5; k++) begin
      push_frame(bits[k], 0, tags[k]);
    end
    for (int k = 0; k < 5; k++) begin
      longint frame_start;
      frame_result(tags[k], frame_start, response);
      if (response !== forwarded_bits(bits[k])) begin
        fail($sformatf("frame with hop %0d returned %014h, expected %014h", bits[k][54:48], response, forwarded_bits(bits[k])));
      end
    end
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_2468, "WIN_BASE after frames for other chips");
    expect_reg(FE_NCO_BASE, 32'hFFFF_FFFF, 32'h1357_9BDF, "FE_NCO_BASE after frames for other chips");
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after frames for other chips");

    // discard at every bit
    ring_align();
    for (int p = 1; p <= 55; p++) begin
      bit [55:0] sweep;
      sweep = frame_bits(1'b1, 7'd0, FE_NCO_BASE, 32'hC000_0000 | p);
      push_frame(sweep, p, discarded[p]);
      push_level(1, 1'b0, 1'b0);
    end
    for (int p = 1; p <= 55; p++) begin
      bit [55:0] sweep;
      longint frame_start;
      sweep = frame_bits(1'b1, 7'd0, FE_NCO_BASE, 32'hC000_0000 | p);
      frame_result(discarded[p], frame_start, response);
      // the count is decremented only when bits 0 to 7 arrive without a discard
      if (p >= 8) begin
        sweep = forwarded_bits(sweep);
      end
      if (response !== sweep) begin
        fail($sformatf("frame discarded at bit %0d forwarded as %014h, expected %014h", p, response, sweep));
      end
    end
    expect_reg(FE_NCO_BASE, 32'hFFFF_FFFF, 32'h1357_9BDF, "FE_NCO_BASE after 55 discarded writes");

    // ring reset in mid-frame with a search running
    reg_write(SRCH_PASS, 32'h0002_0000);
    reg_write(CMD, CMD_PASSES);
    search_start_ns = last_write_sampled_ns;
    ring_align();
    bits[0] = frame_bits(1'b1, 7'd0, FE_NCO_BASE, 32'hDEAD_BEEF);
    tag = next_tag;
    next_tag++;
    for (int j = 0; j < 20; j++) begin
      transmit_queue.push_back({j == 0, bits[0][55 - j]});
      transmit_tag.push_back(j == 0 ? tag : 0);
    end
    push_level(64, 1'b1, 1'b1);
    push_level(1, 1'b0, 1'b0);
    bits[1] = frame_bits(1'b0, 7'd0, FE_NCO_BASE, 32'h0);
    push_frame(bits[1], 0, tags[1]);
    wait_tag(tag, reset_start);
    frame_result(tags[1], start, response);
    if (start != reset_start + 85) begin
      fail($sformatf("read after the ring reset started in cycle %0d, expected %0d", start, reset_start + 85));
    end
    for (longint c = reset_start + 20; c < reset_start + 84; c++) begin
      if (seen_fo[slot(c + 8)] !== 1'b1) begin
        fail($sformatf("ring reset pattern missing on ring_fo in cycle %0d", c + 8));
      end
    end
    if (seen_fo[slot(reset_start + 84 + 8)] !== 1'b0) begin
      fail("ring_fo did not fall 8 cycles after ring_fi");
    end
    if (response[31:0] !== 32'h1357_9BDF || response[55:32] !== forwarded_bits(bits[1]) >> 32) begin
      fail($sformatf("read in the first frame after a ring reset returned %014h, FE_NCO_BASE expected 13579bdf", response));
    end

    // ring reset between frames
    ring_align();
    push_level(3, 1'b0, 1'b0);
    push_level(64, 1'b1, 1'b0);
    push_level(1, 1'b0, 1'b0);
    bits[0] = frame_bits(1'b1, 7'd0, WIN_BASE, 32'h0000_0F0F);
    push_frame(bits[0], 0, tags[0]);
    wait_tag(tags[0], start);
    wait_cycle(start + 55);
    check_write_later(start, bits[0]);
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_0F0F, "write in the first frame after a ring reset");

    // read abandoned after its address
    ring_align();
    bits[0] = frame_bits(1'b0, 7'd0, CTRL, 32'h0);
    for (int j = 0; j < 24; j++) begin
      transmit_queue.push_back({j == 0, bits[0][55 - j]});
      transmit_tag.push_back(0);
    end
    push_level(70, 1'b1, 1'b0);
    push_level(1, 1'b0, 1'b0);
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a read abandoned by a ring reset");
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_0F0F, "WIN_BASE after a read abandoned by a ring reset");
    wait_search(search_start_ns, 9000.0 * core_period_ns + 20000.0, "passes through the ring resets", ok);

    // ring reset while a write waits for a stopped core clock, so its handshake is in flight
    ring_align();
    bits[0] = frame_bits(1'b1, 7'd0, WIN_BASE, 32'h0000_6666);
    push_frame(bits[0], 0, tag);
    push_level(70, 1'b1, 1'b0);
    push_level(1, 1'b0, 1'b0);
    wait_tag(tag, start);
    wait_cycle(start + 40);
    u_dac.pause(1'b1);
    core_hold = 1'b1;
    wait_cycle(start + 56 + 72);
    core_hold = 1'b0;
    wait_ns(10.0 * core_period_ns);
    u_dac.pause(1'b0);
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_0F0F, "WIN_BASE after a ring reset aborted its write");

    // ring resets around 64 cycles, each followed by a write that starts in the cycle after ring_fi falls
    foreach (lengths[k]) begin
      ring_align();
      push_level(2, 1'b0, 1'b0);
      push_level(lengths[k], 1'b1, 1'b0);
      push_level(1, 1'b0, 1'b0);
      bits[0] = frame_bits(1'b1, 7'd0, WIN_BASE, 32'h0000_7100 + 32'(lengths[k]));
      push_frame(bits[0], 0, tag);
      wait_tag(tag, start);
      wait_cycle(start + 55);
      check_write_later(start, bits[0]);
      expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_7100 + 32'(lengths[k]),
                 $sformatf("write in the first frame after ring_fi was high for %0d cycles", lengths[k]));
    end

    // a frame that starts during rst_n is neither taken nor forwarded
    fork
      pulse_rst_n(1000.0, 1'b0, 16'h7777);
    join_none
    wait_ns(400.0);
    ring_align();
    push_frame(frame_bits(1'b1, 7'd0, WIN_BASE, 32'h0000_5555), 0, tag);
    wait_tag(tag, start);
    if (reset_low[slot(start)] !== 1'b1) begin
      fail("the frame meant for rst_n started after the reset");
    end
    wait_cycle(start + 64);
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0, "WIN_BASE after a frame sent during rst_n");
    expect_reg(STATUS, SEARCH_BUSY | BIST_BUSY, 32'h0, "STATUS after the ring tests");
  endtask

  // resets
  task automatic test_resets();
    logic [31:0] value;
    real start_ns;
    real release_ns;
    bit ok;
    int tag;
    longint start;
    bit [55:0] bits;

    watchdog_ns = 3.0e6;
    power_up(1'b0);
    adc_mode = ADC_RANDOM;
    wait_ns(3000.0);
    read_lanes();

    // traffic
    reg_write(SRCH_PASS, 32'h0);
    start_command(CMD_PASSES, start_ns);
    for (int f = 0; f < 3; f++) begin
      reg_write(FNG_HYP + 16'(8 * f), 32'(100 + 17 * f));
      reg_write(FNG_CTRL + 16'(8 * f), 32'h1);
    end
    reg_write(FE_NCO_BASE, 32'h0123_4567);
    expect_reg(STATUS, SEARCH_BUSY, SEARCH_BUSY, "search running before rst_n");

    // rst_n alone in mid-frame
    ring_align();
    push_frame(frame_bits(1'b1, 7'd0, WIN_BASE, 32'h0000_7777), 0, tag);
    wait_tag(tag, start);
    wait_cycle(start + 30);
    pulse_rst_n(1000.0, 1'b1, 16'h4321);
    wait_cycle(reset_release_cycle + 1);
    bits = frame_bits(1'b1, 7'd0, WIN_BASE, 32'h0000_1357);
    push_frame(bits, 0, tag);
    wait_tag(tag, start);
    if (start != reset_release_cycle + 2) begin
      fail($sformatf("first frame after rst_n started in cycle %0d, expected %0d", start, reset_release_cycle + 2));
    end
    wait_cycle(start + 55);
    check_write_later(start, bits);
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_1357, "write in the first frame after rst_n");
    expect_reg(FE_NCO_BASE, 32'hFFFF_FFFF, 32'h0, "FE_NCO_BASE after rst_n");
    expect_reg(SRCH_PASS, 32'hFFFF_FFFF, 32'h0, "SRCH_PASS after rst_n");
    expect_reg(STATUS, 32'hFFFF_F7FF, 32'h0, "STATUS after rst_n");
    expect_reg(FNG_CTRL + 16'd8, 32'hFFFF_FFFF, 32'h0, "FNG_CTRL after rst_n");
    expect_reg(SRCH_CFG, 32'hFFFF_FFFF, 32'h0000_6909, "SRCH_CFG after rst_n");

    // ADC reset alone
    adc_mode = ADC_COUNTER;
    adc_counter = 15'h0100;
    reg_write(CTRL, SNAP_RAW);
    reg_write(SRCH_PASS, 32'h0001_0000);
    start_command(CMD_SEARCH, start_ns);
    reg_write(CTRL, SNAP_RAW | ADC_RESET);
    fork
      begin
        automatic real at = last_write_sampled_ns + 1000.0;
        while ($realtime < at) begin
          #50.0;
        end
        adc_counter_after_marker = 15'h2000;
        adc_marker = 1'b1;
      end
    join_none
    reg_write(CTRL, SNAP_RAW);

    // the first pair that the ADC domain can take after its synchronizer releases
    release_ns = last_write_sampled_ns + 300.0;
    while ($realtime < release_ns) begin
      #5.0;
    end
    @(posedge adc_clk);
    #20.0;
    adc_counter_after_marker = 15'h3000;
    adc_marker = 1'b1;
    wait_search(start_ns, 4200.0 * ADC_PERIOD_NS + 6000.0 * core_period_ns + 30000.0, "capture after ADC reset", ok);
    expect_reg(SNAP_MEM, 32'hFFFF_FFFF, 32'h3001_3000, "first snapshot word after an ADC reset");
    expect_reg(SNAP_MEM + 16'd1, 32'hFFFF_FFFF, 32'h3003_3002, "second snapshot word after an ADC reset");
    expect_reg(SNAP_MEM + 16'd1024, 32'hFFFF_FFFF, 32'h3801_3800, "snapshot word 1024 after an ADC reset");
    expect_reg(SNAP_MEM + 16'd2047, 32'hFFFF_FFFF, 32'h3FFF_3FFE, "last snapshot word after an ADC reset");

    // DSP reset alone
    adc_mode = ADC_RANDOM;
    for (int f = 0; f < 3; f++) begin
      reg_write(FNG_CTRL + 16'(8 * f), 32'h1);
    end
    reg_write(SRCH_PASS, 32'h0);
    start_command(CMD_PASSES, start_ns);
    expect_reg(STATUS, SEARCH_BUSY | DAC_BUSY, SEARCH_BUSY, "search running before the DSP reset");
    wait_ns(120000.0);
    reg_read(FNG_STATUS, value);
    if (value[15:8] < 8'd2) begin
      fail($sformatf("FNG_STATUS of finger 0 reads %08h, expected dumps before the DSP reset", value));
    end
    u_dac.word = 16'h2222;
    u_dac.allow_repeat = 1'b1;
    reg_write(CTRL, SNAP_RAW | DSP_RESET);
    reg_write(CMD, CMD_PASSES);
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, 32'h0, "STATUS during the DSP reset");
    expect_reg(SNAP_MEM + 16'd1, 32'hFFFF_FFFF, 32'h3003_3002, "SNAP_MEM read during the DSP reset");
    reg_write(CTRL, SNAP_RAW);
    release_ns = last_write_sampled_ns;
    expect_dac_frame(16'h8000, "DAC word after the DSP reset");
    reg_read(TB_NOW, value);
    if (value[15:0] > 16'((read_sampled_ns - release_ns) / (4.0 * ADC_PERIOD_NS)) + 16'd4) begin
      fail($sformatf("TB_NOW reads %0d %0.0f ns after the DSP reset", value[15:0], read_sampled_ns - release_ns));
    end
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, 32'h0, "search command during the DSP reset ignored");
    reg_read(FNG_STATUS, value);
    if (value[15:8] > 8'd1) begin
      fail($sformatf("FNG_STATUS of finger 0 reads %08h soon after the DSP reset, expected a new assignment", value));
    end
    reg_write(SRCH_PASS, 32'h0001_0000);
    start_command(CMD_PASSES, start_ns);
    wait_search(start_ns, 4300.0 * core_period_ns + 20000.0, "one pass after the DSP reset", ok);
    expect_reg(CTRL, 32'hFFFF_FFFF, SNAP_RAW, "CTRL kept through the DSP reset");
    expect_reg(FNG_CTRL, 32'hFFFF_FFFF, 32'h1, "FNG_CTRL kept through the DSP reset");

    // all resets together
    u_dac.allow_repeat = 1'b1;
    reg_write(CTRL, ADC_RESET | DSP_RESET);
    ring_align();
    push_level(100, 1'b1, 1'b0);
    push_level(1, 1'b0, 1'b0);
    bits = frame_bits(1'b1, 7'd0, WIN_BASE, 32'h0000_2BAD);
    push_frame(bits, 0, tag);
    wait_cycle(ring_cycle + 10);
    pulse_rst_n(1000.0, 1'b0, 16'h3333);
    wait_tag(tag, start);
    wait_cycle(start + 55);
    check_write_later(start, bits);
    expect_reg(WIN_BASE, 32'hFFFF_FFFF, 32'h0000_2BAD, "write in the first frame after all resets");
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after all resets");
    expect_reg(STATUS, 32'hFFFF_F7FF, 32'h0, "STATUS after all resets");
    reg_read(TB_NOW, value);
    begin
      logic [31:0] later;
      longint first_adc;
      first_adc = read_adc_count;
      reg_read(TB_NOW, later);
      if (((later[15:0] - value[15:0]) & 16'hFFFF) + 2 < (read_adc_count - first_adc) / 4) begin
        fail("the time base does not run after all resets");
      end
    end
  endtask

  // model vectors
  task automatic test_search(input string names);
    string cases [$];
    watchdog_ns = 4.0e6;
    power_up(1'b0);
    wait_ns(3000.0);
    read_lanes();
    if (names == "r1") begin
      cases = '{"search_r1"};
    end else if (names == "r2") begin
      cases = '{"search_r2_l64", "search_r2_l512", "search_r2_over", "search_sat"};
    end else begin
      cases = '{"search_r3", "search_r6", "search_weak"};
    end
    foreach (cases[k]) begin
      search_case(cases[k]);
    end
    if (names == "r1") begin
      search_two();
    end
  endtask

  // loop correction trace
  task automatic track_loop(input int first, input string what);
    logic [31:0] value;
    real trace [2][$];
    real peak [2];
    int loops;
    loops = (first == 0) ? 1 : 2;
    peak[0] = 0.0;
    peak[1] = 0.0;
    for (int s = 0; s < 160; s++) begin
      for (int k = 0; k < loops; k++) begin
        reg_read(first == 0 ? TIMING_CORR : FNG_RATE + 16'(8 * (first + k)), value);
        trace[k].push_back(real'(signed_value(value)));
        if (magnitude(trace[k][s]) > peak[k]) begin
          peak[k] = magnitude(trace[k][s]);
        end
      end
      reg_read(STATUS, value);
      if (s % 16 == 0 || verbose) begin
        $display("%s %0d: %0d %0d locked %03b sts %04b", what, s, int'(trace[0][s]), loops > 1 ? int'(trace[1][s]) : 0, value[10:8], sts);
      end
      if (loops == 1) begin
        wait_ns(12000.0);
      end
    end

    // moved, then settled within half the peak
    for (int k = 0; k < loops; k++) begin
      real low;
      real high;
      string name;
      name = (first == 0) ? "TIMING_CORR" : $sformatf("FNG_RATE of finger %0d", first + k);
      low = trace[k][159];
      high = trace[k][159];
      for (int s = 120; s < 160; s++) begin
        low = trace[k][s] < low ? trace[k][s] : low;
        high = trace[k][s] > high ? trace[k][s] : high;
      end
      $display("%s: peak %0.0f, last quarter %0.0f to %0.0f", name, peak[k], low, high);
      if (peak[k] == 0.0) begin
        fail($sformatf("%s never moved", name));
      end else if (high - low > 0.5 * peak[k]) begin
        fail($sformatf("%s did not settle: %0.0f to %0.0f in the last quarter, peak %0.0f", name, low, high, peak[k]));
      end
    end
  endtask

  // snapshots and tracking
  task automatic test_track();
    logic [15:0] base;
    logic [31:0] value;
    logic [31:0] top [4];
    int h1;
    int e1;
    int e2;
    int passes;
    bit ok;
    real energy [3];
    real amplitude [3];
    real offset;
    int shift;

    watchdog_ns = 24.0e6;
    power_up(1'b0);
    read_lanes();
    pilot_chip0 = 12345;
    pilot_amplitude = 40.0;
    pilot_delay = 5;
    adc_mode = ADC_PILOT;
    wait_ns(30000.0);

    // one snapshot
    locate_window(56, base);
    reg_write(WIN_BASE, {16'h0, base});
    passes = (72 + lanes - 1) / lanes;
    pilot_search(32'h0000_7909, passes, "pilot search, one snapshot", ok);
    for (int k = 0; k < 4; k++) begin
      reg_read(TOP + 16'(k), top[k]);
    end
    h1 = top_hypothesis(top[0]);
    e1 = int'(top[0][31:16]);
    $display("one snapshot: TOP0 hypothesis %0d energy %0d, TOP1 %0d/%0d, TOP2 %0d/%0d, TOP3 %0d/%0d", h1, e1,
             top_hypothesis(top[1]), top[1][31:16], top_hypothesis(top[2]), top[2][31:16], top_hypothesis(top[3]), top[3][31:16]);
    if (!top[0][15] || h1 < 56 - 40 || h1 > 57 || e1 == 0) begin
      fail($sformatf("pilot found at hypothesis %0d with energy %0d, expected a valid entry at 16 to 57", h1, e1));
    end
    // two snapshots
    pilot_search(32'h0000_7919, passes, "pilot search, two snapshots", ok);
    reg_read(TOP, value);
    e2 = int'(value[31:16]);
    $display("two snapshots: TOP0 hypothesis %0d energy %0d, ratio %0.3f", top_hypothesis(value), e2, real'(e2) / real'(e1 > 0 ? e1 : 1));
    if (top_hypothesis(value) != h1) begin
      fail($sformatf("two snapshots put the pilot at hypothesis %0d, one snapshot at %0d", top_hypothesis(value), h1));
    end
    if (real'(e2) < 1.8 * real'(e1) || real'(e2) > 2.2 * real'(e1)) begin
      fail($sformatf("two snapshots give energy %0d, one snapshot %0d, expected about double", e2, e1));
    end

    // pilot 3/8 half chip off the grid
    for (int k = 0; k < 3; k++) begin
      reg_read(EGY_MEM + 16'(h1 - 1 + k), value);
      energy[k] = real'(value[15:0]);
      amplitude[k] = $sqrt(energy[k]);
    end
    offset = (amplitude[2] - amplitude[0]) / (amplitude[0] + amplitude[2] > 0.0 ? amplitude[0] + amplitude[2] : 1.0);
    shift = int'($floor(-8.0 * (0.375 - offset) + 0.5));
    pilot_delay = pilot_delay + shift;
    $display("peak offset %0.3f half chip from %0d, pilot moved by %0d half samples", offset, h1, shift);

    // finger 0 on the interpolator
    reg_write(CTRL, TIMING_ENABLE);
    reg_write(FNG_HYP, 32'(h1));
    reg_write(FNG_CTRL, 32'h1);
    track_loop(0, "TIMING_CORR");
    expect_reg(STATUS, LOCKED, 32'h100, "finger 0 locked on the pilot");
    reg_read(FNG_STATUS, value);
    if (!value[0] || value[15:8] < 8'd8) begin
      fail($sformatf("FNG_STATUS of finger 0 reads %08h, expected locked after eight or more dumps", value));
    end
    if (sts[2] !== 1'b1) begin
      fail("sts[2] does not show finger 0 locked");
    end

    // fingers 1 and 2 half a chip to either side
    reg_write(CTRL, 32'h0);
    reg_write(FNG_HYP + 16'd8, 32'(h1 + 1));
    reg_write(FNG_HYP + 16'd16, 32'(h1 - 1));
    reg_write(FNG_CTRL + 16'd8, 32'h1);
    reg_write(FNG_CTRL + 16'd16, 32'h1);
    track_loop(1, "FNG_RATE of finger 1");
    expect_reg(STATUS, LOCKED, LOCKED, "all three fingers locked");
    for (int f = 1; f < 3; f++) begin
      reg_read(FNG_STATUS + 16'(8 * f), value);
      if (!value[0] || value[15:8] < 8'd8) begin
        fail($sformatf("FNG_STATUS of finger %0d reads %08h, expected locked after eight or more dumps", f, value));
      end
    end

    // a disabled finger clears its DLL
    for (int f = 0; f < 3; f++) begin
      reg_write(FNG_CTRL + 16'(8 * f), 32'h0);
    end
    expect_reg(TIMING_CORR, 32'hFFFF_FFFF, 32'h0, "TIMING_CORR with finger 0 disabled");
    for (int f = 0; f < 3; f++) begin
      expect_reg(FNG_RATE + 16'(8 * f), 32'hFFFF_FFFF, 32'h0, $sformatf("FNG_RATE of disabled finger %0d", f));
    end
    expect_reg(STATUS, LOCKED, 32'h0, "no finger locked once disabled");

    // FNG_CFG and FNG_PROMPT against the strobe
    finger_config_strobe(h1);
  endtask

  // ring frames placed against finger 0's dumps, in units of 100 fs at the clock edges that the bench makes;
  // a dump's strobe is found from FNG_STATUS reads alone
  function automatic longint ticks(input real nanoseconds);
    return longint'($floor(nanoseconds * 10000.0 + 0.5));
  endfunction

  function automatic longint core_ticks();
    return 2 * ticks(core_period_ns / 2.0);
  endfunction

  // first rising edge of core_clk after t
  function automatic longint core_edge_after(input longint t);
    longint first;
    first = ticks(3.3) + ticks(core_period_ns / 2.0);
    if (t < first) begin
      return first;
    end
    return first + ((t - first) / core_ticks() + 1) * core_ticks();
  endfunction

  function automatic longint adc_edge(input longint index);
    return ticks(17.1) + (2 * index + 1) * ticks(ADC_PERIOD_NS / 2.0);
  endfunction

  function automatic longint ring_edge(input longint cycle);
    return ticks(41.0) + (2 * cycle + 1) * ticks(ring_period_ns / 2.0);
  endfunction

  // the pair that the ADC completes at rising edge j moves through the core from this edge on
  function automatic longint grid(input longint index);
    return core_edge_after(adc_edge(index));
  endfunction

  // the last pair whose grid edge is at or before t
  function automatic longint grid_index(input longint t);
    longint index;
    index = (t - adc_edge(0)) / (2 * ticks(ADC_PERIOD_NS / 2.0));
    while (grid(index + 1) <= t) begin
      index++;
    end
    while (index > 0 && grid(index) > t) begin
      index--;
    end
    return index;
  endfunction

  // a read frame that starts in ring cycle c raises its request at bit 23, and the core serves it in the
  // cycle that starts at the third core edge after that, so it reads what that edge left; a write raises
  // its request at bit 55 and changes the register at the fourth core edge
  function automatic longint read_edge(input longint start);
    return core_edge_after(ring_edge(start + 25)) + 2 * core_ticks();
  endfunction

  function automatic longint write_edge(input longint start);
    return core_edge_after(ring_edge(start + 57)) + 3 * core_ticks();
  endfunction

  // the ring cycle whose frame would read or write near edge t
  function automatic longint ring_cycle_near(input longint t, input int bit_delay);
    return (t - ring_edge(0)) / ticks(ring_period_ns) - bit_delay;
  endfunction

  // finger 0 makes a half chip every four pairs while its DLL does not steer the interpolator, so dump d
  // has its strobe at grid(dump_anchor + d dump_samples) plus dump_offset core cycles
  longint dump_anchor = 0;
  longint dump_offset = 0;
  int     dump_samples = 128;
  int     dump_base = 0;

  function automatic longint strobe_edge(input longint dump);
    return grid(dump_anchor + dump * dump_samples) + dump_offset * core_ticks();
  endfunction

  // frames sent back to back from a given ring cycle
  bit          plan_write [$];
  logic [15:0] plan_address [$];
  logic [31:0] plan_data [$];
  logic [31:0] plan_value [$];

  task automatic plan(input bit write, input logic [15:0] address, input logic [31:0] data);
    plan_write.push_back(write);
    plan_address.push_back(address);
    plan_data.push_back(data);
  endtask

  task automatic send_plan(input longint start);
    bit [55:0] bits [$];
    bit [55:0] response;
    int tag;
    int first_tag;
    longint begun;
    int count;
    count = plan_write.size();
    plan_value.delete();
    if (ring_cycle >= start - 1 || transmit_queue.size() != 0 || access_requested != access_completed) begin
      fail($sformatf("frames for ring cycle %0d asked for in cycle %0d", start, ring_cycle));
    end
    wait_cycle(start - 1);
    for (int k = 0; k < count; k++) begin
      bits.push_back(frame_bits(plan_write[k], 7'd0, plan_address[k],
                                plan_write[k] ? plan_data[k] : 32'h5A3C_C3A5 ^ {plan_address[k], ~plan_address[k]}));
      push_frame(bits[k], 0, tag);
      if (k == 0) begin
        first_tag = tag;
      end
    end
    wait_tag(first_tag, begun);
    if (begun != start) begin
      fail($sformatf("frames for ring cycle %0d started in cycle %0d", start, begun));
    end
    wait_cycle(start + 56 * count + 8);
    for (int k = 0; k < count; k++) begin
      if (plan_write[k]) begin
        check_write_later(start + 56 * k, bits[k]);
        plan_value.push_back(plan_data[k]);
      end else begin
        gather(start + 56 * k, response);
        if (response[55:32] !== forwarded_bits(bits[k]) >> 32) begin
          fail($sformatf("read frame of %04h forwarded with header %06h", plan_address[k], response[55:32]));
        end
        plan_value.push_back(response[31:0]);
      end
    end
    plan_write.delete();
    plan_address.delete();
    plan_data.delete();
  endtask

  task automatic read_at(input longint start, input logic [15:0] address, output logic [31:0] value);
    plan(1'b0, address, 32'h0);
    send_plan(start);
    value = plan_value[0];
  endtask

  // FNG_STATUS counts a dump at the ninth edge after its strobe: polling bounds dump_offset for the first
  // dump that it sees, and each later read, placed by the model, halves the bound
  task automatic locate_dumps(input int chips, input bit after_reset, input longint reset_anchor, input string what);
    logic [31:0] status;
    longint start;
    longint earlier;
    longint later;
    longint low;
    longint high;
    longint dump;
    int first_count;
    int reads;
    dump_samples = 8 * chips;
    if (ticks(core_rise_ns) != core_edge_after(ticks(core_rise_ns) - 1) || ticks(adc_rise_ns) != adc_edge(adc_count - 1)
        || ticks(cycle_start_ns[slot(ring_cycle)]) != ring_edge(ring_cycle)) begin
      fail($sformatf("%s: the clocks run off the edges that the bench computes", what));
    end

    start = ring_cycle + 2;
    read_at(start, FNG_STATUS, status);
    first_count = int'(status[15:8]);
    later = read_edge(start);
    reads = 1;
    do begin
      earlier = later;
      start = ring_cycle + 2;
      read_at(start, FNG_STATUS, status);
      later = read_edge(start);
      reads++;
    end while (int'(status[15:8]) == first_count && reads < 12);
    if (int'(status[15:8]) != first_count + 1 || first_count > 200) begin
      fail($sformatf("%s: FNG_STATUS of finger 0 went from %0d to %0d dumps", what, first_count, status[15:8]));
      return;
    end
    dump_base = first_count;
    dump_anchor = after_reset ? reset_anchor : grid_index(earlier);
    low = (earlier - grid(dump_anchor)) / core_ticks() - 9;
    high = (later - grid(dump_anchor)) / core_ticks() - 9;

    // a read at edge e counts dump d exactly when dump_offset <= (e - grid of d) / period - 9
    dump = 1;
    while (high - low > 1 && dump < 40) begin
      longint middle;
      longint best;
      longint best_bound;
      longint first;
      bit found;
      middle = (low + high) / 2;
      first = ring_cycle_near(grid(dump_anchor + dump * dump_samples) + (middle + 9) * core_ticks(), 25);
      found = 1'b0;
      for (longint cycle = first - 3; cycle <= first + 3; cycle++) begin
        longint bound;
        bound = (read_edge(cycle) - grid(dump_anchor + dump * dump_samples)) / core_ticks() - 9;
        if (cycle >= ring_cycle + 2 && bound > low && bound < high
            && (!found || (bound - middle) * (bound - middle) < (best_bound - middle) * (best_bound - middle))) begin
          found = 1'b1;
          best = cycle;
          best_bound = bound;
        end
      end
      if (found) begin
        read_at(best, FNG_STATUS, status);
        reads++;
        if (int'(status[15:8]) == dump_base + dump + 1) begin
          high = best_bound;
        end else if (int'(status[15:8]) == dump_base + dump) begin
          low = best_bound;
        end else begin
          fail($sformatf("%s: FNG_STATUS of finger 0 reads %0d dumps at dump %0d of the search", what, status[15:8], dump));
          return;
        end
      end
      dump++;
    end
    if (high - low != 1) begin
      fail($sformatf("%s: the strobe of finger 0 not found within %0d dumps", what, dump));
      return;
    end
    dump_offset = high;
    $display("%s: finger 0 dumps every %0d pairs, at %0d core cycles from the grid edge of a pair (%0d reads)", what,
             dump_samples, dump_offset, reads);
  endtask

  // FNG_PROMPT of finger 0 read in each cycle from the second to the tenth after a strobe, and again once
  // the dump has settled; every read must hold I and Q of one dump
  task automatic prompt_pairs(input string what);
    logic [31:0] older;
    logic [31:0] aimed;
    logic [31:0] newer;
    longint dump;
    longint start;
    int seen [11];
    int reads;
    int missing;
    dump = 0;
    while (strobe_edge(dump) < ring_edge(ring_cycle + 40)) begin
      dump++;
    end
    start = ring_cycle_near(strobe_edge(dump) + 12 * core_ticks(), 25);
    while (read_edge(start) < strobe_edge(dump) + 12 * core_ticks()) begin
      start++;
    end
    read_at(start, FNG_PROMPT, older);
    for (int cycle = 0; cycle <= 10; cycle++) begin
      seen[cycle] = 0;
    end
    reads = 0;
    missing = 9;
    while (missing > 0 && reads < 80) begin
      longint first;
      longint best;
      longint offset;
      longint best_offset;
      bit found;
      dump++;

      // the read in the cycle least covered from the second to the tenth, then the settled read
      first = ring_cycle_near(strobe_edge(dump) + 5 * core_ticks(), 25);
      found = 1'b0;
      for (longint cycle = first - 4; cycle <= first + 4; cycle++) begin
        offset = (read_edge(cycle) - strobe_edge(dump)) / core_ticks();
        if (cycle >= ring_cycle + 2 && offset >= 2 && offset <= 10 && (!found || seen[offset] < seen[best_offset])) begin
          found = 1'b1;
          best = cycle;
          best_offset = offset;
        end
      end
      if (!found) begin
        start = first;
        while (start < ring_cycle + 2 || read_edge(start) < strobe_edge(dump) + 12 * core_ticks()) begin
          start++;
        end
        read_at(start, FNG_PROMPT, older);
        continue;
      end
      plan(1'b0, FNG_PROMPT, 32'h0);
      plan(1'b0, FNG_PROMPT, 32'h0);
      send_plan(best);
      aimed = plan_value[0];
      newer = plan_value[1];
      if (read_edge(best + 56) >= strobe_edge(dump + 1) + 2 * core_ticks()) begin
        fail($sformatf("%s: the settled read of dump %0d came after the next strobe", what, dump));
      end
      if (aimed !== older && aimed !== newer) begin
        fail($sformatf("%s: FNG_PROMPT read %0d cycles after a strobe holds %08h, which is neither the dump before (%08h) nor that dump (%08h)",
                       what, best_offset, aimed, older, newer));
      end
      if (older[15:0] !== newer[15:0] && older[31:16] !== newer[31:16]) begin
        seen[best_offset]++;
      end
      if (verbose) begin
        $display("%s: dump %0d, read %0d cycles after the strobe %08h, before %08h, after %08h", what, dump, best_offset, aimed,
                 older, newer);
      end
      older = newer;
      reads++;
      missing = 0;
      for (int cycle = 2; cycle <= 10; cycle++) begin
        missing += (seen[cycle] == 0);
      end
    end
    $display("%s: %0d reads aimed at cycles 2 to 10 after a strobe", what, reads);
    if (missing > 0) begin
      fail($sformatf("%s: %0d of the cycles 2 to 10 after a strobe had no read between two different prompts", what, missing));
    end
  endtask

  // a DSP reset ends at the fourth core edge of its CTRL write; its phase is the number of core cycles from
  // the grid edge of the last pair before it, or -1 where the grid gap is 13 cycles
  function automatic int reset_phase(input longint start, output longint index);
    longint ending;
    ending = write_edge(start);
    index = grid_index(ending);
    if (grid(index + 1) - grid(index) != 12 * core_ticks()) begin
      return -1;
    end
    return int'((ending - grid(index)) / core_ticks());
  endfunction

  // after a DSP reset the fingers load at the first interp sample, from the first pair that the front end
  // takes with the reset off: pair index + 1 after a reset of that phase, or pair index itself where the
  // phase is at most reset_late; their first dump comes 8 N + 4 pairs on
  int     reset_late = -1;
  longint first_offset = 0;

  function automatic longint first_strobe(input longint index, input int phase, input int chips);
    return grid(index + ((phase <= reset_late) ? 0 : 1) + 8 * chips + 4) + first_offset * core_ticks();
  endfunction

  task automatic reset_with_phase(input int phase, output longint index);
    longint start;
    reg_write(CTRL, DSP_RESET);
    u_dac.allow_repeat = 1'b1;
    start = ring_cycle + 2;
    while (reset_phase(start, index) != phase && start < ring_cycle + 200) begin
      start++;
    end
    if (reset_phase(start, index) != phase) begin
      fail($sformatf("no ring cycle ends a DSP reset at phase %0d", phase));
    end
    plan(1'b1, CTRL, 32'h0);
    send_plan(start);
  endtask

  // fingers 0, 1 and 2 on one hypothesis with one chip count make equal sums until their first dump after a
  // DSP reset, since none has a rate yet; one finger's FNG_CFG is written near that strobe while the other
  // two hold the old and the new value, so its FNG_RATE and FNG_PROMPT must equal those of one of them
  task automatic finger_config_trials(input int device, input string what);
    logic [31:0] config_a;
    logic [31:0] config_b;
    logic [31:0] rate_a;
    logic [31:0] rate_b;
    logic [31:0] prompt_a;
    logic [31:0] prompt_b;
    logic [31:0] rate;
    logic [31:0] prompt;
    int reference_a;
    int reference_b;
    int targets [12];
    int distinct;
    bit on_a;
    config_a = 32'h0091_4020;
    config_b = 32'h0082_6020;
    targets = '{-15, 1, -10, 2, -5, 3, -1, 4, 0, 5, 10, 15};
    reference_a = (device == 0) ? 1 : 0;
    reference_b = (device == 2) ? 1 : 2;
    reg_write(FNG_CFG + 16'(8 * reference_a), config_a);
    reg_write(FNG_CFG + 16'(8 * reference_b), config_b);
    reg_write(FNG_CFG + 16'(8 * device), config_a);
    on_a = 1'b1;
    distinct = 0;
    foreach (targets[trial]) begin
      longint index;
      longint strobe;
      longint best_end;
      longint best_write;
      longint best_index;
      int best_offset;
      int best_phase;
      bit old_whole;
      bit new_whole;

      // the reset's end and the write, so that the write lands the wanted number of cycles from the strobe
      reg_write(CTRL, DSP_RESET);
      u_dac.allow_repeat = 1'b1;
      best_offset = 1000;
      for (longint start = ring_cycle + 2; start < ring_cycle + 102 && best_offset != targets[trial]; start++) begin
        int phase;
        longint first;
        phase = reset_phase(start, index);
        if (phase >= 0) begin
          strobe = first_strobe(index, phase, 32);
          first = ring_cycle_near(strobe + targets[trial] * core_ticks(), 57);
          for (longint cycle = first - 2; cycle <= first + 2; cycle++) begin
            int offset;
            offset = int'((write_edge(cycle) - strobe) / core_ticks());
            if (cycle > start + 56 && (offset - targets[trial]) * (offset - targets[trial])
                < (best_offset - targets[trial]) * (best_offset - targets[trial])) begin
              best_offset = offset;
              best_end = start;
              best_write = cycle;
              best_index = index;
              best_phase = phase;
            end
          end
        end
      end
      plan(1'b1, CTRL, 32'h0);
      send_plan(best_end);
      plan(1'b1, FNG_CFG + 16'(8 * device), on_a ? config_b : config_a);
      plan(1'b0, FNG_RATE + 16'(8 * device), 32'h0);
      plan(1'b0, FNG_PROMPT + 16'(8 * device), 32'h0);
      plan(1'b0, FNG_RATE + 16'(8 * reference_a), 32'h0);
      plan(1'b0, FNG_RATE + 16'(8 * reference_b), 32'h0);
      plan(1'b0, FNG_PROMPT + 16'(8 * reference_b), 32'h0);
      if (read_edge(best_write + 5 * 56) >= first_strobe(best_index + 8 * 32, best_phase, 32) + 5 * core_ticks()) begin
        fail($sformatf("%s: the reads after trial %0d would come after the second dump", what, trial));
      end
      send_plan(best_write);
      rate = plan_value[1];
      prompt = plan_value[2];
      rate_a = plan_value[3];
      rate_b = plan_value[4];
      prompt_b = plan_value[5];

      // the finger on config_b scales by 8 and the one on config_a by 9, so the second's prompt is the first's
      // shifted once more
      prompt_a = {16'($signed(prompt_b[31:16]) >>> 1), 16'($signed(prompt_b[15:0]) >>> 1)};
      old_whole = on_a ? (rate === rate_a && prompt === prompt_a) : (rate === rate_b && prompt === prompt_b);
      new_whole = on_a ? (rate === rate_b && prompt === prompt_b) : (rate === rate_a && prompt === prompt_a);
      if (int'($signed(rate_a)) % 18 != 0 || int'($signed(rate_b)) % 68 != 0) begin
        fail($sformatf("%s: trial %0d read FNG_RATE %08h and %08h, not the first dump of both gains", what, trial, rate_a, rate_b));
      end
      if (!old_whole && !new_whole) begin
        fail($sformatf("%s: FNG_CFG %08h written %0d cycles from the strobe gave FNG_RATE %08h and FNG_PROMPT %08h; the old shifts give %08h and %08h, the new %08h and %08h",
                       what, on_a ? config_b : config_a, best_offset, rate, prompt, on_a ? rate_a : rate_b,
                       on_a ? prompt_a : prompt_b, on_a ? rate_b : rate_a, on_a ? prompt_b : prompt_a));
      end else if (best_offset <= -1 && !new_whole) begin
        fail($sformatf("%s: FNG_CFG written %0d cycles before the strobe did not apply to that dump", what, -best_offset));
      end else if (best_offset >= 2 && !old_whole) begin
        fail($sformatf("%s: FNG_CFG written %0d cycles after the strobe applied to that dump", what, best_offset));
      end
      if (rate_a !== rate_b && prompt_a !== prompt_b) begin
        distinct++;
      end
      if (verbose) begin
        $display("%s: trial %0d, reset phase %0d, write %0d cycles from the strobe, FNG_RATE %08h FNG_PROMPT %08h, old %0b new %0b",
                 what, trial, best_phase, best_offset, rate, prompt, old_whole, new_whole);
      end
      if (best_offset != targets[trial]) begin
        fail($sformatf("%s: trial %0d landed %0d cycles from the strobe, %0d wanted", what, trial, best_offset, targets[trial]));
      end
      on_a = !on_a;
    end
    $display("%s: %0d FNG_CFG writes from 15 cycles before the strobe to 15 after, %0d with shifts that change the result",
             what, $size(targets), distinct);
    if (distinct < $size(targets) / 2) begin
      fail($sformatf("%s: only %0d trials told the two FNG_CFG values apart", what, distinct));
    end
  endtask

  // FNG_CFG and FNG_PROMPT against finger 0's strobe, on a pilot turning about 3e-3 rad a pair
  task automatic finger_config_strobe(input int hypothesis);
    longint index;
    int low;
    int high;
    oscillator_enable = 1'b1;
    oscillator_gain_hz = 0.0;
    oscillator_offset_hz = 4700.0;
    for (int f = 0; f < 3; f++) begin
      reg_write(FNG_CFG + 16'(8 * f), 32'h0091_4010);
      reg_write(FNG_HYP + 16'(8 * f), 32'(hypothesis));
      reg_write(FNG_CTRL + 16'(8 * f), 32'h1);
    end

    // the first dump after a reset of the latest phase
    reset_with_phase(11, index);
    locate_dumps(16, 1'b1, index + 1 + 8 * 16 + 4, "first dump after a DSP reset");
    first_offset = dump_offset;
    prompt_pairs("FNG_PROMPT near the strobe");

    // the latest phase at which the first dump comes a pair earlier
    low = -1;
    high = 11;
    while (high - low > 1) begin
      int middle;
      longint counted_edge;
      longint start;
      logic [31:0] status;
      middle = (low + high) / 2;
      reset_with_phase(middle, index);
      counted_edge = grid(index + 1 + 8 * 16 + 4) + (first_offset + 9) * core_ticks();
      start = ring_cycle_near(counted_edge - 6 * core_ticks(), 25);
      while (read_edge(start) >= counted_edge) begin
        start--;
      end
      while (read_edge(start) < counted_edge - 12 * core_ticks()) begin
        start++;
      end
      read_at(start, FNG_STATUS, status);
      if (status[15:8] == 8'd1) begin
        low = middle;
      end else if (status[15:8] == 8'd0) begin
        high = middle;
      end else begin
        fail($sformatf("FNG_STATUS of finger 0 reads %08h after a DSP reset of phase %0d", status, middle));
      end
    end
    reset_late = low;
    $display("a DSP reset ending up to %0d core cycles after a pair's grid edge lets that pair through", reset_late);

    finger_config_trials(0, "FNG_CFG of finger 0 at its strobe");
    finger_config_trials(1, "FNG_CFG of finger 1 at its strobe");
    finger_config_trials(2, "FNG_CFG of finger 2 at its strobe");
    for (int f = 0; f < 3; f++) begin
      reg_write(FNG_CTRL + 16'(8 * f), 32'h0);
    end
    oscillator_enable = 1'b0;
  endtask

  // frequency-loop reference for the holdover tests. It follows the loop from ring reads taken after
  // each dump of finger 0 and from the bench's own writes, and knows dac_acc as a range that each
  // DAC_WORD read narrows, since only the upper half can be read.
  localparam int LOOP_PRINTED = 25;

  int          loop_count = 0;
  bit          loop_locked = 1'b0;
  bit          loop_recorded = 1'b0;
  bit          loop_enable = 1'b0;
  int          loop_kp = 0;
  int          loop_ki = 0;
  int          loop_previous_i = 0;
  int          loop_previous_q = 0;
  longint      loop_dac_low = 0;
  longint      loop_dac_high = 0;
  logic [31:0] loop_carrier = '0;
  int          loop_errors = 0;
  int          loop_dumps [3] = '{0, 0, 0};

  // the last dump that the bench read, and when its update fell
  logic [31:0] seen_status = '0;
  logic [31:0] seen_prompt = '0;
  logic [31:0] seen_corr = '0;
  logic [15:0] seen_word = '0;
  bit          seen_acting = 1'b0;
  bit          seen_record_only = 1'b0;
  real         seen_after_ns = 0.0;

  function automatic longint saturate_signed(input longint value);
    return value > 64'sd2147483647 ? 64'sd2147483647 : value < -64'sd2147483648 ? -64'sd2147483648 : value;
  endfunction

  function automatic longint saturate_unsigned(input longint value);
    return value > 64'sd4294967295 ? 64'sd4294967295 : value < 0 ? 64'sd0 : value;
  endfunction

  function automatic void loop_fail(input string message);
    loop_errors++;
    if (loop_errors <= LOOP_PRINTED) begin
      fail(message);
    end else begin
      errors++;
    end
    if (loop_errors == LOOP_PRINTED) begin
      $display("further differences from the loop reference are counted, not printed");
    end
  endfunction

  // an assignment, a disable or a DSP reset clears finger 0's DLL, its lock and its dump count
  function automatic void loop_cleared();
    loop_locked = 1'b0;
    loop_count = 0;
    loop_carrier = '0;
  endfunction

  task automatic loop_set_enable(input bit enable);
    reg_write(CTRL, enable ? TIMING_ENABLE | FLL_ENABLE : TIMING_ENABLE);
    loop_enable = enable;
    if (!enable) begin
      loop_recorded = 1'b0;
      loop_carrier = '0;
    end
  endtask

  // a write must be taken before the next dump's strobe, at least 45 us after the update just read
  task automatic slot_check(input string what);
    if (last_write_sampled_ns > seen_after_ns + 44000.0) begin
      fail($sformatf("%s taken %0.1f us after the dump's update, too late for the slot before the next dump", what,
                     (last_write_sampled_ns - seen_after_ns) / 1000.0));
    end
  endtask

  // one dump of finger 0 through the rule
  function automatic void loop_step(input logic [31:0] status);
    longint cross_product;
    longint word_low;
    longint word_high;
    int prompt_i;
    int prompt_q;
    bit first;
    bit strobe_locked;
    prompt_i = int'($signed(seen_prompt[15:0]));
    prompt_q = int'($signed(seen_prompt[31:16]));
    first = status[15:8] == 8'd1;
    strobe_locked = loop_locked;
    seen_acting = 1'b0;
    seen_record_only = 1'b0;
    if (!loop_enable) begin
      loop_recorded = 1'b0;
      loop_carrier = '0;
    end else begin
      seen_acting = strobe_locked && loop_recorded && !first;
      seen_record_only = strobe_locked && !seen_acting;
      loop_recorded = strobe_locked;
      if (!strobe_locked) begin
        loop_carrier = '0;
      end
      if (seen_acting) begin
        cross_product = longint'(loop_previous_i) * longint'(prompt_q) - longint'(loop_previous_q) * longint'(prompt_i);
        loop_carrier = 32'(saturate_signed(cross_product <<< loop_kp));
        loop_dac_low = saturate_unsigned(loop_dac_low + (cross_product <<< loop_ki));
        loop_dac_high = saturate_unsigned(loop_dac_high + (cross_product <<< loop_ki));
      end
      loop_previous_i = prompt_i;
      loop_previous_q = prompt_q;
    end
    if (!status[0]) begin
      loop_carrier = '0;
    end
    loop_locked = status[0];
    loop_count = int'(status[15:8]);
    loop_dumps[seen_acting ? 0 : seen_record_only ? 1 : 2]++;

    if (seen_corr !== loop_carrier) begin
      loop_fail($sformatf("dump %0d of finger 0 (%s, locked at the strobe %0b, after %0b): FE_NCO_CORR reads %08h, the rule gives %08h",
                          loop_count, seen_acting ? "acting" : seen_record_only ? "record only" : "held", strobe_locked,
                          status[0], seen_corr, loop_carrier));
    end
    word_low = longint'(seen_word) << 16;
    word_high = word_low + 65535;
    if (word_high < loop_dac_low || word_low > loop_dac_high) begin
      loop_fail($sformatf("dump %0d of finger 0 (%s): DAC_WORD reads %04h, the rule gives %04h to %04h", loop_count,
                          seen_acting ? "acting" : seen_record_only ? "record only" : "held", seen_word,
                          loop_dac_low >> 16, loop_dac_high >> 16));
      loop_dac_low = word_low;
      loop_dac_high = word_high;
    end else begin
      loop_dac_low = word_low > loop_dac_low ? word_low : loop_dac_low;
      loop_dac_high = word_high < loop_dac_high ? word_high : loop_dac_high;
    end
    if (u_dac.word !== seen_word) begin
      fail($sformatf("dump %0d of finger 0: the DAC holds %04h, DAC_WORD reads %04h", loop_count, u_dac.word, seen_word));
    end
    if (verbose) begin
      $display("dump %0d: status %08h prompt %0d %0d FE_NCO_CORR %08h DAC_WORD %04h%s%s", loop_count, status, prompt_i,
               prompt_q, seen_corr, seen_word, seen_acting ? " acting" : "", seen_record_only ? " record only" : "");
    end
  endfunction

  // poll FNG_STATUS until finger 0's dump count moves, then read what the dump left; the reads end
  // within about 33 us of its update, and dumps come 52 us apart
  task automatic observe_dump(input bit reference, output bit seen);
    logic [31:0] status;
    logic [31:0] confirm;
    logic [31:0] value;
    real before_ns;
    int polls;
    seen = 1'b0;
    if (loop_count == 255) begin
      fail("finger 0's dump count is saturated, so its dumps can no longer be told apart");
      return;
    end
    polls = 0;
    do begin
      before_ns = read_sampled_ns;
      reg_read(FNG_STATUS, status);
      polls++;
    end while (int'(status[15:8]) == loop_count && polls < 12);
    if (int'(status[15:8]) == loop_count) begin
      fail($sformatf("finger 0 made no dump in %0d reads of FNG_STATUS (%08h)", polls, status));
      return;
    end
    seen_after_ns = before_ns;
    reg_read(FNG_PROMPT, seen_prompt);
    reg_read(FE_NCO_CORR, seen_corr);
    reg_read(DAC_WORD, value);
    seen_word = value[15:0];
    reg_read(FNG_STATUS, confirm);
    if (confirm !== status) begin
      fail($sformatf("FNG_STATUS moved from %08h to %08h during the reads after one dump", status, confirm));
    end
    if (int'(status[15:8]) != loop_count + 1) begin
      fail($sformatf("the dump count of finger 0 went from %0d to %0d, so a dump was not read", loop_count, status[15:8]));
    end
    seen_status = status;
    if (reference) begin
      loop_step(status);
    end else begin
      loop_locked = status[0];
      loop_count = int'(status[15:8]);
    end
    seen = 1'b1;
  endtask

  task automatic follow(input int dumps);
    bit seen;
    for (int k = 0; k < dumps; k++) begin
      observe_dump(1'b1, seen);
    end
  endtask

  // the pilot goes with the dump just read; the receiver's gain control lifts the noise to the level
  // that pilot and noise had together
  task automatic remove_pilot(input string what, output logic [15:0] disciplined, output logic [15:0] at_loss);
    bit seen;
    bit lost;
    disciplined = seen_word;
    pilot_amplitude = 0.0;
    pilot_noise = 54.0;
    lost = 1'b0;
    for (int k = 0; k < 40 && !lost; k++) begin
      observe_dump(1'b1, seen);
      if (seen && !seen_status[0]) begin
        lost = 1'b1;
        $display("%s: lock lost at the %0d. dump after the pilot went, DAC_WORD %04h before it and %04h after", what, k + 1,
                 disciplined, seen_word);
        if (!seen_acting) begin
          fail($sformatf("%s: the dump at which finger 0's lock fell did not act", what));
        end
      end
    end
    at_loss = seen_word;
    if (!lost) begin
      fail($sformatf("%s: finger 0 kept its lock for 40 dumps without the pilot", what));
    end
    expect_reg(STATUS, 32'h0000_0100, 32'h0, $sformatf("%s: STATUS shows finger 0 unlocked", what));
    if (sts[2] !== 1'b0) begin
      fail($sformatf("%s: sts[2] still shows finger 0 locked", what));
    end
  endtask

  task automatic restore_pilot();
    pilot_amplitude = 48.0;
    pilot_noise = 24.0;
  endtask

  // finger 0 locks again: the first locked dump only records, the next acts, and until then nothing moves
  task automatic await_relock(input string what, input logic [15:0] held, input int limit);
    bit seen;
    bit relocked;
    int frames;
    int held_dumps;
    frames = u_dac.frames;
    relocked = 1'b0;
    held_dumps = 0;
    for (int k = 0; k < limit && !relocked; k++) begin
      observe_dump(1'b1, seen);
      if (seen_record_only) begin
        relocked = 1'b1;
      end else begin
        held_dumps++;
      end
      if (seen_word !== held) begin
        fail($sformatf("%s: DAC_WORD reads %04h before the loop acts again, held %04h", what, seen_word, held));
      end
    end
    if (!relocked) begin
      fail($sformatf("%s: finger 0 did not lock again within %0d dumps", what, limit));
      return;
    end
    if (u_dac.frames != frames) begin
      fail($sformatf("%s: %0d DAC frames before the loop acted again", what, u_dac.frames - frames));
    end
    $display("%s: %0d dumps held, then dump %0d only recorded with DAC_WORD %04h and FE_NCO_CORR %08h", what, held_dumps,
             loop_count, seen_word, seen_corr);
    observe_dump(1'b1, seen);
    if (!seen_acting) begin
      fail($sformatf("%s: the dump after the record-only dump did not act", what));
    end
  endtask

  // the shortest DSP reset that the ring can make, one frame (5.6 us): two writes of CTRL back to back
  task automatic dsp_reset_pulse(input logic [15:0] dac_init, output real start_ns, output real end_ns);
    int tags [2];
    longint starts [2];
    bit [55:0] bits [2];
    bits[0] = frame_bits(1'b1, 7'd0, CTRL, TIMING_ENABLE | FLL_ENABLE | DSP_RESET);
    bits[1] = frame_bits(1'b1, 7'd0, CTRL, TIMING_ENABLE | FLL_ENABLE);
    ring_align();
    push_frame(bits[0], 0, tags[0]);
    push_frame(bits[1], 0, tags[1]);
    wait_tag(tags[0], starts[0]);
    wait_tag(tags[1], starts[1]);
    wait_cycle(starts[1] + 55);
    start_ns = cycle_start_ns[slot(starts[0] + 55)] + ring_period_ns;
    end_ns = cycle_start_ns[slot(starts[1] + 55)] + ring_period_ns;
    last_write_sampled_ns = end_ns;
    check_write_later(starts[0], bits[0]);
    check_write_later(starts[1], bits[1]);
    loop_cleared();
    loop_recorded = 1'b0;
    loop_dac_low = longint'(dac_init) << 16;
    loop_dac_high = loop_dac_low;
  endtask

  // a DSP reset during holdover, then a new search, since the reset restarts the time base, and relock
  task automatic reset_in_holdover(input bit copy, input int window_margin, input int hypothesis_in);
    string what;
    logic [15:0] disciplined;
    logic [15:0] held;
    logic [15:0] dac_init;
    logic [15:0] base;
    logic [31:0] value;
    real start_ns;
    real end_ns;
    int frames;
    int after;
    int hypothesis;
    int passes;
    bit ok;
    what = copy ? "DSP reset in holdover, DAC_WORD copied into DAC_INIT" : "DSP reset in holdover, DAC_INIT left at 8000";
    follow(2);
    remove_pilot(what, disciplined, held);
    follow(2);
    held = seen_word;
    dac_init = copy ? held : 16'h8000;
    reg_write(DAC_INIT, {16'h0, dac_init});
    slot_check($sformatf("%s: DAC_INIT write", what));
    frames = u_dac.frames;
    u_dac.allow_repeat = 1'b1;
    if (dac_init != held) begin
      // the new word goes out during the reset and again after it
      fork
        begin
          automatic int first = frames;
          wait (u_dac.frames > first);
          u_dac.allow_repeat = 1'b1;
        end
      join_none
    end
    dsp_reset_pulse(dac_init, start_ns, end_ns);

    // finger 0 assigns itself again after the reset, at a code phase that the new time base has moved,
    // so it stays disabled until the search has found the pilot again
    reg_write(FNG_CTRL, 32'h0);
    wait_ns(6000.0);
    after = 0;
    for (int k = frames; k < u_dac.frames; k++) begin
      $display("%s: DAC frame %04h from %0.0f to %0.0f ns (reset %0.0f to %0.0f ns)", what, u_dac.word_log[k],
               u_dac.start_log[k], u_dac.end_log[k], start_ns, end_ns);
      if (u_dac.word_log[k] !== dac_init) begin
        fail($sformatf("%s: DAC frame carried %04h, expected %04h", what, u_dac.word_log[k], dac_init));
      end
      if (u_dac.start_log[k] >= end_ns - 500.0) begin
        after++;
      end
    end
    if (after != 1) begin
      fail($sformatf("%s: %0d DAC frames started after the reset ended, expected 1", what, after));
    end
    if (u_dac.frames - frames != (dac_init != held ? 2 : 1)) begin
      fail($sformatf("%s: %0d DAC frames from the reset, expected %0d", what, u_dac.frames - frames, dac_init != held ? 2 : 1));
    end
    $display("%s: DAC word %04h before the pilot went, %04h held, %04h after the reset (%0d LSB, %0.0f Hz at the oscillator)",
             what, disciplined, held, u_dac.word, int'(u_dac.word) - int'(held), oscillator_gain_hz * real'(int'(u_dac.word) - int'(held)));
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, {16'h0, dac_init}, $sformatf("%s: DAC_WORD after the reset", what));
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: FE_NCO_CORR after the reset", what));

    // search again with the pilot back, and assign finger 0 to it
    restore_pilot();
    frames = u_dac.frames;
    locate_window(window_margin, base);
    reg_write(WIN_BASE, {16'h0, base});
    passes = (72 + lanes - 1) / lanes;
    pilot_search(32'h0000_9606, passes, $sformatf("%s: search", what), ok);
    reg_read(TOP, value);
    hypothesis = top_hypothesis(value);
    if (!value[15] || hypothesis < hypothesis_in - 3 || hypothesis > hypothesis_in + 3) begin
      fail($sformatf("%s: the search found the pilot at hypothesis %0d, before the reset at %0d", what, hypothesis, hypothesis_in));
    end
    if (u_dac.frames != frames) begin
      fail($sformatf("%s: %0d DAC frames during the search", what, u_dac.frames - frames));
    end
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, {16'h0, dac_init}, $sformatf("%s: DAC_WORD after the search", what));
    reg_write(FNG_HYP, 32'(hypothesis));
    reg_write(FNG_CTRL, 32'h1);
    loop_cleared();
    await_relock(what, dac_init, 14);
    follow(copy ? 4 : 16);
    $display("%s: DAC word %04h after relock and %0d dumps that acted", what, seen_word, copy ? 5 : 17);
  endtask

  // holdover tests from the loop's own settled state
  task automatic test_holdover(input int hypothesis, input logic [31:0] finger_config);
    logic [31:0] value;
    logic [31:0] finger_cfg;
    logic [15:0] disciplined;
    logic [15:0] held;
    logic [15:0] ending;
    logic [15:0] relocked;
    real prompt;
    real gain_per_hz;
    int frames;
    int walk;
    int corr_nonzero;
    int corr_peak;
    int frames_held;
    bit seen;

    // dumps every 64 chips, so the ring reads each dump of finger 0 before the next; the loop scales
    // with the finger's shift, so FNG_PROMPT is the loop's prompt
    finger_cfg = finger_config;
    finger_cfg[8:0] = 9'd64;
    reg_write(FNG_CFG, finger_cfg);
    pilot_noise = 24.0;
    wait_ns(160000.0);
    reg_read(FNG_PROMPT, value);
    prompt = $sqrt(real'(signed_value({{16{value[15]}}, value[15:0]})) ** 2 + real'(signed_value({{16{value[31]}}, value[31:16]})) ** 2);
    gain_per_hz = prompt * prompt * 2.0 * PI * 64.0 / CHIP_RATE_HZ;
    loop_kp = int'($floor($ln(0.4 * 4294967296.0 / (gain_per_hz * SAMPLE_RATE_HZ)) / $ln(2.0) + 0.5));
    loop_ki = int'($floor($ln(0.15 * 65536.0 / (oscillator_gain_hz * gain_per_hz)) / $ln(2.0) + 0.5));
    loop_kp = loop_kp < 0 ? 0 : loop_kp > 15 ? 15 : loop_kp;
    loop_ki = loop_ki < 0 ? 0 : loop_ki > 15 ? 15 : loop_ki;
    $display("holdover runs: 64 chips a dump, prompt %0.1f at scale %0d, kp %0d ki %0d, noise %0.0f", prompt,
             finger_cfg[23:20], loop_kp, loop_ki, pilot_noise);
    reg_write(FLL_CFG, 32'((loop_ki << 8) | (loop_kp << 4) | finger_cfg[23:20]));

    // the reference starts with fll_enable cleared right after a dump and set after the next, so the
    // dump after that only records
    reg_read(FNG_STATUS, value);
    loop_count = int'(value[15:8]);
    observe_dump(1'b0, seen);
    loop_set_enable(1'b0);
    slot_check("fll_enable cleared");
    loop_dac_low = longint'(seen_word) << 16;
    loop_dac_high = loop_dac_low + 65535;
    follow(1);
    loop_set_enable(1'b1);
    slot_check("fll_enable set");
    observe_dump(1'b1, seen);
    if (!seen_record_only) begin
      fail("the first dump after fll_enable rose with finger 0 locked did not only record");
    end
    follow(3);

    // finger 0 reassigned while it tracks
    held = seen_word;
    frames = u_dac.frames;
    reg_write(FNG_HYP, 32'(hypothesis));
    loop_cleared();
    slot_check("reassignment of finger 0");
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, "FE_NCO_CORR after finger 0 is reassigned");
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, {16'h0, held}, "DAC_WORD after finger 0 is reassigned");
    await_relock("finger 0 reassigned", held, 14);
    follow(2);

    // finger 0 disabled while it tracks, for three dump periods
    held = seen_word;
    frames = u_dac.frames;
    reg_write(FNG_CTRL, 32'h0);
    loop_cleared();
    slot_check("disable of finger 0");
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, "FE_NCO_CORR with finger 0 disabled");
    expect_reg(FNG_STATUS, 32'hFFFF_FFFF, 32'h0, "FNG_STATUS of disabled finger 0");
    expect_reg(STATUS, LOCKED, 32'h0, "STATUS with finger 0 disabled");
    wait_ns(150000.0);
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, "FE_NCO_CORR with finger 0 disabled for 150 us");
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, {16'h0, held}, "DAC_WORD with finger 0 disabled for 150 us");
    if (u_dac.frames != frames || u_dac.word !== held) begin
      fail($sformatf("%0d DAC frames with finger 0 disabled, the DAC holds %04h, held %04h", u_dac.frames - frames, u_dac.word, held));
    end
    reg_write(FNG_CTRL, 32'h1);
    loop_cleared();
    await_relock("finger 0 enabled again", held, 14);
    follow(3);

    // the pilot removed for 60 dumps and restored
    remove_pilot("pilot removed", disciplined, held);
    frames = u_dac.frames;
    walk = 0;
    corr_nonzero = 0;
    corr_peak = 0;
    for (int k = 0; k < 60; k++) begin
      observe_dump(1'b1, seen);
      if (int'(seen_word) - int'(held) > walk || int'(held) - int'(seen_word) > walk) begin
        walk = int'(seen_word) > int'(held) ? int'(seen_word) - int'(held) : int'(held) - int'(seen_word);
      end
      if (seen_corr != 0) begin
        corr_nonzero++;
        if ($signed(seen_corr) > corr_peak || -$signed(seen_corr) > corr_peak) begin
          corr_peak = $signed(seen_corr) > 0 ? $signed(seen_corr) : -$signed(seen_corr);
        end
      end
      $display("holdover dump %0d: locked %0b, DAC_WORD %04h (%0d from the word at lock loss), FE_NCO_CORR %0d", k + 1,
               seen_status[0], seen_word, int'(seen_word) - int'(held), $signed(seen_corr));
    end
    ending = seen_word;
    frames_held = u_dac.frames - frames;
    restore_pilot();
    await_relock("pilot restored", ending, 14);
    follow(9);
    relocked = seen_word;
    $display("pilot removed: DAC word %04h before, %04h at lock loss, %04h at the end of 60 dumps of holdover, %04h 10 dumps after relock",
             disciplined, held, ending, relocked);
    $display("pilot removed: walk during holdover at most %0d, %0d at its end; %0d DAC frames; FE_NCO_CORR non-zero at %0d of 60 dumps, largest %0d (%0.1f Hz)",
             walk, int'(ending) - int'(held), frames_held, corr_nonzero, corr_peak, real'(corr_peak) * SAMPLE_RATE_HZ / 4294967296.0);
    $display("FIGURE holdover_dac_walk %0d", walk);
    if (walk != 0 || frames_held != 0) begin
      fail($sformatf("the DAC word walked by up to %0d during holdover, with %0d frames", walk, frames_held));
    end

    // fll_enable cleared and set during holdover
    remove_pilot("fll_enable written in holdover", disciplined, held);
    follow(2);
    frames = u_dac.frames;
    loop_set_enable(1'b0);
    slot_check("fll_enable cleared in holdover");
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, "FE_NCO_CORR with fll_enable cleared in holdover");
    follow(2);
    loop_set_enable(1'b1);
    slot_check("fll_enable set in holdover");
    follow(3);
    if (seen_word !== held || u_dac.frames != frames) begin
      fail($sformatf("fll_enable written in holdover: DAC word %04h, held %04h, %0d frames", seen_word, held, u_dac.frames - frames));
    end
    restore_pilot();
    await_relock("fll_enable written in holdover", held, 14);
    follow(2);

    // DSP reset in holdover, with the copy and then without it
    reset_in_holdover(1'b1, 56, hypothesis);
    reset_in_holdover(1'b0, 56, hypothesis);
    $display("holdover tests: %0d dumps that acted, %0d that only recorded and %0d held, checked against the loop reference with %0d differences",
             loop_dumps[0], loop_dumps[1], loop_dumps[2], loop_errors);
  endtask

  // one dump through the loop with one FLL_CFG, from FNG_PROMPT of finger 0 at scale 8: the dump's prompt at
  // the loop's scale, dac_acc's new bounds, and whether FE_NCO_CORR and the DAC word at the pins agree
  function automatic bit fll_update(input logic [31:0] config_word, input int prompt_i, input int prompt_q,
                                    input int previous_i, input int previous_q, input longint low, input longint high,
                                    input logic [31:0] corr, input logic [15:0] word, output int scaled_i,
                                    output int scaled_q, output longint new_low, output longint new_high);
    longint cross_product;
    longint word_low;
    scaled_i = prompt_i >>> (config_word[3:0] - 4'd8);
    scaled_q = prompt_q >>> (config_word[3:0] - 4'd8);
    cross_product = longint'(previous_i) * longint'(scaled_q) - longint'(previous_q) * longint'(scaled_i);
    new_low = saturate_unsigned(low + (cross_product <<< config_word[11:8]));
    new_high = saturate_unsigned(high + (cross_product <<< config_word[11:8]));
    word_low = longint'(word) << 16;
    return corr === 32'(saturate_signed(cross_product <<< config_word[7:4])) && word_low <= new_high
           && word_low + 65535 >= new_low;
  endfunction

  // FLL_CFG alternated between two values, each write landing 1 to 8 cycles after the strobe of a dump at
  // which the loop acts; the dump must update with one FLL_CFG whole, and with the one of its strobe where
  // the write lands two or more cycles after it
  task automatic fll_config_strobe();
    logic [31:0] configs [2];
    logic [31:0] status;
    logic [31:0] prompt;
    logic [31:0] corr;
    logic [31:0] value;
    longint dump;
    longint start;
    longint low;
    longint high;
    int current;
    int previous_i;
    int previous_q;
    int landed [9];
    int writes;
    bit resync;
    real offset_hz;
    real gain_hz;
    real noise;
    configs = '{32'h0000_0838, 32'h0000_0929};

    // a clean pilot turning about 3e-4 rad a pair, which the DAC word does not move
    offset_hz = oscillator_offset_hz;
    gain_hz = oscillator_gain_hz;
    noise = pilot_noise;
    oscillator_offset_hz = 470.0;
    oscillator_gain_hz = 0.0;
    pilot_noise = 0.0;
    reg_write(CTRL, FLL_ENABLE);

    // 32 chips a dump at finger scale 8, written early in an interval, so that FNG_PROMPT gives the loop's
    // prompt at either FLL scale
    reg_read(FNG_STATUS, status);
    value = status;
    for (int k = 0; k < 12 && value[15:8] == status[15:8]; k++) begin
      reg_read(FNG_STATUS, value);
    end
    reg_write(FNG_CFG, 32'h0081_5020);
    reg_write(FLL_CFG, configs[0]);
    current = 0;
    wait_ns(60000.0);
    locate_dumps(32, 1'b0, 0, "FLL_CFG at the strobe");

    // the reference starts from a dump read without a write
    dump = 0;
    while (strobe_edge(dump) < ring_edge(ring_cycle + 40)) begin
      dump++;
    end
    start = ring_cycle_near(strobe_edge(dump) + 12 * core_ticks(), 25);
    while (read_edge(start) < strobe_edge(dump) + 12 * core_ticks()) begin
      start++;
    end
    plan(1'b0, FNG_STATUS, 32'h0);
    plan(1'b0, FNG_PROMPT, 32'h0);
    plan(1'b0, DAC_WORD, 32'h0);
    send_plan(start);
    previous_i = int'($signed(plan_value[1][15:0]));
    previous_q = int'($signed(plan_value[1][31:16]));
    low = longint'(plan_value[2][15:0]) << 16;
    high = low + 65535;
    for (int k = 0; k <= 8; k++) begin
      landed[k] = 0;
    end
    writes = 0;
    resync = 1'b0;

    for (int n = 0; n < 36; n++) begin
      longint first;
      longint best;
      int target;
      int offset;
      int best_offset;
      int scaled_i [2];
      int scaled_q [2];
      longint new_low [2];
      longint new_high [2];
      bit whole [2];
      bit found;
      dump++;

      // a write 1 to 8 cycles after the strobe, where a ring cycle gives one, then the reads; after a
      // mismatch one dump goes without a write, so the reference can start again from it
      target = 1 + n % 8;
      first = ring_cycle_near(strobe_edge(dump) + target * core_ticks(), 57);
      found = 1'b0;
      for (longint cycle = first - 3; cycle <= first + 3 && !resync; cycle++) begin
        offset = int'((write_edge(cycle) - strobe_edge(dump)) / core_ticks());
        if (cycle >= ring_cycle + 2 && offset >= 1 && offset <= 8
            && (!found || (offset - target) * (offset - target) < (best_offset - target) * (best_offset - target))) begin
          found = 1'b1;
          best = cycle;
          best_offset = offset;
        end
      end
      if (found) begin
        plan(1'b1, FLL_CFG, configs[1 - current]);
        start = best;
      end else begin
        start = first;
        while (start < ring_cycle + 2 || read_edge(start) < strobe_edge(dump) + 12 * core_ticks()) begin
          start++;
        end
      end
      plan(1'b0, FNG_STATUS, 32'h0);
      plan(1'b0, FNG_PROMPT, 32'h0);
      plan(1'b0, FE_NCO_CORR, 32'h0);
      if (read_edge(start + (found ? 56 : 0)) < strobe_edge(dump) + 12 * core_ticks()
          || read_edge(start + (found ? 168 : 112)) >= strobe_edge(dump + 1) + 2 * core_ticks()) begin
        fail($sformatf("FLL_CFG at the strobe: the reads of dump %0d fall outside it", dump));
      end
      send_plan(start);
      status = plan_value[found ? 1 : 0];
      prompt = plan_value[found ? 2 : 1];
      corr = plan_value[found ? 3 : 2];
      if (status[15:0] !== {8'(dump_base + dump + 1), 8'h01}) begin
        fail($sformatf("FLL_CFG at the strobe: FNG_STATUS of finger 0 reads %08h at dump %0d, expected locked after %0d dumps",
                       status, dump, dump_base + dump + 1));
      end

      // the dump's update with the FLL_CFG of its strobe, or with the one written after it
      for (int k = 0; k < 2; k++) begin
        whole[k] = fll_update(configs[(k == 0 || !found) ? current : 1 - current], int'($signed(prompt[15:0])),
                              int'($signed(prompt[31:16])), previous_i, previous_q, low, high, corr, u_dac.word,
                              scaled_i[k], scaled_q[k], new_low[k], new_high[k]);
      end
      if (resync) begin
        whole[0] = 1'b1;
        new_low[0] = 0;
        new_high[0] = 64'sd4294967295;
      end else if (!whole[0] && !whole[1]) begin
        fail($sformatf("FLL_CFG at the strobe: dump %0d gave FE_NCO_CORR %08h and DAC word %04h, which neither %03h nor %03h gives whole%s",
                       dump, corr, u_dac.word, configs[current][11:0], configs[1 - current][11:0],
                       found ? $sformatf(" (%03h written %0d cycles after the strobe)", configs[1 - current][11:0], best_offset) : ""));
      end else if (found && best_offset >= 2 && !whole[0]) begin
        fail($sformatf("FLL_CFG at the strobe: dump %0d took FLL_CFG %03h, written %0d cycles after its strobe", dump,
                       configs[1 - current][11:0], best_offset));
      end
      resync = !whole[0] && !whole[1];
      if (whole[0] || resync) begin
        previous_i = scaled_i[0];
        previous_q = scaled_q[0];
        low = new_low[0];
        high = new_high[0];
      end else begin
        previous_i = scaled_i[1];
        previous_q = scaled_q[1];
        low = new_low[1];
        high = new_high[1];
      end
      low = (longint'(u_dac.word) << 16) > low ? longint'(u_dac.word) << 16 : low;
      high = (longint'(u_dac.word) << 16) + 65535 < high ? (longint'(u_dac.word) << 16) + 65535 : high;
      if (verbose) begin
        $display("FLL_CFG at the strobe: dump %0d prompt %08h FE_NCO_CORR %08h DAC %04h%s", dump, prompt, corr, u_dac.word,
                 found ? $sformatf(", %03h written %0d cycles after the strobe", configs[1 - current][11:0], best_offset) : "");
      end
      if (found) begin
        landed[best_offset]++;
        writes++;
        current = 1 - current;
      end
    end
    $display("FLL_CFG at the strobe: %0d writes, landing 1 to 8 cycles after the strobe %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d times",
             writes, landed[1], landed[2], landed[3], landed[4], landed[5], landed[6], landed[7], landed[8]);
    for (int k = 1; k <= 8; k++) begin
      if (landed[k] == 0) begin
        fail($sformatf("FLL_CFG at the strobe: no write landed %0d cycles after a strobe", k));
      end
    end

    oscillator_offset_hz = offset_hz;
    oscillator_gain_hz = gain_hz;
    pilot_noise = noise;
  endtask

  // frequency loop and DAC
  task automatic test_fll();
    logic [15:0] base;
    logic [31:0] value;
    logic [31:0] finger_cfg;
    int h1;
    int passes;
    bit ok;
    real prompt;
    real raw;
    real fll_prompt;
    real dump_seconds;
    real gain_per_hz;
    int scale;
    int kp;
    int ki;
    real corr_hz;
    real peak_corr_hz;
    real final_corr_hz;
    real target;
    int finals;
    logic [15:0] converged;

    watchdog_ns = 30.0e6;
    power_up(1'b0);
    read_lanes();
    reg_read(ID, value);
    $display("ID reads %08h, revision %02h", value, value[15:8]);
    if (value[15:8] !== 8'h02) begin
      fail($sformatf("ID reads %08h, revision %02h, expected 02", value, value[15:8]));
    end
    pilot_chip0 = 777;
    pilot_amplitude = 48.0;
    pilot_delay = 3;
    oscillator_offset_hz = 1500.0;
    oscillator_gain_hz = 8.0;
    oscillator_enable = 1'b1;
    adc_mode = ADC_PILOT;
    wait_ns(30000.0);

    locate_window(56, base);
    reg_write(WIN_BASE, {16'h0, base});
    passes = (72 + lanes - 1) / lanes;
    pilot_search(32'h0000_9606, passes, "pilot search with a carrier offset", ok);
    reg_read(TOP, value);
    h1 = top_hypothesis(value);
    $display("pilot with %0.0f Hz offset at hypothesis %0d energy %0d", oscillator_offset_hz, h1, value[31:16]);
    if (!value[15] || h1 < 16 || h1 > 57) begin
      fail($sformatf("pilot with a carrier offset found at hypothesis %0d", h1));
    end

    // finger 0 on the pilot
    reg_read(FNG_CFG, finger_cfg);
    finger_cfg[8:0] = 9'd32;
    reg_write(FNG_CFG, finger_cfg);
    reg_write(FNG_HYP, 32'(h1));
    reg_write(CTRL, TIMING_ENABLE);
    reg_write(FNG_CTRL, 32'h1);
    for (int k = 0; k < 30; k++) begin
      reg_read(FNG_STATUS, value);
      if (value[0]) begin
        break;
      end
      wait_ns(20000.0);
    end
    if (!value[0]) begin
      fail("finger 0 did not lock on the pilot with a carrier offset");
    end

    // loop gains from the prompt, 0.4 proportional and 0.15 integral a dump
    reg_read(FNG_PROMPT, value);
    prompt = $sqrt(real'(signed_value({{16{value[15]}}, value[15:0]})) ** 2 + real'(signed_value({{16{value[31]}}, value[31:16]})) ** 2);
    raw = prompt * (2.0 ** real'(finger_cfg[23:20]));
    scale = 0;
    while (scale < 15 && raw / (2.0 ** real'(scale + 1)) >= 128.0) begin
      scale++;
    end
    fll_prompt = raw / (2.0 ** real'(scale));
    dump_seconds = 32.0 / CHIP_RATE_HZ;
    gain_per_hz = fll_prompt * fll_prompt * 2.0 * PI * dump_seconds;
    kp = int'($floor($ln(0.4 * 4294967296.0 / (gain_per_hz * SAMPLE_RATE_HZ)) / $ln(2.0) + 0.5));
    ki = int'($floor($ln(0.15 * 65536.0 / (oscillator_gain_hz * gain_per_hz)) / $ln(2.0) + 0.5));
    kp = kp < 0 ? 0 : kp > 15 ? 15 : kp;
    ki = ki < 0 ? 0 : ki > 15 ? 15 : ki;
    $display("prompt %0.1f at finger scale %0d, FLL scale %0d kp %0d ki %0d", prompt, finger_cfg[23:20], scale, kp, ki);
    reg_write(FLL_CFG, 32'((ki << 8) | (kp << 4) | scale));
    reg_write(CTRL, TIMING_ENABLE | FLL_ENABLE);

    // converge
    peak_corr_hz = 0.0;
    final_corr_hz = 0.0;
    finals = 0;
    target = 32768.0 + oscillator_offset_hz / oscillator_gain_hz;
    for (int k = 0; k < 100; k++) begin
      reg_read(FE_NCO_CORR, value);
      corr_hz = real'(signed_value(value)) * SAMPLE_RATE_HZ / 4294967296.0;
      if (magnitude(corr_hz) > peak_corr_hz) begin
        peak_corr_hz = magnitude(corr_hz);
      end
      if (k >= 94) begin
        final_corr_hz = final_corr_hz + magnitude(corr_hz);
        finals++;
      end
      if (k % 10 == 0) begin
        $display("fll %0d: DAC word %04h (target %0.1f), FE_NCO_CORR %0.1f Hz, residual %0.1f Hz", k, u_dac.word, target, corr_hz,
                 received_carrier_hz() - corr_hz);
      end
      wait_ns(14000.0);
    end
    final_corr_hz = final_corr_hz / real'(finals);
    if (magnitude(real'(int'(u_dac.word)) - target) > 4.0) begin
      fail($sformatf("DAC word at the pins converged to %04h, expected %0.1f within 4", u_dac.word, target));
    end
    if (peak_corr_hz < 0.15 * oscillator_offset_hz) begin
      fail($sformatf("FE_NCO_CORR peaked at %0.1f Hz, the proportional path did not act on a %0.0f Hz offset", peak_corr_hz, oscillator_offset_hz));
    end
    if (final_corr_hz > 0.05 * oscillator_offset_hz) begin
      fail($sformatf("FE_NCO_CORR averages %0.1f Hz at the end, expected near zero", final_corr_hz));
    end
    loop_enable = 1'b1;
    test_holdover(h1, finger_cfg);
    fll_config_strobe();

    // register against the pins
    reg_write(CTRL, TIMING_ENABLE);
    wait_ns(8000.0);
    expect_reg(STATUS, DAC_BUSY, 32'h0, "DAC idle with the loop held");
    reg_read(DAC_WORD, value);
    converged = value[15:0];
    if (u_dac.word !== converged) begin
      fail($sformatf("DAC holds %04h, DAC_WORD reads %04h", u_dac.word, converged));
    end
    expect_reg(FE_NCO_CORR, 32'hFFFF_FFFF, 32'h0, "FE_NCO_CORR with fll_enable 0");

    // resend after the DSP reset
    reg_write(DAC_INIT, {16'h0, converged});
    u_dac.word = converged ^ 16'h5A5A;
    u_dac.allow_repeat = 1'b1;
    reg_write(CTRL, TIMING_ENABLE | DSP_RESET);
    reg_write(CTRL, TIMING_ENABLE);
    expect_dac_frame(converged, "DAC word after the DSP reset");
    wait_ns(7000.0);
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, {16'h0, converged}, "DAC_WORD after the DSP reset");
    if (u_dac.word !== converged) begin
      fail($sformatf("DAC holds %04h after the DSP reset, expected %04h", u_dac.word, converged));
    end

    // resend after rst_n
    pulse_rst_n(1000.0, 1'b1, 16'hBEEF);
    wait_ns(7000.0);
    expect_reg(DAC_INIT, 32'hFFFF_FFFF, 32'h0000_8000, "DAC_INIT after rst_n");
    expect_reg(DAC_WORD, 32'hFFFF_FFFF, 32'h0000_8000, "DAC_WORD after rst_n");
  endtask

  // Finger 0's dump strobes and the landing of ring writes, in core_clk edges, from the pins alone. The
  // lock flop rises at E9 of a dump and sts[2] a cycle later. While CTRL.timing_enable is 0 each ADC pair
  // gives one interp sample, so every later strobe lies as many core edges after the adc_clk edge of its
  // pair as the lock dump's. A write's request rises at the ring edge after bit 55 is taken, the register
  // changes three core edges after the first core edge that follows, and a lock cleared by it shows on
  // sts[2] two edges after that.
  real lock_rise_ns = -1.0;
  real lock_fall_ns = -1.0;
  real strobe_adc_ns = 0.0;
  int  strobe_edges = 0;

  always @(posedge sts[2]) begin
    lock_rise_ns = $realtime;
  end

  always @(negedge sts[2]) begin
    lock_fall_ns = $realtime;
  end

  function automatic real core_edge_after_ns(input real time_ns);
    return core_rise_ns + ($floor((time_ns - core_rise_ns) / core_period_ns) + 1.0) * core_period_ns;
  endfunction

  function automatic real ring_edge_ns(input longint cycle);
    return cycle_start_ns[slot(ring_cycle)] + real'(cycle - ring_cycle) * ring_period_ns;
  endfunction

  function automatic void strobe_calibrate(input real strobe_ns);
    strobe_adc_ns = adc_rise_ns + $floor((strobe_ns - adc_rise_ns) / ADC_PERIOD_NS) * ADC_PERIOD_NS;
    strobe_edges = int'($floor((strobe_ns - core_edge_after_ns(strobe_adc_ns)) / core_period_ns + 0.5));
  endfunction

  // the strobe of the dump that ends a number of half chips after the calibrated one
  function automatic real strobe_after(input longint half_chips);
    return core_edge_after_ns(strobe_adc_ns + real'(4 * half_chips) * ADC_PERIOD_NS) + real'(strobe_edges) * core_period_ns;
  endfunction

  function automatic real write_lands(input longint start);
    return core_edge_after_ns(ring_edge_ns(start + 57)) + 3.0 * core_period_ns;
  endfunction

  // the edge up to which a read sees the register's updates
  function automatic real read_takes(input longint start);
    return core_edge_after_ns(ring_edge_ns(start + 25)) + 2.0 * core_period_ns;
  endfunction

  function automatic int edges_between(input real from_ns, input real to_ns);
    return int'($floor((to_ns - from_ns) / core_period_ns + 0.5));
  endfunction

  // a frame whose bit 0 goes out in ring cycle start, at least two cycles ahead
  task automatic frame_at(input bit [55:0] bits, input longint start, output int tag);
    longint sent;
    wait_cycle(start - 1);
    push_frame(bits, 0, tag);
    wait_tag(tag, sent);
    if (sent != start) begin
      fail($sformatf("frame planned for ring cycle %0d went out in cycle %0d", start, sent));
    end
  endtask

  task automatic write_at(input logic [15:0] address, input logic [31:0] value, input longint start);
    bit [55:0] bits;
    int tag;
    bits = frame_bits(1'b1, 7'd0, address, value);
    frame_at(bits, start, tag);
    check_write_later(start, bits);
    wait_cycle(start + 56);
  endtask

  // a read that sees every update up to the edge at or after the given time
  task automatic read_after(input logic [15:0] address, input real time_ns, output logic [31:0] value, output real taken_ns);
    bit [55:0] bits;
    bit [55:0] response;
    longint start;
    longint sent;
    int tag;
    start = ring_cycle + 2;
    while (read_takes(start) < time_ns) begin
      start++;
    end
    taken_ns = read_takes(start);
    bits = frame_bits(1'b0, 7'd0, address, 32'h5A3C_C3A5 ^ {address, ~address});
    frame_at(bits, start, tag);
    frame_result(tag, sent, response);
    if (response[55:32] !== forwarded_bits(bits) >> 32) begin
      fail($sformatf("read frame of %04h forwarded with header %06h, expected %06h", address, response[55:32], forwarded_bits(bits) >> 32));
    end
    value = response[31:0];
  endtask

  // a test that follows another in the same run starts from rst_n
  task automatic start_fresh();
    if ($realtime < 1000.0) begin
      power_up(1'b0);
    end else begin
      wait_ns(8000.0);
      adc_mode = ADC_QUIET;
      tst_bist = 1'b0;
      pulse_rst_n(1000.0, 1'b1, 16'h8000);
      ring_step();
      ring_step();
    end
  endtask

  // finger 0 on a clean pilot, chips a dump in FNG_CFG: five hypotheses of the window are tried, and the
  // pilot's delay is then set so that the pilot lies on the strongest
  task automatic finger_sweep(input int margin, output int hypothesis);
    logic [15:0] base;
    logic [31:0] value;
    real level [5];
    real offset;
    int best;
    int shift;
    int polls;
    locate_window(margin, base);
    reg_write(WIN_BASE, {16'h0, base});
    for (int k = 0; k < 5; k++) begin
      reg_write(FNG_HYP, 32'(margin - 4 + k));
      if (k == 0) begin
        reg_write(FNG_CTRL, 32'h1);
      end
      polls = 0;
      do begin
        reg_read(FNG_STATUS, value);
        polls++;
      end while (value[15:8] == 8'd0 && polls < 80);
      if (value[15:8] == 8'd0) begin
        fail($sformatf("finger 0 made no dump at hypothesis %0d", margin - 4 + k));
      end
      reg_read(FNG_PROMPT, value);
      level[k] = $sqrt(real'(signed_value({{16{value[15]}}, value[15:0]})) ** 2 + real'(signed_value({{16{value[31]}}, value[31:16]})) ** 2);
    end
    best = 0;
    for (int k = 1; k < 5; k++) begin
      if (level[k] > level[best]) begin
        best = k;
      end
    end
    hypothesis = margin - 4 + best;
    if (best == 0 || best == 4) begin
      fail($sformatf("finger 0 found the pilot at the edge of its sweep, hypothesis %0d", hypothesis));
      return;
    end
    offset = (level[best + 1] - level[best - 1]) / (level[best - 1] + level[best + 1]);
    shift = int'($floor(8.0 * offset + 0.5));
    pilot_delay = pilot_delay + shift;
    $display("finger 0 sweep: prompt %0.1f %0.1f %0.1f %0.1f %0.1f, pilot at hypothesis %0d and %0.3f, moved by %0d half samples",
             level[0], level[1], level[2], level[3], level[4], hypothesis, offset, shift);
  endtask

  // finger 0 locks after an assignment; the lock gives the strobe of the dump at which it rose
  task automatic await_lock(input string what, input real assigned_ns, input int chips, output bit ok);
    real deadline;
    deadline = $realtime + real'(10 * 8 * chips) * ADC_PERIOD_NS;
    while (!(lock_rise_ns > assigned_ns) && $realtime < deadline) begin
      #100.0;
    end
    ok = lock_rise_ns > assigned_ns;
    if (!ok) begin
      fail($sformatf("%s: finger 0 did not lock", what));
      return;
    end
    strobe_calibrate(lock_rise_ns - 10.0 * core_period_ns);
  endtask

  // dac_acc as a range, narrowed by the DAC word
  function automatic void narrow_dac(input logic [15:0] word, inout longint low, inout longint high);
    longint word_low;
    word_low = longint'(word) << 16;
    if (word_low + 65535 < low || word_low > high) begin
      low = word_low;
      high = word_low + 65535;
    end else begin
      low = word_low > low ? word_low : low;
      high = word_low + 65535 < high ? word_low + 65535 : high;
    end
  endfunction

  function automatic int prompt_part(input logic [31:0] value, input bit quadrature);
    return quadrature ? int'($signed(value[31:16])) : int'($signed(value[15:0]));
  endfunction

  // Finger 0 disabled or reassigned at a dump of finger 0 on which the frequency loop acts. The clear
  // lands in cycle 0 to 4 from the dump's strobe, each for both kinds. A dump strobed before the clear
  // moves the DAC word by its own update, from P(k-1) and P(k); one whose strobe would fall in or after
  // the clear's cycle makes no update. FNG_PROMPT gives P after each dump of the loop (the loop and the
  // finger scale alike), except P(k) of a dump cut by the clear, which the bench extrapolates from the
  // steady turn of the pilot.
  task automatic test_finger_clear();
    localparam int CHIPS = 32;
    logic [31:0] value;
    logic [31:0] prompt [$];
    real strobe [$];
    real assigned_ns;
    real cut_ns;
    real expected_i;
    real expected_q;
    real turn_i;
    real turn_q;
    real norm;
    real spread;
    real predicted;
    longint dac_low;
    longint dac_high;
    longint step_low;
    longint step_high;
    longint cross_product;
    longint start;
    int hypothesis;
    int kind;
    int frames;
    int cycle;
    int planned;
    int cases;
    int dump;
    bit ok;
    bit covered [2][5];
    string kind_name [2] = '{"disabled", "reassigned"};

    watchdog_ns = $realtime + 8.0e6;
    start_fresh();
    pilot_chip0 = 4321;
    pilot_amplitude = 60.0;
    pilot_noise = 0.0;
    pilot_delay = 4;
    carrier_phase = 0.0;
    oscillator_enable = 1'b1;
    oscillator_offset_hz = 470.0;
    oscillator_gain_hz = 0.0;
    adc_mode = ADC_PILOT;
    wait_ns(30000.0);
    reg_write(FNG_CFG, 32'h0091_5000 | 32'(CHIPS));
    finger_sweep(56, hypothesis);
    reg_write(FLL_CFG, 32'h0000_0829);
    reg_write(CTRL, FLL_ENABLE);
    dac_low = 64'h8000_0000;
    dac_high = dac_low;
    if (u_dac.word !== 16'h8000) begin
      fail($sformatf("the DAC holds %04h before the loop runs, expected 8000", u_dac.word));
    end
    reg_write(FNG_HYP, 32'(hypothesis));
    assigned_ns = last_write_sampled_ns;
    kind = 0;
    cases = 0;
    foreach (covered[k, c]) begin
      covered[k][c] = 1'b0;
    end

    while (kind < 2 && cases < 24) begin
      frames = u_dac.frames;
      await_lock($sformatf("finger 0 %s", kind_name[kind]), assigned_ns, CHIPS, ok);
      if (!ok) begin
        return;
      end
      if (u_dac.frames != frames) begin
        fail($sformatf("%0d DAC frames while finger 0 was not locked", u_dac.frames - frames));
      end
      prompt.delete();
      strobe.delete();

      // dump 0 is the one at which the lock rose; it and the next only record, and the later ones act
      dump = 0;
      planned = -1;
      while (planned < 0 && dump < 40) begin
        strobe.push_back(strobe_after(longint'(2 * CHIPS * dump)));
        while ($realtime < strobe[dump] + 100.0) begin
          #20.0;
        end
        frames = u_dac.frames;
        reg_read(FNG_PROMPT, value);
        prompt.push_back(value);
        if (dump >= 2) begin
          cross_product = longint'(prompt_part(prompt[dump - 1], 0)) * longint'(prompt_part(prompt[dump], 1))
                          - longint'(prompt_part(prompt[dump - 1], 1)) * longint'(prompt_part(prompt[dump], 0));
          dac_low = dac_low + (cross_product <<< 8);
          dac_high = dac_high + (cross_product <<< 8);
        end
        if (u_dac.frames != frames + (dump >= 2 ? 1 : 0)) begin
          fail($sformatf("dump %0d after the lock: %0d DAC frames, expected %0d", dump, u_dac.frames - frames, dump >= 2 ? 1 : 0));
        end
        if (dump >= 2) begin
          if (longint'(u_dac.word) < (dac_low >> 16) || longint'(u_dac.word) > (dac_high >> 16)) begin
            fail($sformatf("dump %0d after the lock: the DAC word is %04h, the loop gives %04h to %04h", dump, u_dac.word,
                           16'(dac_low >> 16), 16'(dac_high >> 16)));
          end
          narrow_dac(u_dac.word, dac_low, dac_high);
        end

        // the next dump acts; the clear goes to it if a frame can land in a cycle still wanted
        if (dump >= 1) begin
          cut_ns = strobe_after(longint'(2 * CHIPS * (dump + 1)));
          start = ring_cycle + 2;
          while (write_lands(start) < cut_ns - 0.5 * core_period_ns) begin
            start++;
          end
          cycle = edges_between(cut_ns, write_lands(start));
          if (cycle >= 0 && cycle <= 4 && !covered[kind][cycle]) begin
            planned = cycle;
          end
        end
        dump++;
      end
      if (planned < 0) begin
        fail($sformatf("no dump in %0d after the lock let a clear land in a cycle still wanted", dump));
        return;
      end

      // P(k) from P(k-1) turned as P(k-1) turned from P(k-2)
      expected_i = real'(prompt_part(prompt[dump - 1], 0));
      expected_q = real'(prompt_part(prompt[dump - 1], 1));
      norm = real'(prompt_part(prompt[dump - 2], 0)) ** 2 + real'(prompt_part(prompt[dump - 2], 1)) ** 2;
      turn_i = (expected_i * real'(prompt_part(prompt[dump - 2], 0)) + expected_q * real'(prompt_part(prompt[dump - 2], 1))) / norm;
      turn_q = (expected_q * real'(prompt_part(prompt[dump - 2], 0)) - expected_i * real'(prompt_part(prompt[dump - 2], 1))) / norm;
      predicted = (expected_i * expected_i + expected_q * expected_q) * turn_q;
      spread = 4.0 * $sqrt(expected_i * expected_i + expected_q * expected_q) + 0.05 * magnitude(predicted);
      step_low = longint'($floor(predicted - spread)) <<< 8;
      step_high = longint'($ceil(predicted + spread)) <<< 8;

      frames = u_dac.frames;
      write_at(kind == 0 ? FNG_CTRL : FNG_HYP, kind == 0 ? 32'h0 : 32'(hypothesis), start);
      assigned_ns = write_lands(start);
      while (!(lock_fall_ns > strobe[dump - 1]) && $realtime < cut_ns + 2000.0) begin
        #20.0;
      end
      if (!(lock_fall_ns > strobe[dump - 1])) begin
        fail($sformatf("finger 0 %s: sts[2] did not fall", kind_name[kind]));
        return;
      end
      cycle = edges_between(cut_ns, lock_fall_ns) - 2;
      if (cycle != planned) begin
        fail($sformatf("finger 0 %s: the clear landed in cycle %0d of the dump, the bench planned %0d", kind_name[kind], cycle, planned));
      end
      while ($realtime < cut_ns + 4000.0) begin
        #20.0;
      end
      if (cycle >= 1) begin
        if (u_dac.frames != frames + 1) begin
          fail($sformatf("finger 0 %s in cycle %0d of an acting dump: %0d DAC frames, expected 1", kind_name[kind], cycle,
                         u_dac.frames - frames));
        end
        if (longint'(u_dac.word) < ((dac_low + step_low) >> 16) || longint'(u_dac.word) > ((dac_high + step_high) >> 16)) begin
          fail($sformatf("finger 0 %s in cycle %0d of an acting dump: the DAC word went from %04h to %04h, the dump's own update gives %04h to %04h",
                         kind_name[kind], cycle, 16'(dac_low >> 16), u_dac.word, 16'((dac_low + step_low) >> 16),
                         16'((dac_high + step_high) >> 16)));
        end
        dac_low = dac_low + step_low;
        dac_high = dac_high + step_high;
        narrow_dac(u_dac.word, dac_low, dac_high);
      end else if (u_dac.frames != frames) begin
        fail($sformatf("finger 0 %s in cycle %0d, before the strobe: %0d DAC frames, expected none", kind_name[kind], cycle,
                       u_dac.frames - frames));
      end
      reg_read(DAC_WORD, value);
      if (value[15:0] !== u_dac.word) begin
        fail($sformatf("finger 0 %s: DAC_WORD reads %04h, the DAC holds %04h", kind_name[kind], value[15:0], u_dac.word));
      end
      $display("finger 0 %s in cycle %0d of a dump: DAC word %04h, predicted step %0.0f", kind_name[kind], cycle, u_dac.word,
               predicted / 256.0);
      if (cycle >= 0 && cycle <= 4) begin
        covered[kind][cycle] = 1'b1;
      end
      cases++;

      if (kind == 0) begin
        reg_write(FNG_CTRL, 32'h1);
        assigned_ns = last_write_sampled_ns;
      end
      ok = 1'b1;
      for (int c = 0; c < 5; c++) begin
        ok = ok && covered[kind][c];
      end
      if (ok) begin
        kind++;
      end
    end
    if (kind < 2) begin
      fail("the clears did not reach every cycle from 0 to 4 for both kinds");
    end
  endtask

  // FNG_STATUS's dump count read at a planned time
  task automatic expect_dumps(input string what, input real time_ns, input int expected);
    logic [31:0] value;
    real taken_ns;
    read_after(FNG_STATUS, time_ns, value, taken_ns);
    if (int'(value[15:8]) != expected) begin
      fail($sformatf("%s: FNG_STATUS of finger 0 reads %0d dumps at %0.0f ns, expected %0d", what, value[15:8], taken_ns, expected));
    end
  endtask

  task automatic write_near(input logic [15:0] address, input logic [31:0] value, input real time_ns, output real landed_ns);
    longint start;
    start = ring_cycle + 2;
    while (write_lands(start) < time_ns) begin
      start++;
    end
    landed_ns = write_lands(start);
    write_at(address, value, start);
  endtask

  // FNG_CFG.chips written while finger 0 runs: the running interval ends with the N it started with, and
  // the new N applies from the next. Dumps are told from FNG_STATUS read a few half chips either side of
  // the strobes that the rule gives.
  task automatic test_finger_chips();
    localparam real HALF_CHIP_NS = 4.0 * ADC_PERIOD_NS;
    logic [31:0] value;
    real assigned_ns;
    real written_ns;
    real strobe_ns;
    longint origin;
    int hypothesis;
    int count;
    bit ok;

    watchdog_ns = $realtime + 6.0e6;
    start_fresh();
    pilot_chip0 = 2468;
    pilot_amplitude = 30.0;
    pilot_noise = 0.0;
    pilot_delay = 4;
    oscillator_enable = 1'b0;
    adc_mode = ADC_PILOT;
    wait_ns(30000.0);
    reg_write(FNG_CFG, 32'h0091_5010);
    finger_sweep(56, hypothesis);
    reg_write(FNG_CFG, 32'h0091_5100);
    reg_write(FNG_HYP, 32'(hypothesis));
    assigned_ns = last_write_sampled_ns;
    await_lock("finger 0 at N 256", assigned_ns, 256, ok);
    if (!ok) begin
      return;
    end
    reg_read(FNG_STATUS, value);
    count = int'(value[15:8]);
    if (count != 4 || !value[0]) begin
      fail($sformatf("FNG_STATUS of finger 0 reads %08h after the lock, expected 4 dumps and locked", value));
    end

    // N lowered to 16 two thirds into an interval of 512 half chips, which still ends at 512
    write_near(FNG_CFG, 32'h0091_5010, strobe_after(341), written_ns);
    strobe_ns = strobe_after(512);
    $display("N 16 written %0.1f half chips into an interval of N 256", (written_ns - strobe_after(0)) / HALF_CHIP_NS);
    expect_dumps("N 256 lowered to 16 in its interval, before the 512th half chip", strobe_ns - 3.0 * HALF_CHIP_NS, count);
    expect_dumps("N 256 lowered to 16 in its interval, after the 512th half chip", strobe_ns + 2.0 * HALF_CHIP_NS, count + 1);
    for (int m = 0; m < 6; m++) begin
      expect_dumps($sformatf("N 16, interval %0d after the change", m + 1), strobe_after(512 + 16 + 32 * m), count + 1 + m);
    end

    // N raised to 256 halfway into an interval of 32 half chips, which still ends at 32
    origin = 512 + 32 * 6;
    write_near(FNG_CFG, 32'h0091_5100, strobe_after(origin + 16), written_ns);
    $display("N 256 written %0.1f half chips into an interval of N 16", (written_ns - strobe_after(origin)) / HALF_CHIP_NS);
    expect_dumps("N 16 raised to 256 in its interval, before its 32nd half chip", strobe_after(origin + 32) - 3.0 * HALF_CHIP_NS, count + 7);
    expect_dumps("N 16 raised to 256 in its interval, after its 32nd half chip", strobe_after(origin + 32) + 2.0 * HALF_CHIP_NS, count + 8);
    expect_dumps("N 256 from the next interval", strobe_after(origin + 32 + 40), count + 8);
  endtask

  // memory BIST
  task automatic test_bist();
    logic [31:0] value;
    real deadline;
    real start_ns;
    bit ok;

    watchdog_ns = 4.0e6;
    power_up(1'b1);

    // bist mode
    deadline = $realtime + 2000.0;
    while (sts[3] !== 1'b1 && $realtime < deadline) begin
      #20.0;
    end
    if (sts[3] !== 1'b1) begin
      fail("BIST did not start after reset with tst_bist = 1");
    end
    expect_reg(STATUS, BIST_BUSY | BIST_DONE, BIST_BUSY, "STATUS while BIST runs");
    expect_reg(SNAP_MEM + 16'd17, 32'hFFFF_FFFF, 32'h0, "SNAP_MEM while BIST runs");
    expect_reg(EGY_MEM + 16'd33, 32'hFFFF_FFFF, 32'h0, "EGY_MEM while BIST runs");
    reg_write(CMD, CMD_PASSES);
    deadline = $realtime + 2.0e6;
    while (sts[0] !== 1'b1 && $realtime < deadline) begin
      #100.0;
    end
    if (sts !== 4'b0011) begin
      fail($sformatf("sts reads %04b after BIST, expected done and pass", sts));
    end else begin
      $display("BIST in bist mode done %0.0f core cycles after reset", core_cycles($realtime - 1000.0));
    end
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE | BIST_BUSY | BIST_DONE | BIST_PASS | BIST_FAIL, BIST_DONE | BIST_PASS,
               "STATUS after BIST in bist mode");
    read_lanes();

    // length of a run and the checkerboard it leaves
    if (sts_busy_rise_ns < 0.0 || sts_busy_fall_ns < sts_busy_rise_ns) begin
      fail("sts[3] did not show bist_busy for the run in bist mode");
    end else if (magnitude((sts_busy_fall_ns - sts_busy_rise_ns) / applied_core_period_ns - 10252.0) > 0.05) begin
      fail($sformatf("bist_busy high for %0.2f core cycles, expected 10,252",
                     (sts_busy_fall_ns - sts_busy_rise_ns) / applied_core_period_ns));
    end
    expect_reg(SNAP_MEM, 32'hFFFF_FFFF, 32'hAAAA_AAAA, "snapshot word 0 after BIST");
    expect_reg(SNAP_MEM + 16'd1, 32'hFFFF_FFFF, 32'h5555_5555, "snapshot word 1 after BIST");
    expect_reg(SNAP_MEM + 16'd1023, 32'hFFFF_FFFF, 32'h5555_5555, "snapshot word 1023 after BIST");
    expect_reg(SNAP_MEM + 16'd1536, 32'hFFFF_FFFF, 32'hAAAA_AAAA, "snapshot word 1536 after BIST");
    expect_reg(EGY_MEM, 32'hFFFF_FFFF, 32'h0000_AAAA, "energy 0 after BIST");
    expect_reg(EGY_MEM + 16'd5, 32'hFFFF_FFFF, 32'h0000_AAAA, "energy 5 after BIST");
    expect_reg(EGY_MEM + 16'd9, 32'hFFFF_FFFF, 32'h0000_5555, "energy 9 after BIST");
    expect_reg(EGY_MEM + 16'd4095, 32'hFFFF_FFFF, 32'h0000_5555, "energy 4095 after BIST");
    expect_reg(SNAP_MEM + 16'd1024, 32'hFFFF_FFFF, 32'hAAAA_AAAA, "snapshot word 1024 after BIST");
    expect_reg(SNAP_MEM + 16'd1535, 32'hFFFF_FFFF, 32'h5555_5555, "snapshot word 1535 after BIST");

    // func mode
    tst_bist = 1'b0;
    pulse_rst_n(1000.0, 1'b1, 16'h1111);
    wait_ns(3000.0);
    expect_reg(STATUS, 32'hFFFF_F7FF, 32'h0, "STATUS after reset in func mode");

    // CMD.bist_start with CMD.search or CMD.passes in one write runs BIST alone, and CMD.bist_start during that
    // run is ignored, so the run ends 10,252 cycles after the first
    foreach (joint_commands[k]) begin
      reg_write(SRCH_PASS, 32'(k + 1) << 16);
      start_command(joint_commands[k], start_ns);
      expect_reg(STATUS, SEARCH_BUSY | BIST_BUSY, BIST_BUSY, $sformatf("STATUS after CMD = %0h", joint_commands[k]));
      reg_write(CMD, CMD_BIST);
      deadline = start_ns + 10252.0 * core_period_ns + 8000.0;
      value = 32'h0;
      while (!value[4] && $realtime < deadline) begin
        reg_read(STATUS, value);
      end
      if (!value[4]) begin
        fail($sformatf("BIST started by CMD = %0h not done %0.0f ns after the write", joint_commands[k], deadline - start_ns));
        while (!value[4] && $realtime < deadline + 2.0e5) begin
          reg_read(STATUS, value);
        end
      end
      if ((value & (SEARCH_BUSY | SEARCH_DONE | OVERLOAD | BIST_BUSY | BIST_DONE | BIST_PASS | BIST_FAIL)) !== (BIST_DONE | BIST_PASS)) begin
        fail($sformatf("STATUS reads %08h after CMD = %0h, expected BIST done and pass and no search", value, joint_commands[k]));
      end
      if (sts[1:0] !== 2'b00 || sts_done_rise_ns > start_ns) begin
        fail($sformatf("sts reads %04b after CMD = %0h, expected no search", sts, joint_commands[k]));
      end
      if (value[0]) begin
        reg_write(CMD, CMD_ABORT);
      end
    end
    for (int k = 0; k < 8; k++) begin
      expect_reg(TOP + 16'(k), 32'hFFFF_FFFF, 32'h0, $sformatf("TOP%0d after BIST with a search command", k));
    end

    // BIST command during a search
    reg_write(SRCH_PASS, 32'h0002_0000);
    start_command(CMD_PASSES, start_ns);
    reg_write(CMD, CMD_BIST);
    expect_reg(STATUS, SEARCH_BUSY | BIST_BUSY, SEARCH_BUSY, "CMD.bist_start during a search");
    wait_search(start_ns, 9000.0 * core_period_ns + 20000.0, "passes before BIST", ok);
    expect_reg(STATUS, BIST_BUSY, 32'h0, "no BIST after the search");

    // The passes wrote energies 0 to 47 and a raw capture cut short writes the first snapshot words, so the
    // words read back below change only if BIST writes them again.
    adc_mode = ADC_COUNTER;
    adc_counter_after_marker = 15'h0100;
    reg_write(CTRL, SNAP_RAW);
    reg_write(SRCH_PASS, 32'h0001_0000);
    start_command(CMD_SEARCH, start_ns);
    adc_marker = 1'b1;
    wait_ns(40.0 * ADC_PERIOD_NS);
    reg_write(CMD, CMD_ABORT);
    reg_write(CTRL, 32'h0);
    adc_mode = ADC_QUIET;
    expect_reg(SNAP_MEM + 16'd2, 32'hFFFF_FFFF, 32'h0105_0104, "snapshot word 2 before BIST in func mode");
    foreach (func_energies[k]) begin
      reg_read(EGY_MEM + 16'(func_energies[k]), value);
      if (value[15:0] === background_energy(func_energies[k])) begin
        fail($sformatf("energy %0d holds the BIST background %04h before BIST in func mode, so its read-back shows nothing",
                       func_energies[k], value[15:0]));
      end
    end

    // BIST on command
    start_command(CMD_BIST, start_ns);
    expect_reg(STATUS, BIST_BUSY | BIST_DONE, BIST_BUSY, "STATUS after CMD.bist_start");
    expect_reg(EGY_MEM + 16'd2049, 32'hFFFF_FFFF, 32'h0, "EGY_MEM while BIST runs in func mode");
    reg_write(CMD, CMD_SEARCH);
    reg_write(CMD, CMD_PASSES);
    deadline = $realtime + 2.0e6;
    value = 32'h0;
    while (!value[4] && $realtime < deadline) begin
      reg_read(STATUS, value);
    end
    if ((value & (SEARCH_BUSY | SEARCH_DONE | BIST_BUSY | BIST_DONE | BIST_PASS | BIST_FAIL)) !== (BIST_DONE | BIST_PASS)) begin
      fail($sformatf("STATUS reads %08h after CMD.bist_start, expected done and pass, no search", value));
    end
    if (sts[1:0] !== 2'b00) begin
      fail($sformatf("sts reads %04b in func mode after BIST, expected no search", sts));
    end

    // a word of each macro after the run in func mode
    expect_reg(SNAP_MEM + 16'd2, 32'hFFFF_FFFF, 32'hAAAA_AAAA, "snapshot word 2 after BIST in func mode");
    expect_reg(SNAP_MEM + 16'd601, 32'hFFFF_FFFF, 32'h5555_5555, "snapshot word 601 after BIST in func mode");
    expect_reg(SNAP_MEM + 16'd1100, 32'hFFFF_FFFF, 32'hAAAA_AAAA, "snapshot word 1100 after BIST in func mode");
    expect_reg(SNAP_MEM + 16'd2047, 32'hFFFF_FFFF, 32'h5555_5555, "snapshot word 2047 after BIST in func mode");
    foreach (func_energies[k]) begin
      expect_reg(EGY_MEM + 16'(func_energies[k]), 32'hFFFF_FFFF, {16'h0, background_energy(func_energies[k])},
                 $sformatf("energy %0d after BIST in func mode", func_energies[k]));
    end
  endtask

  // energies in both macros and at both parities, all within the first two passes
  int func_energies [4] = '{0, 5, 41, 45};

  // search commands written with bist_start
  logic [31:0] joint_commands [2] = '{CMD_BIST | CMD_SEARCH, CMD_BIST | CMD_PASSES};

  // BIST leaves 0xAAAA at even addresses of a macro and 0x5555 at odd ones, and energy h lies at address h / 8
  function automatic logic [15:0] background_energy(input int hypothesis);
    return ((hypothesis / 8) % 2 == 0) ? 16'hAAAA : 16'h5555;
  endfunction

  // power virus
  task automatic test_virus();
    logic [31:0] value;
    logic [31:0] finger_cfg;
    real start_ns;
    real virus_start_ns;
    real virus_end_ns;
    real cycles;
    bit ok;
    int reads;

    watchdog_ns = 3.0e6;
    power_up(1'b0);
    adc_mode = ADC_RANDOM;
    wait_ns(3000.0);
    read_lanes();

    // Dumps every 64 samples give the energy path its most read-modify-writes. A dump of 64 random
    // full-scale samples has a standard deviation of about 840, so a dump shift of 2 keeps most scaled
    // dumps inside 511.
    raw_capture(32'h0000_9206, "virus capture");

    // fingers and loops
    for (int f = 0; f < 3; f++) begin
      reg_read(FNG_CFG + 16'(8 * f), finger_cfg);
      finger_cfg[8:0] = 9'd16;
      reg_write(FNG_CFG + 16'(8 * f), finger_cfg);
      reg_write(FNG_HYP + 16'(8 * f), 32'(300 + 1111 * f));
      reg_write(FNG_CTRL + 16'(8 * f), 32'h1);
    end
    reg_write(CTRL, SNAP_RAW | FLL_ENABLE | TIMING_ENABLE);

    // carrier angle moving every sample
    reg_write(FE_NCO_BASE, 32'h1357_9BDF);

    // pass throughput
    reg_write(SRCH_PASS, 32'h0008_0000);
    start_command(CMD_PASSES, start_ns);
    check_done_cleared(start_ns, "eight passes");
    wait_search(start_ns, 8.0 * 4200.0 * core_period_ns + 20000.0, "eight passes", ok);
    cycles = core_cycles(sts_done_rise_ns - start_ns) / 8.0;
    if (ok) begin
      $display("FIGURE pass_cycles %0d", int'($ceil(cycles)));
    end
    if (ok && cycles > 4200.0) begin
      fail($sformatf("a pass takes %0.1f core cycles, more than 4,200", cycles));
    end

    // virus window
    reg_write(SRCH_PASS, 32'h0);
    start_command(CMD_PASSES, start_ns);

    // The window starts on a whole nanosecond, and 40,000 periods of 8.477 ns end on one too, so both
    // figures are exact.
    virus_start_ns = $ceil(start_ns + 100.0 * core_period_ns);
    virus_end_ns = virus_start_ns + 40000.0 * core_period_ns;
    virus_from_ns = virus_start_ns;
    virus_to_ns = virus_end_ns;
    if ($realtime < virus_start_ns) begin
      wait_ns(virus_start_ns - $realtime);
    end
    $display("FIGURE virus_start_ns %0.0f", virus_start_ns);
    reads = 0;
    while ($realtime < virus_end_ns - 6500.0) begin
      if (reads % 2 == 0) begin
        reg_read(SNAP_MEM + 16'((reads * 523) % 2048), value);
      end else begin
        reg_read(EGY_MEM + 16'((reads * 1031) % 4096), value);
        if (value[31:16] !== 16'h0) begin
          fail($sformatf("EGY_MEM reads %08h during the virus run", value));
        end
      end
      reads++;
    end
    if ($realtime < virus_end_ns) begin
      wait_ns(virus_end_ns - $realtime);
    end
    $display("FIGURE virus_end_ns %0.0f", virus_end_ns);
    $display("FIGURE virus_cycles %0d", virus_cycles);
    if (virus_cycles != 40000) begin
      fail($sformatf("the virus window holds %0d core cycles, not 40,000", virus_cycles));
    end
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, SEARCH_BUSY, "search still running at the end of the virus window");
    reg_write(CMD, CMD_ABORT);
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE, 32'h0, "STATUS after CMD.abort");
  endtask

  // vector files beside the search cases
  function automatic string case_path(input string name);
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases";
    end
    return {path, "/", name, ".hex"};
  endfunction

  task automatic wait_program(input longint count);
    while (program_count < count) begin
      #200.0;
    end
  endtask

  // front end against the model
  int fe_vector_a;
  int fe_blocks_a;
  int fe_block_a;
  int fe_vector_b;
  int fe_blocks_b;

  task automatic load_frontend(output bit ok);
    int last;
    fe_words[0] = 32'hDEAD_0001;
    $readmemh(case_path("frontend"), fe_words);
    ok = 1'b0;
    if (fe_words[0] === 32'hDEAD_0001) begin
      fail("frontend.hex missing");
      return;
    end
    fe_vector_a = 32;
    fe_blocks_a = fe_vector_a + int'(fe_words[11]);
    fe_block_a = int'(fe_words[12]) + 3 * int'(fe_words[13]) + 3;
    fe_vector_b = fe_blocks_a + int'(fe_words[10]) * fe_block_a;
    fe_blocks_b = fe_vector_b + int'(fe_words[16]);
    last = fe_blocks_b + int'(fe_words[15]) * int'(fe_words[17]);
    if (last >= FRONTEND_WORDS || fe_words[last] !== FRONTEND_END) begin
      fail($sformatf("frontend.hex does not end at word %0d", last));
      return;
    end
    ok = 1'b1;
  endtask

  // the timing correction held at -2^26, so mu steps by 64 and every seventeenth input gives no output
  task automatic frontend_limit();
    logic [31:0] value;
    logic [15:0] samples [$];
    logic [15:0] expected;
    real start_ns;
    bit held;
    int lead;
    int length;
    int stream;
    int candidates;
    int first;
    int start;
    int best;
    int best_errors;
    int matched;

    lead = int'(fe_words[14]);
    candidates = int'(fe_words[15]);
    length = int'(fe_words[16]);
    stream = int'(fe_words[17]);

    // finger 0 drives TIMING_CORR to the negative limit, then a scale of 2^15 keeps its updates small
    adc_mode = ADC_RANDOM;
    reg_write(FNG_CFG, 32'h003F_F010);
    reg_write(FNG_CTRL, 32'h1);
    held = 1'b0;
    for (int attempt = 0; attempt < 40 && !held; attempt++) begin
      reg_read(TIMING_CORR, value);
      if (signed_value(value) <= -(1 << 30)) begin
        reg_write(FNG_CFG, 32'h00FF_F010);
        adc_mode = ADC_QUIET;
        reg_read(TIMING_CORR, value);
        held = signed_value(value) <= -(1 << 30);
        if (!held) begin
          reg_write(FNG_CFG, 32'h003F_F010);
          adc_mode = ADC_RANDOM;
        end
      end
    end
    if (!held) begin
      fail("TIMING_CORR did not settle at or below -2^30 for the interpolator run");
      return;
    end
    $display("frontend: TIMING_CORR %0d, interpolator at the limit", signed_value(value));

    // capture from zeros into the vector
    reg_write(CTRL, TIMING_ENABLE);
    reg_write(SRCH_PASS, 32'h0001_0000);
    start_command(CMD_SEARCH, start_ns);
    add_segment(SEGMENT_ZERO, lead, 0);
    add_segment(SEGMENT_FRONTEND, length, fe_vector_b);
    start_program();
    wait_program(longint'(lead + length + 40));
    reg_read(TIMING_CORR, value);
    if (signed_value(value) > -(1 << 26)) begin
      fail($sformatf("TIMING_CORR left the limit during the capture: %0d", signed_value(value)));
    end
    for (int word = 0; word < 56; word++) begin
      reg_read(SNAP_MEM + 16'(word), value);
      samples.push_back(value[15:0]);
      samples.push_back(value[31:16]);
    end
    reg_write(CMD, CMD_ABORT);
    reg_write(CTRL, 32'h0);
    reg_write(FNG_CTRL, 32'h0);

    // align the first nonzero sample with each candidate's
    first = -1;
    foreach (samples[n]) begin
      if (first < 0 && samples[n] != 16'h0) begin
        first = n;
      end
    end
    if (first <= 0) begin
      fail($sformatf("interpolator run: snapshot starts without zeros before the vector (first nonzero %0d)", first));
      return;
    end
    matched = -1;
    best = 0;
    best_errors = samples.size() + 1;
    for (int candidate = 0; candidate < candidates && matched < 0; candidate++) begin
      int base;
      int errors_here;
      base = fe_blocks_b + candidate * stream;
      start = -1;
      for (int m = 0; m < stream && start < 0; m++) begin
        if (fe_words[base + m][15:0] != 16'h0) begin
          start = m;
        end
      end
      errors_here = 0;
      foreach (samples[n]) begin
        int m;
        m = n - first + start;
        expected = (m < 0) ? 16'h0 : (m < stream) ? fe_words[base + m][15:0] : 16'hXXXX;
        if (samples[n] !== expected) begin
          errors_here++;
        end
      end
      if (errors_here == 0) begin
        matched = candidate;
      end else if (errors_here < best_errors) begin
        best = candidate;
        best_errors = errors_here;
      end
    end
    if (matched < 0) begin
      fail($sformatf("interpolator run: %0d samples from word 0 match no candidate of the model (best %0d with %0d wrong)",
                     samples.size(), best, best_errors));
    end else begin
      $display("frontend: interpolator run matches candidate %0d over %0d samples, first nonzero at %0d", matched,
               samples.size(), first);
    end
  endtask

  // after a DSP reset, with a carrier step and the three fingers assigned by the reset
  task automatic frontend_reset();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] again;
    logic [31:0] prompt;
    logic [31:0] rate;
    logic [31:0] timing;
    logic [31:0] finger0 [8][4];
    int          timing_dump;
    bit          seen0 [8];
    logic [31:0] finger1 [3];
    bit          seen1;
    logic [31:0] finger2 [3];
    bit          seen2;
    logic [15:0] samples [$];
    logic [31:0] tb_first;
    logic [31:0] tb_last;
    real start_ns;
    int lead;
    int first_u;
    int candidates;
    int stream;
    int dumps0;
    int count;
    int seen_count;
    int capture_start;
    int matched;
    int best;
    int best_errors;
    int base;
    int low;
    int high;

    lead = int'(fe_words[8]);
    first_u = int'(fe_words[9]);
    candidates = int'(fe_words[10]);
    stream = int'(fe_words[12]);
    dumps0 = int'(fe_words[13]);

    reg_write(FE_NCO_BASE, fe_words[0]);
    reg_write(WIN_BASE, fe_words[1]);
    reg_write(SRCH_PASS, 32'h0001_0000);
    // Finger 2 takes finger 0's hypothesis and configuration. Its code NCO moves only after its first DLL update,
    // so its first dump must give finger 0's first record.
    for (int f = 0; f < 3; f++) begin
      reg_write(FNG_CFG + 16'(8 * f), fe_words[5 + (f == 2 ? 0 : f)]);
      reg_write(FNG_HYP + 16'(8 * f), fe_words[2 + (f == 2 ? 0 : f)]);
      reg_write(FNG_CTRL + 16'(8 * f), 32'h1);
    end
    adc_mode = ADC_QUIET;
    u_dac.allow_repeat = 1'b1;
    reg_write(CTRL, DSP_RESET);
    reg_write(CTRL, 32'h0);
    expect_dac_frame(16'h8000, "DAC word after the DSP reset of the front-end run");
    add_segment(SEGMENT_ZERO, lead, 0);
    add_segment(SEGMENT_FRONTEND, int'(fe_words[11]), fe_vector_a);
    start_program();
    start_command(CMD_SEARCH, start_ns);

    // finger 2 after its first dump, then finger 0 after its first six and finger 1 after its first, each read
    // between two equal FNG_STATUS
    foreach (seen0[k]) begin
      seen0[k] = 1'b0;
    end
    seen1 = 1'b0;
    seen2 = 1'b0;
    seen_count = 0;
    count = 0;
    for (int iteration = 0; iteration < 40 && !seen2 && count <= 1; iteration++) begin
      reg_read(FNG_STATUS + 16'd16, status);
      count = int'(status[15:8]);
      if (count == 1) begin
        reg_read(FNG_PROMPT + 16'd16, prompt);
        reg_read(FNG_RATE + 16'd16, rate);
        reg_read(FNG_STATUS + 16'd16, again);
        if (status == again) begin
          seen2 = 1'b1;
          finger2 = '{prompt, rate, status};
        end
      end
    end
    count = 0;
    for (int iteration = 0; iteration < 60 && count < 6; iteration++) begin
      reg_read(FNG_STATUS, status);
      reg_read(FNG_PROMPT, prompt);
      reg_read(FNG_RATE, rate);
      reg_read(FNG_STATUS, again);
      count = int'(status[15:8]);
      if (status == again && count >= 1 && count <= dumps0 && !seen0[count - 1]) begin
        seen0[count - 1] = 1'b1;
        finger0[count - 1] = '{prompt, rate, status, 32'h0};
        seen_count++;
      end
    end
    timing_dump = 0;
    for (int iteration = 0; iteration < 8 && timing_dump == 0; iteration++) begin
      reg_read(FNG_STATUS, status);
      reg_read(TIMING_CORR, timing);
      reg_read(FNG_STATUS, again);
      if (status == again && status[15:8] >= 8'd1 && int'(status[15:8]) <= dumps0) begin
        timing_dump = int'(status[15:8]);
      end
    end
    for (int iteration = 0; iteration < 20 && !seen1; iteration++) begin
      reg_read(FNG_STATUS + 16'd8, status);
      reg_read(FNG_PROMPT + 16'd8, prompt);
      reg_read(FNG_RATE + 16'd8, rate);
      reg_read(FNG_STATUS + 16'd8, again);
      if (status == again && status[15:8] == 8'd1) begin
        seen1 = 1'b1;
        finger1 = '{prompt, rate, status};
      end else if (status[15:8] > 8'd1) begin
        break;
      end
    end
    if (seen_count < 4 || timing_dump == 0 || !seen1 || !seen2) begin
      fail($sformatf("frontend: finger 0 read after %0d dumps (4 needed), TIMING_CORR %0s, finger 1 %0s, finger 2 %0s",
                     seen_count, timing_dump > 0 ? "read" : "missed", seen1 ? "read" : "missed", seen2 ? "read" : "missed"));
    end

    // snapshot from SNAP_TB on, against the stream of each candidate
    reg_read(SNAP_TB, value);
    capture_start = int'(value[15:0]);
    for (int word = 0; word < 64; word++) begin
      reg_read(SNAP_MEM + 16'(word), value);
      samples.push_back(value[15:0]);
      samples.push_back(value[31:16]);
    end
    if (capture_start + samples.size() > stream) begin
      fail($sformatf("frontend: SNAP_TB %0d lies beyond the model's stream", capture_start));
      return;
    end
    matched = -1;
    best = 0;
    best_errors = samples.size() + 1;
    for (int candidate = 0; candidate < candidates && matched < 0; candidate++) begin
      int errors_here;
      base = fe_blocks_a + candidate * fe_block_a;
      errors_here = 0;
      foreach (samples[n]) begin
        if (samples[n] !== fe_words[base + capture_start + n][15:0]) begin
          errors_here++;
        end
      end
      if (errors_here == 0) begin
        matched = candidate;
      end else if (errors_here < best_errors) begin
        best = candidate;
        best_errors = errors_here;
      end
    end
    if (matched < 0) begin
      fail($sformatf("frontend: %0d samples from SNAP_TB %0d match no candidate of the model (best u = %0d with %0d wrong)",
                     samples.size(), capture_start, first_u + best, best_errors));
      return;
    end
    $display("frontend: stream matches u = %0d from SNAP_TB %0d over %0d samples, finger 0 read after %0d dumps",
             first_u + matched, capture_start, samples.size(), seen_count);

    // finger registers of that candidate
    base = fe_blocks_a + matched * fe_block_a + stream;
    foreach (seen0[k]) begin
      if (seen0[k]) begin
        for (int field = 0; field < 3; field++) begin
          if (finger0[k][field] !== fe_words[base + 3 * k + field]) begin
            fail($sformatf("finger 0 after dump %0d: %s reads %08h, model %08h", k + 1,
                           field == 0 ? "FNG_PROMPT" : field == 1 ? "FNG_RATE" : "FNG_STATUS", finger0[k][field],
                           fe_words[base + 3 * k + field]));
          end
        end
      end
    end
    if (timing_dump > 0 && timing !== fe_words[base + 3 * (timing_dump - 1) + 1]) begin
      fail($sformatf("TIMING_CORR after dump %0d of finger 0 reads %08h, model %08h", timing_dump, timing,
                     fe_words[base + 3 * (timing_dump - 1) + 1]));
    end
    for (int field = 0; field < 3; field++) begin
      if (seen2 && finger2[field] !== fe_words[base + field]) begin
        fail($sformatf("finger 2 after its first dump: %s reads %08h, model of finger 0 %08h",
                       field == 0 ? "FNG_PROMPT" : field == 1 ? "FNG_RATE" : "FNG_STATUS", finger2[field], fe_words[base + field]));
      end
    end
    base = base + 3 * dumps0;
    for (int field = 0; field < 3; field++) begin
      if (seen1 && finger1[field] !== fe_words[base + field]) begin
        fail($sformatf("finger 1 after its first dump: %s reads %08h, model %08h",
                       field == 0 ? "FNG_PROMPT" : field == 1 ? "FNG_RATE" : "FNG_STATUS", finger1[field], fe_words[base + field]));
      end
    end

    // finger 2 dumps every 2 N half chips of the time base, its small rate aside
    reg_read(TB_NOW, tb_first);
    reg_read(FNG_STATUS + 16'd16, status);
    reg_read(TB_NOW, tb_last);
    count = int'(fe_words[5][8:0]);
    low = (4 * int'(tb_first[15:0]) - 6) / (8 * count) - 1;
    high = (4 * int'(tb_last[15:0])) / (8 * count) + 1;
    if (int'(status[15:8]) < low || int'(status[15:8]) > high) begin
      fail($sformatf("finger 2 made %0d dumps of %0d chips by time base %0d, expected %0d to %0d", status[15:8], count,
                     tb_last[15:0], low, high));
    end
    reg_write(CMD, CMD_ABORT);
    for (int f = 0; f < 3; f++) begin
      reg_write(FNG_CTRL + 16'(8 * f), 32'h0);
    end
  endtask

  // A write whose last bit is sampled at the given phase after a rising edge of adc_clk. The frame starts in the
  // cycle after the one found, so bit 55 is sampled 57 ring cycles after that cycle starts.
  task automatic write_at_phase(input logic [15:0] address, input logic [31:0] value, input real phase_ns);
    real offset;
    ring_align();
    for (int cycle = 0; cycle < 70; cycle++) begin
      offset = cycle_start_ns[slot(ring_cycle)] + 57.0 * ring_period_ns - adc_rise_ns - phase_ns;
      offset = offset - ADC_PERIOD_NS * $floor(offset / ADC_PERIOD_NS + 0.5);
      if (magnitude(offset) <= 0.9) begin
        break;
      end
      ring_step();
    end
    reg_write(address, value);
    offset = last_write_sampled_ns - adc_rise_ns - phase_ns;
    offset = offset - ADC_PERIOD_NS * $floor(offset / ADC_PERIOD_NS + 0.5);
    if (magnitude(offset) > 0.9) begin
      fail($sformatf("write of %04h sampled %0.2f ns away from its phase of %0.2f ns", address, offset, phase_ns));
    end
  endtask

  // DSP reset with FE_NCO_BASE at 0x003F_FFFF, so theta starts at 0
  task automatic base_reset();
    reg_write(FE_NCO_BASE, 32'h003F_FFFF);
    u_dac.allow_repeat = 1'b1;
    reg_write(CTRL, DSP_RESET);
    reg_write(CTRL, 32'h0);
  endtask

  // FE_NCO_BASE from 0x003F_FFFF to 0x0040_0000 in each of 24 phases of an ADC pair. From theta = 0 either value
  // gives sample n the angle n - 1, so with a steady input snapshot sample m depends only on SNAP_TB + m, and
  // matches a snapshot taken without the change. A pair that took the new high half with the old low half turns
  // every later sample by one step.
  task automatic frontend_base_write();
    logic [15:0] reference [64];
    logic [31:0] value;
    int reference_tb;
    int offset;
    int differences;
    real start_ns;

    adc_constant = 16'h7878;
    adc_mode = ADC_CONSTANT;
    base_reset();
    start_command(CMD_SEARCH, start_ns);
    reg_read(SNAP_TB, value);
    reference_tb = int'(value[15:0]);
    for (int word = 0; word < 32; word++) begin
      reg_read(SNAP_MEM + 16'(word), value);
      reference[2 * word] = value[15:0];
      reference[2 * word + 1] = value[31:16];
    end

    for (int phase = 0; phase < 24; phase++) begin
      base_reset();
      write_at_phase(FE_NCO_BASE, 32'h0040_0000, ADC_PERIOD_NS * real'(phase) / 24.0);
      start_command(CMD_SEARCH, start_ns);
      reg_read(SNAP_TB, value);
      offset = int'(value[15:0]) - reference_tb;
      if (offset < 0 || offset > 48) begin
        fail($sformatf("base write in phase %0d: SNAP_TB %0d is not 0 to 48 after the reference's %0d", phase, value[15:0],
                       reference_tb));
        continue;
      end
      differences = 0;
      for (int word = 0; word < 8; word++) begin
        reg_read(SNAP_MEM + 16'(word), value);
        if (value !== {reference[offset + 2 * word + 1], reference[offset + 2 * word]}) begin
          differences++;
          if (verbose) begin
            $display("base write in phase %0d: snapshot word %0d reads %08h, reference %04h%04h", phase, word, value,
                     reference[offset + 2 * word + 1], reference[offset + 2 * word]);
          end
        end
      end
      if (differences > 0) begin
        fail($sformatf("FE_NCO_BASE written in phase %0d of 24: %0d of 8 snapshot words differ from the snapshot without the write",
                       phase, differences));
      end
    end
    reg_write(CMD, CMD_ABORT);
    adc_mode = ADC_QUIET;
  endtask

  task automatic test_frontend();
    bit ok;
    watchdog_ns = 5.0e6;
    power_up(1'b0);
    read_lanes();
    load_frontend(ok);
    if (!ok) begin
      return;
    end
    frontend_limit();
    frontend_reset();
    frontend_base_write();
  endtask

  // two raw snapshots with their own SNAP_TB, and a decoy marker while the first one's passes run
  task automatic search_two();
    logic [31:0] value;
    logic [31:0] progress;
    real start_ns;
    bit ok;
    int lead;
    int spacing;
    int decoy;
    int first_tb;
    int tb_candidates;
    int first_delta;
    int delta_candidates;
    int passes;
    int hypotheses;
    int tb0;
    int tb1;
    int delta;
    int block;
    int base;
    int last;
    int checks [$];

    $display("case search_two");
    two_words[0] = 32'hDEAD_0001;
    $readmemh(case_path("search_two"), two_words);
    passes = int'(two_words[1][23:16]);
    hypotheses = passes * lanes;
    tb_candidates = int'(two_words[7]);
    delta_candidates = int'(two_words[9]);
    last = 16 + 8192 + tb_candidates * delta_candidates * (9 + hypotheses);
    if (two_words[0] === 32'hDEAD_0001 || last >= TWO_WORDS || two_words[last] !== FRONTEND_END) begin
      fail($sformatf("search_two.hex missing, or not made for %0d lanes", lanes));
      return;
    end
    lead = int'(two_words[3]);
    spacing = int'(two_words[4]);
    decoy = int'(two_words[5]);
    first_tb = int'(two_words[6]);
    first_delta = int'(two_words[8]);

    // the time base restarts, then the program sends marker, snapshot, decoy, marker, snapshot
    adc_mode = ADC_QUIET;
    reg_write(SRCH_CFG, two_words[0]);
    reg_write(SRCH_PASS, two_words[1]);
    reg_write(WIN_BASE, two_words[2]);
    u_dac.allow_repeat = 1'b1;
    reg_write(CTRL, SNAP_RAW | DSP_RESET);
    reg_write(CTRL, SNAP_RAW);
    expect_dac_frame(16'h8000, "DAC word after the DSP reset of search_two");
    add_segment(SEGMENT_ZERO, lead, 0);
    add_segment(SEGMENT_MARKER, 1, 0);
    add_segment(SEGMENT_TWO, 4096, 16);
    add_segment(SEGMENT_RANDOM, decoy - 4097, 0);
    add_segment(SEGMENT_MARKER, 1, 0);
    add_segment(SEGMENT_RANDOM, spacing - decoy - 1, 0);
    add_segment(SEGMENT_MARKER, 1, 0);
    add_segment(SEGMENT_TWO, 4096, 16 + 4096);
    start_program();
    start_command(CMD_SEARCH, start_ns);

    // the decoy must come after the first pass of the first round and before its last
    wait_program(longint'(lead + decoy - 80));
    reg_read(SRCH_PROGRESS, progress);
    if (progress[19:16] != 4'd0 || progress[7:0] < 8'd1) begin
      fail($sformatf("search_two: SRCH_PROGRESS reads %08h before the decoy, expected round 0 after its first pass", progress));
    end
    wait_program(longint'(lead + decoy + 10));
    reg_read(SRCH_PROGRESS, progress);
    if (progress[19:16] != 4'd0 || progress[7:0] >= 8'(passes)) begin
      fail($sformatf("search_two: SRCH_PROGRESS reads %08h after the decoy, expected round 0 still in its passes", progress));
    end
    reg_read(SNAP_TB, value);
    tb0 = int'(value[15:0]);
    wait_program(longint'(lead + spacing - 80));
    reg_read(SRCH_PROGRESS, progress);
    if (progress[19:16] != 4'd1) begin
      fail($sformatf("search_two: SRCH_PROGRESS reads %08h before the second marker, expected round 1", progress));
    end
    wait_search(start_ns, real'(lead + spacing + 4400) * ADC_PERIOD_NS + real'(passes) * 4200.0 * core_period_ns + 50000.0,
                "search_two", ok);
    reg_read(SNAP_TB, value);
    tb1 = int'(value[15:0]);
    delta = (tb1 - tb0) & 16'hFFFF;
    $display("search_two: SNAP_TB %0d then %0d", tb0, tb1);
    if (tb0 < first_tb || tb0 >= first_tb + tb_candidates || delta < first_delta || delta >= first_delta + delta_candidates) begin
      fail($sformatf("search_two: SNAP_TB %0d and %0d lie outside the model's blocks", tb0, tb1));
      return;
    end
    block = (tb0 - first_tb) * delta_candidates + (delta - first_delta);
    base = 16 + 8192 + block * (9 + hypotheses);

    // top 8, status and a sample of the energies
    for (int k = 0; k < 8; k++) begin
      expect_reg(TOP + 16'(k), 32'hFFFF_FFFF, two_words[base + k], $sformatf("search_two TOP%0d", k));
    end
    expect_reg(STATUS, SEARCH_BUSY | SEARCH_DONE | OVERLOAD, SEARCH_DONE | (two_words[base + 8][0] ? OVERLOAD : 32'h0),
               "search_two STATUS after the search");
    checks = '{0, hypotheses - 1};
    for (int k = 0; k < 5; k++) begin
      checks.push_back(int'(two_words[base][11:0]) - 2 + k);
    end
    for (int k = 0; k < 10; k++) begin
      checks.push_back(int'(next_random() % hypotheses));
    end
    foreach (checks[k]) begin
      if (checks[k] >= 0 && checks[k] < hypotheses) begin
        expect_reg(EGY_MEM + 16'(checks[k]), 32'hFFFF_FFFF, two_words[base + 9 + checks[k]],
                   $sformatf("search_two energy of hypothesis %0d", checks[k]));
      end
    end

    // the snapshot is the second one
    checks = '{0, 1, 2047, int'(next_random() % 2048), int'(next_random() % 2048)};
    foreach (checks[k]) begin
      expect_reg(SNAP_MEM + 16'(checks[k]), 32'hFFFF_FFFF,
                 {two_words[16 + 4096 + 2 * checks[k] + 1][15:0], two_words[16 + 4096 + 2 * checks[k]][15:0]},
                 $sformatf("search_two snapshot word %0d", checks[k]));
    end
  endtask

  // capture mode from the 25 MHz test clock
  task automatic switch_mode(input bit test);
    @(posedge ring_clk);
    #(0.4 * ring_period_ns);
    rst_n = 1'b0;
    transmit_queue.delete();
    transmit_tag.delete();
    u_dac.allow_repeat = 1'b1;
    tst_mode = test;
    adc_test_clock = test;
    ring_period_ns = test ? TEST_PERIOD_NS : RING_PERIOD_NS;
    u_dac.core_period_ns = test ? TEST_PERIOD_NS : core_period_ns;
    #(1000.0);
    if (dac_sclk !== 1'b0) begin
      fail("dac_sclk not low at the end of rst_n");
    end
    rst_n = 1'b1;
    reset_release_cycle = ring_cycle;
    if (!test) begin
      expect_dac_frame(16'h8000, "DAC word after leaving test mode");
    end
    ring_step();
    ring_step();
  endtask

  task automatic test_test_mode();
    logic [15:0] addresses [8] = '{SNAP_MEM, SNAP_MEM + 16'd1, SNAP_MEM + 16'd40, SNAP_MEM + 16'd1024, SNAP_MEM + 16'd2047,
                                   EGY_MEM, EGY_MEM + 16'd4, EGY_MEM + 16'd4095};
    logic [31:0] original [8];
    logic [31:0] value;
    real start_ns;
    bit ok;

    watchdog_ns = 3.0e6;
    power_up(1'b0);
    read_lanes();

    // known words in the first snapshot macro, from a raw capture cut short
    adc_mode = ADC_COUNTER;
    adc_counter_after_marker = 15'h1000;
    reg_write(CTRL, SNAP_RAW);
    reg_write(SRCH_PASS, 32'h0001_0000);
    start_command(CMD_SEARCH, start_ns);
    wait_ns(1000.0);
    adc_marker = 1'b1;
    wait_ns(150.0 * ADC_PERIOD_NS);
    reg_write(CMD, CMD_ABORT);
    foreach (addresses[k]) begin
      reg_read(addresses[k], original[k]);
    end
    if (original[0] !== 32'h1001_1000 || original[1] !== 32'h1003_1002 || original[2] !== 32'h1051_1050) begin
      fail($sformatf("snapshot words 0, 1 and 40 read %08h %08h %08h before test mode", original[0], original[1], original[2]));
    end

    // A read in capture mode, with core_clk idle, is forwarded with its header like any frame. The core side of
    // the handshake runs at the ring's rate there, so the data field is not checked.
    switch_mode(1'b1);
    core_hold = 1'b1;
    reg_read(ID, value);
    core_hold = 1'b0;

    // raw capture in test mode, its marker one test-clock cycle long
    reg_write(CTRL, SNAP_RAW);
    reg_write(SRCH_PASS, 32'h0001_0000);
    start_command(CMD_SEARCH, start_ns);
    add_segment(SEGMENT_PATTERN, 200, 0);
    add_segment(SEGMENT_MARKER, 1, 0);
    add_segment(SEGMENT_PATTERN, 4600, 0);
    start_program();
    wait_search(start_ns, (200.0 + 4096.0 + 4200.0) * TEST_PERIOD_NS + 40000.0, "raw capture in test mode", ok);
    if (sts[1:0] !== 2'b01) begin
      fail($sformatf("sts reads %04b after a search in test mode, expected done and not busy", sts));
    end

    // BIST in test mode reaches no macro; its status is not on sts here, so the run is given its full length
    start_command(CMD_BIST, start_ns);
    wait_ns(10400.0 * TEST_PERIOD_NS);

    // the contents are as before
    switch_mode(1'b0);
    foreach (addresses[k]) begin
      expect_reg(addresses[k], 32'hFFFF_FFFF, original[k], $sformatf("memory word %04h after test mode", addresses[k]));
    end
  endtask

  // limits of the timing correction and the code NCO rate
  localparam real CORRECTION_LIMIT = 67108864.0;
  localparam real POSITION_ONE = 1073741824.0;
  localparam int RATE_PAIRS = 2400;

  // the pilot's code index less TB_NOW, as a mean of reads relative to the first; the interpolator
  // moves it by the half chips that it adds to the stream
  task automatic pilot_lead(output real lead);
    logic [31:0] value;
    int first;
    int here;
    lead = 0.0;
    for (int k = 0; k < 8; k++) begin
      reg_read(TB_NOW, value);
      here = int'((pilot_half_chip(read_adc_count) - longint'(value[15:0]) + 65536) % 65536);
      if (k == 0) begin
        first = here;
      end
      lead = lead + real'(((here - first + 98304) % 65536) - 32768);
    end
    lead = real'(first) + lead / 8.0;
  endtask

  // finger 0 half a chip to one side of the pilot with large gains, timing_enable 0, until TIMING_CORR
  // is at its rail; zero input then holds it there, and with timing_enable 1 the interpolator gives
  // 2^30 / (2^30 - c) samples a pair with c at the limit
  task automatic interp_at_rail(input bit positive, input int hypothesis);
    logic [31:0] value;
    logic [31:0] rail;
    logic [31:0] first_tb;
    longint first_adc;
    longint pairs;
    real correction;
    real expected;
    int advance;
    bit held;
    string side;
    rail = positive ? 32'h7FFF_FFFF : 32'h8000_0000;
    correction = positive ? CORRECTION_LIMIT : -CORRECTION_LIMIT;
    side = positive ? "+2^26" : "-2^26";
    adc_mode = ADC_PILOT;
    reg_write(CTRL, 32'h0);
    reg_write(FNG_CFG, 32'h009F_F010);
    reg_write(FNG_HYP, 32'(hypothesis));
    reg_write(FNG_CTRL, 32'h1);
    held = 1'b0;
    for (int attempt = 0; attempt < 80 && !held; attempt++) begin
      wait_ns(10000.0);
      reg_read(TIMING_CORR, value);
      held = value == rail;
    end
    if (!held) begin
      fail($sformatf("finger 0 at hypothesis %0d: TIMING_CORR reads %08h, not %08h", hypothesis, value, rail));
      return;
    end

    // more dumps bring integ to the rail too, so zero input leaves corr there
    wait_ns(150000.0);
    adc_mode = ADC_QUIET;
    wait_ns(40000.0);
    expect_reg(TIMING_CORR, 32'hFFFF_FFFF, rail, $sformatf("TIMING_CORR held by zero input, %s end", side));

    // time base rate
    reg_write(CTRL, TIMING_ENABLE);
    wait_ns(5000.0);
    reg_read(TB_NOW, first_tb);
    first_adc = read_adc_count;
    wait_ns(real'(RATE_PAIRS) * ADC_PERIOD_NS);
    reg_read(TB_NOW, value);
    pairs = read_adc_count - first_adc;
    advance = int'((value[15:0] - first_tb[15:0]) & 16'hFFFF);
    expected = real'(pairs) / 4.0 * POSITION_ONE / (POSITION_ONE - correction);
    $display("interpolator at %s: TB_NOW advanced %0d over %0d ADC pairs, %0.1f expected", side, advance, pairs, expected);
    if (magnitude(real'(advance) - expected) > 2.0) begin
      fail($sformatf("TB_NOW advanced %0d over %0d ADC pairs with TIMING_CORR at %08h, expected %0.1f from c = %s",
                     advance, pairs, rail, expected, side));
    end
    expect_reg(TIMING_CORR, 32'hFFFF_FFFF, rail, $sformatf("TIMING_CORR after the rate run, %s end", side));
    reg_write(CTRL, 32'h0);
  endtask

  // finger 1 half a chip late of the pilot with large gains: FNG_RATE passes -2^30 at the first dump,
  // and the code NCO still starts a half chip every 64/17 to 64/15 samples, so dumps go on
  task automatic code_nco_at_rail(input int hypothesis);
    logic [31:0] value;
    logic [31:0] status;
    longint first_adc;
    longint pairs;
    int first_count;
    int dumps;
    real low;
    real high;
    string pilot;
    reg_write(CTRL, 32'h0);
    adc_mode = ADC_PILOT;
    reg_write(FNG_CFG + 16'd8, 32'h005F_F010);
    reg_write(FNG_HYP + 16'd8, 32'(hypothesis + 1));
    reg_write(FNG_CTRL + 16'd8, 32'h1);

    // reads come closer than dumps, so the first rate read that is not 0 is that of the first dump
    value = 32'h0;
    for (int attempt = 0; attempt < 20 && value == 32'h0; attempt++) begin
      reg_read(FNG_RATE + 16'd8, value);
    end
    reg_read(FNG_STATUS + 16'd8, status);
    $display("finger 1 at hypothesis %0d: FNG_RATE %08h after its first dump, then FNG_STATUS %08h", hypothesis + 1, value, status);
    if (signed_value(value) > -(1 << 30)) begin
      fail($sformatf("finger 1 half a chip late: FNG_RATE %08h after its first dump, expected -2^30 or below", value));
    end
    for (int phase = 0; phase < 2; phase++) begin
      adc_mode = phase == 0 ? ADC_PILOT : ADC_QUIET;
      pilot = phase == 0 ? "on" : "off";
      reg_read(FNG_STATUS + 16'd8, status);
      first_count = int'(status[15:8]);
      first_adc = read_adc_count;
      wait_ns(600000.0);
      reg_read(FNG_STATUS + 16'd8, status);
      reg_read(FNG_RATE + 16'd8, value);
      dumps = int'(status[15:8]) - first_count;
      pairs = read_adc_count - first_adc;
      low = real'(pairs) * 15.0 / 2048.0 - 1.0;
      high = real'(pairs) * 17.0 / 2048.0 + 1.0;
      $display("finger 1 with the pilot %s: %0d dumps over %0d ADC pairs (%0.1f to %0.1f), FNG_RATE %08h",
               pilot, dumps, pairs, low, high, value);
      if (real'(dumps) < low || real'(dumps) > high) begin
        fail($sformatf("finger 1 with the pilot %s made %0d dumps over %0d ADC pairs, expected %0.1f to %0.1f",
                       pilot, dumps, pairs, low, high));
      end
    end
    reg_write(FNG_CTRL + 16'd8, 32'h0);
  endtask

  // the frontend run goes on with these from a reset, since the bench has no room for another run
  task automatic correction_limits();
    logic [15:0] base;
    logic [31:0] value;
    real lead_before;
    real lead_after;
    int h1;
    int shift;
    int passes;
    bit ok;
    watchdog_ns = $realtime + 6.0e6;
    // the frames of the test before leave the forward path first
    wait_ns(8000.0);
    pulse_rst_n(1000.0, 1'b1, 16'h1111);
    wait_ns(3000.0);
    read_lanes();
    pilot_chip0 = 4321;
    pilot_amplitude = 80.0;
    pilot_delay = 2;
    adc_mode = ADC_PILOT;
    wait_ns(30000.0);

    // pilot search
    locate_window(56, base);
    reg_write(WIN_BASE, {16'h0, base});
    passes = (72 + lanes - 1) / lanes;
    pilot_search(32'h0000_7909, passes, "pilot search for the limit runs", ok);
    reg_read(TOP, value);
    h1 = top_hypothesis(value);
    $display("pilot at hypothesis %0d, energy %0d", h1, value[31:16]);
    if (!ok || !value[15] || h1 < 16 || h1 > 57) begin
      fail($sformatf("pilot found at hypothesis %0d (TOP0 %08h), expected a valid entry at 16 to 57", h1, value));
      return;
    end

    // the code NCO of finger 1 past -2^30, then the interpolator at +2^26
    pilot_lead(lead_before);
    code_nco_at_rail(h1);
    interp_at_rail(1'b1, h1 - 1);

    // the positive run moved the stream against the pilot, and WIN_BASE follows it
    pilot_lead(lead_after);
    shift = int'($floor(lead_after - lead_before + 0.5));
    $display("the rate run moved the pilot by %0.2f half chips", lead_after - lead_before);
    reg_write(WIN_BASE, {16'h0, 16'(int'(base) + shift)});
    interp_at_rail(1'b0, h1 + 1);
    reg_write(FNG_CTRL, 32'h0);
  endtask

  // run selection, one process a test to keep each coroutine small; a run can name several tests,
  // separated by commas, each at most once, and each test after the first starts from rst_n
  int selected = -1;
  bit finished = 1'b0;

  initial begin : main
    string test_name;
    string part;
    string names [14] = '{"regs", "ring", "resets", "search_r1", "search_r2", "search_r3", "track", "fll", "bist", "virus",
                          "frontend", "test_mode", "finger_clear", "finger_chips"};
    int chosen;
    int first;
    rst_n = 1'b0;
    ring_di = 1'b0;
    ring_fi = 1'b0;
    adc_d = 8'h00;
    tst_mode = 1'b0;
    tst_se = 1'b0;
    tst_bist = 1'b0;
    tst_si = 4'h0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.477;
    end
    u_dac.core_period_ns = core_period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "regs";
    end
    verbose = $test$plusargs("verbose");
    build_codes();
    $display("run %s, core period %0.3f ns", test_name, core_period_ns);
    test_name = {test_name, ","};
    first = 0;
    for (int position = 0; position < test_name.len(); position++) begin
      if (test_name[position] == ",") begin
        part = test_name.substr(first, position - 1);
        first = position + 1;
        chosen = -1;
        foreach (names[k]) begin
          if (names[k] == part) begin
            chosen = k;
          end
        end
        if (chosen < 0) begin
          fail($sformatf("unknown test %s", part));
          break;
        end
        finished = 1'b0;
        selected = chosen;
        wait (finished);
      end
    end
    wait_ns(8000.0);
    finish_run();
  end

  initial begin
    wait (selected == 0);
    test_regs();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 1);
    test_ring();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 2);
    test_resets();
    finished = 1'b1;
  end

  initial begin
    wait (selected >= 3 && selected <= 5);
    test_search(selected == 3 ? "r1" : selected == 4 ? "r2" : "r3");
    finished = 1'b1;
  end

  initial begin
    wait (selected == 6);
    test_track();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 7);
    test_fll();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 8);
    test_bist();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 9);
    test_virus();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 10);
    test_frontend();
    correction_limits();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 11);
    test_test_mode();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 12);
    test_finger_clear();
    finished = 1'b1;
  end

  initial begin
    wait (selected == 13);
    test_finger_chips();
    finished = 1'b1;
  end

endmodule
