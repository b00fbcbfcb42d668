// Whole epochs of the adaptation block against the reference model, at out_gain 0 and 1. Stimulus changes on
// falling edges.
`timescale 1ps/1ps

module tb_adapt;
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;

  localparam int FRAMES = CAPTURE_FRAMES;
  localparam int WORDS = LANES * HALF;

  logic core_clk = 1'b0;
  logic mon_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mon_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #500 core_clk = !core_clk;
  always #909 mon_clk = !mon_clk;

  logic [63:0]           smp_data = '0;
  logic                  smp_start = 1'b0;
  logic                  smp_valid = 1'b0;
  logic [31:0]           lb_data = '0;
  logic                  lb_valid = 1'b0;
  logic                  cfg_adapt = 1'b1;
  logic                  cfg_bypass = 1'b0;
  logic [1:0]            cfg_gain = '0;
  logic [4:0]            cfg_mu = '0;
  logic [23:0]           cfg_timeout = 24'd100000;
  logic                  cmd_arm = 1'b0;
  logic                  epoch_active;
  logic [2:0]            epoch_phase;
  logic                  lb_ready;
  logic                  ev_valid;
  logic [7:0]            ev_code;
  logic                  acc_wr_valid = 1'b0;
  logic [ACC_ADDR_W-1:0] acc_wr_addr = '0;
  logic [2*ACC_W-1:0]    acc_wr_data = '0;
  logic                  acc_rd_valid = 1'b0;
  logic [ACC_ADDR_W-1:0] acc_rd_addr = '0;
  logic                  acc_rd_resp_valid;
  logic [ACC_ADDR_W-1:0] acc_rd_resp_addr;
  logic [2*ACC_W-1:0]    acc_rd_resp_data;
  logic                  wb_req;
  logic                  wb_grant = 1'b0;
  logic                  wb_valid;
  logic [1:0]            wb_lane;
  logic [STAGES-1:0]     wb_word;
  logic [WEIGHT_W-1:0]   wb_data;
  logic                  wb_last;
  logic                  wb_ready = 1'b0;
  logic                  wb_done = 1'b0;

  txeq_adapt dut (.*);

  logic [7:0]          mu_file [1];
  int                  gain;
  logic [63:0]         beats [FRAMES * HALF];
  logic [31:0]         bursts [FRAMES * FFT_POINTS];
  logic [2*ACC_W-1:0]  acc_start [ACC_ENTRIES];
  logic [2*ACC_W-1:0]  acc_final [ACC_ENTRIES];
  logic [WEIGHT_W-1:0] weights [WORDS];
  logic [2*ACC_W-1:0]  read_back [ACC_ENTRIES];

  int errors = 0;
  int taken = 0;
  int read_count = 0;
  int done_count = 0;
  int reject_count = 0;
  int other_events = 0;
  longint cycle = 0;
  longint arm_cycle = 0;
  longint done_cycle = 0;
  logic [2:0] phase_seen [$];

  // monitors
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cmd_arm && epoch_phase == PHASE_IDLE)
      arm_cycle <= cycle;
    if (phase_seen.size() == 0 || phase_seen[$] != epoch_phase)
      phase_seen.push_back(epoch_phase);
    if (ev_valid) begin
      if (ev_code == EV_EPOCH_DONE) begin
        done_count <= done_count + 1;
        done_cycle <= cycle;
      end else if (ev_code == EV_ARM_REJECT) begin
        reject_count <= reject_count + 1;
      end else begin
        $display("ERROR: event %h", ev_code);
        other_events <= other_events + 1;
      end
    end
    if (acc_rd_resp_valid) begin
      read_back[acc_rd_resp_addr] <= acc_rd_resp_data;
      read_count <= read_count + 1;
    end
    if (wb_valid && wb_ready) begin
      if (taken >= WORDS || wb_data !== weights[taken] || {wb_lane, wb_word} !== 6'(taken)
          || wb_last !== (taken == WORDS - 1)) begin
        if (errors < 10)
          $display("ERROR: gain %0d: write-back word %0d: lane %0d word %0d data %h last %b, expected %h", gain,
                   taken, wb_lane, wb_word, wb_data, wb_last, weights[taken]);
        errors++;
      end
      taken <= taken + 1;
    end
  end

  // weight writer: grants a while after the request, stalls at random, swaps after the last word
  initial begin
    forever begin
      @(negedge core_clk);
      wb_ready <= $urandom_range(0, 3) != 0;
      if (wb_req && !wb_grant) begin
        repeat (10) @(negedge core_clk);
        wb_grant <= 1'b1;
      end
      if (wb_grant && taken == WORDS) begin
        repeat (30) @(negedge core_clk);
        wb_done <= 1'b1;
        @(negedge core_clk);
        wb_done <= 1'b0;
        wb_grant <= 1'b0;
      end
    end
  end

  task automatic pause(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic string case_file(input string name);
    return $sformatf("%s_g%0d.hex", name, gain);
  endfunction

  // one epoch from the accumulator load to the read-back
  task automatic run_epoch();
    $readmemh(case_file("beats"), beats);
    $readmemh(case_file("bursts"), bursts);
    $readmemh(case_file("acc_start"), acc_start);
    $readmemh(case_file("acc_final"), acc_final);
    $readmemh(case_file("weights"), weights);
    taken = 0;
    done_count = 0;
    reject_count = 0;
    other_events = 0;

    // starting accumulators
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      acc_wr_valid <= 1'b1;
      acc_wr_addr <= ACC_ADDR_W'(entry);
      acc_wr_data <= acc_start[entry];
      pause(1);
    end
    acc_wr_valid <= 1'b0;
    pause(4);
    if (!lb_ready) begin
      $display("ERROR: loopback FIFO not ready");
      errors++;
    end
    phase_seen.delete();
    cfg_gain <= 2'(gain);
    pause(1);

    // Arm header, then a frame three cycles after it that must not be taken, then
    // the reference frames. The arm pulse follows the header by a cycle, as from
    // the packet decoder, and a second arm inside the capture must be rejected.
    // The gain moves away after the arm to show that the epoch keeps the value of the arm.
    fork
      begin
        smp_start <= 1'b1;
        smp_valid <= 1'b0;
        smp_data <= 64'h1000_0004_0000_0001;
        pause(1);
        cmd_arm <= 1'b1;
        smp_start <= 1'b0;
        smp_data <= '0;
        pause(1);
        cmd_arm <= 1'b0;
        cfg_gain <= ~cfg_gain;
        pause(1);
        for (int beat = 0; beat < HALF; beat++) begin
          smp_start <= beat == 0;
          smp_valid <= 1'b1;
          smp_data <= ~beats[beat];
          pause(1);
        end
        for (int beat = 0; beat < FRAMES * HALF; beat++) begin
          cmd_arm <= beat == 100;
          smp_start <= beat % HALF == 0;
          smp_valid <= 1'b1;
          smp_data <= beats[beat];
          pause(1);
        end
        cmd_arm <= 1'b0;
        smp_start <= 1'b0;
        smp_valid <= 1'b0;
      end
      begin
        pause(30);
        for (int frame = 0; frame < FRAMES; frame++) begin
          for (int word = 0; word < FFT_POINTS; word++) begin
            @(negedge mon_clk);
            lb_valid <= 1'b1;
            lb_data <= bursts[frame * FFT_POINTS + word];
          end
          @(negedge mon_clk);
          lb_valid <= 1'b0;
          repeat ($urandom_range(0, 3)) @(negedge mon_clk);
        end
      end
    join

    // the rest of the epoch
    for (int wait_cycles = 0; wait_cycles < 30000 && done_count == 0; wait_cycles++)
      pause(1);
    pause(4);
    if (done_count != 1 || reject_count != 1 || other_events != 0 || epoch_active) begin
      $display("ERROR: gain %0d: %0d EPOCH_DONE, %0d ARM_REJECT, %0d others, active %b", gain, done_count,
               reject_count, other_events, epoch_active);
      errors++;
    end
    if (taken != WORDS) begin
      $display("ERROR: gain %0d: %0d words written back", gain, taken);
      errors++;
    end
    if (phase_seen.size() != 7 || phase_seen[0] != PHASE_IDLE || phase_seen[1] != PHASE_CAPTURE
        || phase_seen[2] != PHASE_GRADIENT || phase_seen[3] != PHASE_WINDOW || phase_seen[4] != PHASE_WRITE
        || phase_seen[5] != PHASE_SWAP || phase_seen[6] != PHASE_IDLE) begin
      $display("ERROR: gain %0d: phases %p", gain, phase_seen);
      errors++;
    end

    // accumulators at full precision
    read_count = 0;
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      acc_rd_valid <= 1'b1;
      acc_rd_addr <= ACC_ADDR_W'(entry);
      pause(1);
    end
    acc_rd_valid <= 1'b0;
    pause(6);
    if (read_count != ACC_ENTRIES) begin
      $display("ERROR: gain %0d: %0d entries read back", gain, read_count);
      errors++;
    end
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      if (read_back[entry] !== acc_final[entry]) begin
        if (errors < 20)
          $display("ERROR: gain %0d: entry %0d is %h, expected %h", gain, entry, read_back[entry],
                   acc_final[entry]);
        errors++;
      end
    end
    $display("tb_adapt: epoch at gain %0d took %0d cycles from the arm to EPOCH_DONE", gain,
             done_cycle - arm_cycle);
  endtask

  initial begin
    $readmemh("mu.hex", mu_file);
    cfg_mu = mu_file[0][4:0];

    repeat (6) @(posedge mon_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    mon_rst_n <= 1'b1;
    pause(40);

    // packet write then read of one entry, back to back
    acc_wr_valid <= 1'b1;
    acc_wr_addr <= 7'd77;
    acc_wr_data <= 64'h0123_4567_89ab_cdef;
    pause(1);
    acc_wr_valid <= 1'b0;
    acc_rd_valid <= 1'b1;
    acc_rd_addr <= 7'd77;
    pause(1);
    acc_rd_valid <= 1'b0;
    pause(6);
    if (read_count != 1 || read_back[77] !== 64'h0123_4567_89ab_cdef) begin
      $display("ERROR: packet read after write gave %h", read_back[77]);
      errors++;
    end

    gain = 0;
    run_epoch();
    gain = 1;
    run_epoch();

    if (errors != 0)
      $fatal(1, "FAIL tb_adapt: %0d errors", errors);
    $display("PASS tb_adapt: %0d accumulators and %0d weight words match the model at out_gain 0 and 1",
             ACC_ENTRIES, WORDS);
    $finish;
  end

endmodule
