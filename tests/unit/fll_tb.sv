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
  logic [21:0] dump_value = '0;
  logic [31:0] carrier_corr;
  logic [15:0] dac_word;
  logic        update;

  logic [31:0] words [8192];
  int errors = 0;
  int worst = 0;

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
    .dump_value          (dump_value),
    .carrier_corr        (carrier_corr),
    .dac_word            (dac_word),
    .update              (update)
  );

  always #4 clk = !clk;

  function automatic void check(input string name, input int record, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("error: record %0d %s is %08x, expected %08x", record, name, actual, expected);
      end
    end
  endfunction

  // one dump of finger 0 (early, late, then prompt, one a cycle), then wait for the loop
  task automatic send(input logic [21:0] value_i, input logic [21:0] value_q, input logic first, output logic updated);
    int latency;
    dump = 1'b1;
    dump_first = first;
    latency = 0;
    updated = 1'b0;
    for (int index = 0; index < 6; index++) begin
      dump_value = (index == 4) ? value_i : (index == 5) ? value_q : 22'($urandom);
      @(negedge clk);
      dump = 1'b0;
      dump_first = 1'b0;
      latency++;
    end
    dump_value = 'x;
    while (latency < 12) begin
      if (update && !updated) begin
        updated = 1'b1;
        worst = (latency > worst) ? latency : worst;
        if (latency > 9) begin
          errors++;
          $display("error: carrier word written %0d cycles after the dump", latency);
        end
      end
      @(negedge clk);
      latency++;
    end
  endtask

  task automatic pulse_clear();
    dsp_clear = 1'b1;
    repeat (2) @(negedge clk);
    dsp_clear = 1'b0;
    @(negedge clk);
  endtask

  // closed loop: an oscillator that a larger word slows, and a rotating prompt
  task automatic track(input real offset, input int dumps, output real residual, output int word_move);
    real phase;
    real frequency;
    logic updated;
    int start_word;
    phase = 0.0;
    start_word = dac_word;
    frequency = offset;
    for (int index = 0; index < dumps; index++) begin
      frequency = offset - HERTZ_PER_LSB * (real'(dac_word) - 32768.0)
                  - real'(signed'(carrier_corr)) * SAMPLE_RATE / 4294967296.0;
      phase = phase + 2.0 * PI * frequency * DUMP_PERIOD;
      send(22'($rtoi(131072.0 * $cos(phase))), 22'($rtoi(131072.0 * $sin(phase))), index == 0, updated);
      if (index > 0 && !updated) begin
        errors++;
        $display("error: dump %0d did not update the loop", index);
      end
    end
    residual = frequency;
    word_move = int'(dac_word) - start_word;
  endtask

  initial begin
    int fll_records;
    int dll_records;
    real residual;
    int word_move;
    real share;

    $readmemh("tests/cases/loops.hex", words);
    dll_records = words[0];
    fll_records = words[1];
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // model records, prompts given unscaled with a shift of 0
    for (int record = 0; record < fll_records; record++) begin
      int base;
      logic updated;
      base = 2 + 12 * dll_records + 8 * record;
      cfg_dac_init = words[base + 2][15:0];
      if (words[base][31]) begin
        pulse_clear();
      end
      cfg_fll_enable = words[base][28];
      cfg_fll_ki_shift = words[base][11:8];
      cfg_fll_kp_shift = words[base][7:4];
      @(negedge clk);
      send(22'(signed'(words[base + 1][15:0])), 22'(signed'(words[base + 1][31:16])), words[base][30], updated);
      check("update", record, {31'd0, updated}, words[base + 3]);
      check("carrier_corr", record, carrier_corr, words[base + 5]);
      check("dac_word", record, {16'd0, dac_word}, words[base + 7]);
    end
    $display("%0d model records checked", fll_records);

    // reset defaults, then a carrier 400 Hz high
    cfg_fll_scale_shift = 4'd9;
    cfg_fll_kp_shift = 4'd2;
    cfg_fll_ki_shift = 4'd8;
    cfg_dac_init = 16'h8000;
    cfg_fll_enable = 1'b1;
    pulse_clear();
    track(400.0, 600, residual, word_move);
    share = real'(signed'(carrier_corr)) * SAMPLE_RATE / 4294967296.0;
    $display("offset +400 Hz: dac word %04x (moved %0d), residual %0.2f Hz, carrier word share %0.2f Hz",
             dac_word, word_move, residual, share);
    if (word_move < 2000 || residual > 5.0 || residual < -5.0 || share > 5.0 || share < -5.0) begin
      errors++;
      $display("error: loop did not settle on a high carrier");
    end

    // and 400 Hz low, after a DSP reset
    pulse_clear();
    track(-400.0, 600, residual, word_move);
    share = real'(signed'(carrier_corr)) * SAMPLE_RATE / 4294967296.0;
    $display("offset -400 Hz: dac word %04x (moved %0d), residual %0.2f Hz, carrier word share %0.2f Hz",
             dac_word, word_move, residual, share);
    if (word_move > -2000 || residual > 5.0 || residual < -5.0 || share > 5.0 || share < -5.0) begin
      errors++;
      $display("error: loop did not settle on a low carrier");
    end

    $display("dump to carrier word at most %0d cycles", worst);
    if (errors == 0 && fll_records > 200) begin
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
