module finger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_se,
  input  logic        dsp_clear,
  input  logic        steers_interp,
  input  logic        cfg_enable,
  input  logic        cfg_hyp_write,
  input  logic [11:0] cfg_hyp,
  input  logic [8:0]  cfg_chips,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  input  logic [3:0]  cfg_scale_shift,
  input  logic [15:0] win_base,
  input  logic [15:0] tb_count,
  input  logic        interp_valid,
  input  logic [9:0]  interp_i,
  input  logic [9:0]  interp_q,
  input  logic [1:0]  decim_phase,
  output logic        locked,
  output logic [7:0]  dumps_since,
  output logic [31:0] rate,
  output logic [9:0]  prompt_i,
  output logic [9:0]  prompt_q,
  output logic        dump,
  output logic        dump_first,
  output logic [21:0] dump_value
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    PRIME,
    TRACK
  } state_t;

  logic        gated_clk;
  logic        running;
  logic        assign_now;
  logic        stop_now;
  logic        clear;
  state_t      state;
  logic        prime_second;

  // code generator
  logic        load_strobe;
  logic [15:0] load_index;
  logic        advance;
  logic        busy;
  logic        early_code_i;
  logic        early_code_q;
  logic [1:0]  prompt_code;
  logic [1:0]  late_code;

  // code NCO
  logic [31:0] nco;
  logic [27:0] limited_rate;
  logic [33:0] nco_partial;
  logic [33:0] nco_total;
  logic [31:0] nco_sum;
  logic        carry;
  logic        boundary;

  // correlators
  logic               started;
  logic [9:0]         half_chips_left;
  logic [9:0]         last_half_chip;
  logic               restart_flag;
  logic               dump_flag;
  logic               accumulating;
  logic [2:0]         slot;
  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [10:0] sum;
  logic signed [10:0] difference;
  logic [1:0]         code;
  logic               mixed;
  logic               negate;
  logic signed [10:0] magnitude;
  logic signed [11:0] term_next;

  // accumulate stage
  logic               term_valid;
  logic               term_fresh;
  logic               term_dump;
  logic [2:0]         term_slot;
  logic signed [11:0] term;
  logic [21:0]        correlation [6];
  logic [21:0]        current;
  logic signed [21:0] base;

  // a disabled finger keeps its clock for one more edge to clear its loop, and until its dump
  // transfer ends
  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (cfg_enable || running || accumulating || dsp_clear),
    .test_enable (tst_se),
    .gated_clk   (gated_clk)
  );

  assign assign_now = cfg_enable && (!running || cfg_hyp_write);
  assign stop_now = !cfg_enable && running;
  assign clear = dsp_clear || assign_now || stop_now;

  // finger 0 applies its rate in the interpolator, not here
  assign nco_partial = {2'b00, nco} + (steers_interp ? 34'd0 : 34'($signed(limited_rate)));
  assign nco_total = {nco_partial[33:30] + 4'd1, nco_partial[29:0]};

  // the next NCO value is summed every cycle, which keeps the adder out of the boundary
  // decode; the NCO changes only at samples, which come at least 6 cycles apart
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_sum <= 32'h4000_0000;
      carry <= 1'b0;
    end else begin
      nco_sum <= nco_total[31:0];
      carry <= nco_total[33:32] == 2'b01;
    end
  end

  assign boundary = interp_valid && carry && (state == TRACK);
  assign advance = (state == PRIME) || boundary;
  assign last_half_chip = {cfg_chips, 1'b0} - 10'd1;

  pn_gen u_pn_gen (
    .clk     (gated_clk),
    .rst_n   (rst_n),
    .clear   (dsp_clear),
    .load    (load_strobe),
    .index   (load_index),
    .advance (advance),
    .busy    (busy),
    .code_i  (early_code_i),
    .code_q  (early_code_q)
  );

  // assignment and code load
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      state <= IDLE;
      prime_second <= 1'b0;
      load_strobe <= 1'b0;
      load_index <= '0;
      nco <= '0;
      prompt_code <= '0;
      late_code <= '0;
      started <= 1'b0;
      half_chips_left <= '0;
      restart_flag <= 1'b0;
      dump_flag <= 1'b0;
      accumulating <= 1'b0;
      slot <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else if (dsp_clear) begin
      running <= 1'b0;
      state <= IDLE;
      prime_second <= 1'b0;
      load_strobe <= 1'b0;
      nco <= '0;
      started <= 1'b0;
      half_chips_left <= '0;
      restart_flag <= 1'b0;
      dump_flag <= 1'b0;
      accumulating <= 1'b0;
      slot <= '0;
    end else begin
      running <= cfg_enable;
      load_strobe <= 1'b0;

      // accumulation slots, which run out after an assignment or a stop so that a strobed dump
      // leaves whole (the correlators restart at the first boundary)
      if (accumulating) begin
        slot <= slot + 3'd1;
        if (slot == 3'd5) begin
          accumulating <= 1'b0;
          restart_flag <= 1'b0;
          dump_flag <= 1'b0;
        end
      end

      if (advance) begin
        late_code <= prompt_code;
        prompt_code <= {early_code_i, early_code_q};
      end

      if (assign_now) begin
        state <= WAIT;
        started <= 1'b0;
      end else if (stop_now) begin
        state <= IDLE;
        started <= 1'b0;
      end else begin
        case (state)
          // the half chip starting here is counted as tb_count + 1, and the load is two
          // half chips behind the next one, which the two priming steps make up
          WAIT: begin
            if (interp_valid && decim_phase == 2'd0) begin
              nco <= '0;
              load_index <= tb_count + win_base + {4'd0, cfg_hyp};
              load_strobe <= 1'b1;
              state <= LOAD;
            end
          end

          LOAD: begin
            if (interp_valid) begin
              nco <= nco_sum;
            end
            if (!load_strobe && !busy) begin
              state <= PRIME;
              prime_second <= 1'b0;
            end
          end

          PRIME: begin
            if (interp_valid) begin
              nco <= nco_sum;
            end
            prime_second <= 1'b1;
            if (prime_second) begin
              state <= TRACK;
            end
          end

          TRACK: begin
            if (interp_valid) begin
              nco <= nco_sum;
              sample_i <= interp_i;
              sample_q <= interp_q;
              accumulating <= started || carry;
              slot <= '0;
              restart_flag <= 1'b0;
              dump_flag <= 1'b0;
            end

            // dump interval, its length taken at its start
            if (boundary) begin
              if (!started) begin
                started <= 1'b1;
                restart_flag <= 1'b1;
                half_chips_left <= last_half_chip;
              end else if (half_chips_left == '0) begin
                dump_flag <= 1'b1;
                half_chips_left <= last_half_chip;
              end else begin
                half_chips_left <= half_chips_left - 10'd1;
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

  // despreading, each term is plus or minus x_I + x_Q or x_I - x_Q
  assign sum = 11'(sample_i) + 11'(sample_q);
  assign difference = 11'(sample_i) - 11'(sample_q);

  always_comb begin
    case (slot)
      3'd0, 3'd1: code = {early_code_i, early_code_q};
      3'd2, 3'd3: code = late_code;
      default: code = prompt_code;
    endcase
  end

  assign mixed = code[1] ^ code[0];
  assign negate = slot[0] ? (mixed ? code[1] : !code[1]) : code[1];
  assign magnitude = (mixed ^ slot[0]) ? difference : sum;
  assign term_next = negate ? -12'(magnitude) : 12'(magnitude);

  // the code bits, the sample and the correlator are read a cycle ahead of the accumulate,
  // which in that cycle writes the slot before
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_fresh <= 1'b0;
      term_dump <= 1'b0;
      term_slot <= '0;
      term <= '0;
      current <= '0;
    end else begin
      term_valid <= accumulating && !clear;
      term_fresh <= restart_flag || dump_flag;
      term_dump <= accumulating && dump_flag && slot == 3'd0 && !clear;
      term_slot <= slot;
      term <= term_next;
      current <= correlation[slot];
    end
  end

  assign base = term_fresh ? 22'sd0 : $signed(current);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        correlation[index] <= '0;
      end
    end else if (term_valid) begin
      correlation[term_slot] <= base + 22'(term);
    end
  end

  // dump, one correlator a cycle
  assign dump = term_dump && !clear;
  assign dump_value = current;
  assign dump_first = dumps_since == 8'd0;

  finger_dll u_dll (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .dump            (dump),
    .dump_value      (24'($signed(current))),
    .scale_shift     (cfg_scale_shift),
    .kp_shift        (cfg_kp_shift),
    .ki_shift        (cfg_ki_shift),
    .scaled_prompt_i (prompt_i),
    .scaled_prompt_q (prompt_q),
    .corr            (rate),
    .corr_limited    (limited_rate),
    .update          (),
    .locked          (locked),
    .dumps           (dumps_since)
  );

  // code ready at the first boundary
  assert property (@(posedge gated_clk) disable iff (!rst_n)
    !(interp_valid && carry && (state == LOAD || state == PRIME)));

  // sample spacing
  assert property (@(posedge gated_clk) disable iff (!rst_n)
    !(interp_valid && accumulating && slot != 3'd5));

endmodule
