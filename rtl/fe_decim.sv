module fe_decim (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dsp_clear,
  input  logic       interp_valid,
  input  logic [9:0] interp_i,
  input  logic [9:0] interp_q,
  output logic [1:0] decim_phase,
  output logic       decim_valid,
  output logic [7:0] decim_i,
  output logic [7:0] decim_q
);

  // taps 1 3 5 7 7 5 3 1, two sums in flight
  logic [1:0]         stage;
  logic [1:0]         sample_phase;
  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [15:0] current_i;
  logic signed [15:0] current_q;
  logic signed [15:0] following_i;
  logic signed [15:0] following_q;
  logic               channel_q;
  logic signed [15:0] sample;
  logic signed [15:0] current;
  logic signed [15:0] following;
  logic signed [15:0] current_term;
  logic signed [15:0] following_term;
  logic signed [15:0] total;
  logic signed [15:0] carried;
  logic               complete;
  logic [7:0]         narrowed;

  // each sum starts at 64, which rounds the shift
  function automatic logic [7:0] narrow(input logic signed [15:0] value);
    logic signed [8:0] shifted;
    shifted = 9'(value >>> 7);
    if (shifted[8:7] == {2{shifted[8]}}) begin
      narrow = shifted[7:0];
    end else begin
      narrow = shifted[8] ? 8'h80 : 8'h7f;
    end
  endfunction

  // i then q through one datapath
  assign channel_q = stage == 2'd2;
  assign sample = 16'(channel_q ? sample_q : sample_i);
  assign current = channel_q ? current_q : current_i;
  assign following = channel_q ? following_q : following_i;

  // tap weights by phase
  always_comb begin
    case (sample_phase)
      2'd0: begin
        current_term = (sample <<< 1) + sample;
        following_term = (sample <<< 2) + sample;
      end
      2'd1: begin
        current_term = sample;
        following_term = (sample <<< 3) - sample;
      end
      2'd2: begin
        current_term = (sample <<< 3) - sample;
        following_term = sample;
      end
      default: begin
        current_term = (sample <<< 2) + sample;
        following_term = (sample <<< 1) + sample;
      end
    endcase
  end
  assign total = current + current_term;
  assign complete = sample_phase == 2'd1;
  assign carried = following + following_term;
  assign narrowed = narrow(total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decim_phase <= '0;
      stage <= '0;
      sample_phase <= '0;
      sample_i <= '0;
      sample_q <= '0;
      current_i <= 16'sd64;
      current_q <= 16'sd64;
      following_i <= 16'sd64;
      following_q <= 16'sd64;
      decim_valid <= 1'b0;
      decim_i <= '0;
      decim_q <= '0;
    end else if (dsp_clear) begin
      decim_phase <= '0;
      stage <= '0;
      current_i <= 16'sd64;
      current_q <= 16'sd64;
      following_i <= 16'sd64;
      following_q <= 16'sd64;
      decim_valid <= 1'b0;
    end else begin
      decim_valid <= 1'b0;
      if (interp_valid) begin
        decim_phase <= decim_phase + 2'd1;
        sample_phase <= decim_phase;
        sample_i <= interp_i;
        sample_q <= interp_q;
        stage <= 2'd1;
      end else if (stage != 2'd0) begin
        stage <= (stage == 2'd2) ? 2'd0 : 2'd2;
      end

      // output at phase 1
      if (stage == 2'd1) begin
        current_i <= complete ? carried : total;
        following_i <= complete ? 16'sd64 : carried;
        if (complete) begin
          decim_i <= narrowed;
        end
      end
      if (stage == 2'd2) begin
        current_q <= complete ? carried : total;
        following_q <= complete ? 16'sd64 : carried;
        if (complete) begin
          decim_q <= narrowed;
          decim_valid <= 1'b1;
        end
      end
    end
  end

endmodule
