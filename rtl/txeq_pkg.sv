package txeq_pkg;

  // transform length, 16 to 64
  localparam int FFT_POINTS = 32;

  localparam int HALF = FFT_POINTS / 2;
  localparam int STAGES = $clog2(HALF);
  localparam int OVERLAP = 8;
  localparam int KEEP_WORDS = (FFT_POINTS - OVERLAP) / 2;
  localparam int DROP_WORDS = OVERLAP / 2;
  localparam int LANES = 4;

  // datapath widths, each part of a complex word
  localparam int SAMPLE_W = 8;
  localparam int BIN_W = 10 + STAGES;
  localparam int EQ_W = 12 + STAGES;
  localparam int INV_W = 13 + STAGES;

  // weight word
  localparam int WD_W = 12;
  localparam int WI_W = 11;
  localparam int WEIGHT_W = 2 * WD_W + 2 * WI_W;
  localparam int WT_ADDR_W = STAGES + 1;

  // accumulator entries: lane, image, bin word
  localparam int ACC_W = 32;
  localparam int ACC_ENTRIES = LANES * 2 * HALF;
  localparam int ACC_ADDR_W = $clog2(ACC_ENTRIES);

  // capture memories: 16 frames of HALF entries
  localparam int CAPTURE_FRAMES = 16;
  localparam int FRAME_ADDR_W = $clog2(CAPTURE_FRAMES * HALF);

  // scan chains
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // bin word at position p of the image-pair order: 0, HALF/2, 1, HALF-1, 2, HALF-2, ...
  function automatic int bin_at(input int position);
    if (position == 0) return 0;
    if (position == 1) return HALF / 2;
    if (position % 2 == 0) return position / 2;
    return HALF - (position - 1) / 2;
  endfunction

endpackage
