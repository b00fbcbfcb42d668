// Radix-2 butterfly with the feedback line of a single-path delay feedback stage.
// In every group of 2*DEPTH words the first DEPTH wait in the line, the second DEPTH meet
// them, their sums leave at once and their differences go back into the line and leave
// DEPTH cycles later. The line shifts every cycle and tags its differences as pending, so
// the last group of a frame drains whether or not another frame follows.
module txeq_sdf_butterfly #(
  parameter int DEPTH = 8,
  parameter int IN_W = 8,
  parameter int OUT_W = 9,
  parameter int INDEX_W = 4,
  parameter bit HALVE = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [INDEX_W-1:0]       in_index,
  input  logic signed [IN_W-1:0]   in_re,
  input  logic signed [IN_W-1:0]   in_im,

  output logic                     out_valid,
  output logic [INDEX_W-1:0]       out_index,
  output logic signed [OUT_W-1:0]  out_re,
  output logic signed [OUT_W-1:0]  out_im
);

  localparam int SPAN_BIT = $clog2(DEPTH);
  localparam int FULL_W = IN_W + 1;

  logic signed [OUT_W-1:0] line_re [DEPTH];
  logic signed [OUT_W-1:0] line_im [DEPTH];
  logic [INDEX_W-1:0]      line_index [DEPTH];
  logic [DEPTH-1:0]        line_pending;

  logic                    second;
  logic signed [FULL_W-1:0] held_re;
  logic signed [FULL_W-1:0] held_im;
  logic signed [FULL_W-1:0] sum_re;
  logic signed [FULL_W-1:0] sum_im;
  logic signed [FULL_W-1:0] diff_re;
  logic signed [FULL_W-1:0] diff_im;
  logic signed [FULL_W-1:0] top_re;
  logic signed [FULL_W-1:0] top_im;
  logic signed [FULL_W-1:0] bottom_re;
  logic signed [FULL_W-1:0] bottom_im;

  // butterfly
  assign second = in_valid && in_index[SPAN_BIT];
  assign held_re = FULL_W'(line_re[DEPTH-1]);
  assign held_im = FULL_W'(line_im[DEPTH-1]);
  assign sum_re = held_re + in_re;
  assign sum_im = held_im + in_im;
  assign diff_re = held_re - in_re;
  assign diff_im = held_im - in_im;

  // The held word and the new one share a range, so the rounded halves stay in IN_W bits.
  if (HALVE) begin : g_halve
    assign top_re = (sum_re + FULL_W'(1)) >>> 1;
    assign top_im = (sum_im + FULL_W'(1)) >>> 1;
    assign bottom_re = (diff_re + FULL_W'(1)) >>> 1;
    assign bottom_im = (diff_im + FULL_W'(1)) >>> 1;
  end else begin : g_full
    assign top_re = sum_re;
    assign top_im = sum_im;
    assign bottom_re = diff_re;
    assign bottom_im = diff_im;
  end

  // feedback line
  always_ff @(posedge clk) begin
    if (second) begin
      line_re[0] <= bottom_re[OUT_W-1:0];
      line_im[0] <= bottom_im[OUT_W-1:0];
    end else begin
      line_re[0] <= OUT_W'(in_re);
      line_im[0] <= OUT_W'(in_im);
    end
    line_index[0] <= in_index;
    for (int slot = 1; slot < DEPTH; slot++) begin
      line_re[slot] <= line_re[slot-1];
      line_im[slot] <= line_im[slot-1];
      line_index[slot] <= line_index[slot-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pending <= '0;
    end else begin
      line_pending <= (line_pending << 1) | DEPTH'(second);
    end
  end

  // output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second || line_pending[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (second) begin
      out_index <= in_index - INDEX_W'(DEPTH);
      out_re <= top_re[OUT_W-1:0];
      out_im <= top_im[OUT_W-1:0];
    end else begin
      out_index <= line_index[DEPTH-1];
      out_re <= line_re[DEPTH-1];
      out_im <= line_im[DEPTH-1];
    end
  end

endmodule
