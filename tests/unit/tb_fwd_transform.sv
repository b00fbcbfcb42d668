// Unit testbench of txeq_fwd_transform on the cases in tests/cases/unit_transforms
`timescale 1ns / 1ps
module tb_fwd_transform;
  import txeq_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_start = 1'b0;
  logic [15:0]             in_data = '0;
  logic                    out_valid;
  logic                    out_start;
  logic [STAGES-1:0]       out_word;
  logic signed [BIN_W-1:0] out_re;
  logic signed [BIN_W-1:0] out_im;

  txeq_fwd_transform u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_word  (out_word),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #0.4545 clk = !clk;

  string cases;
  int    expected_file;
  int    cycle = 0;
  int    position = 0;
  int    passed = 0;
  int    failed = 0;
  int    frames = 0;
  int    start_cycles[$];

  task automatic fail(input string message);
    failed++;
    if (failed <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // checker
  always @(posedge clk) begin
    int count;
    int want_word;
    int want_re;
    int want_im;
    int latency;

    cycle <= cycle + 1;

    if (rst_n && in_valid && in_start) begin
      start_cycles.push_back(cycle);
    end

    if (rst_n && position != 0 && out_valid !== 1'b1) begin
      fail($sformatf("frame broken at position %0d", position));
      position = 0;
    end

    if (rst_n && out_valid === 1'b1) begin
      if (out_start !== (position == 0)) begin
        fail($sformatf("out_start %b at position %0d", out_start, position));
      end
      if (out_start === 1'b1) begin
        frames++;
        if (start_cycles.size() == 0) begin
          fail("out_start without an input frame");
        end else begin
          latency = cycle - start_cycles.pop_front();
          if (latency != u_dut.LATENCY) begin
            fail($sformatf("latency %0d, expected %0d", latency, u_dut.LATENCY));
          end
        end
      end
      count = $fscanf(expected_file, "%d %d %d\n", want_word, want_re, want_im);
      if (count != 3) begin
        fail("output word beyond the expected ones");
      end else if (out_word !== STAGES'(want_word) || out_re !== BIN_W'(want_re) ||
                   out_im !== BIN_W'(want_im)) begin
        fail($sformatf("frame %0d position %0d: word %0d (%0d, %0d), expected word %0d (%0d, %0d)",
                       frames - 1, position, out_word, out_re, out_im, want_word, want_re, want_im));
      end else begin
        passed++;
      end
      position = (position + 1) % HALF;
    end
  end

  // stimulus
  initial begin
    int stimulus_file;
    int count;
    int valid;
    int start;
    int data;
    int want_word;
    int want_re;
    int want_im;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_transforms";
    end
    stimulus_file = $fopen({cases, "/fwd_stimulus.txt"}, "r");
    expected_file = $fopen({cases, "/fwd_expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $display("FAIL: tb_fwd_transform cannot open the cases in %s", cases);
      $fatal(1);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    while ($fscanf(stimulus_file, "%d %d %h\n", valid, start, data) == 3) begin
      in_valid <= valid[0];
      in_start <= start[0];
      in_data <= data[15:0];
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_start <= 1'b0;
    in_data <= 'x;

    repeat (u_dut.LATENCY + 2 * HALF) @(posedge clk);

    count = $fscanf(expected_file, "%d %d %d\n", want_word, want_re, want_im);
    if (count == 3) begin
      fail("expected words left over");
    end
    if (start_cycles.size() != 0) begin
      fail($sformatf("%0d input frames gave no output", start_cycles.size()));
    end
    if (passed == 0) begin
      fail("no output word checked");
    end

    $display("tb_fwd_transform: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("FAIL: tb_fwd_transform, %0d frames, latency %0d", frames, u_dut.LATENCY);
      $fatal(1);
    end
    $display("PASS: tb_fwd_transform, %0d frames, latency %0d", frames, u_dut.LATENCY);
    $finish;
  end

endmodule
