// Partition reset testbench

`timescale 1ns/1ps

module reset_channel_tb;

  import reset_check_pkg::*;

  localparam real HALF_PERIOD_NS = 0.357;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam logic [7:0] RESET_DONE = 8'h03;

  // rst_n is registered at the pin, so the outputs are low from the second edge in reset.
  localparam int SETTLE_EDGES = 2;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rec_tready;
  logic [63:0] edge_tdata;
  logic [1:0]  edge_tuser;
  logic        edge_tvalid;
  logic        cfg_rvalid;
  logic [7:0]  cfg_rdata;
  logic [3:0]  scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;

  // functional mode with the streams and the link idle
  dipper_channel dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec_tdata   (64'd0),
    .rec_tvalid  (1'b0),
    .rec_tlast   (1'b0),
    .rec_tready  (rec_tready),
    .edge_tdata  (edge_tdata),
    .edge_tuser  (edge_tuser),
    .edge_tvalid (edge_tvalid),
    .edge_tready (1'b1),
    .cfg_valid   (1'b0),
    .cfg_data    (8'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  unknown_log log = new();
  bit checking = 1'b0;
  bit released = 1'b0;
  int cycles_after = 0;
  int reset_done_cycle = -1;
  logic [7:0] first_byte;
  bit first_byte_seen = 1'b0;
  int failed;

  // sample the outputs between edges
  always @(negedge clk) begin
    if (checking) begin
      log.note("rec_tready", $isunknown(rec_tready));
      log.note("edge_tvalid", $isunknown(edge_tvalid));
      log.note("cfg_rvalid", $isunknown(cfg_rvalid));
      log.note("edge_tdata, edge_tuser while valid", edge_tvalid === 1'b1 && $isunknown({edge_tdata, edge_tuser}));
      log.note("cfg_rdata while cfg_rvalid", cfg_rvalid === 1'b1 && $isunknown(cfg_rdata));
    end
    if (released && !first_byte_seen && cfg_rvalid === 1'b1) begin
      first_byte_seen = 1'b1;
      first_byte = cfg_rdata;
      reset_done_cycle = cycles_after;
    end
  end

  initial begin
    log.watch("rec_tready");
    log.watch("edge_tvalid");
    log.watch("cfg_rvalid");
    log.watch("edge_tdata, edge_tuser while valid");
    log.watch("cfg_rdata while cfg_rvalid");
    rst_n = 1'b0;
    $display("reset: partition from X, %0d cycles in reset and %0d after, clock %0.3f ns",
             RESET_CYCLES, RUN_CYCLES, 2 * HALF_PERIOD_NS);

    // assert the reset with the clock running
    repeat (SETTLE_EDGES) @(posedge clk);
    checking = 1'b1;
    $display("reset: checking from %0.3f ns", $realtime);
    repeat (RESET_CYCLES - SETTLE_EDGES) @(posedge clk);

    // release it and run idle
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    log.phase = "after release";
    $display("reset: released at %0.3f ns", $realtime);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      cycles_after = cycle;
      if (cycle % 50 == 0) $display("reset: %0d cycles after release", cycle);
    end
    @(negedge clk);

    // report
    failed = log.report();
    if (!first_byte_seen) begin
      $display("reset: no link response after release, expected reset done (0x%02h)", RESET_DONE);
      failed++;
    end else if (first_byte !== RESET_DONE) begin
      $display("reset: first link response 0x%02h, expected reset done (0x%02h)", first_byte, RESET_DONE);
      failed++;
    end else begin
      $display("reset: reset done (0x%02h) sent %0d cycles after release", RESET_DONE, reset_done_cycle);
    end
    if (failed == 0) begin
      $display("reset PASS");
    end else begin
      $display("reset FAIL");
      $error("%0d reset checks failed", failed);
    end
    $finish;
  end

endmodule
