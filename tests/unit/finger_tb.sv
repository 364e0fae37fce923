module finger_tb;

  // pilot: half-chip index at interp sample k is (1 + DRIFT) k / 4 + 1 + WIN_BASE + HYPOTHESIS + OFFSET
  localparam int        SPACING = 12;
  localparam int        WIN_BASE = 16'h7ff0;
  localparam int        HYPOTHESIS = 1234;
  localparam real       OFFSET = 0.4;
  localparam real       DRIFT = 2.0e-4;
  localparam real       AMPLITUDE = 128.0;
  localparam logic [15:0] POLY_I = 16'ha3a1;
  localparam logic [15:0] POLY_Q = 16'h9c79;
  localparam logic [14:0] MASK_I = 15'h5c95;
  localparam logic [14:0] MASK_Q = 15'h5d79;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dsp_clear = 1'b0;
  logic        cfg_enable = 1'b0;
  logic        cfg_hyp_write = 1'b0;
  logic [11:0] cfg_hyp = '0;
  logic [8:0]  cfg_chips = 9'd64;
  logic [3:0]  cfg_kp_shift = 4'd5;
  logic [3:0]  cfg_ki_shift = 4'd1;
  logic [3:0]  cfg_scale_shift = 4'd9;
  logic        interp_valid = 1'b0;
  logic [9:0]  interp_i = '0;
  logic [9:0]  interp_q = '0;
  logic [1:0]  decim_phase;
  logic        decim_valid;
  logic [7:0]  decim_i;
  logic [7:0]  decim_q;
  logic [15:0] tb_count;
  logic        locked;
  logic [7:0]  dumps_since;
  logic [31:0] rate;
  logic [9:0]  prompt_i;
  logic [9:0]  prompt_q;
  logic        dump;
  logic        dump_first;
  logic [21:0] dump_value;

  bit   code_i [32768];
  bit   code_q [32768];
  int   errors = 0;
  int   dumps = 0;
  int   worst = 0;
  longint sample = 0;
  longint dump_sample = 0;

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

  finger dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tst_se          (1'b0),
    .dsp_clear       (dsp_clear),
    .steers_interp   (1'b0),
    .cfg_enable      (cfg_enable),
    .cfg_hyp_write   (cfg_hyp_write),
    .cfg_hyp         (cfg_hyp),
    .cfg_chips       (cfg_chips),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .cfg_scale_shift (cfg_scale_shift),
    .win_base        (16'(WIN_BASE)),
    .tb_count        (tb_count),
    .interp_valid    (interp_valid),
    .interp_i        (interp_i),
    .interp_q        (interp_q),
    .decim_phase     (decim_phase),
    .locked          (locked),
    .dumps_since     (dumps_since),
    .rate            (rate),
    .prompt_i        (prompt_i),
    .prompt_q        (prompt_q),
    .dump            (dump),
    .dump_first      (dump_first),
    .dump_value      (dump_value)
  );

  always #4 clk = !clk;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error at %0t: %s", $time, text);
    end
  endfunction

  // both short codes from x^m mod P(x), chip 32767 the inserted zero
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

  // chips as +1 or -1 with a ramp one sample wide at each chip boundary
  function automatic real level(input bit quadrature, input real chips);
    int  chip;
    real fraction;
    real here;
    real other;
    chip = $rtoi($floor(chips));
    fraction = chips - $floor(chips);
    if (quadrature) begin
      here = code_q[chip & 32767] ? -1.0 : 1.0;
      other = code_q[(fraction < 0.5 ? chip - 1 : chip + 1) & 32767] ? -1.0 : 1.0;
    end else begin
      here = code_i[chip & 32767] ? -1.0 : 1.0;
      other = code_i[(fraction < 0.5 ? chip - 1 : chip + 1) & 32767] ? -1.0 : 1.0;
    end
    if (fraction < 0.0625) begin
      return (0.5 + 8.0 * fraction) * here + (0.5 - 8.0 * fraction) * other;
    end else if (fraction > 0.9375) begin
      return (0.5 + 8.0 * (1.0 - fraction)) * here + (0.5 - 8.0 * (1.0 - fraction)) * other;
    end
    return here;
  endfunction

  // eight-per-chip stream, one sample every SPACING cycles
  initial begin
    real half_chips;
    @(posedge rst_n);
    forever begin
      repeat (SPACING - 1) @(negedge clk);
      half_chips = (1.0 + DRIFT) * real'(sample) / 4.0 + 1.0 + real'(WIN_BASE) + real'(HYPOTHESIS) + OFFSET;
      interp_i = 10'($rtoi(AMPLITUDE * level(1'b0, half_chips / 2.0)));
      interp_q = 10'($rtoi(AMPLITUDE * level(1'b1, half_chips / 2.0)));
      interp_valid = 1'b1;
      sample++;
      @(negedge clk);
      interp_valid = 1'b0;
    end
  end

  // decimation against the taps 1 3 5 7 7 5 3 1, rounded and saturated
  int history_i [8];
  int history_q [8];
  int decim_expected_i [$];
  int decim_expected_q [$];
  int decim_checked = 0;

  function automatic int narrow(input int total);
    automatic int value = (total + 64) >>> 7;
    return (value > 127) ? 127 : (value < -128) ? -128 : value;
  endfunction

  always @(posedge clk) begin
    if (interp_valid) begin
      automatic int taps [8] = '{1, 3, 5, 7, 7, 5, 3, 1};
      automatic int total_i = 0;
      automatic int total_q = 0;
      for (int index = 7; index > 0; index--) begin
        history_i[index] = history_i[index - 1];
        history_q[index] = history_q[index - 1];
      end
      history_i[0] = signed'(interp_i);
      history_q[0] = signed'(interp_q);
      if ((sample - 1) % 4 == 1) begin
        for (int index = 0; index < 8; index++) begin
          total_i += taps[index] * history_i[index];
          total_q += taps[index] * history_q[index];
        end
        decim_expected_i.push_back(narrow(total_i));
        decim_expected_q.push_back(narrow(total_q));
      end
    end
    if (decim_valid) begin
      if (decim_expected_i.size() == 0) begin
        fail("decimated sample out of phase");
      end else begin
        automatic int want_i = decim_expected_i.pop_front();
        automatic int want_q = decim_expected_q.pop_front();
        if (signed'(decim_i) != want_i || signed'(decim_q) != want_q) begin
          fail($sformatf("decimated %0d %0d, expected %0d %0d", signed'(decim_i), signed'(decim_q), want_i, want_q));
        end
        decim_checked++;
      end
    end
  end

  // dump to the new rate, where the rate changes
  always @(posedge clk) begin
    if (dump) begin
      dumps++;
      dump_sample = sample;
      if ($test$plusargs("trace")) begin
        $display("dump %0d: rate %0d locked %0d prompt %0d %0d", dumps, signed'(rate), locked, signed'(prompt_i), signed'(prompt_q));
      end
      fork
        begin
          automatic int latency = 0;
          automatic logic [31:0] start = rate;
          while (rate == start && latency < 12) begin
            @(posedge clk);
            latency++;
          end
          if (latency < 12) begin
            worst = (latency > worst) ? latency : worst;
            if (latency > 9) begin
              fail($sformatf("rate written %0d cycles after the dump", latency));
            end
          end
        end
      join_none
    end
  end

  // the hypothesis nearest the drifting pilot
  function automatic int nearest();
    return HYPOTHESIS + $rtoi($floor(OFFSET + DRIFT * real'(sample) / 4.0 + 0.5));
  endfunction

  task automatic assign_finger(input int hypothesis);
    @(negedge clk);
    cfg_hyp = 12'(hypothesis);
    cfg_hyp_write = 1'b1;
    @(negedge clk);
    cfg_hyp_write = 1'b0;
  endtask

  task automatic wait_dumps(input int count);
    int target;
    target = dumps + count;
    while (dumps < target) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // the posedge of the next interp sample, with decim_phase 0 if asked
  task automatic next_sample(input bit phase_zero, output longint index);
    do begin
      @(posedge clk);
    end while (!interp_valid || (phase_zero && decim_phase != 2'd0));
    index = sample;
  endtask

  // After an assignment the NCO is 0 at the load sample and gains 2^30 a sample until the first dump,
  // so 8 cycles after load sample + 7 it stands at 3 x 2^30 and the next sample would end a half chip.
  // Reassigned there, the finger must take no sample into its correlators before it tracks again.
  // dump_value shows the correlator that the accumulate reads, so it holds until the sample after the load.
  task automatic reassign_late(input int hypothesis, output longint index);
    longint load;
    logic [21:0] held;
    int changes;
    assign_finger(hypothesis);
    next_sample(1'b1, load);
    do begin
      next_sample(1'b0, index);
    end while (index < load + 7);
    repeat (8) @(negedge clk);
    assign_finger(hypothesis);
    @(posedge clk);
    held = dump_value;
    changes = 0;
    index = -1;
    while (index < 0 || !interp_valid || sample < index + 1) begin
      @(posedge clk);
      if (interp_valid && decim_phase == 2'd0 && index < 0) begin
        index = sample;
      end
      if (dump_value != held) begin
        changes++;
      end
    end
    if (changes != 0) begin
      fail($sformatf("reassigned at the end of a half chip, dump_value changed in %0d cycles before tracking",
                     changes));
    end
  endtask

  // lock from some dump on, and the rate averaged over the last dumps against the drift
  task automatic settle(input string name, input int count, input int window, input int chips, output int taken,
                        output real mean);
    real target;
    real total;
    target = DRIFT * 1073741824.0;
    taken = -1;
    total = 0.0;
    for (int index = 1; index <= count; index++) begin
      wait_dumps(1);
      repeat (10) @(negedge clk);
      if (!locked) begin
        taken = -1;
      end else if (taken < 0) begin
        taken = index;
      end
      if (index > count - window) begin
        total += real'(signed'(rate));
      end
    end
    mean = total / real'(window);
    $display("%s: N = %0d, locked from dump %0d, prompt %0d %0d, rate over the last %0d dumps %0.0f for a drift of %0.0f",
             name, chips, taken, signed'(prompt_i), signed'(prompt_q), window, mean, target);
    if ($test$plusargs("trace")) begin
      $display("");
    end
  endtask

  initial begin
    int taken;
    real mean;
    longint load;
    real target;
    target = DRIFT * 1073741824.0;
    make_codes();
    if ($value$plusargs("kp=%d", taken)) cfg_kp_shift = 4'(taken);
    if ($value$plusargs("ki=%d", taken)) cfg_ki_shift = 4'(taken);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(negedge clk);

    // assignment to the pilot's hypothesis, default loop settings; the first dump
    // already sees the pilot 0.2 chip off, at 0.8 of the full prompt of 256
    cfg_hyp = 12'(HYPOTHESIS);
    cfg_enable = 1'b1;
    wait_dumps(1);
    repeat (10) @(negedge clk);
    $display("first dump: prompt %0d %0d", signed'(prompt_i), signed'(prompt_q));
    if (signed'(prompt_i) < 185 || signed'(prompt_i) > 235) begin
      fail("first prompt does not match the assigned code phase");
    end
    settle("default", 47, 24, 64, taken, mean);
    if (taken < 0 || taken > 8 || mean < 0.6 * target || mean > 1.4 * target || signed'(prompt_i) < 230) begin
      fail("no lock and settled rate at N = 64");
    end
    if (dumps_since != 8'd48) begin
      fail($sformatf("dumps since assignment %0d", dumps_since));
    end

    // reassignment three chips off: no lock, loop restarts
    assign_finger(nearest() + 6);
    wait_dumps(12);
    repeat (10) @(negedge clk);
    if (locked || dumps_since != 8'd12) begin
      fail($sformatf("after reassignment locked %0d, dumps %0d", locked, dumps_since));
    end

    // back on the pilot at N = 16, scale shift two lower to keep the prompt level
    cfg_chips = 9'd16;
    cfg_scale_shift = 4'd7;
    assign_finger(nearest());
    settle("short", 128, 96, 16, taken, mean);
    if (taken < 0 || taken > 8 || mean < 0.6 * target || mean > 1.4 * target) begin
      fail("no lock and settled rate at N = 16");
    end

    // N = 16 at the default scale shift, for the record
    cfg_scale_shift = 4'd9;
    assign_finger(nearest());
    settle("short, default scale", 128, 96, 16, taken, mean);

    // reassignments at the end of a half chip, then the first dump 2N half chips after correlation starts
    for (int round = 0; round < 3; round++) begin
      reassign_late(nearest(), load);
    end
    wait_dumps(1);
    repeat (10) @(negedge clk);
    if (dumps_since != 8'd1 || dump_sample != load + 4 + 8 * longint'(cfg_chips)) begin
      fail($sformatf("first dump after a late reassignment at sample %0d, %0d after the load, dumps since %0d",
                     dump_sample, dump_sample - load, dumps_since));
    end

    // disable: loop cleared, no more dumps
    cfg_enable = 1'b0;
    repeat (4) @(negedge clk);
    taken = dumps;
    repeat (3000) @(negedge clk);
    if (locked || rate != 0 || dumps_since != 0 || dumps != taken) begin
      fail("disabled finger still active");
    end

    $display("%0d dumps, dump to rate at most %0d cycles, %0d decimated samples checked", dumps, worst, decim_checked);
    if (errors == 0 && dumps > 150 && decim_checked > 10000) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
