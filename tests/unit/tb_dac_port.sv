// DAC FIFO and port: whole frames in, cut frames padded with zeros after write resets, at random clock ratios
`timescale 1ps/1ps

module tb_dac_port;

  import txeq_pkg::*;

  // A word holds its frame number from 1 up in bits 15:4 and its position in bits 3:0, so it is never 0.
  localparam int WIDTH = 16;
  localparam int DEPTH_LOG2 = 4;

  logic                wclk = 1'b0;
  logic                rclk = 1'b0;
  logic                wrst_n = 1'b0;
  logic                rrst_n = 1'b0;
  logic                winc = 1'b0;
  logic [WIDTH-1:0]    wdata = '0;
  logic                wready;
  logic [DEPTH_LOG2:0] wfree;
  logic                rinc;
  logic [WIDTH-1:0]    rdata;
  logic                rvalid;
  logic                rready;
  logic [15:0]         dac_data;
  logic                dac_valid;

  txeq_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (.*);

  txeq_dac_port u_port (
    .clk        (rclk),
    .rst_n      (rrst_n),
    .fifo_ready (rready),
    .fifo_valid (rvalid),
    .fifo_data  (rdata),
    .fifo_take  (rinc),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid)
  );

  // clocks
  int whalf = 455;
  int rhalf = 451;

  initial begin
    #137;
    forever #(whalf) wclk = ~wclk;
  end

  initial begin
    #311;
    forever #(rhalf) rclk = ~rclk;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  // writer, whole frames only when there is room, as the output stage does
  int  gap_pct = 30;
  int  next_frame = 1;
  int  write_position = -1;
  int  write_resets = 0;

  always @(posedge wclk) begin
    if (!wrst_n || (write_position >= 0 && !wready)) begin
      if (write_position >= 0) next_frame++;
      write_position = -1;
    end else if (write_position < 0 && wready && wfree >= KEEP_WORDS && ($urandom % 100) >= gap_pct) begin
      write_position = 0;
    end
    winc <= write_position >= 0;
    wdata <= {12'(next_frame), 4'(write_position)};
    if (write_position >= 0) begin
      write_position++;
      if (write_position == KEEP_WORDS) begin
        write_position = -1;
        next_frame++;
      end
    end
  end

  // DAC monitor
  // Words come in groups of KEEP_WORDS: a frame from its first word on, then zeros to the end of the
  // group if a write reset cut it. A read reset ends the group at once.
  int  group_count = 0;
  int  group_frame = 0;
  bit  group_padding = 1'b0;
  int  group_resets = 0;
  int  reset_history [16];
  bit  watching = 1'b0;
  int  last_frame = 0;
  bit  reset_seen = 1'b0;
  int  frames_whole = 0;
  int  frames_padded = 0;
  int  words_held = 0;
  int  frames_cut_by_read_reset = 0;

  // A write reset can take a few read edges to clear the FIFO, so a frame that starts just after it
  // may still be cut. Padding is allowed for write resets up to 16 read edges before the frame.
  always @(posedge rclk) begin
    for (int i = 15; i > 0; i--) reset_history[i] = reset_history[i-1];
    reset_history[0] = write_resets;
    if (reset_seen) watching = 1'b1;
    if (!watching) begin
      group_count = 0;
    end else if (reset_seen) begin
      if (dac_valid) fail("dac_valid high after a read reset took effect");
      if (group_count != 0) frames_cut_by_read_reset++;
      group_count = 0;
      group_padding = 1'b0;
    end else if (dac_valid) begin
      int frame;
      int position;
      frame = int'(dac_data[15:4]);
      position = int'(dac_data[3:0]);
      if (group_count == 0) begin
        if (dac_data === '0) fail("zero word outside a cut frame");
        else if (position != 0) fail($sformatf("frame %0d starts at word %0d", frame, position));
        else if (frame <= last_frame) fail($sformatf("frame %0d after frame %0d", frame, last_frame));
        group_frame = frame;
        group_resets = reset_history[15];
        last_frame = frame;
      end else if (group_padding) begin
        if (dac_data !== '0) fail($sformatf("word %h inside the padding", dac_data));
      end else if (dac_data === '0) begin
        if (write_resets == group_resets) fail($sformatf("frame %0d padded with no write reset", group_frame));
        group_padding = 1'b1;
        frames_padded++;
      end else if (frame != group_frame || position != group_count) begin
        fail($sformatf("word %0d.%0d where %0d.%0d belongs", frame, position, group_frame, group_count));
      end
      group_count++;
      if (group_count == KEEP_WORDS) begin
        if (!group_padding) frames_whole++;
        group_count = 0;
        group_padding = 1'b0;
      end
    end else if (group_padding) begin
      fail("gap inside the padding");
    end
    if (rrst_n && rvalid && !rinc) words_held++;
    reset_seen = !rrst_n;
  end

  // resets, held for a few edges of their own clock
  task automatic reset_write(input int edges);
    @(negedge wclk);
    wrst_n = 1'b0;
    write_resets++;
    repeat (edges) @(negedge wclk);
    wrst_n = 1'b1;
  endtask

  task automatic reset_read(input int edges);
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (edges) @(negedge rclk);
    rrst_n = 1'b1;
  endtask

  initial begin
    fork
      reset_write(6);
      reset_read(6);
    join
    repeat (100) @(posedge wclk);

    for (int round = 0; round < 300; round++) begin
      whalf = 250 + $urandom % 500;
      rhalf = 250 + $urandom % 500;
      gap_pct = $urandom % 60;
      repeat (40 + $urandom % 80) @(posedge rclk);

      // Every eighth round cuts a frame within its first words with a write clock ten times faster,
      // so the FIFO offers the next frame before the padding is over.
      if (round % 8 == 7) begin
        whalf = 75;
        rhalf = 750;
        gap_pct = 98;
        repeat (40) @(posedge rclk);
        for (int wait_edges = 0; wait_edges < 400 && !(group_count == 0 && write_position >= 0); wait_edges++) begin
          @(posedge wclk);
        end
        repeat (2 + round / 8 % 4) @(posedge rclk);
        reset_write(4);
        continue;
      end

      // wait for a frame partly out at the DAC, then reset one side or both
      for (int wait_edges = 0; wait_edges < 200 && group_count != 1 + round % (KEEP_WORDS - 1); wait_edges++) begin
        @(posedge rclk);
      end
      case (round % 4)
        0, 1: reset_write(4 + $urandom % 5);
        2: reset_read(4 + $urandom % 5);
        3: begin
          fork
            reset_write(4 + $urandom % 5);
            reset_read(4 + $urandom % 5);
          join
        end
      endcase
    end
    gap_pct = 100;
    repeat (300) @(posedge rclk);

    if (group_count != 0) fail($sformatf("last group stops after %0d words", group_count));
    if (last_frame != next_frame - 1) fail($sformatf("last frame out %0d, last written %0d", last_frame, next_frame - 1));
    if (frames_whole < 1000) fail($sformatf("only %0d whole frames", frames_whole));
    if (frames_padded < 100) fail($sformatf("only %0d frames padded", frames_padded));
    if (words_held == 0) fail("no padding held off a word that the FIFO offered");
    if (frames_cut_by_read_reset == 0) fail("no frame cut by a read reset");
    $display("tb_dac_port: %0d whole frames, %0d padded after write resets (FIFO words held off for %0d edges), %0d cut by read resets",
             frames_whole, frames_padded, words_held, frames_cut_by_read_reset);
    if (errors == 0) begin
      $display("PASS tb_dac_port");
      $finish;
    end else begin
      $display("FAIL tb_dac_port: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #50ms;
    $display("FAIL tb_dac_port: timeout");
    $fatal(1);
  end

endmodule
