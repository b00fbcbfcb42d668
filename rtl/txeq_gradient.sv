// Block LMS gradient of one epoch. For each frame and lane in turn, the
// reference frame and then the loopback frame are read from the capture
// memories into the forward transform, one pair every PAIR_CYCLES. The
// reference bins are kept by word. Each loopback bin is taken from the target,
// the reference delayed by half the overlap, which gives its error word and
// the direct update, and the image updates follow from the stored errors in
// the gap before the next reference frame leaves the transform.
module txeq_gradient
  import txeq_pkg::*;
  import txeq_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [4:0]              mu,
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

  localparam int FRAME_W = $clog2(CAPTURE_FRAMES);
  localparam int PAIRS = CAPTURE_FRAMES * LANES;
  localparam int PAIR_W = $clog2(PAIRS);
  localparam int PAIR_CYCLES = 3 * HALF + 8;
  localparam int CYCLE_W = $clog2(PAIR_CYCLES);
  localparam int ERROR_W = BIN_W + 2;
  localparam int FACTOR_W = BIN_W + 1;
  localparam int PRODUCT_W = ERROR_W + FACTOR_W;
  localparam int TWIDDLE_W = 12;
  localparam int ROTATED_W = BIN_W + TWIDDLE_W + 1;
  localparam int STEP_W = PRODUCT_W + 9;
  localparam int UPDATES = PAIRS * 2 * HALF;
  localparam logic [STAGES-1:0] LAST_WORD = STAGES'(HALF - 1);

  // feed schedule: reference reads, loopback reads, then a gap for the image updates
  logic              feeding;
  logic [PAIR_W-1:0] pair;
  logic [CYCLE_W-1:0] cycle;
  logic              read_ref;
  logic              read_loop;

  assign read_ref = feeding && cycle < CYCLE_W'(HALF);
  assign read_loop = feeding && cycle >= CYCLE_W'(HALF) && cycle < CYCLE_W'(2 * HALF);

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
      cycle <= cycle == CYCLE_W'(PAIR_CYCLES - 1) ? '0 : cycle + 1'b1;
      if (cycle == CYCLE_W'(PAIR_CYCLES - 1)) begin
        pair <= pair + 1'b1;
        feeding <= pair != PAIR_W'(PAIRS - 1);
      end
    end
  end

  assign ref_enable = read_ref;
  assign loop_enable = read_loop;
  assign ref_addr = {pair[PAIR_W-1:2], cycle[STAGES-1:0]};
  assign loop_addr = {pair[PAIR_W-1:2], cycle[STAGES-1:0]};

  // lane slice of each entry into the transform
  logic       fetch_valid;
  logic       fetch_loop;
  logic       fetch_first;
  logic [1:0] fetch_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_ref || read_loop;
    end
  end

  always_ff @(posedge clk) begin
    fetch_loop <= read_loop;
    fetch_first <= cycle[STAGES-1:0] == '0;
    fetch_lane <= pair[1:0];
  end

  logic        beat_valid;
  logic        beat_start;
  logic [15:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    beat_start <= fetch_first;
    if (fetch_loop)
      beat_data <= {loop_data[32 + 8 * fetch_lane +: 8], loop_data[8 * fetch_lane +: 8]};
    else
      beat_data <= ref_data[16 * fetch_lane +: 16];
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

  // bin words, tagged reference or loopback and with their lane
  logic                    word_valid;
  logic                    word_loop;
  logic [1:0]              word_lane;
  logic [STAGES-1:0]       word_index;
  logic [STAGES-1:0]       word_count;
  logic signed [BIN_W-1:0] word_re;
  logic signed [BIN_W-1:0] word_im;
  logic                    expect_loop;
  logic [1:0]              lane_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      expect_loop <= 1'b0;
      lane_count <= '0;
    end else begin
      word_valid <= bin_valid;
      if (start) begin
        expect_loop <= 1'b0;
        lane_count <= '0;
      end else if (bin_valid && bin_start) begin
        expect_loop <= !expect_loop;
        if (expect_loop)
          lane_count <= lane_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      if (bin_start) begin
        word_loop <= expect_loop;
        word_lane <= lane_count;
        word_count <= '0;
      end else begin
        word_count <= word_count + 1'b1;
      end
    end
    word_index <= bin_word;
    word_re <= bin_re;
    word_im <= bin_im;
  end

  // reference bins and error words, both by bin word
  logic signed [BIN_W-1:0]   ref_re [HALF];
  logic signed [BIN_W-1:0]   ref_im [HALF];
  logic signed [ERROR_W-1:0] error_re [HALF];
  logic signed [ERROR_W-1:0] error_im [HALF];
  logic                      take_ref;
  logic                      take_loop;

  assign take_ref = word_valid && !word_loop;
  assign take_loop = word_valid && word_loop;

  always_ff @(posedge clk) begin
    if (take_ref) begin
      ref_re[word_index] <= word_re;
      ref_im[word_index] <= word_im;
    end
  end

  // D[k] = exp(-2 pi j 4k / N) is the forward twiddle at 2k.
  logic signed [TWIDDLE_W-1:0] delay_re [HALF];
  logic signed [TWIDDLE_W-1:0] delay_im [HALF];

  for (genvar k = 0; k < HALF; k++) begin : g_delay
    assign delay_re[k] = fwd_tw_re(FFT_POINTS, (2 * k) % HALF);
    assign delay_im[k] = fwd_tw_im(FFT_POINTS, (2 * k) % HALF);
  end

  // target operands
  logic                        target_valid;
  logic                        target_last;
  logic [1:0]                  target_lane;
  logic [STAGES-1:0]           target_word;
  logic signed [BIN_W-1:0]     target_r_re;
  logic signed [BIN_W-1:0]     target_r_im;
  logic signed [BIN_W-1:0]     target_b_re;
  logic signed [BIN_W-1:0]     target_b_im;
  logic signed [TWIDDLE_W-1:0] target_d_re;
  logic signed [TWIDDLE_W-1:0] target_d_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      target_valid <= 1'b0;
    else
      target_valid <= take_loop;
  end

  always_ff @(posedge clk) begin
    target_last <= word_count == LAST_WORD;
    target_lane <= word_lane;
    target_word <= word_index;
    target_r_re <= ref_re[word_index];
    target_r_im <= ref_im[word_index];
    target_b_re <= word_re;
    target_b_im <= word_im;
    target_d_re <= delay_re[word_index];
    target_d_im <= delay_im[word_index];
  end

  // target products
  logic                        turn_valid;
  logic                        turn_last;
  logic [1:0]                  turn_lane;
  logic [STAGES-1:0]           turn_word;
  logic signed [BIN_W-1:0]     turn_r_re;
  logic signed [BIN_W-1:0]     turn_r_im;
  logic signed [BIN_W-1:0]     turn_b_re;
  logic signed [BIN_W-1:0]     turn_b_im;
  logic signed [ROTATED_W-1:0] turn_rere;
  logic signed [ROTATED_W-1:0] turn_imim;
  logic signed [ROTATED_W-1:0] turn_reim;
  logic signed [ROTATED_W-1:0] turn_imre;

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn_valid <= 1'b0;
    else
      turn_valid <= target_valid;
  end

  always_ff @(posedge clk) begin
    turn_last <= target_last;
    turn_lane <= target_lane;
    turn_word <= target_word;
    turn_r_re <= target_r_re;
    turn_r_im <= target_r_im;
    turn_b_re <= target_b_re;
    turn_b_im <= target_b_im;
    turn_rere <= target_r_re * target_d_re;
    turn_imim <= target_r_im * target_d_im;
    turn_reim <= target_r_re * target_d_im;
    turn_imre <= target_r_im * target_d_re;
  end

  // target sums with the rounding constant; word 0 is its own target
  logic                        aim_valid;
  logic                        aim_last;
  logic [1:0]                  aim_lane;
  logic [STAGES-1:0]           aim_word;
  logic signed [BIN_W-1:0]     aim_r_re;
  logic signed [BIN_W-1:0]     aim_r_im;
  logic signed [BIN_W-1:0]     aim_b_re;
  logic signed [BIN_W-1:0]     aim_b_im;
  logic signed [ROTATED_W-1:0] aim_re;
  logic signed [ROTATED_W-1:0] aim_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      aim_valid <= 1'b0;
    else
      aim_valid <= turn_valid;
  end

  always_ff @(posedge clk) begin
    aim_last <= turn_last;
    aim_lane <= turn_lane;
    aim_word <= turn_word;
    aim_r_re <= turn_r_re;
    aim_r_im <= turn_r_im;
    aim_b_re <= turn_b_re;
    aim_b_im <= turn_b_im;
    if (turn_word == '0) begin
      aim_re <= ROTATED_W'(turn_r_re) <<< 10;
      aim_im <= ROTATED_W'(turn_r_im) <<< 10;
    end else begin
      aim_re <= turn_rere - turn_imim + ROTATED_W'(512);
      aim_im <= turn_reim + turn_imre + ROTATED_W'(512);
    end
  end

  // error words
  logic signed [ERROR_W-1:0] error_now_re;
  logic signed [ERROR_W-1:0] error_now_im;

  assign error_now_re = ERROR_W'(aim_re >>> 10) - ERROR_W'(aim_b_re);
  assign error_now_im = ERROR_W'(aim_im >>> 10) - ERROR_W'(aim_b_im);

  always_ff @(posedge clk) begin
    if (aim_valid) begin
      error_re[aim_word] <= error_now_re;
      error_im[aim_word] <= error_now_im;
    end
  end

  // image updates once the loopback frame has left the transform
  logic              image_active;
  logic [STAGES-1:0] image_word;
  logic [STAGES-1:0] image_partner;
  logic [1:0]        image_lane;

  assign image_partner = STAGES'(HALF) - image_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_active <= 1'b0;
      image_word <= '0;
    end else if (aim_valid && aim_last) begin
      image_active <= 1'b1;
      image_word <= '0;
    end else if (image_active) begin
      image_active <= image_word != LAST_WORD;
      image_word <= image_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aim_valid && aim_last)
      image_lane <= aim_lane;
  end

  // gradient operands
  logic                      grad_valid;
  logic                      grad_image;
  logic                      grad_first;
  logic [ACC_ADDR_W-1:0]     grad_addr;
  logic signed [ERROR_W-1:0] grad_e_re;
  logic signed [ERROR_W-1:0] grad_e_im;
  logic signed [BIN_W-1:0]   grad_r_re;
  logic signed [BIN_W-1:0]   grad_r_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grad_valid <= 1'b0;
    else
      grad_valid <= aim_valid || image_active;
  end

  always_ff @(posedge clk) begin
    if (image_active) begin
      grad_image <= 1'b1;
      grad_first <= image_word == '0;
      grad_addr <= {image_lane, 1'b1, image_word};
      grad_e_re <= error_re[image_word];
      grad_e_im <= error_im[image_word];
      grad_r_re <= ref_re[image_partner];
      grad_r_im <= ref_im[image_partner];
    end else begin
      grad_image <= 1'b0;
      grad_first <= aim_word == '0;
      grad_addr <= {aim_lane, 1'b0, aim_word};
      grad_e_re <= error_now_re;
      grad_e_im <= error_now_im;
      grad_r_re <= aim_r_re;
      grad_r_im <= aim_r_im;
    end
  end

  // Word 0 holds two real bins, so its products pair the parts differently.
  logic                      factor_valid;
  logic [ACC_ADDR_W-1:0]     factor_addr;
  logic signed [ERROR_W-1:0] factor_e_re;
  logic signed [ERROR_W-1:0] factor_e_im;
  logic signed [FACTOR_W-1:0] factor_x;
  logic signed [FACTOR_W-1:0] factor_y;
  logic signed [FACTOR_W-1:0] factor_z;
  logic signed [FACTOR_W-1:0] factor_w;

  always_ff @(posedge clk) begin
    if (!rst_n)
      factor_valid <= 1'b0;
    else
      factor_valid <= grad_valid;
  end

  always_ff @(posedge clk) begin
    factor_addr <= grad_addr;
    factor_e_re <= grad_e_re;
    factor_e_im <= grad_e_im;
    case ({grad_first, grad_image})
      2'b10: begin
        factor_x <= FACTOR_W'(grad_r_re);
        factor_y <= '0;
        factor_z <= '0;
        factor_w <= FACTOR_W'(grad_r_im);
      end
      2'b11: begin
        factor_x <= FACTOR_W'(grad_r_im);
        factor_y <= '0;
        factor_z <= '0;
        factor_w <= FACTOR_W'(grad_r_re);
      end
      2'b01: begin
        factor_x <= FACTOR_W'(grad_r_re);
        factor_y <= -FACTOR_W'(grad_r_im);
        factor_z <= FACTOR_W'(grad_r_im);
        factor_w <= FACTOR_W'(grad_r_re);
      end
      default: begin
        factor_x <= FACTOR_W'(grad_r_re);
        factor_y <= FACTOR_W'(grad_r_im);
        factor_z <= -FACTOR_W'(grad_r_im);
        factor_w <= FACTOR_W'(grad_r_re);
      end
    endcase
  end

  // products
  logic                        product_valid;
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
    product_addr <= factor_addr;
    product_a <= factor_e_re * factor_x;
    product_b <= factor_e_im * factor_y;
    product_c <= factor_e_re * factor_z;
    product_d <= factor_e_im * factor_w;
  end

  // gradient sums
  logic                          sum_valid;
  logic [ACC_ADDR_W-1:0]         sum_addr;
  logic signed [PRODUCT_W:0]     sum_re;
  logic signed [PRODUCT_W:0]     sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_addr <= product_addr;
    sum_re <= (PRODUCT_W + 1)'(product_a) + (PRODUCT_W + 1)'(product_b);
    sum_im <= (PRODUCT_W + 1)'(product_c) + (PRODUCT_W + 1)'(product_d);
  end

  // step: sat32(rr(g * 2^8, mu)), taken as the scaled sum shifted right plus the last bit shifted out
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
