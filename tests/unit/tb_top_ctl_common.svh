// Common part of the top control testbenches: clock, checks, expected status words and the stream monitor

  import txeq_pkg::*;
  import txeq_ctl_pkg::*;

  logic clk = 1'b0;
  logic [31:0] sts_data;
  logic sts_valid;

  int errors = 0;
  int cycle = 0;

  always #5 clk = ~clk;

  initial begin
    #2ms;
    $display("FAIL %s: timeout, %0d errors, %0d status words still expected", test_name, errors, expected.size());
    $fatal(1);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  task automatic check32(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s: got %08h, want %08h", what, got, want));
    end
  endtask

  task automatic finish();
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected status words never arrived, next %08h", expected.size(), expected[0]));
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
      $fatal(1);
    end
  endtask

  // status messages
  function automatic logic [31:0] status_header(input logic [3:0] kind, input logic [7:0] length,
                                                input logic [15:0] field);
    return {kind, length, 4'd0, field};
  endfunction

  logic [31:0] expected [$];

  task automatic expect_event(input logic [7:0] code);
    expected.push_back(status_header(MSG_EVENT, 8'd0, {8'd0, code}));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value);
    expected.push_back(status_header(MSG_REG_RD, 8'd1, {8'd0, address}));
    expected.push_back(value);
  endtask

  task automatic expect_acc(input logic [6:0] entry, input logic [63:0] value);
    expected.push_back(status_header(MSG_ACC_RD, 8'd2, {9'd0, entry}));
    expected.push_back(value[31:0]);
    expected.push_back(value[63:32]);
  endtask

  task automatic wait_status_idle();
    int quiet;
    quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      quiet = (sts_valid || expected.size() != 0) ? 0 : quiet + 1;
    end
  endtask

  // every word checked in order, and a message must have no gap
  int words_left = 0;
  int messages = 0;

  always @(posedge clk) begin
    if (sts_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected status word %08h", sts_data));
      end else begin
        check32($sformatf("status word %0d", messages), sts_data, expected.pop_front());
      end
      if (words_left == 0) begin
        words_left = int'(sts_data[27:20]);
        messages++;
      end else begin
        words_left--;
      end
    end else if (words_left != 0) begin
      fail("gap inside a status message");
      words_left = 0;
    end
  end
