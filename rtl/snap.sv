module snap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dsp_clear,
  input  logic         search_abort,
  input  logic         capture_start,
  input  logic         capture_raw,
  output logic         capture_done,
  output logic [15:0]  snap_tb,
  input  logic [15:0]  tb_count,
  input  logic         decim_valid,
  input  logic [7:0]   decim_i,
  input  logic [7:0]   decim_q,
  input  logic         raw_valid,
  input  logic [7:0]   raw_i,
  input  logic [7:0]   raw_q,
  input  logic         read_start,
  output logic         sample_valid,
  output logic [7:0]   sample_i,
  output logic [7:0]   sample_q,
  output logic [3:0]   mem_men,
  output logic         mem_wen,
  output logic         mem_ren,
  output logic [8:0]   mem_addr,
  output logic [31:0]  mem_din,
  output logic [31:0]  mem_bm,
  input  logic [127:0] mem_dout,
  input  logic         bist_busy,
  input  logic         win_req,
  input  logic [10:0]  win_addr,
  output logic [31:0]  win_rdata,
  output logic         win_ack
);

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_ARM,
    CAPTURE_RUN
  } capture_state_t;

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_WAIT,
    WINDOW_READ,
    WINDOW_DATA,
    WINDOW_ACK
  } window_state_t;

  logic stop;

  capture_state_t capture_state;
  logic        raw_mode;
  logic [11:0] capture_count;
  logic        input_valid;
  logic [15:0] input_sample;
  logic [15:0] even_sample;
  logic        write_pending;
  logic [1:0]  write_macro;
  logic [8:0]  write_addr;
  logic [31:0] write_word;

  logic        reading;
  logic [11:0] read_count;
  logic        read_issue;
  logic        fetch_valid;
  logic        word_valid;
  logic        odd_pending;
  logic [1:0]  read_macro;
  logic [31:0] read_data [4];
  logic [31:0] read_word;
  logic [15:0] odd_sample;

  window_state_t window_state;
  logic        window_issue;
  logic [10:0] window_address;

  assign stop = search_abort || dsp_clear;

  // snapshot capture
  assign input_valid = raw_mode ? raw_valid : decim_valid;
  assign input_sample = raw_mode ? {raw_q, raw_i} : {decim_q, decim_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
      raw_mode <= 1'b0;
      capture_count <= '0;
      capture_done <= 1'b0;
      snap_tb <= '0;
      even_sample <= '0;
      write_pending <= 1'b0;
      write_macro <= '0;
      write_addr <= '0;
      write_word <= '0;
    end else if (stop) begin
      capture_state <= CAPTURE_IDLE;
      capture_done <= 1'b0;
      write_pending <= 1'b0;
      if (dsp_clear) begin
        snap_tb <= '0;
      end
    end else begin
      capture_done <= 1'b0;
      write_pending <= 1'b0;
      case (capture_state)
        CAPTURE_IDLE: begin
          if (capture_start) begin
            raw_mode <= capture_raw;
            capture_count <= '0;
            if (capture_raw) begin
              capture_state <= CAPTURE_ARM;
            end else begin
              capture_state <= CAPTURE_RUN;
            end
          end
        end
        CAPTURE_ARM: begin
          if (raw_valid && raw_i == 8'h80 && raw_q == 8'h80) begin
            capture_state <= CAPTURE_RUN;
          end
        end
        CAPTURE_RUN: begin
          if (input_valid) begin
            capture_count <= capture_count + 12'd1;
            if (capture_count == 12'd0) begin
              snap_tb <= tb_count;
            end
            if (!capture_count[0]) begin
              even_sample <= input_sample;
            end else begin
              write_pending <= 1'b1;
              write_macro <= capture_count[11:10];
              write_addr <= capture_count[9:1];
              write_word <= {input_sample, even_sample};
            end
            if (capture_count == 12'hfff) begin
              capture_done <= 1'b1;
              capture_state <= CAPTURE_IDLE;
            end
          end
        end
        default: begin
          capture_state <= CAPTURE_IDLE;
        end
      endcase
    end
  end

  // pass read-out
  assign read_issue = reading && !read_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      odd_pending <= 1'b0;
    end else if (stop) begin
      reading <= 1'b0;
      read_count <= '0;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      fetch_valid <= read_issue;
      word_valid <= fetch_valid;
      odd_pending <= word_valid;
      if (read_start) begin
        reading <= 1'b1;
        read_count <= '0;
      end else if (reading) begin
        read_count <= read_count + 12'd1;
        if (read_count == 12'hfff) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Each macro's read data are registered at its pins and selected a cycle later, because the
  // macros' clock-to-output leaves no time for a mux in front of the first register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < 4; macro++) begin
        read_data[macro] <= '0;
      end
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        read_data[macro] <= mem_dout[32*macro +: 32];
      end
    end
  end

  // samples
  assign read_word = read_data[read_macro];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro <= '0;
      odd_sample <= '0;
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      if (read_issue) begin
        read_macro <= read_count[11:10];
      end
      sample_valid <= (word_valid || odd_pending) && !stop;
      if (word_valid) begin
        sample_i <= read_word[7:0];
        sample_q <= read_word[15:8];
        odd_sample <= read_word[31:16];
      end else if (odd_pending) begin
        sample_i <= odd_sample[7:0];
        sample_q <= odd_sample[15:8];
      end
    end
  end

  // memory ports
  assign window_issue = window_state == WINDOW_WAIT && !bist_busy && !read_issue && !write_pending;

  always_comb begin
    mem_men = 4'b0000;
    mem_wen = 1'b0;
    mem_ren = 1'b0;
    mem_addr = window_address[8:0];
    if (write_pending) begin
      mem_men[write_macro] = 1'b1;
      mem_wen = 1'b1;
      mem_addr = write_addr;
    end else if (read_issue) begin
      mem_men[read_count[11:10]] = 1'b1;
      mem_ren = 1'b1;
      mem_addr = read_count[9:1];
    end else if (window_issue) begin
      mem_men[window_address[10:9]] = 1'b1;
      mem_ren = 1'b1;
    end
  end

  assign mem_din = write_word;
  assign mem_bm = '1;

  // snapshot window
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
          win_rdata <= read_data[window_address[10:9]];
          window_state <= WINDOW_ACK;
        end
        default: begin
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  assign win_ack = window_state == WINDOW_ACK;

  // no capture during read-out
  assert property (@(posedge clk) disable iff (!rst_n) !(write_pending && read_issue));

endmodule
