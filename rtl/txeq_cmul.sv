// Complex multiply by a Q.10 coefficient with rounding, three register stages
module txeq_cmul #(
  parameter int DATA_W = 16,
  parameter int COEF_W = 12,
  parameter int OUT_W = 16,
  parameter int SHIFT = 10,
  parameter int TAG_W = 4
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

  localparam int PROD_W = DATA_W + COEF_W;
  localparam int SUM_W = PROD_W + 1;
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(1) <<< (SHIFT - 1);

  logic [1:0]               valid_pipe;
  logic [TAG_W-1:0]         operand_tag;
  logic [TAG_W-1:0]         product_tag;
  logic signed [DATA_W-1:0] data_re;
  logic signed [DATA_W-1:0] data_im;
  logic signed [COEF_W-1:0] mult_re;
  logic signed [COEF_W-1:0] mult_im;
  logic signed [PROD_W-1:0] prod_rr;
  logic signed [PROD_W-1:0] prod_ii;
  logic signed [PROD_W-1:0] prod_ri;
  logic signed [PROD_W-1:0] prod_ir;
  logic signed [SUM_W-1:0]  sum_re;
  logic signed [SUM_W-1:0]  sum_im;
  logic signed [SUM_W-1:0]  scaled_re;
  logic signed [SUM_W-1:0]  scaled_im;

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
    data_re <= in_re;
    data_im <= in_im;
    mult_re <= coef_re;
    mult_im <= coef_im;
  end

  // products
  always_ff @(posedge clk) begin
    product_tag <= operand_tag;
    prod_rr <= data_re * mult_re;
    prod_ii <= data_im * mult_im;
    prod_ri <= data_re * mult_im;
    prod_ir <= data_im * mult_re;
  end

  // sums and rounding
  assign sum_re = prod_rr - prod_ii + ROUND;
  assign sum_im = prod_ri + prod_ir + ROUND;
  assign scaled_re = sum_re >>> SHIFT;
  assign scaled_im = sum_im >>> SHIFT;

  always_ff @(posedge clk) begin
    out_tag <= product_tag;
    out_re <= scaled_re[OUT_W-1:0];
    out_im <= scaled_im[OUT_W-1:0];
  end

endmodule
