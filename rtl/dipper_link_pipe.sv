// Configuration link pipeline

module dipper_link_pipe #(
  parameter int STAGES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data
);

  logic [STAGES-1:0] valid;
  logic [7:0]        data [STAGES];

  // move the valid flag, cleared in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  // move the byte
  always_ff @(posedge clk) begin
    data[0] <= in_data;
    for (int s = 1; s < STAGES; s++) begin
      data[s] <= data[s-1];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_data = data[STAGES-1];

endmodule
