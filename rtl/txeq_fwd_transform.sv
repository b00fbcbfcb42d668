// Forward transform of a lane frame into bin words. The HALF complex points z[n] =
// x[2n] + j x[2n+1] go through a radix-2 single-path delay feedback FFT, decimation in
// frequency, that leaves the spectrum in bit-reversed order. A reorder buffer puts it in
// image-pair order and the real split turns each word and its image into the bins of the
// real transform, one bin word a cycle.
module txeq_fwd_transform
  import txeq_pkg::*;
  import txeq_xform_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic [15:0]             in_data,

  output logic                    out_valid,
  output logic                    out_start,
  output logic [STAGES-1:0]       out_word,
  output logic signed [BIN_W-1:0] out_re,
  output logic signed [BIN_W-1:0] out_im
);

  localparam int SPECTRUM_W = BIN_W - 1;

  function automatic int fft_latency();
    int total;
    total = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      total += dif_stage_latency(stage);
    end
    return total;
  endfunction

  // cycles from in_start to out_start
  localparam int LATENCY = 1 + fft_latency() + reorder_delay(1'b1) + 1 + SPLIT_LATENCY;

  logic                    stage_valid [STAGES+1];
  logic [STAGES-1:0]       stage_index [STAGES+1];
  logic signed [BIN_W-1:0] stage_re [STAGES+1];
  logic signed [BIN_W-1:0] stage_im [STAGES+1];

  logic                    ordered_valid;
  logic [STAGES-1:0]       ordered_index;
  logic [2*SPECTRUM_W-1:0] ordered_data;

  // input beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_index[0] <= '0;
    end else begin
      stage_valid[0] <= in_valid;
      if (in_valid) begin
        stage_index[0] <= in_start ? '0 : stage_index[0] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_re[0] <= BIN_W'($signed(in_data[7:0]));
    stage_im[0] <= BIN_W'($signed(in_data[15:8]));
  end

  // FFT stages, each one bit wider
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int IN_W = stage == 0 ? SAMPLE_W : 9 + stage;
    localparam int OUT_W = 10 + stage;

    logic signed [OUT_W-1:0] result_re;
    logic signed [OUT_W-1:0] result_im;

    txeq_sdf_dif_stage #(
      .STAGE (stage),
      .IN_W  (IN_W),
      .OUT_W (OUT_W)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid[stage]),
      .in_index  (stage_index[stage]),
      .in_re     (stage_re[stage][IN_W-1:0]),
      .in_im     (stage_im[stage][IN_W-1:0]),
      .out_valid (stage_valid[stage+1]),
      .out_index (stage_index[stage+1]),
      .out_re    (result_re),
      .out_im    (result_im)
    );

    assign stage_re[stage+1] = BIN_W'(result_re);
    assign stage_im[stage+1] = BIN_W'(result_im);
  end

  // bit-reversed to image-pair order
  txeq_reorder #(
    .WIDTH        (2 * SPECTRUM_W),
    .TO_BIN_ORDER (1'b1)
  ) u_reorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid[STAGES]),
    .in_index  (stage_index[STAGES]),
    .in_data   ({stage_re[STAGES][SPECTRUM_W-1:0], stage_im[STAGES][SPECTRUM_W-1:0]}),
    .out_valid (ordered_valid),
    .out_index (ordered_index),
    .out_data  (ordered_data)
  );

  // real split
  txeq_real_split #(
    .INVERSE (1'b0),
    .IN_W    (SPECTRUM_W),
    .OUT_W   (BIN_W)
  ) u_split (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ordered_valid),
    .in_index  (ordered_index),
    .in_re     (ordered_data[2*SPECTRUM_W-1:SPECTRUM_W]),
    .in_im     (ordered_data[SPECTRUM_W-1:0]),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_index (),
    .out_word  (out_word),
    .out_re    (out_re),
    .out_im    (out_im)
  );

endmodule
