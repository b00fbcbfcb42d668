// Status queue and stream: raising order, no interleaving, overflow, an export that waits for a place, export packing
`timescale 1ns/1ps

module tb_status;

  string test_name = "tb_status";

  `include "tb_top_ctl_common.svh"

  logic rst_n = 1'b0;
  logic pkt_cut_err = 1'b0;
  logic pkt_hdr_err = 1'b0;
  logic reg_rd_valid = 1'b0;
  logic [2:0] reg_rd_addr = '0;
  logic [31:0] reg_rd_data = '0;
  logic writer_ev_valid = 1'b0;
  logic [7:0] writer_ev_code = '0;
  logic export_raise = 1'b0;
  logic [15:0] epochs_done = '0;
  logic adapt_ev_valid = 1'b0;
  logic [7:0] adapt_ev_code = '0;
  logic acc_rd_resp_valid = 1'b0;
  logic [ACC_ADDR_W-1:0] acc_rd_resp_addr = '0;
  logic [63:0] acc_rd_resp_data = '0;
  logic exp_push = 1'b0;
  logic [WEIGHT_W-1:0] exp_data = '0;
  logic exp_last = 1'b0;
  logic exp_room;
  logic sts_drop;

  txeq_status u_status (.*);

  int drops = 0;

  always @(posedge clk) begin
    if (sts_drop) begin
      drops++;
    end
  end

  logic [WEIGHT_W-1:0] words [LOAD_WORDS];
  logic [31:0] export_words [EXPORT_WORDS];

  initial begin
    $readmemh("tests/cases/unit_top/epoch_words.hex", words);
    $readmemh("tests/cases/unit_top/epoch_export.hex", export_words);
  end

  task automatic clear_requests();
    pkt_cut_err = 1'b0;
    pkt_hdr_err = 1'b0;
    reg_rd_valid = 1'b0;
    writer_ev_valid = 1'b0;
    adapt_ev_valid = 1'b0;
    acc_rd_resp_valid = 1'b0;
  endtask

  // one request of each kind but the export, in one cycle, given as a mask in raising order
  task automatic raise_all(input logic [5:0] mask, input logic [7:0] tag);
    @(negedge clk);
    pkt_cut_err = mask[0];
    pkt_hdr_err = mask[1];
    reg_rd_valid = mask[2];
    reg_rd_addr = tag[2:0];
    reg_rd_data = {24'hD00D00, tag};
    writer_ev_valid = mask[3];
    writer_ev_code = EV_SWAP_REJECT;
    adapt_ev_valid = mask[4];
    adapt_ev_code = tag;
    acc_rd_resp_valid = mask[5];
    acc_rd_resp_addr = tag[6:0];
    acc_rd_resp_data = {24'hABCDEF, tag, 24'h123456, tag};
    @(negedge clk);
    clear_requests();
  endtask

  // expectations for raise_all, only for the first places requests that fit
  task automatic expect_all(input logic [5:0] mask, input logic [7:0] tag, input int places);
    int taken;
    taken = 0;
    for (int i = 0; i < 6; i++) begin
      if (mask[i] && taken < places) begin
        taken++;
        case (i)
          0, 1: expect_event(EV_PKT_ERR);
          2: expect_reg({5'd0, tag[2:0]}, {24'hD00D00, tag});
          3: expect_event(EV_SWAP_REJECT);
          4: expect_event(tag);
          default: expect_acc(tag[6:0], {24'hABCDEF, tag, 24'h123456, tag});
        endcase
      end
    end
  endtask

  // Export words at one word every period cycles while the status takes them. Like
  // the writer, the request is held until the last word is in.
  task automatic feed_export(input int period, input int phase = 0);
    int index;
    index = 0;
    while (index < LOAD_WORDS) begin
      @(negedge clk);
      exp_push = 1'b0;
      exp_last = 1'b0;
      if (room_seen && (cycle % period == phase)) begin
        exp_push = 1'b1;
        exp_data = words[index];
        exp_last = (index == LOAD_WORDS - 1);
        index++;
      end
    end
    @(negedge clk);
    exp_push = 1'b0;
    exp_last = 1'b0;
    export_raise = 1'b0;
  endtask

  // the writer registers exp_room into its ready
  logic room_seen = 1'b0;

  always @(posedge clk) begin
    room_seen <= exp_room;
  end

  task automatic expect_export(input logic [15:0] epochs);
    expected.push_back({MSG_EXPORT, 8'(EXPORT_WORDS), 4'd0, epochs});
    for (int i = 0; i < EXPORT_WORDS; i++) begin
      expected.push_back(export_words[i]);
    end
  endtask

  task automatic raise_export(input logic [15:0] epochs);
    @(negedge clk);
    export_raise = 1'b1;
    epochs_done = epochs;
    @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // one of every source in one cycle leaves in raising order
    expect_all(6'b111101, 8'h21, 4);
    raise_all(6'b111101, 8'h21);
    wait_status_idle();
    check32("drops after five at once", 32'(drops), 32'd1);

    // requests in consecutive cycles queue behind a message in flight
    expect_all(6'b100000, 8'h31, 4);
    expect_all(6'b000100, 8'h32, 4);
    expect_all(6'b010000, 8'h13, 4);
    expect_all(6'b000001, 8'h34, 4);
    raise_all(6'b100000, 8'h31);
    raise_all(6'b000100, 8'h32);
    raise_all(6'b010000, 8'h13);
    raise_all(6'b000001, 8'h34);
    wait_status_idle();

    // with an export in flight, four messages wait and the fifth and sixth are dropped
    drops = 0;
    expect_export(16'h0005);
    for (int i = 0; i < 4; i++) begin
      expect_all(6'b000100, 8'(8'h51 + i), 4);
    end
    raise_export(16'h0005);
    fork
      feed_export(1);
      begin
        while (!(sts_valid && sts_data[31:28] == MSG_EXPORT)) begin
          @(negedge clk);
        end
        for (int i = 0; i < 6; i++) begin
          reg_rd_valid = 1'b1;
          reg_rd_addr = 3'(8'h51 + i);
          reg_rd_data = {24'hD00D00, 8'(8'h51 + i)};
          @(negedge clk);
        end
        reg_rd_valid = 1'b0;
      end
    join
    wait_status_idle();
    check32("drops with four waiting", 32'(drops), 32'd2);

    // an export at one word a cycle, with messages raised before and during it
    drops = 0;
    expect_all(6'b000001, 8'h60, 4);
    expect_export(16'h0007);
    expect_all(6'b010000, 8'h14, 4);
    raise_all(6'b000001, 8'h60);
    raise_export(16'h0007);
    fork
      feed_export(1);
      begin
        repeat (10) @(negedge clk);
        raise_all(6'b010000, 8'h14);
      end
    join
    wait_status_idle();

    // an export at one word every two cycles, the epoch's rate, in both phases
    for (int phase = 0; phase < 2; phase++) begin
      expect_export(16'h0008);
      raise_export(16'h0008);
      feed_export(2, phase);
      wait_status_idle();
    end

    // the same behind up to five long messages, so that words come in before the header leaves
    for (int ahead = 1; ahead <= 5; ahead++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int i = 0; i < ahead; i++) begin
          expect_all(6'b100000, 8'(8'h48 + i), 4);
        end
        expect_export(16'h0008);
        for (int i = 0; i < ahead; i++) begin
          @(negedge clk);
          acc_rd_resp_valid = 1'b1;
          acc_rd_resp_addr = 7'(8'h48 + i);
          acc_rd_resp_data = {24'hABCDEF, 8'(8'h48 + i), 24'h123456, 8'(8'h48 + i)};
        end
        @(negedge clk);
        clear_requests();
        raise_export(16'h0008);
        feed_export(2, phase);
        wait_status_idle();
      end
    end

    // An export that finds the queue full waits for a place and is not dropped. The
    // higher sources of its cycle go first, the lower ones are dropped, and no word
    // is taken before the export has its place.
    drops = 0;
    expect_all(6'b001111, 8'h70, 4);
    expect_export(16'h0009);
    @(negedge clk);
    export_raise = 1'b1;
    epochs_done = 16'h0009;
    pkt_cut_err = 1'b1;
    pkt_hdr_err = 1'b1;
    reg_rd_valid = 1'b1;
    reg_rd_addr = 3'h0;
    reg_rd_data = {24'hD00D00, 8'h70};
    writer_ev_valid = 1'b1;
    writer_ev_code = EV_SWAP_REJECT;
    adapt_ev_valid = 1'b1;
    adapt_ev_code = 8'h11;
    acc_rd_resp_valid = 1'b1;
    @(negedge clk);
    clear_requests();
    check32("room before the export has a place", 32'(exp_room), 32'd0);
    feed_export(2);
    wait_status_idle();
    check32("drops with the export waiting", 32'(drops), 32'd1);

    // A waiting export goes ahead of the lower sources raised in the cycle that frees
    // its place, and they are dropped. Six accumulator reads fill the queue first.
    drops = 0;
    for (int i = 0; i < 6; i++) begin
      expect_all(6'b100000, 8'(8'h40 + i), 4);
    end
    expect_export(16'h000C);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      acc_rd_resp_valid = 1'b1;
      acc_rd_resp_addr = 7'(8'h40 + i);
      acc_rd_resp_data = {24'hABCDEF, 8'(8'h40 + i), 24'h123456, 8'(8'h40 + i)};
    end
    @(negedge clk);
    clear_requests();
    export_raise = 1'b1;
    epochs_done = 16'h000C;
    @(negedge clk);
    check32("queue places before the export", 32'(u_status.count), 32'd4);
    fork
      feed_export(2);
      begin
        while (!u_status.pop) begin
          @(negedge clk);
        end
        adapt_ev_valid = 1'b1;
        adapt_ev_code = 8'h12;
        acc_rd_resp_valid = 1'b1;
        @(negedge clk);
        adapt_ev_valid = 1'b0;
        acc_rd_resp_valid = 1'b0;
      end
    join
    wait_status_idle();
    check32("drops behind a waiting export", 32'(drops), 32'd1);

    // and the next export goes out whole
    expect_export(16'h000A);
    raise_export(16'h000A);
    feed_export(2);
    wait_status_idle();

    finish();
  end

endmodule
