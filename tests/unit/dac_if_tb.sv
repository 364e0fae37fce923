module dac_if_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dac_resend = 1'b0;
  logic [15:0] dac_word = 16'h8000;
  logic        dac_sclk;
  logic        dac_sdo;
  logic        dac_csn;
  logic        dac_busy;

  int errors = 0;
  int frames = 0;
  logic [15:0] received [$];

  dac_if dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .dac_resend (dac_resend),
    .dac_word   (dac_word),
    .dac_sclk   (dac_sclk),
    .dac_sdo    (dac_sdo),
    .dac_csn    (dac_csn),
    .dac_busy   (dac_busy)
  );

  always #4 clk = !clk;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("error at %0t: %s", $time, text);
    end
  endfunction

  // the pins as the DAC sees them: data taken on the rising edge of dac_sclk
  initial begin
    logic [15:0] shift;
    int bits;
    forever begin
      @(posedge dac_sclk or posedge dac_csn);
      if (dac_csn) begin
        if (bits != 0 && rst_n) begin
          fail($sformatf("frame of %0d bits", bits));
        end
        bits = 0;
      end else begin
        shift = {shift[14:0], dac_sdo};
        bits++;
        if (bits == 16) begin
          received.push_back(shift);
          frames++;
          bits = 0;
        end
      end
    end
  end

  // outputs change only in the core cycle in which dac_sclk falls
  logic last_sclk;
  logic last_sdo;
  logic last_csn;
  int   high_cycles;
  int   low_cycles;
  int   idle_periods;
  logic settled = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((dac_sdo !== last_sdo || dac_csn !== last_csn) && !(last_sclk && !dac_sclk)) begin
        fail("dac_sdo or dac_csn changed outside a falling edge of dac_sclk");
      end
      if (dac_sclk && last_sclk) begin
        high_cycles++;
      end else if (!dac_sclk && !last_sclk) begin
        low_cycles++;
      end else if (dac_sclk) begin
        if (low_cycles != 5 && settled) begin
          fail($sformatf("dac_sclk low for %0d cycles", low_cycles + 1));
        end
        low_cycles = 0;
        settled = 1'b1;
        if (dac_csn) begin
          idle_periods++;
        end
      end else begin
        if (high_cycles != 5 && settled) begin
          fail($sformatf("dac_sclk high for %0d cycles", high_cycles + 1));
        end
        high_cycles = 0;
        if (!dac_csn && !last_csn) begin
          idle_periods = 0;
        end else if (!dac_csn && idle_periods < 2) begin
          fail($sformatf("dac_csn high for %0d dac_sclk periods", idle_periods));
        end
      end
    end
    if (!rst_n) begin
      idle_periods = 2;
      high_cycles = 0;
      low_cycles = 0;
      settled = 1'b0;
    end
    last_sclk <= dac_sclk;
    last_sdo <= dac_sdo;
    last_csn <= dac_csn;
  end

  task automatic expect_frames(input logic [15:0] expected [$], input string what);
    if (received != expected) begin
      fail($sformatf("%s: received %p, expected %p", what, received, expected));
    end
    received.delete();
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    @(negedge clk);
    while ((dac_busy || !dac_csn) && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (40) @(negedge clk);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // the word is sent once after reset although it did not change
    wait_idle();
    expect_frames('{16'h8000}, "after reset");

    // a change is sent, an unchanged word is not
    dac_word = 16'h1234;
    wait_idle();
    repeat (100) @(negedge clk);
    expect_frames('{16'h1234}, "one change");

    // changes during a frame: the frame completes and the latest word follows
    dac_word = 16'hA5C3;
    repeat (60) @(negedge clk);
    if (!dac_busy || dac_csn) begin
      fail("no frame in progress");
    end
    dac_word = 16'h0F0F;
    repeat (30) @(negedge clk);
    dac_word = 16'hFFFF;
    wait_idle();
    expect_frames('{16'hA5C3, 16'hFFFF}, "latest word wins");

    // back to a word already sent before is a change
    dac_word = 16'hA5C3;
    wait_idle();
    expect_frames('{16'hA5C3}, "back to an older word");

    // resend request in mid-frame and while idle
    dac_word = 16'h0001;
    repeat (100) @(negedge clk);
    dac_resend = 1'b1;
    @(negedge clk);
    dac_resend = 1'b0;
    wait_idle();
    expect_frames('{16'h0001, 16'h0001}, "resend in mid-frame");
    dac_resend = 1'b1;
    @(negedge clk);
    dac_resend = 1'b0;
    wait_idle();
    expect_frames('{16'h0001}, "resend while idle");

    // reset in mid-frame: the frame is cut and the word is sent again after it
    dac_word = 16'h7E81;
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (dac_csn !== 1'b1 || dac_sclk !== 1'b0) begin
      fail("pins not idle in reset");
    end
    rst_n = 1'b1;
    wait_idle();
    expect_frames('{16'h7E81}, "after reset in mid-frame");

    // a zero word, equal to the reset state of the last word sent, is sent after reset too
    dac_word = 16'h0000;
    wait_idle();
    expect_frames('{16'h0000}, "zero word");
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_idle();
    expect_frames('{16'h0000}, "zero word after reset");

    if (dac_busy) begin
      fail("busy while idle");
    end
    $display("%0d frames decoded", frames);
    if (errors == 0 && frames >= 8) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
