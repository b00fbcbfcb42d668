// Packet decoder with the register file: every opcode, malformed packets, register access, W1C, read-only writes and counter wrap
`timescale 1ns/1ps

module tb_pkt_dec;

  string test_name = "tb_pkt_dec";

  `include "tb_top_ctl_bench.svh"

  localparam logic [31:0] ID_VALUE = {16'h5458, 8'(FFT_POINTS), 8'h02};
  localparam logic [31:0] RO_WRITE = 32'h0000_0200;

  // accumulator reads answered three cycles later with a value made from the entry
  logic [2:0] acc_pipe_valid = '0;
  logic [ACC_ADDR_W-1:0] acc_pipe_addr [3];

  function automatic logic [63:0] acc_value(input logic [6:0] entry);
    return {25'h1A5A5A5, entry, 25'h0C3C3C3, entry};
  endfunction

  always @(posedge clk) begin
    acc_pipe_valid <= {acc_pipe_valid[1:0], acc_rd_valid};
    acc_pipe_addr[0] <= acc_rd_addr;
    acc_pipe_addr[1] <= acc_pipe_addr[0];
    acc_pipe_addr[2] <= acc_pipe_addr[1];
    acc_rd_resp_valid <= acc_pipe_valid[2];
    acc_rd_resp_addr <= acc_pipe_addr[2];
    acc_rd_resp_data <= acc_value(acc_pipe_addr[2]);
  end

  // lanes follow the page four cycles later
  logic [3:0] page_delay = '0;

  always @(posedge clk) begin
    page_delay <= {page_delay[2:0], wt_page};
    wt_page_act <= {LANES{page_delay[3]}};
  end

  // accumulator writes and arms seen by the adaptation
  logic [70:0] acc_writes [$];
  int arms = 0;

  always @(posedge clk) begin
    if (acc_wr_valid) begin
      acc_writes.push_back({acc_wr_addr, acc_wr_data});
    end
    if (acc_rd_valid && epoch_active) begin
      fail("accumulator read during an epoch");
    end
    if (cmd_arm) begin
      arms++;
    end
  end

  task automatic expect_acc_write(input logic [6:0] entry, input logic [63:0] data);
    if (acc_writes.size() == 0) begin
      fail($sformatf("no accumulator write to entry %0d", entry));
    end else begin
      logic [70:0] got;
      got = acc_writes.pop_front();
      if (got !== {entry, data}) begin
        fail($sformatf("accumulator write %0d:%016h, want %0d:%016h", got[70:64], got[63:0], entry, data));
      end
    end
  endtask

  task automatic read_reg(input logic [7:0] address, input logic [31:0] value);
    expect_reg(address, value);
    header(OP_REG_RD, 8'd0, address, 32'd0);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] value);
    header(OP_REG_WR, 8'd0, address, value);
  endtask

  function automatic logic [31:0] status_value();
    return {21'd0, lb_ready, 1'b0, wt_page_act, wt_page, epoch_phase, epoch_active};
  endfunction

  // readiness: beat k carries k, counted from the first edge that sees the raw reset high
  task automatic check_readiness();
    int edge_number;
    int first_seen;
    first_seen = -1;
    @(negedge clk);
    raw_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    raw_rst_n = 1'b1;
    edge_number = 1;
    fork
      begin
        for (int k = 1; k <= 12; k++) begin
          smp_start = 1'b1;
          smp_valid = 1'b1;
          smp_data = {4{16'(k)}};
          @(negedge clk);
        end
        smp_start = 1'b0;
        smp_valid = 1'b0;
      end
      begin
        repeat (12) begin
          @(posedge clk);
          if (first_seen < 0 && frm_valid[0]) begin
            first_seen = int'(frm_data[0]);
            for (int lane = 1; lane < LANES; lane++) begin
              if (!frm_valid[lane] || frm_data[lane] != frm_data[0]) begin
                fail($sformatf("lane %0d copy differs", lane));
              end
            end
            if (!u_harness.beat_valid || u_harness.beat_data[15:0] != frm_data[0]) begin
              fail("decoder copy differs from the lane copy");
            end
          end
        end
      end
    join
    if (first_seen != 5) begin
      fail($sformatf("first beat taken is beat %0d, want beat 5", first_seen));
    end
    idle(4);
  endtask

  initial begin
    check_readiness();

    // reset values and the identity
    read_reg(REG_ID, ID_VALUE);
    read_reg(REG_CTRL, 32'd0);
    read_reg(REG_MU, 32'd8);
    read_reg(REG_TIMEOUT, 32'h8000);
    read_reg(REG_COMMAND, 32'd0);
    read_reg(REG_ERRORS, 32'd0);
    read_reg(REG_EPOCHS, 32'd0);
    read_reg(REG_FIFO_DROPS, 32'd0);
    idle(4);

    // writes back to back with reads, unused bits dropped
    write_reg(REG_CTRL, 32'hFFFF_FFF7);
    read_reg(REG_CTRL, 32'h7);
    write_reg(REG_MU, 32'hFFFF_FFED);
    read_reg(REG_MU, 32'h0D);
    write_reg(REG_TIMEOUT, 32'hAB12_3456);
    read_reg(REG_TIMEOUT, 32'h0012_3456);
    write_reg(REG_CTRL, 32'h9);
    write_reg(REG_CTRL, 32'h2);
    read_reg(REG_CTRL, 32'h2);
    write_reg(REG_ID, 32'h0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    read_reg(REG_ID, ID_VALUE);
    read_reg(REG_ERRORS, RO_WRITE);
    write_reg(REG_ERRORS, RO_WRITE);
    idle(2);
    check32("ctl_bypass", 32'(ctl_bypass), 32'd1);
    check32("ctl_gain", 32'(ctl_gain), 32'd0);
    check32("cfg_adapt", 32'(cfg_adapt), 32'd0);
    check32("cfg_mu", 32'(cfg_mu), 32'h0D);
    check32("cfg_timeout", 32'(cfg_timeout), 32'h12_3456);
    wait_status_idle();

    // status view
    epoch_active = 1'b1;
    epoch_phase = 3'd5;
    lb_ready = 1'b1;
    read_reg(REG_STATUS, status_value());
    idle(6);
    epoch_active = 1'b0;
    epoch_phase = 3'd0;
    wait_status_idle();

    // malformed headers
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == 0 || opcode > 5) begin
        expect_event(EV_PKT_ERR);
        header(4'(opcode), 8'd0, 8'd0, 32'd0);
      end
    end
    expect_event(EV_PKT_ERR);
    header(OP_REG_WR, 8'd1, REG_MU, 32'd3);
    idle(1);
    expect_event(EV_PKT_ERR);
    header(OP_REG_WR, 8'd0, 8'h09, 32'd3);
    expect_event(EV_PKT_ERR);
    header(OP_REG_RD, 8'd0, 8'hFF, 32'd0);
    expect_event(EV_PKT_ERR);
    header(OP_REG_RD, 8'd2, REG_ID, 32'd0);
    idle(2);
    expect_event(EV_PKT_ERR);
    header(OP_WT_LOAD, 8'(LOAD_BEATS - 1), 8'd0, 32'd0);
    idle(LOAD_BEATS);
    expect_event(EV_PKT_ERR);
    header(OP_WT_LOAD, 8'(LOAD_BEATS + 1), 8'd0, 32'd0);
    idle(LOAD_BEATS + 2);
    expect_event(EV_PKT_ERR);
    header(OP_ACC_WR, 8'd0, 8'd0, 32'd0);
    expect_event(EV_PKT_ERR);
    header(OP_ACC_WR, 8'd9, 8'd120, 32'd0);
    idle(9);
    expect_event(EV_PKT_ERR);
    header(OP_ACC_WR, 8'd1, 8'd128, 32'd0);
    idle(1);
    expect_event(EV_PKT_ERR);
    header(OP_ACC_WR, 8'd255, 8'd0, 32'd0);
    idle(4);
    expect_event(EV_PKT_ERR);
    header(OP_ACC_RD, 8'd0, 8'd128, 32'd0);
    expect_event(EV_PKT_ERR);
    header(OP_ACC_RD, 8'd1, 8'd3, 32'd0);
    idle(1);
    wait_status_idle();
    read_reg(REG_MU, 32'h0D);
    read_reg(REG_ERRORS, 32'h1);
    wait_status_idle();
    if (acc_writes.size() != 0) begin
      fail("a malformed packet wrote an accumulator");
    end

    // accumulator writes and reads
    header(OP_ACC_WR, 8'd3, 8'd5, 32'd0);
    beat(1'b0, 1'b0, 64'h1111_0000_2222_0005);
    beat(1'b0, 1'b0, 64'h1111_0000_2222_0006);
    beat(1'b0, 1'b0, 64'h1111_0000_2222_0007);
    header(OP_ACC_WR, 8'd8, 8'd120, 32'd0);
    for (int n = 0; n < 8; n++) begin
      beat(1'b0, 1'b0, {32'hCAFE_0000 + 32'(n), 32'hBEEF_0000 + 32'(n)});
    end
    header(OP_ACC_WR, 8'd128, 8'd0, 32'd0);
    for (int n = 0; n < 128; n++) begin
      beat(1'b0, 1'b0, 64'(n) * 64'h0001_0001_0001_0001);
    end
    expect_acc(7'd17, acc_value(7'd17));
    header(OP_ACC_RD, 8'd0, 8'd17, 32'd0);
    expect_acc(7'd127, acc_value(7'd127));
    header(OP_ACC_RD, 8'd0, 8'd127, 32'd0);
    idle(6);
    wait_status_idle();
    for (int n = 5; n < 8; n++) begin
      expect_acc_write(7'(n), {32'h1111_0000, 32'h2222_0000 + 32'(n)});
    end
    for (int n = 0; n < 8; n++) begin
      expect_acc_write(7'(120 + n), {32'hCAFE_0000 + 32'(n), 32'hBEEF_0000 + 32'(n)});
    end
    for (int n = 0; n < 128; n++) begin
      expect_acc_write(7'(n), 64'(n) * 64'h0001_0001_0001_0001);
    end

    // no accumulator access during an epoch
    epoch_active = 1'b1;
    expect_event(EV_PKT_ERR);
    header(OP_ACC_WR, 8'd1, 8'd0, 32'd0);
    beat(1'b0, 1'b0, 64'd1);
    expect_event(EV_PKT_ERR);
    header(OP_ACC_RD, 8'd0, 8'd0, 32'd0);
    idle(8);
    epoch_active = 1'b0;
    wait_status_idle();
    if (acc_writes.size() != 0) begin
      fail("an accumulator write went through during an epoch");
    end

    // cut packets: by a frame start, a frame beat, and a header that is then decoded
    header(OP_ACC_WR, 8'd4, 8'd40, 32'd0);
    beat(1'b0, 1'b0, 64'd40);
    beat(1'b0, 1'b0, 64'd41);
    expect_event(EV_PKT_ERR);
    frame(16);
    header(OP_ACC_WR, 8'd2, 8'd50, 32'd0);
    beat(1'b0, 1'b0, 64'd50);
    expect_event(EV_PKT_ERR);
    beat(1'b0, 1'b1, 64'd0);
    idle(2);
    header(OP_ACC_WR, 8'd2, 8'd60, 32'd0);
    expect_event(EV_PKT_ERR);
    read_reg(REG_MU, 32'h0D);
    idle(4);
    header(OP_ACC_WR, 8'd2, 8'd70, 32'd0);
    expect_event(EV_PKT_ERR);
    expect_event(EV_PKT_ERR);
    header(OP_REG_RD, 8'd0, 8'd9, 32'd0);
    idle(4);
    wait_status_idle();
    expect_acc_write(7'd40, 64'd40);
    expect_acc_write(7'd41, 64'd41);
    expect_acc_write(7'd50, 64'd50);
    if (acc_writes.size() != 0) begin
      fail("a cut packet went on writing");
    end

    // a cut weight load leaves the page free and unswapped
    header(OP_WT_LOAD, 8'(LOAD_BEATS), 8'd0, 32'd0);
    for (int n = 0; n < 10; n++) begin
      beat(1'b0, 1'b0, 64'(n));
    end
    expect_event(EV_PKT_ERR);
    frame(16);
    idle(10);
    read_reg(REG_STATUS, status_value());
    wait_status_idle();
    check32("wt_page after a cut load", 32'(wt_page), 32'd0);

    // commands: arm, swap, a second swap before the lanes follow
    write_reg(REG_COMMAND, 32'h1);
    idle(3);
    check32("arms", 32'(arms), 32'd1);
    write_reg(REG_COMMAND, 32'h2);
    expect_event(EV_SWAP_REJECT);
    write_reg(REG_COMMAND, 32'h2);
    idle(12);
    check32("wt_page after a swap", 32'(wt_page), 32'd1);
    read_reg(REG_STATUS, status_value());
    write_reg(REG_COMMAND, 32'h3);
    idle(12);
    check32("arms", 32'(arms), 32'd2);
    check32("wt_page after two swaps", 32'(wt_page), 32'd0);
    wait_status_idle();

    // sticky errors, write 1 to clear, counters
    @(negedge clk);
    lst_frm_err = 4'b0100;
    lst_fifo_drop = 4'b0010;
    @(negedge clk);
    lst_frm_err = '0;
    lst_fifo_drop = '0;
    foreach (adapt_codes[i]) begin
      @(negedge clk);
      adapt_ev_valid = 1'b1;
      adapt_ev_code = adapt_codes[i];
      expect_event(adapt_codes[i]);
    end
    @(negedge clk);
    adapt_ev_valid = 1'b0;
    wait_status_idle();
    read_reg(REG_ERRORS, 32'h0002_40FD);
    read_reg(REG_EPOCHS, 32'h0004_0002);
    write_reg(REG_ERRORS, 32'h0000_4005);
    read_reg(REG_ERRORS, 32'h0002_00F8);
    write_reg(REG_EPOCHS, 32'h0001_0003);
    read_reg(REG_EPOCHS, 32'h0004_0002);
    read_reg(REG_ERRORS, 32'h0002_02F8);
    wait_status_idle();

    // a clear in the cycle of a new error keeps the error
    write_reg(REG_ERRORS, 32'hFFFF_FFFF);
    while (!u_harness.reg_wr_valid) begin
      @(negedge clk);
    end
    adapt_ev_valid = 1'b1;
    adapt_ev_code = EV_TIMEOUT;
    @(negedge clk);
    adapt_ev_valid = 1'b0;
    expect_event(EV_TIMEOUT);
    idle(3);
    read_reg(REG_ERRORS, 32'h0000_0080);
    wait_status_idle();

    // Both epoch counters wrap. Writes no longer load them, so they are
    // forced to 0xFFFF for one cycle instead.
    @(negedge clk);
    force u_harness.u_regs.epochs_done = 16'hFFFF;
    force u_harness.u_regs.epochs_aborted = 16'hFFFF;
    @(negedge clk);
    release u_harness.u_regs.epochs_done;
    release u_harness.u_regs.epochs_aborted;
    read_reg(REG_EPOCHS, 32'hFFFF_FFFF);
    idle(6);
    foreach (wrap_codes[i]) begin
      @(negedge clk);
      adapt_ev_valid = 1'b1;
      adapt_ev_code = wrap_codes[i];
      expect_event(wrap_codes[i]);
    end
    @(negedge clk);
    adapt_ev_valid = 1'b0;
    wait_status_idle();
    read_reg(REG_EPOCHS, 32'h0000_0000);
    wait_status_idle();

    // Read-only writes: each address sets ERRORS bit 9, which a read right
    // behind the write sees, and the register keeps its value
    write_reg(REG_ERRORS, 32'hFFFF_FFFF);
    foreach (read_only[i]) begin
      write_reg(read_only[i], 32'hFFFF_FFFF);
      read_reg(REG_ERRORS, RO_WRITE);
      write_reg(REG_ERRORS, RO_WRITE);
      read_reg(REG_ERRORS, 32'd0);
    end
    read_reg(REG_ID, ID_VALUE);
    read_reg(REG_STATUS, status_value());
    read_reg(REG_EPOCHS, 32'h0000_0000);
    wait_status_idle();

    // a write of 0 to bit 9 keeps it
    write_reg(REG_EPOCHS, 32'h0000_0001);
    write_reg(REG_ERRORS, ~RO_WRITE);
    read_reg(REG_ERRORS, RO_WRITE);
    write_reg(REG_ERRORS, 32'hFFFF_FFFF);
    wait_status_idle();

    // Writes elsewhere set no bit. 0x0D, 0x0F and 0x10 do not exist and
    // share their low three bits with STATUS, EPOCHS and ID.
    write_reg(REG_CTRL, 32'h2);
    write_reg(REG_MU, 32'h0D);
    write_reg(REG_TIMEOUT, 32'h0012_3456);
    write_reg(REG_COMMAND, 32'hFFFF_FFFC);
    write_reg(REG_FIFO_DROPS, 32'hFFFF_FFFF);
    read_reg(REG_ERRORS, 32'd0);
    foreach (aliases[i]) begin
      expect_event(EV_PKT_ERR);
      write_reg(aliases[i], 32'hFFFF_FFFF);
    end
    read_reg(REG_ERRORS, 32'h1);
    write_reg(REG_STATUS, 32'd0);
    expect_event(EV_PKT_ERR);
    write_reg(8'h0F, 32'd0);
    read_reg(REG_ERRORS, RO_WRITE | 32'h1);
    write_reg(REG_ERRORS, 32'hFFFF_FFFF);
    expect_event(EV_PKT_ERR);
    header(OP_REG_WR, 8'd1, REG_ID, 32'd0);
    idle(1);
    read_reg(REG_ERRORS, 32'h1);
    write_reg(REG_ERRORS, 32'hFFFF_FFFF);
    wait_status_idle();
    check32("arms", 32'(arms), 32'd2);

    // headers back to back: the later of a read-only write and a clear of bit 9 decides
    write_reg(REG_ID, 32'd0);
    write_reg(REG_STATUS, 32'd0);
    write_reg(REG_EPOCHS, 32'd0);
    read_reg(REG_ERRORS, RO_WRITE);
    write_reg(REG_ID, 32'd0);
    write_reg(REG_ERRORS, RO_WRITE);
    read_reg(REG_ERRORS, 32'd0);
    write_reg(REG_ERRORS, RO_WRITE);
    write_reg(REG_STATUS, 32'd0);
    read_reg(REG_ERRORS, RO_WRITE);
    write_reg(REG_ERRORS, RO_WRITE);
    write_reg(REG_EPOCHS, 32'd0);
    read_reg(REG_ERRORS, RO_WRITE);
    wait_status_idle();

    // an epoch event in the cycle of a write to EPOCHS counts
    write_reg(REG_EPOCHS, 32'h0005_0007);
    while (!u_harness.reg_wr_valid) begin
      @(negedge clk);
    end
    adapt_ev_valid = 1'b1;
    adapt_ev_code = EV_EPOCH_DONE;
    @(negedge clk);
    adapt_ev_valid = 1'b0;
    expect_event(EV_EPOCH_DONE);
    write_reg(REG_EPOCHS, 32'h0005_0007);
    while (!u_harness.reg_wr_valid) begin
      @(negedge clk);
    end
    adapt_ev_valid = 1'b1;
    adapt_ev_code = EV_REF_ABORT;
    @(negedge clk);
    adapt_ev_valid = 1'b0;
    expect_event(EV_REF_ABORT);
    idle(3);
    read_reg(REG_EPOCHS, 32'h0001_0001);
    read_reg(REG_ERRORS, RO_WRITE | 32'h10);
    wait_status_idle();

    // a core reset clears bit 9
    reset_block();
    read_reg(REG_ERRORS, 32'd0);
    read_reg(REG_EPOCHS, 32'd0);
    read_reg(REG_ID, ID_VALUE);
    wait_status_idle();

    finish();
  end

  logic [7:0] read_only [3] = '{REG_ID, REG_STATUS, REG_EPOCHS};
  logic [7:0] aliases [3] = '{8'h0D, 8'h0F, 8'h10};

  logic [7:0] wrap_codes [2] = '{EV_EPOCH_DONE, EV_MON_RESET};
  logic [7:0] adapt_codes [7] = '{EV_EPOCH_DONE, EV_ARM_REJECT, EV_REF_ABORT, EV_LB_FRAME_ERR,
                                  EV_MON_RESET, EV_TIMEOUT, EV_EPOCH_DONE};

endmodule
