module fll_tb;

  localparam real SAMPLE_RATE = 9.8304e6;
  localparam real DUMP_PERIOD = 64.0 / 1.2288e6;
  localparam real HERTZ_PER_LSB = 0.15;
  localparam real PI = 3.141592653589793;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dsp_clear = 1'b0;
  logic        cfg_fll_enable = 1'b0;
  logic [3:0]  cfg_fll_scale_shift = '0;
  logic [3:0]  cfg_fll_kp_shift = '0;
  logic [3:0]  cfg_fll_ki_shift = '0;
  logic [15:0] cfg_dac_init = 16'h8000;
  logic        dump = 1'b0;
  logic        dump_first = 1'b0;
  logic        locked = 1'b1;
  logic [21:0] dump_value = '0;
  logic [31:0] carrier_corr;
  logic [15:0] dac_word;
  logic        update;

  logic [31:0] words [8192];
  int errors = 0;
  int worst = 0;
  int cycle_checks = 0;

  fll dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dsp_clear           (dsp_clear),
    .cfg_fll_enable      (cfg_fll_enable),
    .cfg_fll_scale_shift (cfg_fll_scale_shift),
    .cfg_fll_kp_shift    (cfg_fll_kp_shift),
    .cfg_fll_ki_shift    (cfg_fll_ki_shift),
    .cfg_dac_init        (cfg_dac_init),
    .dump                (dump),
    .dump_first          (dump_first),
    .locked              (locked),
    .dump_value          (dump_value),
    .carrier_corr        (carrier_corr),
    .dac_word            (dac_word),
    .update              (update)
  );

  always #4 clk = !clk;

  function automatic void check(input string name, input int record, input logic [31:0] actual, input logic [31:0] expected);
    cycle_checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("error: record %0d %s is %08x, expected %08x", record, name, actual, expected);
      end
    end
  endfunction

  // what the outputs must show in each cycle of one dump, from the model; the lock input changes after
  // the edge that ends cycle lock_cycle - 1, as the lock flop does at the DLL's update in cycle 9
  typedef struct {
    bit          check;
    int          record;
    bit          locked_after;
    int          lock_cycle;
    logic [31:0] carrier_before;
    logic [31:0] carrier_written;
    logic [31:0] carrier_after;
    bit          update;
    logic [15:0] dac_before;
    logic [15:0] dac_after;
  } expected_t;

  // one dump of finger 0 (early, late, then prompt, one a cycle) in cycle 0, then cycles 1 to 12
  task automatic send(input logic [21:0] value_i, input logic [21:0] value_q, input logic first, input expected_t expected,
                      output logic updated);
    int cycle;
    logic [31:0] carrier_expected;
    dump = 1'b1;
    dump_first = first;
    cycle = 0;
    updated = 1'b0;
    for (int index = 0; index < 6; index++) begin
      dump_value = (index == 4) ? value_i : (index == 5) ? value_q : 22'($urandom);
      @(negedge clk);
      dump = 1'b0;
      dump_first = 1'b0;
      cycle++;
      if (index < 5) begin
        observe(cycle, expected, updated);
      end
    end
    dump_value = 'x;
    while (cycle <= 12) begin
      observe(cycle, expected, updated);
      @(negedge clk);
      cycle++;
    end
  endtask

  task automatic observe(input int cycle, input expected_t expected, inout logic updated);
    logic [31:0] carrier_expected;
    if (update && !updated) begin
      updated = 1'b1;
      worst = (cycle > worst) ? cycle : worst;
      if (cycle > 9) begin
        errors++;
        $display("error: carrier word written %0d cycles after the dump", cycle);
      end
    end
    if (expected.check) begin
      if (cycle >= expected.lock_cycle + 1 && !expected.locked_after) begin
        carrier_expected = '0;
      end else if (cycle <= 8) begin
        carrier_expected = expected.carrier_before;
      end else if (cycle == 9) begin
        carrier_expected = expected.carrier_written;
      end else begin
        carrier_expected = expected.carrier_after;
      end
      check($sformatf("carrier_corr in cycle %0d", cycle), expected.record, carrier_corr, carrier_expected);
      check($sformatf("dac_word in cycle %0d", cycle), expected.record, {16'd0, dac_word},
            {16'd0, (cycle >= 11) ? expected.dac_after : expected.dac_before});
      check($sformatf("update in cycle %0d", cycle), expected.record, {31'd0, update}, {31'd0, cycle == 9 && expected.update});
    end
    if (cycle == expected.lock_cycle) begin
      locked = expected.locked_after;
    end
  endtask

  // DSP reset at its minimum length of two cycles
  task automatic pulse_clear(input int record);
    dsp_clear = 1'b1;
    repeat (2) begin
      @(negedge clk);
      check("dac_word during the DSP reset", record, {16'd0, dac_word}, {16'd0, cfg_dac_init});
      check("carrier_corr during the DSP reset", record, carrier_corr, 32'd0);
    end
    dsp_clear = 1'b0;
    @(negedge clk);
  endtask

  // closed loop: an oscillator that a larger word slows, and a rotating prompt
  real phase = 0.0;
  real frequency = 0.0;

  task automatic track(input real offset, input int dumps, output real residual, output int word_move);
    logic updated;
    int start_word;
    expected_t loose;
    loose.check = 1'b0;
    loose.lock_cycle = 9;
    loose.locked_after = 1'b1;
    start_word = dac_word;
    locked = 1'b1;
    for (int index = 0; index < dumps; index++) begin
      frequency = offset - HERTZ_PER_LSB * (real'(dac_word) - 32768.0)
                  - real'(signed'(carrier_corr)) * SAMPLE_RATE / 4294967296.0;
      phase = phase + 2.0 * PI * frequency * DUMP_PERIOD;
      send(22'($rtoi(131072.0 * $cos(phase))), 22'($rtoi(131072.0 * $sin(phase))), index == 0, loose, updated);
      if (index > 0 && !updated) begin
        errors++;
        $display("error: dump %0d did not update the loop", index);
      end
    end
    residual = frequency;
    word_move = int'(dac_word) - start_word;
  endtask

  // pilot lost: full-scale noise with finger 0 unlocked, so the word and the carrier word must not move
  task automatic hold(input int dumps, input logic [15:0] held);
    logic updated;
    expected_t still;
    still.check = 1'b1;
    still.record = -1;
    still.lock_cycle = 9;
    still.locked_after = 1'b0;
    still.carrier_before = '0;
    still.carrier_written = '0;
    still.carrier_after = '0;
    still.update = 1'b0;
    still.dac_before = held;
    still.dac_after = held;
    locked = 1'b0;
    for (int index = 0; index < dumps; index++) begin
      send(22'($urandom), 22'($urandom), 1'b0, still, updated);
    end
  endtask

  initial begin
    int fll_records;
    int dll_records;
    real residual;
    int word_move;
    real share;
    logic [31:0] carrier_now;
    logic [15:0] dac_now;
    int in_flight;
    logic [15:0] held;

    $readmemh("tests/cases/loops.hex", words);
    dll_records = words[0];
    fll_records = words[1];
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // model records, prompts given unscaled with a shift of 0, every output checked in every cycle
    carrier_now = '0;
    dac_now = dac_word;
    in_flight = 0;
    for (int record = 0; record < fll_records; record++) begin
      int base;
      logic [31:0] control;
      logic [31:0] carrier_before;
      logic updated;
      expected_t expected;
      base = 2 + 12 * dll_records + 8 * record;
      control = words[base];
      cfg_dac_init = words[base + 2][15:0];
      if (control[31]) begin
        pulse_clear(record);
        carrier_now = '0;
        dac_now = cfg_dac_init;
      end

      // fll_enable and the lock state at the strobe are set here; a fall of either clears the carrier
      // word at the next edge
      check("carrier_corr before the dump", record, carrier_corr, carrier_now);
      cfg_fll_enable = control[28];
      cfg_fll_ki_shift = control[11:8];
      cfg_fll_kp_shift = control[7:4];
      locked = control[27];
      carrier_before = (control[28] && control[27]) ? carrier_now : 32'd0;
      expected.dac_before = dac_now;
      @(negedge clk);
      check("carrier_corr one edge after the lock or enable is set", record, carrier_corr, carrier_before);

      expected.check = 1'b1;
      expected.record = record;
      expected.locked_after = control[26];
      expected.lock_cycle = 9;
      expected.carrier_before = carrier_before;
      expected.carrier_written = words[base + 5];
      expected.carrier_after = words[base + 6];
      expected.update = words[base + 3][0];
      expected.dac_after = words[base + 7][31:16];

      // every other lock lost at an acting dump falls in cycle 5 instead, as a disable of finger 0 while
      // the dump is in flight: the carrier word is then never written, but dac_acc takes the sum that
      // the strobe decided
      if (control[27:26] == 2'b10 && words[base + 3][0]) begin
        in_flight++;
        if (in_flight % 2 == 0) begin
          expected.lock_cycle = 5;
          expected.carrier_written = '0;
          expected.update = 1'b0;
        end
      end
      send(22'(signed'(words[base + 1][15:0])), 22'(signed'(words[base + 1][31:16])), control[30], expected, updated);
      check("update", record, {31'd0, updated}, {31'd0, expected.update});
      carrier_now = words[base + 6];
      dac_now = words[base + 7][31:16];
    end
    $display("%0d model records checked, %0d outputs compared cycle by cycle, %0d losses at a dump in flight",
             fll_records, cycle_checks, in_flight / 2);

    // reset defaults, then a carrier 400 Hz high
    cfg_fll_scale_shift = 4'd9;
    cfg_fll_kp_shift = 4'd2;
    cfg_fll_ki_shift = 4'd8;
    cfg_dac_init = 16'h8000;
    cfg_fll_enable = 1'b1;
    locked = 1'b1;
    pulse_clear(-1);
    track(400.0, 600, residual, word_move);
    share = real'(signed'(carrier_corr)) * SAMPLE_RATE / 4294967296.0;
    $display("offset +400 Hz: dac word %04x (moved %0d), residual %0.2f Hz, carrier word share %0.2f Hz",
             dac_word, word_move, residual, share);
    if (word_move < 2000 || residual > 5.0 || residual < -5.0 || share > 5.0 || share < -5.0) begin
      errors++;
      $display("error: loop did not settle on a high carrier");
    end

    // pilot lost for 100 dumps: the settled word holds, then the loop settles again from it
    held = dac_word;
    hold(100, held);
    track(400.0, 100, residual, word_move);
    $display("after 100 dumps of holdover: dac word %04x held, %04x after relock, residual %0.2f Hz", held, dac_word,
             residual);
    if (residual > 5.0 || residual < -5.0 || word_move > 20 || word_move < -20) begin
      errors++;
      $display("error: loop did not resume from the held word");
    end

    // and 400 Hz low, after a DSP reset
    pulse_clear(-1);
    track(-400.0, 600, residual, word_move);
    share = real'(signed'(carrier_corr)) * SAMPLE_RATE / 4294967296.0;
    $display("offset -400 Hz: dac word %04x (moved %0d), residual %0.2f Hz, carrier word share %0.2f Hz",
             dac_word, word_move, residual, share);
    if (word_move > -2000 || residual > 5.0 || residual < -5.0 || share > 5.0 || share < -5.0) begin
      errors++;
      $display("error: loop did not settle on a low carrier");
    end

    $display("dump to carrier word at most %0d cycles", worst);
    if (errors == 0 && fll_records > 300 && in_flight >= 4) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
