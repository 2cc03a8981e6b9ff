// Channel ingress

module dipper_ingress
  import dipper_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_last,

  input  logic [7:0]           shadow_level,
  input  logic [7:0]           shadow_hysteresis,
  input  logic                 shadow_enable,

  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic                 out_first,
  output logic                 out_last,
  output logic [28:0]          out_beat,
  output logic [WORD_BITS-1:0] out_word,
  output logic [BANKS-1:0]     out_bank,
  output logic [WORD_BITS-1:0] out_word_after,

  output logic [7:0]           level,
  output logic                 enable,
  output logic signed [9:0]    threshold_low,
  output logic signed [9:0]    threshold_high,
  output logic                 in_record
);

  logic                 at_start;
  logic [28:0]          next_beat;
  logic [WORD_BITS-1:0] next_word;
  logic signed [9:0]    level_wide;
  logic signed [9:0]    hysteresis_wide;

  assign level_wide = 10'(signed'(shadow_level));
  assign hysteresis_wide = signed'({2'b00, shadow_hysteresis});
  assign in_record = !at_start;

  // count beats within the record and words around the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      at_start <= 1'b1;
      next_beat <= '0;
      next_word <= '0;
    end else begin
      out_valid <= beat_valid;
      if (beat_valid) begin
        at_start <= beat_last;
        next_beat <= beat_last ? '0 : next_beat + 1'b1;
        next_word <= next_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= beat_data;
    out_first <= at_start;
    out_last <= beat_last;
    out_beat <= next_beat;
    out_word <= next_word;
    out_bank <= BANKS'(1) << next_word[2:0];
  end

  // the counter already holds the word after the registered one
  assign out_word_after = next_word;

  // load the level in effect at the first beat of each record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      enable <= 1'b0;
      threshold_low <= '0;
      threshold_high <= '0;
    end else if (beat_valid && at_start) begin
      level <= shadow_level;
      enable <= shadow_enable;
      threshold_low <= level_wide - hysteresis_wide;
      threshold_high <= level_wide + hysteresis_wide;
    end
  end

endmodule
