// Real split between the complex HALF-point transform and the bins of the real
// FFT_POINTS-point one, forward (Z to X, coefficients Q) or inverse (Y to U, coefficients P).
// Words arrive in image-pair order, so a short window holds each word together with its
// image: the next word for even positions, the previous one for odd positions, and the word
// itself for positions 0 and 1. Word 0 holds two real bins and bypasses the multiplier.
module txeq_real_split
  import txeq_pkg::*;
  import txeq_tables_pkg::*;
  import txeq_xform_pkg::*;
#(
  parameter bit INVERSE = 1'b0,
  parameter int IN_W = 13,
  parameter int OUT_W = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [STAGES-1:0]       in_index,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,

  output logic                    out_valid,
  output logic                    out_start,
  output logic [STAGES-1:0]       out_index,
  output logic [STAGES-1:0]       out_word,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int PAIR_W = IN_W + 2;
  localparam int DIFF_W = IN_W + 1;
  localparam int TAG_W = STAGES + 2 * PAIR_W;
  localparam int SUM_W = PAIR_W + 1;

  logic                    word_valid;
  logic [STAGES-1:0]       word_index;
  logic signed [IN_W-1:0]  word_re;
  logic signed [IN_W-1:0]  word_im;
  logic signed [IN_W-1:0]  prior_re;
  logic signed [IN_W-1:0]  prior_im;
  logic signed [IN_W-1:0]  image_re;
  logic signed [IN_W-1:0]  image_im;

  logic signed [PAIR_W-1:0] plain_re;
  logic signed [PAIR_W-1:0] plain_im;
  logic signed [DIFF_W-1:0] cross_re;
  logic signed [DIFF_W-1:0] cross_im;

  logic signed [11:0]       coef_re [HALF];
  logic signed [11:0]       coef_im [HALF];
  logic [STAGES-1:0]        word_of [HALF];

  logic                     turned_valid;
  logic [TAG_W-1:0]         turned_tag;
  logic [STAGES-1:0]        turned_index;
  logic signed [PAIR_W-1:0] turned_re;
  logic signed [PAIR_W-1:0] turned_im;
  logic signed [PAIR_W-1:0] delayed_re;
  logic signed [PAIR_W-1:0] delayed_im;
  logic signed [SUM_W-1:0]  total_re;
  logic signed [SUM_W-1:0]  total_im;
  logic signed [SUM_W-1:0]  rounded_re;
  logic signed [SUM_W-1:0]  rounded_im;

  // coefficient and bin word of every position
  for (genvar position = 0; position < HALF; position++) begin : g_position
    if (INVERSE) begin : g_merge
      assign coef_re[position] = merge_p_re(FFT_POINTS, bin_at(position));
      assign coef_im[position] = merge_p_im(FFT_POINTS, bin_at(position));
    end else begin : g_split
      assign coef_re[position] = split_q_re(FFT_POINTS, bin_at(position));
      assign coef_im[position] = split_q_im(FFT_POINTS, bin_at(position));
    end
    assign word_of[position] = STAGES'(bin_at(position));
  end

  // pair window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= in_index;
    word_re <= in_re;
    word_im <= in_im;
    prior_re <= word_re;
    prior_im <= word_im;
  end

  always_comb begin
    if (word_index < STAGES'(2)) begin
      image_re = word_re;
      image_im = word_im;
    end else if (!word_index[0]) begin
      image_re = in_re;
      image_im = in_im;
    end else begin
      image_re = prior_re;
      image_im = prior_im;
    end
  end

  // A = W + conj(I) and B = W - conj(I); word 0 puts its two real bins into A and clears B
  always_comb begin
    if (word_index == '0) begin
      plain_re = PAIR_W'(word_re) + PAIR_W'(word_im);
      plain_im = PAIR_W'(word_re) - PAIR_W'(word_im);
      if (!INVERSE) begin
        plain_re = plain_re <<< 1;
        plain_im = plain_im <<< 1;
      end
      cross_re = '0;
      cross_im = '0;
    end else begin
      plain_re = PAIR_W'(word_re) + PAIR_W'(image_re);
      plain_im = PAIR_W'(word_im) - PAIR_W'(image_im);
      cross_re = DIFF_W'(word_re) - DIFF_W'(image_re);
      cross_im = DIFF_W'(word_im) + DIFF_W'(image_im);
    end
  end

  // B times the coefficient, A riding along in the tag
  txeq_cmul #(
    .DATA_W (DIFF_W),
    .COEF_W (12),
    .OUT_W  (PAIR_W),
    .SHIFT  (10),
    .TAG_W  (TAG_W)
  ) u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (word_valid),
    .in_tag    ({word_index, plain_re, plain_im}),
    .in_re     (cross_re),
    .in_im     (cross_im),
    .coef_re   (coef_re[word_index]),
    .coef_im   (coef_im[word_index]),
    .out_valid (turned_valid),
    .out_tag   (turned_tag),
    .out_re    (turned_re),
    .out_im    (turned_im)
  );

  assign {turned_index, delayed_re, delayed_im} = turned_tag;

  // rr(A + cmul(B, coefficient), 1)
  assign total_re = delayed_re + turned_re + SUM_W'(1);
  assign total_im = delayed_im + turned_im + SUM_W'(1);
  assign rounded_re = total_re >>> 1;
  assign rounded_im = total_im >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= turned_valid;
      out_start <= turned_valid && turned_index == '0;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= turned_index;
    out_word <= word_of[turned_index];
    out_re <= rounded_re[OUT_W-1:0];
    out_im <= rounded_im[OUT_W-1:0];
  end

endmodule
