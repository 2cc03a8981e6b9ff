// Dipper-SIEL reference model

package dipper_model_pkg;

  import dipper_pkg::*;

  // coefficient memory of a lane, one 256-bit word a phase
  class dipper_coef_set;
    logic [COEF_WORD_BITS-1:0] word [PHASES];

    function new();
      for (int p = 0; p < PHASES; p++) begin
        word[p] = '0;
      end
    endfunction

    function dipper_coef_set copy();
      dipper_coef_set other = new();
      for (int p = 0; p < PHASES; p++) begin
        other.word[p] = word[p];
      end
      return other;
    endfunction
  endclass

  // level, hysteresis and enable of a record
  typedef struct packed {
    logic        enable;
    logic [7:0]  hysteresis;
    logic [7:0]  level;
  } level_t;

  function automatic level_t level_from_reg(logic [31:0] value);
    level_t setting;
    setting.level = value[7:0];
    setting.hysteresis = value[15:8];
    setting.enable = value[16];
    return setting;
  endfunction

  function automatic logic [31:0] level_to_reg(level_t setting);
    return {15'd0, setting.enable, setting.hysteresis, setting.level};
  endfunction

  // crossing candidate found by the detector
  class dipper_candidate;
    int unsigned k;
    bit rising;
  endclass

  // one lane result, with the phase and time of every pass
  class dipper_lane_result;
    int phase [PASSES];
    int time_after [PASSES];
    bit clamp [PASSES];
    int fraction;
    int slope;
    bit clamped;
  endclass

  // reciprocal table entry, round(2^23 / (128.5 + i)) with halves up
  function automatic int recip(int index);
    longint divisor;
    divisor = 257 + 2 * index;
    return int'(((64'sd1 <<< 25) + divisor) / (2 * divisor));
  endfunction

  function automatic int coef_h(logic [COEF_WORD_BITS-1:0] word, int m);
    logic signed [COEF_BITS-1:0] field;
    field = word[COEF_BITS*m +: COEF_BITS];
    return int'(field);
  endfunction

  function automatic int coef_d(logic [COEF_WORD_BITS-1:0] word, int m);
    logic signed [COEF_BITS-1:0] field;
    field = word[120 + COEF_BITS*m +: COEF_BITS];
    return int'(field);
  endfunction

  // first phase from the linear crossing between w(5) and w(6)
  function automatic int first_phase(int w5, int w6, bit rising, int level);
    int num;
    int den;
    int phase;
    num = rising ? level - w5 : w5 - level;
    den = rising ? w6 - w5 : w5 - w6;
    if (den <= 0 || num < 0 || num > den) begin
      $error("model: window does not straddle the level (w5 %0d, w6 %0d, level %0d)", w5, w6,
             level);
      return 0;
    end
    phase = (64 * num) / den;
    return (phase > 63) ? 63 : phase;
  endfunction

  // one Newton pass at phase p, giving D and the updated time
  function automatic void lane_pass(input int window [TAPS], input int phase, input int level,
                                    input logic [COEF_WORD_BITS-1:0] word, output longint d_sum,
                                    output int time_out, output bit clamp);
    longint f_sum;
    longint error_value;
    longint magnitude;
    longint quotient;
    longint updated;
    int lead;
    int index;

    // interpolant and derivative
    f_sum = 0;
    d_sum = 0;
    for (int m = 0; m < TAPS; m++) begin
      f_sum += longint'(window[m]) * longint'(coef_h(word, m));
      d_sum += longint'(window[m]) * longint'(coef_d(word, m));
    end
    error_value = f_sum - 256 * longint'(level);

    // normalise the derivative
    magnitude = (d_sum < 0) ? -d_sum : d_sum;
    if (magnitude == 0) begin
      magnitude = 1;
    end
    lead = 0;
    while ((magnitude >> (lead + 1)) != 0) begin
      lead++;
    end
    if (lead >= 7) begin
      index = int'(magnitude >> (lead - 7)) - 128;
    end else begin
      index = int'(magnitude << (7 - lead)) - 128;
    end

    // Newton step
    quotient = (error_value * longint'(recip(index))) >>> (4 + lead);
    if (d_sum < 0) begin
      quotient = -quotient;
    end
    updated = 64 * longint'(phase) - quotient;
    clamp = (updated < 0) || (updated > 4095);
    if (updated < 0) begin
      updated = 0;
    end else if (updated > 4095) begin
      updated = 4095;
    end
    time_out = int'(updated);
  endfunction

  // four passes from the first estimate
  function automatic dipper_lane_result lane_refine(input int window [TAPS], input bit rising,
                                                    input int level, input dipper_coef_set coef);
    dipper_lane_result result = new();
    longint d_sum;
    int phase;
    int time_now;
    bit clamp;
    longint shifted;

    phase = first_phase(window[TAPS_BEFORE], window[TAPS_BEFORE+1], rising, level);
    for (int pass = 0; pass < PASSES; pass++) begin
      result.phase[pass] = phase;
      lane_pass(window, phase, level, coef.word[phase], d_sum, time_now, clamp);
      result.time_after[pass] = time_now;
      result.clamp[pass] = clamp;
      phase = time_now >> 6;
    end

    // slope from the last pass's derivative
    shifted = d_sum >>> 4;
    if (shifted > 8191) begin
      shifted = 8191;
    end else if (shifted < -8192) begin
      shifted = -8192;
    end
    result.fraction = time_now;
    result.clamped = clamp;
    result.slope = int'(shifted);
    return result;
  endfunction

  // detector over one record
  function automatic void detect(input byte samples [$], input level_t setting,
                                 ref dipper_candidate found [$]);
    int level;
    int hysteresis;
    bit arm_rising;
    bit arm_falling;
    dipper_candidate candidate;

    found.delete();
    if (!setting.enable) begin
      return;
    end
    level = int'($signed(setting.level));
    hysteresis = int'(setting.hysteresis);
    arm_rising = 0;
    arm_falling = 0;
    for (int j = 0; j < samples.size(); j++) begin
      if (j >= 1) begin
        if (samples[j-1] < level && level <= samples[j] && arm_rising) begin
          candidate = new();
          candidate.k = j - 1;
          candidate.rising = 1;
          found.push_back(candidate);
          arm_rising = 0;
        end
        if (samples[j-1] >= level && level > samples[j] && arm_falling) begin
          candidate = new();
          candidate.k = j - 1;
          candidate.rising = 0;
          found.push_back(candidate);
          arm_falling = 0;
        end
      end
      if (samples[j] < level - hysteresis) begin
        arm_rising = 1;
      end
      if (samples[j] >= level + hysteresis) begin
        arm_falling = 1;
      end
    end
  endfunction

  // window of candidate k with padding at both record ends
  function automatic bit fetch_window(input byte samples [$], input int unsigned k,
                                      output int window [TAPS]);
    int last;
    int position;
    bit padded;
    last = samples.size() - 1;
    padded = 0;
    for (int m = 0; m < TAPS; m++) begin
      position = int'(k) - TAPS_BEFORE + m;
      if (position < 0) begin
        position = 0;
        padded = 1;
      end else if (position > last) begin
        position = last;
        padded = 1;
      end
      window[m] = int'(samples[position]);
    end
    return padded;
  endfunction

  // edge record's time, 4,096 index + fraction from bits 31:0 and 43:32
  function automatic longint unsigned edge_time(logic [63:0] record);
    return {20'd0, record[REC_INDEX_LSB +: INDEX_BITS], record[REC_FRAC_LSB +: FRAC_BITS]};
  endfunction

  // Read a progress mark's bound as the plain number 4,096 index + fraction in bits 43:0.
  // Edge records keep the index and fraction in fields of their own.
  function automatic longint unsigned mark_time(logic [63:0] mark);
    return {20'd0, mark[TIME_BITS-1:0]};
  endfunction

  function automatic logic [63:0] with_time(logic [63:0] record, longint unsigned time44);
    logic [63:0] result;
    result = record;
    result[REC_INDEX_LSB +: INDEX_BITS] = time44[FRAC_BITS +: INDEX_BITS];
    result[REC_FRAC_LSB +: FRAC_BITS] = time44[0 +: FRAC_BITS];
    return result;
  endfunction

  function automatic logic [63:0] pack_edge(longint unsigned time44, int slope, int channel,
                                            bit rising, bit clamped, bit padded);
    logic [63:0] record;
    logic [SLOPE_BITS-1:0] slope_bits;
    slope_bits = slope[SLOPE_BITS-1:0];
    record = with_time('0, time44);
    record[REC_SLOPE_LSB +: SLOPE_BITS] = slope_bits;
    record[REC_CHANNEL_LSB +: 2] = channel[1:0];
    record[REC_RISING] = rising;
    record[REC_CLAMPED] = clamped;
    record[REC_PADDED] = padded;
    return record;
  endfunction

  // edge records of one record at the partition, in sample order
  function automatic void channel_record(input byte samples [$], input level_t setting,
                                         input dipper_coef_set coef, ref logic [63:0] edges [$]);
    dipper_candidate found [$];
    dipper_lane_result result;
    int window [TAPS];
    bit padded;
    longint unsigned time44;

    edges.delete();
    detect(samples, setting, found);
    foreach (found[n]) begin
      padded = fetch_window(samples, found[n].k, window);
      result = lane_refine(window, found[n].rising, int'($signed(setting.level)), coef);
      time44 = (longint'(found[n].k) << FRAC_BITS) + longint'(result.fraction);
      edges.push_back(pack_edge(time44, result.slope, 0, found[n].rising, result.clamped,
                                padded));
    end
  endfunction

  // add the delay as a 44-bit unsigned sum and fill in the channel
  function automatic logic [63:0] deskew(logic [63:0] record, logic [DESKEW_BITS-1:0] delay,
                                         int channel);
    logic [TIME_BITS-1:0] time44;
    logic [63:0] result;
    time44 = TIME_BITS'(edge_time(record)) + TIME_BITS'(delay);
    result = with_time(record, longint'(time44));
    result[REC_CHANNEL_LSB +: 2] = channel[1:0];
    return result;
  endfunction

  // record (t, c) comes before (t', c') in the merged order
  function automatic bit merge_before(logic [63:0] left, int left_channel, logic [63:0] right,
                                      int right_channel);
    longint unsigned left_time;
    longint unsigned right_time;
    left_time = edge_time(left);
    right_time = edge_time(right);
    return (left_time < right_time) || (left_time == right_time && left_channel < right_channel);
  endfunction

  // one record set at the top, merged records and then a set end
  class dipper_set_model;
    logic [63:0] channel_edges [CHANNELS][$];
    logic [DESKEW_BITS-1:0] delay [CHANNELS];
    bit [CHANNELS-1:0] in_use;

    function new();
      for (int c = 0; c < CHANNELS; c++) begin
        delay[c] = '0;
      end
      in_use = '0;
    endfunction

    function void merged(ref logic [63:0] order [$]);
      int head [CHANNELS];
      int best;
      logic [63:0] candidate [CHANNELS];
      order.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        head[c] = 0;
      end

      // take the earliest head each time
      forever begin
        best = -1;
        for (int c = 0; c < CHANNELS; c++) begin
          if (in_use[c] && head[c] < channel_edges[c].size()) begin
            candidate[c] = deskew(channel_edges[c][head[c]], delay[c], c);
            if (best < 0 || merge_before(candidate[c], c, candidate[best], best)) begin
              best = c;
            end
          end
        end
        if (best < 0) begin
          break;
        end
        order.push_back(candidate[best]);
        head[best]++;
      end
      order.push_back(64'h1 << REC_SET_END);
    endfunction
  endclass

endpackage
