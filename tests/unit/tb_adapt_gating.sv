// Adaptation block traced cycle by cycle for the gating lockstep, with its events, accumulator reads and
// write-back words checked against the interface and the reference model
`timescale 1ps/1ps

module tb_adapt_gating;
  import txeq_pkg::*;
  import txeq_adapt_pkg::*;

  localparam int EPOCHS = 8;
  localparam int FRAMES = CAPTURE_FRAMES;
  localparam int WORDS = LANES * HALF;
  localparam int EPOCH_BEATS = FRAMES * HALF;
  localparam int EPOCH_WORDS = FRAMES * FFT_POINTS;
  localparam longint CYCLE_LIMIT = 400000;

  // Core edges fall on multiples of 500 ps and monitor edges on odd times, so the two domains never share a
  // time step and the order of events cannot depend on the build.
  logic core_clk = 1'b0;
  logic mon_clk = 1'b0;

  always #500 core_clk = !core_clk;

  initial begin
    #301;
    forever #908 mon_clk = !mon_clk;
  end

  logic                  core_rst_n = 1'b0;
  logic                  mon_rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic [63:0]           smp_data = '0;
  logic                  smp_start = 1'b0;
  logic                  smp_valid = 1'b0;
  logic [31:0]           lb_data = '0;
  logic                  lb_valid = 1'b0;
  logic                  cfg_adapt = 1'b1;
  logic                  cfg_bypass = 1'b0;
  logic [1:0]            cfg_gain = '0;
  logic [4:0]            cfg_mu = 5'd8;
  logic [23:0]           cfg_timeout = 24'h8000;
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

  // Each process draws from its own generator, so that no draw depends on how the simulator orders
  // processes that wake in one time step.
  logic [31:0] core_seed;
  logic [31:0] mon_seed;
  logic [31:0] writer_seed;

  function automatic int pick(inout logic [31:0] state, input int low, input int high);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + int'(state % (high - low + 1));
  endfunction

  function automatic logic [31:0] word(inout logic [31:0] state);
    void'(pick(state, 0, 1));
    return state;
  endfunction

  // epochs from the reference model, chained: each starts from the last one's accumulators with the
  // entries of its mask written by packet
  logic [15:0]         params [EPOCHS];
  logic [63:0]         beats [EPOCHS * EPOCH_BEATS];
  logic [31:0]         bursts [EPOCHS * EPOCH_WORDS];
  logic                masks [EPOCHS * ACC_ENTRIES];
  logic [2*ACC_W-1:0]  acc_start [EPOCHS * ACC_ENTRIES];
  logic [2*ACC_W-1:0]  acc_final [EPOCHS * ACC_ENTRIES];
  logic [WEIGHT_W-1:0] weights [EPOCHS * WORDS];

  // what the accumulators hold, as far as the interface defines it
  logic [2*ACC_W-1:0] shadow [ACC_ENTRIES];
  logic               known [ACC_ENTRIES];

  int     errors = 0;
  int     trace_file;
  longint cycle = 0;

  task automatic error(input string text);
    if (errors < 30)
      $display("ERROR: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Trace and checks, on the values that the edge samples. A data output is traced only with its valid,
  // because a gated unit may keep a stale value in a data register that nothing reads.
  int                    event_count [256];
  logic [7:0]            events [$];
  int                    rejects_expected = 0;
  int                    rejects_seen = 0;
  int                    arms_taken = 0;
  logic                  arm_taken = 1'b0;
  longint                arm_cycle = 0;
  longint                event_cycle = 0;
  int                    epoch_case = 0;
  int                    taken = 0;
  logic [ACC_ADDR_W-1:0] read_addr [$];
  logic [2*ACC_W-1:0]    read_value [$];
  logic                  read_known [$];
  int                    reads_checked = 0;

  always @(posedge core_clk) begin
    string ev_text;
    string wb_text;
    string rd_text;
    ev_text = ev_valid ? $sformatf("%02h", ev_code) : "--";
    wb_text = wb_valid ? $sformatf("%0d.%0d.%012h.%b", wb_lane, wb_word, wb_data, wb_last) : "-";
    rd_text = acc_rd_resp_valid ? $sformatf("%0d.%016h", acc_rd_resp_addr, acc_rd_resp_data) : "-";
    $fwrite(trace_file, "%0d rst=%b act=%b ph=%0d rdy=%b req=%b ev=%s wb=%s rd=%s\n", cycle, core_rst_n,
            epoch_active, epoch_phase, lb_ready, wb_req, ev_text, wb_text, rd_text);

    if (cmd_arm) begin
      arm_cycle = cycle;
      arm_taken = epoch_phase == PHASE_IDLE && cfg_adapt && !cfg_bypass && lb_ready;
      if (arm_taken)
        arms_taken++;
      else
        rejects_expected++;
    end

    if (ev_valid) begin
      event_count[ev_code]++;
      if (ev_code == EV_ARM_REJECT)
        rejects_seen++;
      else begin
        events.push_back(ev_code);
        event_cycle = cycle;
      end
    end

    if (acc_rd_resp_valid) begin
      if (read_addr.size() == 0) begin
        error($sformatf("read response for entry %0d with no read waiting", acc_rd_resp_addr));
      end else begin
        logic [ACC_ADDR_W-1:0] addr;
        logic [2*ACC_W-1:0]    value;
        logic                  check;
        addr = read_addr.pop_front();
        value = read_value.pop_front();
        check = read_known.pop_front();
        if (acc_rd_resp_addr !== addr || check && acc_rd_resp_data !== value)
          error($sformatf("read of entry %0d gave entry %0d %h, expected %h", addr, acc_rd_resp_addr,
                          acc_rd_resp_data, value));
        reads_checked += check;
      end
    end

    if (wb_valid && wb_ready) begin
      if (taken >= WORDS || {wb_lane, wb_word} !== 6'(taken) || wb_data !== weights[epoch_case * WORDS + taken]
          || wb_last !== (taken == WORDS - 1))
        error($sformatf("epoch %0d: write-back word %0d is lane %0d word %0d %h last %b, expected %h", epoch_case,
                        taken, wb_lane, wb_word, wb_data, wb_last, weights[epoch_case * WORDS + taken]));
      taken++;
    end

    cycle++;
    if (cycle > CYCLE_LIMIT)
      $fatal(1, "FAIL tb_adapt_gating: no end after %0d cycles", CYCLE_LIMIT);
  end

  // weight writer: grants a while after the request, stalls at random, swaps after the last word
  int writer_state = 0;
  int writer_wait = 0;

  always @(negedge core_clk) begin
    wb_done <= 1'b0;
    if (!core_rst_n) begin
      wb_grant <= 1'b0;
      wb_ready <= 1'b0;
      writer_state = 0;
    end else begin
      wb_ready <= pick(writer_seed, 0, 3) != 0;
      case (writer_state)
        0: if (wb_req) begin
          writer_wait = pick(writer_seed, 2, 12);
          writer_state = 1;
        end
        1: if (--writer_wait == 0) begin
          wb_grant <= 1'b1;
          writer_state = 2;
        end
        2: if (taken == WORDS) begin
          writer_wait = pick(writer_seed, 5, 30);
          writer_state = 3;
        end
        default: if (--writer_wait == 0) begin
          wb_done <= 1'b1;
          wb_grant <= 1'b0;
          writer_state = 0;
        end
      endcase
    end
  end

  // Loopback monitor. The core side queues plans of bursts. A plan can be stopped after the burst in
  // progress, and a monitor reset can be asked for at any word.
  int   plan_case [$];
  int   plan_count [$];
  int   plan_short [$];
  int   plan_delay [$];
  int   plans_open = 0;
  logic mon_stop = 1'b0;
  logic mon_reset_now = 1'b0;
  int   mon_reset_words = 0;
  int   mon_resets = 0;
  int   mon_frame = -1;
  int   mon_word = -1;

  // four edges in reset, then perhaps a burst whose first word comes in the first cycle after it
  task automatic mon_reset_pulse();
    lb_valid <= 1'b0;
    mon_rst_n <= 1'b0;
    mon_word = -1;
    repeat (4) @(negedge mon_clk);
    mon_rst_n <= 1'b1;
    mon_reset_now = 1'b0;
    mon_resets++;
    for (int i = 0; i < mon_reset_words; i++) begin
      lb_valid <= 1'b1;
      lb_data <= word(mon_seed);
      @(negedge mon_clk);
    end
    lb_valid <= 1'b0;
    mon_reset_words = 0;
  endtask

  task automatic send_burst(input int index, input int frame, input int length, output logic cut);
    cut = 1'b0;
    mon_frame = frame;
    for (int i = 0; i < length; i++) begin
      if (mon_reset_now) begin
        cut = 1'b1;
        mon_reset_pulse();
        return;
      end
      mon_word = i;
      lb_valid <= 1'b1;
      if (index >= 0)
        lb_data <= bursts[index * EPOCH_WORDS + frame * FFT_POINTS + i];
      else
        lb_data <= word(mon_seed);
      @(negedge mon_clk);
    end
    lb_valid <= 1'b0;
    mon_word = -1;
    repeat (pick(mon_seed, 1, 3)) @(negedge mon_clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    mon_seed = 32'h9e37_79b9 ^ 32'(seed);
    repeat (8) @(negedge mon_clk);
    mon_rst_n <= 1'b1;

    // a burst from the first cycle out of the power-up reset
    for (int i = 0; i < FFT_POINTS; i++) begin
      lb_valid <= 1'b1;
      lb_data <= word(mon_seed);
      @(negedge mon_clk);
    end
    lb_valid <= 1'b0;

    forever begin
      @(negedge mon_clk);
      if (mon_reset_now) begin
        mon_reset_pulse();
      end else if (plan_case.size() != 0) begin
        int   index;
        int   count;
        int   short_burst;
        logic cut;
        index = plan_case.pop_front();
        count = plan_count.pop_front();
        short_burst = plan_short.pop_front();
        repeat (plan_delay.pop_front()) @(negedge mon_clk);
        cut = 1'b0;
        for (int b = 0; b < count && !mon_stop && !cut; b++)
          send_burst(index, b, b == short_burst ? FFT_POINTS - 1 : FFT_POINTS, cut);
        mon_stop = 1'b0;
        mon_frame = -1;
        plans_open--;
      end
    end
  end

  // core side
  task automatic pause(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic mark(input string name);
    $fwrite(trace_file, "# %s\n", name);
    $display("tb_adapt_gating: cycle %0d: %s", cycle, name);
  endtask

  task automatic plan(input int index, input int count, input int short_burst, input int delay);
    plan_case.push_back(index);
    plan_count.push_back(count);
    plan_short.push_back(short_burst);
    plan_delay.push_back(delay);
    plans_open++;
  endtask

  task automatic wait_monitor();
    while (plans_open != 0 || mon_reset_now || !mon_rst_n)
      pause(1);
  endtask

  task automatic acc_write(input int entry, input logic [2*ACC_W-1:0] value);
    acc_wr_valid <= 1'b1;
    acc_wr_addr <= ACC_ADDR_W'(entry);
    acc_wr_data <= value;
    shadow[entry] = value;
    known[entry] = 1'b1;
    pause(1);
    acc_wr_valid <= 1'b0;
  endtask

  task automatic acc_read(input int entry);
    acc_rd_valid <= 1'b1;
    acc_rd_addr <= ACC_ADDR_W'(entry);
    read_addr.push_back(ACC_ADDR_W'(entry));
    read_value.push_back(shadow[entry]);
    read_known.push_back(known[entry]);
    pause(1);
    acc_rd_valid <= 1'b0;
  endtask

  task automatic drain_reads();
    for (int waited = 0; waited < 50 && read_addr.size() != 0; waited++)
      pause(1);
    if (read_addr.size() != 0) begin
      error($sformatf("%0d accumulator reads not answered", read_addr.size()));
      read_addr.delete();
      read_value.delete();
      read_known.delete();
    end
  endtask

  // every entry, with gaps of up to five cycles
  task automatic read_all();
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      acc_read(entry);
      if (pick(core_seed, 0, 3) == 0)
        pause(pick(core_seed, 1, 5));
    end
    drain_reads();
  endtask

  // Reads and writes on four entries with gaps of zero to six cycles, so that a gated pipe closes and opens
  // between every kind of pair. The entries get their values back at the end.
  task automatic packet_traffic(input int operations);
    int                 entries [4];
    logic [2*ACC_W-1:0] saved [4];
    logic               saved_known [4];
    for (int i = 0; i < 4; i++) begin
      entries[i] = pick(core_seed, 0, ACC_ENTRIES - 1);
      saved[i] = shadow[entries[i]];
      saved_known[i] = known[entries[i]];
    end
    for (int op = 0; op < operations; op++) begin
      int entry;
      entry = entries[pick(core_seed, 0, 3)];
      if (pick(core_seed, 0, 1) == 0)
        acc_write(entry, {word(core_seed), word(core_seed)});
      else
        acc_read(entry);
      case (pick(core_seed, 0, 5))
        0, 1: ;
        2: pause(1);
        3: pause(2);
        default: pause(pick(core_seed, 3, 6));
      endcase
    end

    // write, gap, write and reads of one entry at every gap
    for (int gap = 0; gap <= 6; gap++) begin
      acc_write(entries[0], {word(core_seed), word(core_seed)});
      pause(gap);
      acc_write(entries[0], {word(core_seed), word(core_seed)});
      pause(gap);
      acc_read(entries[0]);
      pause(gap);
      acc_read(entries[0]);
    end

    // Restored in reverse order, since an entry may be picked twice.
    for (int i = 3; i >= 0; i--) begin
      if (saved_known[i])
        acc_write(entries[i], saved[i]);
      pause(pick(core_seed, 0, 4));
    end
    drain_reads();
  endtask

  // a frame that no capture takes
  task automatic other_frame();
    for (int n = 0; n < HALF; n++) begin
      smp_start <= n == 0;
      smp_valid <= 1'b1;
      smp_data <= {word(core_seed), word(core_seed)};
      pause(1);
    end
    smp_start <= 1'b0;
    smp_valid <= 1'b0;
  endtask

  task automatic set_config(input int index);
    cfg_gain <= params[index][9:8];
    cfg_mu <= params[index][4:0];
    pause(1);
  endtask

  // the arm pulse, and the epoch whose write-back words must follow if it is taken
  task automatic arm_now(input int index);
    cmd_arm <= 1'b1;
    pause(1);
    cmd_arm <= 1'b0;
    if (arm_taken) begin
      epoch_case = index;
      taken = 0;
    end
  endtask

  // an arm header on the sample bus and the arm pulse a cycle later, as from the packet decoder
  task automatic arm_header(input int index);
    smp_start <= 1'b1;
    smp_valid <= 1'b0;
    smp_data <= 64'h1000_0004_0000_0001;
    pause(1);
    smp_start <= 1'b0;
    smp_data <= '0;
    arm_now(index);
  endtask

  // Beats before R0: R0 three cycles after the arm pulse, a frame two cycles after it that must not be taken
  // with R0 right behind it, or a few idle beats.
  task automatic lead_in(input int lead);
    case (lead)
      0: pause(2);
      1: begin
        pause(1);
        other_frame();
      end
      default: pause(pick(core_seed, 3, 8));
    endcase
  endtask

  // Reference frames of epoch index back to back. An idle beat in the middle of frame cut_frame cuts them.
  // With stop_on_event they end in the cycle after an abort event, so that the next arm can come in that
  // cycle. The monitor is reset, or the frames end for a core reset, at word 12 of the given burst.
  task automatic reference(input int index, input int cut_frame = -1, input logic stop_on_event = 1'b0,
                           input int mon_reset_burst = -1, input int core_reset_burst = -1);
    logic reset_asked;
    reset_asked = 1'b0;
    for (int beat = 0; beat < EPOCH_BEATS; beat++) begin
      if (stop_on_event && events.size() != 0
          || core_reset_burst >= 0 && mon_frame == core_reset_burst && mon_word >= 12) begin
        smp_start <= 1'b0;
        smp_valid <= 1'b0;
        smp_data <= '0;
        return;
      end
      if (mon_reset_burst >= 0 && mon_frame == mon_reset_burst && mon_word >= 12 && !reset_asked) begin
        mon_reset_now = 1'b1;
        reset_asked = 1'b1;
      end
      if (beat / HALF == cut_frame && beat % HALF == HALF / 2)
        break;
      smp_start <= beat % HALF == 0;
      smp_valid <= 1'b1;
      smp_data <= beats[index * EPOCH_BEATS + beat];
      pause(1);
    end
    smp_start <= 1'b0;
    smp_valid <= 1'b0;
    smp_data <= '0;
    pause(1);
  endtask

  task automatic wait_event(input int limit, input string name);
    for (int waited = 0; waited < limit && events.size() == 0; waited++)
      pause(1);
    if (events.size() == 0)
      error($sformatf("%s: no event within %0d cycles", name, limit));
  endtask

  task automatic expect_event(input logic [7:0] code, input int limit, input string name);
    wait_event(limit, name);
    if (events.size() != 0 && events[0] != code)
      error($sformatf("%s: event %02h, expected %02h", name, events[0], code));
    events.delete();
  endtask

  task automatic expect_no_event(input string name);
    if (events.size() != 0)
      error($sformatf("%s: unexpected event %02h", name, events[0]));
    events.delete();
  endtask

  task automatic expect_arm(input logic accepted, input string name);
    if (arm_taken !== accepted)
      error($sformatf("%s: arm %s", name, arm_taken ? "taken" : "rejected"));
  endtask

  // An abort event, the arm in the cycle after it, and more arms once the FIFO is ready if that one was
  // rejected.
  task automatic abort_then_arm(input int index, input logic [7:0] code, input int limit, input string name);
    wait_event(limit, name);
    arm_now(index);
    if (arm_cycle != event_cycle + 1)
      error($sformatf("%s: arm %0d cycles after the event", name, arm_cycle - event_cycle));
    expect_event(code, 1, name);
    while (!arm_taken) begin
      while (!lb_ready)
        pause(1);
      arm_now(index);
    end
  endtask

  // The packet writes in front of epoch index, after three idle cycles at least and with gaps.
  task automatic write_start(input int index);
    pause(pick(core_seed, 3, 6));
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      if (masks[index * ACC_ENTRIES + entry]) begin
        acc_write(entry, acc_start[index * ACC_ENTRIES + entry]);
        if (pick(core_seed, 0, 3) == 0)
          pause(pick(core_seed, 1, 4));
      end else if (!known[entry] || shadow[entry] !== acc_start[index * ACC_ENTRIES + entry]) begin
        error($sformatf("epoch %0d: entry %0d holds %h, the model starts from %h", index, entry, shadow[entry],
                        acc_start[index * ACC_ENTRIES + entry]));
      end
    end
  endtask

  // EPOCH_DONE, every weight word, and the accumulators read back
  int epochs_done = 0;

  task automatic complete_epoch(input int index);
    expect_event(EV_EPOCH_DONE, 30000, $sformatf("epoch %0d", index));
    if (taken != WORDS)
      error($sformatf("epoch %0d: %0d words written back", index, taken));
    pause(pick(core_seed, 0, 6));
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      shadow[entry] = acc_final[index * ACC_ENTRIES + entry];
      known[entry] = 1'b1;
    end
    read_all();
    wait_monitor();
    epochs_done++;
  endtask

  // a whole epoch from its arm header
  task automatic epoch(input int index, input int lead);
    set_config(index);
    plan(index, FRAMES, -1, pick(core_seed, 3, 8));
    arm_header(index);
    expect_arm(1'b1, $sformatf("epoch %0d", index));
    lead_in(lead);
    reference(index);
    complete_epoch(index);
  endtask

  // A core reset of six cycles. In the first cycle after it come a packet write or read, an arm and the
  // first beat of a frame, and a read of the same entry follows.
  task automatic core_reset(input logic write, input int entry, input logic [2*ACC_W-1:0] value);
    core_rst_n <= 1'b0;
    cmd_arm <= 1'b0;
    acc_wr_valid <= 1'b0;
    acc_rd_valid <= 1'b0;
    smp_start <= 1'b0;
    smp_valid <= 1'b0;
    read_addr.delete();
    read_value.delete();
    read_known.delete();
    pause(6);
    core_rst_n <= 1'b1;
    taken = 0;
    if (write) begin
      acc_wr_valid <= 1'b1;
      acc_wr_addr <= ACC_ADDR_W'(entry);
      acc_wr_data <= value;
      shadow[entry] = value;
      known[entry] = 1'b1;
    end else begin
      acc_rd_valid <= 1'b1;
      acc_rd_addr <= ACC_ADDR_W'(entry);
      read_addr.push_back(ACC_ADDR_W'(entry));
      read_value.push_back(shadow[entry]);
      read_known.push_back(known[entry]);
    end
    cmd_arm <= 1'b1;
    smp_start <= 1'b1;
    smp_valid <= 1'b1;
    smp_data <= {word(core_seed), word(core_seed)};
    pause(1);
    acc_wr_valid <= 1'b0;
    acc_rd_valid <= 1'b0;
    cmd_arm <= 1'b0;
    expect_arm(1'b0, "arm in the first cycle after a core reset");
    smp_start <= 1'b0;
    for (int n = 1; n < HALF; n++) begin
      smp_data <= {word(core_seed), word(core_seed)};
      if (n == 1)
        acc_read(entry);
      else
        pause(1);
    end
    smp_valid <= 1'b0;
    drain_reads();
  endtask

  task automatic wait_phase(input logic [2:0] phase, input int limit, input string name);
    for (int waited = 0; waited < limit && epoch_phase != phase; waited++)
      pause(1);
    if (epoch_phase != phase)
      error($sformatf("%s: phase %0d not reached", name, phase));
  endtask

  // intended outcomes, which the run script also looks for in the trace
  localparam int INTENDED_DONE = 7;
  localparam int INTENDED_REF_ABORTS = 2;

  initial begin
    string cases;
    string trace_name;
    int    seed;

    if (!$value$plusargs("cases=%s", cases))
      cases = ".";
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "trace.txt";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_seed = 32'h6a09_e667 ^ 32'(seed);
    writer_seed = 32'hbb67_ae85 ^ 32'(seed);
    $readmemh({cases, "/gating_params.hex"}, params);
    $readmemh({cases, "/gating_beats.hex"}, beats);
    $readmemh({cases, "/gating_bursts.hex"}, bursts);
    $readmemh({cases, "/gating_masks.hex"}, masks);
    $readmemh({cases, "/gating_acc_start.hex"}, acc_start);
    $readmemh({cases, "/gating_acc_final.hex"}, acc_final);
    $readmemh({cases, "/gating_weights.hex"}, weights);
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0)
      $fatal(1, "FAIL tb_adapt_gating: cannot write %s", trace_name);
    for (int entry = 0; entry < ACC_ENTRIES; entry++)
      known[entry] = 1'b0;
    for (int code = 0; code < 256; code++)
      event_count[code] = 0;

    // Power-up: out of the core reset into a write, an arm and a frame while the monitor is still in reset,
    // and a read of the entry behind the write.
    mark("power-up");
    pause(10);
    core_rst_n <= 1'b1;
    acc_wr_valid <= 1'b1;
    acc_wr_addr <= 7'd3;
    acc_wr_data <= 64'h0000_0003_4000_0000;
    shadow[3] = 64'h0000_0003_4000_0000;
    known[3] = 1'b1;
    cmd_arm <= 1'b1;
    fork
      other_frame();
      begin
        pause(1);
        acc_wr_valid <= 1'b0;
        cmd_arm <= 1'b0;
        acc_read(3);
      end
    join
    expect_arm(1'b0, "arm in the first cycle out of power-up");
    drain_reads();
    wait_monitor();
    pause(40);

    // every entry written, then reads and writes around the gaps
    mark("packet traffic");
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      acc_write(entry, {word(core_seed), word(core_seed)});
      if (pick(core_seed, 0, 7) == 0)
        pause(pick(core_seed, 1, 6));
    end
    read_all();
    packet_traffic(600);

    // epoch 0 from a full write, with a frame two cycles after the arm that must not be taken
    mark("epoch 0");
    write_start(0);
    epoch(0, 1);

    // Between epochs: a burst with packet traffic, a monitor reset in the middle of another burst with a
    // burst from its first cycle, and an arm with bypass.
    mark("between epochs");
    plan(-1, 1, -1, 2);
    packet_traffic(100);
    wait_monitor();
    mark("monitor reset in a burst between epochs");
    plan(-1, 2, -1, 0);
    while (!(mon_frame == 0 && mon_word >= 20))
      pause(1);
    mon_reset_words = FFT_POINTS;
    mon_reset_now = 1'b1;
    packet_traffic(100);
    wait_monitor();
    cfg_bypass <= 1'b1;
    pause(4);
    arm_header(1);
    expect_arm(1'b0, "arm with bypass");
    cfg_bypass <= 1'b0;
    pause(10);
    expect_no_event("between epochs");

    // a monitor reset while idle, an arm in the first cycle after it and again once the FIFO is ready
    mark("epoch 1 after a monitor reset while idle");
    write_start(1);
    set_config(1);
    mon_reset_now = 1'b1;
    while (mon_rst_n)
      pause(1);
    while (!mon_rst_n)
      pause(1);
    arm_now(1);
    while (!arm_taken) begin
      while (!lb_ready)
        pause(1);
      arm_now(1);
    end
    plan(1, FRAMES, -1, 4);
    lead_in(0);
    reference(1);
    complete_epoch(1);
    expect_no_event("monitor reset while idle");

    // Reference abort in R3 while B0 is half in. The capture drops the rest of B0, and the next arm waits
    // until the monitor has finished it.
    mark("reference abort in a burst");
    write_start(2);
    set_config(2);
    plan(2, FRAMES, -1, 5);
    arm_header(2);
    expect_arm(1'b1, "reference abort in a burst");
    lead_in(0);
    reference(2, 3);
    wait_event(100, "reference abort in a burst");
    if (mon_word < 0)
      error("reference abort in a burst: no burst in progress at the abort");
    mon_stop = 1'b1;
    expect_event(EV_REF_ABORT, 1, "reference abort in a burst");
    wait_monitor();
    pause(40);

    // reference abort in R1 before any burst, then the arm at once
    mark("reference abort");
    arm_header(2);
    expect_arm(1'b1, "reference abort");
    lead_in(0);
    reference(2, 1);
    abort_then_arm(2, EV_REF_ABORT, 100, "reference abort");
    mark("epoch 2");
    plan(2, FRAMES, -1, 1);
    lead_in(2);
    reference(2);
    complete_epoch(2);

    // Timeout with six bursts in, then the arm at once. The gates stay open by the scan enable from the
    // first arm to the end of the capture.
    mark("timeout");
    write_start(3);
    set_config(3);
    cfg_timeout <= 24'd800;
    scan_en <= 1'b1;
    plan(3, 6, -1, 3);
    arm_header(3);
    expect_arm(1'b1, "timeout");
    cfg_timeout <= 24'h8000;
    lead_in(2);
    reference(3);
    abort_then_arm(3, EV_TIMEOUT, 2000, "timeout");
    mark("epoch 3");
    plan(3, FRAMES, -1, 2);
    lead_in(0);
    reference(3);
    wait_phase(PHASE_GRADIENT, 2000, "capture under the scan enable");
    scan_en <= 1'b0;
    complete_epoch(3);

    // monitor reset at word 12 of B3, the arm at once and again once the FIFO is ready
    mark("monitor reset in a capture");
    write_start(4);
    set_config(4);
    plan(4, FRAMES, -1, 3);
    arm_header(4);
    expect_arm(1'b1, "monitor reset");
    lead_in(0);
    reference(4, -1, 1'b1, 3);
    abort_then_arm(4, EV_MON_RESET, 500, "monitor reset in a capture");
    mark("epoch 4");
    wait_monitor();
    plan(4, FRAMES, -1, 2);
    lead_in(0);
    reference(4);
    complete_epoch(4);

    // A short B5 aborts with LB_FRAME_ERR, then the arm at once. In the epoch after it the monitor is reset
    // in the gradient phase, with a burst from its first cycle, and nothing may change.
    mark("short burst");
    write_start(5);
    set_config(5);
    plan(5, 6, 5, 3);
    arm_header(5);
    expect_arm(1'b1, "short burst");
    lead_in(0);
    reference(5);
    abort_then_arm(5, EV_LB_FRAME_ERR, 2000, "short burst");
    mark("epoch 5");
    plan(5, FRAMES, -1, 2);
    lead_in(1);
    reference(5);
    wait_phase(PHASE_GRADIENT, 2000, "epoch 5");
    pause(200);
    mark("monitor reset in a gradient phase");
    mon_reset_words = FFT_POINTS;
    mon_reset_now = 1'b1;
    complete_epoch(5);

    // A core reset while idle, four cycles after a packet write, which must keep the write
    mark("core reset while idle");
    begin
      logic [2*ACC_W-1:0] saved;
      saved = shadow[90];
      acc_write(90, {word(core_seed), word(core_seed)});
      pause(4);
      core_reset(1'b0, 90, '0);
      acc_write(90, saved);
    end
    wait_monitor();

    // a core reset at word 12 of B2 loses the epoch without an event
    mark("core reset in a capture");
    set_config(6);
    plan(6, FRAMES, -1, 3);
    arm_header(6);
    expect_arm(1'b1, "core reset in a capture");
    lead_in(0);
    reference(6, -1, 1'b0, -1, 2);
    if (mon_frame != 2 || mon_word < 12)
      error("core reset in a capture: not in B2");
    for (int entry = 0; entry < ACC_ENTRIES; entry++) begin
      if (masks[6 * ACC_ENTRIES + entry]) begin
        core_reset(1'b1, entry, acc_start[6 * ACC_ENTRIES + entry]);
        break;
      end
    end
    expect_no_event("core reset in a capture");
    wait_monitor();
    pause(60);
    write_start(6);

    // A follower rejects arms and drops bursts. Epoch 6 then runs as soon as it adapts again, and is lost to
    // a core reset in its write-back, which leaves the accumulators as the window left them.
    mark("follower");
    cfg_adapt <= 1'b0;
    plan(-1, 3, 1, 4);
    packet_traffic(60);
    arm_header(6);
    expect_arm(1'b0, "arm with adapt clear");
    wait_monitor();
    pause(40);
    arm_header(6);
    expect_arm(1'b0, "arm with adapt clear, no burst");
    cfg_adapt <= 1'b1;
    pause(40);
    expect_no_event("follower");
    mark("core reset in a write-back");
    set_config(6);
    plan(6, FRAMES, -1, 4);
    arm_header(6);
    expect_arm(1'b1, "core reset in a write-back");
    lead_in(0);
    reference(6);
    while (taken < 20 && cycle < CYCLE_LIMIT)
      pause(1);
    for (int entry = 0; entry < ACC_ENTRIES; entry++)
      shadow[entry] = acc_final[6 * ACC_ENTRIES + entry];
    core_reset(1'b0, 77, '0);
    expect_no_event("core reset in a write-back");
    wait_monitor();
    read_all();

    // an epoch lost to a core reset in its gradient phase, then epoch 7 from a full write
    mark("core reset in a gradient phase");
    set_config(7);
    plan(7, FRAMES, -1, 4);
    arm_header(7);
    expect_arm(1'b1, "core reset in the gradient");
    lead_in(0);
    reference(7);
    wait_phase(PHASE_GRADIENT, 2000, "core reset in the gradient");
    pause(700);
    for (int entry = 0; entry < ACC_ENTRIES; entry++)
      known[entry] = 1'b0;
    core_reset(1'b0, 40, '0);
    expect_no_event("core reset in the gradient");
    wait_monitor();
    pause(50);
    mark("epoch 7 after a burst between epochs");
    write_start(7);
    plan(-1, 1, -1, 0);
    packet_traffic(40);
    wait_monitor();
    pause(40);
    epoch(7, 2);
    mark("packet traffic");
    packet_traffic(300);
    read_all();
    pause(20);

    $fwrite(trace_file, "intended %02h=%0d %02h=%0d %02h=1 %02h=1 %02h=1\n", EV_EPOCH_DONE, INTENDED_DONE,
            EV_REF_ABORT, INTENDED_REF_ABORTS, EV_LB_FRAME_ERR, EV_MON_RESET, EV_TIMEOUT);
    $fclose(trace_file);

    if (epochs_done != INTENDED_DONE || event_count[EV_EPOCH_DONE] != INTENDED_DONE)
      error($sformatf("%0d epochs run and %0d EPOCH_DONE, expected %0d", epochs_done, event_count[EV_EPOCH_DONE],
                      INTENDED_DONE));
    if (event_count[EV_REF_ABORT] != INTENDED_REF_ABORTS || event_count[EV_TIMEOUT] != 1 || event_count[EV_MON_RESET] != 1
        || event_count[EV_LB_FRAME_ERR] != 1)
      error($sformatf("aborts: %0d REF_ABORT, %0d LB_FRAME_ERR, %0d MON_RESET, %0d TIMEOUT",
                      event_count[EV_REF_ABORT], event_count[EV_LB_FRAME_ERR], event_count[EV_MON_RESET],
                      event_count[EV_TIMEOUT]));
    if (rejects_seen != rejects_expected)
      error($sformatf("%0d ARM_REJECT events for %0d rejected arms", rejects_seen, rejects_expected));
    if (reads_checked < 1000)
      error($sformatf("only %0d accumulator reads checked", reads_checked));

    $display("tb_adapt_gating: %0d cycles, %0d epochs done, 5 aborted, 3 lost to core resets, %0d arms taken",
             cycle, epochs_done, arms_taken, " and %0d rejected, %0d monitor resets, %0d reads checked",
             rejects_expected, mon_resets, reads_checked);
    if (errors != 0)
      $fatal(1, "FAIL tb_adapt_gating: %0d errors", errors);
    $display("PASS tb_adapt_gating");
    $finish;
  end

endmodule
