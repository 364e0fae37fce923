module psync_core #(
  parameter int LANES = 24
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic [7:0] adc_d,
  output logic       dac_sclk,
  output logic       dac_sdo,
  output logic       dac_csn,
  output logic [3:0] sts,
  input  logic       ring_clk,
  input  logic       ring_di,
  input  logic       ring_fi,
  output logic       ring_do,
  output logic       ring_fo,
  input  logic       tst_mode,
  input  logic       tst_se,
  input  logic       tst_bist,
  input  logic [3:0] tst_si,
  output logic [3:0] tst_so
);

  // clock roots, ring_clk drives every tree in test mode
  logic clk;
  logic adc_tree_clk;

  clk_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (ring_clk),
    .select  (tst_mode),
    .clk_out (clk)
  );

  clk_mux u_adc_clk_mux (
    .clk0    (adc_clk),
    .clk1    (ring_clk),
    .select  (tst_mode),
    .clk_out (adc_tree_clk)
  );

  // resets per domain
  logic core_rst_n;
  logic adc_rst_n;
  logic ring_rst_n;
  logic ctrl_adc_reset;

  rst_sync u_core_rst_sync (
    .clk          (clk),
    .arst_n       (rst_n),
    .bypass       (tst_mode),
    .bypass_rst_n (rst_n),
    .rst_n_out    (core_rst_n)
  );

  rst_sync u_adc_rst_sync (
    .clk          (adc_tree_clk),
    .arst_n       (rst_n && !(ctrl_adc_reset && !tst_mode)),
    .bypass       (tst_mode),
    .bypass_rst_n (rst_n),
    .rst_n_out    (adc_rst_n)
  );

  rst_sync u_ring_rst_sync (
    .clk          (ring_clk),
    .arst_n       (rst_n),
    .bypass       (tst_mode),
    .bypass_rst_n (rst_n),
    .rst_n_out    (ring_rst_n)
  );

  // register access
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  ring_if u_ring_if (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_di    (ring_di),
    .ring_fi    (ring_fi),
    .ring_do    (ring_do),
    .ring_fo    (ring_fo),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tst_mode   (tst_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack)
  );

  // configuration and status
  logic             snap_win_req;
  logic             egy_win_req;
  logic [11:0]      win_addr;
  logic [31:0]      snap_win_rdata;
  logic             snap_win_ack;
  logic [31:0]      egy_win_rdata;
  logic             egy_win_ack;
  logic             ctrl_dsp_reset;
  logic             ctrl_snap_raw;
  logic             ctrl_fll_enable;
  logic             ctrl_timing_enable;
  logic             cmd_search;
  logic             cmd_passes;
  logic             cmd_abort;
  logic             cmd_bist_start;
  logic [3:0]       cfg_log2_len;
  logic [3:0]       cfg_snapshots;
  logic [3:0]       cfg_dump_shift;
  logic [3:0]       cfg_energy_shift;
  logic [7:0]       cfg_pass_first;
  logic [7:0]       cfg_pass_count;
  logic [15:0]      cfg_win_base;
  logic [31:0]      cfg_nco_base;
  logic [3:0]       cfg_fll_scale_shift;
  logic [3:0]       cfg_fll_kp_shift;
  logic [3:0]       cfg_fll_ki_shift;
  logic [15:0]      cfg_dac_init;
  logic [2:0]       cfg_fng_enable;
  logic [2:0][11:0] cfg_fng_hyp;
  logic [2:0][8:0]  cfg_fng_chips;
  logic [2:0][3:0]  cfg_fng_kp_shift;
  logic [2:0][3:0]  cfg_fng_ki_shift;
  logic [2:0][3:0]  cfg_fng_scale_shift;
  logic [2:0]       fng_assign;

  logic             search_busy;
  logic             search_done;
  logic             overload;
  logic             bist_mode;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_pass;
  logic             bist_fail;
  logic             dac_busy;
  logic [15:0]      snap_tb;
  logic [15:0]      tb_count;
  logic [7:0]       progress_passes;
  logic [3:0]       progress_round;
  logic [95:0]      top_hyp;
  logic [7:0]       top_valid;
  logic [127:0]     top_energy;
  logic [31:0]      carrier_corr;
  logic [31:0]      timing_corr;
  logic [15:0]      dac_word;
  logic [2:0]       fng_locked;
  logic [2:0][7:0]  fng_dumps;
  logic [2:0][31:0] fng_rate;
  logic [2:0][9:0]  fng_prompt_i;
  logic [2:0][9:0]  fng_prompt_q;

  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_ack             (reg_ack),
    .snap_win_req        (snap_win_req),
    .egy_win_req         (egy_win_req),
    .win_addr            (win_addr),
    .snap_win_rdata      (snap_win_rdata),
    .snap_win_ack        (snap_win_ack),
    .egy_win_rdata       (egy_win_rdata),
    .egy_win_ack         (egy_win_ack),
    .ctrl_adc_reset      (ctrl_adc_reset),
    .ctrl_dsp_reset      (ctrl_dsp_reset),
    .ctrl_snap_raw       (ctrl_snap_raw),
    .ctrl_fll_enable     (ctrl_fll_enable),
    .ctrl_timing_enable  (ctrl_timing_enable),
    .cmd_search          (cmd_search),
    .cmd_passes          (cmd_passes),
    .cmd_abort           (cmd_abort),
    .cmd_bist_start      (cmd_bist_start),
    .cfg_log2_len        (cfg_log2_len),
    .cfg_snapshots       (cfg_snapshots),
    .cfg_dump_shift      (cfg_dump_shift),
    .cfg_energy_shift    (cfg_energy_shift),
    .cfg_pass_first      (cfg_pass_first),
    .cfg_pass_count      (cfg_pass_count),
    .cfg_win_base        (cfg_win_base),
    .cfg_nco_base        (cfg_nco_base),
    .cfg_fll_scale_shift (cfg_fll_scale_shift),
    .cfg_fll_kp_shift    (cfg_fll_kp_shift),
    .cfg_fll_ki_shift    (cfg_fll_ki_shift),
    .cfg_dac_init        (cfg_dac_init),
    .cfg_fng_enable      (cfg_fng_enable),
    .cfg_fng_hyp         (cfg_fng_hyp),
    .cfg_fng_chips       (cfg_fng_chips),
    .cfg_fng_kp_shift    (cfg_fng_kp_shift),
    .cfg_fng_ki_shift    (cfg_fng_ki_shift),
    .cfg_fng_scale_shift (cfg_fng_scale_shift),
    .fng_assign          (fng_assign),
    .search_busy         (search_busy),
    .search_done         (search_done),
    .overload            (overload),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail),
    .dac_busy            (dac_busy),
    .snap_tb             (snap_tb),
    .tb_count            (tb_count),
    .progress_passes     (progress_passes),
    .progress_round      (progress_round),
    .top_hyp             (top_hyp),
    .top_valid           (top_valid),
    .top_energy          (top_energy),
    .carrier_corr        (carrier_corr),
    .timing_corr         (timing_corr),
    .dac_word            (dac_word),
    .fng_locked          (fng_locked),
    .fng_dumps           (fng_dumps),
    .fng_rate            (fng_rate),
    .fng_prompt_i        (fng_prompt_i),
    .fng_prompt_q        (fng_prompt_q)
  );

  // DSP reset, and one DAC frame after each reset
  logic dsp_clear;
  logic dsp_clear_last;
  logic started;
  logic dac_resend;

  assign dsp_clear = ctrl_dsp_reset;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsp_clear_last <= 1'b0;
      started <= 1'b0;
    end else begin
      dsp_clear_last <= dsp_clear;
      started <= 1'b1;
    end
  end

  assign dac_resend = !started || (dsp_clear_last && !dsp_clear);

  // front end
  logic       raw_valid;
  logic [7:0] raw_i;
  logic [7:0] raw_q;
  logic       derot_valid;
  logic [9:0] derot_i;
  logic [9:0] derot_q;
  logic       interp_valid;
  logic [9:0] interp_i;
  logic [9:0] interp_q;
  logic [1:0] decim_phase;
  logic       decim_valid;
  logic [7:0] decim_i;
  logic [7:0] decim_q;

  adc_if u_adc_if (
    .adc_clk    (adc_tree_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_d      (adc_d),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .fifo_clear (ctrl_adc_reset),
    .raw_valid  (raw_valid),
    .raw_i      (raw_i),
    .raw_q      (raw_q)
  );

  fe_derot u_fe_derot (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dsp_clear    (dsp_clear),
    .cfg_nco_base (cfg_nco_base),
    .carrier_corr (carrier_corr),
    .raw_valid    (raw_valid),
    .raw_i        (raw_i),
    .raw_q        (raw_q),
    .derot_valid  (derot_valid),
    .derot_i      (derot_i),
    .derot_q      (derot_q)
  );

  fe_interp u_fe_interp (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tst_mode          (tst_mode),
    .dsp_clear         (dsp_clear),
    .cfg_timing_enable (ctrl_timing_enable),
    .timing_corr       (timing_corr),
    .derot_valid       (derot_valid),
    .derot_i           (derot_i),
    .derot_q           (derot_q),
    .interp_valid      (interp_valid),
    .interp_i          (interp_i),
    .interp_q          (interp_q)
  );

  fe_decim u_fe_decim (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dsp_clear    (dsp_clear),
    .interp_valid (interp_valid),
    .interp_i     (interp_i),
    .interp_q     (interp_q),
    .decim_phase  (decim_phase),
    .decim_valid  (decim_valid),
    .decim_i      (decim_i),
    .decim_q      (decim_q)
  );

  timebase u_timebase (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .dsp_clear   (dsp_clear),
    .decim_valid (decim_valid),
    .tb_count    (tb_count)
  );

  // search
  logic         search_start;
  logic         search_abort;
  logic [3:0]   pass_log2_len;
  logic [3:0]   pass_dump_shift;
  logic [3:0]   pass_energy_shift;
  logic         capture_start;
  logic         capture_raw;
  logic         capture_done;
  logic         pass_start;
  logic [15:0]  pass_index;
  logic [12:0]  pass_hypothesis;
  logic [9:0]   pass_first_dump;
  logic         pass_sort;
  logic         pass_done;
  logic         srch_idle;
  logic         egy_idle;
  logic         read_start;
  logic         sample_valid;
  logic [7:0]   sample_i;
  logic [7:0]   sample_q;
  logic         dump_valid;
  logic [20:0]  dump_i;
  logic [20:0]  dump_q;
  logic [11:0]  dump_hypothesis;
  logic         dump_masked;
  logic [9:0]   dump_index;
  logic         dump_sort;

  seq #(
    .LANES (LANES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dsp_clear        (dsp_clear),
    .cmd_search       (cmd_search),
    .cmd_passes       (cmd_passes),
    .cmd_abort        (cmd_abort),
    .cfg_log2_len     (cfg_log2_len),
    .cfg_snapshots_m1 (cfg_snapshots),
    .cfg_dump_shift   (cfg_dump_shift),
    .cfg_energy_shift (cfg_energy_shift),
    .cfg_pass_first   (cfg_pass_first),
    .cfg_pass_count   (cfg_pass_count),
    .cfg_win_base     (cfg_win_base),
    .cfg_snap_raw     (ctrl_snap_raw),
    .bist_busy        (bist_busy),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .progress_passes  (progress_passes),
    .progress_round   (progress_round),
    .search_start     (search_start),
    .search_abort     (search_abort),
    .log2_len         (pass_log2_len),
    .dump_shift       (pass_dump_shift),
    .energy_shift     (pass_energy_shift),
    .capture_start    (capture_start),
    .capture_raw      (capture_raw),
    .capture_done     (capture_done),
    .snap_tb          (snap_tb),
    .pass_start       (pass_start),
    .pass_index       (pass_index),
    .pass_hypothesis  (pass_hypothesis),
    .pass_first_dump  (pass_first_dump),
    .pass_sort        (pass_sort),
    .pass_done        (pass_done),
    .srch_idle        (srch_idle),
    .egy_idle         (egy_idle)
  );

  logic [3:0]       snap_mem_men;
  logic             snap_mem_wen;
  logic             snap_mem_ren;
  logic [8:0]       snap_mem_addr;
  logic [31:0]      snap_mem_din;
  logic [31:0]      snap_mem_bm;
  logic [3:0][31:0] snap_mem_dout;

  snap u_snap (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .dsp_clear     (dsp_clear),
    .search_abort  (search_abort),
    .capture_start (capture_start),
    .capture_raw   (capture_raw),
    .capture_done  (capture_done),
    .snap_tb       (snap_tb),
    .tb_count      (tb_count),
    .decim_valid   (decim_valid),
    .decim_i       (decim_i),
    .decim_q       (decim_q),
    .raw_valid     (raw_valid),
    .raw_i         (raw_i),
    .raw_q         (raw_q),
    .read_start    (read_start),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .mem_men       (snap_mem_men),
    .mem_wen       (snap_mem_wen),
    .mem_ren       (snap_mem_ren),
    .mem_addr      (snap_mem_addr),
    .mem_din       (snap_mem_din),
    .mem_bm        (snap_mem_bm),
    .mem_dout      (snap_mem_dout),
    .bist_busy     (bist_busy),
    .win_req       (snap_win_req),
    .win_addr      (win_addr[10:0]),
    .win_rdata     (snap_win_rdata),
    .win_ack       (snap_win_ack)
  );

  srch #(
    .LANES (LANES)
  ) u_srch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dsp_clear       (dsp_clear),
    .tst_se          (tst_se),
    .search_abort    (search_abort),
    .pass_start      (pass_start),
    .pass_index      (pass_index),
    .pass_hypothesis (pass_hypothesis),
    .pass_first_dump (pass_first_dump),
    .pass_sort       (pass_sort),
    .log2_len        (pass_log2_len),
    .pass_done       (pass_done),
    .idle            (srch_idle),
    .read_start      (read_start),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .dump_valid      (dump_valid),
    .dump_i          (dump_i),
    .dump_q          (dump_q),
    .dump_hypothesis (dump_hypothesis),
    .dump_masked     (dump_masked),
    .dump_index      (dump_index),
    .dump_sort       (dump_sort)
  );

  logic [1:0]       egy_mem_men;
  logic             egy_mem_wen;
  logic             egy_mem_ren;
  logic [8:0]       egy_mem_addr;
  logic [63:0]      egy_mem_din;
  logic [63:0]      egy_mem_bm;
  logic [1:0][63:0] egy_mem_dout;

  egy u_egy (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dsp_clear       (dsp_clear),
    .search_start    (search_start),
    .search_abort    (search_abort),
    .dump_shift      (pass_dump_shift),
    .energy_shift    (pass_energy_shift),
    .dump_valid      (dump_valid),
    .dump_i          (dump_i),
    .dump_q          (dump_q),
    .dump_hypothesis (dump_hypothesis),
    .dump_masked     (dump_masked),
    .dump_index      (dump_index),
    .dump_sort       (dump_sort),
    .idle            (egy_idle),
    .overload        (overload),
    .top_energy_flat (top_energy),
    .top_hyp_flat    (top_hyp),
    .top_valid       (top_valid),
    .mem_men         (egy_mem_men),
    .mem_wen         (egy_mem_wen),
    .mem_ren         (egy_mem_ren),
    .mem_addr        (egy_mem_addr),
    .mem_din         (egy_mem_din),
    .mem_bm          (egy_mem_bm),
    .mem_dout        (egy_mem_dout),
    .bist_busy       (bist_busy),
    .win_req         (egy_win_req),
    .win_addr        (win_addr),
    .win_rdata       (egy_win_rdata),
    .win_ack         (egy_win_ack)
  );

  // tracking
  logic [2:0]       fng_dump;
  logic [2:0]       fng_dump_first;
  logic [2:0][21:0] fng_dump_value;

  genvar f;

  for (f = 0; f < 3; f++) begin : g_finger
    finger u_finger (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .tst_se          (tst_se),
      .dsp_clear       (dsp_clear),
      .steers_interp   (f == 0),
      .cfg_enable      (cfg_fng_enable[f]),
      .cfg_hyp_write   (fng_assign[f]),
      .cfg_hyp         (cfg_fng_hyp[f]),
      .cfg_chips       (cfg_fng_chips[f]),
      .cfg_kp_shift    (cfg_fng_kp_shift[f]),
      .cfg_ki_shift    (cfg_fng_ki_shift[f]),
      .cfg_scale_shift (cfg_fng_scale_shift[f]),
      .win_base        (cfg_win_base),
      .tb_count        (tb_count),
      .interp_valid    (interp_valid),
      .interp_i        (interp_i),
      .interp_q        (interp_q),
      .decim_phase     (decim_phase),
      .locked          (fng_locked[f]),
      .dumps_since     (fng_dumps[f]),
      .rate            (fng_rate[f]),
      .prompt_i        (fng_prompt_i[f]),
      .prompt_q        (fng_prompt_q[f]),
      .dump            (fng_dump[f]),
      .dump_first      (fng_dump_first[f]),
      .dump_value      (fng_dump_value[f])
    );
  end

  assign timing_corr = fng_rate[0];

  fll u_fll (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .dsp_clear           (dsp_clear),
    .cfg_fll_enable      (ctrl_fll_enable),
    .cfg_fll_scale_shift (cfg_fll_scale_shift),
    .cfg_fll_kp_shift    (cfg_fll_kp_shift),
    .cfg_fll_ki_shift    (cfg_fll_ki_shift),
    .cfg_dac_init        (cfg_dac_init),
    .dump                (fng_dump[0]),
    .dump_first          (fng_dump_first[0]),
    .locked              (fng_locked[0]),
    .dump_value          (fng_dump_value[0]),
    .carrier_corr        (carrier_corr),
    .dac_word            (dac_word),
    .update              ()
  );

  dac_if u_dac_if (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .dac_resend (dac_resend),
    .dac_word   (dac_word),
    .dac_sclk   (dac_sclk),
    .dac_sdo    (dac_sdo),
    .dac_csn    (dac_csn),
    .dac_busy   (dac_busy)
  );

  // memory BIST
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data_even;
  logic       bist_data_odd;
  logic       bist_check;
  logic       bist_clear;
  logic [5:0] collar_fail;

  mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tst_bist    (tst_bist),
    .start       (cmd_bist_start),
    .collar_fail (collar_fail),
    .bist_mode   (bist_mode),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass),
    .bist_fail   (bist_fail),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .data_even   (bist_data_even),
    .data_odd    (bist_data_odd),
    .check       (bist_check),
    .clear       (bist_clear)
  );

  // snapshot macros; BIST holds the functional enables low while it owns them
  logic [3:0]       snap_bist_en;
  logic [3:0]       snap_bist_men;
  logic [3:0]       snap_bist_wen;
  logic [3:0]       snap_bist_ren;
  logic [3:0][8:0]  snap_bist_addr;
  logic [3:0][31:0] snap_bist_din;
  logic [3:0][31:0] snap_bist_bm;

  mbist_collar #(.WIDTH(32)) u_collar_snap0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .data_even     (bist_data_even),
    .data_odd      (bist_data_odd),
    .check         (bist_check),
    .clear         (bist_clear),
    .dout          (snap_mem_dout[0]),
    .mem_bist_en   (snap_bist_en[0]),
    .mem_bist_men  (snap_bist_men[0]),
    .mem_bist_wen  (snap_bist_wen[0]),
    .mem_bist_ren  (snap_bist_ren[0]),
    .mem_bist_addr (snap_bist_addr[0]),
    .mem_bist_din  (snap_bist_din[0]),
    .mem_bist_bm   (snap_bist_bm[0]),
    .fail          (collar_fail[0])
  );

  mbist_collar #(.WIDTH(32)) u_collar_snap1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .data_even     (bist_data_even),
    .data_odd      (bist_data_odd),
    .check         (bist_check),
    .clear         (bist_clear),
    .dout          (snap_mem_dout[1]),
    .mem_bist_en   (snap_bist_en[1]),
    .mem_bist_men  (snap_bist_men[1]),
    .mem_bist_wen  (snap_bist_wen[1]),
    .mem_bist_ren  (snap_bist_ren[1]),
    .mem_bist_addr (snap_bist_addr[1]),
    .mem_bist_din  (snap_bist_din[1]),
    .mem_bist_bm   (snap_bist_bm[1]),
    .fail          (collar_fail[1])
  );

  mbist_collar #(.WIDTH(32)) u_collar_snap2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .data_even     (bist_data_even),
    .data_odd      (bist_data_odd),
    .check         (bist_check),
    .clear         (bist_clear),
    .dout          (snap_mem_dout[2]),
    .mem_bist_en   (snap_bist_en[2]),
    .mem_bist_men  (snap_bist_men[2]),
    .mem_bist_wen  (snap_bist_wen[2]),
    .mem_bist_ren  (snap_bist_ren[2]),
    .mem_bist_addr (snap_bist_addr[2]),
    .mem_bist_din  (snap_bist_din[2]),
    .mem_bist_bm   (snap_bist_bm[2]),
    .fail          (collar_fail[2])
  );

  mbist_collar #(.WIDTH(32)) u_collar_snap3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .data_even     (bist_data_even),
    .data_odd      (bist_data_odd),
    .check         (bist_check),
    .clear         (bist_clear),
    .dout          (snap_mem_dout[3]),
    .mem_bist_en   (snap_bist_en[3]),
    .mem_bist_men  (snap_bist_men[3]),
    .mem_bist_wen  (snap_bist_wen[3]),
    .mem_bist_ren  (snap_bist_ren[3]),
    .mem_bist_addr (snap_bist_addr[3]),
    .mem_bist_din  (snap_bist_din[3]),
    .mem_bist_bm   (snap_bist_bm[3]),
    .fail          (collar_fail[3])
  );

  sram_512x32 u_snap_ram0 (
    .clk       (clk),
    .tst_mode  (tst_mode),
    .men       (snap_mem_men[0] && !bist_busy),
    .wen       (snap_mem_wen),
    .ren       (snap_mem_ren),
    .addr      (snap_mem_addr),
    .din       (snap_mem_din),
    .bm        (snap_mem_bm),
    .dout      (snap_mem_dout[0]),
    .bist_en   (snap_bist_en[0]),
    .bist_men  (snap_bist_men[0]),
    .bist_wen  (snap_bist_wen[0]),
    .bist_ren  (snap_bist_ren[0]),
    .bist_addr (snap_bist_addr[0]),
    .bist_din  (snap_bist_din[0]),
    .bist_bm   (snap_bist_bm[0])
  );

  sram_512x32 u_snap_ram1 (
    .clk       (clk),
    .tst_mode  (tst_mode),
    .men       (snap_mem_men[1] && !bist_busy),
    .wen       (snap_mem_wen),
    .ren       (snap_mem_ren),
    .addr      (snap_mem_addr),
    .din       (snap_mem_din),
    .bm        (snap_mem_bm),
    .dout      (snap_mem_dout[1]),
    .bist_en   (snap_bist_en[1]),
    .bist_men  (snap_bist_men[1]),
    .bist_wen  (snap_bist_wen[1]),
    .bist_ren  (snap_bist_ren[1]),
    .bist_addr (snap_bist_addr[1]),
    .bist_din  (snap_bist_din[1]),
    .bist_bm   (snap_bist_bm[1])
  );

  sram_512x32 u_snap_ram2 (
    .clk       (clk),
    .tst_mode  (tst_mode),
    .men       (snap_mem_men[2] && !bist_busy),
    .wen       (snap_mem_wen),
    .ren       (snap_mem_ren),
    .addr      (snap_mem_addr),
    .din       (snap_mem_din),
    .bm        (snap_mem_bm),
    .dout      (snap_mem_dout[2]),
    .bist_en   (snap_bist_en[2]),
    .bist_men  (snap_bist_men[2]),
    .bist_wen  (snap_bist_wen[2]),
    .bist_ren  (snap_bist_ren[2]),
    .bist_addr (snap_bist_addr[2]),
    .bist_din  (snap_bist_din[2]),
    .bist_bm   (snap_bist_bm[2])
  );

  sram_512x32 u_snap_ram3 (
    .clk       (clk),
    .tst_mode  (tst_mode),
    .men       (snap_mem_men[3] && !bist_busy),
    .wen       (snap_mem_wen),
    .ren       (snap_mem_ren),
    .addr      (snap_mem_addr),
    .din       (snap_mem_din),
    .bm        (snap_mem_bm),
    .dout      (snap_mem_dout[3]),
    .bist_en   (snap_bist_en[3]),
    .bist_men  (snap_bist_men[3]),
    .bist_wen  (snap_bist_wen[3]),
    .bist_ren  (snap_bist_ren[3]),
    .bist_addr (snap_bist_addr[3]),
    .bist_din  (snap_bist_din[3]),
    .bist_bm   (snap_bist_bm[3])
  );

  // energy macros
  logic [1:0]       egy_bist_en;
  logic [1:0]       egy_bist_men;
  logic [1:0]       egy_bist_wen;
  logic [1:0]       egy_bist_ren;
  logic [1:0][8:0]  egy_bist_addr;
  logic [1:0][63:0] egy_bist_din;
  logic [1:0][63:0] egy_bist_bm;

  mbist_collar #(.WIDTH(64)) u_collar_egy0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .data_even     (bist_data_even),
    .data_odd      (bist_data_odd),
    .check         (bist_check),
    .clear         (bist_clear),
    .dout          (egy_mem_dout[0]),
    .mem_bist_en   (egy_bist_en[0]),
    .mem_bist_men  (egy_bist_men[0]),
    .mem_bist_wen  (egy_bist_wen[0]),
    .mem_bist_ren  (egy_bist_ren[0]),
    .mem_bist_addr (egy_bist_addr[0]),
    .mem_bist_din  (egy_bist_din[0]),
    .mem_bist_bm   (egy_bist_bm[0]),
    .fail          (collar_fail[4])
  );

  mbist_collar #(.WIDTH(64)) u_collar_egy1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .data_even     (bist_data_even),
    .data_odd      (bist_data_odd),
    .check         (bist_check),
    .clear         (bist_clear),
    .dout          (egy_mem_dout[1]),
    .mem_bist_en   (egy_bist_en[1]),
    .mem_bist_men  (egy_bist_men[1]),
    .mem_bist_wen  (egy_bist_wen[1]),
    .mem_bist_ren  (egy_bist_ren[1]),
    .mem_bist_addr (egy_bist_addr[1]),
    .mem_bist_din  (egy_bist_din[1]),
    .mem_bist_bm   (egy_bist_bm[1]),
    .fail          (collar_fail[5])
  );

  sram_512x64 u_egy_ram0 (
    .clk       (clk),
    .tst_mode  (tst_mode),
    .men       (egy_mem_men[0] && !bist_busy),
    .wen       (egy_mem_wen),
    .ren       (egy_mem_ren),
    .addr      (egy_mem_addr),
    .din       (egy_mem_din),
    .bm        (egy_mem_bm),
    .dout      (egy_mem_dout[0]),
    .bist_en   (egy_bist_en[0]),
    .bist_men  (egy_bist_men[0]),
    .bist_wen  (egy_bist_wen[0]),
    .bist_ren  (egy_bist_ren[0]),
    .bist_addr (egy_bist_addr[0]),
    .bist_din  (egy_bist_din[0]),
    .bist_bm   (egy_bist_bm[0])
  );

  sram_512x64 u_egy_ram1 (
    .clk       (clk),
    .tst_mode  (tst_mode),
    .men       (egy_mem_men[1] && !bist_busy),
    .wen       (egy_mem_wen),
    .ren       (egy_mem_ren),
    .addr      (egy_mem_addr),
    .din       (egy_mem_din),
    .bm        (egy_mem_bm),
    .dout      (egy_mem_dout[1]),
    .bist_en   (egy_bist_en[1]),
    .bist_men  (egy_bist_men[1]),
    .bist_wen  (egy_bist_wen[1]),
    .bist_ren  (egy_bist_ren[1]),
    .bist_addr (egy_bist_addr[1]),
    .bist_din  (egy_bist_din[1]),
    .bist_bm   (egy_bist_bm[1])
  );

  // status pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts <= '0;
    end else if (bist_mode) begin
      sts <= {bist_busy, bist_fail, bist_pass, bist_done};
    end else begin
      sts <= {overload, fng_locked[0], search_busy, search_done};
    end
  end

  // scan chains are stitched after synthesis
  assign tst_so = '0;

endmodule
