// Two-entry skid buffer

module dipper_skid_buffer #(
  parameter int WIDTH = 64,
  // The top CONTROL_BITS of a beat are control, such as a stream's last flag: in the output
  // entry they reset to zero, so that the port is never unknown after reset.
  parameter int CONTROL_BITS = 0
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  assign accept = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = accept && !main_free;

  // track both entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !skid_valid;
      end
    end
  end

  // load the output entry, from the skid entry first
  dipper_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  localparam int DATA_BITS = WIDTH - CONTROL_BITS;

  logic [DATA_BITS-1:0] out_payload;

  always_ff @(posedge main_clk) begin
    out_payload <= skid_valid ? skid_data[DATA_BITS-1:0] : in_data[DATA_BITS-1:0];
  end

  // The control bits load on the free clock with the same enable, since a gated clock
  // does not run while the reset holds the load enables low.
  if (CONTROL_BITS > 0) begin : g_control
    logic [CONTROL_BITS-1:0] out_control;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_control <= '0;
      end else if (main_load) begin
        out_control <= skid_valid ? skid_data[WIDTH-1:DATA_BITS] : in_data[WIDTH-1:DATA_BITS];
      end
    end

    assign out_data = {out_control, out_payload};
  end else begin : g_no_control
    assign out_data = out_payload;
  end

  // park a beat that the output could not take
  dipper_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
