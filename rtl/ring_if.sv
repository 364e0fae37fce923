module ring_if (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_di,
  input  logic        ring_fi,
  output logic        ring_do,
  output logic        ring_fo,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_mode,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);

  // forward path
  logic [7:0] data_stage;
  logic [7:0] frame_stage;
  logic [6:1] replace_stage;

  // frame receiver
  logic        busy;
  logic        armed;
  logic [5:0]  bit_index;
  logic        frame_write;
  logic        frame_taken;
  logic [15:0] address;
  logic [31:0] data;
  logic        read_loaded;
  logic [5:0]  high_count;
  logic        ring_reset;

  // ring side of the handshake
  logic request;
  logic request_write;
  logic ack_ring;

  // core side of the handshake
  logic        abort_rst_n;
  logic        request_core;
  logic        pending;
  logic        done;
  logic [31:0] read_hold;

  // current bit
  logic       current_data;
  logic       current_frame;
  logic       frame_start;
  logic       discard;
  logic       last_bit;
  logic       hop_bits;
  logic [6:0] hop;
  logic [6:0] hop_next;
  logic       replace_bit;
  logic       issue_read;
  logic       issue_write;
  logic       handshake_idle;

  assign current_data = data_stage[0];
  assign current_frame = frame_stage[0];

  assign frame_start = !busy && armed && current_frame;
  assign discard = busy && current_frame;
  assign last_bit = busy && !current_frame && (bit_index == 6'd55);

  // The count leaves before the rest of the frame arrives, so a frame discarded after bit 7 still carries the
  // decremented count. Bits 1 to 7 sit in stages 6 down to 0 when bit 7 arrives.
  assign hop_bits = busy && !current_frame && (bit_index == 6'd7);
  assign hop = data_stage[6:0];
  assign hop_next = hop - 7'd1;

  assign replace_bit = busy && !current_frame && frame_taken && !frame_write && (bit_index >= 6'd24);

  assign handshake_idle = !request && !ack_ring;
  assign issue_read = busy && !current_frame && frame_taken && !frame_write && (bit_index == 6'd23) && handshake_idle;
  assign issue_write = last_bit && frame_taken && frame_write && handshake_idle;

  // eight stages from pin to pin
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_stage <= '0;
      frame_stage <= '0;
    end else begin
      frame_stage <= {frame_stage[6:0], ring_fi};
      data_stage[0] <= ring_di;
      if (hop_bits) begin
        data_stage[7:1] <= hop_next;
      end else begin
        data_stage[6:1] <= data_stage[5:0];
        data_stage[7] <= replace_stage[6] ? data[31] : data_stage[6];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      replace_stage <= '0;
    end else if (ring_reset) begin
      replace_stage <= '0;
    end else begin
      replace_stage <= {replace_stage[5:1], replace_bit};
    end
  end

  // ring reset after 64 cycles of ring_fi high
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      high_count <= '0;
      ring_reset <= 1'b0;
    end else if (!current_frame) begin
      high_count <= '0;
      ring_reset <= 1'b0;
    end else begin
      high_count <= high_count + 6'd1;
      if (high_count == 6'd63) begin
        ring_reset <= 1'b1;
      end
    end
  end

  // frame state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      armed <= 1'b1;
      bit_index <= '0;
      frame_write <= 1'b0;
      frame_taken <= 1'b0;
    end else if (ring_reset) begin
      busy <= 1'b0;
      armed <= 1'b1;
      bit_index <= '0;
      frame_write <= 1'b0;
      frame_taken <= 1'b0;
    end else begin
      armed <= last_bit || (!busy && !current_frame);

      if (frame_start) begin
        busy <= 1'b1;
        bit_index <= 6'd1;
        frame_write <= current_data;
        frame_taken <= 1'b0;
      end else if (discard || last_bit) begin
        busy <= 1'b0;
        bit_index <= '0;
      end else if (busy) begin
        bit_index <= bit_index + 6'd1;
      end

      if (hop_bits) begin
        frame_taken <= (hop == 7'd0);
      end
    end
  end

  // address and data fields
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      address <= '0;
    end else if (ring_reset) begin
      address <= '0;
    end else if (busy && !current_frame && (bit_index >= 6'd8) && (bit_index <= 6'd23)) begin
      address <= {address[14:0], current_data};
    end
  end

  // a read loads the field from the core and sends it out as the frame passes
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data <= '0;
      read_loaded <= 1'b0;
    end else if (ring_reset) begin
      data <= '0;
      read_loaded <= 1'b0;
    end else begin
      if (issue_read) begin
        read_loaded <= 1'b0;
      end

      if (request && ack_ring && !request_write) begin
        data <= read_hold;
        read_loaded <= 1'b1;
      end else if (replace_stage[6]) begin
        data <= {data[30:0], 1'b0};
      end else if (busy && !current_frame && frame_write && (bit_index >= 6'd24)) begin
        data <= {data[30:0], current_data};
      end
    end
  end

  // request toward the core, four-phase
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
    end else if (ring_reset) begin
      request <= 1'b0;
      request_write <= 1'b0;
    end else if (issue_read || issue_write) begin
      request <= 1'b1;
      request_write <= issue_write;
    end else if (ack_ring) begin
      request <= 1'b0;
    end
  end

  sync_bit u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (done),
    .q     (ack_ring)
  );

  assign ring_do = data_stage[7];
  assign ring_fo = frame_stage[7];

  // core side, cleared by the ring reset as well
  rst_sync u_abort_sync (
    .clk          (clk),
    .arst_n       (rst_n && !(ring_reset && !tst_mode)),
    .bypass       (tst_mode),
    .bypass_rst_n (rst_n),
    .rst_n_out    (abort_rst_n)
  );

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (abort_rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk or negedge abort_rst_n) begin
    if (!abort_rst_n) begin
      pending <= 1'b0;
      done <= 1'b0;
      read_hold <= '0;
    end else begin
      if (request_core && !pending && !done) begin
        pending <= 1'b1;
      end

      if (pending && reg_ack) begin
        pending <= 1'b0;
        done <= 1'b1;
        read_hold <= reg_rdata;
      end

      if (done && !request_core) begin
        done <= 1'b0;
      end
    end
  end

  // fields stay put while a request is pending
  assign reg_req = pending;
  assign reg_write = request_write;
  assign reg_addr = address;
  assign reg_wdata = data;

  // in test mode the core side runs at the ring's rate and misses the data field
  read_ready: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || tst_mode) (!replace_stage[6] || read_loaded));

endmodule
