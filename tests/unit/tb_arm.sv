// Arm point and arm rules at the sample port: the adaptation block behind the sample registers and packet decoder.
`timescale 1ps/1ps

module tb_arm;
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;

  localparam int FRAMES = CAPTURE_FRAMES;
  localparam logic [63:0] ARM_HEADER = 64'h1000_0004_0000_0001;
  localparam logic [63:0] ACC_WR_HEADER = 64'h4010_0005_0000_0000;

  logic core_clk = 1'b0;
  logic mon_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mon_rst_n = 1'b0;
  logic cfg_adapt = 1'b1;
  logic cfg_bypass = 1'b0;

  always #500 core_clk = !core_clk;
  always #909 mon_clk = !mon_clk;

  logic [63:0] smp_data = '0;
  logic        smp_start = 1'b0;
  logic        smp_valid = 1'b0;

  // sample registers and decoder
  logic [LANES-1:0][15:0] frm_data;
  logic [LANES-1:0]       frm_start;
  logic [LANES-1:0]       frm_valid;
  logic [63:0]            beat_data;
  logic                   beat_start;
  logic                   beat_valid;

  txeq_smp_rx u_smp_rx (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .smp_data   (smp_data),
    .smp_start  (smp_start),
    .smp_valid  (smp_valid),
    .frm_data   (frm_data),
    .frm_start  (frm_start),
    .frm_valid  (frm_valid),
    .beat_data  (beat_data),
    .beat_start (beat_start),
    .beat_valid (beat_valid)
  );

  logic                  epoch_active;
  logic                  reg_wr_valid;
  logic [2:0]            reg_wr_addr;
  logic [31:0]           reg_wr_data;
  logic                  reg_rd_valid;
  logic [2:0]            reg_rd_addr;
  logic                  cmd_arm;
  logic                  cmd_swap;
  logic                  acc_wr_valid;
  logic [ACC_ADDR_W-1:0] acc_wr_addr;
  logic [63:0]           acc_wr_data;
  logic                  acc_rd_valid;
  logic [ACC_ADDR_W-1:0] acc_rd_addr;
  logic                  load_start;
  logic                  load_beat_valid;
  logic [63:0]           load_beat_data;
  logic                  load_beat_last;
  logic                  load_cut;
  logic                  cut_err;
  logic                  hdr_err;

  txeq_pkt_dec u_pkt_dec (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .beat_data       (beat_data),
    .beat_start      (beat_start),
    .beat_valid      (beat_valid),
    .epoch_active    (epoch_active),
    .reg_wr_valid    (reg_wr_valid),
    .reg_wr_addr     (reg_wr_addr),
    .reg_wr_data     (reg_wr_data),
    .reg_rd_valid    (reg_rd_valid),
    .reg_rd_addr     (reg_rd_addr),
    .cmd_arm         (cmd_arm),
    .cmd_swap        (cmd_swap),
    .acc_wr_valid    (acc_wr_valid),
    .acc_wr_addr     (acc_wr_addr),
    .acc_wr_data     (acc_wr_data),
    .acc_rd_valid    (acc_rd_valid),
    .acc_rd_addr     (acc_rd_addr),
    .load_start      (load_start),
    .load_beat_valid (load_beat_valid),
    .load_beat_data  (load_beat_data),
    .load_beat_last  (load_beat_last),
    .load_cut        (load_cut),
    .cut_err         (cut_err),
    .hdr_err         (hdr_err)
  );

  // adaptation block on the decoder's copy of the stream
  logic [2:0]            epoch_phase;
  logic                  lb_ready;
  logic                  ev_valid;
  logic [7:0]            ev_code;
  logic                  acc_rd_resp_valid;
  logic [ACC_ADDR_W-1:0] acc_rd_resp_addr;
  logic [2*ACC_W-1:0]    acc_rd_resp_data;
  logic                  wb_req;
  logic                  wb_valid;
  logic [1:0]            wb_lane;
  logic [STAGES-1:0]     wb_word;
  logic [WEIGHT_W-1:0]   wb_data;
  logic                  wb_last;

  txeq_adapt dut (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .mon_clk           (mon_clk),
    .mon_rst_n         (mon_rst_n),
    .scan_en           (1'b0),
    .smp_data          (beat_data),
    .smp_start         (beat_start),
    .smp_valid         (beat_valid),
    .lb_data           (32'd0),
    .lb_valid          (1'b0),
    .cfg_adapt         (cfg_adapt),
    .cfg_bypass        (cfg_bypass),
    .cfg_gain          (2'd0),
    .cfg_mu            (5'd8),
    .cfg_timeout       (24'd400),
    .cmd_arm           (cmd_arm),
    .epoch_active      (epoch_active),
    .epoch_phase       (epoch_phase),
    .lb_ready          (lb_ready),
    .ev_valid          (ev_valid),
    .ev_code           (ev_code),
    .acc_wr_valid      (acc_wr_valid),
    .acc_wr_addr       (acc_wr_addr),
    .acc_wr_data       (acc_wr_data),
    .acc_rd_valid      (acc_rd_valid),
    .acc_rd_addr       (acc_rd_addr),
    .acc_rd_resp_valid (acc_rd_resp_valid),
    .acc_rd_resp_addr  (acc_rd_resp_addr),
    .acc_rd_resp_data  (acc_rd_resp_data),
    .wb_req            (wb_req),
    .wb_grant          (1'b0),
    .wb_valid          (wb_valid),
    .wb_lane           (wb_lane),
    .wb_word           (wb_word),
    .wb_data           (wb_data),
    .wb_last           (wb_last),
    .wb_ready          (1'b0),
    .wb_done           (1'b0)
  );

  // outcome monitor
  int errors = 0;
  int event_count = 0;
  int header_errors = 0;
  int acc_writes = 0;
  logic [7:0] last_code = '0;

  always @(posedge core_clk) begin
    if (ev_valid) begin
      event_count <= event_count + 1;
      last_code <= ev_code;
    end
    if (hdr_err)
      header_errors <= header_errors + 1;
    if (acc_wr_valid)
      acc_writes <= acc_writes + 1;
  end

  logic [63:0] expected [FRAMES * HALF];

  task automatic beat(input logic first, input logic valid, input logic [63:0] data);
    @(negedge core_clk);
    smp_start <= first;
    smp_valid <= valid;
    smp_data <= data;
  endtask

  task automatic idle(input int beats);
    repeat (beats) beat(1'b0, 1'b0, '0);
  endtask

  task automatic reference();
    for (int entry = 0; entry < FRAMES * HALF; entry++) begin
      expected[entry] = {$urandom, $urandom};
      beat(entry % HALF == 0, 1'b1, expected[entry]);
    end
    idle(1);
  endtask

  task automatic expect_outcome(input string name, input logic [7:0] code, input logic check_frames);
    repeat (500) @(posedge core_clk);
    if (event_count != 1 || last_code != code) begin
      $display("ERROR: %s: %0d events, last %h, expected one %h", name, event_count, last_code, code);
      errors++;
    end
    if (check_frames) begin
      for (int entry = 0; entry < FRAMES * HALF; entry++) begin
        if (dut.u_ref_ram.u_macro.memory[entry] !== expected[entry]) begin
          if (errors < 20)
            $display("ERROR: %s: reference entry %0d is %h, expected %h", name, entry,
                     dut.u_ref_ram.u_macro.memory[entry], expected[entry]);
          errors++;
        end
      end
    end
    event_count = 0;
  endtask

  initial begin
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    rst_n <= 1'b1;
    mon_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);

    // Captures end by the timeout, since no loopback arrives.

    // R0 four cycles after the header
    beat(1'b1, 1'b0, ARM_HEADER);
    idle(3);
    reference();
    expect_outcome("frame at four cycles", EV_TIMEOUT, 1'b1);

    // a frame three cycles after the header is not taken
    beat(1'b1, 1'b0, ARM_HEADER);
    idle(2);
    for (int n = 0; n < HALF; n++)
      beat(n == 0, 1'b1, '1);
    reference();
    expect_outcome("frame at three cycles", EV_TIMEOUT, 1'b1);

    // an accumulator write right behind the header is dropped
    beat(1'b1, 1'b0, ARM_HEADER);
    beat(1'b1, 1'b0, ACC_WR_HEADER);
    idle(2);
    reference();
    expect_outcome("accumulator write after the arm", EV_TIMEOUT, 1'b1);
    if (header_errors != 1 || acc_writes != 0) begin
      $display("ERROR: accumulator write after the arm: %0d header errors, %0d writes", header_errors, acc_writes);
      errors++;
    end

    // idle beats and a packet before R0 are passed over
    beat(1'b1, 1'b0, ARM_HEADER);
    idle(4);
    beat(1'b1, 1'b0, ACC_WR_HEADER);
    idle(3);
    reference();
    expect_outcome("idle beats and packet before R0", EV_TIMEOUT, 1'b1);

    // Rejected arms. Each is followed by frames that a wrongly accepted arm would capture until its timeout.
    cfg_adapt <= 1'b0;
    beat(1'b1, 1'b0, ARM_HEADER);
    idle(3);
    reference();
    expect_outcome("arm with adapt clear", EV_ARM_REJECT, 1'b0);
    cfg_adapt <= 1'b1;

    cfg_bypass <= 1'b1;
    beat(1'b1, 1'b0, ARM_HEADER);
    idle(3);
    reference();
    expect_outcome("arm with bypass", EV_ARM_REJECT, 1'b0);
    cfg_bypass <= 1'b0;

    @(negedge mon_clk);
    mon_rst_n <= 1'b0;
    repeat (10) @(posedge core_clk);
    if (lb_ready) begin
      $display("ERROR: loopback FIFO ready during a monitor reset");
      errors++;
    end
    beat(1'b1, 1'b0, ARM_HEADER);
    idle(3);
    reference();
    expect_outcome("arm with the loopback FIFO not ready", EV_ARM_REJECT, 1'b0);
    @(negedge mon_clk);
    mon_rst_n <= 1'b1;
    repeat (40) @(posedge core_clk);
    if (!lb_ready) begin
      $display("ERROR: loopback FIFO not ready after a monitor reset");
      errors++;
    end

    // the same arm is taken once every rule is met
    beat(1'b1, 1'b0, ARM_HEADER);
    idle(3);
    reference();
    expect_outcome("arm after the rejects", EV_TIMEOUT, 1'b1);

    if (errors != 0)
      $fatal(1, "FAIL tb_arm: %0d errors", errors);
    $display("PASS tb_arm: R0 at four cycles after the header, frame at three skipped, packet after the arm",
             " dropped, idle beats and packet before R0 passed over, arm rejected with adapt clear, with bypass",
             " and with the loopback FIFO not ready");
    $finish;
  end

endmodule
