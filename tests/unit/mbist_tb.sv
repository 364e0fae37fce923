`timescale 1ns/1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tst_bist = 1'b1;
  logic start = 1'b0;
  logic men = 1'b0;
  logic ren = 1'b0;
  logic [8:0] addr = '0;
  int errors = 0;

  logic       bist_busy;
  logic       bist_done;
  logic       bist_pass;
  logic       bist_fail;
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       data_even;
  logic       data_odd;
  logic       check;
  logic       clear;
  logic [5:0] collar_fail;

  logic [5:0]       mem_bist_en;
  logic [5:0]       mem_bist_men;
  logic [5:0]       mem_bist_wen;
  logic [5:0]       mem_bist_ren;
  logic [5:0][8:0]  mem_bist_addr;
  logic [3:0][31:0] snap_din;
  logic [3:0][31:0] snap_bm;
  logic [3:0][31:0] snap_dout;
  logic [1:0][63:0] egy_din;
  logic [1:0][63:0] egy_bm;
  logic [1:0][63:0] egy_dout;

  always #4.2385 clk = !clk;

  mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .tst_bist    (tst_bist),
    .start       (start),
    .collar_fail (collar_fail),
    .bist_mode   (),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass),
    .bist_fail   (bist_fail),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .data_even   (data_even),
    .data_odd    (data_odd),
    .check       (check),
    .clear       (clear)
  );

  for (genvar i = 0; i < 4; i++) begin : g_snap
    mbist_collar #(.WIDTH(32)) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .bist_en       (bist_en),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .data_even     (data_even),
      .data_odd      (data_odd),
      .check         (check),
      .clear         (clear),
      .dout          (snap_dout[i]),
      .mem_bist_en   (mem_bist_en[i]),
      .mem_bist_men  (mem_bist_men[i]),
      .mem_bist_wen  (mem_bist_wen[i]),
      .mem_bist_ren  (mem_bist_ren[i]),
      .mem_bist_addr (mem_bist_addr[i]),
      .mem_bist_din  (snap_din[i]),
      .mem_bist_bm   (snap_bm[i]),
      .fail          (collar_fail[i])
    );

    sram_512x32 u_ram (
      .clk       (clk),
      .tst_mode  (1'b0),
      .men       (men && !bist_busy),
      .wen       (1'b0),
      .ren       (ren),
      .addr      (addr),
      .din       ('0),
      .bm        ('0),
      .dout      (snap_dout[i]),
      .bist_en   (mem_bist_en[i]),
      .bist_men  (mem_bist_men[i]),
      .bist_wen  (mem_bist_wen[i]),
      .bist_ren  (mem_bist_ren[i]),
      .bist_addr (mem_bist_addr[i]),
      .bist_din  (snap_din[i]),
      .bist_bm   (snap_bm[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_egy
    mbist_collar #(.WIDTH(64)) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .bist_en       (bist_en),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .data_even     (data_even),
      .data_odd      (data_odd),
      .check         (check),
      .clear         (clear),
      .dout          (egy_dout[i]),
      .mem_bist_en   (mem_bist_en[4 + i]),
      .mem_bist_men  (mem_bist_men[4 + i]),
      .mem_bist_wen  (mem_bist_wen[4 + i]),
      .mem_bist_ren  (mem_bist_ren[4 + i]),
      .mem_bist_addr (mem_bist_addr[4 + i]),
      .mem_bist_din  (egy_din[i]),
      .mem_bist_bm   (egy_bm[i]),
      .fail          (collar_fail[4 + i])
    );

    sram_512x64 u_ram (
      .clk       (clk),
      .tst_mode  (1'b0),
      .men       (men && !bist_busy),
      .wen       (1'b0),
      .ren       (ren),
      .addr      (addr),
      .din       ('0),
      .bm        ('0),
      .dout      (egy_dout[i]),
      .bist_en   (mem_bist_en[4 + i]),
      .bist_men  (mem_bist_men[4 + i]),
      .bist_wen  (mem_bist_wen[4 + i]),
      .bist_ren  (mem_bist_ren[4 + i]),
      .bist_addr (mem_bist_addr[4 + i]),
      .bist_din  (egy_din[i]),
      .bist_bm   (egy_bm[i])
    );
  end

  // enable rule at the macro pins
  logic [5:0] previous_en = '0;
  logic [5:0] previous_men = '0;
  logic [5:0] switched = '0;
  always @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (switched[i] && (mem_bist_men[i] || (men && !bist_busy))) begin
        $display("FAIL macro %0d enabled in the cycle after BIST_EN switched", i);
        errors++;
      end
      switched[i] <= (mem_bist_en[i] != previous_en[i]);
      if (mem_bist_en[i] != previous_en[i] && (previous_men[i] || mem_bist_men[i])) begin
        $display("FAIL macro %0d enabled around a BIST_EN switch", i);
        errors++;
      end
      previous_en[i] <= mem_bist_en[i];
      previous_men[i] <= mem_bist_men[i] || (men && !bist_busy);
    end
  end

  // A stuck cell is planted in one macro at a time. It is set again after the writes of every edge, so a read at
  // the next edge returns it.
  int         stuck_macro = -1;
  int         stuck_address = 0;
  int         stuck_bit = 0;
  logic       stuck_value = 1'b0;

  always @(posedge clk) begin
    #1.0;
    case (stuck_macro)
      0: g_snap[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
      1: g_snap[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
      2: g_snap[2].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
      3: g_snap[3].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
      4: g_egy[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
      5: g_egy[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
      default: ;
    endcase
  end

  task automatic wait_done(output int cycles);
    cycles = 0;
    @(posedge clk);
    while (!bist_busy && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    cycles = 0;
    while (bist_busy && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic expect_result(input string name, input logic pass_expected, input logic [5:0] fail_expected, input int cycles);
    if (!bist_done || bist_pass != pass_expected || bist_fail == pass_expected || collar_fail != fail_expected) begin
      $display("FAIL %s: done %b pass %b fail %b collars %b after %0d cycles", name, bist_done, bist_pass, bist_fail, collar_fail, cycles);
      errors++;
    end else begin
      $display("%s: pass %b, collars %b, %0d cycles", name, bist_pass, collar_fail, cycles);
    end
  endtask

  task automatic functional_read(input logic [8:0] address, input logic [31:0] expected);
    @(negedge clk);
    men = 1'b1;
    ren = 1'b1;
    addr = address;
    @(negedge clk);
    men = 1'b0;
    ren = 1'b0;
    if (snap_dout[0] != expected || egy_dout[1] != {2{expected}}) begin
      $display("FAIL word %0d reads %h and %h after BIST", address, snap_dout[0], egy_dout[1]);
      errors++;
    end
  endtask

  task automatic start_run();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // macro, address, bit and stuck value of each planted cell
  int   cell_address [6] = '{0, 511, 300, 77, 1, 256};
  int   cell_bit [6] = '{0, 31, 17, 8, 63, 40};
  logic cell_value [6] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};

  int cycles;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // clean run started by the mode pin
    wait_done(cycles);
    expect_result("clean, tst_bist", 1'b1, 6'b000000, cycles);
    functional_read(9'd6, 32'haaaa_aaaa);
    functional_read(9'd7, 32'h5555_5555);

    // stuck-at-0 bit in the second energy macro
    force g_egy[1].u_ram.u_macro.A_DOUT[37] = 1'b0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_done(cycles);
    expect_result("stuck bit, start command", 1'b0, 6'b100000, cycles);
    release g_egy[1].u_ram.u_macro.A_DOUT[37];

    // stuck-at-1 bit in the third snapshot macro
    force g_snap[2].u_ram.u_macro.A_DOUT[4] = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_done(cycles);
    expect_result("stuck bit, snapshot macro", 1'b0, 6'b000100, cycles);
    release g_snap[2].u_ram.u_macro.A_DOUT[4];

    // clean again, the fail flags must clear
    start_run();
    wait_done(cycles);
    expect_result("clean, start command", 1'b1, 6'b000000, cycles);

    // a stuck cell in each macro in turn, each found by its own collar alone
    for (int macro = 0; macro < 6; macro++) begin
      stuck_address = cell_address[macro];
      stuck_bit = cell_bit[macro];
      stuck_value = cell_value[macro];
      stuck_macro = macro;
      start_run();
      wait_done(cycles);
      expect_result($sformatf("cell %0d bit %0d stuck at %b in macro %0d", stuck_address, stuck_bit, stuck_value, macro),
                    1'b0, 6'(1 << macro), cycles);
      stuck_macro = -1;
    end

    // and none
    start_run();
    wait_done(cycles);
    expect_result("clean after the stuck cells", 1'b1, 6'b000000, cycles);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
