module finger_dll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        dump,
  input  logic [23:0] dump_value,
  input  logic [3:0]  scale_shift,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic [9:0]  scaled_prompt_i,
  output logic [9:0]  scaled_prompt_q,
  output logic [31:0] corr,
  output logic [27:0] corr_limited,
  output logic        update,
  output logic        locked,
  output logic [7:0]  dumps
);

  localparam logic signed [27:0] LIMIT = 28'sh400_0000;

  // dump_value carries E_I, E_Q, L_I, L_Q, P_I and P_Q from the dump strobe on
  logic [3:0]         step;
  logic [3:0]         dump_scale_shift;
  logic signed [9:0]  scaled_next;
  logic               prompt_negative;
  logic [8:0]         magnitude;
  logic [17:0]        square;
  logic [17:0]        product;
  logic               difference_subtract;
  logic               margin_subtract;
  logic signed [20:0] difference;
  logic signed [20:0] difference_base;
  logic signed [20:0] difference_next;
  logic signed [20:0] margin;
  logic signed [20:0] margin_base;
  logic signed [20:0] margin_next;
  logic [3:0]         integral_shift;
  logic [3:0]         proportional_shift;
  logic signed [34:0] integral_term;
  logic signed [34:0] proportional_term;
  logic signed [31:0] integ;
  logic [16:0]        integ_low;
  logic signed [19:0] integ_high;
  logic [17:0]        corr_low;
  logic signed [20:0] corr_high;
  logic signed [20:0] integ_upper;
  logic signed [20:0] corr_upper;
  logic signed [31:0] integ_next;
  logic signed [31:0] corr_next;
  logic [2:0]         streak;
  logic [3:0]         latency;

  // scaling
  function automatic logic signed [9:0] scale(input logic [23:0] value, input logic [3:0] shift);
    logic signed [23:0] moved;
    moved = $signed(value) >>> shift;
    if (moved[23:9] == {15{moved[23]}}) begin
      scale = (moved[9:0] == 10'h200) ? -10'sd511 : moved[9:0];
    end else begin
      scale = moved[23] ? -10'sd511 : 10'sd511;
    end
  endfunction

  // squarer
  function automatic logic [17:0] square_of(input logic [8:0] value);
    logic [17:0] total;
    total = '0;
    for (int row = 0; row < 9; row++) begin
      total = total + (18'(value[row]) << (2 * row));
      for (int column = row + 1; column < 9; column++) begin
        total = total + (18'(value[row] & value[column]) << (row + column + 1));
      end
    end
    return total;
  endfunction

  // sat32 of upper * 2^16 + lower
  function automatic logic signed [31:0] saturate(input logic signed [20:0] upper, input logic [15:0] lower);
    if (upper[20:15] == {6{upper[20]}}) begin
      saturate = {upper[15:0], lower};
    end else begin
      saturate = upper[20] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
  endfunction

  // loop datapath, with the scale of the strobe for the whole dump
  assign scaled_next = scale(dump_value, (step == 4'd0) ? scale_shift : dump_scale_shift);
  assign square = square_of(magnitude);

  // a - p is formed as ~(~a + p), so the squares enter the adders without a negation
  assign difference_subtract = step >= 4'd4;
  assign margin_subtract = step <= 4'd5;
  assign difference_base = (step == 4'd2) ? 21'sd0 : difference;
  assign margin_base = (step == 4'd2) ? 21'sd0 : margin;
  assign difference_next = ((difference_base ^ {21{difference_subtract}}) + 21'(product)) ^ {21{difference_subtract}};
  assign margin_next = ((margin_base ^ {21{margin_subtract}}) + 21'(product)) ^ {21{margin_subtract}};

  // the shifts are taken at the strobe, so a write during the transfer applies from the next dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_scale_shift <= '0;
      integral_shift <= '0;
      proportional_shift <= '0;
    end else if (dump) begin
      dump_scale_shift <= scale_shift;
      integral_shift <= ki_shift;
      proportional_shift <= kp_shift;
    end
  end

  // d is complete in the cycle after the last late square
  assign integral_term = 35'(difference) <<< integral_shift;
  assign proportional_term = 35'(difference) <<< proportional_shift;

  // integ + (d <<< ki_shift) and that plus (d <<< kp_shift) are summed in 16-bit halves,
  // and the carries and saturation are resolved in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_low <= '0;
      integ_high <= '0;
      corr_low <= '0;
      corr_high <= '0;
    end else begin
      integ_low <= 17'(integ[15:0]) + 17'(integral_term[15:0]);
      integ_high <= 20'($signed(integ[31:16])) + 20'($signed(integral_term[34:16]));
      corr_low <= 18'(integ[15:0]) + 18'(integral_term[15:0]) + 18'(proportional_term[15:0]);
      corr_high <= 21'($signed(integ[31:16])) + 21'($signed(integral_term[34:16]))
                   + 21'($signed(proportional_term[34:16]));
    end
  end

  // when integ saturates, corr saturates the same way, since both terms have the sign of d
  assign integ_upper = 21'(integ_high) + 21'(integ_low[16]);
  assign corr_upper = corr_high + 21'(corr_low[17:16]);
  assign integ_next = saturate(integ_upper, integ_low[15:0]);
  assign corr_next = (integ_upper[20:15] != {6{integ_upper[20]}}) ? integ_next
                     : saturate(corr_upper, corr_low[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      magnitude <= '0;
      product <= '0;
      difference <= '0;
      margin <= '0;
      integ <= '0;
      corr <= '0;
      corr_limited <= '0;
      update <= 1'b0;
      scaled_prompt_i <= '0;
      scaled_prompt_q <= '0;
      prompt_negative <= 1'b0;
      locked <= 1'b0;
      streak <= '0;
      dumps <= '0;
    end else if (clear) begin
      step <= '0;
      integ <= '0;
      corr <= '0;
      corr_limited <= '0;
      update <= 1'b0;
      locked <= 1'b0;
      streak <= '0;
      dumps <= '0;
    end else begin
      update <= 1'b0;
      if (dump) begin
        step <= 4'd1;
      end else if (step != 4'd0) begin
        step <= (step == 4'd8) ? 4'd0 : step + 4'd1;
      end

      if (dump || step != 4'd0) begin
        magnitude <= scaled_next[9] ? 9'(-scaled_next) : scaled_next[8:0];
        product <= square;
      end

      // difference and lock margin
      case (step)
        4'd2, 4'd3: begin
          difference <= difference_next;
          margin <= margin_next;
        end
        4'd4: begin
          difference <= difference_next;
          margin <= margin_next;
          prompt_negative <= scaled_next[9];
        end

        // I and Q of the prompt change in one cycle, I from its magnitude and sign
        4'd5: begin
          difference <= difference_next;
          margin <= margin_next;
          scaled_prompt_i <= prompt_negative ? -{1'b0, magnitude} : {1'b0, magnitude};
          scaled_prompt_q <= scaled_next;
        end
        4'd6: begin
          margin <= margin_next;
        end
        4'd7: begin
          integ <= integ_next;
          corr <= corr_next;

          // the code NCO's rate, limited to a sixteenth of a sample so that the NCO always advances
          if (corr_next[31:26] == 6'b000000 || corr_next[31:26] == 6'b111111) begin
            corr_limited <= corr_next[27:0];
          end else begin
            corr_limited <= corr_next[31] ? -LIMIT : LIMIT;
          end
          update <= 1'b1;
          margin <= margin_next;
        end

        // lock state
        4'd8: begin
          if ((margin > 21'sd0) != locked) begin
            if (streak == 3'd3) begin
              locked <= !locked;
              streak <= '0;
            end else begin
              streak <= streak + 3'd1;
            end
          end else begin
            streak <= '0;
          end
          if (dumps != 8'd255) begin
            dumps <= dumps + 8'd1;
          end
        end
        default: ;
      endcase
    end
  end

  // nine-cycle loop budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= '0;
    end else if (dump) begin
      latency <= 4'd1;
    end else if (update || clear) begin
      latency <= '0;
    end else if (latency != 4'd0) begin
      latency <= latency + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) latency <= 4'd9);

endmodule
