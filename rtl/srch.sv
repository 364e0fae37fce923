module srch #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dsp_clear,
  input  logic        tst_se,
  input  logic        search_abort,
  input  logic        pass_start,
  input  logic [15:0] pass_index,
  input  logic [12:0] pass_hypothesis,
  input  logic [9:0]  pass_first_dump,
  input  logic        pass_sort,
  input  logic [3:0]  log2_len,
  output logic        pass_done,
  output logic        idle,
  output logic        read_start,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  output logic        dump_valid,
  output logic [20:0] dump_i,
  output logic [20:0] dump_q,
  output logic [11:0] dump_hypothesis,
  output logic        dump_masked,
  output logic [9:0]  dump_index,
  output logic        dump_sort
);

  // cycles from read_start to the lanes taking sample 0
  localparam int READ_LATENCY = 5;
  localparam int FILL_BITS = $clog2(LANES);
  localparam logic [FILL_BITS-1:0] FILL_LAST = FILL_BITS'(LANES - 1);
  localparam logic [FILL_BITS-1:0] READ_AT = FILL_BITS'(LANES - READ_LATENCY - 1);
  localparam logic [5:0] CHAIN_LENGTH = 6'(LANES);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    FILL,
    RUN
  } state_t;

  state_t state;
  logic [FILL_BITS-1:0] fill_count;
  logic [12:0] hypothesis_base;
  logic [9:0]  first_dump;
  logic        sort;
  logic        stop;

  logic        code_busy;
  logic        code_i;
  logic        code_q;
  logic        advance;

  logic [11:0] sample_count;
  logic [11:0] interval_mask;
  logic        interval_first;
  logic        interval_last;
  logic        broadcast_valid;
  logic        broadcast_end;
  logic        dump_load;
  logic        dump_final;
  logic [5:0]  dump_number;
  logic [5:0]  chain_count;
  logic [12:0] chain_hypothesis;

  logic        bank_clk;
  logic        bank_enable;
  logic [8:0]  broadcast_sum;
  logic [8:0]  broadcast_difference;
  logic        broadcast_first;
  logic        broadcast_last;
  logic [LANES-1:0] tap_i;
  logic [LANES-1:0] tap_q;
  logic [20:0] chain_i [LANES+1];
  logic [20:0] chain_q [LANES+1];

  assign stop = search_abort || dsp_clear;

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_count <= '0;
      hypothesis_base <= '0;
      first_dump <= '0;
      sort <= 1'b0;
      read_start <= 1'b0;
      pass_done <= 1'b0;
    end else if (stop) begin
      state <= IDLE;
      fill_count <= '0;
      read_start <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      read_start <= state == FILL && fill_count == READ_AT;
      pass_done <= state == RUN && broadcast_valid && broadcast_end;
      case (state)
        IDLE: begin
          if (pass_start) begin
            state <= LOAD;
            hypothesis_base <= pass_hypothesis;
            first_dump <= pass_first_dump;
            sort <= pass_sort;
          end
        end
        LOAD: begin
          fill_count <= '0;
          if (!code_busy) begin
            state <= FILL;
          end
        end
        FILL: begin
          fill_count <= fill_count + 1'b1;
          if (fill_count == FILL_LAST) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (broadcast_valid && broadcast_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // code generator
  assign advance = state == FILL || state == RUN;

  pn_gen u_code (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (dsp_clear),
    .load    (pass_start && state == IDLE && !stop),
    .index   (pass_index),
    .advance (advance),
    .busy    (code_busy),
    .code_i  (code_i),
    .code_q  (code_q)
  );

  // sample position
  assign interval_mask = 12'((13'd1 << log2_len) - 13'd1);
  assign interval_first = (sample_count & interval_mask) == 12'd0;
  assign interval_last = (sample_count & interval_mask) == interval_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      broadcast_valid <= 1'b0;
      broadcast_end <= 1'b0;
    end else if (stop || state == IDLE) begin
      sample_count <= '0;
      broadcast_valid <= 1'b0;
      broadcast_end <= 1'b0;
    end else begin
      broadcast_valid <= sample_valid;
      broadcast_end <= sample_valid && sample_count == 12'hfff;
      if (sample_valid) begin
        sample_count <= sample_count + 12'd1;
      end
    end
  end

  // dump chain drain, from the cycle in which the lanes load their dump registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_load <= 1'b0;
      dump_final <= 1'b0;
      dump_number <= '0;
      chain_count <= '0;
      chain_hypothesis <= '0;
      dump_index <= '0;
      dump_sort <= 1'b0;
      dump_valid <= 1'b0;
    end else if (stop) begin
      dump_load <= 1'b0;
      dump_number <= '0;
      chain_count <= '0;
      dump_valid <= 1'b0;
    end else begin
      dump_load <= state == RUN && broadcast_valid && broadcast_last;
      dump_final <= broadcast_end;

      if (state == IDLE) begin
        dump_number <= '0;
      end

      if (dump_load) begin
        dump_number <= dump_number + 6'd1;
        chain_count <= CHAIN_LENGTH;
        chain_hypothesis <= hypothesis_base;
        dump_index <= first_dump + 10'(dump_number);
        dump_sort <= sort && dump_final;
        dump_valid <= 1'b1;
      end else if (chain_count != 6'd0) begin
        chain_count <= chain_count - 6'd1;
        chain_hypothesis <= chain_hypothesis + 13'd1;
        dump_valid <= chain_count != 6'd1;
      end
    end
  end

  assign dump_hypothesis = chain_hypothesis[11:0];
  assign dump_masked = chain_hypothesis[12];
  assign idle = state == IDLE && !dump_load && chain_count == 6'd0 && !pass_done;

  // lane bank clock gate
  assign bank_enable = state == FILL || state == RUN || dump_load || chain_count != 6'd0;

  clk_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (tst_se),
    .gated_clk   (bank_clk)
  );

  // sample broadcast and tap line
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_sum <= '0;
      broadcast_difference <= '0;
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
      tap_i <= '0;
      tap_q <= '0;
    end else begin
      broadcast_sum <= sample_valid ? 9'({sample_i[7], sample_i} + {sample_q[7], sample_q}) : 9'd0;
      broadcast_difference <= sample_valid ? 9'({sample_i[7], sample_i} - {sample_q[7], sample_q}) : 9'd0;
      broadcast_first <= sample_valid && interval_first;
      broadcast_last <= sample_valid && interval_last;
      tap_i <= {tap_i[LANES-2:0], code_i};
      tap_q <= {tap_q[LANES-2:0], code_q};
    end
  end

  // lanes, lane k on tap LANES - 1 - k
  assign chain_i[LANES] = '0;
  assign chain_q[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    srch_lane u_lane (
      .clk               (bank_clk),
      .rst_n             (rst_n),
      .sample_sum        (broadcast_sum),
      .sample_difference (broadcast_difference),
      .first             (broadcast_first),
      .last              (broadcast_last),
      .code_i            (tap_i[LANES-1-lane]),
      .code_q            (tap_q[LANES-1-lane]),
      .chain_in_i        (chain_i[lane+1]),
      .chain_in_q        (chain_q[lane+1]),
      .dump_i            (chain_i[lane]),
      .dump_q            (chain_q[lane])
    );
  end

  assign dump_i = chain_i[0];
  assign dump_q = chain_q[0];

  // sample alignment
  assert property (@(posedge clk) disable iff (!rst_n) !sample_valid || bank_enable);
  assert property (@(posedge clk) disable iff (!rst_n) state != RUN || broadcast_valid);
  assert property (@(posedge clk) disable iff (!rst_n) state != FILL || !broadcast_valid);

endmodule
