// Top-level scan shift testbench

`timescale 1ns/1ps

module scan_shift_top_tb;

  import scan_expect_pkg::*;

  localparam real HALF_PERIOD_NS = 5.0;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;

  // Both clocks shift at 100 MHz from one source, so the lockup latches of chain 16 see no
  // skew here.
  dipper_siel dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .rec0_tdata  (64'd0),
    .rec0_tvalid (1'b0),
    .rec0_tlast  (1'b0),
    .rec0_tready (),
    .rec1_tdata  (64'd0),
    .rec1_tvalid (1'b0),
    .rec1_tlast  (1'b0),
    .rec1_tready (),
    .rec2_tdata  (64'd0),
    .rec2_tvalid (1'b0),
    .rec2_tlast  (1'b0),
    .rec2_tready (),
    .rec3_tdata  (64'd0),
    .rec3_tvalid (1'b0),
    .rec3_tlast  (1'b0),
    .rec3_tready (),
    .edge_tdata  (),
    .edge_tkeep  (),
    .edge_tvalid (),
    .edge_tlast  (),
    .edge_tready (1'b1),
    .reg_clk     (clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_checker u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (CHAINS != 20) $fatal(1, "scan shift: expectation has %0d chains, the top has 20", CHAINS);
  end

endmodule
