// Shifts a random pattern through every chain and compares what comes out
`timescale 1ps/1ps

module scan_checker #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 4096
) (
  output logic scan_clk,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PERIOD = 10000;
  localparam int TAIL = 64;

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  // Chain table
  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    foreach (length[index]) begin
      length[index] = 0;
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "bad row in %s: %0d %0d %0d", path, chain, chain_length, chain_inverted);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(file);
    foreach (length[index]) begin
      if (length[index] == 0) begin
        $fatal(1, "chain %0d missing from %s", index, path);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
  end

  // Shift
  // scan_in changes and scan_out is sampled at the falling edge, so sample
  // j follows rising edge j. The bit driven before rising edge i reaches
  // scan_out after edge i + length. Every flop starts unknown, so a chain
  // must show x until that edge and the pattern from then on.
  bit pattern [CHAINS][MAX_LENGTH + TAIL];
  int errors = 0;
  int compared [CHAINS];
  int early [CHAINS];
  int wrong [CHAINS];

  initial begin
    int seed;
    int cycles;

    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;
    cycles = longest + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      early[chain] = 0;
      wrong[chain] = 0;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    #(PERIOD / 2);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, edge_index);
        if (edge_index < cycles) begin
          scan_in[chain] = pattern[chain][edge_index];
        end
      end
    end

    report();
  end

  task automatic check(input int chain, input int edge_index);
    logic expected;
    if (edge_index < length[chain]) begin
      if (!$isunknown(scan_out[chain])) begin
        early[chain]++;
      end
      return;
    end
    expected = pattern[chain][edge_index - length[chain]] ^ inverted[chain];
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      wrong[chain]++;
      if (wrong[chain] <= 3) begin
        $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], edge_index,
          expected);
      end
    end
  endtask

  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] != 0 || wrong[chain] != 0 || compared[chain] < TAIL) begin
        $error("chain %0d FAIL: %0d flops, %0d bits compared, %0d wrong, %0d known before the pattern arrived",
          chain, length[chain], compared[chain], wrong[chain], early[chain]);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end
    end
    if (errors == 0) begin
      $display("scan shift PASS: %0d chains", CHAINS);
    end else begin
      $display("scan shift FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  endtask

endmodule
