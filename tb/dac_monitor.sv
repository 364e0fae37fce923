`timescale 1ns/1ps

module dac_monitor (
  input logic dac_sclk,
  input logic dac_sdo,
  input logic dac_csn,
  input logic rst_n
);

  // set by the testbench
  real         core_period_ns = 8.477;
  bit          allow_repeat = 1'b1;
  bit          verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  // the DAC's own register and what it received
  logic [15:0] word = 16'h0000;
  int          frames = 0;
  int          errors = 0;
  logic [15:0] word_log [$];
  real         start_log [$];
  real         end_log [$];

  real         last_rise_ns = -1.0;
  real         last_fall_ns = -1.0;
  real         last_change_ns = -1.0;
  real         last_csn_rise_ns = -1.0;
  real         reset_end_ns = 0.0;
  int          bit_count = 0;
  logic [15:0] shift = 16'h0000;
  bit          in_frame = 1'b0;
  real         frame_start_ns = -1.0;

  // set by the testbench while it stops core_clk
  bit          paused = 1'b0;
  real         pause_end_ns = 0.0;

  function automatic bit settled();
    return rst_n && !paused && ($realtime - reset_end_ns > 40.0 * core_period_ns)
           && ($realtime - pause_end_ns > 40.0 * core_period_ns);
  endfunction

  task automatic pause(input bit stop);
    paused = stop;
    if (!stop) begin
      pause_end_ns = $realtime;
      last_rise_ns = -1.0;
      last_fall_ns = -1.0;
    end
  endtask

  task automatic report(string message);
    errors++;
    $display("ERROR %0.1f ns: dac: %s", $realtime, message);
  endtask

  always @(posedge rst_n) begin
    reset_end_ns = $realtime;
  end

  always @(negedge rst_n) begin
    in_frame = 1'b0;
    bit_count = 0;
    last_rise_ns = -1.0;
    last_fall_ns = -1.0;
  end

  // clock shape, core_clk divided by 12 with six cycles high
  always @(posedge dac_sclk) begin
    if (settled() && last_rise_ns >= 0.0 && last_fall_ns > last_rise_ns) begin
      if (($realtime - last_rise_ns) > 12.0 * core_period_ns + 0.05 || ($realtime - last_rise_ns) < 12.0 * core_period_ns - 0.05) begin
        report($sformatf("dac_sclk period %0.3f ns, expected %0.3f", $realtime - last_rise_ns, 12.0 * core_period_ns));
      end
    end

    if (settled() && last_change_ns >= 0.0 && $realtime - last_change_ns < 20.0) begin
      report($sformatf("dac_sdo or dac_csn changed %0.2f ns before the rising edge", $realtime - last_change_ns));
    end
    last_rise_ns = $realtime;

    if (!dac_csn && in_frame) begin
      shift = {shift[14:0], dac_sdo};
      bit_count++;
      if (bit_count > 16) begin
        report("more than 16 bits in one frame");
      end
    end
  end

  always @(negedge dac_sclk) begin
    if (settled() && last_rise_ns >= 0.0) begin
      if (($realtime - last_rise_ns) > 6.0 * core_period_ns + 0.05 || ($realtime - last_rise_ns) < 6.0 * core_period_ns - 0.05) begin
        report($sformatf("dac_sclk high for %0.3f ns, expected %0.3f", $realtime - last_rise_ns, 6.0 * core_period_ns));
      end
    end
    last_fall_ns = $realtime;
  end

  // data and select move only in the core cycle in which dac_sclk falls
  task automatic check_change();
    real now_ns;
    now_ns = $realtime;
    #0.001;
    if (settled()) begin
      if (dac_sclk !== 1'b0 || last_fall_ns < 0.0 || now_ns - last_fall_ns >= core_period_ns - 0.01) begin
        report($sformatf("output changed outside the cycle in which dac_sclk fell (last fall %0.2f ns)", last_fall_ns));
      end
      if (last_rise_ns >= 0.0 && now_ns - last_rise_ns < 20.0) begin
        report($sformatf("dac_sdo or dac_csn changed %0.2f ns after the rising edge", now_ns - last_rise_ns));
      end
    end
    last_change_ns = now_ns;
  endtask

  always @(dac_sdo) begin
    check_change();
  end

  always @(dac_csn) begin
    check_change();
  end

  // frames
  always @(negedge dac_csn) begin
    if (settled() && last_csn_rise_ns >= 0.0 && $realtime - last_csn_rise_ns < 24.0 * core_period_ns - 0.05) begin
      report($sformatf("dac_csn high for only %0.2f ns between frames", $realtime - last_csn_rise_ns));
    end
    in_frame = rst_n;
    bit_count = 0;
    shift = 16'h0000;
    frame_start_ns = $realtime;
  end

  always @(posedge dac_csn) begin
    last_csn_rise_ns = $realtime;
    if (in_frame && bit_count == 16) begin
      if (!allow_repeat && frames > 0 && shift == word_log[$]) begin
        report($sformatf("word %04h sent again although it did not change", shift));
      end
      word = shift;
      frames++;
      if (verbose) begin
        $display("dac frame %0d: %04h at %0.1f ns", frames, shift, $realtime);
      end
      word_log.push_back(shift);
      start_log.push_back(frame_start_ns);
      end_log.push_back($realtime);
      allow_repeat = 1'b0;
    end else if (in_frame && rst_n) begin
      report($sformatf("frame ended after %0d bits", bit_count));
    end
    in_frame = 1'b0;
  end

endmodule
