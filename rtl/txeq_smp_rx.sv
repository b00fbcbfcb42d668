// Sample input registers and the frame fan-out to the lanes.
//
// The west-edge registers take smp_* with nothing in front of them, because the
// bus arrives late in the cycle. A second stage holds one copy of the stream for
// each lane and one for the top (decoder and capture). The first beat taken is
// the one on the fifth edge after the raw reset rises, which is the third edge with
// rst_n high behind the two-flop synchronizer.
module txeq_smp_rx
  import txeq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] smp_data,
  input  logic        smp_start,
  input  logic        smp_valid,

  output logic [LANES-1:0][15:0] frm_data,
  output logic [LANES-1:0]       frm_start,
  output logic [LANES-1:0]       frm_valid,

  output logic [63:0] beat_data,
  output logic        beat_start,
  output logic        beat_valid
);

  logic [63:0] in_data;
  logic        in_start;
  logic        in_valid;
  logic [1:0]  ready_count;
  logic        ready;

  // west-edge input registers
  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_start <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      in_start <= smp_start;
      in_valid <= smp_valid;
    end
  end

  // readiness after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      ready <= 1'b0;
    end else begin
      if (ready_count != 2'd2) begin
        ready_count <= ready_count + 2'd1;
      end
      ready <= (ready_count == 2'd2);
    end
  end

  // lane copies
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      frm_data[lane] <= in_data[16*lane +: 16];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frm_start[lane] <= 1'b0;
        frm_valid[lane] <= 1'b0;
      end else begin
        frm_start[lane] <= in_start & ready;
        frm_valid[lane] <= in_valid & ready;
      end
    end
  end

  // top copy
  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_start <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_start <= in_start & ready;
      beat_valid <= in_valid & ready;
    end
  end

endmodule
