// Inverse transform of equalized bin words into v[n]. Each bin word and its image go
// through the inverse real split, a reorder buffer puts the HALF results in bit-reversed
// order, and a radix-2 single-path delay feedback inverse FFT, decimation in time, halves
// every stage and leaves v[n] in natural order.
module txeq_inv_transform
  import txeq_pkg::*;
  import txeq_xform_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic signed [EQ_W-1:0]  in_re,
  input  logic signed [EQ_W-1:0]  in_im,

  output logic                    out_valid,
  output logic                    out_start,
  output logic signed [INV_W-1:0] out_re,
  output logic signed [INV_W-1:0] out_im
);

  // One guard bit inside the FFT, because a part can grow past INV_W bits while the
  // magnitude of the word does not.
  localparam int DATA_W = INV_W + 1;

  function automatic int fft_latency();
    int total;
    total = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      total += dit_stage_latency(stage);
    end
    return total;
  endfunction

  // cycles from in_start to out_start
  localparam int LATENCY = 1 + SPLIT_LATENCY + reorder_delay(1'b0) + 1 + fft_latency() + 1;

  logic                     word_valid;
  logic [STAGES-1:0]        word_index;
  logic signed [EQ_W-1:0]   word_re;
  logic signed [EQ_W-1:0]   word_im;

  logic                     merged_valid;
  logic [STAGES-1:0]        merged_index;
  logic signed [INV_W-1:0]  merged_re;
  logic signed [INV_W-1:0]  merged_im;

  logic                     ordered_valid;
  logic [2*INV_W-1:0]       ordered_data;

  logic                     stage_valid [STAGES+1];
  logic [STAGES-1:0]        stage_index [STAGES+1];
  logic signed [DATA_W-1:0] stage_re [STAGES+1];
  logic signed [DATA_W-1:0] stage_im [STAGES+1];

  // input word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
    end else begin
      word_valid <= in_valid;
      if (in_valid) begin
        word_index <= in_start ? '0 : word_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_re <= in_re;
    word_im <= in_im;
  end

  // inverse real split
  txeq_real_split #(
    .INVERSE (1'b1),
    .IN_W    (EQ_W),
    .OUT_W   (INV_W)
  ) u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (word_valid),
    .in_index  (word_index),
    .in_re     (word_re),
    .in_im     (word_im),
    .out_valid (merged_valid),
    .out_start (),
    .out_index (merged_index),
    .out_word  (),
    .out_re    (merged_re),
    .out_im    (merged_im)
  );

  // image-pair to bit-reversed order
  txeq_reorder #(
    .WIDTH        (2 * INV_W),
    .TO_BIN_ORDER (1'b0)
  ) u_reorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merged_valid),
    .in_index  (merged_index),
    .in_data   ({merged_re, merged_im}),
    .out_valid (ordered_valid),
    .out_index (stage_index[0]),
    .out_data  (ordered_data)
  );

  assign stage_valid[0] = ordered_valid;
  assign stage_re[0] = DATA_W'($signed(ordered_data[2*INV_W-1:INV_W]));
  assign stage_im[0] = DATA_W'($signed(ordered_data[INV_W-1:0]));

  // FFT stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    txeq_sdf_dit_stage #(
      .STAGE  (stage),
      .DATA_W (DATA_W)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid[stage]),
      .in_index  (stage_index[stage]),
      .in_re     (stage_re[stage]),
      .in_im     (stage_im[stage]),
      .out_valid (stage_valid[stage+1]),
      .out_index (stage_index[stage+1]),
      .out_re    (stage_re[stage+1]),
      .out_im    (stage_im[stage+1])
    );
  end

  // output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES];
      out_start <= stage_valid[STAGES] && stage_index[STAGES] == '0;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= stage_re[STAGES][INV_W-1:0];
    out_im <= stage_im[STAGES][INV_W-1:0];
  end

endmodule
