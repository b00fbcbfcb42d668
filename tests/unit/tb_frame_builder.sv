// Frame builder: good frames pass unchanged with first-beat tags, malformed ones are dropped and counted
`timescale 1ps/1ps

module tb_frame_builder;

  import txeq_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] frm_data = '0;
  logic        frm_start = 1'b0;
  logic        frm_valid = 1'b0;
  logic        page_in = 1'b0;
  logic        bypass_in = 1'b0;
  logic [1:0]  gain_in = '0;
  logic        out_valid;
  logic        out_start;
  logic [15:0] out_data;
  logic        out_page;
  logic        out_bypass;
  logic [1:0]  out_gain;
  logic        page_sample;
  logic        busy;
  logic        frame_error;

  txeq_frame_builder dut (.*);

  always #500 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  // Each expected frame is HALF data words and a tag word {page, bypass, gain}.
  logic [15:0] expected_data [$];
  logic [3:0]  expected_tags [$];
  int          expected_errors = 0;
  int          expected_frames = 0;

  // stimulus on the falling edge, one beat a cycle with fresh random tags on every beat
  task automatic beat(input bit start, input bit valid, input logic [15:0] data);
    @(negedge clk);
    frm_start = start;
    frm_valid = valid;
    frm_data = data;
    page_in = 1'($urandom);
    bypass_in = 1'($urandom);
    gain_in = 2'($urandom);
  endtask

  task automatic idle(input int count);
    repeat (count) beat(1'b0, 1'b0, 16'($urandom));
  endtask

  task automatic good_frame();
    logic [15:0] data;
    for (int n = 0; n < HALF; n++) begin
      data = 16'($urandom);
      beat(n == 0, 1'b1, data);
      expected_data.push_back(data);
      if (n == 0) expected_tags.push_back({page_in, bypass_in, gain_in});
    end
    expected_frames++;
  endtask

  task automatic partial_frame(input int beats);
    for (int n = 0; n < beats; n++) begin
      beat(n == 0, 1'b1, 16'($urandom));
    end
  endtask

  // output checker
  int          out_position = -1;
  logic [3:0]  frame_tags;
  int          frames_out = 0;
  int          errors_seen = 0;

  always @(posedge clk) begin
    if (rst_n && frame_error) errors_seen++;
    if (rst_n && out_valid) begin
      if (out_start) begin
        if (out_position != -1) fail($sformatf("new frame after %0d words", out_position));
        out_position = 0;
        if (expected_tags.size() == 0) begin
          fail("unexpected frame");
          frame_tags = 'x;
        end else begin
          frame_tags = expected_tags.pop_front();
        end
        if ({out_page, out_bypass, out_gain} !== frame_tags) begin
          fail($sformatf("tags %b, expected %b", {out_page, out_bypass, out_gain}, frame_tags));
        end
        frames_out++;
      end else if (out_position == -1) begin
        fail("word outside a frame");
      end
      if ({out_page, out_bypass, out_gain} !== frame_tags) fail("tags changed inside a frame");
      if (expected_data.size() == 0) begin
        fail("no word expected");
      end else begin
        logic [15:0] want;
        want = expected_data.pop_front();
        if (out_data !== want) fail($sformatf("word %0d is %h, expected %h", out_position, out_data, want));
      end
      out_position++;
      if (out_position == HALF) out_position = -1;
    end else if (rst_n && out_position != -1) begin
      fail($sformatf("gap after word %0d", out_position));
      out_position = -1;
    end
  end

  initial begin
    int kind;
    idle(6);
    rst_n = 1'b1;
    idle(3);

    for (int round = 0; round < 3000; round++) begin
      kind = $urandom % 9;
      case (kind)
        0, 1: good_frame();
        2: begin
          // cut by an idle beat
          partial_frame(1 + $urandom % (HALF - 1));
          idle(1);
          expected_errors++;
        end
        3: begin
          // cut by a packet header
          partial_frame(1 + $urandom % (HALF - 1));
          beat(1'b1, 1'b0, 16'($urandom));
          idle($urandom % 4);
          expected_errors++;
        end
        4: begin
          // cut by a new frame, which is taken
          partial_frame(1 + $urandom % (HALF - 1));
          good_frame();
          expected_errors++;
        end
        5: begin
          // valid beats outside a frame
          int count;
          count = 1 + $urandom % 3;
          repeat (count) beat(1'b0, 1'b1, 16'($urandom));
          expected_errors += count;
        end
        6: begin
          // one beat too many
          good_frame();
          beat(1'b0, 1'b1, 16'($urandom));
          expected_errors++;
        end
        7: begin
          // packet between frames
          beat(1'b1, 1'b0, 16'($urandom));
          idle($urandom % 50);
        end
        8: idle($urandom % 5);
      endcase
    end
    idle(2 * HALF + 4);

    if (expected_data.size() != 0) fail($sformatf("%0d words never came out", expected_data.size()));
    if (errors_seen != expected_errors) fail($sformatf("%0d frame errors, expected %0d", errors_seen, expected_errors));
    if (frames_out != expected_frames) fail($sformatf("%0d frames out, expected %0d", frames_out, expected_frames));

    $display("tb_frame_builder: %0d good frames, %0d malformed beats or frames", expected_frames, expected_errors);
    if (errors == 0) begin
      $display("PASS tb_frame_builder");
      $finish;
    end else begin
      $display("FAIL tb_frame_builder: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
