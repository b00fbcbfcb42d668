// Accumulator pipe against a shadow memory: random traffic on a few entries, hits at distance 1 and 2,
// write then read back to back, and saturation at both ends
`timescale 1ps/1ps

module tb_acc_pipe;
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  req_valid = 1'b0;
  logic [1:0]            req_op = ACC_READ;
  logic [ACC_ADDR_W-1:0] req_addr = '0;
  logic [2*ACC_W-1:0]    req_data = '0;
  logic [1:0]            req_source = SRC_PACKET;
  logic [3:0]            req_tag = '0;
  logic                  resp_valid;
  logic [1:0]            resp_source;
  logic [3:0]            resp_tag;
  logic [ACC_ADDR_W-1:0] resp_addr;
  logic [2*ACC_W-1:0]    resp_data;
  logic                  ram_read_enable;
  logic [ACC_ADDR_W-1:0] ram_read_addr;
  logic [2*ACC_W-1:0]    ram_read_data;
  logic                  ram_write_enable;
  logic [ACC_ADDR_W-1:0] ram_write_addr;
  logic [2*ACC_W-1:0]    ram_write_data;

  txeq_acc_pipe dut (.*);

  txeq_acc_ram u_accum_ram (
    .clk          (clk),
    .scan_en      (1'b0),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data),
    .write_enable (ram_write_enable),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data)
  );

  always #500 clk = !clk;

  // shadow memory, updated in request order
  logic [2*ACC_W-1:0] shadow [ACC_ENTRIES];
  logic [2*ACC_W-1:0] expected [$];
  logic [ACC_ADDR_W-1:0] expected_addr [$];
  logic [ACC_ADDR_W-1:0] recent [2];
  logic                  recent_write [2];
  int errors = 0;
  int reads = 0;
  int near_hits = 0;
  int far_hits = 0;
  int top_clips = 0;
  int bottom_clips = 0;

  function automatic logic [ACC_W-1:0] sat_add(input logic [ACC_W-1:0] a, input logic [ACC_W-1:0] b);
    longint total;
    total = longint'(signed'(a)) + longint'(signed'(b));
    if (total > 64'sd2147483647) begin
      top_clips++;
      return 32'h7fff_ffff;
    end
    if (total < -64'sd2147483648) begin
      bottom_clips++;
      return 32'h8000_0000;
    end
    return total[ACC_W-1:0];
  endfunction

  task automatic issue(input logic [1:0] op, input int addr, input logic [2*ACC_W-1:0] data);
    if (op != ACC_WRITE && recent_write[0] && recent[0] == ACC_ADDR_W'(addr))
      near_hits++;
    else if (op != ACC_WRITE && recent_write[1] && recent[1] == ACC_ADDR_W'(addr))
      far_hits++;
    case (op)
      ACC_WRITE: shadow[addr] = data;
      ACC_ADD: shadow[addr] = {sat_add(shadow[addr][63:32], data[63:32]), sat_add(shadow[addr][31:0], data[31:0])};
      default: begin
        expected.push_back(shadow[addr]);
        expected_addr.push_back(ACC_ADDR_W'(addr));
      end
    endcase
    recent[1] = recent[0];
    recent_write[1] = recent_write[0];
    recent[0] = ACC_ADDR_W'(addr);
    recent_write[0] = op != ACC_READ;
    req_valid <= 1'b1;
    req_op <= op;
    req_addr <= ACC_ADDR_W'(addr);
    req_data <= data;
    @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    recent_write[0] = 1'b0;
    recent_write[1] = 1'b0;
    req_valid <= 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // responses
  always @(posedge clk) begin
    if (resp_valid) begin
      reads++;
      if (expected.size() == 0) begin
        $display("ERROR: response with none expected, entry %0d", resp_addr);
        errors++;
      end else begin
        logic [2*ACC_W-1:0] value;
        logic [ACC_ADDR_W-1:0] entry;
        value = expected.pop_front();
        entry = expected_addr.pop_front();
        if (resp_data !== value || resp_addr !== entry) begin
          if (errors < 10)
            $display("ERROR: entry %0d read %h, expected entry %0d %h", resp_addr, resp_data, entry, value);
          errors++;
        end
      end
    end
  end

  function automatic logic [ACC_W-1:0] random_increment();
    case ($urandom_range(0, 3))
      0: return 32'($urandom_range(0, 2000)) - 32'd1000;
      1: return $urandom;
      2: return 32'h7000_0000 + 32'($urandom_range(0, 32'h0fff_ffff));
      default: return 32'h9000_0000 - 32'($urandom_range(0, 32'h0fff_ffff));
    endcase
  endfunction

  initial begin
    int addr;
    logic [1:0] op;
    recent_write[0] = 1'b0;
    recent_write[1] = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // fill every entry
    for (int entry = 0; entry < ACC_ENTRIES; entry++)
      issue(ACC_WRITE, entry, {$urandom, $urandom});

    // write then read the same entry back to back
    for (int round = 0; round < 20; round++) begin
      addr = $urandom_range(0, ACC_ENTRIES - 1);
      issue(ACC_WRITE, addr, {$urandom, $urandom});
      issue(ACC_READ, addr, '0);
      if (round % 3 == 0)
        idle($urandom_range(0, 3));
    end

    // saturation at both ends, then back off the rail
    issue(ACC_WRITE, 5, {32'h7fff_fff0, 32'h8000_0010});
    issue(ACC_ADD, 5, {32'h0000_0100, 32'hffff_ff00});
    issue(ACC_READ, 5, '0);
    issue(ACC_ADD, 5, {32'hffff_ffff, 32'h0000_0001});
    issue(ACC_READ, 5, '0);
    idle(2);

    // random traffic on four entries
    for (int step = 0; step < 20000; step++) begin
      addr = 8 * $urandom_range(0, 3) + 1;
      case ($urandom_range(0, 9))
        0: op = ACC_WRITE;
        1, 2, 3: op = ACC_READ;
        default: op = ACC_ADD;
      endcase
      issue(op, addr, {random_increment(), random_increment()});
      if ($urandom_range(0, 15) == 0)
        idle($urandom_range(1, 3));
    end

    // read every entry
    for (int entry = 0; entry < ACC_ENTRIES; entry++)
      issue(ACC_READ, entry, '0);
    idle(8);

    if (expected.size() != 0) begin
      $display("ERROR: %0d reads not answered", expected.size());
      errors++;
    end
    if (near_hits < 100 || far_hits < 100 || top_clips < 10 || bottom_clips < 10) begin
      $display("ERROR: too few cases: %0d distance 1, %0d distance 2, %0d top, %0d bottom",
               near_hits, far_hits, top_clips, bottom_clips);
      errors++;
    end
    $display("tb_acc_pipe: %0d reads, %0d distance-1 and %0d distance-2 hits, %0d top and %0d bottom clips",
             reads, near_hits, far_hits, top_clips, bottom_clips);
    if (errors != 0)
      $fatal(1, "FAIL tb_acc_pipe: %0d errors", errors);
    $display("PASS tb_acc_pipe");
    $finish;
  end

endmodule
