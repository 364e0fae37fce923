module egy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dsp_clear,
  input  logic         search_start,
  input  logic         search_abort,
  input  logic [3:0]   dump_shift,
  input  logic [3:0]   energy_shift,
  input  logic         dump_valid,
  input  logic [20:0]  dump_i,
  input  logic [20:0]  dump_q,
  input  logic [11:0]  dump_hypothesis,
  input  logic         dump_masked,
  input  logic [9:0]   dump_index,
  input  logic         dump_sort,
  output logic         idle,
  output logic         overload,
  output logic [127:0] top_energy_flat,
  output logic [95:0]  top_hyp_flat,
  output logic [7:0]   top_valid,
  output logic [1:0]   mem_men,
  output logic         mem_wen,
  output logic         mem_ren,
  output logic [8:0]   mem_addr,
  output logic [63:0]  mem_din,
  output logic [63:0]  mem_bm,
  input  logic [127:0] mem_dout,
  input  logic         bist_busy,
  input  logic         win_req,
  input  logic [11:0]  win_addr,
  output logic [31:0]  win_rdata,
  output logic         win_ack
);

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_WAIT,
    WINDOW_READ,
    WINDOW_DATA,
    WINDOW_ACK
  } window_state_t;

  logic stop;

  logic        scale_valid;
  logic [8:0]  scale_i;
  logic [8:0]  scale_q;
  logic [14:0] scale_dither;
  logic [11:0] scale_hypothesis;
  logic        scale_masked;
  logic        scale_first;
  logic        scale_sort;

  logic        square_valid;
  logic [17:0] square_i;
  logic [17:0] square_q;
  logic [14:0] square_dither;
  logic [11:0] square_hypothesis;
  logic        square_masked;
  logic        square_first;
  logic        square_sort;

  logic        sum_valid;
  logic [19:0] sum_energy;
  logic [11:0] sum_hypothesis;
  logic        sum_masked;
  logic        sum_first;
  logic        sum_sort;

  logic [19:0] shifted;
  logic        term_valid;
  logic [15:0] term_energy;
  logic        term_over;
  logic [11:0] term_hypothesis;
  logic        term_masked;
  logic        term_first;
  logic        term_sort;

  logic [15:0] energy_line [5];
  logic [4:0]  masked_line;
  logic [1:0]  first_line;
  logic [1:0]  sort_line;
  logic [9:0]  word_line [2];

  logic        rmw_read;
  logic        read_pending;
  logic        write_pending;
  logic [63:0] update_energy;
  logic [3:0]  update_masked;
  logic        update_first;
  logic        update_sort;
  logic [9:0]  update_word;
  logic [63:0] read_data [2];
  logic [63:0] stored_energy;
  logic [63:0] write_data;
  logic [3:0]  write_saturated;

  logic [15:0] sort_energy [4];
  logic [3:0]  sort_valid;
  logic [11:0] sort_hypothesis;

  logic [15:0] top_energy [8];
  logic [11:0] top_hypothesis [8];
  logic [7:0]  above;
  logic [7:0]  above_previous;

  window_state_t window_state;
  logic        window_issue;
  logic [11:0] window_address;
  logic [63:0] window_word;
  logic [15:0] window_field;

  assign stop = search_abort || dsp_clear;

  // Only the magnitude is kept, since the next stage squares it.
  function automatic logic [8:0] scale(input logic [20:0] value, input logic [3:0] shift);
    logic [20:0] shifted_value;
    logic        negative;
    logic        in_range;
    shifted_value = 21'($signed(value) >>> shift);
    negative = shifted_value[20];
    in_range = negative ? (&shifted_value[20:9] && shifted_value[8:0] != 9'd0) : shifted_value[20:9] == 12'd0;
    if (!in_range) begin
      scale = 9'd511;
    end else if (negative) begin
      scale = 9'd0 - shifted_value[8:0];
    end else begin
      scale = shifted_value[8:0];
    end
  endfunction

  // Row i adds x_i (2^2i + x_j 2^(i+j+1) for every j > i), half the partial products of a multiplier.
  function automatic logic [17:0] square(input logic [8:0] value);
    logic [17:0] row_value;
    square = '0;
    for (int row = 0; row < 9; row++) begin
      row_value = ((18'(value) >> (row + 1)) << (2 * row + 2)) | (18'd1 << (2 * row));
      square = square + (row_value & {18{value[row]}});
    end
  endfunction

  // scale and dither
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_i <= '0;
      scale_q <= '0;
      scale_dither <= '0;
      scale_hypothesis <= '0;
      scale_masked <= 1'b0;
      scale_first <= 1'b0;
      scale_sort <= 1'b0;
    end else begin
      scale_valid <= dump_valid && !stop;
      scale_i <= scale(dump_i, dump_shift);
      scale_q <= scale(dump_q, dump_shift);
      scale_dither <= {2'b00, dump_index, 3'b000} & 15'((16'd1 << energy_shift) - 16'd1);
      scale_hypothesis <= dump_hypothesis;
      scale_masked <= dump_masked;
      scale_first <= dump_index == 10'd0;
      scale_sort <= dump_sort;
    end
  end

  // squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_i <= '0;
      square_q <= '0;
      square_dither <= '0;
      square_hypothesis <= '0;
      square_masked <= 1'b0;
      square_first <= 1'b0;
      square_sort <= 1'b0;
    end else begin
      square_valid <= scale_valid && !stop;
      square_i <= square(scale_i);
      square_q <= square(scale_q);
      square_dither <= scale_dither;
      square_hypothesis <= scale_hypothesis;
      square_masked <= scale_masked;
      square_first <= scale_first;
      square_sort <= scale_sort;
    end
  end

  // sum of squares plus dither
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_energy <= '0;
      sum_hypothesis <= '0;
      sum_masked <= 1'b0;
      sum_first <= 1'b0;
      sum_sort <= 1'b0;
    end else begin
      sum_valid <= square_valid && !stop;
      sum_energy <= 20'(square_i) + 20'(square_q) + 20'(square_dither);
      sum_hypothesis <= square_hypothesis;
      sum_masked <= square_masked;
      sum_first <= square_first;
      sum_sort <= square_sort;
    end
  end

  // energy shift with saturation
  assign shifted = sum_energy >> energy_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_energy <= '0;
      term_over <= 1'b0;
      term_hypothesis <= '0;
      term_masked <= 1'b0;
      term_first <= 1'b0;
      term_sort <= 1'b0;
    end else begin
      term_valid <= sum_valid && !stop;
      term_energy <= shifted[19:16] != 4'd0 ? 16'hffff : shifted[15:0];
      term_over <= shifted[19:16] != 4'd0;
      term_hypothesis <= sum_hypothesis;
      term_masked <= sum_masked;
      term_first <= sum_first;
      term_sort <= sum_sort;
    end
  end

  // The fourth lane of a word starts the accumulate. A chain burst has no gaps, so the other three
  // lanes of the word are the three terms before it.
  assign rmw_read = term_valid && term_hypothesis[1:0] == 2'd3 && !stop;

  // accumulate pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        energy_line[stage] <= '0;
      end
      masked_line <= '0;
      first_line <= '0;
      sort_line <= '0;
      word_line[0] <= '0;
      word_line[1] <= '0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      energy_line[0] <= term_energy;
      for (int stage = 1; stage < 5; stage++) begin
        energy_line[stage] <= energy_line[stage-1];
      end
      masked_line <= {masked_line[3:0], term_masked};
      first_line <= {first_line[0], term_first};
      sort_line <= {sort_line[0], term_sort};
      word_line[0] <= term_hypothesis[11:2];
      word_line[1] <= word_line[0];
      read_pending <= rmw_read;
      write_pending <= read_pending && !stop;
    end
  end

  // Each macro's read data are registered at its pins and selected in the add cycle, because the
  // macros' clock-to-output leaves no time for a mux in front of the first register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data[0] <= '0;
      read_data[1] <= '0;
    end else begin
      read_data[0] <= mem_dout[63:0];
      read_data[1] <= mem_dout[127:64];
    end
  end

  assign update_word = word_line[1];
  assign update_first = first_line[1];
  assign update_sort = sort_line[1];
  assign stored_energy = read_data[update_word[0]];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [16:0] total;
    logic [15:0] saturated;
    assign update_energy[16*slot +: 16] = energy_line[4-slot];
    assign update_masked[slot] = masked_line[4-slot];
    assign total = {1'b0, stored_energy[16*slot +: 16]} + {1'b0, update_energy[16*slot +: 16]};
    assign saturated = total[16] ? 16'hffff : total[15:0];
    assign write_data[16*slot +: 16] = update_first ? update_energy[16*slot +: 16] : saturated;
    assign write_saturated[slot] = !update_first && total[16] && !update_masked[slot];
  end

  // sticky overload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overload <= 1'b0;
    end else if (dsp_clear || search_start) begin
      overload <= 1'b0;
    end else if ((term_valid && term_over && !term_masked) || (write_pending && |write_saturated)) begin
      overload <= 1'b1;
    end
  end

  // memory ports
  assign window_issue = window_state == WINDOW_WAIT && !bist_busy && !rmw_read && !write_pending;

  always_comb begin
    mem_men = 2'b00;
    mem_ren = 1'b0;
    mem_wen = 1'b0;
    mem_addr = window_address[11:3];
    if (write_pending) begin
      mem_men[update_word[0]] = 1'b1;
      mem_wen = 1'b1;
      mem_addr = update_word[9:1];
    end else if (rmw_read) begin
      mem_men[term_hypothesis[2]] = 1'b1;
      mem_ren = 1'b1;
      mem_addr = term_hypothesis[11:3];
    end else if (window_issue) begin
      mem_men[window_address[2]] = 1'b1;
      mem_ren = 1'b1;
    end
  end

  assign mem_din = write_data;

  for (genvar slot = 0; slot < 4; slot++) begin : g_mask
    assign mem_bm[16*slot +: 16] = {16{!update_masked[slot]}};
  end

  // sorter feed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        sort_energy[slot] <= '0;
      end
      sort_valid <= '0;
      sort_hypothesis <= '0;
    end else if (stop) begin
      sort_valid <= '0;
    end else if (write_pending && update_sort) begin
      for (int slot = 0; slot < 4; slot++) begin
        sort_energy[slot] <= write_data[16*slot +: 16];
      end
      sort_valid <= ~update_masked;
      sort_hypothesis <= {update_word, 2'b00};
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        sort_energy[slot] <= sort_energy[slot+1];
      end
      sort_energy[3] <= '0;
      sort_valid <= {1'b0, sort_valid[3:1]};
      sort_hypothesis <= sort_hypothesis + 12'd1;
    end
  end

  // top 8 insertion
  for (genvar entry = 0; entry < 8; entry++) begin : g_above
    assign above[entry] = !top_valid[entry] || sort_energy[0] > top_energy[entry];
  end

  assign above_previous = {above[6:0], 1'b0};

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [15:0] previous_energy;
    logic [11:0] previous_hypothesis;
    logic        previous_valid;

    if (entry == 0) begin : g_first
      assign previous_energy = '0;
      assign previous_hypothesis = '0;
      assign previous_valid = 1'b0;
    end else begin : g_next
      assign previous_energy = top_energy[entry-1];
      assign previous_hypothesis = top_hypothesis[entry-1];
      assign previous_valid = top_valid[entry-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        top_energy[entry] <= '0;
        top_hypothesis[entry] <= '0;
        top_valid[entry] <= 1'b0;
      end else if (dsp_clear || search_start) begin
        top_energy[entry] <= '0;
        top_hypothesis[entry] <= '0;
        top_valid[entry] <= 1'b0;
      end else if (sort_valid[0] && above_previous[entry]) begin
        top_energy[entry] <= previous_energy;
        top_hypothesis[entry] <= previous_hypothesis;
        top_valid[entry] <= previous_valid;
      end else if (sort_valid[0] && above[entry]) begin
        top_energy[entry] <= sort_energy[0];
        top_hypothesis[entry] <= sort_hypothesis;
        top_valid[entry] <= 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_top
    assign top_energy_flat[16*entry +: 16] = top_energy[entry];
    assign top_hyp_flat[12*entry +: 12] = top_hypothesis[entry];
  end

  // energy window
  assign window_word = read_data[window_address[2]];
  assign window_field = window_word[16*window_address[1:0] +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      window_address <= '0;
      win_rdata <= '0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (win_req) begin
            window_address <= win_addr;
            window_state <= WINDOW_WAIT;
          end
        end
        WINDOW_WAIT: begin
          if (bist_busy) begin
            win_rdata <= '0;
            window_state <= WINDOW_ACK;
          end else if (window_issue) begin
            window_state <= WINDOW_READ;
          end
        end
        WINDOW_READ: begin
          window_state <= WINDOW_DATA;
        end
        WINDOW_DATA: begin
          win_rdata <= {16'd0, window_field};
          window_state <= WINDOW_ACK;
        end
        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  assign win_ack = window_state == WINDOW_ACK;

  assign idle = !(scale_valid || square_valid || sum_valid || term_valid || read_pending || write_pending
                  || |sort_valid);

  // lanes of a word in order
  assert property (@(posedge clk) disable iff (!rst_n)
    !rmw_read || ($past(term_valid, 3) && $past(term_hypothesis, 3) == {term_hypothesis[11:2], 2'd0}));

  // write two cycles after the read
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rmw_read, 2) || $past(stop)
      || (mem_wen && mem_men == $past(mem_men, 2) && mem_addr == $past(mem_addr, 2)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !mem_wen || $past(rmw_read, 2));

endmodule
