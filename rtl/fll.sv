module fll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dsp_clear,
  input  logic        cfg_fll_enable,
  input  logic [3:0]  cfg_fll_scale_shift,
  input  logic [3:0]  cfg_fll_kp_shift,
  input  logic [3:0]  cfg_fll_ki_shift,
  input  logic [15:0] cfg_dac_init,
  input  logic        dump,
  input  logic        dump_first,
  input  logic        locked,
  input  logic [21:0] dump_value,
  output logic [31:0] carrier_corr,
  output logic [15:0] dac_word,
  output logic        update
);

  // P_I arrives four cycles after the dump strobe and P_Q five
  logic [3:0]         step;
  logic               recorded;
  logic               acting;
  logic signed [9:0]  scaled;
  logic signed [9:0]  previous_i;
  logic signed [9:0]  current_i;
  logic signed [9:0]  current_q;
  logic               first_product;
  logic signed [9:0]  factor_left;
  logic signed [9:0]  factor_right;
  logic signed [18:0] product;
  logic signed [18:0] negative;
  logic signed [19:0] cross_product;
  logic [3:0]         shift_amount;
  logic [3:0]         dump_scale_shift;
  logic [3:0]         dump_ki_shift;
  logic signed [35:0] shifted;
  logic [16:0]        dac_low;
  logic signed [20:0] dac_high;
  logic signed [20:0] dac_upper;
  logic [31:0]        dac_acc;
  logic [3:0]         latency;

  // scaling
  function automatic logic signed [9:0] scale(input logic [21:0] value, input logic [3:0] shift);
    logic signed [21:0] shifted_value;
    shifted_value = $signed(value) >>> shift;
    if (shifted_value[21:9] == {13{shifted_value[21]}}) begin
      scale = (shifted_value[9:0] == 10'h200) ? -10'sd511 : shifted_value[9:0];
    end else begin
      scale = shifted_value[21] ? -10'sd511 : 10'sd511;
    end
  endfunction

  assign scaled = scale(dump_value, dump_scale_shift);

  // shared multiplier, P_Q(k-1) P_I(k) first
  assign factor_left = first_product ? current_q : previous_i;
  assign factor_right = first_product ? current_i : current_q;

  // shared shifter, kp_shift for the carrier word, then ki_shift for the DAC sum
  assign shifted = 36'(cross_product) <<< shift_amount;

  // the shifts are taken at the strobe, so a write during the transfer applies from the next dump;
  // kp_shift waits in shift_amount for the carrier word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_amount <= '0;
      dump_scale_shift <= '0;
      dump_ki_shift <= '0;
      dac_low <= '0;
      dac_high <= '0;
    end else begin
      if (dump) begin
        shift_amount <= cfg_fll_kp_shift;
        dump_scale_shift <= cfg_fll_scale_shift;
        dump_ki_shift <= cfg_fll_ki_shift;
      end else if (step == 4'd8) begin
        shift_amount <= dump_ki_shift;
      end

      // dac_acc + (x <<< ki_shift) in 16-bit halves, carry and saturation in the next cycle
      dac_low <= {1'b0, dac_acc[15:0]} + {1'b0, shifted[15:0]};
      dac_high <= $signed({5'd0, dac_acc[31:16]}) + 21'($signed(shifted[35:16]));
    end
  end

  assign dac_upper = dac_high + 21'(dac_low[16]);
  assign dac_word = dac_acc[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      recorded <= 1'b0;
      acting <= 1'b0;
      previous_i <= '0;
      current_i <= '0;
      current_q <= '0;
      first_product <= 1'b0;
      product <= '0;
      negative <= '0;
      cross_product <= '0;
      carrier_corr <= '0;
      dac_acc <= 32'h8000_0000;
      update <= 1'b0;
    end else if (dsp_clear) begin
      step <= '0;
      recorded <= 1'b0;
      acting <= 1'b0;
      carrier_corr <= '0;
      dac_acc <= {cfg_dac_init, 16'h0000};
      update <= 1'b0;
    end else begin
      update <= 1'b0;
      first_product <= step == 4'd4;
      if (dump) begin
        step <= 4'd1;
      end else if (step != 4'd0) begin
        step <= (step == 4'd10) ? 4'd0 : step + 4'd1;
      end

      // record-only dumps; holdover: the loop acts on a dump only if finger 0 is locked at its strobe
      if (!cfg_fll_enable) begin
        recorded <= 1'b0;
        acting <= 1'b0;
      end else if (dump) begin
        recorded <= locked;
        acting <= locked && recorded && !dump_first;
      end

      // prompt history
      if (cfg_fll_enable && step == 4'd4) begin
        previous_i <= current_i;
        current_i <= scaled;
      end
      if (cfg_fll_enable && step == 4'd5) begin
        current_q <= scaled;
      end

      // cross product
      if (step == 4'd5 || step == 4'd6) begin
        product <= factor_left * factor_right;
      end
      if (step == 4'd6) begin
        negative <= product;
      end
      if (step == 4'd7) begin
        cross_product <= 20'(product) - 20'(negative);
      end

      // the carrier word is written from the registered cross product, and cleared while finger 0 is not locked
      if (!cfg_fll_enable || !locked) begin
        carrier_corr <= '0;
      end else if (acting && step == 4'd8) begin
        if (shifted[35:31] == {5{shifted[35]}}) begin
          carrier_corr <= shifted[31:0];
        end else begin
          carrier_corr <= shifted[35] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
        update <= 1'b1;
      end

      // satu32, from the halves summed at step 9
      if (cfg_fll_enable && acting && step == 4'd10) begin
        if (dac_upper[20]) begin
          dac_acc <= '0;
        end else if (dac_upper[19:16] != 4'd0) begin
          dac_acc <= '1;
        end else begin
          dac_acc <= {dac_upper[15:0], dac_low[15:0]};
        end
      end
    end
  end

  // nine-cycle loop budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency <= '0;
    end else if (dump && cfg_fll_enable && locked && recorded && !dump_first) begin
      latency <= 4'd1;
    end else if (update || dsp_clear || !cfg_fll_enable || !locked) begin
      latency <= '0;
    end else if (latency != 4'd0) begin
      latency <= latency + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) latency <= 4'd9);

endmodule
