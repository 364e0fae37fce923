module finger_dll_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        dump = 1'b0;
  logic [23:0] dump_value = '0;
  logic [3:0]  scale_shift = '0;
  logic [3:0]  kp_shift = '0;
  logic [3:0]  ki_shift = '0;
  logic [9:0]  scaled_prompt_i;
  logic [9:0]  scaled_prompt_q;
  logic [31:0] corr;
  logic        update;
  logic        locked;
  logic [7:0]  dumps;

  logic [31:0] words [8192];
  int errors = 0;
  int records;
  int latency;
  int worst = 0;

  finger_dll dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .dump            (dump),
    .dump_value      (dump_value),
    .scale_shift     (scale_shift),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .scaled_prompt_i (scaled_prompt_i),
    .scaled_prompt_q (scaled_prompt_q),
    .corr            (corr),
    .corr_limited    (),
    .update          (update),
    .locked          (locked),
    .dumps           (dumps)
  );

  always #4 clk = !clk;

  function automatic void check(input string name, input int record, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("error: record %0d %s is %08x, expected %08x", record, name, actual, expected);
      end
    end
  endfunction

  initial begin
    $readmemh("tests/cases/loops.hex", words);
    records = words[0];
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // model records, one dump each
    for (int record = 0; record < records; record++) begin
      int base;
      base = 2 + 12 * record;
      if (words[base][31]) begin
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
      end
      scale_shift = words[base][23:20];
      ki_shift = words[base][19:16];
      kp_shift = words[base][15:12];

      // the six values one a cycle, E_I with the dump strobe
      dump = 1'b1;
      for (int index = 0; index < 6; index++) begin
        dump_value = words[base + 1 + ((index < 2) ? index : (index < 4) ? index + 2 : index - 2)][23:0];
        @(negedge clk);
        dump = 1'b0;
      end
      dump_value = 'x;
      latency = 6;
      while (!update && latency < 20) begin
        @(negedge clk);
        latency++;
      end
      worst = (latency > worst) ? latency : worst;
      if (latency > 9) begin
        errors++;
        $display("error: record %0d corr written %0d cycles after its dump", record, latency);
      end
      repeat (2) @(negedge clk);
      check("prompt", record, {16'(signed'(scaled_prompt_q)), 16'(signed'(scaled_prompt_i))},
            words[base + 7]);
      check("corr", record, corr, words[base + 10]);
      check("status", record, {16'd0, dumps, 7'd0, locked}, words[base + 11]);
      repeat (2) @(negedge clk);
    end

    $display("%0d records, dump to corr at most %0d cycles", records, worst);
    if (errors == 0 && records > 400) begin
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
