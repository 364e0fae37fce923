module fe_derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dsp_clear,
  input  logic [31:0] cfg_nco_base,
  input  logic [31:0] carrier_corr,
  input  logic        raw_valid,
  input  logic [7:0]  raw_i,
  input  logic [7:0]  raw_q,
  output logic        derot_valid,
  output logic [9:0]  derot_i,
  output logic [9:0]  derot_q
);

  logic [31:0]        phase;
  logic [31:0]        increment;
  logic               phase_carry;
  logic [9:0]         angle;
  logic [2:0]         step;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic [9:0]         table_angle;
  logic [7:0]         table_address;
  logic [8:0]         magnitude;
  logic [8:0]         cosine;
  logic               cosine_negative;
  logic [8:0]         sine;
  logic               sine_negative;
  logic signed [7:0]  factor_sample;
  logic [8:0]         factor_trig;
  logic signed [17:0] product;
  logic               subtract;
  logic signed [18:0] accumulator;
  logic signed [18:0] accumulator_base;
  logic signed [18:0] accumulator_next;
  logic [9:0]         held_i;

  // carrier phase, advanced by base and correction as summed at step 1, the cycle after
  // the sample, and held for both halves; the low half is added at step 2 and the high
  // half with its carry at step 3, well before the next sample takes its angle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else if (step == 3'd1) begin
      increment <= cfg_nco_base + carrier_corr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_carry <= 1'b0;
    end else if (dsp_clear) begin
      phase <= '0;
      phase_carry <= 1'b0;
    end else if (step == 3'd2) begin
      {phase_carry, phase[15:0]} <= {1'b0, phase[15:0]} + {1'b0, increment[15:0]};
    end else if (step == 3'd3) begin
      phase[31:16] <= phase[31:16] + increment[31:16] + {15'd0, phase_carry};
    end
  end

  // quarter-wave lookup
  assign table_angle = (step == 3'd1) ? angle + 10'd256 : angle;
  assign table_address = table_angle[8] ? ~table_angle[7:0] : table_angle[7:0];

  fe_sine_table u_sine_table (
    .address   (table_address),
    .magnitude (magnitude)
  );

  // shared multiplier
  always_comb begin
    case (step)
      3'd2: begin
        factor_sample = sample_i;
        factor_trig = cosine;
      end
      3'd3: begin
        factor_sample = sample_q;
        factor_trig = sine;
      end
      3'd4: begin
        factor_sample = sample_q;
        factor_trig = cosine;
      end
      default: begin
        factor_sample = sample_i;
        factor_trig = sine;
      end
    endcase
  end

  // i cos + q sin, then q cos - i sin
  always_comb begin
    case (step)
      3'd3, 3'd5: subtract = cosine_negative;
      3'd4: subtract = sine_negative;
      default: subtract = !sine_negative;
    endcase
  end

  assign accumulator_base = (step == 3'd3 || step == 3'd5) ? 19'sd128 : accumulator;
  assign accumulator_next = subtract ? accumulator_base - 19'(product) : accumulator_base + 19'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
      step <= '0;
      sample_i <= '0;
      sample_q <= '0;
      cosine <= '0;
      cosine_negative <= 1'b0;
      sine <= '0;
      sine_negative <= 1'b0;
      product <= '0;
      accumulator <= '0;
      held_i <= '0;
      derot_valid <= 1'b0;
      derot_i <= '0;
      derot_q <= '0;
    end else if (dsp_clear) begin
      step <= '0;
      derot_valid <= 1'b0;
    end else begin
      derot_valid <= 1'b0;

      if (step == 3'd0) begin
        if (raw_valid) begin
          sample_i <= raw_i;
          sample_q <= raw_q;
          angle <= phase[31:22];
          step <= 3'd1;
        end
      end else begin
        step <= (step == 3'd7) ? 3'd0 : step + 3'd1;
      end

      if (step == 3'd1) begin
        cosine <= magnitude;
        cosine_negative <= table_angle[9];
      end
      if (step == 3'd2) begin
        sine <= magnitude;
        sine_negative <= table_angle[9];
      end
      if (step >= 3'd2 && step <= 3'd5) begin
        product <= factor_sample * $signed({1'b0, factor_trig});
      end
      if (step >= 3'd3 && step <= 3'd6) begin
        accumulator <= accumulator_next;
      end

      // the sums stay within 362 after the shift, so they need no saturation
      if (step == 3'd5) begin
        held_i <= 10'(accumulator >>> 8);
      end
      if (step == 3'd7) begin
        derot_i <= held_i;
        derot_q <= 10'(accumulator >>> 8);
        derot_valid <= 1'b1;
      end
    end
  end

endmodule
