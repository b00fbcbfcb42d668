// Asynchronous FIFO: traffic at random clock ratios, resets on each side, stopped read and write clocks
`timescale 1ps/1ps

module tb_async_fifo;

  localparam int WIDTH = 32;
  localparam int DEPTH_LOG2 = 4;

  // Words carry a generation, which the writer starts anew at its first write after each clear, and a
  // position number within it.
  function automatic logic [WIDTH-1:0] word(input int generation, input int position);
    return {generation[9:0], position[21:0]};
  endfunction

  logic                wclk = 1'b0;
  logic                rclk = 1'b0;
  logic                wrst_n = 1'b0;
  logic                rrst_n = 1'b0;
  logic                winc = 1'b0;
  logic [WIDTH-1:0]    wdata = '0;
  logic                wready;
  logic [DEPTH_LOG2:0] wfree;
  logic                rinc = 1'b0;
  logic [WIDTH-1:0]    rdata;
  logic                rvalid;
  logic                rready;

  txeq_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // clocks
  int  whalf = 500;
  int  rhalf = 450;
  bit  wrun = 1'b1;
  bit  rrun = 1'b1;

  initial begin
    #137;
    forever begin
      #(whalf);
      if (wrun || wclk) wclk = ~wclk;
    end
  end

  initial begin
    #311;
    forever begin
      #(rhalf);
      if (rrun || rclk) rclk = ~rclk;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  // writer
  int  write_pct = 100;
  int  write_generation = 0;
  int  write_sequence = 0;
  bit  write_cleared = 1'b1;
  int  write_reset_request = 0;
  int  write_reset_count = 0;
  int  writes = 0;

  // read-side bookkeeping for stale words
  int  read_forbidden_generation = -1;
  int  write_stale_generation = -1;
  int  write_stale_edges = 0;
  int  stale_window = 2;

  bit  write_reset_seen = 1'b0;
  int  offer_generation = 1;
  int  offer_sequence = 0;

  always @(posedge wclk) begin
    if (!wrst_n && wready) fail("wready high in write reset");

    if (winc && wready && wfree != 0) begin
      write_generation = offer_generation;
      write_sequence = offer_sequence + 1;
      write_cleared = 1'b0;
      writes++;
    end
    if (!wready) write_cleared = 1'b1;

    // reset as the FIFO sees it
    if (!wrst_n && write_reset_seen) begin
      write_stale_generation = write_generation;
      write_stale_edges = stale_window;
    end
    write_reset_seen = wrst_n;

    if (write_reset_request > 0) begin
      wrst_n <= 1'b0;
      write_reset_count = write_reset_request;
      write_reset_request = 0;
    end else if (write_reset_count > 0) begin
      write_reset_count--;
      if (write_reset_count == 0) wrst_n <= 1'b1;
    end

    // Words are offered all through a reset and its handshake, so the first cycle with wready high
    // always carries one.
    offer_generation = write_cleared ? write_generation + 1 : write_generation;
    offer_sequence = write_cleared ? 0 : write_sequence;
    winc <= write_cleared || ($urandom % 100) < write_pct;
    wdata <= word(offer_generation, offer_sequence);
  end

  // reader
  int  read_pct = 100;
  int  read_reset_request = 0;
  int  read_reset_count = 0;
  int  last_generation = 0;
  int  last_sequence = -1;
  int  reads = 0;
  int  stale_reads = 0;
  bit  read_reset_seen = 1'b0;

  always @(posedge rclk) begin
    if (!rrst_n && rvalid) fail("rvalid high in read reset");

    if (rinc && rvalid) begin
      int generation;
      int position;
      generation = int'(rdata[31:22]);
      position = int'(rdata[21:0]);
      reads++;
      if (generation <= read_forbidden_generation) begin
        fail($sformatf("word %0d.%0d from before a read reset", generation, position));
      end
      if (generation <= write_stale_generation) begin
        stale_reads++;
        if (write_stale_edges == 0) begin
          fail($sformatf("word %0d.%0d from before a write reset", generation, position));
        end
      end
      if (generation == last_generation) begin
        if (position != last_sequence + 1) begin
          fail($sformatf("word %0d.%0d after %0d.%0d", generation, position, last_generation, last_sequence));
        end
      end else if (generation > last_generation) begin
        if (position != 0) begin
          fail($sformatf("generation %0d starts at word %0d", generation, position));
        end
      end else begin
        fail($sformatf("generation %0d after %0d", generation, last_generation));
      end
      last_generation = generation;
      last_sequence = position;
    end

    if (write_stale_edges > 0) write_stale_edges--;

    if (!rrst_n && read_reset_seen) begin
      read_forbidden_generation = write_generation;
    end
    read_reset_seen = rrst_n;

    if (read_reset_request > 0) begin
      rrst_n <= 1'b0;
      read_reset_count = read_reset_request;
      read_reset_request = 0;
    end else if (read_reset_count > 0) begin
      read_reset_count--;
      if (read_reset_count == 0) rrst_n <= 1'b1;
    end

    rinc <= ($urandom % 100) < read_pct;
  end

  // sequencer helpers
  task automatic wait_write(input int cycles);
    repeat (cycles) @(posedge wclk);
  endtask

  task automatic wait_read(input int cycles);
    repeat (cycles) @(posedge rclk);
  endtask

  task automatic random_clocks();
    whalf = 300 + $urandom % 450;
    rhalf = 300 + $urandom % 450;
  endtask

  task automatic reset_write(input int edges);
    @(posedge wclk);
    write_reset_request = edges;
    wait (write_reset_count > 0);
    wait (write_reset_count == 0);
  endtask

  task automatic reset_read(input int edges);
    @(posedge rclk);
    read_reset_request = edges;
    wait (read_reset_count > 0);
    wait (read_reset_count == 0);
  endtask

  // The generation written last must have reached the reader from its first word on.
  task automatic expect_caught_up(input string scenario);
    int save_write;
    save_write = write_pct;
    write_pct = 0;
    wait_write(5);
    wait_read(60);
    wait_write(60);
    if (last_generation != write_generation || last_sequence != write_sequence - 1) begin
      fail($sformatf("%s: read %0d.%0d, written up to %0d.%0d", scenario, last_generation,
                     last_sequence, write_generation, write_sequence - 1));
    end
    write_pct = save_write;
  endtask

  int checks = 0;

  initial begin
    int kind;
    // power-up reset on both sides
    write_reset_request = 6;
    read_reset_request = 6;
    wait_write(200);
    expect_caught_up("power-up");
    checks++;

    for (int round = 0; round < 120; round++) begin
      random_clocks();
      write_pct = 20 + $urandom % 81;
      read_pct = ($urandom % 2) ? 100 : 30 + $urandom % 71;
      wait_write(20 + $urandom % 60);
      kind = round % 6;
      case (kind)
        0: reset_write(4 + $urandom % 5);
        1: reset_read(4 + $urandom % 5);
        2: begin
          fork
            reset_write(4 + $urandom % 5);
            begin
              wait_write($urandom % 4);
              reset_read(4 + $urandom % 5);
            end
          join
        end
        3: begin
          // read clock stopped in mid-traffic, write reset, restart
          wait_read(1);
          rrun = 1'b0;
          wait_write(10 + $urandom % 20);
          reset_write(4 + $urandom % 5);
          wait_write(50 + $urandom % 100);
          rrun = 1'b1;
        end
        4: begin
          // The reader has drained and stops, then new words arrive before a write reset. None of
          // them may leave once the clock returns.
          write_pct = 0;
          wait_write(4);
          wait (last_generation == write_generation && last_sequence == write_sequence - 1);
          wait_read(4);
          rrun = 1'b0;
          write_pct = 100;
          wait_write(6 + $urandom % 10);
          stale_window = 0;
          reset_write(4 + $urandom % 5);
          wait_write(50 + $urandom % 100);
          rrun = 1'b1;
          wait_read(10);
          stale_window = 2;
        end
        5: begin
          // write clock stopped, read reset, restart
          wait_write(1);
          wrun = 1'b0;
          wait_read(5 + $urandom % 10);
          reset_read(4 + $urandom % 5);
          wait_read(50 + $urandom % 100);
          wrun = 1'b1;
        end
      endcase
      wait_write(100 + $urandom % 100);
      expect_caught_up($sformatf("round %0d kind %0d", round, kind));
      checks++;
    end

    if (writes < 5000 || reads < 5000) fail($sformatf("too little traffic: %0d writes, %0d reads", writes, reads));

    $display("tb_async_fifo: %0d scenarios, %0d writes, %0d reads, %0d stale words inside the window",
             checks, writes, reads, stale_reads);
    if (errors == 0) begin
      $display("PASS tb_async_fifo");
      $finish;
    end else begin
      $display("FAIL tb_async_fifo: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #50ms;
    $display("FAIL tb_async_fifo: timeout");
    $fatal(1);
  end

endmodule
