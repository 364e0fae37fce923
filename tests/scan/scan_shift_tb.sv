`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;

  logic       ring_clk = 1'b0;
  logic [3:0] tst_si = '0;
  wire  [3:0] tst_so;
  wire        dac_sclk;
  wire        dac_sdo;
  wire        dac_csn;
  wire  [3:0] sts;
  wire        ring_do;
  wire        ring_fo;

  // test mode with scan enable high, so every register shifts on the 25 MHz test clock
  psync_chip dut (
    .core_clk (1'b0),
    .rst_n    (1'b1),
    .adc_clk  (1'b0),
    .adc_d    (8'h00),
    .dac_sclk (dac_sclk),
    .dac_sdo  (dac_sdo),
    .dac_csn  (dac_csn),
    .sts      (sts),
    .ring_clk (ring_clk),
    .ring_di  (1'b0),
    .ring_fi  (1'b0),
    .ring_do  (ring_do),
    .ring_fo  (ring_fo),
    .tst_mode (1'b1),
    .tst_se   (1'b1),
    .tst_bist (1'b0),
    .tst_si   (tst_si),
    .tst_so   (tst_so)
  );

  always #20 ring_clk = ~ring_clk;

  int latency [CHAINS];
  int cycles;
  logic [3:0] driven [];
  logic [3:0] seen [];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int failed;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])) begin
        $display("SCAN FAIL no latency for chain %0d", chain);
        $finish;
      end
      cycles = (latency[chain] + 300 > cycles) ? latency[chain] + 300 : cycles;
    end
    driven = new[cycles];
    seen = new[cycles];

    // data change a quarter period after the rising edge, ahead of the falling-edge registers,
    // and tst_so is strobed just before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge ring_clk);
      #5;
      tst_si = 4'($urandom);
      driven[cycle] = tst_si;
      #30;
      seen[cycle] = tst_so;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      for (int cycle = latency[chain]; cycle < cycles; cycle++) begin
        compared[chain]++;
        if (seen[cycle][chain] !== driven[cycle - latency[chain]][chain]) begin
          mismatches[chain]++;
        end
      end
      $display("chain %0d: %s, %0d bits after %0d cycles, %0d mismatches", chain,
               mismatches[chain] == 0 ? "PASS" : "FAIL", compared[chain], latency[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
