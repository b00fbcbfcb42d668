// Lane test: frames in at frm_*, DAC words out against the model and the input samples, page swaps, then resets
`timescale 1ps/1ps

module tb_lane;

  import txeq_pkg::*;

  localparam string CASES = "tests/cases/unit_lane/";
  localparam int MAX_FRAMES = 64;
  localparam int UNITY_FRAMES = 30;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [LANE_CHAINS-1:0] scan_in = '0;
  logic [LANE_CHAINS-1:0] scan_out;
  logic [15:0]            frm_data = '0;
  logic                   frm_start = 1'b0;
  logic                   frm_valid = 1'b0;
  logic [WT_ADDR_W-1:0]   wt_raddr;
  logic                   wt_ren;
  logic [WEIGHT_W-1:0]    wt_rdata;
  logic                   wt_page = 1'b0;
  logic                   wt_page_act;
  logic                   ctl_bypass = 1'b0;
  logic [1:0]             ctl_gain = '0;
  logic                   lst_frm_err;
  logic                   lst_fifo_drop;
  logic                   dac_clk = 1'b0;
  logic                   dac_rst_n = 1'b0;
  logic [15:0]            dac_data;
  logic                   dac_valid;

  txeq_lane dut (.*);

  // DAC clock a little faster and out of phase
  always #455 core_clk = ~core_clk;

  bit dac_run = 1'b1;

  initial begin
    #200;
    forever begin
      #451;
      if (dac_run || dac_clk) dac_clk = ~dac_clk;
    end
  end

  // vectors
  logic [WEIGHT_W-1:0] weights [2*HALF];
  logic [7:0]          control [MAX_FRAMES+1];
  logic [15:0]         beats [MAX_FRAMES*HALF];
  logic [15:0]         expected [MAX_FRAMES*KEEP_WORDS];
  int                  frames;

  // weight memory: read data registered when ren is high, held otherwise
  always @(posedge core_clk) begin
    if (wt_ren) wt_rdata <= weights[wt_raddr];
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  int frame_errors = 0;
  int fifo_drops = 0;
  int first_after_reset = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && lst_frm_err) frame_errors++;
    if (core_rst_n && lst_fifo_drop) fifo_drops++;
  end

  // page watch
  // A frame counts from the cycle of its first beat at frm_* until the memory has taken its last weight
  // address. While a frame that took the page opposite wt_page is counted, wt_page_act must show it.
  bit page_watch = 1'b0;
  bit watch_page [$];
  int watch_reads [$];
  int old_page_cycles = 0;

  always @(posedge core_clk) begin
    if (page_watch && frm_valid && frm_start) begin
      watch_page.push_back(wt_page);
      watch_reads.push_back(0);
    end
    foreach (watch_page[i]) begin
      if (watch_page[i] != wt_page) begin
        old_page_cycles++;
        if (wt_page_act !== watch_page[i]) begin
          fail($sformatf("wt_page_act %b while a frame of page %b is in the lane", wt_page_act, watch_page[i]));
        end
      end
    end
    if (page_watch && wt_ren) begin
      if (watch_page.size() == 0) begin
        fail("weight read with no frame in the lane");
      end else begin
        if (wt_raddr[STAGES] !== watch_page[0]) fail($sformatf("frame of page %b reads page %b", watch_page[0], wt_raddr[STAGES]));
        watch_reads[0]++;
        if (watch_reads[0] == HALF) begin
          void'(watch_page.pop_front());
          void'(watch_reads.pop_front());
        end
      end
    end
  end

  // DAC monitor
  int words_out = 0;
  int worst_low = 0;
  int worst_high = 0;

  // With resets and a stopped DAC clock, whole frames may be missing, and a reset may cut the frame
  // that is leaving. Every word must still belong to a frame sent, in order, from its first word on.
  bit resets_phase = 1'b0;
  int sent [$];
  bit sent_whole [$];
  int next_sent = 0;
  int current = -1;
  int current_word = 0;
  int current_mark = 0;
  int reset_events = 0;
  int core_resets = 0;
  int frames_whole = 0;
  int frames_cut = 0;
  int frames_padded = 0;
  int pad_words = 0;
  bit padding = 1'b0;
  int current_core_mark = 0;

  // A frame that a core reset cuts at the DAC must run on in zero words to KEEP_WORDS, and a DAC reset
  // drops the frame that is leaving without padding.
  task automatic phase_word(input logic [15:0] data);
    if (padding) begin
      if (data !== '0) fail($sformatf("word %h inside the padding of a cut frame", data));
      pad_words++;
      current_word++;
    end else if (current >= 0 && data === expected[sent[current]*KEEP_WORDS+current_word]) begin
      current_word++;
    end else if (current >= 0 && data === '0 && core_resets != current_core_mark) begin
      padding = 1'b1;
      frames_padded++;
      pad_words++;
      current_word++;
    end else begin
      int found;
      if (current >= 0) begin
        if (reset_events == current_mark) begin
          fail($sformatf("sent frame %0d stops after %0d words with no reset", current, current_word));
        end else if (core_resets != current_core_mark) begin
          fail($sformatf("sent frame %0d, cut by a core reset, stops after %0d words unpadded", current, current_word));
        end
        frames_cut++;
      end
      found = -1;
      for (int i = next_sent; i < sent.size() && found < 0; i++) begin
        if (data === expected[sent[i]*KEEP_WORDS]) found = i;
      end
      if (found < 0) begin
        fail($sformatf("word %h starts no frame that is still to come", data));
        current = -1;
        return;
      end
      current = found;
      current_word = 1;
      current_mark = reset_events;
      current_core_mark = core_resets;
      next_sent = found + 1;
    end
    if (current_word == KEEP_WORDS) begin
      if (padding) begin
        padding = 1'b0;
      end else begin
        sent_whole[current] = 1'b1;
        frames_whole++;
      end
      current = -1;
    end
  endtask

  // Registers start unknown, so the port is watched from the end of the first DAC reset on. A reset
  // must reach dac_valid within the four edges that it is held for.
  bit dac_started = 1'b0;
  int dac_reset_edges = 0;

  always @(posedge dac_clk) begin
    dac_reset_edges = dac_rst_n ? 0 : dac_reset_edges + 1;
    if (dac_rst_n) dac_started = 1'b1;
    if (dac_reset_edges >= 4 && dac_valid) fail("dac_valid high in DAC reset");
    if (dac_reset_edges == 4 && current >= 0) begin
      frames_cut++;
      padding = 1'b0;
      current = -1;
    end
  end

  always @(posedge dac_clk) begin
    if (dac_started && dac_valid && resets_phase) begin
      phase_word(dac_data);
    end else if (dac_started && dac_valid) begin
      int frame;
      int word;
      frame = words_out / KEEP_WORDS;
      word = words_out % KEEP_WORDS;
      if (words_out >= frames * KEEP_WORDS) begin
        fail($sformatf("extra word %h", dac_data));
      end else begin
        if (dac_data !== expected[words_out]) begin
          fail($sformatf("frame %0d word %0d is %h, model %h", frame, word, dac_data, expected[words_out]));
        end
        if (frame < UNITY_FRAMES) begin
          // sample 2w+8 and 2w+9 of the frame are beat w+4
          logic [15:0] source;
          int difference;
          source = beats[frame*HALF+word+DROP_WORDS];
          for (int half = 0; half < 2; half++) begin
            difference = int'($signed(dac_data[8*half +: 8])) - int'($signed(source[8*half +: 8]));
            if (difference < worst_low) worst_low = difference;
            if (difference > worst_high) worst_high = difference;
            if (difference < -1 || difference > 2) begin
              fail($sformatf("frame %0d sample %0d off by %0d", frame, 2*word+8+half, difference));
            end
          end
        end
      end
      words_out++;
    end
  end

  // stimulus on the falling edge; tags are random outside first beats
  task automatic send_frame(input int frame);
    if (resets_phase) begin
      sent.push_back(frame);
      sent_whole.push_back(1'b0);
    end
    for (int n = 0; n < HALF; n++) begin
      @(negedge core_clk);
      frm_valid = 1'b1;
      frm_start = n == 0;
      frm_data = beats[frame*HALF+n];
      ctl_gain = n == 0 ? control[frame+1][1:0] : 2'($urandom);
      wt_page = n == 0 ? control[frame+1][2] : 1'($urandom);
      ctl_bypass = n == 0 ? control[frame+1][3] : 1'($urandom);
    end
  endtask

  // The page request toggles `offset` cycles after the frame's first beat, or before it when negative,
  // and holds otherwise. The frame is picked to match the page that it will take.
  task automatic send_page_frame(input int offset, input int pick);
    logic page;
    int frame;
    page = offset <= 0 ? !wt_page : wt_page;
    frame = page ? UNITY_FRAMES + 2 * (pick % 5) : pick % UNITY_FRAMES;
    sent.push_back(frame);
    sent_whole.push_back(1'b0);
    for (int n = -3; n < HALF + 3; n++) begin
      @(negedge core_clk);
      if (n == offset) wt_page = !wt_page;
      frm_valid = n >= 0 && n < HALF;
      frm_start = n == 0;
      frm_data = frm_valid ? beats[frame*HALF+n] : 16'($urandom);
      if (n == 0) begin
        ctl_gain = control[frame+1][1:0];
        ctl_bypass = control[frame+1][3];
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      frm_valid = 1'b0;
      frm_start = 1'b0;
      frm_data = 16'($urandom);
    end
  endtask

  initial begin
    $readmemh({CASES, "lane_weights.hex"}, weights);
    $readmemh({CASES, "lane_control.hex"}, control);
    $readmemh({CASES, "lane_beats.hex"}, beats);
    $readmemh({CASES, "lane_expected.hex"}, expected);
    frames = int'(control[0]);
    if (frames == 0 || frames > MAX_FRAMES) begin
      $display("FAIL tb_lane: no vectors");
      $fatal(1);
    end

    // both resets, then the FIFO's clear handshake
    idle(8);
    core_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    idle(40);

    for (int frame = 0; frame < frames; frame++) begin
      if (frame % 5 == 4) idle(1 + $urandom % 5);
      send_frame(frame);
    end
    idle(200);

    // with no frame on its way the active page follows the request
    for (int page = 0; page < 2; page++) begin
      wt_page = 1'(page);
      idle(10);
      if (wt_page_act !== 1'(page)) fail($sformatf("wt_page_act %b with wt_page %0d", wt_page_act, page));
    end

    if (words_out != frames * KEEP_WORDS) fail($sformatf("%0d words out, expected %0d", words_out, frames * KEEP_WORDS));
    if (frame_errors != 0) fail($sformatf("%0d frame errors", frame_errors));
    if (fifo_drops != 0) fail($sformatf("%0d FIFO drops", fifo_drops));
    if (scan_out !== '0) fail("scan_out not tied low");
    $display("tb_lane: %0d frames, %0d DAC words, unity frames within %0d to +%0d of their samples",
             frames, words_out, worst_low, worst_high);

    // Page swaps next to a first beat. With the swap one or two cycles after it, the frame has taken
    // the old page while it is still in the frame builder, and wt_page_act must stay there until the
    // frame has read its last weight.
    resets_phase = 1'b1;
    page_watch = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        send_page_frame(offset, 5 * round + offset + 2);
        idle(120);
        if (watch_page.size() != 0) fail($sformatf("swap at %0d: frame still counted after 120 cycles", offset));
        if (wt_page_act !== wt_page) fail($sformatf("swap at %0d: wt_page_act %b does not follow %b", offset, wt_page_act, wt_page));
      end
    end
    page_watch = 1'b0;
    if (old_page_cycles < 4 * 20) fail($sformatf("old-page frames counted for only %0d cycles", old_page_cycles));
    if (current >= 0 || frames_whole != 10) fail($sformatf("%0d of 10 swap frames whole at the DAC", frames_whole));
    $display("tb_lane: swaps from two cycles before to two after a first beat, old page held for %0d cycles",
             old_page_cycles);

    // Second part: a DAC reset, a core reset and a stopped DAC clock, each in mid-traffic. The unity
    // frames are sent again, so their first words must tell them apart.
    for (int a = 0; a < UNITY_FRAMES; a++) begin
      for (int b = a + 1; b < UNITY_FRAMES; b++) begin
        if (expected[a*KEEP_WORDS] === expected[b*KEEP_WORDS]) fail($sformatf("frames %0d and %0d start alike", a, b));
      end
    end
    frames_whole = 0;
    for (int i = 0; i < 120; i++) begin
      if (i == 20) begin
        fork
          begin
            @(negedge dac_clk);
            dac_rst_n = 1'b0;
            reset_events++;
            repeat (6) @(negedge dac_clk);
            dac_rst_n = 1'b1;
          end
        join_none
      end
      if (i == 50) begin
        // a core reset alone, three words into a frame at the DAC
        int wait_cycles;
        wait_cycles = 0;
        while (!(current >= 0 && current_word == 3) && wait_cycles < 200) begin
          idle(1);
          wait_cycles++;
        end
        if (wait_cycles == 200) fail("no frame leaving the DAC port for the core reset");
        core_rst_n = 1'b0;
        reset_events++;
        core_resets++;
        idle(6);
        core_rst_n = 1'b1;
        // The lane takes a beat from the fourth edge after its reset input is seen high.
        idle(3);
        first_after_reset = sent.size();
      end
      if (i == 80) begin
        fork
          begin
            dac_run = 1'b0;
            #300ns;
            dac_run = 1'b1;
          end
        join_none
      end
      send_frame(i % UNITY_FRAMES);
    end
    idle(300);

    if (current >= 0) fail($sformatf("sent frame %0d stops after %0d words", current, current_word));
    if (frames_padded != 1) fail($sformatf("%0d frames padded after the core reset, expected 1", frames_padded));
    if (!sent_whole[first_after_reset]) fail("the first frame after the core reset is missing");
    for (int i = sent.size() - 10; i < sent.size(); i++) begin
      if (!sent_whole[i]) fail($sformatf("sent frame %0d, after all events, is missing", i));
    end
    if (fifo_drops == 0) fail("no frame dropped at the FIFO");
    if (frame_errors != 0) fail($sformatf("%0d frame errors", frame_errors));
    $display("tb_lane: resets and a stopped DAC clock: %0d frames sent, %0d whole, %0d cut and %0d padded with %0d zero words at the DAC, %0d dropped at the FIFO",
             sent.size(), frames_whole, frames_cut, frames_padded, pad_words, fifo_drops);

    if (errors == 0) begin
      $display("PASS tb_lane");
      $finish;
    end else begin
      $display("FAIL tb_lane: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
