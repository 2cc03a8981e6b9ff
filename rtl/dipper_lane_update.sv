// Lane Newton update

module dipper_lane_update
  import dipper_pkg::*;
(
  input  logic                         clk_stage8,
  input  logic                         clk_stage9,
  input  logic signed [20:0]           error,
  input  logic [RECIP_BITS-1:0]        recip,
  input  logic [4:0]                   lead,
  input  logic                         negative,
  input  logic signed [SLOPE_BITS-1:0] slope,
  input  logic [PHASE_BITS-1:0]        phase,
  output logic [FRAC_BITS-1:0]         time_next,
  output logic                         clamped,
  output logic signed [SLOPE_BITS-1:0] slope_out
);

  localparam int HALF_BITS = RECIP_BITS / 2;
  localparam int PART_BITS = 21 + HALF_BITS;
  localparam int PRODUCT_BITS = 21 + RECIP_BITS;
  localparam int STEP_BITS = 14;
  localparam int TARGET_BITS = 15;
  localparam logic signed [STEP_BITS-1:0] STEP_MAX = {1'b0, {(STEP_BITS-1){1'b1}}};
  localparam logic signed [STEP_BITS-1:0] STEP_MIN = {1'b1, {(STEP_BITS-1){1'b0}}};
  localparam logic [FRAC_BITS-1:0] TIME_MAX = '1;
  localparam logic signed [TARGET_BITS-1:0] TARGET_MAX = TARGET_BITS'(TIME_MAX);

  logic signed [PART_BITS-1:0]    product_low;
  logic signed [PART_BITS-1:0]    product_high;
  logic [4:0]                     lead_stage8;
  logic                           negative_stage8;
  logic signed [SLOPE_BITS-1:0]   slope_stage8;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS-1:0] quotient;
  logic signed [STEP_BITS-1:0]    step_limited;
  logic signed [STEP_BITS-1:0]    step;
  logic                           negative_stage9;
  logic signed [TARGET_BITS-1:0]  start;
  logic signed [TARGET_BITS-1:0]  target;

  // multiply E by each half of R
  always_ff @(posedge clk_stage8) begin
    product_low <= error * $signed({1'b0, recip[HALF_BITS-1:0]});
    product_high <= error * $signed({1'b0, recip[RECIP_BITS-1:HALF_BITS]});
    lead_stage8 <= lead;
    negative_stage8 <= negative;
    slope_stage8 <= slope;
  end

  // add the halves and shift right by 4 + n
  assign product = (PRODUCT_BITS'(product_high) <<< HALF_BITS) + PRODUCT_BITS'(product_low);
  assign quotient = product >>> (lead_stage8 + 5'd4);

  // Limit Q to 14 bits. Any Q beyond that clamps T either way, so t and the clamp
  // flag come out the same.
  always_comb begin
    if (quotient > PRODUCT_BITS'(STEP_MAX)) begin
      step_limited = STEP_MAX;
    end else if (quotient < PRODUCT_BITS'(STEP_MIN)) begin
      step_limited = STEP_MIN;
    end else begin
      step_limited = STEP_BITS'(quotient);
    end
  end

  // register the limited step
  always_ff @(posedge clk_stage9) begin
    step <= step_limited;
    negative_stage9 <= negative_stage8;
    slope_out <= slope_stage8;
  end

  // form T = 64 p - Q, with Q negated when D < 0
  assign start = TARGET_BITS'({phase, 6'd0});
  assign target = negative_stage9 ? start + TARGET_BITS'(step) : start - TARGET_BITS'(step);

  // clamp T to the sample interval
  always_comb begin
    clamped = 1'b1;
    if (target < 0) begin
      time_next = '0;
    end else if (target > TARGET_MAX) begin
      time_next = TIME_MAX;
    end else begin
      time_next = FRAC_BITS'(target);
      clamped = 1'b0;
    end
  end

endmodule
