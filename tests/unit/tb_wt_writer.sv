// Weight writer: load unpacking into pages, ownership and rejections, claims of one cycle, swaps that wait for the lanes, export packing
`timescale 1ns/1ps

module tb_wt_writer;

  string test_name = "tb_wt_writer";

  `include "tb_top_ctl_bench.svh"

  logic [WEIGHT_W-1:0] load_words [LOAD_WORDS];
  logic [63:0] load_beats [LOAD_BEATS];
  logic [WEIGHT_W-1:0] epoch_words [LOAD_WORDS];
  logic [63:0] epoch_beats [LOAD_BEATS];
  logic [31:0] epoch_export [EXPORT_WORDS];

  initial begin
    $readmemh("tests/cases/unit_top/load_words.hex", load_words);
    $readmemh("tests/cases/unit_top/load_beats.hex", load_beats);
    $readmemh("tests/cases/unit_top/epoch_words.hex", epoch_words);
    $readmemh("tests/cases/unit_top/epoch_beats.hex", epoch_beats);
    $readmemh("tests/cases/unit_top/epoch_export.hex", epoch_export);
  end

  // lanes follow the page after a delay of their own unless held
  logic [LANES-1:0] lane_hold = '0;
  logic [15:0] page_history = '0;

  always @(posedge clk) begin
    page_history <= {page_history[14:0], wt_page};
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_hold[lane]) begin
        wt_page_act[lane] <= page_history[3 + 2 * lane];
      end
    end
  end

  // write port watch: no write may hit the page that any lane shows
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_harness.ram_wen[lane]) begin
        for (int other = 0; other < LANES; other++) begin
          if (u_harness.ram_waddr[lane][WT_ADDR_W-1] == wt_page_act[other]) begin
            fail($sformatf("write to lane %0d page %0d while lane %0d shows it", lane,
                           u_harness.ram_waddr[lane][WT_ADDR_W-1], other));
          end
        end
      end
    end
  end

  // epoch source: a word every second cycle once granted
  int wb_index = 0;
  int wb_dones = 0;
  int wb_period = 2;
  bit wb_running = 0;

  always @(posedge clk) begin
    if (wb_done) begin
      wb_dones++;
    end
    if (wb_valid && wb_ready) begin
      wb_index++;
    end
  end

  task automatic run_epoch_source();
    wb_index = 0;
    wb_running = 1;
    while (wb_index < LOAD_WORDS) begin
      @(negedge clk);
      if (wb_grant && (cycle % wb_period == 0)) begin
        wb_valid = 1'b1;
        wb_lane = 2'(wb_index / HALF);
        wb_word = STAGES'(wb_index % HALF);
        wb_data = epoch_words[wb_index];
        wb_last = (wb_index == LOAD_WORDS - 1);
        @(posedge clk);
        while (!wb_ready) begin
          @(posedge clk);
        end
        #1;
        wb_valid = 1'b0;
        wb_last = 1'b0;
      end
    end
    wb_running = 0;
  endtask

  // memory contents through the read ports, as a lane reads them
  task automatic check_page(input string what, input logic page, input logic [WEIGHT_W-1:0] words [LOAD_WORDS]);
    for (int word = 0; word < HALF; word++) begin
      @(negedge clk);
      wt_ren = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        wt_raddr[lane] = {page, STAGES'(word)};
      end
      @(negedge clk);
      wt_ren = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (wt_rdata[lane] !== words[HALF * lane + word]) begin
          fail($sformatf("%s: lane %0d page %0d word %0d is %012h, want %012h", what, lane, page, word,
                         wt_rdata[lane], words[HALF * lane + word]));
        end
      end
    end
  endtask

  task automatic send_load(input logic [63:0] beats [LOAD_BEATS]);
    header(OP_WT_LOAD, 8'(LOAD_BEATS), 8'd0, 32'd0);
    for (int n = 0; n < LOAD_BEATS; n++) begin
      beat(1'b0, 1'b0, beats[n]);
    end
  endtask

  task automatic read_status(input logic owned);
    expect_reg(REG_STATUS, {21'd0, 1'b0, owned, wt_page_act, wt_page, 4'd0});
    header(OP_REG_RD, 8'd0, REG_STATUS, 32'd0);
    idle(4);
  endtask

  task automatic wait_page(input logic page);
    int limit;
    limit = 0;
    while (wt_page !== page && limit < 400) begin
      @(negedge clk);
      limit++;
    end
    if (wt_page !== page) begin
      fail($sformatf("page never became %0d", page));
    end
  endtask

  task automatic expect_export();
    expected.push_back({MSG_EXPORT, 8'(EXPORT_WORDS), 4'd0, 16'd0});
    for (int i = 0; i < EXPORT_WORDS; i++) begin
      expected.push_back(epoch_export[i]);
    end
  endtask

  // epoch words into the granted page, then wait for the swap
  task automatic finish_epoch();
    int start;
    start = cycle;
    wb_dones = 0;
    run_epoch_source();
    while (wb_dones == 0 && cycle < start + 2000) begin
      @(negedge clk);
    end
    @(negedge clk);
    wb_req = 1'b0;
    check32("wb_done pulses", 32'(wb_dones), 32'd1);
    idle(4);
  endtask

  // raises wb_req at the first negedge where the probe is high, so that the epoch
  // asks in the cycle in which the writer sees that claim
  task automatic request_with(input string what, ref logic probe);
    int limit;
    limit = 0;
    while (!probe && limit < 20) begin
      @(negedge clk);
      limit++;
    end
    if (!probe) begin
      fail($sformatf("no %s to meet the epoch request", what));
    end
    wb_req = 1'b1;
  endtask

  int grant_cycle;
  int release_cycle;
  logic target_page;
  logic early_grant;

  initial begin
    reset_block();

    // a load goes to page 1 and the page swaps once its words are written
    send_load(load_beats);
    wait_page(1'b1);
    idle(20);
    check_page("first load", 1'b1, load_words);
    read_status(1'b0);
    wait_status_idle();

    // a second load goes to page 0; lane 2 is held, so the page stays owned
    lane_hold[2] = 1'b1;
    send_load(epoch_beats);
    wait_page(1'b0);
    idle(20);
    read_status(1'b1);
    wait_status_idle();

    // a load and a swap while the page is owned are rejected whole
    expect_event(EV_LOAD_REJECT);
    send_load(load_beats);
    expect_event(EV_SWAP_REJECT);
    header(OP_REG_WR, 8'd0, REG_COMMAND, 32'h2);
    idle(10);
    wait_status_idle();
    check32("page after rejections", 32'(wt_page), 32'd0);
    check_page("second load", 1'b0, epoch_words);
    check_page("first load kept", 1'b1, load_words);

    // an epoch that asks while the load owns the page waits for lane 2
    @(negedge clk);
    wb_req = 1'b1;
    idle(30);
    check32("grant while owned", 32'(wb_grant), 32'd0);
    @(negedge clk);
    lane_hold[2] = 1'b0;
    release_cycle = cycle;
    while (!wb_grant) begin
      @(negedge clk);
    end
    grant_cycle = cycle;
    if (grant_cycle - release_cycle > 20) begin
      fail("grant came late after the lanes followed");
    end

    // its words go to page 1, the export carries them, and the swap ends with wb_done
    expected.push_back({MSG_EXPORT, 8'(EXPORT_WORDS), 4'd0, 16'd0});
    for (int i = 0; i < EXPORT_WORDS; i++) begin
      expected.push_back(epoch_export[i]);
    end
    fork
      run_epoch_source();
      begin
        // a load and a swap during the epoch are rejected
        idle(20);
        expect_event(EV_LOAD_REJECT);
        send_load(load_beats);
        expect_event(EV_SWAP_REJECT);
        header(OP_REG_WR, 8'd0, REG_COMMAND, 32'h2);
      end
    join
    while (wb_dones == 0 && cycle < grant_cycle + 2000) begin
      @(negedge clk);
    end
    @(negedge clk);
    wb_req = 1'b0;
    check32("wb_done pulses", 32'(wb_dones), 32'd1);
    check32("page after the epoch", 32'(wt_page), 32'd1);
    check32("lanes after the epoch", 32'(wt_page_act), 32'hF);
    idle(4);
    check32("grant after wb_done", 32'(wb_grant), 32'd0);
    wait_status_idle();
    check_page("epoch", 1'b1, epoch_words);
    check_page("second load kept", 1'b0, epoch_words);

    // a command swap toggles at once; a load before the lanes follow is rejected
    lane_hold = 4'b1000;
    header(OP_REG_WR, 8'd0, REG_COMMAND, 32'h2);
    idle(4);
    check32("page after a command swap", 32'(wt_page), 32'd0);
    expect_event(EV_LOAD_REJECT);
    send_load(load_beats);
    idle(4);
    read_status(1'b1);
    lane_hold = '0;
    idle(20);
    read_status(1'b0);

    // then the load is taken, into page 1
    send_load(load_beats);
    wait_page(1'b1);
    idle(20);
    check_page("load after a command swap", 1'b1, load_words);
    wait_status_idle();

    // A rejected load streams its payload while the accepted one still writes its
    // last words, and neither those beats nor its cut may touch the page.
    expect_event(EV_LOAD_REJECT);
    send_load(epoch_beats);
    header(OP_WT_LOAD, 8'(LOAD_BEATS), 8'd0, 32'd0);
    wait_page(1'b0);
    idle(LOAD_BEATS + 20);
    check32("page after a load and a rejected one", 32'(wt_page), 32'd0);
    check_page("load before a rejected one", 1'b0, epoch_words);
    wait_status_idle();

    target_page = ~wt_page;
    expect_event(EV_PKT_ERR);
    expect_event(EV_LOAD_REJECT);
    send_load(load_beats);
    header(OP_WT_LOAD, 8'(LOAD_BEATS), 8'd0, 32'd0);
    frame(16);
    wait_page(target_page);
    idle(20);
    check_page("load before a cut rejected one", target_page, load_words);
    read_status(1'b0);
    wait_status_idle();

    // a load header and an epoch request in one cycle: the load takes the page and the epoch waits for its swap
    fork
      send_load(epoch_beats);
      request_with("load header", u_harness.load_start);
    join
    wait_page(1'b0);
    while (!wb_grant) begin
      @(negedge clk);
    end
    check32("lanes at the grant after a load", 32'(wt_page_act), 32'h0);
    expect_export();
    finish_epoch();
    check32("page after the load and the epoch", 32'(wt_page), 32'd1);
    check_page("load met by an epoch", 1'b0, epoch_words);
    check_page("epoch after a load", 1'b1, epoch_words);
    wait_status_idle();

    // a command swap in the cycle of an epoch request: the swap toggles at once and the epoch waits for the lanes
    send_load(load_beats);
    wait_page(1'b0);
    idle(20);
    lane_hold = 4'b0001;
    fork
      header(OP_REG_WR, 8'd0, REG_COMMAND, 32'h2);
      request_with("command swap", u_harness.cmd_swap);
    join
    idle(2);
    check32("page after a swap met by an epoch", 32'(wt_page), 32'd1);
    idle(30);
    check32("grant while the lanes hold", 32'(wb_grant), 32'd0);
    lane_hold = '0;
    while (!wb_grant) begin
      @(negedge clk);
    end
    check32("lanes at the grant after a swap", 32'(wt_page_act), 32'hF);
    expect_export();
    finish_epoch();
    check32("page after the swap and the epoch", 32'(wt_page), 32'd0);
    check_page("epoch after a swap", 1'b0, epoch_words);
    check_page("page swapped in by command", 1'b1, epoch_words);
    wait_status_idle();

    // A waiting epoch and a new load when the page is released: the load header is
    // timed to reach the writer in the first cycle without an owner, and takes the page.
    lane_hold = 4'b0100;
    header(OP_REG_WR, 8'd0, REG_COMMAND, 32'h2);
    idle(4);
    @(negedge clk);
    wb_req = 1'b1;
    idle(30);
    check32("grant while a swap owns the page", 32'(wb_grant), 32'd0);
    fork
      begin
        @(negedge clk);
        lane_hold = '0;
        smp_start = 1'b1;
        smp_valid = 1'b0;
        smp_data = header_word(OP_WT_LOAD, 8'(LOAD_BEATS), 8'd0, 32'd0);
        @(posedge clk);
        #1;
        smp_start = 1'b0;
        smp_data = '0;
        for (int n = 0; n < LOAD_BEATS; n++) begin
          beat(1'b0, 1'b0, epoch_beats[n]);
        end
      end
      begin
        while (u_harness.u_wt_writer.state != 0) begin
          @(negedge clk);
        end
        check32("load header in the first cycle without an owner", 32'(u_harness.load_start), 32'd1);
      end
    join
    wait_page(1'b0);
    early_grant = wb_grant;
    while (!wb_grant) begin
      @(negedge clk);
    end
    check32("grant before the load swapped", 32'(early_grant), 32'd0);
    check32("lanes at the grant after a released page", 32'(wt_page_act), 32'h0);
    expect_export();
    finish_epoch();
    check32("page after the load and the waiting epoch", 32'(wt_page), 32'd1);
    check_page("load that met a waiting epoch", 1'b0, epoch_words);
    wait_status_idle();

    // An export raised into a full status queue waits for a place, and the epoch
    // swaps only after its words went out. Six accumulator reads fill the queue.
    header(OP_REG_WR, 8'd0, REG_ERRORS, 32'hFFFF_FFFF);
    idle(4);
    for (int i = 0; i < 6; i++) begin
      expect_acc(7'(i), {32'h0ACC_0000 + 32'(i), 32'h0000_0ACC});
    end
    expect_export();
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      acc_rd_resp_valid = 1'b1;
      acc_rd_resp_addr = 7'(i);
      acc_rd_resp_data = {32'h0ACC_0000 + 32'(i), 32'h0000_0ACC};
      wb_req = (i == 5);
    end
    @(negedge clk);
    acc_rd_resp_valid = 1'b0;
    check32("status places at the export", 32'(u_harness.u_status.count), 32'd4);
    finish_epoch();
    check32("page after the export that waited", 32'(wt_page), 32'd0);
    wait_status_idle();
    expect_reg(REG_ERRORS, 32'd0);
    header(OP_REG_RD, 8'd0, REG_ERRORS, 32'd0);
    wait_status_idle();

    // a core reset returns the page register to 0
    reset_block();
    idle(20);
    check32("page after a core reset", 32'(wt_page), 32'd0);
    expect_reg(REG_STATUS, 32'd0);
    header(OP_REG_RD, 8'd0, REG_STATUS, 32'd0);
    wait_status_idle();

    finish();
  end

endmodule
