module timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dsp_clear,
  input  logic        decim_valid,
  output logic [15:0] tb_count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_count <= '0;
    end else if (dsp_clear) begin
      tb_count <= '0;
    end else if (decim_valid) begin
      tb_count <= tb_count + 16'd1;
    end
  end

endmodule
