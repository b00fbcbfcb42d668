// Frame tags held while their frames pass a fixed-latency unit
module txeq_tag_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_tag,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_ptr;
  logic [DEPTH_LOG2:0] read_ptr;

  assign head = storage[read_ptr[DEPTH_LOG2-1:0]];
  assign not_empty = write_ptr != read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_ptr[DEPTH_LOG2-1:0]] <= push_tag;
    end
  end

endmodule
