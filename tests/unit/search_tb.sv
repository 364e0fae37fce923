module search_tb;

  localparam int LANES = 24;
  localparam int PASSES = (4096 + LANES - 1) / LANES;
  localparam int SAMPLE_SPACING = 3;
  localparam int PILOT_HYPOTHESIS = 3 * LANES + 7;
  localparam int PILOT_AMPLITUDE = 40;
  localparam int NOISE = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dsp_clear = 1'b0;

  // register side
  logic        cmd_search = 1'b0;
  logic        cmd_passes = 1'b0;
  logic        cmd_abort = 1'b0;
  logic [3:0]  cfg_log2_len = 4'd9;
  logic [3:0]  cfg_snapshots_m1 = 4'd0;
  logic [3:0]  cfg_dump_shift = 4'd9;
  logic [3:0]  cfg_energy_shift = 4'd6;
  logic [7:0]  cfg_pass_first = '0;
  logic [7:0]  cfg_pass_count = '0;
  logic [15:0] cfg_win_base = '0;
  logic        cfg_snap_raw = 1'b0;
  logic        bist_busy = 1'b0;
  logic        search_busy;
  logic        search_done;
  logic [7:0]  progress_passes;
  logic [3:0]  progress_round;

  // sample streams
  logic        decim_valid = 1'b0;
  logic [7:0]  decim_i = '0;
  logic [7:0]  decim_q = '0;
  logic        raw_valid = 1'b0;
  logic [7:0]  raw_i = '0;
  logic [7:0]  raw_q = '0;
  logic [15:0] tb_count;

  // between units
  logic        search_start;
  logic        search_abort;
  logic [3:0]  log2_len;
  logic [3:0]  dump_shift;
  logic [3:0]  energy_shift;
  logic        capture_start;
  logic        capture_raw;
  logic        capture_done;
  logic [15:0] snap_tb;
  logic        pass_start;
  logic [15:0] pass_index;
  logic [12:0] pass_hypothesis;
  logic [9:0]  pass_first_dump;
  logic        pass_sort;
  logic        pass_done;
  logic        srch_idle;
  logic        egy_idle;
  logic        read_start;
  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic        dump_valid;
  logic [20:0] dump_i;
  logic [20:0] dump_q;
  logic [11:0] dump_hypothesis;
  logic        dump_masked;
  logic [9:0]  dump_index;
  logic        dump_sort;
  logic        overload;
  logic [127:0] top_energy_flat;
  logic [95:0] top_hyp_flat;
  logic [7:0]  top_valid;

  // memories
  logic [3:0]   snap_men;
  logic         snap_wen;
  logic         snap_ren;
  logic [8:0]   snap_addr;
  logic [31:0]  snap_din;
  logic [31:0]  snap_bm;
  logic [127:0] snap_dout;
  logic [1:0]   egy_men;
  logic         egy_wen;
  logic         egy_ren;
  logic [8:0]   egy_addr;
  logic [63:0]  egy_din;
  logic [63:0]  egy_bm;
  logic [127:0] egy_dout;

  // windows
  logic        snap_win_req = 1'b0;
  logic [10:0] snap_win_addr = '0;
  logic [31:0] snap_win_rdata;
  logic        snap_win_ack;
  logic        egy_win_req = 1'b0;
  logic [11:0] egy_win_addr = '0;
  logic [31:0] egy_win_rdata;
  logic        egy_win_ack;

  timebase u_timebase (
    .clk         (clk),
    .rst_n       (rst_n),
    .dsp_clear   (dsp_clear),
    .decim_valid (decim_valid),
    .tb_count    (tb_count)
  );

  seq u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .dsp_clear        (dsp_clear),
    .cmd_search       (cmd_search),
    .cmd_passes       (cmd_passes),
    .cmd_abort        (cmd_abort),
    .cfg_log2_len     (cfg_log2_len),
    .cfg_snapshots_m1 (cfg_snapshots_m1),
    .cfg_dump_shift   (cfg_dump_shift),
    .cfg_energy_shift (cfg_energy_shift),
    .cfg_pass_first   (cfg_pass_first),
    .cfg_pass_count   (cfg_pass_count),
    .cfg_win_base     (cfg_win_base),
    .cfg_snap_raw     (cfg_snap_raw),
    .bist_busy        (bist_busy),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .progress_passes  (progress_passes),
    .progress_round   (progress_round),
    .search_start     (search_start),
    .search_abort     (search_abort),
    .log2_len         (log2_len),
    .dump_shift       (dump_shift),
    .energy_shift     (energy_shift),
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

  snap u_snap (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .mem_men       (snap_men),
    .mem_wen       (snap_wen),
    .mem_ren       (snap_ren),
    .mem_addr      (snap_addr),
    .mem_din       (snap_din),
    .mem_bm        (snap_bm),
    .mem_dout      (snap_dout),
    .bist_busy     (bist_busy),
    .win_req       (snap_win_req),
    .win_addr      (snap_win_addr),
    .win_rdata     (snap_win_rdata),
    .win_ack       (snap_win_ack)
  );

  srch u_srch (
    .clk             (clk),
    .rst_n           (rst_n),
    .dsp_clear       (dsp_clear),
    .tst_se          (1'b0),
    .search_abort    (search_abort),
    .pass_start      (pass_start),
    .pass_index      (pass_index),
    .pass_hypothesis (pass_hypothesis),
    .pass_first_dump (pass_first_dump),
    .pass_sort       (pass_sort),
    .log2_len        (log2_len),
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

  egy u_egy (
    .clk             (clk),
    .rst_n           (rst_n),
    .dsp_clear       (dsp_clear),
    .search_start    (search_start),
    .search_abort    (search_abort),
    .dump_shift      (dump_shift),
    .energy_shift    (energy_shift),
    .dump_valid      (dump_valid),
    .dump_i          (dump_i),
    .dump_q          (dump_q),
    .dump_hypothesis (dump_hypothesis),
    .dump_masked     (dump_masked),
    .dump_index      (dump_index),
    .dump_sort       (dump_sort),
    .idle            (egy_idle),
    .overload        (overload),
    .top_energy_flat (top_energy_flat),
    .top_hyp_flat    (top_hyp_flat),
    .top_valid       (top_valid),
    .mem_men         (egy_men),
    .mem_wen         (egy_wen),
    .mem_ren         (egy_ren),
    .mem_addr        (egy_addr),
    .mem_din         (egy_din),
    .mem_bm          (egy_bm),
    .mem_dout        (egy_dout),
    .bist_busy       (bist_busy),
    .win_req         (egy_win_req),
    .win_addr        (egy_win_addr),
    .win_rdata       (egy_win_rdata),
    .win_ack         (egy_win_ack)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_snap_ram
    sram_512x32 u_ram (
      .clk       (clk),
      .tst_mode  (1'b0),
      .men       (snap_men[macro]),
      .wen       (snap_wen),
      .ren       (snap_ren),
      .addr      (snap_addr),
      .din       (snap_din),
      .bm        (snap_bm),
      .dout      (snap_dout[32*macro +: 32]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr ('0),
      .bist_din  ('0),
      .bist_bm   ('0)
    );
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_egy_ram
    sram_512x64 u_ram (
      .clk       (clk),
      .tst_mode  (1'b0),
      .men       (egy_men[macro]),
      .wen       (egy_wen),
      .ren       (egy_ren),
      .addr      (egy_addr),
      .din       (egy_din),
      .bm        (egy_bm),
      .dout      (egy_dout[64*macro +: 64]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr ('0),
      .bist_din  ('0),
      .bist_bm   ('0)
    );
  end

  always #4 clk = !clk;

  // reference code from the recurrences, chip 0 after the run of 15 zeros
  bit code_i_table [32768];
  bit code_q_table [32768];

  function automatic void build_code();
    bit sequence_i [32767];
    bit sequence_q [32767];
    for (int n = 32752; n < 32767; n++) begin
      sequence_i[n] = n == 32752;
      sequence_q[n] = n == 32752;
    end
    for (int n = 0; n < 32752; n++) begin
      sequence_i[n] = sequence_i[(n + 32767 - 15) % 32767] ^ sequence_i[(n + 32767 - 10) % 32767]
                      ^ sequence_i[(n + 32767 - 8) % 32767] ^ sequence_i[(n + 32767 - 7) % 32767]
                      ^ sequence_i[(n + 32767 - 6) % 32767] ^ sequence_i[(n + 32767 - 2) % 32767];
      sequence_q[n] = sequence_q[(n + 32767 - 15) % 32767] ^ sequence_q[(n + 32767 - 12) % 32767]
                      ^ sequence_q[(n + 32767 - 11) % 32767] ^ sequence_q[(n + 32767 - 10) % 32767]
                      ^ sequence_q[(n + 32767 - 9) % 32767] ^ sequence_q[(n + 32767 - 5) % 32767]
                      ^ sequence_q[(n + 32767 - 4) % 32767] ^ sequence_q[(n + 32767 - 3) % 32767];
    end
    for (int chip = 0; chip < 32767; chip++) begin
      code_i_table[chip] = sequence_i[chip];
      code_q_table[chip] = sequence_q[chip];
    end
    code_i_table[32767] = 1'b0;
    code_q_table[32767] = 1'b0;
  endfunction

  function automatic int sign_i(input int index);
    return code_i_table[(index & 16'hffff) >> 1] ? -1 : 1;
  endfunction

  function automatic int sign_q(input int index);
    return code_q_table[(index & 16'hffff) >> 1] ? -1 : 1;
  endfunction

  function automatic int noise();
    return $signed($urandom_range(0, 2 * NOISE)) - NOISE;
  endfunction

  // time base as the bench sees it
  int tb_mirror = 0;

  always @(posedge clk) begin
    if (!rst_n || dsp_clear) begin
      tb_mirror <= 0;
    end else if (decim_valid) begin
      tb_mirror <= tb_mirror + 1;
    end
  end

  // decimated stream with a planted pilot, kept by time base count
  int stream_i [65536];
  int stream_q [65536];
  int pilot_offset = 0;

  always begin
    int value_i;
    int value_q;
    repeat (SAMPLE_SPACING - 1) @(negedge clk);
    value_i = PILOT_AMPLITUDE * sign_i(tb_mirror + pilot_offset) + noise();
    value_q = PILOT_AMPLITUDE * sign_q(tb_mirror + pilot_offset) + noise();
    stream_i[tb_mirror & 16'hffff] = value_i;
    stream_q[tb_mirror & 16'hffff] = value_q;
    decim_i = 8'(value_i);
    decim_q = 8'(value_q);
    decim_valid = rst_n;
    @(negedge clk);
    decim_valid = 1'b0;
  end

  // raw pairs one every 12 cycles, never -128 except for the marker
  bit raw_marker_request = 1'b0;
  int raw_decoys = 0;
  int raw_recorded = 4096;
  int raw_record_i [4096];
  int raw_record_q [4096];

  always begin
    int value_i;
    int value_q;
    repeat (11) @(negedge clk);
    value_i = $signed($urandom_range(0, 254)) - 127;
    value_q = $signed($urandom_range(0, 254)) - 127;
    if (raw_decoys > 0) begin
      value_i = raw_decoys[0] ? -128 : value_i;
      value_q = raw_decoys[0] ? value_q : -128;
      raw_decoys--;
    end else if (raw_marker_request) begin
      value_i = -128;
      value_q = -128;
      raw_marker_request = 1'b0;
      raw_recorded = 0;
    end else if (raw_recorded < 4096) begin
      raw_record_i[raw_recorded] = value_i;
      raw_record_q[raw_recorded] = value_q;
      raw_recorded++;
    end
    raw_i = 8'(value_i);
    raw_q = 8'(value_q);
    raw_valid = rst_n;
    @(negedge clk);
    raw_valid = 1'b0;
  end

  // snapshots as captured, the last one kept for CMD.passes
  int errors = 0;
  int cycle = 0;
  int captures = 0;
  int round_tb [16];
  int round_i [16][4096];
  int round_q [16][4096];
  int stored_i [4096];
  int stored_q [4096];
  int last_pass_start = -1;
  int longest_pass = 0;
  int passes_started = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("error at cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (search_start) begin
      captures = 0;
    end
    if (capture_done) begin
      for (int n = 0; n < 4096; n++) begin
        stored_i[n] = capture_raw ? raw_record_i[n] : stream_i[(int'(snap_tb) + n) & 16'hffff];
        stored_q[n] = capture_raw ? raw_record_q[n] : stream_q[(int'(snap_tb) + n) & 16'hffff];
        round_i[captures % 16][n] = stored_i[n];
        round_q[captures % 16][n] = stored_q[n];
      end
      round_tb[captures % 16] = int'(snap_tb);
      captures++;
    end
    if (pass_start) begin
      passes_started++;
      if (last_pass_start >= 0 && cycle - last_pass_start > longest_pass) begin
        longest_pass = cycle - last_pass_start;
      end
      last_pass_start = cycle;
    end
    if (search_abort || capture_start || !search_busy) begin
      last_pass_start = -1;
    end
  end

  // the stored snapshot as the single round of CMD.passes
  function automatic void use_stored();
    for (int n = 0; n < 4096; n++) begin
      round_i[0][n] = stored_i[n];
      round_q[0][n] = stored_q[n];
    end
    round_tb[0] = int'(snap_tb);
  endfunction

  // expected search
  int expected_energy [4096];
  bit expected_overload;
  int expected_top_energy [8];
  int expected_top_hypothesis [8];
  bit expected_top_valid [8];

  function automatic int wrap21(input longint value);
    longint masked;
    masked = value & 64'h1fffff;
    return int'(masked >= 64'h100000 ? masked - 64'h200000 : masked);
  endfunction

  function automatic int scale(input int value, input int shift);
    int shifted;
    shifted = value >>> shift;
    if (shifted > 511) begin
      return 511;
    end
    if (shifted < -511) begin
      return -511;
    end
    return shifted;
  endfunction

  function automatic int hypothesis_end(input int last);
    return (last + 1) * LANES > 4096 ? 4096 : (last + 1) * LANES;
  endfunction

  function automatic void expect_search(input int rounds, input int first, input int last);
    int length;
    int dumps;
    int total;
    int term;
    int index;
    longint sum_i;
    longint sum_q;
    int scaled_i;
    int scaled_q;
    int energy;
    int dither_count;
    int shift_energy;
    length = 1 << int'(cfg_log2_len);
    dumps = 4096 / length;
    shift_energy = int'(cfg_energy_shift);
    expected_overload = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      expected_top_valid[entry] = 1'b0;
      expected_top_energy[entry] = 0;
      expected_top_hypothesis[entry] = 0;
    end
    for (int hypothesis = first * LANES; hypothesis < hypothesis_end(last); hypothesis++) begin
      total = 0;
      for (int round = 0; round < rounds; round++) begin
        for (int dump = 0; dump < dumps; dump++) begin
          sum_i = 0;
          sum_q = 0;
          for (int n = dump * length; n < (dump + 1) * length; n++) begin
            index = round_tb[round] + int'(cfg_win_base) + hypothesis + n;
            sum_i += round_i[round][n] * sign_i(index) + round_q[round][n] * sign_q(index);
            sum_q += round_q[round][n] * sign_i(index) - round_i[round][n] * sign_q(index);
          end
          scaled_i = scale(wrap21(sum_i), int'(cfg_dump_shift));
          scaled_q = scale(wrap21(sum_q), int'(cfg_dump_shift));
          energy = scaled_i * scaled_i + scaled_q * scaled_q;
          dither_count = round * dumps + dump;
          term = (energy + ((8 * dither_count) % (1 << shift_energy))) >> shift_energy;
          if (term > 65535) begin
            term = 65535;
            expected_overload = 1'b1;
          end
          if (dither_count == 0) begin
            total = term;
          end else if (total + term > 65535) begin
            total = 65535;
            expected_overload = 1'b1;
          end else begin
            total = total + term;
          end
        end
      end
      expected_energy[hypothesis] = total;

      // sorter
      for (int entry = 0; entry < 8; entry++) begin
        if (!expected_top_valid[entry] || total > expected_top_energy[entry]) begin
          for (int move = 7; move > entry; move--) begin
            expected_top_valid[move] = expected_top_valid[move-1];
            expected_top_energy[move] = expected_top_energy[move-1];
            expected_top_hypothesis[move] = expected_top_hypothesis[move-1];
          end
          expected_top_valid[entry] = 1'b1;
          expected_top_energy[entry] = total;
          expected_top_hypothesis[entry] = hypothesis;
          break;
        end
      end
    end
  endfunction

  // register side helpers
  task automatic command(input bit search, input bit passes, input bit abort);
    @(negedge clk);
    cmd_search = search;
    cmd_passes = passes;
    cmd_abort = abort;
    @(negedge clk);
    cmd_search = 1'b0;
    cmd_passes = 1'b0;
    cmd_abort = 1'b0;
  endtask

  task automatic configure(input int length_log2, input int snapshots, input int shift_dump, input int shift_energy,
                           input int first, input int count);
    cfg_log2_len = 4'(length_log2);
    cfg_snapshots_m1 = 4'(snapshots - 1);
    cfg_dump_shift = 4'(shift_dump);
    cfg_energy_shift = 4'(shift_energy);
    cfg_pass_first = 8'(first);
    cfg_pass_count = 8'(count);
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (search_busy && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (search_busy) begin
      fail("search did not finish");
    end
    if (!search_done) begin
      fail("search_done is low after the search");
    end
  endtask

  task automatic read_energy(input int hypothesis, output int value);
    int waited;
    @(negedge clk);
    egy_win_addr = 12'(hypothesis);
    egy_win_req = 1'b1;
    waited = 0;
    @(posedge clk);
    while (!egy_win_ack) begin
      @(posedge clk);
      waited++;
    end
    if (waited > 6) begin
      fail($sformatf("energy window read took %0d cycles", waited));
    end
    value = int'(egy_win_rdata);
    @(negedge clk);
    egy_win_req = 1'b0;
  endtask

  task automatic read_snapshot(input int word, output logic [31:0] value);
    int waited;
    @(negedge clk);
    snap_win_addr = 11'(word);
    snap_win_req = 1'b1;
    waited = 0;
    @(posedge clk);
    while (!snap_win_ack) begin
      @(posedge clk);
      waited++;
    end
    if (waited > 6) begin
      fail($sformatf("snapshot window read took %0d cycles", waited));
    end
    value = snap_win_rdata;
    @(negedge clk);
    snap_win_req = 1'b0;
  endtask

  task automatic check_snapshot(input string name);
    logic [31:0] word;
    for (int sample_word = 0; sample_word < 2048; sample_word += 89) begin
      read_snapshot(sample_word, word);
      if (word != {8'(stored_q[2 * sample_word + 1]), 8'(stored_i[2 * sample_word + 1]),
                   8'(stored_q[2 * sample_word]), 8'(stored_i[2 * sample_word])}) begin
        fail($sformatf("%s: snapshot word %0d is %h", name, sample_word, word));
      end
    end
  endtask

  task automatic check_results(input string name, input int first, input int last);
    int value;
    int mismatches;
    mismatches = 0;
    for (int hypothesis = first * LANES; hypothesis < hypothesis_end(last); hypothesis++) begin
      read_energy(hypothesis, value);
      if (value != expected_energy[hypothesis]) begin
        mismatches++;
        fail($sformatf("%s: hypothesis %0d energy %0d, expected %0d", name, hypothesis, value,
                       expected_energy[hypothesis]));
      end
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (top_valid[entry] != expected_top_valid[entry]
          || int'(top_energy_flat[16*entry +: 16]) != expected_top_energy[entry]
          || int'(top_hyp_flat[12*entry +: 12]) != expected_top_hypothesis[entry]) begin
        fail($sformatf("%s: top %0d is %0d/%0d/%0d, expected %0d/%0d/%0d", name, entry, top_valid[entry],
                       top_hyp_flat[12*entry +: 12], top_energy_flat[16*entry +: 16], expected_top_valid[entry],
                       expected_top_hypothesis[entry], expected_top_energy[entry]));
      end
    end
    if (overload != expected_overload) begin
      fail($sformatf("%s: overload %0d, expected %0d", name, overload, expected_overload));
    end
    $display("%s: %0d hypotheses, top %0d at %0d, overload %0d, %0d mismatches", name,
             hypothesis_end(last) - first * LANES, top_energy_flat[15:0], top_hyp_flat[11:0], overload, mismatches);
  endtask

  initial begin
    int kept [8];
    int value;
    logic [31:0] word;
    int started;
    int window_start;
    int position;
    int sample_word;
    int early_reads;
    int early_hypothesis [24];
    int early_energy [24];

    build_code();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // two snapshots, passes 2 to 4, pilot in pass 3 lane 7
    cfg_win_base = 16'd1000;
    pilot_offset = int'(cfg_win_base) + PILOT_HYPOTHESIS;
    configure(8, 2, 6, 8, 2, 3);
    command(1'b1, 1'b0, 1'b0);
    if (!search_busy || search_done) begin
      fail("search_busy or search_done wrong after the command");
    end

    // a second command while busy is ignored; both windows are served during capture and passes
    repeat (100) @(negedge clk);
    command(1'b1, 1'b0, 1'b0);
    read_energy(0, kept[0]);
    read_snapshot(5, word);
    wait (progress_passes == 8'd1);
    repeat (777) @(negedge clk);
    read_energy(77, kept[0]);
    read_snapshot(1000, word);
    read_snapshot(1001, word);
    wait (progress_round == 4'd1);
    wait_done(200000);
    if (captures != 2) begin
      fail($sformatf("%0d snapshots captured, expected 2", captures));
    end
    expect_search(2, 2, 4);
    check_results("two snapshots", 2, 4);
    if (top_hyp_flat[11:0] != 12'(PILOT_HYPOTHESIS)) begin
      fail("pilot not at the top");
    end
    check_snapshot("two snapshots");

    // last pass of the window over the stored snapshot: lanes past 4,095 masked, words 0 and 1 kept
    for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
      read_energy(hypothesis, kept[hypothesis]);
    end
    configure(12, 1, 9, 3, PASSES - 1, 5);
    command(1'b0, 1'b1, 1'b0);
    wait_done(20000);
    use_stored();
    expect_search(1, PASSES - 1, PASSES - 1);
    check_results("last pass", PASSES - 1, PASSES - 1);
    for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
      read_energy(hypothesis, value);
      if (value != kept[hypothesis]) begin
        fail($sformatf("masked lane wrote hypothesis %0d", hypothesis));
      end
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (top_hyp_flat[12*entry +: 12] < 12'((PASSES - 1) * LANES) && top_valid[entry]) begin
        fail("top entry outside the last pass");
      end
    end

    // abort in the middle of a whole window, then one pass with overload
    configure(9, 1, 5, 0, 0, 0);
    command(1'b0, 1'b1, 1'b0);
    wait (progress_passes == 8'd2);
    repeat (1234) @(negedge clk);
    command(1'b0, 1'b0, 1'b1);
    if (search_busy || search_done) begin
      fail("abort left search_busy high or set search_done");
    end
    configure(12, 1, 10, 0, 3, 1);
    command(1'b0, 1'b1, 1'b0);
    wait_done(20000);
    use_stored();
    expect_search(1, 3, 3);
    check_results("overload in the shift", 3, 3);
    if (!overload) begin
      fail("overload not set");
    end

    // overload in the accumulate alone, every term below 65,536
    configure(6, 1, 1, 3, 3, 1);
    command(1'b0, 1'b1, 1'b0);
    wait_done(20000);
    expect_search(1, 3, 3);
    check_results("overload in the accumulate", 3, 3);
    if (!overload) begin
      fail("overload not set");
    end

    // raw capture after the marker pair, at the shortest coherent length
    cfg_snap_raw = 1'b1;
    configure(6, 1, 3, 9, 10, 2);
    command(1'b1, 1'b0, 1'b0);
    raw_decoys = 4;
    repeat (200) @(negedge clk);
    raw_marker_request = 1'b1;
    wait_done(100000);
    cfg_snap_raw = 1'b0;
    expect_search(1, 10, 11);
    check_results("raw", 10, 11);
    check_snapshot("raw");

    // a DSP reset in mid-pass clears the search; a command in the first cycle after it runs
    configure(9, 1, 6, 6, 0, 0);
    command(1'b0, 1'b1, 1'b0);
    wait (progress_passes == 8'd1);
    repeat (100) @(negedge clk);
    dsp_clear = 1'b1;
    repeat (2) @(negedge clk);
    read_snapshot(7, word);
    if (word != {8'(stored_q[15]), 8'(stored_i[15]), 8'(stored_q[14]), 8'(stored_i[14])}) begin
      fail("snapshot window not served during the DSP reset");
    end
    if (search_busy || search_done || overload || top_valid != 8'd0 || snap_tb != 16'd0 || tb_count != 16'd0) begin
      fail("DSP reset left search state");
    end
    cfg_pass_first = 8'd1;
    cfg_pass_count = 8'd2;
    cmd_passes = 1'b1;
    @(negedge clk);
    if (search_busy) begin
      fail("command during the DSP reset accepted");
    end
    dsp_clear = 1'b0;
    @(negedge clk);
    cmd_passes = 1'b0;
    if (!search_busy) begin
      fail("command in the first cycle after the DSP reset ignored");
    end
    wait_done(20000);
    use_stored();
    expect_search(1, 1, 2);
    check_results("after DSP reset", 1, 2);

    // BIST owns the macros: commands ignored, windows read 0
    bist_busy = 1'b1;
    started = passes_started;
    command(1'b1, 1'b0, 1'b0);
    command(1'b0, 1'b1, 1'b0);
    read_energy(80, value);
    read_snapshot(3, word);
    if (search_busy || passes_started != started || value != 0 || word != 0) begin
      fail("BIST busy did not block the search and the windows");
    end
    bist_busy = 1'b0;

    // one whole window, counting its passes and cycles
    configure(10, 1, 7, 5, 0, 0);
    started = passes_started;
    window_start = cycle;
    command(1'b0, 1'b1, 1'b0);

    // snapshot reads, mostly on the macro that the pass reads at the time
    for (int read = 0; read < 48; read++) begin
      repeat ($urandom_range(1, 300)) @(negedge clk);
      position = last_pass_start < 0 ? 0 : (cycle - last_pass_start - 40) / 1024;
      if (read % 4 == 3 || position < 0 || position > 3) begin
        position = $urandom_range(0, 3);
      end
      sample_word = 512 * position + $urandom_range(0, 511);
      read_snapshot(sample_word, word);
      if (word != {8'(stored_q[2 * sample_word + 1]), 8'(stored_i[2 * sample_word + 1]),
                   8'(stored_q[2 * sample_word]), 8'(stored_i[2 * sample_word])}) begin
        fail($sformatf("snapshot word %0d read during a pass is %h", sample_word, word));
      end
    end

    // energy reads of finished passes while a dump burst is accumulated
    early_reads = 0;
    while (early_reads < 24) begin
      wait (dump_valid);
      repeat ($urandom_range(0, 8)) @(negedge clk);
      if (progress_passes >= 8'd2) begin
        early_hypothesis[early_reads] = $urandom_range(0, LANES * (int'(progress_passes) - 1) - 1);
        read_energy(early_hypothesis[early_reads], early_energy[early_reads]);
        early_reads++;
      end
      wait (!dump_valid);
    end

    wait_done(800000);
    $display("whole window: %0d passes in %0d cycles", passes_started - started, cycle - window_start);
    if (passes_started - started != PASSES) begin
      fail("whole window pass count");
    end
    use_stored();
    expect_search(1, 0, PASSES - 1);
    check_results("whole window", 0, PASSES - 1);
    for (int read = 0; read < 24; read++) begin
      if (early_energy[read] != expected_energy[early_hypothesis[read]]) begin
        fail($sformatf("hypothesis %0d read during the search as %0d, expected %0d", early_hypothesis[read],
                       early_energy[read], expected_energy[early_hypothesis[read]]));
      end
    end

    // a range past the window searches nothing
    started = passes_started;
    configure(9, 1, 6, 6, 200, 3);
    command(1'b0, 1'b1, 1'b0);
    wait_done(1000);
    if (passes_started != started || top_valid != 8'd0) begin
      fail("a range past the window ran passes");
    end

    // CMD.search wins over CMD.passes, and CMD.abort over both
    command(1'b1, 1'b1, 1'b1);
    @(negedge clk);
    if (search_busy) begin
      fail("a command with CMD.abort started a search");
    end
    command(1'b1, 1'b1, 1'b0);
    wait_done(20000);
    if (captures != 1) begin
      fail("CMD.search and CMD.passes together did not capture");
    end

    if (longest_pass > 4156 || longest_pass == 0) begin
      fail($sformatf("longest pass %0d cycles", longest_pass));
    end
    $display("longest pass %0d cycles, %0d passes", longest_pass, passes_started);
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $finish;
  end

  final begin
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
  end

endmodule
