// Decimation-in-time stage of the inverse transform: twiddle, then halving butterfly
module txeq_sdf_dit_stage
  import txeq_pkg::*;
  import txeq_tables_pkg::*;
  import txeq_xform_pkg::*;
#(
  parameter int STAGE = 0,
  parameter int DATA_W = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [STAGES-1:0]        in_index,
  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,

  output logic                     out_valid,
  output logic [STAGES-1:0]        out_index,
  output logic signed [DATA_W-1:0] out_re,
  output logic signed [DATA_W-1:0] out_im
);

  localparam int DEPTH = 1 << STAGE;
  localparam int SPAN_BIT = STAGE;

  logic                     turned_valid;
  logic [STAGES-1:0]        turned_index;
  logic signed [DATA_W-1:0] turned_re;
  logic signed [DATA_W-1:0] turned_im;

  if (DEPTH > 2) begin : g_multiply
    // twiddle of every index: T[m << (STAGES-1-STAGE)] for the second half of a group, unity for the first
    logic signed [11:0] twiddle_re [HALF];
    logic signed [11:0] twiddle_im [HALF];

    for (genvar index = 0; index < HALF; index++) begin : g_twiddle
      localparam int TWIDDLE = ((index >> SPAN_BIT) & 1) != 0 ? (index % DEPTH) << (STAGES - 1 - STAGE) : 0;
      assign twiddle_re[index] = inv_tw_re(FFT_POINTS, TWIDDLE);
      assign twiddle_im[index] = inv_tw_im(FFT_POINTS, TWIDDLE);
    end

    // Twiddles that are multiples of 1/8 turn need only a constant scale.
    if (DEPTH == 4) begin : g_eighth
      txeq_rotate_eighth #(
        .DATA_W   (DATA_W),
        .COEF_W   (12),
        .OUT_W    (DATA_W),
        .SHIFT    (10),
        .TAG_W    (STAGES),
        .DIAGONAL (inv_tw_re(FFT_POINTS, HALF / 8))
      ) u_twiddle (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_tag    (in_index),
        .in_re     (in_re),
        .in_im     (in_im),
        .coef_re   (twiddle_re[in_index]),
        .coef_im   (twiddle_im[in_index]),
        .out_valid (turned_valid),
        .out_tag   (turned_index),
        .out_re    (turned_re),
        .out_im    (turned_im)
      );
    end else begin : g_general
      txeq_cmul #(
        .DATA_W (DATA_W),
        .COEF_W (12),
        .OUT_W  (DATA_W),
        .SHIFT  (10),
        .TAG_W  (STAGES)
      ) u_twiddle (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_tag    (in_index),
        .in_re     (in_re),
        .in_im     (in_im),
        .coef_re   (twiddle_re[in_index]),
        .coef_im   (twiddle_im[in_index]),
        .out_valid (turned_valid),
        .out_tag   (turned_index),
        .out_re    (turned_re),
        .out_im    (turned_im)
      );
    end
  end else if (DEPTH == 2) begin : g_rotate
    // The only twiddles here are 1 and +j, so the odd second-half words turn by +j exactly.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turned_valid <= 1'b0;
      end else begin
        turned_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      turned_index <= in_index;
      if (in_index[1:0] == 2'b11) begin
        turned_re <= -in_im;
        turned_im <= in_re;
      end else begin
        turned_re <= in_re;
        turned_im <= in_im;
      end
    end
  end else begin : g_unity
    assign turned_valid = in_valid;
    assign turned_index = in_index;
    assign turned_re = in_re;
    assign turned_im = in_im;
  end

  txeq_sdf_butterfly #(
    .DEPTH   (DEPTH),
    .IN_W    (DATA_W),
    .OUT_W   (DATA_W),
    .INDEX_W (STAGES),
    .HALVE   (1'b1)
  ) u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (turned_valid),
    .in_index  (turned_index),
    .in_re     (turned_re),
    .in_im     (turned_im),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im)
  );

endmodule
