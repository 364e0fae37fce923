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
  output logic        update,
  output logic        locked,
  output logic [7:0]  dumps
);

  // dump_value carries E_I, E_Q, L_I, L_Q, P_I and P_Q from the dump strobe on
  logic [3:0]         step;
  logic signed [9:0]  scaled_next;
  logic [8:0]         magnitude;
  logic               negative;
  logic signed [9:0]  scaled;
  logic [17:0]        square;
  logic [17:0]        product;
  logic signed [20:0] difference;
  logic signed [20:0] difference_next;
  logic signed [20:0] margin;
  logic signed [20:0] margin_next;
  logic signed [20:0] signed_product;
  logic signed [34:0] term;
  logic signed [34:0] shifted;
  logic signed [31:0] integ;
  logic signed [35:0] sum;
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

  function automatic logic signed [31:0] saturate(input logic signed [35:0] value);
    if (value[35:31] == {5{value[35]}}) begin
      saturate = value[31:0];
    end else begin
      saturate = value[35] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
  endfunction

  // loop datapath
  assign scaled_next = scale(dump_value, scale_shift);
  assign square = square_of(magnitude);
  assign scaled = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  assign signed_product = (step <= 4'd3) ? 21'(product) : -21'(product);
  assign difference_next = ((step == 4'd2) ? 21'sd0 : difference) + signed_product;
  assign margin_next = ((step == 4'd2) ? 21'sd0 : margin) + ((step >= 4'd6) ? 21'(product) : -21'(product));
  assign sum = 36'(integ) + 36'(term);

  // ki_shift then kp_shift
  assign shifted = (step == 4'd5) ? 35'(difference_next) <<< ki_shift : 35'(difference) <<< kp_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      magnitude <= '0;
      negative <= 1'b0;
      product <= '0;
      difference <= '0;
      margin <= '0;
      term <= '0;
      integ <= '0;
      corr <= '0;
      update <= 1'b0;
      scaled_prompt_i <= '0;
      scaled_prompt_q <= '0;
      locked <= 1'b0;
      streak <= '0;
      dumps <= '0;
    end else if (clear) begin
      step <= '0;
      integ <= '0;
      corr <= '0;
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
        negative <= scaled_next[9];
        product <= square;
      end

      // difference and lock margin
      case (step)
        4'd2, 4'd3, 4'd4: begin
          difference <= difference_next;
          margin <= margin_next;
        end
        4'd5: begin
          term <= shifted;
          difference <= difference_next;
          margin <= margin_next;
          scaled_prompt_i <= scaled;
        end
        4'd6: begin
          integ <= saturate(sum);
          term <= shifted;
          margin <= margin_next;
          scaled_prompt_q <= scaled;
        end
        4'd7: begin
          corr <= saturate(sum);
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
