// Window constraint and weight write-back against the reference model's values
`timescale 1ps/1ps

module tb_window;
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;

  localparam int WORDS = LANES * HALF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = !clk;

  // stimulus side of the pipe
  logic                  tb_valid = 1'b0;
  logic [1:0]            tb_op = ACC_READ;
  logic [ACC_ADDR_W-1:0] tb_addr = '0;
  logic [2*ACC_W-1:0]    tb_data = '0;

  logic                  window_start = 1'b0;
  logic                  window_done;
  logic                  window_valid;
  logic [1:0]            window_op;
  logic [ACC_ADDR_W-1:0] window_addr;
  logic [2*ACC_W-1:0]    window_data;
  logic [3:0]            window_tag;

  logic                  weight_start = 1'b0;
  logic                  weight_swapping;
  logic                  weight_done;
  logic                  weight_valid;
  logic [ACC_ADDR_W-1:0] weight_addr;

  logic                  req_valid;
  logic [1:0]            req_op;
  logic [ACC_ADDR_W-1:0] req_addr;
  logic [2*ACC_W-1:0]    req_data;
  logic [1:0]            req_source;
  logic                  resp_valid;
  logic [1:0]            resp_source;
  logic [3:0]            resp_tag;
  logic [ACC_ADDR_W-1:0] resp_addr;
  logic [2*ACC_W-1:0]    resp_data;

  always_comb begin
    req_valid = tb_valid || window_valid || weight_valid;
    req_op = tb_op;
    req_addr = tb_addr;
    req_data = tb_data;
    req_source = SRC_PACKET;
    if (window_valid) begin
      req_op = window_op;
      req_addr = window_addr;
      req_data = window_data;
      req_source = SRC_WINDOW;
    end else if (weight_valid) begin
      req_op = ACC_READ;
      req_addr = weight_addr;
      req_source = SRC_WEIGHT;
    end
  end

  logic                  ram_read_enable;
  logic [ACC_ADDR_W-1:0] ram_read_addr;
  logic [2*ACC_W-1:0]    ram_read_data;
  logic                  ram_write_enable;
  logic [ACC_ADDR_W-1:0] ram_write_addr;
  logic [2*ACC_W-1:0]    ram_write_data;

  txeq_acc_pipe u_acc_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_source       (req_source),
    .req_tag          (window_tag),
    .resp_valid       (resp_valid),
    .resp_source      (resp_source),
    .resp_tag         (resp_tag),
    .resp_addr        (resp_addr),
    .resp_data        (resp_data),
    .ram_read_enable  (ram_read_enable),
    .ram_read_addr    (ram_read_addr),
    .ram_read_data    (ram_read_data),
    .ram_write_enable (ram_write_enable),
    .ram_write_addr   (ram_write_addr),
    .ram_write_data   (ram_write_data)
  );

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

  txeq_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (window_start),
    .done       (window_done),
    .req_valid  (window_valid),
    .req_op     (window_op),
    .req_addr   (window_addr),
    .req_data   (window_data),
    .req_tag    (window_tag),
    .resp_valid (resp_valid && resp_source == SRC_WINDOW),
    .resp_tag   (resp_tag),
    .resp_addr  (resp_addr),
    .resp_data  (resp_data)
  );

  logic                wb_req;
  logic                wb_grant = 1'b0;
  logic                wb_valid;
  logic [1:0]          wb_lane;
  logic [STAGES-1:0]   wb_word;
  logic [WEIGHT_W-1:0] wb_data;
  logic                wb_last;
  logic                wb_ready = 1'b0;
  logic                wb_done = 1'b0;

  txeq_weight_out u_weight_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (weight_start),
    .swapping   (weight_swapping),
    .done       (weight_done),
    .req_valid  (weight_valid),
    .req_addr   (weight_addr),
    .resp_valid (resp_valid && resp_source == SRC_WEIGHT),
    .resp_addr  (resp_addr),
    .resp_data  (resp_data),
    .wb_req     (wb_req),
    .wb_grant   (wb_grant),
    .wb_valid   (wb_valid),
    .wb_lane    (wb_lane),
    .wb_word    (wb_word),
    .wb_data    (wb_data),
    .wb_last    (wb_last),
    .wb_ready   (wb_ready),
    .wb_done    (wb_done)
  );

  logic [2*ACC_W-1:0]  initial_entries [ACC_ENTRIES];
  logic [2*ACC_W-1:0]  final_entries [ACC_ENTRIES];
  logic [WEIGHT_W-1:0] weights [WORDS];
  logic [2*ACC_W-1:0]  read_back [ACC_ENTRIES];
  int errors = 0;
  int taken = 0;
  int read_count = 0;
  int done_count = 0;

  always @(posedge clk) begin
    if (weight_done)
      done_count <= done_count + 1;
  end

  always @(posedge clk) begin
    if (resp_valid && resp_source == SRC_PACKET) begin
      read_back[resp_addr] <= resp_data;
      read_count <= read_count + 1;
    end
  end

  // write-back port with a writer that stalls at random
  always @(posedge clk) begin
    wb_ready <= $urandom_range(0, 2) != 0;
    if (wb_valid && wb_ready) begin
      if (wb_data !== weights[taken] || {wb_lane, wb_word} !== 6'(taken) || wb_last !== (taken == WORDS - 1)) begin
        if (errors < 10)
          $display("ERROR: word %0d: lane %0d word %0d data %h last %b, expected %h", taken, wb_lane, wb_word,
                   wb_data, wb_last, weights[taken]);
        errors++;
      end
      taken <= taken + 1;
    end
  end

  task automatic pipe(input logic [1:0] op, input int entry, input logic [2*ACC_W-1:0] data);
    tb_valid <= 1'b1;
    tb_op <= op;
    tb_addr <= ACC_ADDR_W'(entry);
    tb_data <= data;
    @(posedge clk);
    tb_valid <= 1'b0;
  endtask

  initial begin
    int cycles;
    $readmemh("acc_before.hex", initial_entries);
    $readmemh("acc_after.hex", final_entries);
    $readmemh("weights.hex", weights);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int entry = 0; entry < ACC_ENTRIES; entry++)
      pipe(ACC_WRITE, entry, initial_entries[entry]);

    // window on all eight responses
    window_start <= 1'b1;
    @(posedge clk);
    window_start <= 1'b0;
    cycles = 0;
    while (!window_done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (!window_done) begin
      $display("ERROR: window engine did not finish");
      errors++;
    end
    $display("tb_window: window constraint took %0d cycles", cycles);

    // Start the write-back straight away, so that its first reads meet the last writes in the pipe.
    weight_start <= 1'b1;
    @(posedge clk);
    weight_start <= 1'b0;
    repeat (5) @(posedge clk);
    if (!wb_req || wb_valid) begin
      $display("ERROR: write-back must request the page and wait for the grant");
      errors++;
    end
    wb_grant <= 1'b1;
    cycles = 0;
    while (!weight_swapping && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (7) @(posedge clk);
    if (done_count != 0) begin
      $display("ERROR: write-back finished before the swap");
      errors++;
    end
    wb_done <= 1'b1;
    @(posedge clk);
    wb_done <= 1'b0;
    wb_grant <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (done_count != 1) begin
      $display("ERROR: %0d done pulses after the swap", done_count);
      errors++;
    end
    if (taken != WORDS) begin
      $display("ERROR: %0d words written back, expected %0d", taken, WORDS);
      errors++;
    end

    // the constrained entries at full precision
    for (int entry = 0; entry < ACC_ENTRIES; entry++)
      pipe(ACC_READ, entry, '0);
    repeat (6) @(posedge clk);
    if (read_count != ACC_ENTRIES) begin
      $display("ERROR: %0d entries read back", read_count);
      errors++;
    end
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      if (read_back[entry] !== final_entries[entry]) begin
        if (errors < 20)
          $display("ERROR: entry %0d is %h, expected %h", entry, read_back[entry], final_entries[entry]);
        errors++;
      end
    end

    if (errors != 0)
      $fatal(1, "FAIL tb_window: %0d errors", errors);
    $display("PASS tb_window: %0d entries and %0d weight words match the model", ACC_ENTRIES, WORDS);
    $finish;
  end

endmodule
