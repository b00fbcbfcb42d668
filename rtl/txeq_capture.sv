// Capture of the reference and loopback frames of one epoch. The first frame that
// starts four or more cycles after the arm is R0, and from there the registered
// sample stream must carry CAPTURE_FRAMES well-formed frames back to back, which
// are written beat by beat to the reference memory. Loopback words leave the FIFO
// as they come, and the bursts whose first word leaves it after the arm are packed
// two words an entry into the loopback memory. The capture ends with done once
// both are complete, or with cancel and the reason.
module txeq_capture
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [23:0]             timeout,
  output logic                    done,
  output logic                    cancel,
  output logic [7:0]              cancel_code,

  input  logic [63:0]             smp_data,
  input  logic                    smp_start,
  input  logic                    smp_valid,

  input  logic                    fifo_valid,
  input  logic                    fifo_ready,
  input  logic [33:0]             fifo_data,
  output logic                    fifo_read,

  output logic                    ref_write,
  output logic [FRAME_ADDR_W-1:0] ref_addr,
  output logic [63:0]             ref_data,
  output logic                    loop_write,
  output logic [FRAME_ADDR_W-1:0] loop_addr,
  output logic [63:0]             loop_data
);

  localparam int FRAME_W = $clog2(CAPTURE_FRAMES);

  logic active;
  localparam int WORD_W = STAGES + 1;
  localparam logic [STAGES-1:0] LAST_BEAT = STAGES'(HALF - 1);
  localparam logic [FRAME_W-1:0] LAST_FRAME = FRAME_W'(CAPTURE_FRAMES - 1);

  // sample beat register
  logic        beat_start;
  logic        beat_valid;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_start <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_start <= smp_start;
      beat_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= smp_data;
  end

  // The start pulse comes a cycle after the arm's header beat, so the three beats
  // after the header have already reached this point. They are passed over so that
  // R0 is the first frame to begin at least four cycles after the header.
  localparam int ARM_HOLD = 3;

  logic [1:0] holding;

  always_ff @(posedge clk) begin
    if (!rst_n)
      holding <= '0;
    else if (start)
      holding <= 2'(ARM_HOLD);
    else if (holding != '0)
      holding <= holding - 1'b1;
  end

  // reference frames
  logic               ref_done;
  logic               ref_started;
  logic [STAGES-1:0]  ref_beat;
  logic [FRAME_W-1:0] ref_frame;
  logic               frame_start;
  logic               frame_beat;
  logic               ref_take;
  logic               ref_error;

  assign frame_start = beat_valid && beat_start;
  assign frame_beat = beat_valid && !beat_start;

  // Nothing before R0 is checked, so a frame start there may cut a frame or packet.
  always_comb begin
    ref_take = 1'b0;
    ref_error = 1'b0;
    if (active && !ref_done && holding == '0) begin
      if (!ref_started) begin
        ref_take = frame_start;
      end else if (ref_beat == '0) begin
        ref_take = frame_start;
        ref_error = !frame_start;
      end else begin
        ref_take = frame_beat;
        ref_error = !frame_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_done <= 1'b0;
      ref_started <= 1'b0;
      ref_beat <= '0;
      ref_frame <= '0;
    end else if (start) begin
      ref_done <= 1'b0;
      ref_started <= 1'b0;
      ref_beat <= '0;
      ref_frame <= '0;
    end else if (ref_take) begin
      ref_started <= 1'b1;
      ref_beat <= ref_beat + 1'b1;
      if (ref_beat == LAST_BEAT) begin
        ref_frame <= ref_frame + 1'b1;
        ref_done <= ref_frame == LAST_FRAME;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ref_write <= 1'b0;
    else
      ref_write <= ref_take;
  end

  always_ff @(posedge clk) begin
    ref_addr <= {ref_frame, ref_beat};
    ref_data <= beat_data;
  end

  // loopback words
  logic        word_valid;
  logic [1:0]  word_kind;
  logic [31:0] word_data;
  logic        ready_seen;

  assign fifo_read = fifo_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      word_valid <= fifo_valid;
      ready_seen <= fifo_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_kind <= fifo_data[33:32];
    word_data <= fifo_data[31:0];
  end

  // loopback bursts
  logic               in_burst;
  logic               counting;
  logic               loop_done;
  logic [WORD_W-1:0]  loop_word;
  logic [FRAME_W-1:0] loop_frame;
  logic [31:0]        even_word;
  logic               cleared;
  logic               burst_first;
  logic               burst_next;
  logic               burst_last;
  logic               burst_broken;
  logic               loop_error;

  assign cleared = !fifo_ready;
  assign burst_first = word_valid && word_kind == LB_FIRST;
  assign burst_next = word_valid && in_burst && (word_kind == LB_MIDDLE || word_kind == LB_LAST);
  assign burst_last = burst_next && word_kind == LB_LAST;
  assign burst_broken = word_valid && (word_kind == LB_BROKEN || burst_first && in_burst);

  // A broken marker outside a burst may stand for lost words of a new burst.
  assign loop_error = active && !loop_done && burst_broken && (!in_burst || counting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      counting <= 1'b0;
      loop_word <= '0;
    end else if (cleared || burst_broken) begin
      in_burst <= 1'b0;
      counting <= 1'b0;
    end else if (burst_first) begin
      in_burst <= 1'b1;
      counting <= active && !loop_done;
      loop_word <= WORD_W'(1);
    end else if (burst_next) begin
      in_burst <= !burst_last;
      loop_word <= loop_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_done <= 1'b0;
      loop_frame <= '0;
    end else if (start) begin
      loop_done <= 1'b0;
      loop_frame <= '0;
    end else if (burst_last && counting && active) begin
      loop_frame <= loop_frame + 1'b1;
      loop_done <= loop_frame == LAST_FRAME;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      loop_write <= 1'b0;
    else
      loop_write <= burst_next && counting && active && loop_word[0];
  end

  always_ff @(posedge clk) begin
    if (burst_first || burst_next && !loop_word[0])
      even_word <= word_data;
    loop_addr <= {loop_frame, loop_word[WORD_W-1:1]};
    loop_data <= {word_data, even_word};
  end

  // timeout
  logic [23:0] remaining;
  logic        expired;

  always_ff @(posedge clk) begin
    if (start)
      remaining <= timeout;
    else if (remaining != '0)
      remaining <= remaining - 1'b1;
  end

  assign expired = active && !loop_done && remaining == '0;

  // end of capture
  logic       finish;
  logic       fail;
  logic [7:0] fail_code;

  always_comb begin
    fail = 1'b1;
    fail_code = EV_TIMEOUT;
    if (active && cleared && ready_seen)
      fail_code = EV_MON_RESET;
    else if (loop_error)
      fail_code = EV_LB_FRAME_ERR;
    else if (ref_error)
      fail_code = EV_REF_ABORT;
    else if (!expired)
      fail = 1'b0;
  end

  assign finish = active && ref_done && loop_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      cancel <= 1'b0;
      cancel_code <= '0;
    end else begin
      done <= 1'b0;
      cancel <= 1'b0;
      if (start) begin
        active <= 1'b1;
      end else if (active && fail) begin
        active <= 1'b0;
        cancel <= 1'b1;
        cancel_code <= fail_code;
      end else if (finish) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
