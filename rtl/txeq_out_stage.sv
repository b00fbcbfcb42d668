// Output stage: overlap discard, gain and saturation, and whole-frame writes into the DAC FIFO.
// The first DROP_WORDS words of every frame are dropped. When the first kept word is ready, the frame
// is written only if the FIFO is out of clearing and has room for all KEEP_WORDS words, and otherwise
// it is dropped whole, so the DAC always starts on a frame boundary.
module txeq_out_stage
  import txeq_pkg::*;
#(
  parameter int FREE_W = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic signed [INV_W-1:0] in_re,
  input  logic signed [INV_W-1:0] in_im,
  input  logic [1:0]              in_gain,

  input  logic                    fifo_ready,
  input  logic [FREE_W-1:0]       fifo_free,
  output logic                    fifo_write,
  output logic [2*SAMPLE_W-1:0]   fifo_data,

  output logic                    fifo_drop
);

  localparam int SHIFT_W = INV_W + 3;

  function automatic logic [SAMPLE_W-1:0] scale(input logic signed [INV_W-1:0] value,
                                                input logic [1:0] gain);
    logic signed [SHIFT_W-1:0] shifted;
    shifted = SHIFT_W'(value) <<< gain;
    if (shifted > SHIFT_W'(2 ** (SAMPLE_W - 1) - 1)) begin
      return SAMPLE_W'(2 ** (SAMPLE_W - 1) - 1);
    end else if (shifted < -SHIFT_W'(2 ** (SAMPLE_W - 1))) begin
      return SAMPLE_W'(2 ** (SAMPLE_W - 1));
    end
    return shifted[SAMPLE_W-1:0];
  endfunction

  // position and gain of the current frame
  logic              frame_first;
  logic [STAGES-1:0] position;
  logic [STAGES-1:0] position_now;
  logic [1:0]        frame_gain;
  logic [1:0]        gain_now;

  assign frame_first = in_valid & in_start;
  assign position_now = frame_first ? '0 : position + 1'b1;
  assign gain_now = frame_first ? in_gain : frame_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position_now;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_first) begin
      frame_gain <= in_gain;
    end
  end

  // frame admission
  // A clear that starts inside a frame ends that frame, so that a FIFO that is ready again never
  // receives the tail of a frame without its head.
  logic keep_word;
  logic first_kept;
  logic room;
  logic frame_admitted;

  assign keep_word = in_valid & (position_now >= STAGES'(DROP_WORDS));
  assign first_kept = in_valid & (position_now == STAGES'(DROP_WORDS));
  assign room = fifo_ready & (fifo_free >= FREE_W'(KEEP_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_admitted <= 1'b0;
      fifo_write <= 1'b0;
      fifo_drop <= 1'b0;
    end else begin
      if (first_kept) begin
        frame_admitted <= room;
      end else if (!fifo_ready) begin
        frame_admitted <= 1'b0;
      end
      fifo_write <= keep_word & (first_kept ? room : frame_admitted & fifo_ready);
      fifo_drop <= first_kept & !room;
    end
  end

  always_ff @(posedge clk) begin
    fifo_data <= {scale(in_im, gain_now), scale(in_re, gain_now)};
  end

endmodule
