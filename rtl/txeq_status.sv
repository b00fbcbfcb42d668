// Status message queue and the sts_* stream. Requests of one cycle take the free
// queue places in a fixed order and the rest are dropped, except the export, which
// is held by the writer and waits for a place. The sender starts the next message as
// the last word of the previous one leaves. An export packs the writer's 46-bit words
// into 32-bit words, and its header waits until EXPORT_START words are in the FIFO,
// so that a source of one word every two cycles never leaves a gap inside it.
module txeq_status
  import txeq_pkg::*;
  import txeq_ctl_pkg::*;
#(
  // While the 92 status words of an export go out one a cycle, the writer adds only
  // 46 of its 64 weight words, so the header waits for 18 in the FIFO (17 underruns).
  // The one spare place keeps the writer from stalling before the header leaves.
  parameter int EXPORT_DEPTH = 19,
  parameter int EXPORT_START = 18
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pkt_cut_err,
  input  logic        pkt_hdr_err,
  input  logic        reg_rd_valid,
  input  logic [3:0]  reg_rd_addr,
  input  logic [31:0] reg_rd_data,
  input  logic        writer_ev_valid,
  input  logic [7:0]  writer_ev_code,
  input  logic        export_raise,
  input  logic [15:0] epochs_done,
  input  logic        adapt_ev_valid,
  input  logic [7:0]  adapt_ev_code,
  input  logic                  acc_rd_resp_valid,
  input  logic [ACC_ADDR_W-1:0] acc_rd_resp_addr,
  input  logic [63:0]           acc_rd_resp_data,

  input  logic        exp_push,
  input  logic [WEIGHT_W-1:0] exp_data,
  input  logic        exp_last,
  output logic        exp_room,

  output logic [31:0] sts_data,
  output logic        sts_valid,
  output logic        sts_drop
);

  localparam int SOURCES = 7;
  localparam int EXPORT_SOURCE = 4;
  localparam int QUEUE = 4;
  localparam int FIFO_W = $clog2(EXPORT_DEPTH + 1);
  localparam int PACK_W = WEIGHT_W + 32;

  // message requests in raising order
  logic [SOURCES-1:0] src_valid;
  logic [3:0]         src_type [SOURCES];
  logic [15:0]        src_field [SOURCES];
  logic [63:0]        src_data [SOURCES];

  logic export_open;

  always_comb begin
    src_valid = {acc_rd_resp_valid, adapt_ev_valid, export_raise & ~export_open, writer_ev_valid,
                 reg_rd_valid, pkt_hdr_err, pkt_cut_err};

    src_type[0] = MSG_EVENT;
    src_field[0] = {8'd0, EV_PKT_ERR};
    src_data[0] = '0;

    src_type[1] = MSG_EVENT;
    src_field[1] = {8'd0, EV_PKT_ERR};
    src_data[1] = '0;

    src_type[2] = MSG_REG_RD;
    src_field[2] = {12'd0, reg_rd_addr};
    src_data[2] = {32'd0, reg_rd_data};

    src_type[3] = MSG_EVENT;
    src_field[3] = {8'd0, writer_ev_code};
    src_data[3] = '0;

    src_type[4] = MSG_EXPORT;
    src_field[4] = epochs_done;
    src_data[4] = '0;

    src_type[5] = MSG_EVENT;
    src_field[5] = {8'd0, adapt_ev_code};
    src_data[5] = '0;

    src_type[6] = MSG_ACC_RD;
    src_field[6] = {9'd0, acc_rd_resp_addr};
    src_data[6] = acc_rd_resp_data;
  end

  // queue
  logic [3:0]  queue_type [QUEUE];
  logic [15:0] queue_field [QUEUE];
  logic [63:0] queue_data [QUEUE];
  logic [1:0]  head;
  logic [2:0]  count;
  logic        pop;
  logic [2:0]  room;
  logic [2:0]  rank [SOURCES];
  logic [SOURCES-1:0] accept;
  logic [2:0]  accepted;

  always_comb begin
    room = 3'(QUEUE) - count + {2'd0, pop};
    accepted = '0;
    for (int i = 0; i < SOURCES; i++) begin
      rank[i] = accepted;
      accept[i] = src_valid[i] & (accepted < room);
      accepted = accepted + {2'd0, accept[i]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (accept[i]) begin
        queue_type[2'(head + count[1:0] + rank[i][1:0])] <= src_type[i];
        queue_field[2'(head + count[1:0] + rank[i][1:0])] <= src_field[i];
        queue_data[2'(head + count[1:0] + rank[i][1:0])] <= src_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      sts_drop <= 1'b0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count + accepted - {2'd0, pop};
      sts_drop <= |(src_valid & ~accept & ~(SOURCES'(1) << EXPORT_SOURCE));
    end
  end

  // export word FIFO
  logic [WEIGHT_W-1:0] fifo_word [EXPORT_DEPTH];
  logic [FIFO_W-1:0]   fifo_count;
  logic [FIFO_W-1:0]   fifo_count_next;
  logic [FIFO_W-1:0]   fifo_write;
  logic [FIFO_W-1:0]   fifo_read;
  logic [FIFO_W-1:0]   fifo_read_row;
  logic                fifo_push;
  logic                fifo_pop;
  logic                all_in;
  logic                export_ready;

  assign fifo_push = exp_push;

  // queued export, until its last word is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      export_open <= 1'b0;
    end else if (accept[EXPORT_SOURCE]) begin
      export_open <= 1'b1;
    end else if (exp_push && exp_last) begin
      export_open <= 1'b0;
    end
  end

  assign fifo_count_next = fifo_count + FIFO_W'(fifo_push) - FIFO_W'(fifo_pop);
  // Clamp the row so that no state of the counter selects past the array, to avoid an unknown word.
  assign fifo_read_row = fifo_read > FIFO_W'(EXPORT_DEPTH - 1) ? FIFO_W'(EXPORT_DEPTH - 1) : fifo_read;

  assign exp_room = export_open & (fifo_count_next < FIFO_W'(EXPORT_DEPTH));

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_word[fifo_write] <= exp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= (fifo_write == FIFO_W'(EXPORT_DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == FIFO_W'(EXPORT_DEPTH - 1)) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // sender state
  logic [7:0]  words_left;
  logic        sending_export;
  logic [63:0] send_data;
  logic        take;
  logic [7:0]  head_length;

  assign take = (words_left != 8'd0) & sending_export;
  assign export_ready = all_in | (fifo_count >= FIFO_W'(EXPORT_START));
  assign pop = (words_left == 8'd0) & (count != 3'd0) & ((queue_type[head] != MSG_EXPORT) | export_ready);

  always_comb begin
    case (queue_type[head])
      MSG_REG_RD: head_length = 8'd1;
      MSG_ACC_RD: head_length = 8'd2;
      MSG_EXPORT: head_length = 8'(EXPORT_WORDS);
      default: head_length = 8'd0;
    endcase
  end

  // whole export in the FIFO, until its last word goes out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_in <= 1'b0;
    end else if (fifo_push && exp_last) begin
      all_in <= 1'b1;
    end else if (take && words_left == 8'd1) begin
      all_in <= 1'b0;
    end
  end

  // packer: keeps at least 32 bits ready while words remain
  logic [PACK_W-1:0] pack_bits;
  logic [6:0]        pack_count;
  logic [PACK_W-1:0] pack_shifted;
  logic [6:0]        pack_left;

  always_comb begin
    pack_shifted = take ? (pack_bits >> 32) : pack_bits;
    pack_left = take ? (pack_count - 7'd32) : pack_count;
  end

  assign fifo_pop = (pack_left < 7'd32) & (fifo_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_bits <= '0;
      pack_count <= '0;
    end else if (fifo_pop) begin
      pack_bits <= pack_shifted | (PACK_W'(fifo_word[fifo_read_row]) << pack_left[4:0]);
      pack_count <= pack_left + 7'(WEIGHT_W);
    end else begin
      pack_bits <= pack_shifted;
      pack_count <= pack_left;
    end
  end

  // sender
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      words_left <= '0;
      sending_export <= 1'b0;
    end else if (words_left != 8'd0) begin
      sts_valid <= 1'b1;
      words_left <= words_left - 8'd1;
    end else if (pop) begin
      sts_valid <= 1'b1;
      words_left <= head_length;
      sending_export <= (queue_type[head] == MSG_EXPORT);
    end else begin
      sts_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (words_left != 8'd0) begin
      if (sending_export) begin
        sts_data <= pack_bits[31:0];
      end else begin
        sts_data <= send_data[31:0];
        send_data <= send_data >> 32;
      end
    end else if (pop) begin
      sts_data <= {queue_type[head], head_length, 4'd0, queue_field[head]};
      send_data <= queue_data[head];
    end
  end

endmodule
