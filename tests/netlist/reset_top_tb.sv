// Top-level reset testbench

`timescale 1ns/1ps

module reset_top_tb;

  import reset_check_pkg::*;

  localparam real HALF_PERIOD_NS = 0.357;
  localparam real REG_HALF_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 2.3;
  localparam int RESET_CYCLES = 100;
  localparam int RUN_CYCLES = 300;
  localparam int READ_TIMEOUT = 100;
  localparam logic [15:0] INFO_ADDR = 16'h0001;
  localparam logic [15:0] STATUS_ADDR = 16'h0003;
  localparam logic [3:0] LAYOUT_REVISION = 4'd2;

  // The bench allows 16 cycles for the reset synchronizer and the reset pipeline to the
  // partitions, and reg_ack is low from the third reg_clk edge.
  localparam int SETTLE_EDGES = 16;
  localparam int REG_SETTLE_EDGES = 3;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic         reg_req = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [3:0]   rec_tready;
  logic [255:0] edge_tdata;
  logic [31:0]  edge_tkeep;
  logic         edge_tvalid;
  logic         edge_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_HALF_PERIOD_NS) reg_clk = ~reg_clk;
  end

  // functional mode with every stream and the register port idle
  dipper_siel dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec0_tdata  (64'd0),
    .rec0_tvalid (1'b0),
    .rec0_tlast  (1'b0),
    .rec0_tready (rec_tready[0]),
    .rec1_tdata  (64'd0),
    .rec1_tvalid (1'b0),
    .rec1_tlast  (1'b0),
    .rec1_tready (rec_tready[1]),
    .rec2_tdata  (64'd0),
    .rec2_tvalid (1'b0),
    .rec2_tlast  (1'b0),
    .rec2_tready (rec_tready[2]),
    .rec3_tdata  (64'd0),
    .rec3_tvalid (1'b0),
    .rec3_tlast  (1'b0),
    .rec3_tready (rec_tready[3]),
    .edge_tdata  (edge_tdata),
    .edge_tkeep  (edge_tkeep),
    .edge_tvalid (edge_tvalid),
    .edge_tlast  (edge_tlast),
    .edge_tready (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (1'b0),
    .reg_addr    (reg_addr),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  unknown_log log = new();
  bit checking = 1'b0;
  bit reg_checking = 1'b0;
  logic [31:0] status;
  logic [31:0] info;
  int unanswered = 0;
  int failed;

  // read a register over the four-phase handshake, and count a read left unanswered
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int cycles = 0;
    @(negedge reg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && cycles < READ_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && cycles < 2 * READ_TIMEOUT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (cycles >= READ_TIMEOUT) begin
      $display("reset: read of 0x%04h not answered within %0d reg_clk cycles", address, READ_TIMEOUT);
      unanswered++;
    end
  endtask

  // sample the core outputs between clk edges
  always @(negedge clk) begin
    if (checking) begin
      for (int channel = 0; channel < 4; channel++) begin
        log.note($sformatf("rec%0d_tready", channel), $isunknown(rec_tready[channel]));
      end
      log.note("edge_tvalid", $isunknown(edge_tvalid));
      log.note("edge_tlast", $isunknown(edge_tlast));
      log.note("edge_tdata, edge_tkeep while valid", edge_tvalid === 1'b1 && $isunknown({edge_tdata, edge_tkeep}));
    end
  end

  // sample the register port between reg_clk edges
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      log.note("reg_ack", $isunknown(reg_ack));
      log.note("reg_rdata while reg_ack", reg_ack === 1'b1 && $isunknown(reg_rdata));
    end
  end

  initial begin
    for (int channel = 0; channel < 4; channel++) log.watch($sformatf("rec%0d_tready", channel));
    log.watch("edge_tvalid");
    log.watch("edge_tlast");
    log.watch("edge_tdata, edge_tkeep while valid");
    log.watch("reg_ack");
    log.watch("reg_rdata while reg_ack");
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("reset: top from X, %0d clk cycles in reset and %0d after, clk %0.3f ns, reg_clk %0.1f ns",
             RESET_CYCLES, RUN_CYCLES, 2 * HALF_PERIOD_NS, 2 * REG_HALF_PERIOD_NS);

    // assert both resets with the clocks running
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk);
        checking = 1'b1;
        $display("reset: checking core outputs from %0.3f ns", $realtime);
      end
      begin
        repeat (REG_SETTLE_EDGES) @(posedge reg_clk);
        reg_checking = 1'b1;
        $display("reset: checking reg_ack from %0.3f ns", $realtime);
      end
    join
    repeat (RESET_CYCLES - SETTLE_EDGES) @(posedge clk);

    // release them and run idle
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    log.phase = "after release";
    $display("reset: released at %0.3f ns", $realtime);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0) $display("reset: %0d cycles after release", cycle);
    end

    // read STATUS to see every partition's reset done and the core reset flag, and INFO for the
    // layout revision that the routed tie cells give
    log.phase = "STATUS read";
    read_register(STATUS_ADDR, status);
    log.phase = "INFO read";
    read_register(INFO_ADDR, info);

    // report
    failed = log.report();
    failed += unanswered;
    if (unanswered) begin
      $display("reset: %0d register reads not answered", unanswered);
    end else if (status[4:1] !== 4'hf) begin
      $display("reset: STATUS 0x%08h, reset done bits 4:1 are %b, expected 1111", status, status[4:1]);
      failed++;
    end else if (status[6] !== 1'b1) begin
      $display("reset: STATUS 0x%08h, bit 6 is %b after the core reset, expected 1", status, status[6]);
      failed++;
    end else begin
      $display("reset: STATUS 0x%08h, every partition reported its reset done and bit 6 is set", status);
    end
    if (info[11:8] !== LAYOUT_REVISION) begin
      $display("reset: INFO 0x%08h, layout revision %0d, expected %0d", info, info[11:8], LAYOUT_REVISION);
      failed++;
    end else begin
      $display("reset: INFO 0x%08h, layout revision %0d", info, info[11:8]);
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
