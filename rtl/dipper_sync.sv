// Two-stage synchronizer

module dipper_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // sample the foreign signal twice
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
