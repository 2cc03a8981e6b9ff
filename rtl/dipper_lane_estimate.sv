// Lane first estimate

module dipper_lane_estimate
  import dipper_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic signed [7:0]     in_before,
  input  logic signed [7:0]     in_after,
  input  logic signed [7:0]     in_level,
  input  logic                  in_rising,
  output logic                  out_valid,
  output logic [PHASE_BITS-1:0] out_phase
);

  localparam int FIRST_BITS = PHASE_BITS / 2;
  localparam int SECOND_BITS = PHASE_BITS - FIRST_BITS;

  logic signed [8:0] below;
  logic signed [8:0] rise;
  logic [7:0]        numerator;
  logic [7:0]        denominator;
  logic [7:0]        first_remainder;
  logic [FIRST_BITS-1:0] first_quotient;
  logic [7:0]        second_remainder;
  logic [SECOND_BITS-1:0] second_quotient;

  logic                   split_valid;
  logic [7:0]             split_denominator;
  logic [7:0]             split_remainder;
  logic [FIRST_BITS-1:0]  split_quotient;

  // One restoring step of 64 num / den. The remainder never exceeds den, so a
  // full quotient of 64 comes out as 63 without a separate limit.
  function automatic logic [8:0] divide_step(input logic [7:0] remainder,
                                             input logic [7:0] divisor);
    logic [8:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= {1'b0, divisor}) begin
      divide_step = {1'b1, 8'(doubled - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, doubled[7:0]};
    end
  endfunction

  // form num and den of the linear crossing
  assign below = 9'(in_level) - 9'(in_before);
  assign rise = 9'(in_after) - 9'(in_before);
  assign numerator = in_rising ? below[7:0] : 8'(-below);
  assign denominator = in_rising ? rise[7:0] : 8'(-rise);

  // divide for the upper quotient bits
  always_comb begin
    logic [8:0] step;
    first_remainder = numerator;
    first_quotient = '0;
    for (int b = FIRST_BITS - 1; b >= 0; b--) begin
      step = divide_step(first_remainder, denominator);
      first_quotient[b] = step[8];
      first_remainder = step[7:0];
    end
  end

  // hold the partial division for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_denominator <= denominator;
    split_remainder <= first_remainder;
    split_quotient <= first_quotient;
  end

  // divide for the lower quotient bits
  always_comb begin
    logic [8:0] step;
    second_remainder = split_remainder;
    second_quotient = '0;
    for (int b = SECOND_BITS - 1; b >= 0; b--) begin
      step = divide_step(second_remainder, split_denominator);
      second_quotient[b] = step[8];
      second_remainder = step[7:0];
    end
  end

  assign out_valid = split_valid;
  assign out_phase = {split_quotient, second_quotient};

endmodule
