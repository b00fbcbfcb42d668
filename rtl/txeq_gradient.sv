// Block LMS gradient of one epoch. For each frame and lane in turn, the
// reference frame and then the loopback frame are read from the capture
// memories into the forward transform, one pair every PAIR_CYCLES. The
// reference bins are kept by word, each loopback bin gives its error word and
// the direct update at once, and the image updates follow from the stored
// errors in the gap before the next reference frame leaves the transform.
module txeq_gradient
  import txeq_pkg::*;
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
  localparam int PAIR_CYCLES = 3 * HALF + 4;
  localparam int CYCLE_W = $clog2(PAIR_CYCLES);
  localparam int ERROR_W = BIN_W + 1;
  localparam int PRODUCT_W = 2 * ERROR_W;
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
    if (take_loop) begin
      error_re[word_index] <= ERROR_W'(ref_re[word_index]) - ERROR_W'(word_re);
      error_im[word_index] <= ERROR_W'(ref_im[word_index]) - ERROR_W'(word_im);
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
    end else if (take_loop && word_count == LAST_WORD) begin
      image_active <= 1'b1;
      image_word <= '0;
    end else if (image_active) begin
      image_active <= image_word != LAST_WORD;
      image_word <= image_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_loop && word_count == LAST_WORD)
      image_lane <= word_lane;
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
      grad_valid <= take_loop || image_active;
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
      grad_first <= word_index == '0;
      grad_addr <= {word_lane, 1'b0, word_index};
      grad_e_re <= ERROR_W'(ref_re[word_index]) - ERROR_W'(word_re);
      grad_e_im <= ERROR_W'(ref_im[word_index]) - ERROR_W'(word_im);
      grad_r_re <= ref_re[word_index];
      grad_r_im <= ref_im[word_index];
    end
  end

  // Word 0 holds two real bins, so its products pair the parts differently.
  logic                      factor_valid;
  logic [ACC_ADDR_W-1:0]     factor_addr;
  logic signed [ERROR_W-1:0] factor_e_re;
  logic signed [ERROR_W-1:0] factor_e_im;
  logic signed [ERROR_W-1:0] factor_x;
  logic signed [ERROR_W-1:0] factor_y;
  logic signed [ERROR_W-1:0] factor_z;
  logic signed [ERROR_W-1:0] factor_w;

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
        factor_x <= ERROR_W'(grad_r_re);
        factor_y <= '0;
        factor_z <= '0;
        factor_w <= ERROR_W'(grad_r_im);
      end
      2'b11: begin
        factor_x <= ERROR_W'(grad_r_im);
        factor_y <= '0;
        factor_z <= '0;
        factor_w <= ERROR_W'(grad_r_re);
      end
      2'b01: begin
        factor_x <= ERROR_W'(grad_r_re);
        factor_y <= -ERROR_W'(grad_r_im);
        factor_z <= ERROR_W'(grad_r_im);
        factor_w <= ERROR_W'(grad_r_re);
      end
      default: begin
        factor_x <= ERROR_W'(grad_r_re);
        factor_y <= ERROR_W'(grad_r_im);
        factor_z <= -ERROR_W'(grad_r_im);
        factor_w <= ERROR_W'(grad_r_re);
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

  // step size: rr(g, mu) taken as (g >>> mu) plus the last bit shifted out
  function automatic logic shifted_out(input logic signed [PRODUCT_W:0] value, input logic [4:0] shift);
    logic [PRODUCT_W+1:0] mask;
    mask = (PRODUCT_W + 2)'(1) << shift >> 1;
    return |({value[PRODUCT_W], value} & mask);
  endfunction

  logic                      shift_valid;
  logic [ACC_ADDR_W-1:0]     shift_addr;
  logic signed [PRODUCT_W:0] shift_re;
  logic signed [PRODUCT_W:0] shift_im;
  logic                      round_re;
  logic                      round_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_valid <= 1'b0;
    else
      shift_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    shift_addr <= sum_addr;
    shift_re <= sum_re >>> mu;
    shift_im <= sum_im >>> mu;
    round_re <= shifted_out(sum_re, mu);
    round_im <= shifted_out(sum_im, mu);
  end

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
    req_data <= {ACC_W'(shift_im) + ACC_W'(round_im), ACC_W'(shift_re) + ACC_W'(round_re)};
  end

endmodule
