// Bin equalizer against the reference model's vectors, with a weight memory that answers a cycle late
`timescale 1ps/1ps

module tb_bin_eq;

  import txeq_pkg::*;

  localparam string CASES = "tests/cases/unit_lane/";
  localparam int MAX_FRAMES = 256;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_start = 1'b0;
  logic [STAGES-1:0]       in_word = '0;
  logic signed [BIN_W-1:0] in_re = '0;
  logic signed [BIN_W-1:0] in_im = '0;
  logic                    in_page = 1'b0;
  logic                    in_bypass = 1'b0;
  logic                    upstream_busy = 1'b0;
  logic                    page_request = 1'b0;
  logic                    page_active;
  logic [WT_ADDR_W-1:0]    wt_raddr;
  logic                    wt_ren;
  logic [WEIGHT_W-1:0]     wt_rdata;
  logic                    out_valid;
  logic                    out_start;
  logic signed [EQ_W-1:0]  out_re;
  logic signed [EQ_W-1:0]  out_im;

  txeq_bin_eq dut (.*);

  always #500 clk = ~clk;

  // vectors
  logic [WEIGHT_W-1:0]  weights [2*HALF];
  logic [7:0]           control [MAX_FRAMES+1];
  logic [2*BIN_W-1:0]   bin_words [MAX_FRAMES*HALF];
  logic [2*EQ_W-1:0]    expected [MAX_FRAMES*HALF];
  int                   frames;

  // weight memory: read data registered when ren is high, held otherwise
  always @(posedge clk) begin
    if (wt_ren) wt_rdata <= weights[wt_raddr];
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  // expected weight reads, {page, word}
  logic [WT_ADDR_W-1:0] reads [$];

  always @(posedge clk) begin
    if (rst_n && wt_ren) begin
      if (reads.size() == 0) begin
        fail($sformatf("unexpected weight read at %h", wt_raddr));
      end else begin
        logic [WT_ADDR_W-1:0] want;
        want = reads.pop_front();
        if (wt_raddr !== want) fail($sformatf("weight read at %h, expected %h", wt_raddr, want));
      end
    end
  end

  // output checker
  int out_index = 0;
  int frames_out = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      int frame;
      int position;
      frame = out_index / HALF;
      position = out_index % HALF;
      if (out_start !== (position == 0)) fail($sformatf("out_start %b at position %0d", out_start, position));
      if ({out_re, out_im} !== expected[out_index]) begin
        fail($sformatf("frame %0d position %0d word %0d: Y = (%0d, %0d), expected (%0d, %0d)",
                       frame, position, bin_at(position), out_re, out_im,
                       $signed(expected[out_index][2*EQ_W-1:EQ_W]), $signed(expected[out_index][EQ_W-1:0])));
      end
      // the frame's last weight has been taken by now, so its page must show
      if (position == HALF - 1) begin
        if (page_active !== control[frame+1][0]) fail($sformatf("page_active %b after frame %0d", page_active, frame));
        frames_out++;
      end
      out_index++;
    end
  end

  task automatic send_frame(input int frame);
    logic bypass;
    logic page;
    bypass = control[frame+1][1];
    page = control[frame+1][0];
    for (int position = 0; position < HALF; position++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_start = position == 0;
      in_word = STAGES'(bin_at(position));
      in_re = bin_words[frame*HALF+position][2*BIN_W-1:BIN_W];
      in_im = bin_words[frame*HALF+position][BIN_W-1:0];
      // tags are meaningful only beside the first word
      in_page = position == 0 ? page : 1'($urandom);
      in_bypass = position == 0 ? bypass : 1'($urandom);
      // requests that arrive while frames are on their way must not show
      if ($urandom % 8 == 0) page_request = !page_request;
      if (!bypass) reads.push_back({page, STAGES'(bin_at(position))});
    end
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

  int idle_checks = 0;

  initial begin
    int frame;
    $readmemh({CASES, "bin_eq_weights.hex"}, weights);
    $readmemh({CASES, "bin_eq_control.hex"}, control);
    $readmemh({CASES, "bin_eq_bins.hex"}, bin_words);
    $readmemh({CASES, "bin_eq_expected.hex"}, expected);
    frames = int'(control[0]);
    if (frames == 0 || frames > MAX_FRAMES) begin
      $display("FAIL tb_bin_eq: no vectors");
      $fatal(1);
    end

    idle(6);
    rst_n = 1'b1;
    idle(3);

    frame = 0;
    while (frame < frames) begin
      // A burst of frames, back to back or with short gaps. A frame on its way holds upstream_busy.
      int burst;
      burst = 1 + $urandom % 6;
      upstream_busy = 1'b1;
      idle(3);
      for (int i = 0; i < burst && frame < frames; i++) begin
        if ($urandom % 2) idle(1 + $urandom % 3);
        send_frame(frame);
        frame++;
      end
      // held until the burst is out, so the page check at each frame end is not raced by the request
      idle(8);
      upstream_busy = 1'b0;

      // Quiet: the active page follows the request.
      page_request = 1'($urandom);
      idle(12);
      if (page_active !== page_request) fail($sformatf("page_active %b with request %b and no frame", page_active, page_request));
      idle_checks++;
    end

    idle(12);
    if (out_index != frames * HALF) fail($sformatf("%0d words out, expected %0d", out_index, frames * HALF));
    if (reads.size() != 0) fail($sformatf("%0d weight reads missing", reads.size()));

    $display("tb_bin_eq: %0d frames, %0d words compared, %0d quiet page checks", frames_out, out_index, idle_checks);
    if (errors == 0) begin
      $display("PASS tb_bin_eq");
      $finish;
    end else begin
      $display("FAIL tb_bin_eq: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
