// Lane partition: frame builder, forward transform, bin equalizer, inverse transform, output stage
// and the DAC FIFO and port. The frame tags wait in small queues beside the transforms, which have fixed
// latencies and keep frames in order.
module txeq_lane
  import txeq_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  input  logic [15:0]            frm_data,
  input  logic                   frm_start,
  input  logic                   frm_valid,

  output logic [WT_ADDR_W-1:0]   wt_raddr,
  output logic                   wt_ren,
  input  logic [WEIGHT_W-1:0]    wt_rdata,
  input  logic                   wt_page,
  output logic                   wt_page_act,

  input  logic                   ctl_bypass,
  input  logic [1:0]             ctl_gain,
  output logic                   lst_frm_err,
  output logic                   lst_fifo_drop,

  input  logic                   dac_clk,
  input  logic                   dac_rst_n,
  output logic [15:0]            dac_data,
  output logic                   dac_valid
);

  // The forward transform holds up to three frames and the equalizer with the inverse transform up to
  // four, so the tag queues take four and eight entries.
  localparam int FORWARD_TAGS_LOG2 = 2;
  localparam int OUTPUT_TAGS_LOG2 = 3;
  localparam int FIFO_LOG2 = 4;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_sync_n;
  logic dac_rst_sync_n;

  txeq_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  txeq_rst_sync u_dac_rst_sync (
    .clk       (dac_clk),
    .rst_n_in  (dac_rst_n),
    .rst_n_out (dac_rst_sync_n)
  );

  // frame builder
  logic        frame_valid;
  logic        frame_start;
  logic [15:0] frame_data;
  logic        frame_page;
  logic        frame_bypass;
  logic [1:0]  frame_gain;
  logic        page_sample;
  logic        builder_busy;

  txeq_frame_builder u_frame_builder (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .frm_data    (frm_data),
    .frm_start   (frm_start),
    .frm_valid   (frm_valid),
    .page_in     (wt_page),
    .bypass_in   (ctl_bypass),
    .gain_in     (ctl_gain),
    .out_valid   (frame_valid),
    .out_start   (frame_start),
    .out_data    (frame_data),
    .out_page    (frame_page),
    .out_bypass  (frame_bypass),
    .out_gain    (frame_gain),
    .page_sample (page_sample),
    .busy        (builder_busy),
    .frame_error (lst_frm_err)
  );

  // forward transform
  logic                    bin_valid;
  logic                    bin_start;
  logic [STAGES-1:0]       bin_word;
  logic signed [BIN_W-1:0] bin_re;
  logic signed [BIN_W-1:0] bin_im;

  txeq_fwd_transform u_fwd_transform (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (frame_valid),
    .in_start  (frame_start),
    .in_data   (frame_data),
    .out_valid (bin_valid),
    .out_start (bin_start),
    .out_word  (bin_word),
    .out_re    (bin_re),
    .out_im    (bin_im)
  );

  logic       forward_tag_page;
  logic       forward_tag_bypass;
  logic [1:0] forward_tag_gain;
  logic       forward_pending;
  logic       bin_first;

  assign bin_first = bin_valid & bin_start;

  txeq_tag_queue #(.WIDTH(4), .DEPTH_LOG2(FORWARD_TAGS_LOG2)) u_forward_tags (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .push      (frame_valid & frame_start),
    .push_tag  ({frame_page, frame_bypass, frame_gain}),
    .pop       (bin_first),
    .head      ({forward_tag_page, forward_tag_bypass, forward_tag_gain}),
    .not_empty (forward_pending)
  );

  // bin equalizer
  logic                   eq_valid;
  logic                   eq_start;
  logic signed [EQ_W-1:0] eq_re;
  logic signed [EQ_W-1:0] eq_im;

  txeq_bin_eq u_bin_eq (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_valid      (bin_valid),
    .in_start      (bin_start),
    .in_word       (bin_word),
    .in_re         (bin_re),
    .in_im         (bin_im),
    .in_page       (forward_tag_page),
    .in_bypass     (forward_tag_bypass),
    .upstream_busy (builder_busy | forward_pending),
    .page_request  (page_sample),
    .page_active   (wt_page_act),
    .wt_raddr      (wt_raddr),
    .wt_ren        (wt_ren),
    .wt_rdata      (wt_rdata),
    .out_valid     (eq_valid),
    .out_start     (eq_start),
    .out_re        (eq_re),
    .out_im        (eq_im)
  );

  // inverse transform
  logic                    time_valid;
  logic                    time_start;
  logic signed [INV_W-1:0] time_re;
  logic signed [INV_W-1:0] time_im;

  txeq_inv_transform u_inv_transform (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (eq_valid),
    .in_start  (eq_start),
    .in_re     (eq_re),
    .in_im     (eq_im),
    .out_valid (time_valid),
    .out_start (time_start),
    .out_re    (time_re),
    .out_im    (time_im)
  );

  // The gain tag is queued from the equalizer input on, so one queue spans both the equalizer and
  // the inverse transform.
  logic [1:0] output_tag_gain;

  txeq_tag_queue #(.WIDTH(2), .DEPTH_LOG2(OUTPUT_TAGS_LOG2)) u_output_tags (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .push      (bin_first),
    .push_tag  (forward_tag_gain),
    .pop       (time_valid & time_start),
    .head      (output_tag_gain),
    .not_empty ()
  );

  // output stage
  logic                  fifo_write;
  logic [15:0]           fifo_write_data;
  logic                  fifo_write_ready;
  logic [FIFO_LOG2:0]    fifo_free;

  txeq_out_stage #(.FREE_W(FIFO_LOG2 + 1)) u_out_stage (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .in_valid   (time_valid),
    .in_start   (time_start),
    .in_re      (time_re),
    .in_im      (time_im),
    .in_gain    (output_tag_gain),
    .fifo_ready (fifo_write_ready),
    .fifo_free  (fifo_free),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_write_data),
    .fifo_drop  (lst_fifo_drop)
  );

  // DAC FIFO and port
  logic        fifo_read;
  logic [15:0] fifo_read_data;
  logic        fifo_read_valid;
  logic        fifo_read_ready;

  txeq_async_fifo #(.WIDTH(16), .DEPTH_LOG2(FIFO_LOG2)) u_dac_fifo (
    .wclk   (core_clk),
    .wrst_n (core_rst_sync_n),
    .winc   (fifo_write),
    .wdata  (fifo_write_data),
    .wready (fifo_write_ready),
    .wfree  (fifo_free),
    .rclk   (dac_clk),
    .rrst_n (dac_rst_sync_n),
    .rinc   (fifo_read),
    .rdata  (fifo_read_data),
    .rvalid (fifo_read_valid),
    .rready (fifo_read_ready)
  );

  txeq_dac_port u_dac_port (
    .clk        (dac_clk),
    .rst_n      (dac_rst_sync_n),
    .fifo_ready (fifo_read_ready),
    .fifo_valid (fifo_read_valid),
    .fifo_data  (fifo_read_data),
    .fifo_take  (fifo_read),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid)
  );

endmodule
