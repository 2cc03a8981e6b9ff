// Partition scan shift testbench

`timescale 1ns/1ps

module scan_shift_channel_tb;

  import scan_expect_pkg::*;

  localparam real HALF_PERIOD_NS = 5.0;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;

  // shift mode with the reset released and the streams and link idle
  dipper_channel dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .rec_tdata   (64'd0),
    .rec_tvalid  (1'b0),
    .rec_tlast   (1'b0),
    .rec_tready  (),
    .edge_tdata  (),
    .edge_tuser  (),
    .edge_tvalid (),
    .edge_tready (1'b1),
    .cfg_valid   (1'b0),
    .cfg_data    (8'd0),
    .cfg_rvalid  (),
    .cfg_rdata   (),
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
    if (CHAINS != 4) $fatal(1, "scan shift: expectation has %0d chains, the partition has 4", CHAINS);
  end

endmodule
