// Read-modify-write pipe of the accumulator memory. A request is registered,
// its entry is read from the two-port macro, and the next stage adds the
// increment to each 32-bit part with saturation and writes the sum back on the
// cycle after. A write and a read of one entry on the same edge return the old
// word, so the sums of the two previous requests are bypassed to the adder.
// Plain writes add to zero and reads add nothing and skip the write-back.
module txeq_acc_pipe
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;
#(
  parameter int TAG_W = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid,
  input  logic [1:0]            req_op,
  input  logic [ACC_ADDR_W-1:0] req_addr,
  input  logic [2*ACC_W-1:0]    req_data,
  input  logic [1:0]            req_source,
  input  logic [TAG_W-1:0]      req_tag,

  output logic                  resp_valid,
  output logic [1:0]            resp_source,
  output logic [TAG_W-1:0]      resp_tag,
  output logic [ACC_ADDR_W-1:0] resp_addr,
  output logic [2*ACC_W-1:0]    resp_data,

  output logic                  ram_read_enable,
  output logic [ACC_ADDR_W-1:0] ram_read_addr,
  input  logic [2*ACC_W-1:0]    ram_read_data,
  output logic                  ram_write_enable,
  output logic [ACC_ADDR_W-1:0] ram_write_addr,
  output logic [2*ACC_W-1:0]    ram_write_data
);

  // request stage
  logic                  s0_valid;
  logic                  s0_write;
  logic                  s0_read;
  logic                  s0_clear;
  logic [ACC_ADDR_W-1:0] s0_addr;
  logic [2*ACC_W-1:0]    s0_data;
  logic [1:0]            s0_source;
  logic [TAG_W-1:0]      s0_tag;

  // add stage
  logic                  s1_write;
  logic                  s1_read;
  logic                  s1_clear;
  logic                  s1_hit_near;
  logic                  s1_hit_far;
  logic [ACC_ADDR_W-1:0] s1_addr;
  logic [2*ACC_W-1:0]    s1_data;
  logic [1:0]            s1_source;
  logic [TAG_W-1:0]      s1_tag;

  // write-back stage and the one after it
  logic                  s2_write;
  logic                  s2_read;
  logic [ACC_ADDR_W-1:0] s2_addr;
  logic [2*ACC_W-1:0]    s2_sum;
  logic [1:0]            s2_source;
  logic [TAG_W-1:0]      s2_tag;
  logic [2*ACC_W-1:0]    s3_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_write <= 1'b0;
      s0_read <= 1'b0;
    end else begin
      s0_valid <= req_valid;
      s0_write <= req_valid && req_op != ACC_READ;
      s0_read <= req_valid && req_op == ACC_READ;
    end
  end

  always_ff @(posedge clk) begin
    s0_clear <= req_op == ACC_WRITE;
    s0_addr <= req_addr;
    s0_data <= req_op == ACC_READ ? '0 : req_data;
    s0_source <= req_source;
    s0_tag <= req_tag;
  end

  assign ram_read_enable = s0_valid && !s0_clear;
  assign ram_read_addr = s0_addr;

  // Hits are found a stage early so that only the operand select is in the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_write <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_write <= s0_write;
      s1_read <= s0_read;
    end
  end

  always_ff @(posedge clk) begin
    s1_clear <= s0_clear;
    s1_hit_near <= s1_write && s1_addr == s0_addr;
    s1_hit_far <= s2_write && s2_addr == s0_addr;
    s1_addr <= s0_addr;
    s1_data <= s0_data;
    s1_source <= s0_source;
    s1_tag <= s0_tag;
  end

  // operand select, add and saturate
  logic [2*ACC_W-1:0] operand;
  logic [2*ACC_W-1:0] sum;

  always_comb begin
    if (s1_clear)
      operand = '0;
    else if (s1_hit_near)
      operand = s2_sum;
    else if (s1_hit_far)
      operand = s3_sum;
    else
      operand = ram_read_data;
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [ACC_W-1:0] addend;
    logic signed [ACC_W-1:0] increment;
    logic signed [ACC_W:0]   wide;

    assign addend = operand[part*ACC_W +: ACC_W];
    assign increment = s1_data[part*ACC_W +: ACC_W];

    always_comb begin
      wide = {addend[ACC_W-1], addend} + {increment[ACC_W-1], increment};
      if (wide[ACC_W] != wide[ACC_W-1])
        sum[part*ACC_W +: ACC_W] = {wide[ACC_W], {(ACC_W - 1){!wide[ACC_W]}}};
      else
        sum[part*ACC_W +: ACC_W] = wide[ACC_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write <= 1'b0;
      s2_read <= 1'b0;
    end else begin
      s2_write <= s1_write;
      s2_read <= s1_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_addr <= s1_addr;
    s2_sum <= sum;
    s2_source <= s1_source;
    s2_tag <= s1_tag;
    s3_sum <= s2_sum;
  end

  assign ram_write_enable = s2_write;
  assign ram_write_addr = s2_addr;
  assign ram_write_data = s2_sum;

  assign resp_valid = s2_read;
  assign resp_source = s2_source;
  assign resp_tag = s2_tag;
  assign resp_addr = s2_addr;
  assign resp_data = s2_sum;

endmodule
