// Lane derivative normalisation

module dipper_lane_normalise
  import dipper_pkg::*;
(
  input  logic                        clk_stage7,
  input  logic signed [20:0]          error,
  input  logic signed [20:0]          derivative,
  output logic signed [20:0]          error_out,
  output logic [RECIP_BITS-1:0]       recip,
  output logic [4:0]                  lead,
  output logic                        negative,
  output logic signed [SLOPE_BITS-1:0] slope
);

  localparam int MAGNITUDE_BITS = 20;
  localparam logic signed [SLOPE_BITS-1:0] SLOPE_MAX = {1'b0, {(SLOPE_BITS-1){1'b1}}};
  localparam logic signed [SLOPE_BITS-1:0] SLOPE_MIN = {1'b1, {(SLOPE_BITS-1){1'b0}}};

  logic [MAGNITUDE_BITS-1:0]                  magnitude;
  logic [MAGNITUDE_BITS+RECIP_INDEX_BITS-1:0] extended;
  logic [4:0]                                 position;
  logic [RECIP_INDEX_BITS-1:0]                index;
  logic [RECIP_BITS-1:0]                      table_recip;
  logic signed [16:0]                         scaled;
  logic signed [SLOPE_BITS-1:0]               limited;

  // take A = |D|
  // D = 0 needs no case of its own, because it gives n = 0 and i = 0 as A = 1 does.
  assign magnitude = MAGNITUDE_BITS'(derivative[20] ? -derivative : derivative);

  // find the leading one
  always_comb begin
    position = '0;
    for (int b = 1; b < MAGNITUDE_BITS; b++) begin
      if (magnitude[b]) begin
        position = 5'(b);
      end
    end
  end

  // take the seven bits below it
  assign extended = {magnitude, {RECIP_INDEX_BITS{1'b0}}};
  assign index = extended[position +: RECIP_INDEX_BITS];

  // look up R
  dipper_lane_recip u_recip (
    .index (index),
    .recip (table_recip)
  );

  // limit D >>> 4 to 14 bits for the slope
  assign scaled = 17'(derivative >>> 4);

  always_comb begin
    if (scaled > 17'(SLOPE_MAX)) begin
      limited = SLOPE_MAX;
    end else if (scaled < 17'(SLOPE_MIN)) begin
      limited = SLOPE_MIN;
    end else begin
      limited = SLOPE_BITS'(scaled);
    end
  end

  // register the stage results
  always_ff @(posedge clk_stage7) begin
    error_out <= error;
    recip <= table_recip;
    lead <= position;
    negative <= derivative[20];
    slope <= limited;
  end

endmodule
