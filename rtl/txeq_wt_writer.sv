// Write side of the four weight memories and the page register. A load, an epoch or
// a command swap owns the inactive page until every lane's wt_page_act shows the
// page after its swap, so nothing writes a page that a lane still reads. Claims are
// taken one a cycle, a load before a swap before an epoch, and an epoch streams its
// words only once the status queue has taken its export. Load words are queued per
// lane pair, because one beat can complete two words of one lane.
module txeq_wt_writer
  import txeq_pkg::*;
  import txeq_ctl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_start,
  input  logic        load_beat_valid,
  input  logic [63:0] load_beat_data,
  input  logic        load_beat_last,
  input  logic        load_cut,
  input  logic        cmd_swap,

  input  logic        wb_req,
  output logic        wb_grant,
  input  logic        wb_valid,
  input  logic [1:0]  wb_lane,
  input  logic [STAGES-1:0] wb_word,
  input  logic [WEIGHT_W-1:0] wb_data,
  input  logic        wb_last,
  output logic        wb_ready,
  output logic        wb_done,

  output logic        wt_page,
  input  logic [LANES-1:0] wt_page_act,
  output logic        page_owned,

  output logic [LANES-1:0]                ram_wen,
  output logic [LANES-1:0][WT_ADDR_W-1:0] ram_waddr,
  output logic [LANES-1:0][WEIGHT_W-1:0]  ram_wdata,

  output logic        ev_valid,
  output logic [7:0]  ev_code,

  output logic        export_raise,
  output logic        exp_push,
  output logic [WEIGHT_W-1:0] exp_data,
  output logic        exp_last,
  input  logic        exp_room
);

  localparam int INDEX_W = $clog2(LOAD_WORDS);
  localparam int PACK_W = WEIGHT_W + 64;
  localparam int QUEUE = HALF - (HALF * WEIGHT_W) / 64 + 1;
  localparam int QCOUNT_W = $clog2(QUEUE + 1);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    EPOCH,
    SWAP
  } state_t;

  state_t state;
  logic   swap_epoch;
  logic   req_low_seen;
  logic   wb_open;
  logic   load_open;
  logic   load_cut_own;
  logic   toggle;
  logic   free;
  logic   load_accept;
  logic   swap_accept;
  logic   grant;
  logic   writes_idle;
  logic   unpack_empty;
  logic   lanes_follow;
  logic   wb_take;
  logic [LANES-1:0] page_act_in;

  // lane page flags cross the partition boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_act_in <= '0;
    end else begin
      page_act_in <= wt_page_act;
    end
  end

  assign lanes_follow = (page_act_in == {LANES{wt_page}});
  assign page_owned = (state != IDLE);
  assign writes_idle = ~|ram_wen;
  assign wb_take = wb_valid & wb_ready;

  // The decoder streams and cuts the payload of a rejected load as well, so only
  // the beats and the cut of the load that holds the page are taken here.
  assign load_cut_own = load_open & load_cut;

  // a cut load frees the page in the cycle of the header that cut it
  assign free = (state == IDLE) | load_cut_own;
  assign load_accept = load_start & free;
  assign swap_accept = cmd_swap & free;
  assign grant = (state == IDLE) & ~load_start & ~cmd_swap & wb_req & req_low_seen;

  // load unpacking
  logic [PACK_W-1:0]  pack_bits;
  logic [6:0]         pack_count;
  logic [INDEX_W-1:0] word_index;
  logic [PACK_W-1:0]  pack_merged;
  logic [6:0]         pack_total;
  logic               two_words;
  logic [WEIGHT_W-1:0] first_word;
  logic [WEIGHT_W-1:0] second_word;
  logic [INDEX_W-1:0]  second_index;
  logic               unpack;
  logic               flush;

  assign unpack = load_open & load_beat_valid;
  assign flush = load_cut_own;

  always_comb begin
    pack_merged = pack_bits | (PACK_W'(load_beat_data) << pack_count[5:0]);
    pack_total = pack_count + 7'd64;
    two_words = (pack_total >= 7'(2 * WEIGHT_W));
    first_word = pack_merged[WEIGHT_W-1:0];
    second_word = pack_merged[2*WEIGHT_W-1:WEIGHT_W];
    second_index = word_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load_accept || flush) begin
      pack_bits <= '0;
      pack_count <= '0;
      word_index <= '0;
    end else if (unpack) begin
      if (two_words) begin
        pack_bits <= pack_merged >> (2 * WEIGHT_W);
        pack_count <= pack_total - 7'(2 * WEIGHT_W);
        word_index <= word_index + INDEX_W'(2);
      end else begin
        pack_bits <= pack_merged >> WEIGHT_W;
        pack_count <= pack_total - 7'(WEIGHT_W);
        word_index <= word_index + INDEX_W'(1);
      end
    end
  end

  // word queues, one for even and one for odd lanes
  logic [INDEX_W-1:0]  queue_index [2][QUEUE];
  logic [WEIGHT_W-1:0] queue_word [2][QUEUE];
  logic [QCOUNT_W-1:0] queue_count [2];
  logic [1:0]          queue_pop;

  for (genvar side = 0; side < 2; side++) begin : g_queue
    logic                push_first;
    logic                push_second;
    logic [QCOUNT_W-1:0] base;

    assign push_first = unpack & (word_index[STAGES] == side[0]);
    assign push_second = unpack & two_words & (second_index[STAGES] == side[0]);
    assign queue_pop[side] = (queue_count[side] != '0);
    assign base = queue_count[side] - QCOUNT_W'(queue_pop[side]);

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < QUEUE; slot++) begin
        if (push_first && QCOUNT_W'(slot) == base) begin
          queue_index[side][slot] <= word_index;
          queue_word[side][slot] <= first_word;
        end else if (push_second && QCOUNT_W'(slot) == base + QCOUNT_W'(push_first)) begin
          queue_index[side][slot] <= second_index;
          queue_word[side][slot] <= second_word;
        end else if (queue_pop[side] && slot < QUEUE - 1) begin
          queue_index[side][slot] <= queue_index[side][slot+1];
          queue_word[side][slot] <= queue_word[side][slot+1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        queue_count[side] <= '0;
      end else begin
        queue_count[side] <= base + QCOUNT_W'(push_first) + QCOUNT_W'(push_second);
      end
    end
  end

  assign unpack_empty = (queue_count[0] == '0) & (queue_count[1] == '0) & (pack_count == '0);

  // memory write registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    logic from_queue;
    logic from_epoch;

    assign from_queue = queue_pop[lane % 2] & ~flush & (queue_index[lane % 2][0][INDEX_W-1:STAGES] == 2'(lane));
    assign from_epoch = wb_take & (wb_lane == 2'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_wen[lane] <= 1'b0;
      end else begin
        ram_wen[lane] <= from_queue | from_epoch;
      end
    end

    always_ff @(posedge clk) begin
      if (from_epoch) begin
        ram_waddr[lane] <= {~wt_page, wb_word};
        ram_wdata[lane] <= wb_data;
      end else begin
        ram_waddr[lane] <= {~wt_page, queue_index[lane % 2][0][STAGES-1:0]};
        ram_wdata[lane] <= queue_word[lane % 2][0];
      end
    end
  end

  // completion of the writes
  assign toggle = ((state == LOAD) & ~load_open & unpack_empty & writes_idle)
                | ((state == EPOCH) & ~wb_open & writes_idle);

  // ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      swap_epoch <= 1'b0;
      wt_page <= 1'b0;
    end else begin
      case (state)
        IDLE, LOAD: begin
          if (load_accept) begin
            state <= LOAD;
          end else if (swap_accept) begin
            state <= SWAP;
            swap_epoch <= 1'b0;
            wt_page <= ~wt_page;
          end else if (grant) begin
            state <= EPOCH;
          end else if (flush) begin
            state <= IDLE;
          end else if (toggle) begin
            state <= SWAP;
            swap_epoch <= 1'b0;
            wt_page <= ~wt_page;
          end
        end
        EPOCH: begin
          if (toggle) begin
            state <= SWAP;
            swap_epoch <= 1'b1;
            wt_page <= ~wt_page;
          end
        end
        SWAP: begin
          if (lanes_follow) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // payload of the accepted load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_open <= 1'b0;
    end else if (load_accept) begin
      load_open <= 1'b1;
    end else if (flush || (unpack && load_beat_last)) begin
      load_open <= 1'b0;
    end
  end

  // Epoch handshake. The export request is held from the claim until the last word
  // is taken, and the status unit keeps exp_room low until it has queued the
  // export, so the write-back waits for a place instead of losing its message.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_grant <= 1'b0;
      wb_open <= 1'b0;
      wb_ready <= 1'b0;
      wb_done <= 1'b0;
      req_low_seen <= 1'b1;
    end else begin
      if (grant) begin
        wb_grant <= 1'b1;
      end else if (wb_done) begin
        wb_grant <= 1'b0;
      end

      if (grant) begin
        wb_open <= 1'b1;
      end else if (wb_take && wb_last) begin
        wb_open <= 1'b0;
      end

      wb_ready <= wb_open & ~(wb_take & wb_last) & exp_room;
      wb_done <= (state == SWAP) & swap_epoch & lanes_follow;

      if (grant) begin
        req_low_seen <= 1'b0;
      end else if (!wb_req) begin
        req_low_seen <= 1'b1;
      end
    end
  end

  assign export_raise = wb_open;
  assign exp_push = wb_take;
  assign exp_data = wb_data;
  assign exp_last = wb_last;

  // rejections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_code <= '0;
    end else begin
      ev_valid <= 1'b0;
      if (load_start && !free) begin
        ev_valid <= 1'b1;
        ev_code <= EV_LOAD_REJECT;
      end else if (cmd_swap && !free) begin
        ev_valid <= 1'b1;
        ev_code <= EV_SWAP_REJECT;
      end
    end
  end

endmodule
