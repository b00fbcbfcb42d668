// Complex multiply by a twiddle that is a multiple of 1/8 turn, in the three register
// stages of txeq_cmul. Such a coefficient has parts of 0 and +-1024, or both parts of
// magnitude DIAGONAL, so each output part is +-re +-im, either exact or scaled once by
// the constant DIAGONAL and rounded. The results are bit for bit those of txeq_cmul.
module txeq_rotate_eighth #(
  parameter int DATA_W = 16,
  parameter int COEF_W = 12,
  parameter int OUT_W = 16,
  parameter int SHIFT = 10,
  parameter int TAG_W = 4,
  parameter int DIAGONAL = 724
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [TAG_W-1:0]         in_tag,
  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,
  input  logic signed [COEF_W-1:0] coef_re,
  input  logic signed [COEF_W-1:0] coef_im,

  output logic                     out_valid,
  output logic [TAG_W-1:0]         out_tag,
  output logic signed [OUT_W-1:0]  out_re,
  output logic signed [OUT_W-1:0]  out_im
);

  localparam int TERM_W = DATA_W + 1;
  localparam int PROD_W = TERM_W + COEF_W;
  localparam logic signed [PROD_W-1:0] ROUND = PROD_W'(1) <<< (SHIFT - 1);
  localparam logic signed [COEF_W-1:0] SCALE = COEF_W'(DIAGONAL);

  logic [1:0]               valid_pipe;
  logic [TAG_W-1:0]         operand_tag;
  logic [TAG_W-1:0]         product_tag;
  logic                     diagonal;
  logic                     operand_diagonal;
  logic                     product_diagonal;
  logic signed [TERM_W-1:0] term_re;
  logic signed [TERM_W-1:0] term_im;
  logic signed [TERM_W-1:0] operand_re;
  logic signed [TERM_W-1:0] operand_im;
  logic signed [PROD_W-1:0] prod_re;
  logic signed [PROD_W-1:0] prod_im;
  logic signed [PROD_W-1:0] scaled_re;
  logic signed [PROD_W-1:0] scaled_im;

  // re = sign(c.re) a.re - sign(c.im) a.im, im = sign(c.im) a.re + sign(c.re) a.im
  function automatic logic signed [TERM_W-1:0] signed_term(input logic signed [COEF_W-1:0] coef,
                                                            input logic signed [DATA_W-1:0] value);
    if (coef > 0) return TERM_W'(value);
    if (coef < 0) return -TERM_W'(value);
    return '0;
  endfunction

  assign diagonal = coef_re != '0 && coef_im != '0;
  assign term_re = signed_term(coef_re, in_re) - signed_term(coef_im, in_im);
  assign term_im = signed_term(coef_im, in_re) + signed_term(coef_re, in_im);

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
      out_valid <= valid_pipe[1];
    end
  end

  // operands
  always_ff @(posedge clk) begin
    operand_tag <= in_tag;
    operand_diagonal <= diagonal;
    operand_re <= term_re;
    operand_im <= term_im;
  end

  // products
  always_ff @(posedge clk) begin
    product_tag <= operand_tag;
    product_diagonal <= operand_diagonal;
    if (operand_diagonal) begin
      prod_re <= operand_re * SCALE;
      prod_im <= operand_im * SCALE;
    end else begin
      prod_re <= PROD_W'(operand_re);
      prod_im <= PROD_W'(operand_im);
    end
  end

  // rounding of the scaled parts
  assign scaled_re = (prod_re + ROUND) >>> SHIFT;
  assign scaled_im = (prod_im + ROUND) >>> SHIFT;

  always_ff @(posedge clk) begin
    out_tag <= product_tag;
    if (product_diagonal) begin
      out_re <= scaled_re[OUT_W-1:0];
      out_im <= scaled_im[OUT_W-1:0];
    end else begin
      out_re <= prod_re[OUT_W-1:0];
      out_im <= prod_im[OUT_W-1:0];
    end
  end

endmodule
