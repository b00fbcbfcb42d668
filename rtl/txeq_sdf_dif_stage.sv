// Decimation-in-frequency stage of the forward transform: butterfly, then twiddle
module txeq_sdf_dif_stage
  import txeq_pkg::*;
  import txeq_tables_pkg::*;
  import txeq_xform_pkg::*;
#(
  parameter int STAGE = 0,
  parameter int IN_W = 8,
  parameter int OUT_W = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [STAGES-1:0]       in_index,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,

  output logic                    out_valid,
  output logic [STAGES-1:0]       out_index,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int DEPTH = HALF >> (STAGE + 1);
  localparam int SPAN_BIT = $clog2(DEPTH);
  localparam int SUM_W = IN_W + 1;

  logic                    sum_valid;
  logic [STAGES-1:0]       sum_index;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  txeq_sdf_butterfly #(
    .DEPTH   (DEPTH),
    .IN_W    (IN_W),
    .OUT_W   (SUM_W),
    .INDEX_W (STAGES),
    .HALVE   (1'b0)
  ) u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (sum_valid),
    .out_index (sum_index),
    .out_re    (sum_re),
    .out_im    (sum_im)
  );

  if (DEPTH > 2) begin : g_multiply
    // twiddle of every index: T[m << STAGE] for the second half of a group, unity for the first
    logic signed [11:0] twiddle_re [HALF];
    logic signed [11:0] twiddle_im [HALF];

    for (genvar index = 0; index < HALF; index++) begin : g_twiddle
      localparam int TWIDDLE = ((index >> SPAN_BIT) & 1) != 0 ? (index % DEPTH) << STAGE : 0;
      assign twiddle_re[index] = fwd_tw_re(FFT_POINTS, TWIDDLE);
      assign twiddle_im[index] = fwd_tw_im(FFT_POINTS, TWIDDLE);
    end

    // Twiddles that are multiples of 1/8 turn need only a constant scale.
    if (DEPTH == 4) begin : g_eighth
      txeq_rotate_eighth #(
        .DATA_W   (SUM_W),
        .COEF_W   (12),
        .OUT_W    (OUT_W),
        .SHIFT    (10),
        .TAG_W    (STAGES),
        .DIAGONAL (fwd_tw_re(FFT_POINTS, HALF / 8))
      ) u_twiddle (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (sum_valid),
        .in_tag    (sum_index),
        .in_re     (sum_re),
        .in_im     (sum_im),
        .coef_re   (twiddle_re[sum_index]),
        .coef_im   (twiddle_im[sum_index]),
        .out_valid (out_valid),
        .out_tag   (out_index),
        .out_re    (out_re),
        .out_im    (out_im)
      );
    end else begin : g_general
      txeq_cmul #(
        .DATA_W (SUM_W),
        .COEF_W (12),
        .OUT_W  (OUT_W),
        .SHIFT  (10),
        .TAG_W  (STAGES)
      ) u_twiddle (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (sum_valid),
        .in_tag    (sum_index),
        .in_re     (sum_re),
        .in_im     (sum_im),
        .coef_re   (twiddle_re[sum_index]),
        .coef_im   (twiddle_im[sum_index]),
        .out_valid (out_valid),
        .out_tag   (out_index),
        .out_re    (out_re),
        .out_im    (out_im)
      );
    end
  end else if (DEPTH == 2) begin : g_rotate
    // The only twiddles here are 1 and -j, so the odd differences turn by -j exactly.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= sum_valid;
      end
    end

    always_ff @(posedge clk) begin
      out_index <= sum_index;
      if (sum_index[1:0] == 2'b11) begin
        out_re <= OUT_W'(sum_im);
        out_im <= OUT_W'(-sum_re);
      end else begin
        out_re <= OUT_W'(sum_re);
        out_im <= OUT_W'(sum_im);
      end
    end
  end else begin : g_unity
    assign out_valid = sum_valid;
    assign out_index = sum_index;
    assign out_re = OUT_W'(sum_re);
    assign out_im = OUT_W'(sum_im);
  end

endmodule
