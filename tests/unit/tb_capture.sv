// Capture of reference and loopback frames: the arm point, a good epoch, reference aborts, short and long
// bursts, timeout, monitor reset and bursts that meet a FIFO clear. Stimulus changes on falling edges.
`timescale 1ps/1ps

module tb_capture;
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;

  localparam int FRAMES = CAPTURE_FRAMES;

  logic core_clk = 1'b0;
  logic mon_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mon_rst_n = 1'b0;

  always #500 core_clk = !core_clk;
  always #909 mon_clk = !mon_clk;

  logic [63:0] smp_data = '0;
  logic        smp_start = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] lb_data = '0;
  logic        lb_valid = 1'b0;
  logic        start = 1'b0;
  logic [23:0] timeout = 24'd60000;
  logic        done;
  logic        cancel;
  logic [7:0]  cancel_code;

  // loopback path
  logic        fifo_write;
  logic [33:0] fifo_write_data;
  logic        fifo_write_ready;
  logic [4:0]  fifo_free;
  logic        fifo_read;
  logic [33:0] fifo_read_data;
  logic        fifo_valid;
  logic        fifo_ready;

  txeq_lb_framer u_lb_framer (
    .clk        (mon_clk),
    .rst_n      (mon_rst_n),
    .lb_data    (lb_data),
    .lb_valid   (lb_valid),
    .fifo_ready (fifo_write_ready),
    .fifo_free  (fifo_free),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_write_data)
  );

  txeq_async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) u_loop_fifo (
    .wclk   (mon_clk),
    .wrst_n (mon_rst_n),
    .winc   (fifo_write),
    .wdata  (fifo_write_data),
    .wready (fifo_write_ready),
    .wfree  (fifo_free),
    .rclk   (core_clk),
    .rrst_n (core_rst_n),
    .rinc   (fifo_read),
    .rdata  (fifo_read_data),
    .rvalid (fifo_valid),
    .rready (fifo_ready)
  );

  logic                    ref_write;
  logic [FRAME_ADDR_W-1:0] ref_addr;
  logic [63:0]             ref_data;
  logic                    loop_write;
  logic [FRAME_ADDR_W-1:0] loop_addr;
  logic [63:0]             loop_data;

  txeq_capture dut (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (start),
    .timeout     (timeout),
    .done        (done),
    .cancel      (cancel),
    .cancel_code (cancel_code),
    .smp_data    (smp_data),
    .smp_start   (smp_start),
    .smp_valid   (smp_valid),
    .fifo_valid  (fifo_valid),
    .fifo_ready  (fifo_ready),
    .fifo_data   (fifo_read_data),
    .fifo_read   (fifo_read),
    .ref_write   (ref_write),
    .ref_addr    (ref_addr),
    .ref_data    (ref_data),
    .loop_write  (loop_write),
    .loop_addr   (loop_addr),
    .loop_data   (loop_data)
  );

  logic [63:0] ref_read_data;
  logic [63:0] loop_read_data;

  txeq_frame_ram u_ref_ram (
    .clk        (core_clk),
    .scan_en    (1'b0),
    .enable     (ref_write),
    .write      (ref_write),
    .addr       (ref_addr),
    .write_data (ref_data),
    .read_data  (ref_read_data)
  );

  txeq_frame_ram u_loop_ram (
    .clk        (core_clk),
    .scan_en    (1'b0),
    .enable     (loop_write),
    .write      (loop_write),
    .addr       (loop_addr),
    .write_data (loop_data),
    .read_data  (loop_read_data)
  );

  // outcome monitor
  int errors = 0;
  int done_count = 0;
  int cancel_count = 0;
  logic [7:0] last_code = '0;
  longint cycle = 0;
  longint start_cycle = 0;
  longint end_cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (start)
      start_cycle <= cycle;
    if (done) begin
      done_count <= done_count + 1;
      end_cycle <= cycle;
    end
    if (cancel) begin
      cancel_count <= cancel_count + 1;
      last_code <= cancel_code;
      end_cycle <= cycle;
    end
  end

  // kinds of the loopback words that leave the FIFO
  int kind_count [4] = '{default: 0};

  always @(posedge core_clk) begin
    if (fifo_read && fifo_valid)
      kind_count[fifo_read_data[33:32]] <= kind_count[fifo_read_data[33:32]] + 1;
  end

  // expected memory contents
  logic [63:0] ref_expected [FRAMES * HALF];
  logic [31:0] loop_expected [FRAMES * FFT_POINTS];

  // The start pulse follows the arm's header beat by a cycle, as from the packet decoder.
  logic arm_next = 1'b0;

  task automatic beat(input logic first, input logic valid, input logic [63:0] data);
    @(negedge core_clk);
    start <= arm_next;
    arm_next = 1'b0;
    smp_start <= first;
    smp_valid <= valid;
    smp_data <= data;
  endtask

  task automatic header();
    beat(1'b1, 1'b0, 64'h1000_0004_0000_0001);
    arm_next = 1'b1;
  endtask

  task automatic idle(input int beats);
    repeat (beats) beat(1'b0, 1'b0, '0);
  endtask

  // an accumulator write packet, whose payload beats look idle to the capture
  task automatic packet(input int length);
    beat(1'b1, 1'b0, 64'h4000_0000_0000_0000 | (64'(length) << 52));
    for (int n = 0; n < length; n++)
      beat(1'b0, 1'b0, {$urandom, $urandom});
  endtask

  // a frame that must not be captured, cut after the given number of beats
  task automatic other_frame(input int beats = HALF);
    for (int n = 0; n < beats; n++)
      beat(n == 0, 1'b1, '1);
  endtask

  // reference frames back to back, then an idle beat
  task automatic reference(input int frames, input int cut_frame);
    for (int frame = 0; frame < frames; frame++) begin
      for (int n = 0; n < HALF; n++) begin
        logic [63:0] data;
        data = {$urandom, $urandom};
        if (frame == cut_frame && n == HALF / 2)
          break;
        if (frame < FRAMES)
          ref_expected[frame * HALF + n] = data;
        beat(n == 0, 1'b1, data);
      end
    end
    idle(1);
  endtask

  // R0 four cycles after the header
  task automatic armed_reference(input int frames, input int cut_frame);
    header();
    idle(3);
    reference(frames, cut_frame);
  endtask

  task automatic burst(input int length, input int frame);
    for (int i = 0; i < length; i++) begin
      logic [31:0] word;
      word = $urandom;
      if (frame >= 0 && frame < FRAMES && i < FFT_POINTS)
        loop_expected[frame * FFT_POINTS + i] = word;
      @(negedge mon_clk);
      lb_valid <= 1'b1;
      lb_data <= word;
    end
    @(negedge mon_clk);
    lb_valid <= 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge mon_clk);
  endtask

  task automatic loopback(input int bursts, input int bad_burst, input int bad_length);
    for (int b = 0; b < bursts; b++)
      burst(b == bad_burst ? bad_length : FFT_POINTS, b);
  endtask

  task automatic wait_end(input int limit);
    int waited;
    waited = 0;
    while (done_count + cancel_count == 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic expect_outcome(input string name, input logic good, input logic [7:0] code);
    if (good && (done_count != 1 || cancel_count != 0)) begin
      $display("ERROR: %s: %0d done, %0d cancelled (code %h), expected done", name, done_count, cancel_count,
               last_code);
      errors++;
    end
    if (!good && (cancel_count != 1 || done_count != 0 || last_code != code)) begin
      $display("ERROR: %s: %0d done, %0d cancelled with %h, expected cancel %h", name, done_count, cancel_count,
               last_code, code);
      errors++;
    end
    done_count = 0;
    cancel_count = 0;
  endtask

  task automatic check_memories(input string name);
    for (int entry = 0; entry < FRAMES * HALF; entry++) begin
      if (u_ref_ram.u_macro.memory[entry] !== ref_expected[entry]) begin
        if (errors < 20)
          $display("ERROR: %s: reference entry %0d is %h, expected %h", name, entry,
                   u_ref_ram.u_macro.memory[entry], ref_expected[entry]);
        errors++;
      end
      if (u_loop_ram.u_macro.memory[entry] !== {loop_expected[2 * entry + 1], loop_expected[2 * entry]}) begin
        if (errors < 20)
          $display("ERROR: %s: loopback entry %0d is %h, expected %h", name, entry,
                   u_loop_ram.u_macro.memory[entry], {loop_expected[2 * entry + 1], loop_expected[2 * entry]});
        errors++;
      end
    end
  endtask

  int clear_bursts = 0;
  int ready_bursts = 0;

  // A burst whose first word reaches the input n cycles after a monitor reset. It must come out whole if
  // the FIFO was ready as that word arrived, and as one broken marker if it was still clearing.
  task automatic burst_after_clear(input int delay);
    logic clearing;
    @(negedge mon_clk);
    mon_rst_n <= 1'b0;
    repeat (4) @(negedge mon_clk);
    mon_rst_n <= 1'b1;
    repeat (delay) @(negedge mon_clk);
    kind_count = '{default: 0};
    lb_valid <= 1'b1;
    lb_data <= $urandom;
    #1 clearing = !fifo_write_ready;
    for (int i = 1; i < FFT_POINTS; i++) begin
      @(negedge mon_clk);
      lb_data <= $urandom;
    end
    @(negedge mon_clk);
    lb_valid <= 1'b0;
    repeat (60) @(posedge core_clk);
    if (clearing && (kind_count[LB_BROKEN] != 1 || kind_count[LB_FIRST] + kind_count[LB_MIDDLE]
                     + kind_count[LB_LAST] != 0)) begin
      $display("ERROR: burst %0d cycles after a monitor reset, into a clearing FIFO: %p", delay, kind_count);
      errors++;
    end
    if (!clearing && (kind_count[LB_BROKEN] != 0 || kind_count[LB_FIRST] != 1 || kind_count[LB_LAST] != 1
                      || kind_count[LB_MIDDLE] != FFT_POINTS - 2)) begin
      $display("ERROR: burst %0d cycles after a monitor reset, into a ready FIFO: %p", delay, kind_count);
      errors++;
    end
    clear_bursts += clearing;
    ready_bursts += !clearing;
  endtask

  task automatic good_capture(input string name);
    fork
      armed_reference(FRAMES, -1);
      begin
        repeat (40) @(posedge core_clk);
        loopback(FRAMES, -1, 0);
      end
    join
    wait_end(5000);
    expect_outcome(name, 1'b1, '0);
    check_memories(name);
  endtask

  initial begin
    repeat (6) @(posedge mon_clk);
    core_rst_n <= 1'b1;
    mon_rst_n <= 1'b1;
    repeat (40) @(posedge core_clk);

    // a good capture after a short burst, R0 four cycles after the header
    burst(FFT_POINTS / 2, -1);
    repeat (40) @(posedge core_clk);
    good_capture("good");

    // a frame three cycles after the header is not taken, R0 follows it
    fork
      begin
        header();
        idle(2);
        other_frame();
        reference(FRAMES, -1);
      end
      begin
        repeat (20) @(posedge core_clk);
        loopback(FRAMES, -1, 0);
      end
    join
    wait_end(5000);
    expect_outcome("frame at three cycles", 1'b1, '0);
    check_memories("frame at three cycles");

    // a frame three cycles after the header, cut by R0
    fork
      begin
        header();
        idle(2);
        other_frame(HALF / 2);
        reference(FRAMES, -1);
      end
      begin
        repeat (20) @(posedge core_clk);
        loopback(FRAMES, -1, 0);
      end
    join
    wait_end(5000);
    expect_outcome("frame at three cycles cut by R0", 1'b1, '0);
    check_memories("frame at three cycles cut by R0");

    // a frame right after the header is not taken either
    fork
      begin
        header();
        other_frame();
        reference(FRAMES, -1);
      end
      begin
        repeat (20) @(posedge core_clk);
        loopback(FRAMES, -1, 0);
      end
    join
    wait_end(5000);
    expect_outcome("frame at one cycle", 1'b1, '0);
    check_memories("frame at one cycle");

    // idle beats, a packet and a frame cut short by R0, all before R0
    fork
      begin
        header();
        idle(7);
        reference(FRAMES, -1);
      end
      begin
        repeat (20) @(posedge core_clk);
        loopback(FRAMES, -1, 0);
      end
    join
    wait_end(5000);
    expect_outcome("idle beats before R0", 1'b1, '0);
    check_memories("idle beats before R0");
    fork
      begin
        header();
        idle(2);
        packet(3);
        idle(1);
        reference(FRAMES, -1);
      end
      begin
        repeat (20) @(posedge core_clk);
        loopback(FRAMES, -1, 0);
      end
    join
    wait_end(5000);
    expect_outcome("packet before R0", 1'b1, '0);
    check_memories("packet before R0");
    fork
      begin
        header();
        idle(1);
        other_frame(HALF / 2);
        reference(FRAMES, -1);
      end
      begin
        repeat (20) @(posedge core_clk);
        loopback(FRAMES, -1, 0);
      end
    join
    wait_end(5000);
    expect_outcome("cut frame before R0", 1'b1, '0);
    check_memories("cut frame before R0");

    // An idle beat inside R0 after idle beats before it. The abort must come from the beat inside R0,
    // two cycles after it reaches the capture.
    header();
    idle(6);
    reference(1, 0);
    wait_end(200);
    expect_outcome("idle beat inside R0", 1'b0, EV_REF_ABORT);
    if (end_cycle - start_cycle != 6 + HALF / 2 + 2) begin
      $display("ERROR: idle beat inside R0 aborted %0d cycles after the arm, expected %0d",
               end_cycle - start_cycle, 6 + HALF / 2 + 2);
      errors++;
    end
    good_capture("after idle beat inside R0");

    // an idle beat between reference frames
    armed_reference(5, -1);
    wait_end(200);
    expect_outcome("idle beat", 1'b0, EV_REF_ABORT);
    good_capture("after idle beat");

    // a frame cut short by the next start
    armed_reference(FRAMES, 3);
    wait_end(200);
    expect_outcome("cut frame", 1'b0, EV_REF_ABORT);
    good_capture("after cut frame");

    // short and long bursts
    fork
      armed_reference(FRAMES, -1);
      loopback(FRAMES, 4, FFT_POINTS - 1);
    join
    wait_end(2000);
    expect_outcome("short burst", 1'b0, EV_LB_FRAME_ERR);
    good_capture("after short burst");
    fork
      armed_reference(FRAMES, -1);
      loopback(FRAMES, 7, FFT_POINTS + 1);
    join
    wait_end(2000);
    expect_outcome("long burst", 1'b0, EV_LB_FRAME_ERR);
    good_capture("after long burst");
    fork
      armed_reference(FRAMES, -1);
      loopback(FRAMES, 15, FFT_POINTS + 1);
    join
    wait_end(2000);
    expect_outcome("long last burst", 1'b0, EV_LB_FRAME_ERR);
    good_capture("after long last burst");

    // Timeout: the 16th burst had to end within TIMEOUT cycles of the arm, and the event is registered.
    timeout <= 24'd1500;
    fork
      armed_reference(FRAMES, -1);
      loopback(5, -1, 0);
    join
    wait_end(5000);
    expect_outcome("timeout", 1'b0, EV_TIMEOUT);
    if (end_cycle - start_cycle != 1500 + 2) begin
      $display("ERROR: timeout after %0d cycles, expected %0d", end_cycle - start_cycle, 1500 + 2);
      errors++;
    end
    timeout <= 24'd60000;
    good_capture("after timeout");

    // monitor reset in the middle of a burst
    fork
      armed_reference(FRAMES, -1);
      begin
        loopback(3, -1, 0);
        repeat (10) @(negedge mon_clk);
        lb_valid <= 1'b1;
        repeat (12) @(negedge mon_clk);
        mon_rst_n <= 1'b0;
        repeat (4) @(negedge mon_clk);
        lb_valid <= 1'b0;
        mon_rst_n <= 1'b1;
        repeat (4) @(negedge mon_clk);
      end
    join
    wait_end(2000);
    expect_outcome("monitor reset", 1'b0, EV_MON_RESET);
    repeat (20) @(posedge core_clk);
    good_capture("after monitor reset");

    // bursts starting on either side of the end of a FIFO clear
    for (int delay = 0; delay < 14; delay++)
      burst_after_clear(delay);
    if (clear_bursts == 0 || ready_bursts == 0) begin
      $display("ERROR: %0d bursts into a clearing FIFO and %0d into a ready one", clear_bursts, ready_bursts);
      errors++;
    end
    repeat (20) @(posedge core_clk);
    good_capture("after bursts around a clear");

    if (errors != 0)
      $fatal(1, "FAIL tb_capture: %0d errors", errors);
    $display("PASS tb_capture: good capture, frames at one and three cycles skipped, idle beats, packet and",
             " cut frame before R0 passed over, idle beat inside R0, idle beat, cut frame, short, long and long",
             " last burst, timeout, monitor reset, %0d bursts into a clearing FIFO and %0d into a ready one",
             clear_bursts, ready_bursts);
    $finish;
  end

endmodule
