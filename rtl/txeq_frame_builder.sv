// Frame builder: beats run through a HALF-stage delay line while a counter checks the frame.
// When the last beat of a good frame arrives, its first beat is at the end of the line and the frame is
// released whole, with the page and controls sampled at its first beat. A cut frame or a valid beat
// outside a frame is never released and raises frame_error for one cycle.
module txeq_frame_builder
  import txeq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] frm_data,
  input  logic        frm_start,
  input  logic        frm_valid,
  input  logic        page_in,
  input  logic        bypass_in,
  input  logic [1:0]  gain_in,

  output logic        out_valid,
  output logic        out_start,
  output logic [15:0] out_data,
  output logic        out_page,
  output logic        out_bypass,
  output logic [1:0]  out_gain,

  output logic        page_sample,
  output logic        busy,
  output logic        frame_error
);

  // input registers
  logic [15:0] beat_data;
  logic        beat_start;
  logic        beat_valid;
  logic        beat_page;
  logic        beat_bypass;
  logic [1:0]  beat_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_start <= 1'b0;
      beat_valid <= 1'b0;
      beat_page <= 1'b0;
    end else begin
      beat_start <= frm_start;
      beat_valid <= frm_valid;
      beat_page <= page_in;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= frm_data;
    beat_bypass <= bypass_in;
    beat_gain <= gain_in;
  end

  assign page_sample = beat_page;

  // frame check
  logic [STAGES-1:0] beat_count;
  logic              building;
  logic              build_page;
  logic              build_bypass;
  logic [1:0]        build_gain;
  logic              first_beat;
  logic              next_beat;
  logic              last_beat;
  logic              cut;
  logic              stray;

  assign first_beat = beat_valid & beat_start;
  assign next_beat = beat_valid & !beat_start;
  assign last_beat = building & next_beat & (beat_count == STAGES'(HALF - 1));
  assign cut = building & !next_beat;
  assign stray = !building & next_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b0;
      beat_count <= '0;
      frame_error <= 1'b0;
    end else begin
      if (first_beat) begin
        building <= 1'b1;
        beat_count <= STAGES'(1);
      end else if (last_beat || !next_beat) begin
        building <= 1'b0;
      end else begin
        beat_count <= beat_count + 1'b1;
      end

      frame_error <= cut | stray;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      build_page <= beat_page;
      build_bypass <= beat_bypass;
      build_gain <= beat_gain;
    end
  end

  // delay line
  logic [15:0] line [HALF];

  always_ff @(posedge clk) begin
    line[0] <= beat_data;
    for (int i = 1; i < HALF; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign out_data = line[HALF-1];

  // release
  logic [STAGES-1:0] release_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      release_count <= '0;
    end else begin
      if (last_beat) begin
        out_valid <= 1'b1;
        out_start <= 1'b1;
        release_count <= '0;
      end else begin
        out_start <= 1'b0;
        if (release_count == STAGES'(HALF - 1)) begin
          out_valid <= 1'b0;
        end
        if (out_valid) begin
          release_count <= release_count + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      out_page <= build_page;
      out_bypass <= build_bypass;
      out_gain <= build_gain;
    end
  end

  assign busy = first_beat | building | out_valid;

endmodule
