module mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             data_even,
  input  logic             data_odd,
  input  logic             check,
  input  logic             clear,
  input  logic [WIDTH-1:0] dout,
  output logic             mem_bist_en,
  output logic             mem_bist_men,
  output logic             mem_bist_wen,
  output logic             mem_bist_ren,
  output logic [8:0]       mem_bist_addr,
  output logic [WIDTH-1:0] mem_bist_din,
  output logic [WIDTH-1:0] mem_bist_bm,
  output logic             fail
);

  // command, registered beside the macro
  logic       pattern_even;
  logic       pattern_odd;
  logic       check_command;
  logic       clear_command;

  // compare pipeline
  logic             check_read;
  logic             check_data;
  logic [1:0]       expect_read;
  logic [1:0]       expect_data;
  logic [WIDTH-1:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
      mem_bist_men <= 1'b0;
      mem_bist_wen <= 1'b0;
      mem_bist_ren <= 1'b0;
      mem_bist_addr <= '0;
      pattern_even <= 1'b0;
      pattern_odd <= 1'b0;
      check_command <= 1'b0;
      clear_command <= 1'b0;
    end else begin
      mem_bist_en <= bist_en;
      mem_bist_men <= bist_men;
      mem_bist_wen <= bist_wen;
      mem_bist_ren <= bist_ren;
      mem_bist_addr <= bist_addr;
      pattern_even <= data_even;
      pattern_odd <= data_odd;
      check_command <= check;
      clear_command <= clear;
    end
  end

  assign mem_bist_din = {(WIDTH / 2){pattern_odd, pattern_even}};
  assign mem_bist_bm = '1;

  // read data are registered before the compare, so the macro's access time has a cycle of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_data <= 1'b0;
      expect_read <= '0;
      expect_data <= '0;
      read_data <= '0;
      fail <= 1'b0;
    end else begin
      check_read <= check_command;
      expect_read <= {pattern_odd, pattern_even};
      check_data <= check_read;
      expect_data <= expect_read;
      if (check_read) begin
        read_data <= dout;
      end

      if (clear_command) begin
        fail <= 1'b0;
      end else if (check_data && (read_data != {(WIDTH / 2){expect_data}})) begin
        fail <= 1'b1;
      end
    end
  end

  enable_switch: assert property (@(posedge clk) disable iff (!rst_n) (mem_bist_en == $past(mem_bist_en)) || (!mem_bist_men && !$past(mem_bist_men)));

endmodule
