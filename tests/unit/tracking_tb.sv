module tracking_tb;

  // pilot at the ADC: half-chip index (1 + DRIFT) p / 4 at pair p, carrier OFFSET + CARRIER above
  // zero; the NCO base takes OFFSET and the loop the rest
  localparam real         DRIFT = 5.0e-5;
  localparam real         OFFSET = 2000.0;
  localparam logic [31:0] NCO_BASE = 32'd873813;
  localparam real         CARRIER = 300.0;
  localparam real         HERTZ_PER_LSB = 0.5;
  localparam real         AMPLITUDE = 64.0;
  localparam real         SAMPLE_RATE = 9.8304e6;
  localparam real         PI = 3.141592653589793;
  localparam int          HYPOTHESIS = 100;
  localparam logic [15:0] POLY_I = 16'ha3a1;
  localparam logic [15:0] POLY_Q = 16'h9c79;
  localparam logic [14:0] MASK_I = 15'h5c95;
  localparam logic [14:0] MASK_Q = 15'h5d79;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic [7:0]  adc_d = '0;
  logic        dsp_clear = 1'b0;
  logic        cfg_enable = 1'b0;
  logic        cfg_fll_enable = 1'b0;
  logic        cfg_timing_enable = 1'b0;
  logic [15:0] win_base = '0;
  logic        raw_valid;
  logic [7:0]  raw_i;
  logic [7:0]  raw_q;
  logic        derot_valid;
  logic [9:0]  derot_i;
  logic [9:0]  derot_q;
  logic        interp_valid;
  logic [9:0]  interp_i;
  logic [9:0]  interp_q;
  logic [1:0]  decim_phase;
  logic        decim_valid;
  logic [7:0]  decim_i;
  logic [7:0]  decim_q;
  logic [15:0] tb_count;
  logic [31:0] carrier_corr;
  logic [31:0] timing_corr;
  logic [15:0] dac_word;
  logic        fll_update;
  logic        locked;
  logic [7:0]  dumps_since;
  logic [9:0]  prompt_i;
  logic [9:0]  prompt_q;
  logic        dump;
  logic        dump_first;
  logic [21:0] dump_value;
  logic        dac_sclk;
  logic        dac_sdo;
  logic        dac_csn;
  logic        dac_busy;

  bit      code_i [32768];
  bit      code_q [32768];
  int      errors = 0;
  int      dumps = 0;
  longint  pair = 0;
  longint  first_pair = -1;
  real     carrier_phase = 0.0;
  real     received = CARRIER;

  adc_if u_adc_if (
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_d      (adc_d),
    .clk        (clk),
    .rst_n      (rst_n),
    .fifo_clear (1'b0),
    .raw_valid  (raw_valid),
    .raw_i      (raw_i),
    .raw_q      (raw_q)
  );

  fe_derot u_derot (
    .clk          (clk),
    .rst_n        (rst_n),
    .dsp_clear    (dsp_clear),
    .cfg_nco_base (NCO_BASE),
    .carrier_corr (carrier_corr),
    .raw_valid    (raw_valid),
    .raw_i        (raw_i),
    .raw_q        (raw_q),
    .derot_valid  (derot_valid),
    .derot_i      (derot_i),
    .derot_q      (derot_q)
  );

  fe_interp u_interp (
    .clk               (clk),
    .rst_n             (rst_n),
    .tst_mode          (1'b0),
    .dsp_clear         (dsp_clear),
    .cfg_timing_enable (cfg_timing_enable),
    .timing_corr       (timing_corr),
    .derot_valid       (derot_valid),
    .derot_i           (derot_i),
    .derot_q           (derot_q),
    .interp_valid      (interp_valid),
    .interp_i          (interp_i),
    .interp_q          (interp_q)
  );

  fe_decim u_decim (
    .clk          (clk),
    .rst_n        (rst_n),
    .dsp_clear    (dsp_clear),
    .interp_valid (interp_valid),
    .interp_i     (interp_i),
    .interp_q     (interp_q),
    .decim_phase  (decim_phase),
    .decim_valid  (decim_valid),
    .decim_i      (decim_i),
    .decim_q      (decim_q)
  );

  timebase u_timebase (
    .clk         (clk),
    .rst_n       (rst_n),
    .dsp_clear   (dsp_clear),
    .decim_valid (decim_valid),
    .tb_count    (tb_count)
  );

  finger u_finger0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .tst_se          (1'b0),
    .dsp_clear       (dsp_clear),
    .steers_interp   (1'b1),
    .cfg_enable      (cfg_enable),
    .cfg_hyp_write   (1'b0),
    .cfg_hyp         (12'(HYPOTHESIS)),
    .cfg_chips       (9'd64),
    .cfg_kp_shift    (4'd5),
    .cfg_ki_shift    (4'd1),
    .cfg_scale_shift (4'd9),
    .win_base        (win_base),
    .tb_count        (tb_count),
    .interp_valid    (interp_valid),
    .interp_i        (interp_i),
    .interp_q        (interp_q),
    .decim_phase     (decim_phase),
    .locked          (locked),
    .dumps_since     (dumps_since),
    .rate            (timing_corr),
    .prompt_i        (prompt_i),
    .prompt_q        (prompt_q),
    .dump            (dump),
    .dump_first      (dump_first),
    .dump_value      (dump_value)
  );

  fll u_fll (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dsp_clear           (dsp_clear),
    .cfg_fll_enable      (cfg_fll_enable),
    .cfg_fll_scale_shift (4'd9),
    .cfg_fll_kp_shift    (4'd2),
    .cfg_fll_ki_shift    (4'd8),
    .cfg_dac_init        (16'h8000),
    .dump                (dump),
    .dump_first          (dump_first),
    .locked              (locked),
    .dump_value          (dump_value),
    .carrier_corr        (carrier_corr),
    .dac_word            (dac_word),
    .update              (fll_update)
  );

  dac_if u_dac_if (
    .clk        (clk),
    .rst_n      (rst_n),
    .dac_resend (1'b0),
    .dac_word   (dac_word),
    .dac_sclk   (dac_sclk),
    .dac_sdo    (dac_sdo),
    .dac_csn    (dac_csn),
    .dac_busy   (dac_busy)
  );

  always #4.2385ns clk = !clk;
  always #50.8625ns adc_clk = !adc_clk;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error at %0t: %s", $time, text);
    end
  endfunction

  task automatic make_codes();
    logic [15:0] state_i;
    logic [15:0] state_q;
    state_i = 16'd1;
    state_q = 16'd1;
    for (int chip = 0; chip < 32767; chip++) begin
      code_i[chip] = ^(state_i[14:0] & MASK_I);
      code_q[chip] = ^(state_q[14:0] & MASK_Q);
      state_i = {state_i[14:0], 1'b0};
      state_q = {state_q[14:0], 1'b0};
      if (state_i[15]) begin
        state_i = state_i ^ POLY_I;
      end
      if (state_q[15]) begin
        state_q = state_q ^ POLY_Q;
      end
    end
    code_i[32767] = 1'b0;
    code_q[32767] = 1'b0;
  endtask

  function automatic real sign(input bit value);
    return value ? -1.0 : 1.0;
  endfunction

  // chips as +1 or -1 with a ramp one sample wide at each chip boundary
  function automatic real level(input bit quadrature, input real chips);
    int  chip;
    real fraction;
    real here;
    real other;
    chip = $rtoi($floor(chips));
    fraction = chips - $floor(chips);
    if (quadrature) begin
      here = sign(code_q[chip & 32767]);
      other = sign(code_q[(fraction < 0.5 ? chip - 1 : chip + 1) & 32767]);
    end else begin
      here = sign(code_i[chip & 32767]);
      other = sign(code_i[(fraction < 0.5 ? chip - 1 : chip + 1) & 32767]);
    end
    if (fraction < 0.0625) begin
      return (0.5 + 8.0 * fraction) * here + (0.5 - 8.0 * fraction) * other;
    end else if (fraction > 0.9375) begin
      return (0.5 + 8.0 * (1.0 - fraction)) * here + (0.5 - 8.0 * (1.0 - fraction)) * other;
    end
    return here;
  endfunction

  // ADC pairs: i after the rising edge, q after the falling edge
  initial begin
    real chips;
    real level_i;
    real level_q;
    real value_i;
    real value_q;
    forever begin
      @(posedge adc_clk);
      chips = (1.0 + DRIFT) * real'(pair) / 8.0;
      level_i = AMPLITUDE * level(1'b0, chips);
      level_q = AMPLITUDE * level(1'b1, chips);
      received = CARRIER - HERTZ_PER_LSB * (real'(dac_word) - 32768.0);
      carrier_phase = carrier_phase + 2.0 * PI * (OFFSET + received) / SAMPLE_RATE;
      value_i = level_i * $cos(carrier_phase) - level_q * $sin(carrier_phase);
      value_q = level_i * $sin(carrier_phase) + level_q * $cos(carrier_phase);
      #10ns;
      adc_d = 8'($rtoi(value_i));
      @(negedge adc_clk);
      #10ns;
      adc_d = 8'($rtoi(value_q));
      pair++;
    end
  end

  // derotation against the quarter-wave table and the carrier phase, sample by sample
  logic [31:0] model_phase = '0;
  int          derot_checked = 0;
  int          expected_i [$];
  int          expected_q [$];

  function automatic int table_sine(input logic [9:0] index);
    return $rtoi($floor(511.0 * $sin(2.0 * PI * (real'(index) + 0.5) / 1024.0) + 0.5));
  endfunction

  always @(posedge clk) begin
    if (raw_valid) begin
      automatic int sine = table_sine(model_phase[31:22]);
      automatic int cosine = table_sine(model_phase[31:22] + 10'd256);
      automatic int sample_i = signed'(raw_i);
      automatic int sample_q = signed'(raw_q);
      expected_i.push_back((sample_i * cosine + sample_q * sine + 128) >>> 8);
      expected_q.push_back((sample_q * cosine - sample_i * sine + 128) >>> 8);
      model_phase = model_phase + NCO_BASE;
      @(posedge clk);
      model_phase = model_phase + carrier_corr;
    end
  end

  always @(posedge clk) begin
    if (derot_valid) begin
      if (expected_i.size() == 0) begin
        fail("derotated sample without an input");
      end else begin
        automatic int want_i = expected_i.pop_front();
        automatic int want_q = expected_q.pop_front();
        if (signed'(derot_i) != want_i || signed'(derot_q) != want_q) begin
          fail($sformatf("derotated %0d %0d, expected %0d %0d", signed'(derot_i), signed'(derot_q), want_i, want_q));
        end
        derot_checked++;
      end
    end
  end

  // a pair reaches raw_valid two ADC cycles after its rising edge
  always @(posedge clk) begin
    if (raw_valid && first_pair < 0) begin
      first_pair = pair - 2;
    end
    if (dump) begin
      dumps++;
      if ($test$plusargs("trace")) begin
        $display("dump %0d: locked %0d prompt %0d %0d timing_corr %0d carrier_corr %0d dac %04x received %0.1f Hz",
                 dumps, locked, signed'(prompt_i), signed'(prompt_q), signed'(timing_corr), signed'(carrier_corr),
                 dac_word, received);
      end
    end
  end

  task automatic wait_dumps(input int count);
    int target;
    target = dumps + count;
    while (dumps < target) begin
      @(negedge clk);
    end
    repeat (12) @(negedge clk);
  endtask

  // decimated samples against the code at tb_count + WIN_BASE + h
  task automatic decimated_energy(input int hypothesis, output real energy);
    real sum_i;
    real sum_q;
    int  index;
    real code_value_i;
    real code_value_q;
    sum_i = 0.0;
    sum_q = 0.0;
    for (int count = 0; count < 512; count++) begin
      @(posedge clk);
      while (!decim_valid) begin
        @(posedge clk);
      end
      index = (int'(tb_count) + int'(win_base) + hypothesis) & 65535;
      code_value_i = sign(code_i[index >> 1]);
      code_value_q = sign(code_q[index >> 1]);
      sum_i += real'(signed'(decim_i)) * code_value_i + real'(signed'(decim_q)) * code_value_q;
      sum_q += real'(signed'(decim_q)) * code_value_i - real'(signed'(decim_i)) * code_value_q;
    end
    energy = sum_i * sum_i + sum_q * sum_q;
  endtask

  initial begin
    real share;
    real mean;
    real energies [5];
    int  start_word;
    make_codes();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(posedge adc_clk);
    adc_rst_n = 1'b1;
    while (first_pair < 0) begin
      @(negedge clk);
    end

    // interp sample k carries pair first_pair + k - 2, and its half chip k / 4 is counted as k / 4 + 1
    win_base = 16'($rtoi($floor(real'(first_pair - 2) / 4.0 + 0.5)) - 1 - HYPOTHESIS);
    $display("first pair %0d, window base %0d", first_pair, win_base);
    repeat (100) @(negedge clk);
    cfg_enable = 1'b1;
    cfg_timing_enable = 1'b1;
    cfg_fll_enable = 1'b1;
    start_word = dac_word;

    wait_dumps(8);
    if (!locked) begin
      fail("finger 0 not locked after 8 dumps");
    end

    // decimated stream peaks at the finger's hypothesis
    for (int offset = -2; offset <= 2; offset++) begin
      decimated_energy(HYPOTHESIS + offset, energies[offset + 2]);
    end
    $display("decimated energy at hypothesis - 2 to + 2: %0.3g %0.3g %0.3g %0.3g %0.3g",
             energies[0], energies[1], energies[2], energies[3], energies[4]);
    if (energies[2] < 2.0 * energies[0] || energies[2] < 2.0 * energies[4] || energies[2] < energies[1]
        || energies[2] < energies[3]) begin
      fail("decimated stream does not peak at the finger's hypothesis");
    end

    // loops settle: timing on the code drift, oscillator on the carrier
    wait_dumps(72);
    mean = 0.0;
    for (int index = 0; index < 24; index++) begin
      wait_dumps(1);
      mean += real'(signed'(timing_corr)) / 24.0;
      if (!locked) begin
        fail("finger 0 lost lock");
      end
    end
    share = real'(signed'(carrier_corr)) * SAMPLE_RATE / 4294967296.0;
    $display("after %0d dumps: timing_corr %0.0f for a drift of %0.0f, dac word %04x, received %0.1f Hz, carrier word share %0.1f Hz",
             dumps, mean, DRIFT * 1073741824.0, dac_word, received, share);
    if (mean < 0.6 * DRIFT * 1073741824.0 || mean > 1.4 * DRIFT * 1073741824.0) begin
      fail("timing correction did not settle on the drift");
    end
    if (int'(dac_word) - start_word < 300 || received > 0.2 * CARRIER || received < -0.2 * CARRIER) begin
      fail("oscillator did not take the carrier offset");
    end

    $display("%0d derotated samples checked", derot_checked);
    if (errors == 0 && derot_checked > 60000) begin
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
