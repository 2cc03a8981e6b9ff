// Register port, core side

module dipper_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        forward_req,
  input  logic        flush_req,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        core_ack,
  output logic        core_flush_ack,
  output logic [31:0] core_rdata,
  input  logic        accept_ready,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  logic req_sync;
  logic flush_sync;
  logic busy;
  logic accept;
  logic cmd_clk;

  // bring the register side's requests into this clock
  dipper_sync u_req_sync (
    .clk (clk),
    .d   (forward_req),
    .q   (req_sync)
  );

  dipper_sync u_flush_sync (
    .clk (clk),
    .d   (flush_req),
    .q   (flush_sync)
  );

  // accept after every partition reports
  assign accept = rst_n && accept_ready && req_sync && !core_ack && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (cmd_done) begin
        busy <= 1'b0;
      end
    end
  end

  // The acknowledge and its read data have no core reset, so an access that was
  // acknowledged keeps its answer through a core reset until the request falls.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      core_ack <= 1'b0;
    end else if (cmd_done) begin
      core_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_done) begin
      core_rdata <= cmd_rdata;
    end
  end

  // confirm the flush once no access is left
  always_ff @(posedge clk) begin
    core_flush_ack <= flush_sync && !busy && !core_ack && !req_sync;
  end

  // capture the held access after the synchronized request
  dipper_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= hold_write;
    cmd_addr <= hold_addr;
    cmd_wdata <= hold_wdata;
  end

endmodule
