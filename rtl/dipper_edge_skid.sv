// Edge port register with skid buffer

module dipper_edge_skid
  import dipper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_user,
  output logic        in_ready,

  output logic        edge_tvalid,
  output logic [63:0] edge_tdata,
  output logic [1:0]  edge_tuser,
  input  logic        edge_tready,

  output logic        edge_accepted
);

  logic        spare_valid;
  logic        spare_clk;
  logic [63:0] spare_data;
  logic [1:0]  spare_user;
  logic        accept;
  logic        load;

  // edge_tready reaches only these registers
  assign accept = edge_tvalid && edge_tready;
  assign load = !edge_tvalid || accept;
  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_tvalid <= 1'b0;
      spare_valid <= 1'b0;
      edge_accepted <= 1'b0;
    end else begin
      if (load) begin
        edge_tvalid <= spare_valid || in_valid;
      end
      if (spare_valid) begin
        spare_valid <= !load;
      end else begin
        spare_valid <= in_valid && !load;
      end
      edge_accepted <= accept && edge_tuser == TAG_EDGE;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      edge_tdata <= spare_valid ? spare_data : in_data;
      edge_tuser <= spare_valid ? spare_user : in_user;
    end
  end

  // catch a beat sent while the port holds one
  dipper_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
    spare_user <= in_user;
  end

endmodule
