// Block LMS gradient of one epoch. For each frame and lane in turn we feed the
// shared forward transform the reference frame and then the error frame, which
// is formed in time from both capture memories at the kept positions, so a pair
// takes 2 x HALF cycles with no gap. Reference bins are kept by word in two banks
// (one per lane parity), and each error bin is stored as it leaves the transform.
// The updates then run at one a cycle, direct and image for every word in bin
// order, while the transform already delivers the next pair.
module txeq_gradient
  import txeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [4:0]              mu,
  input  logic [1:0]              gain,
  output logic                    done,

  output logic                    ref_enable,
  output logic [FRAME_ADDR_W-1:0] ref_addr,
  input  logic [63:0]             ref_data,
  output logic                    loop_enable,
  output logic [FRAME_ADDR_W-1:0] loop_addr,
  input  logic [63:0]             loop_data,

  output logic                    req_valid,
  output logic [ACC_ADDR_W-1:0]   req_addr,
  output logic [2*ACC_W-1:0]      req_data
);

  localparam int PAIRS = CAPTURE_FRAMES * LANES;
  localparam int PAIR_W = $clog2(PAIRS);
  localparam int CYCLE_W = STAGES + 1;
  localparam int LAG_BEATS = OVERLAP / 4;
  localparam int PRODUCT_W = 2 * BIN_W;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int STEP_W = SUM_W + 8;
  localparam int UPDATES = PAIRS * 2 * HALF;

  // feed schedule: reference beats, then error beats
  logic               feeding;
  logic [PAIR_W-1:0]  pair;
  logic [CYCLE_W-1:0] cycle;
  logic               error_half;
  logic [STAGES-1:0]  beat;
  logic               kept;

  assign error_half = cycle[STAGES];
  assign beat = cycle[STAGES-1:0];
  assign kept = beat >= STAGES'(DROP_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      pair <= '0;
      cycle <= '0;
    end else if (start) begin
      feeding <= 1'b1;
      pair <= '0;
      cycle <= '0;
    end else if (feeding) begin
      cycle <= cycle + 1'b1;
      if (cycle == '1) begin
        pair <= pair + 1'b1;
        feeding <= pair != PAIR_W'(PAIRS - 1);
      end
    end
  end

  // Error beat n takes reference entry n - 2 and loopback entry n; beats 0 to 3 are zero and read nothing.
  assign ref_enable = feeding && (!error_half || kept);
  assign ref_addr = {pair[PAIR_W-1:2], error_half ? beat - STAGES'(LAG_BEATS) : beat};
  assign loop_enable = feeding && error_half && kept;
  assign loop_addr = {pair[PAIR_W-1:2], beat};

  // memory read
  logic       fetch_valid;
  logic       fetch_first;
  logic       fetch_error;
  logic       fetch_kept;
  logic [1:0] fetch_lane;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= feeding;
  end

  always_ff @(posedge clk) begin
    fetch_first <= beat == '0;
    fetch_error <= error_half;
    fetch_kept <= kept;
    fetch_lane <= pair[1:0];
  end

  // lane slices of both memories
  logic        slice_valid;
  logic        slice_first;
  logic        slice_error;
  logic        slice_kept;
  logic [15:0] slice_ref;
  logic [15:0] slice_loop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_valid <= 1'b0;
    else
      slice_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    slice_first <= fetch_first;
    slice_error <= fetch_error;
    slice_kept <= fetch_kept;
    slice_ref <= ref_data[16 * fetch_lane +: 16];
    slice_loop <= {loop_data[32 + 8 * fetch_lane +: 8], loop_data[8 * fetch_lane +: 8]};
  end

  // Error beats compare the loopback with the reference through the output gain,
  // which the DAC samples carry too. The shift gets its own stage.
  function automatic logic [SAMPLE_W-1:0] amplified(input logic signed [SAMPLE_W-1:0] sample,
                                                    input logic [1:0] shift);
    logic signed [SAMPLE_W+2:0] wide;
    wide = (SAMPLE_W + 3)'(sample) <<< shift;
    if (wide[SAMPLE_W+2:SAMPLE_W-1] != '0 && wide[SAMPLE_W+2:SAMPLE_W-1] != '1)
      return {wide[SAMPLE_W+2], {(SAMPLE_W - 1){!wide[SAMPLE_W+2]}}};
    return wide[SAMPLE_W-1:0];
  endfunction

  logic        target_valid;
  logic        target_first;
  logic        target_error;
  logic        target_kept;
  logic [15:0] target_ref;
  logic [15:0] target_loop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      target_valid <= 1'b0;
    else
      target_valid <= slice_valid;
  end

  always_ff @(posedge clk) begin
    target_first <= slice_first;
    target_error <= slice_error;
    target_kept <= slice_kept;
    target_loop <= slice_loop;
    if (slice_error)
      target_ref <= {amplified(slice_ref[15:8], gain), amplified(slice_ref[7:0], gain)};
    else
      target_ref <= slice_ref;
  end

  // transform input: reference beat or error beat
  function automatic logic [SAMPLE_W-1:0] error_sample(input logic signed [SAMPLE_W-1:0] target,
                                                       input logic signed [SAMPLE_W-1:0] loop);
    logic signed [SAMPLE_W:0] difference;
    difference = (SAMPLE_W + 1)'(target) - (SAMPLE_W + 1)'(loop);
    if (difference[SAMPLE_W] != difference[SAMPLE_W-1])
      return {difference[SAMPLE_W], {(SAMPLE_W - 1){!difference[SAMPLE_W]}}};
    return difference[SAMPLE_W-1:0];
  endfunction

  logic        beat_valid;
  logic        beat_start;
  logic [15:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= target_valid;
  end

  always_ff @(posedge clk) begin
    beat_start <= target_first;
    if (!target_error)
      beat_data <= target_ref;
    else if (target_kept)
      beat_data <= {error_sample(target_ref[15:8], target_loop[15:8]),
                    error_sample(target_ref[7:0], target_loop[7:0])};
    else
      beat_data <= '0;
  end

  // shared forward transform
  logic                    bin_valid;
  logic                    bin_start;
  logic [STAGES-1:0]       bin_word;
  logic signed [BIN_W-1:0] bin_re;
  logic signed [BIN_W-1:0] bin_im;

  txeq_fwd_transform u_transform (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid),
    .in_start  (beat_start),
    .in_data   (beat_data),
    .out_valid (bin_valid),
    .out_start (bin_start),
    .out_word  (bin_word),
    .out_re    (bin_re),
    .out_im    (bin_im)
  );

  // bin words, tagged reference or error and with their lane
  logic                    word_valid;
  logic                    word_error;
  logic                    word_first;
  logic [1:0]              word_lane;
  logic [STAGES-1:0]       word_index;
  logic [STAGES-1:0]       word_position;
  logic signed [BIN_W-1:0] word_re;
  logic signed [BIN_W-1:0] word_im;
  logic                    expect_error;
  logic [1:0]              lane_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      expect_error <= 1'b0;
      lane_count <= '0;
    end else begin
      word_valid <= bin_valid;
      if (start) begin
        expect_error <= 1'b0;
        lane_count <= '0;
      end else if (bin_valid && bin_start) begin
        expect_error <= !expect_error;
        if (expect_error)
          lane_count <= lane_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      if (bin_start) begin
        word_error <= expect_error;
        word_lane <= lane_count;
        word_position <= '0;
      end else begin
        word_position <= word_position + 1'b1;
      end
    end
    word_first <= bin_valid && bin_start;
    word_index <= bin_word;
    word_re <= bin_re;
    word_im <= bin_im;
  end

  // reference bins by word, one bank per lane parity
  logic signed [BIN_W-1:0] ref_re [2][HALF];
  logic signed [BIN_W-1:0] ref_im [2][HALF];

  always_ff @(posedge clk) begin
    if (word_valid && !word_error) begin
      ref_re[word_lane[0]][word_index] <= word_re;
      ref_im[word_lane[0]][word_index] <= word_im;
    end
  end

  // error bins by position, with their word
  logic [STAGES-1:0]       error_word [HALF];
  logic signed [BIN_W-1:0] error_re [HALF];
  logic signed [BIN_W-1:0] error_im [HALF];

  always_ff @(posedge clk) begin
    if (word_valid && word_error) begin
      error_word[word_position] <= word_index;
      error_re[word_position] <= word_re;
      error_im[word_position] <= word_im;
    end
  end

  // Updates of a pair start on the cycle after its first error word and take two
  // steps a position, so they never overtake the error words still arriving and
  // end just as the next pair's first error word is stored.
  logic                update_run;
  logic [STAGES:0]     update_step;
  logic [1:0]          update_lane;
  logic [STAGES-1:0]   update_position;
  logic                update_image;

  assign update_position = update_step[STAGES:1];
  assign update_image = update_step[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_run <= 1'b0;
      update_step <= '0;
    end else if (word_valid && word_error && word_first) begin
      update_run <= 1'b1;
      update_step <= '0;
    end else if (update_run) begin
      update_run <= update_step != '1;
      update_step <= update_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_error && word_first)
      update_lane <= word_lane;
  end

  // error operand
  logic                    operand_valid;
  logic                    operand_image;
  logic [1:0]              operand_lane;
  logic [STAGES-1:0]       operand_word;
  logic signed [BIN_W-1:0] operand_e_re;
  logic signed [BIN_W-1:0] operand_e_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= update_run;
  end

  always_ff @(posedge clk) begin
    operand_image <= update_image;
    operand_lane <= update_lane;
    operand_word <= error_word[update_position];
    operand_e_re <= error_re[update_position];
    operand_e_im <= error_im[update_position];
  end

  // Reference factors. Direct takes R[k] and image R[M-k], with the same pairing of
  // parts and only the signs of the sums swapped. Word 0 holds two real bins, so
  // each of its parts takes one product and the image crosses the parts.
  logic                    factor_valid;
  logic                    factor_image;
  logic [ACC_ADDR_W-1:0]   factor_addr;
  logic signed [BIN_W-1:0] factor_e_re;
  logic signed [BIN_W-1:0] factor_e_im;
  logic signed [BIN_W-1:0] factor_x;
  logic signed [BIN_W-1:0] factor_y;
  logic signed [BIN_W-1:0] factor_z;
  logic signed [BIN_W-1:0] factor_w;
  logic [STAGES-1:0]       partner;
  logic signed [BIN_W-1:0] partner_re;
  logic signed [BIN_W-1:0] partner_im;

  assign partner = operand_image ? STAGES'(HALF) - operand_word : operand_word;
  assign partner_re = ref_re[operand_lane[0]][partner];
  assign partner_im = ref_im[operand_lane[0]][partner];

  always_ff @(posedge clk) begin
    if (!rst_n)
      factor_valid <= 1'b0;
    else
      factor_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    factor_image <= operand_image;
    factor_addr <= {operand_lane, operand_image, operand_word};
    factor_e_re <= operand_e_re;
    factor_e_im <= operand_e_im;
    if (operand_word == '0) begin
      factor_x <= operand_image ? partner_im : partner_re;
      factor_y <= '0;
      factor_z <= '0;
      factor_w <= operand_image ? partner_re : partner_im;
    end else begin
      factor_x <= partner_re;
      factor_y <= partner_im;
      factor_z <= partner_im;
      factor_w <= partner_re;
    end
  end

  // products
  logic                        product_valid;
  logic                        product_image;
  logic [ACC_ADDR_W-1:0]       product_addr;
  logic signed [PRODUCT_W-1:0] product_a;
  logic signed [PRODUCT_W-1:0] product_b;
  logic signed [PRODUCT_W-1:0] product_c;
  logic signed [PRODUCT_W-1:0] product_d;

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= factor_valid;
  end

  always_ff @(posedge clk) begin
    product_image <= factor_image;
    product_addr <= factor_addr;
    product_a <= factor_e_re * factor_x;
    product_b <= factor_e_im * factor_y;
    product_c <= factor_e_re * factor_z;
    product_d <= factor_e_im * factor_w;
  end

  // gradient sums
  logic                    sum_valid;
  logic [ACC_ADDR_W-1:0]   sum_addr;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_addr <= product_addr;
    if (product_image) begin
      sum_re <= SUM_W'(product_a) - SUM_W'(product_b);
      sum_im <= SUM_W'(product_d) + SUM_W'(product_c);
    end else begin
      sum_re <= SUM_W'(product_a) + SUM_W'(product_b);
      sum_im <= SUM_W'(product_d) - SUM_W'(product_c);
    end
  end

  // step sat32(rr(G * 2^8, mu)), taken as the scaled sum shifted right plus the last bit shifted out
  function automatic logic shifted_out(input logic signed [STEP_W-1:0] value, input logic [4:0] shift);
    logic [STEP_W-1:0] mask;
    mask = STEP_W'(1) << shift >> 1;
    return |(value & mask);
  endfunction

  logic signed [STEP_W-1:0] scaled_re;
  logic signed [STEP_W-1:0] scaled_im;
  logic                     shift_valid;
  logic [ACC_ADDR_W-1:0]    shift_addr;
  logic signed [STEP_W-1:0] shift_re;
  logic signed [STEP_W-1:0] shift_im;
  logic                     round_re;
  logic                     round_im;

  assign scaled_re = STEP_W'(sum_re) <<< 8;
  assign scaled_im = STEP_W'(sum_im) <<< 8;

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_valid <= 1'b0;
    else
      shift_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    shift_addr <= sum_addr;
    shift_re <= scaled_re >>> mu;
    shift_im <= scaled_im >>> mu;
    round_re <= shifted_out(scaled_re, mu);
    round_im <= shifted_out(scaled_im, mu);
  end

  function automatic logic [ACC_W-1:0] saturate(input logic signed [STEP_W-1:0] value);
    if (&value[STEP_W-1:ACC_W-1] || !(|value[STEP_W-1:ACC_W-1]))
      return value[ACC_W-1:0];
    return {value[STEP_W-1], {(ACC_W - 1){!value[STEP_W-1]}}};
  endfunction

  // updates
  logic [$clog2(UPDATES + 1)-1:0] update_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      done <= 1'b0;
      update_count <= '0;
    end else begin
      req_valid <= shift_valid;
      done <= shift_valid && update_count == ($bits(update_count))'(UPDATES - 1);
      if (start)
        update_count <= '0;
      else if (shift_valid)
        update_count <= update_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    req_addr <= shift_addr;
    req_data <= {saturate(shift_im + STEP_W'(round_im)), saturate(shift_re + STEP_W'(round_re))};
  end

endmodule
