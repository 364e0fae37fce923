module regs #(
  parameter int LANES = 24
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_ack,

  output logic              snap_win_req,
  output logic              egy_win_req,
  output logic [11:0]       win_addr,
  input  logic [31:0]       snap_win_rdata,
  input  logic              snap_win_ack,
  input  logic [31:0]       egy_win_rdata,
  input  logic              egy_win_ack,

  output logic              ctrl_adc_reset,
  output logic              ctrl_dsp_reset,
  output logic              ctrl_snap_raw,
  output logic              ctrl_fll_enable,
  output logic              ctrl_timing_enable,
  output logic              cmd_search,
  output logic              cmd_passes,
  output logic              cmd_abort,
  output logic              cmd_bist_start,

  output logic [3:0]        cfg_log2_len,
  output logic [3:0]        cfg_snapshots,
  output logic [3:0]        cfg_dump_shift,
  output logic [3:0]        cfg_energy_shift,
  output logic [7:0]        cfg_pass_first,
  output logic [7:0]        cfg_pass_count,
  output logic [15:0]       cfg_win_base,
  output logic [31:0]       cfg_nco_base,
  output logic [3:0]        cfg_fll_scale_shift,
  output logic [3:0]        cfg_fll_kp_shift,
  output logic [3:0]        cfg_fll_ki_shift,
  output logic [15:0]       cfg_dac_init,
  output logic [2:0]        cfg_fng_enable,
  output logic [2:0][11:0]  cfg_fng_hyp,
  output logic [2:0][8:0]   cfg_fng_chips,
  output logic [2:0][3:0]   cfg_fng_kp_shift,
  output logic [2:0][3:0]   cfg_fng_ki_shift,
  output logic [2:0][3:0]   cfg_fng_scale_shift,
  output logic [2:0]        fng_assign,

  input  logic              search_busy,
  input  logic              search_done,
  input  logic              overload,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_pass,
  input  logic              bist_fail,
  input  logic              dac_busy,
  input  logic [15:0]       snap_tb,
  input  logic [15:0]       tb_count,
  input  logic [7:0]        progress_passes,
  input  logic [3:0]        progress_round,
  input  logic [7:0][11:0]  top_hyp,
  input  logic [7:0]        top_valid,
  input  logic [7:0][15:0]  top_energy,
  input  logic [31:0]       carrier_corr,
  input  logic [31:0]       timing_corr,
  input  logic [15:0]       dac_word,
  input  logic [2:0]        fng_locked,
  input  logic [2:0][7:0]   fng_dumps,
  input  logic [2:0][31:0]  fng_rate,
  input  logic [2:0][9:0]   fng_prompt_i,
  input  logic [2:0][9:0]   fng_prompt_q
);

  // ID[15:8] is the revision
  localparam logic [31:0] ID_VALUE = {16'h5053, 8'h02, 8'(LANES)};

  logic        accept;
  logic        active;
  logic        write_strobe;
  logic        snap_window;
  logic        egy_window;
  logic [31:0] read_value;
  logic [3:0]  clamped_log2_len;
  logic [8:0]  clamped_chips;
  logic [4:0]  finger_offset;
  logic [1:0]  finger;
  logic        finger_space;

  // one access at a time, acknowledged one cycle after the data are ready
  assign accept = reg_req && !active && !reg_ack;
  assign write_strobe = accept && reg_write;
  assign snap_window = (reg_addr[15:11] == 5'b00010);
  assign egy_window = (reg_addr[15:12] == 4'h2);

  // finger f at 0x30 + 8 f
  assign finger_offset = reg_addr[4:0] - 5'h10;
  assign finger = finger_offset[4:3];
  assign finger_space = (reg_addr[15:8] == 8'h00) && (reg_addr[7:0] >= 8'h30) && (reg_addr[7:0] < 8'h48) && (finger_offset[2:0] <= 3'd5);

  always_comb begin
    clamped_log2_len = reg_wdata[3:0];
    if (reg_wdata[3:0] < 4'd6) begin
      clamped_log2_len = 4'd6;
    end else if (reg_wdata[3:0] > 4'd12) begin
      clamped_log2_len = 4'd12;
    end
  end

  always_comb begin
    clamped_chips = reg_wdata[8:0];
    if (reg_wdata[8:0] < 9'd16) begin
      clamped_chips = 9'd16;
    end else if (reg_wdata[8:0] > 9'd256) begin
      clamped_chips = 9'd256;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (finger_space) begin
      case (finger_offset[2:0])
        3'd0: read_value = {31'd0, cfg_fng_enable[finger]};
        3'd1: read_value = {20'd0, cfg_fng_hyp[finger]};
        3'd2: read_value = {8'd0, cfg_fng_scale_shift[finger], cfg_fng_ki_shift[finger], cfg_fng_kp_shift[finger], 3'd0, cfg_fng_chips[finger]};
        3'd3: read_value = {16'd0, fng_dumps[finger], 7'd0, fng_locked[finger]};
        3'd4: read_value = fng_rate[finger];
        3'd5: read_value = {16'($signed(fng_prompt_q[finger])), 16'($signed(fng_prompt_i[finger]))};
        default: read_value = '0;
      endcase
    end else if (reg_addr[15:3] == 13'h0002) begin
      read_value = {top_energy[reg_addr[2:0]], top_valid[reg_addr[2:0]], 3'd0, top_hyp[reg_addr[2:0]]};
    end else begin
      case (reg_addr)
        16'h0000: read_value = ID_VALUE;
        16'h0001: read_value = {27'd0, ctrl_timing_enable, ctrl_fll_enable, ctrl_snap_raw, ctrl_dsp_reset, ctrl_adc_reset};
        16'h0003: read_value = {20'd0, dac_busy, fng_locked[2], fng_locked[1], fng_locked[0], 1'b0, bist_fail, bist_pass, bist_done, bist_busy, overload, search_done, search_busy};
        16'h0004: read_value = {16'd0, cfg_energy_shift, cfg_dump_shift, cfg_snapshots, cfg_log2_len};
        16'h0005: read_value = {8'd0, cfg_pass_count, 8'd0, cfg_pass_first};
        16'h0006: read_value = {16'd0, cfg_win_base};
        16'h0007: read_value = {16'd0, snap_tb};
        16'h0008: read_value = {16'd0, tb_count};
        16'h0009: read_value = {12'd0, progress_round, 8'd0, progress_passes};
        16'h0020: read_value = cfg_nco_base;
        16'h0021: read_value = carrier_corr;
        16'h0022: read_value = timing_corr;
        16'h0028: read_value = {20'd0, cfg_fll_ki_shift, cfg_fll_kp_shift, cfg_fll_scale_shift};
        16'h0029: read_value = {16'd0, dac_word};
        16'h002A: read_value = {16'd0, cfg_dac_init};
        default: read_value = '0;
      endcase
    end
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      snap_win_req <= 1'b0;
      egy_win_req <= 1'b0;
      win_addr <= '0;
    end else begin
      reg_ack <= 1'b0;

      if (!reg_req) begin
        // the ring reset withdrew the request
        active <= 1'b0;
        snap_win_req <= 1'b0;
        egy_win_req <= 1'b0;
      end else if (accept) begin
        if (!reg_write && !bist_busy && snap_window) begin
          active <= 1'b1;
          snap_win_req <= 1'b1;
          win_addr <= reg_addr[11:0];
        end else if (!reg_write && !bist_busy && egy_window) begin
          active <= 1'b1;
          egy_win_req <= 1'b1;
          win_addr <= reg_addr[11:0];
        end else begin
          reg_ack <= 1'b1;
          reg_rdata <= reg_write ? '0 : read_value;
        end
      end else if (snap_win_req && snap_win_ack) begin
        active <= 1'b0;
        snap_win_req <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= snap_win_rdata;
      end else if (egy_win_req && egy_win_ack) begin
        active <= 1'b0;
        egy_win_req <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= egy_win_rdata;
      end
    end
  end

  // configuration written by the ring only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_adc_reset <= 1'b0;
      ctrl_dsp_reset <= 1'b0;
      ctrl_snap_raw <= 1'b0;
      ctrl_fll_enable <= 1'b0;
      ctrl_timing_enable <= 1'b0;
      cfg_log2_len <= 4'd9;
      cfg_snapshots <= 4'd0;
      cfg_dump_shift <= 4'd9;
      cfg_energy_shift <= 4'd6;
      cfg_pass_first <= '0;
      cfg_pass_count <= '0;
      cfg_win_base <= '0;
      cfg_nco_base <= '0;
      cfg_fll_scale_shift <= 4'd9;
      cfg_fll_kp_shift <= 4'd2;
      cfg_fll_ki_shift <= 4'd8;
      cfg_dac_init <= 16'h8000;
    end else if (write_strobe) begin
      case (reg_addr)
        16'h0001: begin
          ctrl_adc_reset <= reg_wdata[0];
          ctrl_dsp_reset <= reg_wdata[1];
          ctrl_snap_raw <= reg_wdata[2];
          ctrl_fll_enable <= reg_wdata[3];
          ctrl_timing_enable <= reg_wdata[4];
        end
        16'h0004: begin
          cfg_log2_len <= clamped_log2_len;
          cfg_snapshots <= reg_wdata[7:4];
          cfg_dump_shift <= reg_wdata[11:8];
          cfg_energy_shift <= reg_wdata[15:12];
        end
        16'h0005: begin
          cfg_pass_first <= reg_wdata[7:0];
          cfg_pass_count <= reg_wdata[23:16];
        end
        16'h0006: cfg_win_base <= reg_wdata[15:0];
        16'h0020: cfg_nco_base <= reg_wdata;
        16'h0028: begin
          cfg_fll_scale_shift <= reg_wdata[3:0];
          cfg_fll_kp_shift <= reg_wdata[7:4];
          cfg_fll_ki_shift <= reg_wdata[11:8];
        end
        16'h002A: cfg_dac_init <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // finger registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fng_enable <= '0;
      cfg_fng_hyp <= '0;
      cfg_fng_chips <= {3{9'd64}};
      cfg_fng_kp_shift <= {3{4'd5}};
      cfg_fng_ki_shift <= {3{4'd1}};
      cfg_fng_scale_shift <= {3{4'd9}};
      fng_assign <= '0;
    end else begin
      fng_assign <= '0;
      if (write_strobe && finger_space) begin
        case (finger_offset[2:0])
          3'd0: begin
            cfg_fng_enable[finger] <= reg_wdata[0];
            fng_assign[finger] <= reg_wdata[0] && !cfg_fng_enable[finger];
          end
          3'd1: begin
            cfg_fng_hyp[finger] <= reg_wdata[11:0];
            fng_assign[finger] <= cfg_fng_enable[finger];
          end
          3'd2: begin
            cfg_fng_chips[finger] <= clamped_chips;
            cfg_fng_kp_shift[finger] <= reg_wdata[15:12];
            cfg_fng_ki_shift[finger] <= reg_wdata[19:16];
            cfg_fng_scale_shift[finger] <= reg_wdata[23:20];
          end
          default: ;
        endcase
      end
    end
  end

  // command pulses, refused while the units behind them are busy or in reset. bist_busy rises a cycle after the
  // write, so a search command written with bist_start is refused by that bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_search <= 1'b0;
      cmd_passes <= 1'b0;
      cmd_abort <= 1'b0;
      cmd_bist_start <= 1'b0;
    end else begin
      cmd_search <= write_strobe && (reg_addr == 16'h0002) && reg_wdata[0] && !reg_wdata[3] && !ctrl_dsp_reset && !bist_busy && !search_busy;
      cmd_passes <= write_strobe && (reg_addr == 16'h0002) && reg_wdata[1] && !reg_wdata[3] && !ctrl_dsp_reset && !bist_busy && !search_busy;
      cmd_abort <= write_strobe && (reg_addr == 16'h0002) && reg_wdata[2];
      cmd_bist_start <= write_strobe && (reg_addr == 16'h0002) && reg_wdata[3] && !search_busy && !bist_busy;
    end
  end

endmodule
