// Clock gate wrapper with the kit gate's model: pulses on the right edges, no glitch from a late enable, and
// the test enable
`timescale 1ps/1ps

module tb_clk_gate;

  localparam int CYCLES = 4000;
  localparam int PERIOD = 1000;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  txeq_clk_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Rising edges at 500 + 1000n, falling edges at 1000n. Edge n ends cycle n, which begins at edge n - 1.
  always #(PERIOD / 2) clk = !clk;

  logic [31:0] seed = 32'h2545_f491;

  function automatic int pick(input int low, input int high);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return low + int'(seed % (high - low + 1));
  endfunction

  // what each edge must do, and what it did
  logic expected [CYCLES + 1];
  logic passed [CYCLES + 1];
  int   high_changes = 0;
  int   test_only = 0;
  int   rises = 0;
  int   falls = 0;
  int   glitches = 0;

  always @(posedge gated_clk) begin
    rises++;
    if (($time - PERIOD / 2) % PERIOD != 0) begin
      if (glitches < 10)
        $display("ERROR: gated clock rose at %0t, between clock edges", $time);
      glitches++;
    end else if (($time - PERIOD / 2) / PERIOD <= CYCLES) begin
      passed[($time - PERIOD / 2) / PERIOD] = 1'b1;
    end
  end

  always @(negedge gated_clk) begin
    falls++;
    if ($time % PERIOD != 0) begin
      if (glitches < 10)
        $display("ERROR: gated clock fell at %0t, before the clock", $time);
      glitches++;
    end
  end

  // one change at the given offset into cycle n
  task automatic set_at(input int n, input int offset, input logic enable_value, input logic test_value);
    longint at;
    at = longint'(PERIOD / 2) + longint'(PERIOD) * (n - 1) + offset;
    #(at - $time);
    enable <= enable_value;
    test_enable <= test_value;
  endtask

  initial begin
    int kind;
    for (int n = 0; n <= CYCLES; n++) begin
      expected[n] = 1'b0;
      passed[n] = 1'b0;
    end

    // edge 0 passes with the enable low, then cycles 1 to CYCLES
    for (int n = 1; n <= CYCLES; n++) begin
      if (n <= 800)
        kind = 0;
      else if (n <= 1600)
        kind = 1;
      else if (n <= 2400)
        kind = 2;
      else if (n <= 2500)
        kind = 3;
      else if (n <= 2600)
        kind = 4;
      else
        kind = pick(0, 5);

      case (kind)
        // from a register on the same clock, just after the edge
        0: set_at(n, 40, pick(0, 2) != 0, 1'b0);

        // several changes while the clock is low
        1: begin
          int offsets [3];
          offsets[0] = pick(510, 640);
          offsets[1] = pick(650, 800);
          offsets[2] = pick(810, 980);
          for (int i = 0; i < 3; i++)
            set_at(n, offsets[i], pick(0, 1), 1'b0);
        end

        // Changes while the clock is high, which must wait for the next edge. Half of the cycles end
        // there, the others change again while the clock is low.
        2: begin
          logic first;
          first = pick(0, 1);
          set_at(n, pick(20, 150), first, 1'b0);
          set_at(n, pick(160, 300), !first, 1'b0);
          set_at(n, pick(310, 480), first, 1'b0);
          if (pick(0, 1) != 0)
            set_at(n, pick(520, 980), pick(0, 1), 1'b0);
          high_changes++;
        end

        // enable held high
        3: set_at(n, 40, 1'b1, 1'b0);

        // test enable alone, toggled while the clock is high as well
        4: begin
          set_at(n, 40, 1'b0, 1'b1);
          set_at(n, 200, 1'b0, 1'b0);
          set_at(n, 400, 1'b0, 1'b1);
          test_only++;
        end

        // both at random, moving while the clock is high and perhaps again while it is low
        default: begin
          set_at(n, pick(20, 240), pick(0, 1), pick(0, 3) == 0);
          set_at(n, pick(250, 480), pick(0, 1), pick(0, 3) == 0);
          if (pick(0, 1) != 0)
            set_at(n, pick(520, 980), pick(0, 1), pick(0, 3) == 0);
        end
      endcase
      #1;
      expected[n] = enable || test_enable;
    end
    #(longint'(PERIOD / 2) + longint'(PERIOD) * CYCLES - $time + 3 * PERIOD / 4);

    begin
      int edges_on;
      int edges_off;
      int mismatches;
      int errors;
      edges_on = 0;
      edges_off = 0;
      mismatches = 0;
      errors = 0;
      for (int n = 0; n <= CYCLES; n++) begin
        edges_on += expected[n];
        edges_off += !expected[n];
        if (passed[n] !== expected[n]) begin
          if (mismatches < 10)
            $display("ERROR: edge %0d at %0d ps: gated clock %s, enable at the end of the cycle %b", n,
                     PERIOD / 2 + PERIOD * n, string'(passed[n] ? "pulsed" : "stayed low"), expected[n]);
          mismatches++;
        end
      end
      if (mismatches != 0 || glitches != 0 || rises != edges_on || falls != rises) begin
        $display("ERROR: %0d pulses expected, %0d rises and %0d falls seen, %0d edges wrong, %0d glitches",
                 edges_on, rises, falls, mismatches, glitches);
        errors++;
      end
      if (edges_on < 500 || edges_off < 500 || high_changes < 500 || test_only < 100) begin
        $display("ERROR: too few cases: %0d pulses, %0d closed edges, %0d high-phase changes, %0d test enable",
                 edges_on, edges_off, high_changes, test_only);
        errors++;
      end
      if (errors != 0)
        $fatal(1, "FAIL tb_clk_gate");
      $display("PASS tb_clk_gate: %0d edges, %0d pulses expected and seen, %0d closed, %0d cycles with the",
               CYCLES + 1, edges_on, edges_off, high_changes, " enable moving while the clock was high,",
               " %0d cycles opened by the test enable", test_only);
    end
    $finish;
  end

endmodule
