module adc_if_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       adc_clk = 1'b0;
  logic       adc_rst_n = 1'b0;
  logic [7:0] adc_d = '0;
  logic       fifo_clear = 1'b0;
  logic       raw_valid;
  logic [7:0] raw_i;
  logic [7:0] raw_q;

  int errors = 0;
  int pairs = 0;
  int resets = 0;
  int gap = 0;
  int shortest_gap = 1000;
  logic [7:0] sent = '0;
  logic [7:0] expected = '0;
  logic       synced = 1'b0;
  logic       adc_in_reset;

  adc_if dut (
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_d      (adc_d),
    .clk        (clk),
    .rst_n      (rst_n),
    .fifo_clear (fifo_clear),
    .raw_valid  (raw_valid),
    .raw_i      (raw_i),
    .raw_q      (raw_q)
  );

  function automatic logic [7:0] partner(input logic [7:0] value);
    return value ^ 8'h5a;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error at %0t: %s", $time, text);
    end
  endfunction

  // core clock, and an ADC clock 20 ppm off its nominal 101.725 ns
  always #4.2385ns clk = !clk;
  always #50.8635ns adc_clk = !adc_clk;

  // the ADC launches i after the rising edge and q after the falling edge,
  // settling 2 to 20 ns later
  always @(posedge adc_clk) begin
    #($urandom_range(2000, 20000) * 1ps);
    adc_d = sent;
  end

  always @(negedge adc_clk) begin
    #($urandom_range(2000, 20000) * 1ps);
    adc_d = partner(sent);
    sent = sent + 8'd1;
  end

  // pairs in order, i and q of one pair, none while the FIFO is cleared
  always @(posedge clk) begin
    gap++;
    if (raw_valid) begin
      if (fifo_clear || !rst_n) begin
        fail("pair while in reset");
      end
      if (raw_q !== partner(raw_i)) begin
        fail($sformatf("pair i %02x q %02x", raw_i, raw_q));
      end
      if (synced && raw_i !== expected) begin
        fail($sformatf("pair i %02x, expected %02x", raw_i, expected));
      end
      if (synced && gap < shortest_gap) begin
        shortest_gap = gap;
      end
      expected = raw_i + 8'd1;
      synced = 1'b1;
      pairs++;
      gap = 0;
    end
  end

  // ADC reset: asynchronous in the ADC domain, synchronous on the read side,
  // released in the ADC domain through two flops as rst_sync does
  task automatic adc_reset(input int core_cycles);
    fifo_clear <= 1'b1;
    adc_in_reset = 1'b1;
    synced = 1'b0;
    repeat (core_cycles) @(posedge clk);
    fifo_clear <= 1'b0;
    adc_in_reset = 1'b0;
    resets++;
  endtask

  initial begin
    logic [1:0] release_flops;
    release_flops = '0;
    adc_in_reset = 1'b1;
    forever begin
      @(posedge adc_clk or posedge adc_in_reset);
      if (adc_in_reset) begin
        release_flops = '0;
        adc_rst_n = 1'b0;
      end else begin
        adc_rst_n = release_flops[1];
        release_flops = {release_flops[0], 1'b1};
      end
    end
  end

  initial begin
    int counted;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    adc_in_reset = 1'b0;

    // steady stream
    repeat (3000) @(posedge clk);
    counted = pairs;
    repeat (12000) @(posedge clk);
    if (pairs - counted < 995 || pairs - counted > 1005) begin
      fail($sformatf("%0d pairs in 12000 core cycles", pairs - counted));
    end

    // ADC resets of the minimum length, started in each core cycle of an ADC period
    for (int offset = 0; offset < 24; offset++) begin
      repeat (offset) @(posedge clk);
      adc_reset(48);
      repeat (300) @(posedge clk);
      if (!synced) begin
        fail($sformatf("no pairs after the ADC reset at offset %0d", offset));
      end
    end

    // a long reset in mid-stream drops the samples
    counted = pairs;
    adc_reset(2000);
    if (pairs != counted) begin
      fail("pairs passed during the ADC reset");
    end
    repeat (1000) @(posedge clk);

    // rst_n with both sides
    rst_n <= 1'b0;
    adc_in_reset = 1'b1;
    @(posedge clk);
    synced = 1'b0;
    repeat (120) @(posedge clk);
    rst_n <= 1'b1;
    adc_in_reset = 1'b0;
    repeat (1000) @(posedge clk);
    if (!synced) begin
      fail("no pairs after rst_n");
    end

    $display("%0d pairs, %0d ADC resets, shortest gap %0d core cycles", pairs, resets, shortest_gap);
    if (shortest_gap < 11) begin
      fail("pairs closer than 11 core cycles");
    end
    if (errors == 0 && pairs > 1800) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
