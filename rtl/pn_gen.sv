module pn_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        load,
  input  logic [15:0] index,
  input  logic        advance,
  output logic        busy,
  output logic        code_i,
  output logic        code_q
);

  // polynomials below x^15, masks from the reference model
  localparam logic [14:0] POLY_I = 15'h23a1;
  localparam logic [14:0] POLY_Q = 15'h1c79;
  localparam logic [14:0] MASK_I = 15'h5c95;
  localparam logic [14:0] MASK_Q = 15'h5d79;
  localparam logic [14:0] LAST_CHIP = 15'h7fff;

  function automatic logic [14:0] times_x(input logic [14:0] state, input logic [14:0] poly);
    times_x = {state[13:0], 1'b0} ^ (poly & {15{state[14]}});
  endfunction

  function automatic logic [14:0] square(input logic [14:0] state, input logic [14:0] poly);
    logic [28:0] wide;
    wide = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      wide[2 * bit_index] = state[bit_index];
    end
    for (int bit_index = 28; bit_index >= 15; bit_index--) begin
      wide = wide ^ ((29'(poly) << (bit_index - 15)) & {29{wide[bit_index]}});
    end
    square = wide[14:0];
  endfunction

  logic [14:0] state_i;
  logic [14:0] state_q;
  logic [14:0] chip;
  logic        half;
  logic        pending;
  logic [3:0]  step;
  logic        multiply;
  logic        last_chip;
  logic        before_last_chip;
  logic [14:0] loaded_i;
  logic [14:0] loaded_q;
  logic        following_i;
  logic        following_q;

  assign multiply = chip[step];
  assign last_chip = chip == LAST_CHIP;
  assign before_last_chip = chip == LAST_CHIP - 15'd1;

  // one square-and-multiply step, most significant bit first
  assign loaded_i = multiply ? times_x(square(state_i, POLY_I), POLY_I) : square(state_i, POLY_I);
  assign loaded_q = multiply ? times_x(square(state_q, POLY_Q), POLY_Q) : square(state_q, POLY_Q);

  // code of the chip after the one in chip and state
  always_comb begin
    if (before_last_chip) begin
      following_i = 1'b0;
      following_q = 1'b0;
    end else if (last_chip) begin
      following_i = ^(state_i & MASK_I);
      following_q = ^(state_q & MASK_Q);
    end else begin
      following_i = ^(times_x(state_i, POLY_I) & MASK_I);
      following_q = ^(times_x(state_q, POLY_Q) & MASK_Q);
    end
  end

  // advance arrives late in the cycle, so it reaches only the code registers, half and pending.
  // Chip and state take a chip step one cycle later, from pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_i <= 15'd1;
      state_q <= 15'd1;
      chip <= '0;
      half <= 1'b0;
      pending <= 1'b0;
      step <= '0;
      busy <= 1'b0;
      code_i <= 1'b1;
      code_q <= 1'b1;
    end else if (clear) begin
      state_i <= 15'd1;
      state_q <= 15'd1;
      chip <= '0;
      half <= 1'b0;
      pending <= 1'b0;
      step <= '0;
      busy <= 1'b0;
      code_i <= 1'b1;
      code_q <= 1'b1;
    end else if (load) begin
      state_i <= 15'd1;
      state_q <= 15'd1;
      chip <= index[15:1];
      half <= index[0];
      pending <= 1'b0;
      step <= 4'd14;
      busy <= 1'b1;
    end else if (busy) begin
      state_i <= loaded_i;
      state_q <= loaded_q;
      code_i <= !last_chip && ^(loaded_i & MASK_I);
      code_q <= !last_chip && ^(loaded_q & MASK_Q);
      step <= step - 4'd1;
      busy <= step != 4'd0;
    end else begin
      half <= half ^ advance;
      pending <= advance && half;
      if (advance && half) begin
        code_i <= following_i;
        code_q <= following_q;
      end

      // x^32767 is 1, so the state holds through the inserted zero
      if (pending) begin
        chip <= chip + 15'd1;
        if (!last_chip) begin
          state_i <= times_x(state_i, POLY_I);
          state_q <= times_x(state_q, POLY_Q);
        end
      end
    end
  end

  // a chip step comes from the second half chip only, so pending never meets another step
  assert property (@(posedge clk) disable iff (!rst_n) !(pending && half));

endmodule
