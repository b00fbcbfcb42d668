// Window constraint on the eight accumulator responses. For each response the
// first pass reads the HALF entries once per tap and sums the taps h[0..TAPS-1]
// into a small buffer, the second pass turns the taps back into bins and writes
// every entry of the response. Both passes share one pipelined multiplier and
// an exact accumulator whose carry into the upper half is taken a cycle late.
module txeq_window
  import txeq_pkg::*;
  import txeq_tables_pkg::*;
  import txeq_adapt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  output logic                  done,
  output logic                  busy,

  output logic                  req_valid,
  output logic [1:0]            req_op,
  output logic [ACC_ADDR_W-1:0] req_addr,
  output logic [2*ACC_W-1:0]    req_data,
  output logic [3:0]            req_tag,

  input  logic                  resp_valid,
  input  logic [3:0]            resp_tag,
  input  logic [ACC_ADDR_W-1:0] resp_addr,
  input  logic [2*ACC_W-1:0]    resp_data
);

  localparam int TAPS = OVERLAP + 1;
  localparam int RESPONSES = 2 * LANES;
  localparam int RESPONSE_W = $clog2(RESPONSES);
  localparam int INDEX_W = STAGES + 1;
  localparam int BIN_COUNT_W = STAGES + 1;
  localparam int TAP_SHIFT = STAGES + 12;
  localparam int BIN_SHIFT = 22;
  localparam int COEFF_W = 19;
  localparam int OPERAND_W = 40;
  localparam int CHUNK_W = 10;
  localparam int PRODUCT_W = OPERAND_W + COEFF_W;
  localparam int SUM_W = 64;
  localparam int HALF_SUM_W = SUM_W / 2;
  localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);
  localparam logic [STAGES-1:0] LAST_WORD = STAGES'(HALF - 1);
  localparam logic [RESPONSE_W-1:0] LAST_RESPONSE = RESPONSE_W'(RESPONSES - 1);

  // coefficient tables
  logic signed [COEFF_W-1:0] cos_table [FFT_POINTS];
  logic signed [COEFF_W-1:0] minus_sin_table [FFT_POINTS];

  for (genvar i = 0; i < FFT_POINTS; i++) begin : g_table
    assign cos_table[i] = win_cos(FFT_POINTS, i);
    assign minus_sin_table[i] = -win_sin(FFT_POINTS, i);
  end

  // response sequence
  typedef enum logic [1:0] {
    IDLE,
    TAP_PASS,
    TAP_WAIT,
    BIN_PASS
  } state_t;

  state_t                  state;
  logic [RESPONSE_W-1:0]   response;
  logic                    taps_ready;
  logic                    bins_issued;
  logic                    reads_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      response <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= TAP_PASS;
            response <= '0;
          end
        end
        TAP_PASS: begin
          if (reads_issued)
            state <= TAP_WAIT;
        end
        TAP_WAIT: begin
          if (taps_ready)
            state <= BIN_PASS;
        end
        default: begin
          if (bins_issued) begin
            state <= response == LAST_RESPONSE ? IDLE : TAP_PASS;
            response <= response + 1'b1;
          end
        end
      endcase
    end
  end

  // first pass reads, one every other cycle
  logic [3:0]        read_tap;
  logic [STAGES-1:0] read_word;
  logic              read_now;
  logic              read_before;
  logic              write_pending;

  assign read_now = state == TAP_PASS && !read_before && !write_pending;
  assign reads_issued = read_now && read_tap == LAST_TAP && read_word == LAST_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tap <= '0;
      read_word <= '0;
      read_before <= 1'b0;
    end else begin
      read_before <= read_now;
      if (read_now) begin
        read_word <= read_word + 1'b1;
        if (read_word == LAST_WORD)
          read_tap <= read_tap == LAST_TAP ? '0 : read_tap + 1'b1;
      end
    end
  end

  // first pass operands from each read word
  logic                    word_first;
  logic                    word_second;
  logic [3:0]              word_tap;
  logic [STAGES-1:0]       word_index;
  logic signed [ACC_W-1:0] word_re;
  logic signed [ACC_W-1:0] word_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      word_second <= 1'b0;
    end else begin
      word_first <= resp_valid;
      word_second <= word_first && word_index != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_valid) begin
      word_tap <= resp_tag;
      word_index <= resp_addr[STAGES-1:0];
      word_re <= resp_data[ACC_W-1:0];
      word_im <= resp_data[2*ACC_W-1:ACC_W];
    end
  end

  // second pass slots: bin 0, bin HALF, then bins 1 to HALF-1, real part then imaginary
  logic [BIN_COUNT_W-1:0] bin_step;
  logic [BIN_COUNT_W-1:0] bin;
  logic                   bin_imag;
  logic [3:0]             bin_tap;
  logic                   bin_now;
  logic                   bin_part_end;

  assign bin_now = state == BIN_PASS;
  assign bin = bin_step == '0 ? '0 : bin_step == BIN_COUNT_W'(1) ? BIN_COUNT_W'(HALF) : bin_step - 1'b1;
  assign bin_part_end = bin_tap == LAST_TAP && (bin_imag || bin == '0 || bin == BIN_COUNT_W'(HALF));
  assign bins_issued = bin_now && bin_part_end && bin_step == BIN_COUNT_W'(HALF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_step <= '0;
      bin_imag <= 1'b0;
      bin_tap <= '0;
    end else if (bin_now) begin
      bin_tap <= bin_tap == LAST_TAP ? '0 : bin_tap + 1'b1;
      if (bin_tap == LAST_TAP) begin
        bin_imag <= !bin_part_end;
        if (bin_part_end)
          bin_step <= bins_issued ? '0 : bin_step + 1'b1;
      end
    end
  end

  // tap buffer
  logic signed [OPERAND_W-1:0] taps [TAPS];

  // multiplier operands
  logic                        slot_valid;
  logic                        slot_first;
  logic                        slot_last;
  logic                        slot_bins;
  logic                        slot_imag;
  logic [3:0]                  slot_tap;
  logic [BIN_COUNT_W-1:0]      slot_bin;
  logic [INDEX_W-1:0]          slot_index;
  logic                        slot_cos;
  logic signed [OPERAND_W-1:0] slot_operand;

  always_comb begin
    slot_valid = 1'b0;
    slot_first = 1'b0;
    slot_last = 1'b0;
    slot_bins = 1'b0;
    slot_imag = 1'b0;
    slot_tap = word_tap;
    slot_bin = BIN_COUNT_W'(word_index);
    slot_cos = 1'b1;
    slot_operand = OPERAND_W'(word_re);
    if (bin_now) begin
      slot_valid = 1'b1;
      slot_first = bin_tap == '0;
      slot_last = bin_tap == LAST_TAP;
      slot_bins = 1'b1;
      slot_imag = bin_imag;
      slot_tap = bin_tap;
      slot_bin = bin;
      slot_cos = !bin_imag;
      slot_operand = taps[bin_tap > LAST_TAP ? LAST_TAP : bin_tap];
    end else if (word_first) begin
      slot_valid = 1'b1;
      slot_first = word_index == '0;
      if (word_index == '0)
        slot_operand = word_tap[0] ? OPERAND_W'(word_re) - OPERAND_W'(word_im) : OPERAND_W'(word_re) + OPERAND_W'(word_im);
    end else if (word_second) begin
      slot_valid = 1'b1;
      slot_last = word_index == LAST_WORD;
      slot_cos = 1'b0;
      slot_operand = OPERAND_W'(word_im);
    end
    slot_index = INDEX_W'(slot_bin * slot_tap);
  end

  // The bin 0 slot of the first pass carries H0 + (-1)^n HM times 2^16, which
  // is half of the 2^17 weight, because the other terms are summed without
  // their factor of 2 and the rounding shift is one less.
  logic signed [OPERAND_W-1:0] mul_a;
  logic signed [COEFF_W-1:0]   mul_b;
  logic                        mul_valid;
  logic [3:0]                  mul_flags;
  logic [3:0]                  mul_tap;
  logic [BIN_COUNT_W-1:0]      mul_bin;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mul_valid <= 1'b0;
    else
      mul_valid <= slot_valid;
  end

  always_ff @(posedge clk) begin
    mul_a <= slot_operand;
    if (!slot_bins && slot_bin == '0)
      mul_b <= COEFF_W'(1 << 16);
    else
      mul_b <= slot_cos ? cos_table[slot_index] : minus_sin_table[slot_index];
    mul_flags <= {slot_first, slot_last, slot_bins, slot_imag};
    mul_tap <= slot_tap;
    mul_bin <= slot_bin;
  end

  // partial products, low chunks unsigned
  localparam int CHUNKS = OPERAND_W / CHUNK_W;
  localparam int PARTIAL_W = CHUNK_W + 1 + COEFF_W;

  logic signed [PARTIAL_W-1:0] partial [CHUNKS];
  logic                        partial_valid;
  logic [3:0]                  partial_flags;
  logic [3:0]                  partial_tap;
  logic [BIN_COUNT_W-1:0]      partial_bin;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    logic signed [CHUNK_W:0] chunk;

    if (c == CHUNKS - 1) begin : g_signed
      assign chunk = {mul_a[OPERAND_W-1], mul_a[c*CHUNK_W +: CHUNK_W]};
    end else begin : g_unsigned
      assign chunk = {1'b0, mul_a[c*CHUNK_W +: CHUNK_W]};
    end

    always_ff @(posedge clk) begin
      partial[c] <= chunk * mul_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= mul_valid;
  end

  always_ff @(posedge clk) begin
    partial_flags <= mul_flags;
    partial_tap <= mul_tap;
    partial_bin <= mul_bin;
  end

  // partial sums
  localparam int PAIR_W = PARTIAL_W + CHUNK_W + 1;

  logic signed [PAIR_W-1:0] pair_low;
  logic signed [PAIR_W-1:0] pair_high;
  logic                     pair_valid;
  logic [3:0]               pair_flags;
  logic [3:0]               pair_tap;
  logic [BIN_COUNT_W-1:0]   pair_bin;

  always_ff @(posedge clk) begin
    pair_low <= PAIR_W'(partial[0]) + (PAIR_W'(partial[1]) <<< CHUNK_W);
    pair_high <= PAIR_W'(partial[2]) + (PAIR_W'(partial[3]) <<< CHUNK_W);
    pair_flags <= partial_flags;
    pair_tap <= partial_tap;
    pair_bin <= partial_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= partial_valid;
  end

  // product
  logic signed [SUM_W-1:0] product;
  logic                    product_valid;
  logic [3:0]              product_flags;
  logic [3:0]              product_tap;
  logic [BIN_COUNT_W-1:0]  product_bin;

  always_ff @(posedge clk) begin
    product <= SUM_W'(pair_low) + (SUM_W'(pair_high) <<< (2 * CHUNK_W));
    product_flags <= pair_flags;
    product_tap <= pair_tap;
    product_bin <= pair_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= pair_valid;
  end

  // accumulator, lower half
  logic [HALF_SUM_W-1:0]   sum_low;
  logic [HALF_SUM_W-1:0]   upper_addend;
  logic                    carry;
  logic                    upper_valid;
  logic [3:0]              upper_flags;
  logic [3:0]              upper_tap;
  logic [BIN_COUNT_W-1:0]  upper_bin;
  logic [HALF_SUM_W:0]     low_total;

  assign low_total = (product_flags[3] ? '0 : {1'b0, sum_low}) + {1'b0, product[HALF_SUM_W-1:0]};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_low <= low_total[HALF_SUM_W-1:0];
      carry <= low_total[HALF_SUM_W];
      upper_addend <= product[SUM_W-1:HALF_SUM_W];
    end
    upper_flags <= product_flags;
    upper_tap <= product_tap;
    upper_bin <= product_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      upper_valid <= 1'b0;
    else
      upper_valid <= product_valid;
  end

  // accumulator, upper half
  logic [HALF_SUM_W-1:0]   sum_high;
  logic [HALF_SUM_W-1:0]   high_total;
  logic signed [SUM_W-1:0] total;
  logic                    total_valid;
  logic                    total_bins;
  logic                    total_imag;
  logic [3:0]              total_tap;
  logic [BIN_COUNT_W-1:0]  total_bin;

  assign high_total = (upper_flags[3] ? '0 : sum_high) + upper_addend + HALF_SUM_W'(carry);

  always_ff @(posedge clk) begin
    if (upper_valid)
      sum_high <= high_total;
    total <= {high_total, sum_low};
    total_bins <= upper_flags[1];
    total_imag <= upper_flags[0];
    total_tap <= upper_tap;
    total_bin <= upper_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= upper_valid && upper_flags[2];
  end

  // rounding
  localparam int TAP_ROUND_W = SUM_W - TAP_SHIFT;
  localparam int BIN_ROUND_W = SUM_W - BIN_SHIFT;

  logic signed [TAP_ROUND_W-1:0] tap_shifted;
  logic signed [BIN_ROUND_W-1:0] bin_shifted;
  logic                          round_up;
  logic                          round_valid;
  logic                          round_bins;
  logic                          round_imag;
  logic [3:0]                    round_tap;
  logic [BIN_COUNT_W-1:0]        round_bin;

  always_ff @(posedge clk) begin
    tap_shifted <= TAP_ROUND_W'(total >>> TAP_SHIFT);
    bin_shifted <= BIN_ROUND_W'(total >>> BIN_SHIFT);
    round_up <= total_bins ? total[BIN_SHIFT-1] : total[TAP_SHIFT-1];
    round_bins <= total_bins;
    round_imag <= total_imag;
    round_tap <= total_tap;
    round_bin <= total_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= total_valid;
  end

  // taps of the first pass
  logic signed [TAP_ROUND_W-1:0] tap_value;

  assign tap_value = tap_shifted + TAP_ROUND_W'(round_up);

  always_ff @(posedge clk) begin
    if (round_valid && !round_bins)
      taps[round_tap] <= OPERAND_W'(tap_value);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      taps_ready <= 1'b0;
    else if (bin_now)
      taps_ready <= 1'b0;
    else if (round_valid && !round_bins && round_tap == LAST_TAP)
      taps_ready <= 1'b1;
  end

  // bins of the second pass
  logic signed [BIN_ROUND_W-1:0] bin_value;
  logic signed [ACC_W-1:0]       bin_saturated;
  logic                          result_valid;
  logic                          result_imag;
  logic [BIN_COUNT_W-1:0]        result_bin;
  logic signed [ACC_W-1:0]       result;

  assign bin_value = bin_shifted + BIN_ROUND_W'(round_up);

  always_comb begin
    if (&bin_value[BIN_ROUND_W-1:ACC_W-1] || !(|bin_value[BIN_ROUND_W-1:ACC_W-1]))
      bin_saturated = bin_value[ACC_W-1:0];
    else
      bin_saturated = {bin_value[BIN_ROUND_W-1], {(ACC_W - 1){!bin_value[BIN_ROUND_W-1]}}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= round_valid && round_bins;
  end

  always_ff @(posedge clk) begin
    result <= bin_saturated;
    result_imag <= round_imag;
    result_bin <= round_bin;
  end

  // write-back of each entry, bin HALF lands in the imaginary part of entry 0
  logic signed [ACC_W-1:0]       bin_real;
  logic signed [ACC_W-1:0]       first_real;
  logic [ACC_ADDR_W-1:0]         write_addr;
  logic [2*ACC_W-1:0]            write_data;
  logic [RESPONSE_W-1:0]         write_response;
  logic [$clog2(RESPONSES * HALF + 1)-1:0] write_count;

  always_ff @(posedge clk) begin
    if (result_valid && !result_imag) begin
      bin_real <= result;
      if (result_bin == '0)
        first_real <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_response <= '0;
    end else begin
      write_pending <= result_valid && (result_imag || result_bin == BIN_COUNT_W'(HALF));
      if (start)
        write_response <= '0;
      else if (write_pending && write_addr[STAGES-1:0] == LAST_WORD)
        write_response <= write_response + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_imag) begin
      write_addr <= {write_response, result_bin[STAGES-1:0]};
      write_data <= {result, bin_real};
    end else if (result_valid) begin
      write_addr <= {write_response, STAGES'(0)};
      write_data <= {result, first_real};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_count <= '0;
    else if (start)
      write_count <= '0;
    else if (write_pending)
      write_count <= write_count + 1'b1;
  end

  // requests to the accumulator pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      req_valid <= write_pending || read_now;
      done <= write_pending && write_count == ($bits(write_count))'(RESPONSES * HALF - 1);
    end
  end

  always_ff @(posedge clk) begin
    req_op <= write_pending ? ACC_WRITE : ACC_READ;
    req_addr <= write_pending ? write_addr : {response, read_word};
    req_data <= write_data;
    req_tag <= read_tap;
  end

  // Responses to the reads return while the tap pass still waits for them.
  assign busy = state != IDLE || read_before || taps_ready || word_first || word_second || mul_valid
             || partial_valid || pair_valid || product_valid || upper_valid || total_valid || round_valid
             || result_valid || write_pending || req_valid || done;

endmodule
