// Frame reorder buffer of HALF words, reused in place. A frame is read at a fixed DELAY
// after its first write, the smallest delay at which every read finds its word written,
// and the next frame writes its word i into the slot that was read at position i. So the
// slots of frame f follow the read order applied f times, and the addresses cycle through
// PERIOD tables that are built at elaboration.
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
  localparam int PERIOD = reorder_period(TO_BIN_ORDER);
  localparam int PHASE_W = PERIOD > 1 ? $clog2(PERIOD) : 1;
  localparam int PHASE_ROWS = 1 << PHASE_W;

  logic [WIDTH-1:0]   slot_data [HALF];
  logic [STAGES-1:0]  write_slot [PHASE_ROWS][HALF];
  logic [STAGES-1:0]  read_slot [PHASE_ROWS][HALF];
  logic [PHASE_W-1:0] write_phase;
  logic [PHASE_W-1:0] read_phase;
  logic               reading;
  logic [STAGES-1:0]  read_index;
  logic               read_start;

  // frame f writes word i to slot s^f(i) and reads position p from slot s^(f+1)(p)
  // Rows past PERIOD are never selected. They repeat the first rows so that every index of the phase
  // counter reads a defined table.
  for (genvar phase = 0; phase < PHASE_ROWS; phase++) begin : g_phase
    for (genvar position = 0; position < HALF; position++) begin : g_position
      assign write_slot[phase][position] = STAGES'(reorder_slot_power(TO_BIN_ORDER, phase % PERIOD, position));
      assign read_slot[phase][position] = STAGES'(reorder_slot_power(TO_BIN_ORDER, phase % PERIOD + 1, position));
    end
  end

  // write side
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot_data[write_slot[write_phase][in_index]] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= '0;
    end else if (in_valid && in_index == STAGES'(HALF - 1)) begin
      write_phase <= write_phase == PHASE_W'(PERIOD - 1) ? '0 : write_phase + 1'b1;
    end
  end

  // read side
  assign read_start = in_valid && in_index == STAGES'(DELAY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_phase <= '0;
      read_index <= '0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_phase <= write_phase;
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
    out_data <= slot_data[read_slot[read_phase][read_index]];
  end

endmodule
