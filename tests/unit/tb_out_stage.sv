// Output stage: overlap discard, gain and saturation, and whole-frame admission into a modelled FIFO
`timescale 1ps/1ps

module tb_out_stage;

  import txeq_pkg::*;

  localparam int DEPTH = 16;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_start = 1'b0;
  logic signed [INV_W-1:0] in_re = '0;
  logic signed [INV_W-1:0] in_im = '0;
  logic [1:0]              in_gain = '0;
  logic                    fifo_ready = 1'b0;
  logic [4:0]              fifo_free = '0;
  logic                    fifo_write;
  logic [15:0]             fifo_data;
  logic                    fifo_drop;

  txeq_out_stage #(.FREE_W(5)) dut (.*);

  always #500 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  function automatic logic [7:0] sample(input int value, input int gain);
    longint scaled;
    scaled = longint'(value) * (1 << gain);
    if (scaled > 127) scaled = 127;
    if (scaled < -128) scaled = -128;
    return 8'(scaled);
  endfunction

  // FIFO model: random drain, and clears that empty it and hold ready low
  int occupancy = 0;
  int clear_left = 0;
  int drain_pct = 70;
  int overflows = 0;

  always @(posedge clk) begin
    if (fifo_write && fifo_ready) occupancy++;
    if (occupancy > DEPTH) begin
      overflows++;
      fail("FIFO overflow");
    end
    if (occupancy > 0 && ($urandom % 100) < drain_pct) occupancy--;
    if (clear_left > 0) begin
      clear_left--;
      occupancy = 0;
    end else if ($urandom % 400 == 0) begin
      clear_left = 8 + $urandom % 20;
      occupancy = 0;
    end
    fifo_ready <= clear_left == 0;
    fifo_free <= 5'(DEPTH - occupancy);
  end

  // expected writes and drops
  logic [15:0] writes [$];
  int          drops_expected = 0;
  int          drops_seen = 0;
  int          frames_whole = 0;
  int          frames_cut = 0;

  always @(posedge clk) begin
    if (rst_n && fifo_drop) drops_seen++;
    if (rst_n && fifo_write) begin
      if (writes.size() == 0) begin
        fail($sformatf("unexpected write of %h", fifo_data));
      end else begin
        logic [15:0] want;
        want = writes.pop_front();
        if (fifo_data !== want) fail($sformatf("wrote %h, expected %h", fifo_data, want));
      end
    end
  end

  function automatic int random_part();
    case ($urandom % 4)
      0: return $signed(17'($urandom));
      1: return int'($urandom % 512) - 256;
      2: return int'($urandom % 64) - 32;
      default: return ($urandom % 2) ? 127 : -128;
    endcase
  endfunction

  // Stimulus changes on the falling edge. The decision for a frame uses ready and free in the cycle of
  // its first kept word, and a word that follows is written only while ready stays high.
  task automatic send_frame();
    int  gain;
    bit  admitted;
    int  re;
    int  im;
    gain = $urandom % 4;
    admitted = 1'b0;
    for (int position = 0; position < HALF; position++) begin
      re = random_part();
      im = random_part();
      @(negedge clk);
      in_valid = 1'b1;
      in_start = position == 0;
      in_re = INV_W'(re);
      in_im = INV_W'(im);
      in_gain = position == 0 ? 2'(gain) : 2'($urandom);
      if (position == DROP_WORDS) begin
        admitted = fifo_ready && fifo_free >= KEEP_WORDS;
        if (!admitted) drops_expected++;
      end else if (position > DROP_WORDS && !fifo_ready) begin
        if (admitted) frames_cut++;
        admitted = 1'b0;
      end
      if (position >= DROP_WORDS && admitted) begin
        writes.push_back({sample(im, gain), sample(re, gain)});
      end
    end
    if (admitted) frames_whole++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_start = 1'b0;
      in_re = 'x;
      in_im = 'x;
    end
  endtask

  initial begin
    idle(6);
    rst_n = 1'b1;
    idle(3);

    for (int frame = 0; frame < 4000; frame++) begin
      if (frame % 500 == 0) drain_pct = 40 + $urandom % 61;
      if ($urandom % 2) idle(1 + $urandom % 4);
      send_frame();
    end
    idle(8);

    if (writes.size() != 0) fail($sformatf("%0d words never written", writes.size()));
    if (drops_seen != drops_expected) fail($sformatf("%0d drops, expected %0d", drops_seen, drops_expected));
    if (frames_whole < 500 || drops_expected < 100 || frames_cut < 5) begin
      fail($sformatf("weak run: %0d whole, %0d dropped, %0d cut", frames_whole, drops_expected, frames_cut));
    end

    $display("tb_out_stage: %0d frames written whole, %0d dropped, %0d cut by a clear",
             frames_whole, drops_expected, frames_cut);
    if (errors == 0) begin
      $display("PASS tb_out_stage");
      $finish;
    end else begin
      $display("FAIL tb_out_stage: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
