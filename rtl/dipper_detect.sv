// Crossing detector

module dipper_detect
  import dipper_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [28:0]          in_beat,
  input  logic [WORD_BITS-1:0] in_word,
  input  logic [7:0]           level,
  input  logic                 enable,
  input  logic signed [9:0]    threshold_low,
  input  logic signed [9:0]    threshold_high,

  output logic                 out_valid,
  output logic [7:0]           out_mask,
  output logic [7:0]           out_rising,
  output logic [28:0]          out_beat,
  output logic [WORD_BITS-1:0] out_word,
  output logic [7:0]           out_level,
  output logic                 out_first,
  output logic                 out_last,

  output logic                 position_inside,
  output logic [28:0]          position_beat
);

  // compare stage
  logic                 compare_valid;
  logic [7:0]           compare_less;
  logic [7:0]           compare_below;
  logic [7:0]           compare_above;
  logic                 compare_first;
  logic                 compare_last;
  logic [28:0]          compare_beat;
  logic [WORD_BITS-1:0] compare_word;
  logic [7:0]           compare_level;
  logic                 compare_enable;

  // arm flags and the last sample of the previous beat
  logic                 previous_less;
  logic                 arm_rise;
  logic                 arm_fall;

  logic [7:0]           pair_less;
  logic [7:0]           cross_rise;
  logic [7:0]           cross_fall;
  logic [7:0]           armed_rise;
  logic [7:0]           armed_fall;
  logic                 carry_rise;
  logic                 carry_fall;
  logic                 next_arm_rise;
  logic                 next_arm_fall;
  logic [7:0]           emit_rise;
  logic [7:0]           emit_fall;
  logic [7:0]           emit_mask;

  logic                 beat_done;

  // The arm flag after sample i is g | p & flag, where g sets it and p keeps
  // it. The flag before each sample is then a carry prefix over the beat.
  function automatic logic [8:0] arm_prefix(input logic [7:0] set, input logic [7:0] keep, input logic carry);
    logic [7:0] g;
    logic [7:0] p;
    logic [7:0] g_next;
    logic [7:0] p_next;
    logic [8:0] state;
    g = set;
    p = keep;
    for (int distance = 1; distance < 8; distance = distance * 2) begin
      g_next = g;
      p_next = p;
      for (int i = distance; i < 8; i++) begin
        g_next[i] = g[i] | (p[i] & g[i-distance]);
        p_next[i] = p[i] & p[i-distance];
      end
      g = g_next;
      p = p_next;
    end
    state[0] = carry;
    for (int i = 0; i < 8; i++) begin
      state[i+1] = g[i] | (p[i] & carry);
    end
    return state;
  endfunction

  // compare each sample with the level and the band edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BEAT_SAMPLES; i++) begin
      compare_less[i] <= signed'(in_data[8*i +: 8]) < signed'(level);
      compare_below[i] <= 10'(signed'(in_data[8*i +: 8])) < threshold_low;
      compare_above[i] <= 10'(signed'(in_data[8*i +: 8])) >= threshold_high;
    end
    compare_first <= in_first;
    compare_last <= in_last;
    compare_beat <= in_beat;
    compare_word <= in_word;
    compare_level <= level;
    compare_enable <= enable;
  end

  // find crossings of each pair, the first pair reaching into the previous beat
  assign pair_less = {compare_less[6:0], previous_less};

  always_comb begin
    cross_rise = pair_less & ~compare_less;
    cross_fall = ~pair_less & compare_less;
    if (compare_first) begin
      cross_rise[0] = 1'b0;
      cross_fall[0] = 1'b0;
    end
  end

  assign carry_rise = arm_rise && !compare_first;
  assign carry_fall = arm_fall && !compare_first;

  assign {next_arm_rise, armed_rise} = arm_prefix(compare_below, ~cross_rise, carry_rise);
  assign {next_arm_fall, armed_fall} = arm_prefix(compare_above, ~cross_fall, carry_fall);

  assign emit_rise = cross_rise & armed_rise;
  assign emit_fall = cross_fall & armed_fall;
  assign emit_mask = compare_enable ? (emit_rise | emit_fall) : '0;

  // keep the flags across beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_less <= 1'b0;
      arm_rise <= 1'b0;
      arm_fall <= 1'b0;
    end else if (compare_valid) begin
      previous_less <= compare_less[7];
      arm_rise <= next_arm_rise;
      arm_fall <= next_arm_fall;
    end
  end

  // register one queue entry a beat with candidates or a record end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      beat_done <= 1'b0;
    end else begin
      out_valid <= compare_valid && (emit_mask != '0 || compare_last);
      beat_done <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_mask <= emit_mask;
    out_rising <= emit_rise;
    out_beat <= compare_beat;
    out_word <= compare_word;
    out_level <= compare_level;
    out_first <= compare_first;
    out_last <= compare_last;
  end

  // record how far the queue holds this record's candidates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_inside <= 1'b0;
      position_beat <= '0;
    end else if (beat_done) begin
      position_inside <= !out_last;
      position_beat <= out_beat;
    end
  end

endmodule
