// Rounding of the accumulators to weight words and their write-back. Once the
// writer grants the inactive page, each word reads its direct and image entries
// through the accumulator pipe, rounds them to their fields and queues the word
// for wb_*. Reads start only while the queue has room for the words in flight,
// because the pipe cannot be stalled.
module txeq_weight_out
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  output logic                  swapping,
  output logic                  done,
  output logic                  busy,

  output logic                  req_valid,
  output logic [ACC_ADDR_W-1:0] req_addr,

  input  logic                  resp_valid,
  input  logic [ACC_ADDR_W-1:0] resp_addr,
  input  logic [2*ACC_W-1:0]    resp_data,

  output logic                  wb_req,
  input  logic                  wb_grant,
  output logic                  wb_valid,
  output logic [1:0]            wb_lane,
  output logic [STAGES-1:0]     wb_word,
  output logic [WEIGHT_W-1:0]   wb_data,
  output logic                  wb_last,
  input  logic                  wb_ready,
  input  logic                  wb_done
);

  localparam int WORDS = LANES * HALF;
  localparam int WORD_INDEX_W = $clog2(WORDS);
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);
  localparam int ROUND_SHIFT = 20;
  localparam int ROUNDED_W = ACC_W - ROUND_SHIFT + 1;

  // sequence
  typedef enum logic [1:0] {
    IDLE,
    GRANT,
    STREAM,
    SWAP
  } state_t;

  state_t state;
  logic   last_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start)
            state <= GRANT;
        end
        GRANT: begin
          if (wb_grant)
            state <= STREAM;
        end
        STREAM: begin
          if (last_taken)
            state <= SWAP;
        end
        default: begin
          if (wb_done) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign wb_req = state != IDLE;
  assign swapping = state == SWAP;

  // reads, direct entry then image entry of each word
  logic [WORD_INDEX_W-1:0] read_word;
  logic                    read_image;
  logic                    reads_left;
  logic [QUEUE_W:0]        reserved;
  logic                    read_now;
  logic                    pop;

  assign read_now = state == STREAM && reads_left && (read_image || reserved != (QUEUE_W + 1)'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
      read_image <= 1'b0;
      reads_left <= 1'b0;
      reserved <= '0;
    end else begin
      if (state == GRANT) begin
        read_word <= '0;
        read_image <= 1'b0;
        reads_left <= 1'b1;
      end else if (read_now) begin
        read_image <= !read_image;
        if (read_image) begin
          read_word <= read_word + 1'b1;
          reads_left <= read_word != WORD_INDEX_W'(WORDS - 1);
        end
      end
      reserved <= reserved + (QUEUE_W + 1)'(read_now && !read_image) - (QUEUE_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= read_now;
  end

  always_ff @(posedge clk) begin
    req_addr <= {read_word[WORD_INDEX_W-1:STAGES], read_image, read_word[STAGES-1:0]};
  end

  // rounding to the weight fields
  function automatic logic [ROUNDED_W-1:0] round_part(input logic [ACC_W-1:0] value);
    return ROUNDED_W'(signed'(value[ACC_W-1:ROUND_SHIFT])) + ROUNDED_W'(value[ROUND_SHIFT-1]);
  endfunction

  function automatic logic [WD_W-1:0] saturate_direct(input logic [ROUNDED_W-1:0] value);
    if (value[ROUNDED_W-1] != value[ROUNDED_W-2])
      return {value[ROUNDED_W-1], {(WD_W - 1){!value[ROUNDED_W-1]}}};
    return value[WD_W-1:0];
  endfunction

  function automatic logic [WI_W-1:0] saturate_image(input logic [ROUNDED_W-1:0] value);
    if (!(&value[ROUNDED_W-1:WI_W-1]) && |value[ROUNDED_W-1:WI_W-1])
      return {value[ROUNDED_W-1], {(WI_W - 1){!value[ROUNDED_W-1]}}};
    return value[WI_W-1:0];
  endfunction

  logic                    rounded_valid;
  logic                    rounded_image;
  logic [ACC_ADDR_W-1:0]   rounded_addr;
  logic [ROUNDED_W-1:0]    rounded_re;
  logic [ROUNDED_W-1:0]    rounded_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rounded_valid <= 1'b0;
    else
      rounded_valid <= resp_valid;
  end

  always_ff @(posedge clk) begin
    rounded_image <= resp_addr[STAGES];
    rounded_addr <= resp_addr;
    rounded_re <= round_part(resp_data[ACC_W-1:0]);
    rounded_im <= round_part(resp_data[2*ACC_W-1:ACC_W]);
  end

  // word assembly
  logic [2*WD_W-1:0]       direct;
  logic                    push;
  logic [WEIGHT_W-1:0]     push_data;
  logic [WORD_INDEX_W-1:0] push_index;

  always_ff @(posedge clk) begin
    if (rounded_valid && !rounded_image)
      direct <= {saturate_direct(rounded_re), saturate_direct(rounded_im)};
  end

  assign push = rounded_valid && rounded_image;
  assign push_data = {direct, saturate_image(rounded_re), saturate_image(rounded_im)};
  assign push_index = {rounded_addr[ACC_ADDR_W-1:STAGES+1], rounded_addr[STAGES-1:0]};

  // output queue
  logic [WEIGHT_W-1:0]     queue_data [QUEUE_DEPTH];
  logic [WORD_INDEX_W-1:0] queue_index [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]      write_slot;
  logic [QUEUE_W-1:0]      read_slot;
  logic [QUEUE_W:0]        filled;

  assign pop = wb_valid && wb_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_slot] <= push_data;
      queue_index[write_slot] <= push_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      filled <= '0;
    end else begin
      write_slot <= write_slot + QUEUE_W'(push);
      read_slot <= read_slot + QUEUE_W'(pop);
      filled <= filled + (QUEUE_W + 1)'(push) - (QUEUE_W + 1)'(pop);
    end
  end

  assign wb_valid = filled != '0;
  assign wb_data = queue_data[read_slot];
  assign wb_lane = queue_index[read_slot][WORD_INDEX_W-1:STAGES];
  assign wb_word = queue_index[read_slot][STAGES-1:0];
  assign wb_last = queue_index[read_slot] == WORD_INDEX_W'(WORDS - 1);
  assign last_taken = pop && wb_last;

  // Responses and the writer's handshakes come only while the sequence is out of IDLE.
  assign busy = state != IDLE || reads_left || reserved != '0 || req_valid || rounded_valid || filled != '0 || done;

endmodule
