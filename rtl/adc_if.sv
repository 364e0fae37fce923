module adc_if (
  input  logic       adc_clk,
  input  logic       adc_rst_n,
  input  logic [7:0] adc_d,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fifo_clear,
  output logic       raw_valid,
  output logic [7:0] raw_i,
  output logic [7:0] raw_q
);

  localparam int DEPTH = 8;

  logic [7:0]  capture_i;
  logic        captured_i;
  logic [7:0]  pair_i;
  logic [7:0]  pair_q;
  logic        pair_valid;
  logic [15:0] entries [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic        full;
  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_synced;
  logic        empty;
  logic [3:0]  write_next;
  logic [3:0]  read_next;
  logic        read_valid;

  // i on the falling edge
  always_ff @(negedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      capture_i <= '0;
      captured_i <= 1'b0;
    end else begin
      capture_i <= adc_d;
      captured_i <= 1'b1;
    end
  end

  // q on the next rising edge
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      pair_i <= '0;
      pair_q <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_i <= capture_i;
      pair_q <= adc_d;
      pair_valid <= captured_i;
    end
  end

  // write side
  assign write_next = write_pointer + 4'd1;
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        entries[index] <= '0;
      end
    end else if (pair_valid && !full) begin
      entries[write_pointer[2:0]] <= {pair_q, pair_i};
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_bit u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_bit u_read_sync (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // read side
  assign read_next = read_pointer + 4'd1;
  assign empty = read_gray == write_gray_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      raw_i <= '0;
      raw_q <= '0;
    end else if (fifo_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        raw_i <= entries[read_pointer[2:0]][7:0];
        raw_q <= entries[read_pointer[2:0]][15:8];
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  assign raw_valid = read_valid && !fifo_clear;

endmodule
