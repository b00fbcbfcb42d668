// Four-state reset of the top: no control output or clock gate enable may stay unknown after the integration sequence
`timescale 1ps/1ps

module tb_xprop;

  localparam int LANES = 4;
  localparam int CORE_PERIOD = 909;
  localparam int MON_PERIOD = 1201;
  localparam int RESET_EDGES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int FRAME_WORDS = 12;

  // Periods are prime to each other so that no two clocks stay in step.
  localparam int DAC_PERIOD [LANES] = '{1013, 1031, 1049, 1067};

  // Options
  int late_lane = -1;
  int late_cycles = 100;

  initial begin
    void'($value$plusargs("late_lane=%d", late_lane));
    void'($value$plusargs("late_cycles=%d", late_cycles));
  end

  // Ports
  logic core_clk = 1'b0;
  logic mon_clk = 1'b0;
  logic [LANES-1:0] dac_clk = '0;
  logic core_rst_n = 1'b0;
  logic mon_rst_n = 1'b0;
  logic [LANES-1:0] dac_rst_n = '0;
  logic [63:0] smp_data = '0;
  logic smp_start = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] sts_data;
  logic sts_valid;
  logic [39:0] scan_out;
  logic [LANES-1:0][15:0] dac_data;
  logic [LANES-1:0] dac_valid;

  txeq u_dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_clk(1'b0), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(40'd0), .scan_out(scan_out),
    .smp_data(smp_data), .smp_start(smp_start), .smp_valid(smp_valid),
    .sts_data(sts_data), .sts_valid(sts_valid),
    .dac_clk0(dac_clk[0]), .dac_clk1(dac_clk[1]), .dac_clk2(dac_clk[2]), .dac_clk3(dac_clk[3]),
    .dac_rst_n0(dac_rst_n[0]), .dac_rst_n1(dac_rst_n[1]), .dac_rst_n2(dac_rst_n[2]), .dac_rst_n3(dac_rst_n[3]),
    .dac_data0(dac_data[0]), .dac_data1(dac_data[1]), .dac_data2(dac_data[2]), .dac_data3(dac_data[3]),
    .dac_valid0(dac_valid[0]), .dac_valid1(dac_valid[1]), .dac_valid2(dac_valid[2]), .dac_valid3(dac_valid[3]),
    .lb_data(32'd0), .lb_valid(1'b0), .mon_clk(mon_clk), .mon_rst_n(mon_rst_n)
  );

  // Clocks
  logic released = 1'b0;
  logic [LANES-1:0] dac_running = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(MON_PERIOD / 2) mon_clk = ~mon_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dac_clock
    initial begin
      #(37 * lane);
      if (lane == late_lane) begin
        wait (released);
        repeat (late_cycles) #(DAC_PERIOD[lane]);
      end
      dac_running[lane] = 1'b1;
      forever begin
        #(DAC_PERIOD[lane] / 2) dac_clk[lane] = 1'b1;
        #(DAC_PERIOD[lane] - DAC_PERIOD[lane] / 2) dac_clk[lane] = 1'b0;
      end
    end
  end

  // Start state
  int errors = 0;

  initial begin
    #1;
    if (sts_valid !== 1'bx || dac_valid !== 'x) begin
      $error("outputs known before the first clock edge (sts_valid %b, dac_valid %b), so the run does not start from unknown registers",
        sts_valid, dac_valid);
      errors++;
    end
  end

  // Reset sequence
  // Every reset is held for RESET_EDGES rising edges of the slowest running
  // clock. A late lane's reset is released with the others although its
  // clock has not started, which is the fault that the late run must show.
  initial begin
    repeat (RESET_EDGES) @(posedge mon_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != late_lane) begin
        repeat (RESET_EDGES) @(posedge dac_clk[lane]);
      end
    end
    #100 core_rst_n = 1'b1;
    #211 dac_rst_n = '1;
    #173 mon_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0t ps", $time);
  end

  // Unknown control outputs
  int unknown_samples [LANES];
  int samples [LANES];

  initial begin
    foreach (unknown_samples[lane]) begin
      unknown_samples[lane] = 0;
      samples[lane] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (released && $isunknown(sts_valid)) begin
      $error("sts_valid unknown at %0t ps", $time);
      errors++;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dac_check
    always @(negedge dac_clk[lane]) begin
      if (released) begin
        samples[lane]++;
        if ($isunknown(dac_valid[lane])) begin
          unknown_samples[lane]++;
          if (lane != late_lane && unknown_samples[lane] <= 5) begin
            $error("dac_valid%0d unknown at %0t ps", lane, $time);
          end
        end
      end
    end
  end

  // Clock gate enables
  // Every gate of the top reports here through the watch bound into the
  // gate cell, so a gate whose enable is unknown on a clock edge after
  // the resets fails the run, and so does a missing gate.
  localparam int GATES = 10;
  int gates_watched = 0;
  int unknown_enables = 0;

  // Data behind the valids
  logic [31:0] status_words [$];
  int dac_words [LANES] = '{default: 0};

  always @(posedge core_clk) begin
    if (sts_valid === 1'b1) begin
      status_words.push_back(sts_data);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dac_data
    always @(posedge dac_clk[lane]) begin
      if (lane != late_lane && dac_valid[lane] === 1'b1) begin
        dac_words[lane]++;
        if ($isunknown(dac_data[lane])) begin
          $error("dac_data%0d unknown with dac_valid%0d at %0t ps", lane, lane, $time);
          errors++;
        end
      end
    end
  end

  // Stimulus
  task automatic beat(input logic start, input logic valid, input logic [63:0] data);
    @(negedge core_clk);
    smp_start = start;
    smp_valid = valid;
    smp_data = data;
  endtask

  task automatic idle();
    beat(1'b0, 1'b0, 64'd0);
  endtask

  localparam logic [3:0] OP_REG_WR = 4'd1;
  localparam logic [3:0] OP_REG_RD = 4'd2;
  localparam logic [31:0] ID_VALUE = {16'h5458, 8'd32, 8'h02};
  localparam logic [31:0] REG_RD_HEADER = {4'd1, 8'd1, 12'd0, 8'h00};

  // A register read and a bypassed frame put the status and DAC data on
  // the outputs. Bypass keeps the unwritten weight memories out of the path.
  initial begin
    wait (released);
    repeat (20) @(negedge core_clk);

    beat(1'b1, 1'b0, {OP_REG_RD, 8'd0, 12'd0, 8'h00, 32'd0});
    idle();
    beat(1'b1, 1'b0, {OP_REG_WR, 8'd0, 12'd0, 8'h01, 32'h0000_0002});
    repeat (6) idle();
    for (int n = 0; n < 16; n++) begin
      beat(n == 0, 1'b1, {4{8'(4 * n + 3), 8'(4 * n + 1)}});
    end
    idle();

    repeat (RUN_CYCLES) @(negedge core_clk);
    finish_run();
  end

  // Results
  task automatic finish_run();
    if (status_words.size() != 2 || status_words[0] !== REG_RD_HEADER || status_words[1] !== ID_VALUE) begin
      $error("status stream %p, expected the ID read %h %h", status_words, REG_RD_HEADER, ID_VALUE);
      errors++;
    end

    if (gates_watched != GATES) begin
      $error("%0d clock gates watched, expected %0d", gates_watched, GATES);
      errors++;
    end
    errors += unknown_enables;

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == late_lane) begin
        $display("late clock on lane %0d: dac_valid%0d unknown on %0d of %0d samples",
          lane, lane, unknown_samples[lane], samples[lane]);
        if (unknown_samples[lane] == 0) begin
          $error("late clock on lane %0d left no unknown dac_valid%0d", lane, lane);
          errors++;
        end
        continue;
      end
      if (samples[lane] == 0) begin
        $error("dac_clk%0d never sampled", lane);
        errors++;
      end
      errors += unknown_samples[lane];
      if (dac_words[lane] != FRAME_WORDS) begin
        $error("lane %0d gave %0d DAC words, expected %0d", lane, dac_words[lane], FRAME_WORDS);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("xprop PASS: %0d status words, DAC words %0d %0d %0d %0d, %0d gate enables known%s", status_words.size(),
        dac_words[0], dac_words[1], dac_words[2], dac_words[3], gates_watched,
        late_lane >= 0 ? ", late clock fault seen" : "");
    end else begin
      $display("xprop FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule

// Watch on one clock gate's enable, bound into the kit's gate cell in RTL
// and netlists alike
module gate_enable_watch (
  input logic CLK,
  input logic ENA
);

  initial tb_xprop.gates_watched++;

  always @(posedge CLK) begin
    if (tb_xprop.released && $isunknown(ENA)) begin
      if (tb_xprop.unknown_enables < 5) begin
        $error("clock gate enable unknown at %m, %0t ps", $time);
      end
      tb_xprop.unknown_enables++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L gate_enable_watch u_enable_watch (.CLK(CLK), .ENA(ENA));
