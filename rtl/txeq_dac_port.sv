// DAC port: drains the lane FIFO one word a cycle and keeps the converter's framing.
// A word count modulo KEEP_WORDS tracks where the port is within a frame. When a FIFO clear cuts a
// frame that the port has begun, the port sends zero words until the count wraps and only then takes
// from the FIFO again, so the next frame still starts on a frame boundary. The port's own reset clears
// the count, because then the converter is being reset as well.
module txeq_dac_port
  import txeq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_ready,
  input  logic        fifo_valid,
  input  logic [15:0] fifo_data,
  output logic        fifo_take,
  output logic [15:0] dac_data,
  output logic        dac_valid
);

  logic [STAGES-1:0] word_count;
  logic              padding;
  logic              pad_now;
  logic              send;
  logic              frame_end;

  // A padded frame runs to its end even if the FIFO is ready again before that.
  assign pad_now = padding | (!fifo_ready & (word_count != '0));
  assign fifo_take = fifo_valid & !pad_now;
  assign send = pad_now | fifo_valid;
  assign frame_end = word_count == STAGES'(KEEP_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      padding <= 1'b0;
      dac_valid <= 1'b0;
    end else begin
      if (send) begin
        word_count <= frame_end ? '0 : word_count + 1'b1;
      end
      padding <= pad_now & !frame_end;
      dac_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      dac_data <= pad_now ? '0 : fifo_data;
    end
  end

endmodule
