module pn_gen_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        load = 1'b0;
  logic [15:0] index = '0;
  logic        advance = 1'b0;
  logic        busy;
  logic        code_i;
  logic        code_q;

  bit table_i [32768];
  bit table_q [32768];
  int errors = 0;

  pn_gen dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear),
    .load    (load),
    .index   (index),
    .advance (advance),
    .busy    (busy),
    .code_i  (code_i),
    .code_q  (code_q)
  );

  always #4 clk = !clk;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error: %s", text);
    end
  endfunction

  task automatic start_load(input logic [15:0] value);
    int cycles;
    index = value;
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    cycles = 1;
    while (busy) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > 17) begin
      fail($sformatf("load of %0d busy for %0d cycles", value, cycles));
    end
  endtask

  task automatic step();
    advance = 1'b1;
    @(negedge clk);
    advance = 1'b0;
  endtask

  function automatic bit m_i(input int n);
    return table_i[n % 32767];
  endfunction

  function automatic bit m_q(input int n);
    return table_q[n % 32767];
  endfunction

  // one whole period from index 0
  task automatic record_period();
    bit first_i;
    bit first_q;
    start_load(16'd0);
    for (int half_chip = 0; half_chip < 65536; half_chip++) begin
      if (half_chip[0] == 1'b0) begin
        table_i[half_chip >> 1] = code_i;
        table_q[half_chip >> 1] = code_q;
      end else if (code_i != table_i[half_chip >> 1] || code_q != table_q[half_chip >> 1]) begin
        fail($sformatf("half chips of chip %0d differ", half_chip >> 1));
      end
      step();
    end
    first_i = code_i;
    first_q = code_q;
    if (first_i != table_i[0] || first_q != table_q[0]) begin
      fail("code does not repeat after 65,536 half chips");
    end
  endtask

  task automatic check_zero_run();
    int run_i;
    int run_q;
    for (int chip = 32753; chip <= 32767; chip++) begin
      if (table_i[chip] || table_q[chip]) begin
        fail($sformatf("chip %0d of the zero run is 1", chip));
      end
    end
    if (!table_i[0] || !table_q[0] || !table_i[32752] || !table_q[32752]) begin
      fail("the zero run is not bounded by ones at chips 32,752 and 0");
    end

    // no other run of 15 zeros
    run_i = 0;
    run_q = 0;
    for (int chip = 0; chip < 32753; chip++) begin
      run_i = table_i[chip] ? 0 : run_i + 1;
      run_q = table_q[chip] ? 0 : run_q + 1;
      if (run_i >= 15 || run_q >= 15) begin
        fail($sformatf("second run of 15 zeros at chip %0d", chip));
      end
    end
  endtask

  // without the inserted chip 32,767 the code is the m-sequence of each polynomial
  task automatic check_recurrence();
    for (int n = 32767; n < 2 * 32767; n++) begin
      if (m_i(n) != (m_i(n - 15) ^ m_i(n - 10) ^ m_i(n - 8) ^ m_i(n - 7) ^ m_i(n - 6) ^ m_i(n - 2))) begin
        fail($sformatf("I recurrence fails at chip %0d", n % 32767));
      end
      if (m_q(n) != (m_q(n - 15) ^ m_q(n - 12) ^ m_q(n - 11) ^ m_q(n - 10) ^ m_q(n - 9) ^ m_q(n - 5)
                     ^ m_q(n - 4) ^ m_q(n - 3))) begin
        fail($sformatf("Q recurrence fails at chip %0d", n % 32767));
      end
    end
  endtask

  // load then advance k times, in runs and with gaps, against the table and against a load of index + k
  task automatic check_load_advance(input logic [15:0] start, input int count);
    logic [15:0] position;
    start_load(start);
    for (int k = 0; k <= count; k++) begin
      position = start + 16'(k);
      if (code_i != table_i[position >> 1] || code_q != table_q[position >> 1]) begin
        fail($sformatf("load %0d advanced %0d differs from the table", start, k));
      end
      if (k < count) begin
        step();
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
    end
    start_load(position);
    if (code_i != table_i[position >> 1] || code_q != table_q[position >> 1]) begin
      fail($sformatf("load %0d differs from load %0d advanced %0d", position, start, count));
    end
  endtask

  initial begin
    logic [15:0] start;
    int count;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    record_period();
    check_zero_run();
    check_recurrence();

    check_load_advance(16'd0, 40);
    check_load_advance(16'd65500, 80);
    check_load_advance(16'd65531, 10);
    check_load_advance(16'd65533, 10);
    check_load_advance(16'd32767, 33);
    for (int trial = 0; trial < 60; trial++) begin
      start = 16'($urandom);
      count = $urandom_range(0, 300);
      check_load_advance(start, count);
    end

    // advance is ignored while loading
    index = 16'd1001;
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    advance = 1'b1;
    while (busy) begin
      @(negedge clk);
    end
    advance = 1'b0;
    if (code_i != table_i[500] || code_q != table_q[500]) begin
      fail("advance during a load moved the code");
    end

    // clear returns to chip 0
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    if (busy || code_i != table_i[0] || code_q != table_q[0]) begin
      fail("clear does not return to chip 0");
    end

    $finish;
  end

  // the verdict comes last, after the simulator's own finish message
  final begin
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
  end

endmodule
