// Word orders and pipeline latencies of the transforms
package txeq_xform_pkg;
  import txeq_pkg::*;

  localparam int CMUL_LATENCY = 3;
  localparam int SPLIT_LATENCY = CMUL_LATENCY + 2;

  function automatic int bitrev(input int value);
    int result;
    result = 0;
    for (int position = 0; position < STAGES; position++) begin
      result = (result << 1) | ((value >> position) & 1);
    end
    return result;
  endfunction

  // position of bin word k in the image-pair order, the inverse of bin_at
  function automatic int position_of(input int word);
    if (word == 0) return 0;
    if (word == HALF / 2) return 1;
    if (word < HALF / 2) return 2 * word;
    return 2 * (HALF - word) + 1;
  endfunction

  // slot of the reorder buffer that read position p takes
  function automatic int reorder_slot(input bit to_bin_order, input int position);
    if (to_bin_order) return bitrev(bin_at(position));
    return position_of(bitrev(position));
  endfunction

  // cycles from the first write to the first read, so that every read finds its word written
  function automatic int reorder_delay(input bit to_bin_order);
    int delay;
    delay = 1;
    for (int position = 0; position < HALF; position++) begin
      if (reorder_slot(to_bin_order, position) - position + 1 > delay) begin
        delay = reorder_slot(to_bin_order, position) - position + 1;
      end
    end
    return delay;
  endfunction

  // slot after applying the read order `power` times
  function automatic int reorder_slot_power(input bit to_bin_order, input int power, input int position);
    int slot;
    slot = position;
    for (int step = 0; step < power; step++) begin
      slot = reorder_slot(to_bin_order, slot);
    end
    return slot;
  endfunction

  // number of frames after which the read order repeats
  function automatic int reorder_period(input bit to_bin_order);
    int period;
    bit identity;
    period = 0;
    identity = 1'b0;
    while (!identity) begin
      period++;
      identity = 1'b1;
      for (int position = 0; position < HALF; position++) begin
        if (reorder_slot_power(to_bin_order, period, position) != position) begin
          identity = 1'b0;
        end
      end
    end
    return period;
  endfunction

  function automatic int dif_stage_latency(input int stage);
    int depth;
    depth = HALF >> (stage + 1);
    if (depth > 2) return depth + 1 + CMUL_LATENCY;
    if (depth == 2) return depth + 2;
    return depth + 1;
  endfunction

  function automatic int dit_stage_latency(input int stage);
    int depth;
    depth = 1 << stage;
    if (depth > 2) return CMUL_LATENCY + depth + 1;
    if (depth == 2) return depth + 2;
    return depth + 1;
  endfunction

endpackage
