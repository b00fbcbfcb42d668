// Adaptation block. An accepted arm starts an epoch that runs its units one
// after the other: capture of the reference and loopback frames, LMS updates
// of the accumulators, the window constraint, and the rounded write-back of
// the weights to the inactive page. All accumulator traffic, packet reads and
// writes included, goes through the one read-modify-write pipe. The window engine
// and the write-back run on gated clocks of their own that stop while they are idle.
module txeq_adapt
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  mon_clk,
  input  logic                  mon_rst_n,
  input  logic                  scan_en,

  input  logic [63:0]           smp_data,
  input  logic                  smp_start,
  input  logic                  smp_valid,

  input  logic [31:0]           lb_data,
  input  logic                  lb_valid,

  input  logic                  cfg_adapt,
  input  logic                  cfg_bypass,
  input  logic [1:0]            cfg_gain,
  input  logic [4:0]            cfg_mu,
  input  logic [23:0]           cfg_timeout,
  input  logic                  cmd_arm,

  output logic                  epoch_active,
  output logic [2:0]            epoch_phase,
  output logic                  lb_ready,
  output logic                  ev_valid,
  output logic [7:0]            ev_code,

  input  logic                  acc_wr_valid,
  input  logic [ACC_ADDR_W-1:0] acc_wr_addr,
  input  logic [2*ACC_W-1:0]    acc_wr_data,
  input  logic                  acc_rd_valid,
  input  logic [ACC_ADDR_W-1:0] acc_rd_addr,
  output logic                  acc_rd_resp_valid,
  output logic [ACC_ADDR_W-1:0] acc_rd_resp_addr,
  output logic [2*ACC_W-1:0]    acc_rd_resp_data,

  output logic                  wb_req,
  input  logic                  wb_grant,
  output logic                  wb_valid,
  output logic [1:0]            wb_lane,
  output logic [STAGES-1:0]     wb_word,
  output logic [WEIGHT_W-1:0]   wb_data,
  output logic                  wb_last,
  input  logic                  wb_ready,
  input  logic                  wb_done
);

  localparam int FIFO_DEPTH_LOG2 = 4;
  localparam int FIFO_W = 34;

  // loopback input, mon_clk side
  logic                     fifo_write;
  logic [FIFO_W-1:0]        fifo_write_data;
  logic                     fifo_write_ready;
  logic [FIFO_DEPTH_LOG2:0] fifo_free;

  txeq_lb_framer #(
    .FREE_W (FIFO_DEPTH_LOG2 + 1)
  ) u_lb_framer (
    .clk        (mon_clk),
    .rst_n      (mon_rst_n),
    .lb_data    (lb_data),
    .lb_valid   (lb_valid),
    .fifo_ready (fifo_write_ready),
    .fifo_free  (fifo_free),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_write_data)
  );

  logic              fifo_read;
  logic [FIFO_W-1:0] fifo_read_data;
  logic              fifo_valid;
  logic              fifo_ready;

  txeq_async_fifo #(
    .WIDTH      (FIFO_W),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_loop_fifo (
    .wclk   (mon_clk),
    .wrst_n (mon_rst_n),
    .winc   (fifo_write),
    .wdata  (fifo_write_data),
    .wready (fifo_write_ready),
    .wfree  (fifo_free),
    .rclk   (core_clk),
    .rrst_n (core_rst_n),
    .rinc   (fifo_read),
    .rdata  (fifo_read_data),
    .rvalid (fifo_valid),
    .rready (fifo_ready)
  );

  assign lb_ready = fifo_ready;

  // epoch sequence
  logic [2:0] phase;
  logic [4:0] mu;
  logic [1:0] gain;
  logic       arm_accept;
  logic       arm_reject;
  logic       capture_done;
  logic       capture_cancel;
  logic [7:0] capture_cancel_code;
  logic       gradient_done;
  logic       window_done;
  logic       write_swapping;
  logic       write_done;

  assign arm_accept = cmd_arm && cfg_adapt && !cfg_bypass && fifo_ready && phase == PHASE_IDLE;
  assign arm_reject = cmd_arm && !arm_accept;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (arm_accept)
            phase <= PHASE_CAPTURE;
        end
        PHASE_CAPTURE: begin
          if (capture_cancel)
            phase <= PHASE_IDLE;
          else if (capture_done)
            phase <= PHASE_GRADIENT;
        end
        PHASE_GRADIENT: begin
          if (gradient_done)
            phase <= PHASE_WINDOW;
        end
        PHASE_WINDOW: begin
          if (window_done)
            phase <= PHASE_WRITE;
        end
        PHASE_WRITE: begin
          if (write_swapping)
            phase <= PHASE_SWAP;
        end
        default: begin
          if (write_done)
            phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (arm_accept) begin
      mu <= cfg_mu;
      gain <= cfg_gain;
    end
  end

  // The accepted arm counts as active at once, so that the decoder drops an
  // accumulator packet whose header comes straight after the arm's.
  assign epoch_active = phase != PHASE_IDLE || arm_accept;
  assign epoch_phase = phase;

  // events, an arm reject waits while an epoch event goes out
  logic       epoch_event;
  logic [7:0] epoch_code;
  logic [1:0] rejects_waiting;
  logic       reject_out;

  assign epoch_event = capture_cancel || write_done;
  assign epoch_code = capture_cancel ? capture_cancel_code : EV_EPOCH_DONE;
  assign reject_out = !epoch_event && (arm_reject || rejects_waiting != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_valid <= 1'b0;
      ev_code <= '0;
      rejects_waiting <= '0;
    end else begin
      ev_valid <= epoch_event || reject_out;
      ev_code <= epoch_event ? epoch_code : EV_ARM_REJECT;
      if (arm_reject && !reject_out)
        rejects_waiting <= rejects_waiting + 1'b1;
      else if (!arm_reject && reject_out)
        rejects_waiting <= rejects_waiting - 1'b1;
    end
  end

  // capture
  logic                    ref_write;
  logic [FRAME_ADDR_W-1:0] ref_write_addr;
  logic [63:0]             ref_write_data;
  logic                    loop_write;
  logic [FRAME_ADDR_W-1:0] loop_write_addr;
  logic [63:0]             loop_write_data;

  txeq_capture u_capture (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (arm_accept),
    .timeout     (cfg_timeout),
    .done        (capture_done),
    .cancel      (capture_cancel),
    .cancel_code (capture_cancel_code),
    .smp_data    (smp_data),
    .smp_start   (smp_start),
    .smp_valid   (smp_valid),
    .fifo_valid  (fifo_valid),
    .fifo_ready  (fifo_ready),
    .fifo_data   (fifo_read_data),
    .fifo_read   (fifo_read),
    .ref_write   (ref_write),
    .ref_addr    (ref_write_addr),
    .ref_data    (ref_write_data),
    .loop_write  (loop_write),
    .loop_addr   (loop_write_addr),
    .loop_data   (loop_write_data)
  );

  // capture memories, written by the capture and read by the gradient
  logic                    ref_read;
  logic [FRAME_ADDR_W-1:0] ref_read_addr;
  logic [63:0]             ref_read_data;
  logic                    loop_read;
  logic [FRAME_ADDR_W-1:0] loop_read_addr;
  logic [63:0]             loop_read_data;

  txeq_frame_ram u_ref_ram (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (ref_write || ref_read),
    .write      (ref_write),
    .addr       (ref_write ? ref_write_addr : ref_read_addr),
    .write_data (ref_write_data),
    .read_data  (ref_read_data)
  );

  txeq_frame_ram u_loop_ram (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (loop_write || loop_read),
    .write      (loop_write),
    .addr       (loop_write ? loop_write_addr : loop_read_addr),
    .write_data (loop_write_data),
    .read_data  (loop_read_data)
  );

  // gradient
  logic                  gradient_req_valid;
  logic [ACC_ADDR_W-1:0] gradient_req_addr;
  logic [2*ACC_W-1:0]    gradient_req_data;

  txeq_gradient u_gradient (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (capture_done),
    .mu          (mu),
    .gain        (gain),
    .done        (gradient_done),
    .ref_enable  (ref_read),
    .ref_addr    (ref_read_addr),
    .ref_data    (ref_read_data),
    .loop_enable (loop_read),
    .loop_addr   (loop_read_addr),
    .loop_data   (loop_read_data),
    .req_valid   (gradient_req_valid),
    .req_addr    (gradient_req_addr),
    .req_data    (gradient_req_data)
  );

  // A gated unit's clock opens for its start, while the unit reports itself
  // busy (its state or any valid bit) and throughout a core reset.

  // window constraint
  logic window_enable;
  logic window_clk;
  logic window_busy;

  assign window_enable = gradient_done || window_busy || !core_rst_n;

  txeq_clk_gate u_window_gate (
    .clk         (core_clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  logic                  window_req_valid;
  logic [1:0]            window_req_op;
  logic [ACC_ADDR_W-1:0] window_req_addr;
  logic [2*ACC_W-1:0]    window_req_data;
  logic [3:0]            window_req_tag;
  logic                  resp_valid;
  logic [1:0]            resp_source;
  logic [3:0]            resp_tag;
  logic [ACC_ADDR_W-1:0] resp_addr;
  logic [2*ACC_W-1:0]    resp_data;

  txeq_window u_window (
    .clk        (window_clk),
    .rst_n      (core_rst_n),
    .start      (gradient_done),
    .done       (window_done),
    .busy       (window_busy),
    .req_valid  (window_req_valid),
    .req_op     (window_req_op),
    .req_addr   (window_req_addr),
    .req_data   (window_req_data),
    .req_tag    (window_req_tag),
    .resp_valid (resp_valid && resp_source == SRC_WINDOW),
    .resp_tag   (resp_tag),
    .resp_addr  (resp_addr),
    .resp_data  (resp_data)
  );

  // rounding and write-back
  logic weight_out_enable;
  logic weight_out_clk;
  logic weight_out_busy;

  assign weight_out_enable = window_done || weight_out_busy || !core_rst_n;

  txeq_clk_gate u_weight_out_gate (
    .clk         (core_clk),
    .enable      (weight_out_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_out_clk)
  );

  logic                  weight_req_valid;
  logic [ACC_ADDR_W-1:0] weight_req_addr;

  txeq_weight_out u_weight_out (
    .clk        (weight_out_clk),
    .rst_n      (core_rst_n),
    .start      (window_done),
    .swapping   (write_swapping),
    .done       (write_done),
    .busy       (weight_out_busy),
    .req_valid  (weight_req_valid),
    .req_addr   (weight_req_addr),
    .resp_valid (resp_valid && resp_source == SRC_WEIGHT),
    .resp_addr  (resp_addr),
    .resp_data  (resp_data),
    .wb_req     (wb_req),
    .wb_grant   (wb_grant),
    .wb_valid   (wb_valid),
    .wb_lane    (wb_lane),
    .wb_word    (wb_word),
    .wb_data    (wb_data),
    .wb_last    (wb_last),
    .wb_ready   (wb_ready),
    .wb_done    (wb_done)
  );

  // Packet reads wait a cycle behind a packet write on the same edge so that
  // a read of the entry just written returns the new value.
  logic                  held_read;
  logic [ACC_ADDR_W-1:0] held_read_addr;
  logic                  packet_read;
  logic [ACC_ADDR_W-1:0] packet_read_addr;

  assign packet_read = held_read || acc_rd_valid;
  assign packet_read_addr = held_read ? held_read_addr : acc_rd_addr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      held_read <= 1'b0;
    else
      held_read <= packet_read && (acc_wr_valid || held_read && acc_rd_valid);
  end

  always_ff @(posedge core_clk) begin
    if (!held_read || !acc_wr_valid)
      held_read_addr <= acc_rd_addr;
  end

  // accumulator pipe, one requester at a time
  logic                  req_valid;
  logic [1:0]            req_op;
  logic [ACC_ADDR_W-1:0] req_addr;
  logic [2*ACC_W-1:0]    req_data;
  logic [1:0]            req_source;
  logic [3:0]            req_tag;

  always_comb begin
    req_valid = 1'b1;
    req_op = ACC_READ;
    req_addr = packet_read_addr;
    req_data = acc_wr_data;
    req_source = SRC_PACKET;
    req_tag = window_req_tag;
    if (gradient_req_valid) begin
      req_op = ACC_ADD;
      req_addr = gradient_req_addr;
      req_data = gradient_req_data;
    end else if (window_req_valid) begin
      req_op = window_req_op;
      req_addr = window_req_addr;
      req_data = window_req_data;
      req_source = SRC_WINDOW;
    end else if (weight_req_valid) begin
      req_addr = weight_req_addr;
      req_source = SRC_WEIGHT;
    end else if (acc_wr_valid) begin
      req_op = ACC_WRITE;
      req_addr = acc_wr_addr;
    end else if (!packet_read) begin
      req_valid = 1'b0;
    end
  end

  logic                  ram_read_enable;
  logic [ACC_ADDR_W-1:0] ram_read_addr;
  logic [2*ACC_W-1:0]    ram_read_data;
  logic                  ram_write_enable;
  logic [ACC_ADDR_W-1:0] ram_write_addr;
  logic [2*ACC_W-1:0]    ram_write_data;

  txeq_acc_pipe u_acc_pipe (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_source       (req_source),
    .req_tag          (req_tag),
    .resp_valid       (resp_valid),
    .resp_source      (resp_source),
    .resp_tag         (resp_tag),
    .resp_addr        (resp_addr),
    .resp_data        (resp_data),
    .ram_read_enable  (ram_read_enable),
    .ram_read_addr    (ram_read_addr),
    .ram_read_data    (ram_read_data),
    .ram_write_enable (ram_write_enable),
    .ram_write_addr   (ram_write_addr),
    .ram_write_data   (ram_write_data)
  );

  txeq_acc_ram u_accum_ram (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data),
    .write_enable (ram_write_enable),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data)
  );

  assign acc_rd_resp_valid = resp_valid && resp_source == SRC_PACKET;
  assign acc_rd_resp_addr = resp_addr;
  assign acc_rd_resp_data = resp_data;

endmodule
