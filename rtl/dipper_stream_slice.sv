// Chain of register slices

module dipper_stream_slice #(
  parameter int WIDTH = 64,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [STAGES:0]  valid;
  logic [STAGES:0]  ready;
  logic [WIDTH-1:0] data [STAGES+1];

  assign valid[0] = in_valid;
  assign data[0] = in_data;
  assign in_ready = ready[0];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    dipper_skid_buffer #(
      .WIDTH (WIDTH)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (valid[s]),
      .in_data   (data[s]),
      .in_ready  (ready[s]),
      .out_valid (valid[s+1]),
      .out_data  (data[s+1]),
      .out_ready (ready[s+1])
    );
  end

  assign out_valid = valid[STAGES];
  assign out_data = data[STAGES];
  assign ready[STAGES] = out_ready;

endmodule
