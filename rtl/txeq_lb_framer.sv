// Loopback burst framing in the mon_clk domain. Every word is held for one
// cycle, so that its kind (first, middle, last) is known when it is written to
// the loopback FIFO. A burst of the wrong length, or one that loses a word to a
// full or clearing FIFO, is replaced from that point by one broken marker and
// the rest of it is dropped until lb_valid goes low. A word counts as lost to a
// clear when the FIFO was clearing as it reached the input, even if the FIFO is
// ready again by the time the word would be written.
module txeq_lb_framer
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;
#(
  parameter int FREE_W = 5
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [31:0]       lb_data,
  input  logic              lb_valid,

  input  logic              fifo_ready,
  input  logic [FREE_W-1:0] fifo_free,
  output logic              fifo_write,
  output logic [33:0]       fifo_data
);

  localparam int POSITION_W = STAGES + 1;
  localparam logic [POSITION_W-1:0] LAST_POSITION = POSITION_W'(FFT_POINTS - 1);

  // port registers
  logic        in_valid;
  logic        in_cleared;
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_cleared <= 1'b1;
    end else begin
      in_valid <= lb_valid;
      in_cleared <= !fifo_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lb_data;
  end

  // held word
  logic                  held_valid;
  logic                  held_cleared;
  logic [31:0]           held_data;
  logic [POSITION_W-1:0] held_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_cleared <= 1'b1;
      held_position <= '0;
    end else begin
      held_valid <= in_valid;
      held_cleared <= in_cleared;
      if (in_valid)
        held_position <= held_valid ? held_position + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= in_data;
  end

  // kind of the held word
  logic       discard;
  logic       pending;
  logic       want_word;
  logic       want_marker;
  logic       ends_long;
  logic [1:0] kind;
  logic       room;

  always_comb begin
    want_word = 1'b0;
    want_marker = 1'b0;
    ends_long = 1'b0;
    kind = LB_MIDDLE;
    if (held_valid && !discard) begin
      if (held_position == LAST_POSITION) begin
        want_word = !in_valid;
        want_marker = in_valid;
        ends_long = in_valid;
        kind = LB_LAST;
      end else begin
        want_word = in_valid;
        want_marker = !in_valid;
        kind = held_position == '0 ? LB_FIRST : LB_MIDDLE;
      end
    end
  end

  assign room = fifo_ready && fifo_free != '0;

  // FIFO write
  logic wanted;
  logic dropped;
  logic lost;

  assign wanted = pending || want_word || want_marker;
  assign dropped = want_word && held_cleared;
  assign lost = wanted && (!room || dropped);
  assign fifo_write = wanted && room && !dropped;
  assign fifo_data = pending || want_marker ? {LB_BROKEN, 32'd0} : {kind, held_data};

  // Dropping lasts until a gap in lb_valid with no marker left to write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      discard <= 1'b0;
    end else begin
      pending <= lost;
      if (ends_long || lost)
        discard <= 1'b1;
      else if (!in_valid)
        discard <= 1'b0;
    end
  end

endmodule
