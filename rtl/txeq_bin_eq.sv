// Bin equalizer: Y[k] = W[k] X[k] + V[k] conj(X[HALF-k]), rounded once by 10 bits.
// Bins arrive in image-pair order, so after one word of delay each bin has its image beside it, one
// position ahead or behind. The weight address leaves a cycle ahead of the operands, and the memory
// word comes back straight into the multiplier input register. Word 0 carries two real bins and selects
// operands for its own sums, and a bypassed frame reads no weight and leaves as it came.
module txeq_bin_eq
  import txeq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic                        in_start,
  input  logic [STAGES-1:0]           in_word,
  input  logic signed [BIN_W-1:0]     in_re,
  input  logic signed [BIN_W-1:0]     in_im,
  input  logic                        in_page,
  input  logic                        in_bypass,

  input  logic                        upstream_busy,
  input  logic                        page_request,
  output logic                        page_active,

  output logic [WT_ADDR_W-1:0]        wt_raddr,
  output logic                        wt_ren,
  input  logic [WEIGHT_W-1:0]         wt_rdata,

  output logic                        out_valid,
  output logic                        out_start,
  output logic signed [EQ_W-1:0]      out_re,
  output logic signed [EQ_W-1:0]      out_im
);

  localparam int PROD_W = WD_W + BIN_W;
  localparam int SUM_W = PROD_W + 2;

  // frame tags
  logic frame_page;
  logic frame_bypass;
  logic frame_first;
  logic page_now;
  logic bypass_now;

  assign frame_first = in_valid & in_start;
  assign page_now = frame_first ? in_page : frame_page;
  assign bypass_now = frame_first ? in_bypass : frame_bypass;

  always_ff @(posedge clk) begin
    if (frame_first) begin
      frame_page <= in_page;
      frame_bypass <= in_bypass;
    end
  end

  // weight address, one cycle ahead of the operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_ren <= 1'b0;
      wt_raddr <= '0;
    end else begin
      wt_ren <= in_valid & !bypass_now;
      if (in_valid) begin
        wt_raddr <= {page_now, in_word};
      end
    end
  end

  // operand window
  logic                    s1_valid;
  logic                    s1_start;
  logic [STAGES-1:0]       s1_position;
  logic                    s1_page;
  logic                    s1_bypass;
  logic signed [BIN_W-1:0] s1_re;
  logic signed [BIN_W-1:0] s1_im;

  logic                    s2_valid;
  logic                    s2_start;
  logic [STAGES-1:0]       s2_position;
  logic                    s2_page;
  logic                    s2_bypass;
  logic signed [BIN_W-1:0] s2_re;
  logic signed [BIN_W-1:0] s2_im;

  logic signed [BIN_W-1:0] s3_re;
  logic signed [BIN_W-1:0] s3_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_start <= frame_first;
    s1_position <= frame_first ? '0 : s1_position + 1'b1;
    s1_page <= page_now;
    s1_bypass <= bypass_now;
    s1_re <= in_re;
    s1_im <= in_im;

    s2_start <= s1_start;
    s2_position <= s1_position;
    s2_page <= s1_page;
    s2_bypass <= s1_bypass;
    s2_re <= s1_re;
    s2_im <= s1_im;

    s3_re <= s2_re;
    s3_im <= s2_im;
  end

  // image select
  // Positions 0 and 1 hold word 0 and word HALF/2, which are their own images. After that the first
  // of a pair finds its image one position later and the second one position earlier.
  logic                    pair_first;
  logic                    word_zero;
  logic signed [BIN_W-1:0] image_re;
  logic signed [BIN_W-1:0] image_im;

  assign pair_first = !s2_position[0];
  assign word_zero = (s2_position == '0) & !s2_bypass;

  always_comb begin
    if (s2_position < STAGES'(2)) begin
      image_re = s2_re;
      image_im = s2_im;
    end else if (pair_first) begin
      image_re = s1_re;
      image_im = s1_im;
    end else begin
      image_re = s3_re;
      image_im = s3_im;
    end
  end

  // multiplier inputs
  // The sums are re = Wr a1 - Wi a2 + Vr a3 + Vi a4 and im = Wr b1 + Wi b2 + Vi b3 - Vr b4. Word 0
  // zeroes four operands and places its two real bins so that the same sums give its own formula.
  logic                    m_valid;
  logic                    m_start;
  logic                    m_bypass;
  logic signed [WD_W-1:0]  m_wr;
  logic signed [WD_W-1:0]  m_wi;
  logic signed [WI_W-1:0]  m_vr;
  logic signed [WI_W-1:0]  m_vi;
  logic signed [BIN_W-1:0] m_a1;
  logic signed [BIN_W-1:0] m_a2;
  logic signed [BIN_W-1:0] m_a3;
  logic signed [BIN_W-1:0] m_a4;
  logic signed [BIN_W-1:0] m_b1;
  logic signed [BIN_W-1:0] m_b2;
  logic signed [BIN_W-1:0] m_b3;
  logic signed [BIN_W-1:0] m_b4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_start <= s2_start;
    m_bypass <= s2_bypass;

    m_wr <= wt_rdata[2*WI_W+2*WD_W-1 -: WD_W];
    m_wi <= wt_rdata[2*WI_W+WD_W-1 -: WD_W];
    m_vr <= wt_rdata[2*WI_W-1 -: WI_W];
    m_vi <= wt_rdata[WI_W-1 -: WI_W];

    if (word_zero) begin
      m_a1 <= s2_re;
      m_a2 <= '0;
      m_a3 <= s2_im;
      m_a4 <= '0;
      m_b1 <= '0;
      m_b2 <= s2_im;
      m_b3 <= s2_re;
      m_b4 <= '0;
    end else begin
      m_a1 <= s2_re;
      m_a2 <= s2_im;
      m_a3 <= image_re;
      m_a4 <= image_im;
      m_b1 <= s2_im;
      m_b2 <= s2_re;
      m_b3 <= image_re;
      m_b4 <= image_im;
    end
  end

  // products
  logic                     p_valid;
  logic                     p_start;
  logic                     p_bypass;
  logic signed [BIN_W-1:0]  p_re;
  logic signed [BIN_W-1:0]  p_im;
  logic signed [PROD_W-1:0] p_wr_a1;
  logic signed [PROD_W-1:0] p_wi_a2;
  logic signed [PROD_W-1:0] p_vr_a3;
  logic signed [PROD_W-1:0] p_vi_a4;
  logic signed [PROD_W-1:0] p_wr_b1;
  logic signed [PROD_W-1:0] p_wi_b2;
  logic signed [PROD_W-1:0] p_vi_b3;
  logic signed [PROD_W-1:0] p_vr_b4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_start <= m_start;
    p_bypass <= m_bypass;
    p_re <= m_a1;
    p_im <= m_b1;
    p_wr_a1 <= m_wr * m_a1;
    p_wi_a2 <= m_wi * m_a2;
    p_vr_a3 <= m_vr * m_a3;
    p_vi_a4 <= m_vi * m_a4;
    p_wr_b1 <= m_wr * m_b1;
    p_wi_b2 <= m_wi * m_b2;
    p_vi_b3 <= m_vi * m_b3;
    p_vr_b4 <= m_vr * m_b4;
  end

  // partial sums, rounding constant folded in
  logic                    q_valid;
  logic                    q_start;
  logic                    q_bypass;
  logic signed [BIN_W-1:0] q_re;
  logic signed [BIN_W-1:0] q_im;
  logic signed [SUM_W-1:0] q_re_direct;
  logic signed [SUM_W-1:0] q_re_image;
  logic signed [SUM_W-1:0] q_im_direct;
  logic signed [SUM_W-1:0] q_im_image;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_start <= p_start;
    q_bypass <= p_bypass;
    q_re <= p_re;
    q_im <= p_im;
    q_re_direct <= SUM_W'(p_wr_a1) - SUM_W'(p_wi_a2) + SUM_W'(512);
    q_re_image <= SUM_W'(p_vr_a3) + SUM_W'(p_vi_a4);
    q_im_direct <= SUM_W'(p_wr_b1) + SUM_W'(p_wi_b2) + SUM_W'(512);
    q_im_image <= SUM_W'(p_vi_b3) - SUM_W'(p_vr_b4);
  end

  // final sum, shift and bypass
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  assign sum_re = q_re_direct + q_re_image;
  assign sum_im = q_im_direct + q_im_image;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= q_valid;
      out_start <= q_valid & q_start;
    end
  end

  always_ff @(posedge clk) begin
    if (q_bypass) begin
      out_re <= EQ_W'(q_re);
      out_im <= EQ_W'(q_im);
    end else begin
      out_re <= sum_re[10 +: EQ_W];
      out_im <= sum_im[10 +: EQ_W];
    end
  end

  // active page
  // The page changes when the last word of a frame takes its weight, or follows the request when no
  // frame is on its way here. Until then the writer must leave the old page alone.
  logic frame_taking_weights;

  assign frame_taking_weights = in_valid | s1_valid | s2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_active <= 1'b0;
    end else begin
      if (s2_valid && s2_position == STAGES'(HALF - 1)) begin
        page_active <= s2_page;
      end else if (!upstream_busy && !frame_taking_weights) begin
        page_active <= page_request;
      end
    end
  end

endmodule
