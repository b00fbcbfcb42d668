// Self-checking top-level testbench of txeq, run from vectors in tests/cases/<test>/
module txeq_tb;

  // stimulus operations
  localparam int OP_BEAT = 0;
  localparam int OP_RESET = 1;
  localparam int OP_CLOCK_STOP = 2;
  localparam int OP_CLOCK_HOLD = 3;
  localparam int OP_CLOCK_RUN = 4;
  localparam int OP_BURSTS = 5;
  localparam int OP_WAIT_STATUS = 6;
  localparam int OP_MARK = 7;
  localparam int OP_DELAY = 8;
  localparam int OP_END = 255;

  // clock and reset domains
  localparam int CORE = 0;
  localparam int MON = 5;

  // input delays after the rising edge (ps)
  localparam int CORE_INPUT_PS = 410;
  localparam int DAC_INPUT_PS = 410;
  localparam int MON_INPUT_PS = 910;

  // marks
  localparam int MARK_SUSTAIN_BEGIN = 1;
  localparam int MARK_SUSTAIN_END = 2;
  localparam int MARK_EPOCH = 3;
  localparam int MARK_COST_BEGIN = 4;
  localparam int MARK_COST_END = 5;
  localparam int MARK_ARM = 6;

  // expected frame flags
  localparam int FLAG_NONE = 0;
  localparam int FLAG_OLD = 1;
  localparam int FLAG_NEW = 2;
  localparam int FLAG_EPOCH = 3;

  localparam int KEEP = 12;
  localparam int FRAME_ENTRY = 1 + 2 * KEEP;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int FRAME_DEPTH = 8192;
  localparam int STATUS_DEPTH = 1 << 14;
  localparam int BURST_WORDS = 64;
  localparam int BURST_DEPTH = 256;
  localparam int WINDOWS = 256;

  // Frames near a reset or a clock stop may be lost, so the scoreboard widens
  // each disturbance by the measured latency and these margins (core cycles).
  localparam int MARGIN_BEFORE = 48;
  localparam int CORE_SETTLE = 3;
  localparam int CLEAR_SETTLE = 40;
  localparam int STOP_SETTLE = 24;
  localparam int EXPORT_SLACK = 16;

  // run settings
  string test_name = "workload";
  string case_dir;
  real core_period_ns = 0.909;
  int seed = 1;
  int drain_cycles = 800;
  bit verbose = 0;
  int max_errors = 24;

  // vectors
  logic [95:0] stim [STIM_DEPTH];
  logic [15:0] frames [FRAME_DEPTH * 4 * FRAME_ENTRY];
  logic [67:0] status [STATUS_DEPTH];
  logic [31:0] bursts [BURST_DEPTH * BURST_WORDS];
  int stim_lines;
  int status_lines;

  // clocks and resets
  logic core_clk = 0;
  logic [3:0] dac_clk = '0;
  logic mon_clk = 0;
  logic scan_clk = 0;
  bit clock_enable [6] = '{default: 1'b1};
  logic core_rst_n = 0;
  logic [3:0] dac_rst_n = '0;
  logic mon_rst_n = 0;

  // ports
  logic [63:0] smp_data = '0;
  logic smp_start = 0;
  logic smp_valid = 0;
  logic [31:0] lb_data = '0;
  logic lb_valid = 0;
  wire [31:0] sts_data;
  wire sts_valid;
  wire [15:0] dac_data [4];
  wire [3:0] dac_valid;
  wire [39:0] scan_out;

  txeq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out),
    .smp_data(smp_data),
    .smp_start(smp_start),
    .smp_valid(smp_valid),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .dac_clk0(dac_clk[0]),
    .dac_clk1(dac_clk[1]),
    .dac_clk2(dac_clk[2]),
    .dac_clk3(dac_clk[3]),
    .dac_rst_n0(dac_rst_n[0]),
    .dac_rst_n1(dac_rst_n[1]),
    .dac_rst_n2(dac_rst_n[2]),
    .dac_rst_n3(dac_rst_n[3]),
    .dac_data0(dac_data[0]),
    .dac_data1(dac_data[1]),
    .dac_data2(dac_data[2]),
    .dac_data3(dac_data[3]),
    .dac_valid0(dac_valid[0]),
    .dac_valid1(dac_valid[1]),
    .dac_valid2(dac_valid[2]),
    .dac_valid3(dac_valid[3]),
    .lb_data(lb_data),
    .lb_valid(lb_valid),
    .mon_clk(mon_clk),
    .mon_rst_n(mon_rst_n)
  );

  // Error reporting

  int errors = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s", message);
    if (errors >= max_errors && !finished) begin
      finished = 1;
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Core cycle count, read as the index of the current core_clk edge
  longint unsigned cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Clocks

  function automatic void set_clock(int id, logic value);
    case (id)
      CORE: core_clk = value;
      MON: mon_clk = value;
      default: dac_clk[id - 1] = value;
    endcase
  endfunction

  task automatic clock_wave(int id, int period_ps, int offset_ps);
    int high_ps = period_ps / 2;
    int low_ps = period_ps - high_ps;
    #(offset_ps * 1ps);
    forever begin
      if (clock_enable[id]) set_clock(id, 1'b1);
      #(high_ps * 1ps);
      set_clock(id, 1'b0);
      #(low_ps * 1ps);
    end
  endtask

  task automatic wait_edge(int domain);
    case (domain)
      CORE: @(posedge core_clk);
      1: @(posedge dac_clk[0]);
      2: @(posedge dac_clk[1]);
      3: @(posedge dac_clk[2]);
      4: @(posedge dac_clk[3]);
      default: @(posedge mon_clk);
    endcase
  endtask

  // Inputs change a fixed delay after the rising edge of their domain and outputs are sampled at the
  // falling edge. A change at the rising edge itself races the netlist's clock network, and simulators
  // settle that race in different orders.
  task automatic wait_input_slot(int domain);
    wait_edge(domain);
    case (domain)
      CORE: #(CORE_INPUT_PS * 1ps);
      MON: #(MON_INPUT_PS * 1ps);
      default: #(DAC_INPUT_PS * 1ps);
    endcase
  endtask

  initial begin
    forever begin
      #(5ns);
      scan_clk = ~scan_clk;
    end
  end

  // Disturbances seen by the DAC scoreboard

  typedef struct {
    bit [3:0] lanes;
    bit cut;
    bit by_arrival;
    int settle;
    longint t0;
    longint t1;
  } disturbance_t;

  disturbance_t disturbances [$];

  function automatic int open_disturbance(bit [3:0] lanes, bit cut, bit by_arrival, int settle);
    disturbance_t entry;
    entry.lanes = lanes;
    entry.cut = cut;
    entry.by_arrival = by_arrival;
    entry.settle = settle;
    entry.t0 = longint'(cycle);
    entry.t1 = 64'h3fff_ffff_ffff_ffff;
    disturbances.push_back(entry);
    return disturbances.size() - 1;
  endfunction

  function automatic void close_disturbance(int index);
    disturbances[index].t1 = longint'(cycle);
  endfunction

  // DAC and mon resets, held for a number of edges of their own clock
  task automatic pulse_reset(int domain, int edges);
    int index = open_disturbance(domain == MON ? 4'b0000 : 4'(1 << (domain - 1)), 1'b1, 1'b1,
                                   CLEAR_SETTLE);
    wait_input_slot(domain);
    if (domain == MON) mon_rst_n = 1'b0;
    else dac_rst_n[domain - 1] = 1'b0;
    repeat (edges) wait_input_slot(domain);
    if (domain == MON) mon_rst_n = 1'b1;
    else dac_rst_n[domain - 1] = 1'b1;
    wait_edge(domain);
    close_disturbance(index);
  endtask

  task automatic stop_clock(int id, int stop_ns);
    int index = -1;
    if (id >= 1 && id <= 4) index = open_disturbance(4'(1 << (id - 1)), 1'b0, 1'b1, STOP_SETTLE);
    clock_enable[id] = 0;
    #(stop_ns * 1ns);
    clock_enable[id] = 1;
    if (index >= 0) close_disturbance(index);
  endtask

  // Loopback monitor played by the bench

  typedef struct {
    int first;
    int count;
    int gap;
    int length;
    int reset_word;
  } burst_request_t;

  burst_request_t burst_requests [$];
  longint burst_end_cycle = 0;
  bit monitor_busy = 0;

  initial begin : monitor
    burst_request_t request;
    bit reset_now;
    forever begin
      while (burst_requests.size() == 0) wait_input_slot(MON);
      request = burst_requests.pop_front();
      monitor_busy = 1;
      for (int burst = 0; burst < request.count; burst++) begin
        reset_now = 0;
        for (int word = 0; word < request.length; word++) begin
          if (request.reset_word != 0 && burst == request.count - 1 && word == request.reset_word) begin
            reset_now = 1;
            break;
          end
          lb_valid = 1'b1;
          lb_data = bursts[(request.first + burst) * BURST_WORDS + (word % BURST_WORDS)];
          wait_input_slot(MON);
        end
        lb_valid = 1'b0;
        lb_data = '0;
        burst_end_cycle = longint'(cycle);

        // The next request starts on the first edge that samples the reset high.
        if (reset_now) begin
          mon_rst_n = 1'b0;
          repeat (8) wait_input_slot(MON);
          mon_rst_n = 1'b1;
          break;
        end
        repeat (request.gap) wait_input_slot(MON);
      end
      monitor_busy = 0;
    end
  end

  // DAC scoreboard

  typedef struct {
    int id;
    longint start;
  } sent_t;

  sent_t pending [4][$];
  bit in_frame [4];
  int current_id [4];
  int current_word [4];
  bit [1:0] current_live [4];
  bit current_failed [4];
  bit padding [4];
  longint current_start [4];
  longint latency = -1;
  int frames_done [4];
  int frames_dropped [4];
  int frames_cut [4];
  bit committed_new [4][WINDOWS];
  int variant_seen [4][int];

  // sustained window for the throughput figure
  longint sustain_begin = -1;
  longint sustain_end = -1;
  longint sustain_first [4];
  longint sustain_last [4];
  int sustain_count [4];

  // window for the cost of packets in frame slots
  longint cost_begin = -1;
  longint cost_end = -1;
  int cost_stated = 0;
  int cost_count [4];

  // exports counted from the last burst, for a packet timed against an epoch's write-back
  longint export_gaps [$];
  longint predicted_export = -1;

  // epoch windows, stamped by the status monitor
  int epoch_window = 0;
  longint export_seen [WINDOWS];
  longint done_seen [WINDOWS];

  function automatic int frame_base(int id, int lane);
    return (id * 4 + lane) * FRAME_ENTRY;
  endfunction

  function automatic logic [15:0] frame_flags(int id, int lane);
    return frames[frame_base(id, lane)];
  endfunction

  function automatic logic [15:0] expected_word(int id, int lane, int variant, int word);
    return frames[frame_base(id, lane) + 1 + variant * KEEP + word];
  endfunction

  function automatic bit [1:0] word_matches(int id, int lane, int word, logic [15:0] data);
    bit [1:0] live;
    live[0] = expected_word(id, lane, 0, word) == data;
    live[1] = expected_word(id, lane, 1, word) == data;
    return live;
  endfunction

  function automatic longint assumed_latency();
    return latency < 0 ? 400 : latency;
  endfunction

  function automatic bit near(disturbance_t entry, longint start);
    if (start + assumed_latency() + MARGIN_BEFORE < entry.t0) return 0;
    if (entry.by_arrival) return start + assumed_latency() <= entry.t1 + entry.settle;
    return start <= entry.t1 + entry.settle;
  endfunction

  function automatic bit disturbed(int lane, longint start, bit need_cut);
    foreach (disturbances[index]) begin
      if (!disturbances[index].lanes[lane]) continue;
      if (need_cut && !disturbances[index].cut) continue;
      if (near(disturbances[index], start)) return 1;
    end
    return 0;
  endfunction

  // A core reset alone clears the DAC FIFO under a running DAC port, which then pads a begun frame with
  // zero words. A DAC reset clears the port too, so a frame it cuts just stops.
  function automatic bit padding_required(int lane, longint start);
    bit core_near = 0;
    foreach (disturbances[index]) begin
      if (!disturbances[index].lanes[lane] || !near(disturbances[index], start)) continue;
      if (disturbances[index].by_arrival) return 0;
      core_near = 1;
    end
    return core_near;
  endfunction

  function automatic bit [1:0] allowed_variants(int lane, int id, longint start);
    logic [15:0] flags = frame_flags(id, lane);
    int window = flags[15:8];
    bit [1:0] allowed = {flags[FLAG_NEW], flags[FLAG_OLD]};
    if (window != 0 && committed_new[lane][window]) allowed[0] = 0;
    if (flags[FLAG_EPOCH]) begin
      if (export_seen[window] < 0 || export_seen[window] > start + EXPORT_SLACK) allowed[1] = 0;
      if (done_seen[window] >= 0 && start > done_seen[window]) allowed[0] = 0;
    end
    return allowed;
  endfunction

  function automatic void finish_frame(int lane);
    int id = current_id[lane];
    int window = frame_flags(id, lane) >> 8;
    int variant = current_live[lane] == 2'b10 ? 1 : current_live[lane] == 2'b01 ? 0 : 2;
    in_frame[lane] = 0;
    frames_done[lane]++;
    if (window != 0 && variant == 1 && !committed_new[lane][window]) begin
      committed_new[lane][window] = 1;
      if (verbose || frame_flags(id, lane)[FLAG_EPOCH])
        $display("cycle %0d: lane %0d takes the new page from frame %0d, started at cycle %0d", cycle, lane, id,
                 current_start[lane]);
    end
    variant_seen[lane][id] = variant;
    if (sustain_begin >= 0 && current_start[lane] >= sustain_begin
        && (sustain_end < 0 || current_start[lane] < sustain_end)) begin
      if (sustain_count[lane] == 0) sustain_first[lane] = longint'(cycle);
      sustain_last[lane] = longint'(cycle);
      sustain_count[lane]++;
    end
    if (cost_begin >= 0 && current_start[lane] >= cost_begin
        && (cost_end < 0 || current_start[lane] < cost_end))
      cost_count[lane]++;
  endfunction

  function automatic void dac_word(int lane, logic [15:0] data);
    bit [1:0] live;
    longint now = longint'(cycle);

    // zero words that complete a cut frame
    if (in_frame[lane] && padding[lane]) begin
      if (data == 16'h0000) begin
        current_word[lane]++;
        if (current_word[lane] == KEEP) begin
          in_frame[lane] = 0;
          padding[lane] = 0;
        end
        return;
      end
      in_frame[lane] = 0;
      padding[lane] = 0;
      if (padding_required(lane, current_start[lane]))
        fail($sformatf("dac_data%0d cycle %0d: frame %0d cut at word %0d, then %04h before its zero padding ended",
                       lane, now, current_id[lane], current_word[lane], data));
    end

    // word inside a frame
    if (in_frame[lane]) begin
      live = current_live[lane] & word_matches(current_id[lane], lane, current_word[lane], data);
      if (live != 0) begin
        current_live[lane] = live;
        current_word[lane]++;
        if (current_word[lane] == KEEP) finish_frame(lane);
        return;
      end
      // A wrong word inside a frame is reported once and the frame goes on, unless a reset may have cut it.
      if (!disturbed(lane, current_start[lane], 1'b1)) begin
        if (!current_failed[lane])
          fail($sformatf("dac_data%0d cycle %0d frame %0d word %0d: expected %04h, got %04h", lane, now,
                         current_id[lane], current_word[lane],
                         expected_word(current_id[lane], lane, current_live[lane][0] ? 0 : 1, current_word[lane]),
                         data));
        current_failed[lane] = 1;
        current_word[lane]++;
        if (current_word[lane] == KEEP) finish_frame(lane);
        return;
      end
      frames_cut[lane]++;
      if (data == 16'h0000) begin
        padding[lane] = 1;
        current_word[lane]++;
        if (current_word[lane] == KEEP) begin
          in_frame[lane] = 0;
          padding[lane] = 0;
        end
        return;
      end
      in_frame[lane] = 0;
      if (padding_required(lane, current_start[lane]))
        fail($sformatf("dac_data%0d cycle %0d: frame %0d cut at word %0d without zero padding, next word %04h",
                       lane, now, current_id[lane], current_word[lane], data));
    end

    // first word of a frame
    while (pending[lane].size() > 0) begin
      sent_t next = pending[lane][0];
      bit [1:0] allowed;
      if (frame_flags(next.id, lane)[FLAG_NONE]) begin
        void'(pending[lane].pop_front());
        continue;
      end
      allowed = allowed_variants(lane, next.id, next.start);
      live = allowed & word_matches(next.id, lane, 0, data);
      if (live != 0) begin
        void'(pending[lane].pop_front());
        if (latency < 0) latency = now - next.start;
        in_frame[lane] = 1;
        current_failed[lane] = 0;
        current_id[lane] = next.id;
        current_word[lane] = 1;
        current_live[lane] = live;
        current_start[lane] = next.start;
        return;
      end
      if (disturbed(lane, next.start, 1'b0)) begin
        void'(pending[lane].pop_front());
        frames_dropped[lane]++;
        continue;
      end
      fail($sformatf("dac_data%0d cycle %0d frame %0d word 0 (pages %b allowed): expected %04h/%04h, got %04h",
                     lane, now, next.id, allowed, expected_word(next.id, lane, 0, 0),
                     expected_word(next.id, lane, 1, 0), data));

      // Take the word as the start of that frame so that its other words raise no further errors.
      void'(pending[lane].pop_front());
      in_frame[lane] = 1;
      current_failed[lane] = 1;
      current_id[lane] = next.id;
      current_word[lane] = 1;
      current_live[lane] = allowed == 0 ? 2'b11 : allowed;
      current_start[lane] = next.start;
      return;
    end
    fail($sformatf("dac_data%0d cycle %0d: unexpected word %04h with no frame due", lane, now, data));
  endfunction

  bit [3:0] dac_watch = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : dac_monitor
    always @(negedge dac_clk[lane]) begin
      if (dac_rst_n[lane] && core_rst_n) dac_watch[lane] <= 1'b1;
      if (dac_watch[lane] && dac_valid[lane]) dac_word(lane, dac_data[lane]);
    end
  end

  // Status scoreboard

  int status_pointer = 0;
  int status_words_left = 0;
  int status_word = 0;
  int messages_seen = 0;
  bit status_watch = 0;
  bit wait_armed = 0;
  bit wait_ready = 0;
  logic [31:0] wait_mask;
  logic [31:0] wait_value;

  function automatic bit status_match(logic [67:0] entry, logic [31:0] word);
    return ((word ^ entry[31:0]) & entry[63:32]) == 0;
  endfunction

  function automatic int status_length(logic [31:0] header);
    return int'(header[27:20]);
  endfunction

  function automatic void status_header(logic [31:0] header);
    longint now = longint'(cycle);
    messages_seen++;
    if (verbose) $display("cycle %0d: status message %0d header %08h", now, messages_seen, header);
    while (status_pointer < status_lines) begin
      logic [67:0] entry = status[status_pointer];
      if (status_match(entry, header)) break;
      if (entry[64]) begin
        status_pointer += 1 + status_length(entry[31:0]);
        continue;
      end
      fail($sformatf("sts_data cycle %0d message %0d header: expected %08h, got %08h",
                     now, messages_seen, entry[31:0], header));
      status_pointer += 1 + status_length(entry[31:0]);
      status_words_left = status_length(header);
      return;
    end
    if (status_pointer >= status_lines) begin
      fail($sformatf("sts_data cycle %0d: unexpected message %08h", now, header));
      status_words_left = status_length(header);
      return;
    end
    status_pointer++;
    status_words_left = status_length(header);
    status_word = 0;

    if (header[31:28] == 4'd3 && export_seen[epoch_window] < 0) export_seen[epoch_window] = now;
    if (header[31:28] == 4'd3) begin
      export_gaps.push_back(now - burst_end_cycle);
      if (predicted_export >= 0)
        $display("cycle %0d: export %0d cycles after its time without the packet", now, now - predicted_export);
      predicted_export = -1;
    end
    if (header[31:28] == 4'd4 && header[7:0] == 8'h01 && done_seen[epoch_window] < 0)
      done_seen[epoch_window] = now;
    if (wait_armed && ((header ^ wait_value) & wait_mask) == 0) wait_ready = 1;
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n) status_watch <= 1'b1;
    if (status_watch) begin
      if (status_words_left > 0) begin
        if (!sts_valid) begin
          fail($sformatf("sts_valid cycle %0d: low inside a message", cycle));
          status_words_left = 0;
        end else begin
          status_word++;
          if (verbose) $display("cycle %0d: status word %0d %08h", cycle, status_word, sts_data);
          if (status_pointer < status_lines && !status_match(status[status_pointer], sts_data))
            fail($sformatf("sts_data cycle %0d message %0d word %0d: expected %08h, got %08h", cycle,
                           messages_seen, status_word, status[status_pointer][31:0], sts_data));
          status_pointer++;
          status_words_left--;
        end
      end else if (sts_valid) begin
        status_header(sts_data);
      end
    end
  end

  // Stimulus driver

  int core_reset_hold = 0;
  int core_reset_index = -1;
  int wait_target = -1;

  task automatic execute_directive(logic [95:0] entry);
    int op = int'(entry[95:88]);
    int argument = int'(entry[87:64]);
    case (op)
      OP_RESET: begin
        int domain = argument & 8'hff;
        int edges = int'(entry[31:0]);
        if (domain == CORE) begin
          core_reset_hold = edges;
          core_reset_index = open_disturbance(4'b1111, 1'b1, 1'b0, CORE_SETTLE);
        end else begin
          fork
            pulse_reset(domain, edges);
          join_none
        end
      end
      OP_CLOCK_STOP: begin
        fork
          stop_clock(argument, int'(entry[31:0]));
        join_none
      end
      OP_CLOCK_HOLD: clock_enable[argument] = 0;
      OP_CLOCK_RUN: clock_enable[argument] = 1;
      OP_BURSTS: begin
        burst_request_t request;
        request.first = int'(entry[15:0]);
        request.count = argument & 16'hffff;
        request.gap = int'(entry[31:16]);
        request.length = int'(entry[47:32]);
        request.reset_word = int'(entry[55:48]);
        burst_requests.push_back(request);
      end
      OP_WAIT_STATUS: begin
        wait_armed = 1;
        wait_ready = 0;
        wait_target = argument;
        wait_mask = entry[63:32];
        wait_value = entry[31:0];
      end
      OP_MARK: begin
        case (argument)
          MARK_SUSTAIN_BEGIN: sustain_begin = longint'(cycle) + 1;
          MARK_SUSTAIN_END: sustain_end = longint'(cycle) + 1;
          MARK_EPOCH: epoch_window = int'(entry[7:0]);
          MARK_COST_BEGIN: begin
            cost_begin = longint'(cycle) + 1;
            cost_stated = int'(entry[7:0]);
          end
          MARK_COST_END: cost_end = longint'(cycle) + 1;
          MARK_ARM: if (verbose) $display("cycle %0d: arm", cycle + 1);
          default: fail($sformatf("stimulus mark %0d unknown", argument));
        endcase
      end
      default: fail($sformatf("stimulus operation %0d unknown", op));
    endcase
  endtask

  task automatic drive_beat(logic start, logic valid, logic [63:0] data, int id);
    wait_input_slot(CORE);
    smp_start = start;
    smp_valid = valid;
    smp_data = data;
    core_rst_n = core_reset_hold == 0;
    if (core_reset_hold > 0) begin
      core_reset_hold--;
      if (core_reset_hold == 0 && core_reset_index >= 0) begin
        disturbances[core_reset_index].t1 = longint'(cycle) + 2;
        core_reset_index = -1;
      end
    end
    if (start && valid) begin
      for (int lane = 0; lane < 4; lane++) pending[lane].push_back('{id, longint'(cycle) + 1});
    end
  endtask

  // Idles until the first epoch's export time, counted from the end of the last burst, less an offset
  task automatic delay_from_bursts(int offset);
    longint target;
    if (export_gaps.size() < 1) begin
      fail("stimulus delay without a measured epoch");
      return;
    end
    while (monitor_busy || burst_requests.size() > 0) drive_beat(1'b0, 1'b0, 64'd0, 0);
    target = burst_end_cycle + export_gaps[0] - offset;
    predicted_export = target + offset;
    while (longint'(cycle) + 1 < target) drive_beat(1'b0, 1'b0, 64'd0, 0);
    $display("cycle %0d: packet placed %0d cycles before the expected export at %0d", cycle + 1, offset,
             target + offset);
  endtask

  task automatic run_stimulus();
    int line = 0;
    while (line < stim_lines) begin
      logic [95:0] entry = stim[line];
      if (wait_armed && line == wait_target) begin
        fail($sformatf("stimulus line %0d: status header %08h/%08h not seen in time", line, wait_value,
                       wait_mask));
        wait_armed = 0;
      end
      if (entry[95:88] == OP_DELAY) begin
        delay_from_bursts(int'(entry[31:0]));
        line++;
        continue;
      end
      if (entry[95:88] != OP_BEAT) begin
        execute_directive(entry);
        line++;
        continue;
      end
      if (wait_armed && wait_ready && entry[66]) begin
        wait_armed = 0;
        line = wait_target;
        continue;
      end
      drive_beat(entry[65], entry[64], entry[63:0], int'(entry[87:67]));
      line++;
    end
  endtask

  // Final checks

  function automatic void final_checks();
    int checked = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (in_frame[lane] && !disturbed(lane, current_start[lane], 1'b1))
        fail($sformatf("dac_data%0d: frame %0d stopped after %0d words", lane, current_id[lane],
                       current_word[lane]));
      foreach (pending[lane][index]) begin
        sent_t next = pending[lane][index];
        if (frame_flags(next.id, lane)[FLAG_NONE]) continue;
        if (disturbed(lane, next.start, 1'b0)) continue;
        fail($sformatf("dac_data%0d: frame %0d (started at cycle %0d) never came out", lane, next.id,
                       next.start));
        break;
      end
      checked += frames_done[lane];
      $display("lane %0d: %0d frames checked, %0d dropped and %0d cut near resets or stops", lane,
               frames_done[lane], frames_dropped[lane], frames_cut[lane]);
    end

    // one page per frame on every lane
    for (int lane = 1; lane < 4; lane++) begin
      foreach (variant_seen[lane][id]) begin
        if (!variant_seen[0].exists(id)) continue;
        if (variant_seen[0][id] == 2 || variant_seen[lane][id] == 2) continue;
        if (variant_seen[0][id] != variant_seen[lane][id])
          fail($sformatf("frame %0d used page %0d on lane 0 and %0d on lane %0d", id,
                         variant_seen[0][id], variant_seen[lane][id], lane));
      end
    end

    while (status_pointer < status_lines && status[status_pointer][64])
      status_pointer += 1 + status_length(status[status_pointer][31:0]);
    if (status_words_left > 0) fail("sts: last message cut short");
    if (status_pointer < status_lines)
      fail($sformatf("sts: expected message %08h never came (%0d messages seen)",
                     status[status_pointer][31:0], messages_seen));
    $display("status: %0d messages checked", messages_seen);
    if (checked == 0 && messages_seen == 0) fail("nothing was checked");
  endfunction

  function automatic void report_cost();
    longint slots;
    if (cost_begin < 0 || cost_end < 0) return;
    slots = (cost_end - cost_begin) / 16;
    for (int lane = 0; lane < 4; lane++) begin
      longint missing = slots - cost_count[lane];
      $display("lane %0d: %0d frames out in %0d frame slots, %0d slots taken by packets (stated %0d)", lane,
               cost_count[lane], slots, missing, cost_stated);
      if (missing != cost_stated)
        fail($sformatf("dac_data%0d: packets cost %0d frame slots, stated %0d", lane, missing, cost_stated));
    end
  endfunction

  function automatic void report_figure();
    real total = 0.0;
    int lanes = 0;
    if (sustain_begin < 0) return;
    for (int lane = 0; lane < 4; lane++) begin
      if (sustain_count[lane] < 2) continue;
      total += real'(sustain_last[lane] - sustain_first[lane]) / real'(sustain_count[lane] - 1);
      lanes++;
    end
    if (lanes != 4) begin
      fail("sustained window saw too few frames for the throughput figure");
      return;
    end
    $display("FIGURE frame_cycles %0.2f", total / lanes);
  endfunction

  // Main sequence

  initial begin : main
    int watchdog_us;
    string path;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = {"tests/cases/", test_name};
    void'($urandom(seed));
    foreach (export_seen[index]) export_seen[index] = -1;
    foreach (done_seen[index]) done_seen[index] = -1;
    for (int lane = 0; lane < 4; lane++) begin
      in_frame[lane] = 0;
      padding[lane] = 0;
      frames_done[lane] = 0;
      frames_dropped[lane] = 0;
      frames_cut[lane] = 0;
      sustain_count[lane] = 0;
      cost_count[lane] = 0;
      foreach (committed_new[lane][window]) committed_new[lane][window] = 0;
    end

    // vectors
    foreach (stim[index]) stim[index] = {8'(OP_END), 88'd0};
    foreach (status[index]) status[index] = {4'b1000, 64'd0};
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/frames.hex"}, frames);
    $readmemh({case_dir, "/status.hex"}, status);
    $readmemh({case_dir, "/bursts.hex"}, bursts);
    stim_lines = 0;
    while (stim_lines < STIM_DEPTH && stim[stim_lines][95:88] != OP_END) stim_lines++;
    status_lines = 0;
    while (status_lines < STATUS_DEPTH && !status[status_lines][67]) status_lines++;
    if (stim_lines == 0) begin
      $display("ERROR no stimulus in %s", case_dir);
      $display("BENCH FAIL");
      $finish;
    end

    // clocks at random phase
    fork
      clock_wave(CORE, int'(core_period_ns * 1000.0 + 0.5), 1000);
      clock_wave(1, 909, 1000 + int'($urandom_range(908)));
      clock_wave(2, 909, 1000 + int'($urandom_range(908)));
      clock_wave(3, 909, 1000 + int'($urandom_range(908)));
      clock_wave(4, 909, 1000 + int'($urandom_range(908)));
      clock_wave(MON, 1818, 1000 + int'($urandom_range(1817)));
    join_none

    watchdog_us = 60 + int'(real'(stim_lines + drain_cycles) * core_period_ns * 4.0 / 1000.0);
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
        finished = 1;
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s from %s: %0d stimulus lines, %0d status words", test_name, case_dir, stim_lines,
             status_lines);
    run_stimulus();
    repeat (drain_cycles) drive_beat(1'b0, 1'b0, 64'd0, 0);

    final_checks();
    report_cost();
    report_figure();
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
