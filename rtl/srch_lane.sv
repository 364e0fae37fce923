module srch_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  sample_sum,
  input  logic [8:0]  sample_difference,
  input  logic        first,
  input  logic        last,
  input  logic        code_i,
  input  logic        code_q,
  input  logic [20:0] chain_in_i,
  input  logic [20:0] chain_in_q,
  output logic [20:0] dump_i,
  output logic [20:0] dump_q
);

  logic [20:0] accumulator_i;
  logic [20:0] accumulator_q;
  logic        swap;
  logic        negate_i;
  logic        negate_q;
  logic [8:0]  term_i;
  logic [8:0]  term_q;
  logic [20:0] base_i;
  logic [20:0] base_q;
  logic [20:0] total_i;
  logic [20:0] total_q;
  logic        dump_load;

  // With a = i + q and b = i - q, each despread product is plus or minus a or b.
  assign swap = code_i ^ code_q;
  assign negate_i = code_i;
  assign negate_q = !code_q;
  assign term_i = (swap ? sample_difference : sample_sum) ^ {9{negate_i}};
  assign term_q = (swap ? sample_sum : sample_difference) ^ {9{negate_q}};

  // accumulate and restart
  assign base_i = first ? 21'd0 : accumulator_i;
  assign base_q = first ? 21'd0 : accumulator_q;
  assign total_i = base_i + {{12{term_i[8]}}, term_i} + 21'(negate_i);
  assign total_q = base_q + {{12{term_q[8]}}, term_q} + 21'(negate_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
      dump_load <= 1'b0;
      dump_i <= '0;
      dump_q <= '0;
    end else begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;

      // The dump register takes the finished sum from the accumulator one cycle after the last
      // sample, so that no adder sits in front of it.
      dump_load <= last;
      dump_i <= dump_load ? accumulator_i : chain_in_i;
      dump_q <= dump_load ? accumulator_q : chain_in_q;
    end
  end

endmodule
