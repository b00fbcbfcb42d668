// Register file: configuration, status view, sticky errors, epoch counters and FIFO drop counts.
//
// Writes come from the decoder one cycle after their header, and reads are a plain
// mux that the status queue samples. Every error source reports an event code or a
// pulse, and a set in the same cycle as a write-1-to-clear wins, so no event is lost.
module txeq_regs
  import txeq_pkg::*;
  import txeq_ctl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [2:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        drops_clear,
  input  logic [3:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        pkt_cut_err,
  input  logic        pkt_hdr_err,
  input  logic        writer_ev_valid,
  input  logic [7:0]  writer_ev_code,
  input  logic        adapt_ev_valid,
  input  logic [7:0]  adapt_ev_code,
  input  logic        sts_drop,
  input  logic [LANES-1:0] lst_frm_err,
  input  logic [LANES-1:0] lst_fifo_drop,

  input  logic        epoch_active,
  input  logic [2:0]  epoch_phase,
  input  logic        wt_page,
  input  logic [LANES-1:0] wt_page_act,
  input  logic        page_owned,
  input  logic        lb_ready,

  output logic        cfg_adapt,
  output logic        ctl_bypass,
  output logic [1:0]  ctl_gain,
  output logic [4:0]  cfg_mu,
  output logic [23:0] cfg_timeout,
  output logic [15:0] epochs_done
);

  localparam logic [31:0] ID_VALUE = {16'h5458, 8'(FFT_POINTS), 8'h02};

  logic [3:0]  ctrl;
  logic [4:0]  mu;
  logic [23:0] timeout;
  logic [31:0] errors;
  logic [15:0] epochs_aborted;
  logic [LANES-1:0][7:0] fifo_drops;
  logic [LANES-1:0] frm_err_in;
  logic [LANES-1:0] fifo_drop_in;
  logic [31:0] error_set;
  logic        read_only_write;
  logic        epoch_done_event;
  logic        epoch_abort_event;
  logic [31:0] status_value;

  // ERRORS bit of an event code
  function automatic logic [31:0] error_bit(input logic valid, input logic [7:0] code);
    logic [31:0] bits;
    bits = '0;
    if (valid) begin
      case (code)
        EV_PKT_ERR: bits[0] = 1'b1;
        EV_LOAD_REJECT: bits[1] = 1'b1;
        EV_ARM_REJECT: bits[2] = 1'b1;
        EV_SWAP_REJECT: bits[3] = 1'b1;
        EV_REF_ABORT: bits[4] = 1'b1;
        EV_LB_FRAME_ERR: bits[5] = 1'b1;
        EV_MON_RESET: bits[6] = 1'b1;
        EV_TIMEOUT: bits[7] = 1'b1;
        default: bits = '0;
      endcase
    end
    return bits;
  endfunction

  // lane pulses cross the partition boundary, so take them into registers first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_err_in <= '0;
      fifo_drop_in <= '0;
    end else begin
      frm_err_in <= lst_frm_err;
      fifo_drop_in <= lst_fifo_drop;
    end
  end

  // writes to ID, STATUS and EPOCHS are dropped and flagged
  assign read_only_write = wr_valid & (({5'd0, wr_addr} == REG_ID) | ({5'd0, wr_addr} == REG_STATUS) |
                                       ({5'd0, wr_addr} == REG_EPOCHS));

  // sticky error sources
  always_comb begin
    error_set = error_bit(writer_ev_valid, writer_ev_code) | error_bit(adapt_ev_valid, adapt_ev_code);
    error_set[0] = error_set[0] | pkt_cut_err | pkt_hdr_err;
    error_set[8] = sts_drop;
    error_set[9] = read_only_write;
    error_set[12 +: LANES] = frm_err_in;
    error_set[16 +: LANES] = fifo_drop_in;
  end

  assign epoch_done_event = adapt_ev_valid & (adapt_ev_code == EV_EPOCH_DONE);
  assign epoch_abort_event = adapt_ev_valid & (adapt_ev_code[7:2] == EV_REF_ABORT[7:2]);

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= '0;
      mu <= 5'd8;
      timeout <= 24'h008000;
    end else if (wr_valid) begin
      case ({5'd0, wr_addr})
        REG_CTRL: ctrl <= wr_data[3:0];
        REG_MU: mu <= wr_data[4:0];
        REG_TIMEOUT: timeout <= wr_data[23:0];
        default: ;
      endcase
    end
  end

  // errors, write 1 to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (wr_valid && ({5'd0, wr_addr} == REG_ERRORS)) begin
      errors <= (errors & ~wr_data) | error_set;
    end else begin
      errors <= errors | error_set;
    end
  end

  // epoch counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epochs_done <= '0;
      epochs_aborted <= '0;
    end else begin
      if (epoch_done_event) begin
        epochs_done <= epochs_done + 16'd1;
      end
      if (epoch_abort_event) begin
        epochs_aborted <= epochs_aborted + 16'd1;
      end
    end
  end

  // FIFO drop counts, saturating; a clear keeps a drop of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_drops <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (drops_clear) begin
          fifo_drops[lane] <= {7'd0, fifo_drop_in[lane]};
        end else if (fifo_drop_in[lane] && (fifo_drops[lane] != 8'hFF)) begin
          fifo_drops[lane] <= fifo_drops[lane] + 8'd1;
        end
      end
    end
  end

  assign cfg_adapt = ctrl[0];
  assign ctl_bypass = ctrl[1];
  assign ctl_gain = ctrl[3:2];
  assign cfg_mu = mu;
  assign cfg_timeout = timeout;

  // read mux
  assign status_value = {21'd0, lb_ready, page_owned, wt_page_act, wt_page, epoch_phase, epoch_active};

  always_comb begin
    case ({4'd0, rd_addr})
      REG_ID: rd_data = ID_VALUE;
      REG_CTRL: rd_data = {28'd0, ctrl};
      REG_MU: rd_data = {27'd0, mu};
      REG_TIMEOUT: rd_data = {8'd0, timeout};
      REG_STATUS: rd_data = status_value;
      REG_ERRORS: rd_data = errors;
      REG_EPOCHS: rd_data = {epochs_aborted, epochs_done};
      REG_FIFO_DROPS: rd_data = fifo_drops;
      default: rd_data = '0;
    endcase
  end

endmodule
