module fe_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_mode,
  input  logic        dsp_clear,
  input  logic        cfg_timing_enable,
  input  logic [31:0] timing_corr,
  input  logic        derot_valid,
  input  logic [9:0]  derot_i,
  input  logic [9:0]  derot_q,
  output logic        interp_valid,
  output logic [9:0]  interp_i,
  output logic [9:0]  interp_q
);

  localparam logic [31:0] ONE = 32'h4000_0000;
  localparam logic [31:0] LIMIT = 32'h0400_0000;

  typedef enum logic [1:0] {
    IDLE,
    COEFFICIENTS,
    RUN
  } state_t;

  state_t     state;
  logic [3:0] step;

  // one-sample input buffer
  logic       pending;
  logic [9:0] pending_i;
  logic [9:0] pending_q;
  logic       take;
  logic [9:0] take_i;
  logic [9:0] take_q;

  // window and first differences
  logic signed [9:0]  here_i;
  logic signed [9:0]  here_q;
  logic signed [9:0]  after_i;
  logic signed [9:0]  after_q;
  logic signed [9:0]  last_i;
  logic signed [9:0]  last_q;
  logic signed [10:0] forward_i;
  logic signed [10:0] forward_q;
  logic signed [10:0] backward_i;
  logic signed [10:0] backward_q;
  logic signed [10:0] ahead_i;
  logic signed [10:0] ahead_q;

  // second and third differences
  logic signed [11:0] second_i;
  logic signed [11:0] second_q;
  logic signed [13:0] third_i;
  logic signed [13:0] third_q;

  // timing NCO, 2^30 a sample
  logic [31:0]        position;
  logic [31:0]        stride;
  logic [16:0]        low_sum;
  logic [15:0]        high_sum;
  logic [15:0]        high_carried;
  logic [31:0]        advanced;
  logic               emit;
  logic [9:0]         fraction;

  // newton form of the cubic, the factors registered a cycle ahead of their product
  logic signed [13:0] multiplicand;
  logic [10:0]        multiplier;
  logic signed [25:0] product_next;
  logic signed [25:0] product;
  logic signed [9:0]  result_i;
  logic signed [13:0] scaled;
  logic signed [15:0] rounded;
  logic signed [13:0] partial_base;
  logic signed [13:0] partial_next;
  logic signed [15:0] total;

  // coefficient unit, i then q
  logic               unit_q;
  logic signed [10:0] unit_forward;
  logic signed [10:0] unit_backward;
  logic signed [10:0] unit_ahead;
  logic signed [11:0] unit_second;
  logic signed [13:0] unit_third;

  function automatic logic [9:0] saturate(input logic signed [15:0] value);
    if (value[15:9] == {7{value[15]}}) begin
      saturate = value[9:0];
    end else begin
      saturate = value[15] ? 10'h200 : 10'h1ff;
    end
  endfunction

  // the position's step 2^30 - c, with c limited to a sixteenth of a sample so that inputs 11 cycles apart
  // never overrun the one-sample buffer; registered here because c comes from finger 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stride <= ONE;
    end else if (!cfg_timing_enable) begin
      stride <= ONE;
    end else if (timing_corr[31:26] != 6'b000000 && timing_corr[31:26] != 6'b111111) begin
      stride <= timing_corr[31] ? ONE + LIMIT : ONE - LIMIT;
    end else begin
      stride <= ONE - timing_corr;
    end
  end

  // position + stride with the upper half's carry selected, to keep the carry chain short
  assign low_sum = {1'b0, position[15:0]} + {1'b0, stride[15:0]};
  assign high_sum = position[31:16] + stride[31:16];
  assign high_carried = position[31:16] + stride[31:16] + 16'd1;
  assign advanced = {low_sum[16] ? high_carried : high_sum, low_sum[15:0]};
  assign emit = position[31:30] == 2'd0;

  assign take = (state == IDLE) && (pending || derot_valid);
  assign take_i = pending ? pending_i : derot_i;
  assign take_q = pending ? pending_q : derot_q;

  assign product_next = multiplicand * $signed({1'b0, multiplier}) + ((step >= 4'd6) ? 26'sd512 : 26'sd0);

  assign unit_q = state == RUN;
  assign unit_forward = unit_q ? forward_q : forward_i;
  assign unit_backward = unit_q ? backward_q : backward_i;
  assign unit_ahead = unit_q ? ahead_q : ahead_i;
  assign unit_second = 12'(unit_forward) - 12'(unit_backward);
  assign unit_third = 14'(unit_ahead) + 14'(unit_backward) - (14'(unit_forward) <<< 1);

  // shared horner adder
  assign scaled = 14'(product >>> 11);
  assign rounded = 16'(product >>> 10);

  always_comb begin
    case (step)
      4'd3: partial_base = 14'(second_i);
      4'd4: partial_base = 14'(second_q);
      4'd5: partial_base = 14'(forward_i);
      default: partial_base = 14'(forward_q);
    endcase
  end

  assign partial_next = (step >= 4'd5) ? partial_base - scaled : partial_base + scaled;
  assign total = 16'((step == 4'd7) ? here_i : here_q) + rounded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      pending <= 1'b0;
      pending_i <= '0;
      pending_q <= '0;
      here_i <= '0;
      here_q <= '0;
      after_i <= '0;
      after_q <= '0;
      last_i <= '0;
      last_q <= '0;
      forward_i <= '0;
      forward_q <= '0;
      backward_i <= '0;
      backward_q <= '0;
      ahead_i <= '0;
      ahead_q <= '0;
      second_i <= '0;
      second_q <= '0;
      third_i <= '0;
      third_q <= '0;
      position <= '0;
      fraction <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      product <= '0;
      result_i <= '0;
      interp_valid <= 1'b0;
      interp_i <= '0;
      interp_q <= '0;
    end else if (dsp_clear) begin
      state <= IDLE;
      step <= '0;
      pending <= 1'b0;
      here_i <= '0;
      here_q <= '0;
      after_i <= '0;
      after_q <= '0;
      last_i <= '0;
      last_q <= '0;
      forward_i <= '0;
      forward_q <= '0;
      backward_i <= '0;
      backward_q <= '0;
      ahead_i <= '0;
      ahead_q <= '0;
      position <= '0;
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= 1'b0;

      // input buffer
      if (derot_valid && !(state == IDLE && !pending)) begin
        pending <= 1'b1;
        pending_i <= derot_i;
        pending_q <= derot_q;
      end else if (take) begin
        pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            here_i <= after_i;
            here_q <= after_q;
            after_i <= last_i;
            after_q <= last_q;
            last_i <= take_i;
            last_q <= take_q;
            backward_i <= forward_i;
            backward_q <= forward_q;
            forward_i <= ahead_i;
            forward_q <= ahead_q;
            ahead_i <= 11'($signed(take_i)) - 11'(last_i);
            ahead_q <= 11'($signed(take_q)) - 11'(last_q);
            state <= COEFFICIENTS;
          end
        end

        // outputs between x(0) and x(1)
        COEFFICIENTS: begin
          second_i <= unit_second;
          third_i <= unit_third;
          if (emit) begin
            fraction <= position[29:20];
            multiplicand <= 14'sd683;
            multiplier <= {1'b1, position[29:20]};
            position <= advanced;
            step <= 4'd1;
            state <= RUN;
          end else begin
            position <= {position[31:30] - 2'd1, position[29:0]};
            state <= IDLE;
          end
        end

        // 683 (1024 + mu), then d m for i and q, T (1024 - mu), t mu + 512
        RUN: begin
          if (step <= 4'd7) begin
            product <= product_next;
          end
          case (step)
            4'd1: begin
              second_q <= unit_second;
              third_q <= unit_third;
              multiplicand <= third_i;
              multiplier <= 11'(product_next >>> 10);
            end
            4'd2: multiplicand <= third_q;
            4'd3: begin
              multiplicand <= partial_next;
              multiplier <= 11'd1024 - 11'(fraction);
            end
            4'd4: multiplicand <= partial_next;
            4'd5: begin
              multiplicand <= partial_next;
              multiplier <= 11'(fraction);
            end
            4'd6: multiplicand <= partial_next;
            4'd7: result_i <= saturate(total);
            default: ;
          endcase
          if (step == 4'd8) begin
            interp_i <= result_i;
            interp_q <= saturate(total);
            interp_valid <= 1'b1;
            if (emit) begin
              fraction <= position[29:20];
              multiplicand <= 14'sd683;
              multiplier <= {1'b1, position[29:20]};
              position <= advanced;
              step <= 4'd1;
            end else begin
              position <= {position[31:30] - 2'd1, position[29:0]};
              state <= IDLE;
            end
          end else begin
            step <= step + 4'd1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // no sample lost, outside test mode, where samples can come one a cycle
  assert property (@(posedge clk) disable iff (!rst_n || tst_mode)
    !(derot_valid && pending && state != IDLE && !dsp_clear));

endmodule
