module seq #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dsp_clear,
  input  logic        cmd_search,
  input  logic        cmd_passes,
  input  logic        cmd_abort,
  input  logic [3:0]  cfg_log2_len,
  input  logic [3:0]  cfg_snapshots_m1,
  input  logic [3:0]  cfg_dump_shift,
  input  logic [3:0]  cfg_energy_shift,
  input  logic [7:0]  cfg_pass_first,
  input  logic [7:0]  cfg_pass_count,
  input  logic [15:0] cfg_win_base,
  input  logic        cfg_snap_raw,
  input  logic        bist_busy,
  output logic        search_busy,
  output logic        search_done,
  output logic [7:0]  progress_passes,
  output logic [3:0]  progress_round,
  output logic        search_start,
  output logic        search_abort,
  output logic [3:0]  log2_len,
  output logic [3:0]  dump_shift,
  output logic [3:0]  energy_shift,
  output logic        capture_start,
  output logic        capture_raw,
  input  logic        capture_done,
  input  logic [15:0] snap_tb,
  output logic        pass_start,
  output logic [15:0] pass_index,
  output logic [12:0] pass_hypothesis,
  output logic [9:0]  pass_first_dump,
  output logic        pass_sort,
  input  logic        pass_done,
  input  logic        srch_idle,
  input  logic        egy_idle
);

  localparam int PASSES = (4096 + LANES - 1) / LANES;
  localparam logic [8:0] LAST_PASS = 9'(PASSES - 1);
  localparam logic [12:0] LANE_STEP = 13'(LANES);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    SETUP,
    PASS,
    DRAIN
  } state_t;

  state_t state;
  logic       accept;
  logic [8:0] range_end;
  logic [7:0] last_pass;
  logic       any_pass;
  logic [3:0] rounds_m1;
  logic [7:0] first_pass;
  logic [7:0] final_pass;
  logic       passes_enabled;
  logic [7:0] current_pass;
  logic [15:0] win_base;
  logic [12:0] first_hypothesis;
  logic [3:0] clamped_len;

  assign accept = (cmd_search || cmd_passes) && !cmd_abort && state == IDLE && !dsp_clear && !bist_busy;

  // pass range
  assign range_end = 9'(cfg_pass_first) + 9'(cfg_pass_count) - 9'd1;
  assign last_pass = (cfg_pass_count == 8'd0 || range_end > LAST_PASS) ? LAST_PASS[7:0] : range_end[7:0];
  assign any_pass = 9'(cfg_pass_first) <= LAST_PASS;

  always_comb begin
    clamped_len = cfg_log2_len;
    if (cfg_log2_len < 4'd6) begin
      clamped_len = 4'd6;
    end else if (cfg_log2_len > 4'd12) begin
      clamped_len = 4'd12;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_busy <= 1'b0;
      search_done <= 1'b0;
      search_start <= 1'b0;
      search_abort <= 1'b0;
      progress_passes <= '0;
      progress_round <= '0;
      log2_len <= 4'd9;
      dump_shift <= '0;
      energy_shift <= '0;
      capture_start <= 1'b0;
      capture_raw <= 1'b0;
      rounds_m1 <= '0;
      first_pass <= '0;
      final_pass <= '0;
      passes_enabled <= 1'b0;
      current_pass <= '0;
      win_base <= '0;
      first_hypothesis <= '0;
      pass_start <= 1'b0;
      pass_index <= '0;
      pass_hypothesis <= '0;
      pass_first_dump <= '0;
      pass_sort <= 1'b0;
    end else if (dsp_clear) begin
      state <= IDLE;
      search_busy <= 1'b0;
      search_done <= 1'b0;
      search_start <= 1'b0;
      search_abort <= 1'b0;
      progress_passes <= '0;
      progress_round <= '0;
      capture_start <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
      capture_start <= 1'b0;
      pass_start <= 1'b0;

      if (state != IDLE && cmd_abort) begin
        state <= IDLE;
        search_busy <= 1'b0;
        search_abort <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (accept) begin
              search_busy <= 1'b1;
              search_done <= 1'b0;
              search_start <= 1'b1;
              progress_passes <= '0;
              progress_round <= '0;
              log2_len <= clamped_len;
              dump_shift <= cfg_dump_shift;
              energy_shift <= cfg_energy_shift;
              capture_raw <= cfg_snap_raw;
              rounds_m1 <= cmd_search ? cfg_snapshots_m1 : 4'd0;
              first_pass <= cfg_pass_first;
              final_pass <= last_pass;
              passes_enabled <= any_pass;
              win_base <= cfg_win_base;
              first_hypothesis <= 13'(cfg_pass_first * LANE_STEP);
              if (cmd_search) begin
                capture_start <= 1'b1;
                state <= CAPTURE;
              end else if (any_pass) begin
                state <= SETUP;
              end else begin
                state <= DRAIN;
              end
            end
          end
          CAPTURE: begin
            if (capture_done && passes_enabled) begin
              state <= SETUP;
            end else if (capture_done && progress_round != rounds_m1) begin
              progress_round <= progress_round + 4'd1;
              capture_start <= 1'b1;
            end else if (capture_done) begin
              state <= DRAIN;
            end
          end
          SETUP: begin
            pass_start <= 1'b1;
            current_pass <= first_pass;
            pass_index <= snap_tb + win_base + 16'(first_hypothesis);
            pass_hypothesis <= first_hypothesis;
            pass_first_dump <= 10'(progress_round) << (4'd12 - log2_len);
            pass_sort <= progress_round == rounds_m1;
            state <= PASS;
          end
          PASS: begin
            if (pass_done) begin
              progress_passes <= progress_passes + 8'd1;
              if (current_pass != final_pass) begin
                pass_start <= 1'b1;
                current_pass <= current_pass + 8'd1;
                pass_index <= pass_index + 16'(LANE_STEP);
                pass_hypothesis <= pass_hypothesis + LANE_STEP;
              end else if (progress_round != rounds_m1) begin
                progress_round <= progress_round + 4'd1;
                progress_passes <= '0;
                capture_start <= 1'b1;
                state <= CAPTURE;
              end else begin
                state <= DRAIN;
              end
            end
          end
          DRAIN: begin
            if (srch_idle && egy_idle && !pass_done) begin
              search_busy <= 1'b0;
              search_done <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
