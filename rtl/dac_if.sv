module dac_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dac_resend,
  input  logic [15:0] dac_word,
  output logic        dac_sclk,
  output logic        dac_sdo,
  output logic        dac_csn,
  output logic        dac_busy
);

  logic [3:0]  divider;
  logic        fall;
  logic [15:0] shift;
  logic [15:0] last_sent;
  logic        resend;
  logic [3:0]  bits_left;
  logic        gap;
  logic        start;

  // serial clock
  assign fall = divider == 4'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 4'd6;
      dac_sclk <= 1'b0;
    end else begin
      divider <= (divider == 4'd11) ? 4'd0 : divider + 4'd1;
      if (fall) begin
        dac_sclk <= 1'b0;
      end else if (divider == 4'd11) begin
        dac_sclk <= 1'b1;
      end
    end
  end

  // frame start
  assign start = fall && dac_csn && !gap && (resend || dac_word != last_sent);
  assign dac_busy = !dac_csn || resend || dac_word != last_sent;

  // frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      last_sent <= '0;
      resend <= 1'b1;
      bits_left <= '0;
      gap <= 1'b0;
      dac_sdo <= 1'b0;
      dac_csn <= 1'b1;
    end else begin
      if (dac_resend) begin
        resend <= 1'b1;
      end

      if (start) begin
        dac_csn <= 1'b0;
        dac_sdo <= dac_word[15];
        shift <= {dac_word[14:0], 1'b0};
        last_sent <= dac_word;
        bits_left <= 4'd15;
        if (!dac_resend) begin
          resend <= 1'b0;
        end
      end else if (fall && !dac_csn) begin
        if (bits_left == 4'd0) begin
          dac_csn <= 1'b1;
          dac_sdo <= 1'b0;
          gap <= 1'b1;
        end else begin
          dac_sdo <= shift[15];
          shift <= {shift[14:0], 1'b0};
          bits_left <= bits_left - 4'd1;
        end
      end else if (fall) begin
        gap <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    ($changed(dac_sdo) || $changed(dac_csn)) |-> $fell(dac_sclk));

endmodule
