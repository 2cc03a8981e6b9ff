// Lane multiply-accumulate

module dipper_lane_mac
  import dipper_pkg::*;
(
  input  logic                        clk_stage3,
  input  logic                        clk_stage4,
  input  logic                        clk_stage5,
  input  logic                        clk_stage6,
  input  logic [COEF_WORD_BITS-1:0]   coef_word,
  input  logic [TAPS*SAMPLE_BITS-1:0] window,
  input  logic signed [7:0]           level,
  output logic signed [20:0]          error,
  output logic signed [20:0]          derivative
);

  localparam int SLOPE_LSB = TAPS * COEF_BITS;
  localparam int LOW_BITS = 5;
  localparam int PART_BITS = 13;
  localparam int PRODUCT_BITS = 18;
  localparam int SUM_BITS = 21;
  localparam int GROUPS = 3;
  localparam int GROUP_TAPS = TAPS / GROUPS;

  logic signed [PART_BITS-1:0]    value_low [TAPS];
  logic signed [PART_BITS-1:0]    value_high [TAPS];
  logic signed [PART_BITS-1:0]    slope_low [TAPS];
  logic signed [PART_BITS-1:0]    slope_high [TAPS];
  logic signed [PRODUCT_BITS-1:0] value_product [TAPS];
  logic signed [PRODUCT_BITS-1:0] slope_product [TAPS];
  logic signed [SUM_BITS-1:0]     value_group [GROUPS];
  logic signed [SUM_BITS-1:0]     slope_group [GROUPS];

  // multiply by the low and high parts of each coefficient
  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    logic signed [SAMPLE_BITS-1:0] sample;
    logic signed [COEF_BITS-1:0]   value_coef;
    logic signed [COEF_BITS-1:0]   slope_coef;

    assign sample = window[SAMPLE_BITS*m +: SAMPLE_BITS];
    assign value_coef = coef_word[COEF_BITS*m +: COEF_BITS];
    assign slope_coef = coef_word[SLOPE_LSB + COEF_BITS*m +: COEF_BITS];

    always_ff @(posedge clk_stage3) begin
      value_low[m] <= sample * $signed({1'b0, value_coef[LOW_BITS-1:0]});
      value_high[m] <= sample * $signed(value_coef[COEF_BITS-1:LOW_BITS]);
      slope_low[m] <= sample * $signed({1'b0, slope_coef[LOW_BITS-1:0]});
      slope_high[m] <= sample * $signed(slope_coef[COEF_BITS-1:LOW_BITS]);
    end

    // add the parts into whole products
    always_ff @(posedge clk_stage4) begin
      value_product[m] <= (PRODUCT_BITS'(value_high[m]) <<< LOW_BITS) + PRODUCT_BITS'(value_low[m]);
      slope_product[m] <= (PRODUCT_BITS'(slope_high[m]) <<< LOW_BITS) + PRODUCT_BITS'(slope_low[m]);
    end
  end

  // sum groups of four taps
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk_stage5) begin
      logic signed [SUM_BITS-1:0] value_sum;
      logic signed [SUM_BITS-1:0] slope_sum;
      value_sum = '0;
      slope_sum = '0;
      for (int k = 0; k < GROUP_TAPS; k++) begin
        value_sum = value_sum + SUM_BITS'(value_product[GROUP_TAPS*g + k]);
        slope_sum = slope_sum + SUM_BITS'(slope_product[GROUP_TAPS*g + k]);
      end
      value_group[g] <= value_sum;
      slope_group[g] <= slope_sum;
    end
  end

  // finish E = F - 256 V and D
  always_ff @(posedge clk_stage6) begin
    error <= value_group[0] + value_group[1] + value_group[2] - (SUM_BITS'(level) <<< 8);
    derivative <= slope_group[0] + slope_group[1] + slope_group[2];
  end

endmodule
