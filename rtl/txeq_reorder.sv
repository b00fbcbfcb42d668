// Frame reorder buffer. Frames are written by index into one of two banks and read back
// in the other order, from the bank that the frame filled. The read starts a fixed DELAY
// after the frame's first write, which is the smallest delay at which every read finds its
// word already written, and ends before the frame after next can overwrite the bank.
module txeq_reorder
  import txeq_pkg::*;
  import txeq_xform_pkg::*;
#(
  parameter int WIDTH = 26,
  parameter bit TO_BIN_ORDER = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [STAGES-1:0] in_index,
  input  logic [WIDTH-1:0]  in_data,

  output logic              out_valid,
  output logic [STAGES-1:0] out_index,
  output logic [WIDTH-1:0]  out_data
);

  localparam int DELAY = reorder_delay(TO_BIN_ORDER);

  logic [WIDTH-1:0]  bank [2][HALF];
  logic [STAGES-1:0] slot_of [HALF];
  logic              write_bank;
  logic              reading;
  logic              read_bank;
  logic [STAGES-1:0] read_index;
  logic              read_start;

  for (genvar position = 0; position < HALF; position++) begin : g_slot
    assign slot_of[position] = STAGES'(reorder_slot(TO_BIN_ORDER, position));
  end

  // write side
  always_ff @(posedge clk) begin
    if (in_valid) begin
      bank[write_bank][in_index] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (in_valid && in_index == STAGES'(HALF - 1)) begin
      write_bank <= !write_bank;
    end
  end

  // read side
  assign read_start = in_valid && in_index == STAGES'(DELAY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      read_index <= '0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_bank <= write_bank;
      read_index <= '0;
    end else if (reading) begin
      reading <= read_index != STAGES'(HALF - 1);
      read_index <= read_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= read_index;
    out_data <= bank[read_bank][slot_of[read_index]];
  end

endmodule
