module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tst_bist,
  input  logic       start,
  input  logic [5:0] collar_fail,
  output logic       bist_mode,
  output logic       bist_busy,
  output logic       bist_done,
  output logic       bist_pass,
  output logic       bist_fail,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [8:0] bist_addr,
  output logic       data_even,
  output logic       data_odd,
  output logic       check,
  output logic       clear
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    FINISH
  } phase_t;

  phase_t     phase;
  logic [2:0] step;
  logic       background;
  logic [2:0] element;
  logic       operation;
  logic [8:0] address;
  logic       bist_mode_seen;
  logic       begin_test;

  // march element decode
  logic is_write;
  logic value;
  logic last_operation;
  logic last_address;
  logic next_down;

  // mode pin, started once when it rises after reset
  sync_bit u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tst_bist),
    .q     (bist_mode)
  );

  assign begin_test = (phase == IDLE) && (start || (bist_mode && !bist_mode_seen));

  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  always_comb begin
    is_write = 1'b0;
    value = 1'b0;
    last_operation = operation;
    case (element)
      3'd0: begin
        is_write = 1'b1;
        last_operation = 1'b1;
      end
      3'd5: begin
        last_operation = 1'b1;
      end
      default: begin
        is_write = operation;
        value = operation ^ !element[0];
      end
    endcase
  end

  assign last_address = (element == 3'd3 || element == 3'd4) ? (address == 9'd0) : (address == 9'd511);
  assign next_down = (element == 3'd2 || element == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_seen <= 1'b0;
    end else begin
      bist_mode_seen <= bist_mode;
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      background <= 1'b0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (begin_test) begin
            phase <= SETUP;
            step <= '0;
            background <= 1'b0;
            element <= '0;
            operation <= 1'b0;
            address <= '0;
          end
        end
        SETUP: begin
          step <= step + 3'd1;
          if (step == 3'd3) begin
            phase <= RUN;
            step <= '0;
          end
        end
        RUN: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= (element == 3'd3 || element == 3'd4) ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_down ? 9'd511 : 9'd0;
            end else if (!background) begin
              background <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              phase <= FINISH;
            end
          end
        end
        default: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            phase <= IDLE;
            step <= '0;
          end
        end
      endcase
    end
  end

  // status, valid from done until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= 1'b0;
    end else if (begin_test) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= 1'b0;
    end else if (phase == FINISH && step == 3'd7) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b1;
      bist_pass <= !(|collar_fail);
      bist_fail <= |collar_fail;
    end
  end

  // registered, so the wires to the six collars have a whole cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
      check <= 1'b0;
      clear <= 1'b0;
    end else begin
      // BIST_EN changes only while both enables have been low for a cycle
      bist_en <= (phase == RUN) || (phase == SETUP && step >= 3'd2) || (phase == FINISH && step <= 3'd1);
      bist_men <= (phase == RUN);
      bist_wen <= (phase == RUN) && is_write;
      bist_ren <= (phase == RUN) && !is_write;
      bist_addr <= address;
      data_even <= value ^ (background & address[0]);
      data_odd <= value ^ (background & !address[0]);
      check <= (phase == RUN) && !is_write;
      clear <= (phase == SETUP) && (step == 3'd0);
    end
  end

endmodule
