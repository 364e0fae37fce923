module rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic bypass,
  input  logic bypass_rst_n,
  output logic rst_n_out
);

  logic meta;
  logic held_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      held_n <= meta;
    end
  end

  // scan needs the pin reset on every flop, so test mode bypasses the synchronizer
  assign rst_n_out = bypass ? bypass_rst_n : held_n;

endmodule
