// Register decode and channel access

module dipper_config import dipper_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cmd_valid,
  input  logic                        cmd_write,
  input  logic [15:0]                 cmd_addr,
  input  logic [31:0]                 cmd_wdata,
  output logic                        cmd_done,
  output logic [31:0]                 cmd_rdata,
  output logic                        accept_ready,
  output logic [3:0]                  link_start,
  output logic                        link_write,
  output logic [7:0]                  link_offset,
  output logic [31:0]                 link_wdata,
  input  logic [3:0]                  link_done,
  input  logic [3:0][31:0]            link_rdata,
  input  logic [3:0]                  link_reported,
  input  logic [3:0]                  revision,
  output logic                        start,
  output logic [3:0]                  channel_mask,
  output logic [3:0][3:0]             discard_count,
  output logic [3:0][DESKEW_BITS-1:0] deskew
);

  logic [19:0] control;
  logic        running;
  logic        refused;
  logic        core_reset_seen;
  logic [3:0]  waiting;
  logic [3:0]  waiting_next;
  logic        channel_region;
  logic [3:0]  target;
  logic        top_region;
  logic [31:0] top_rdata;
  logic [1:0]  channel;
  logic [3:0]  deskew_write;
  logic        control_write;
  logic        status_write;

  // decode the access
  assign channel_region = cmd_addr[15:12] == REG_CHANNEL_REGION;
  assign top_region = cmd_addr[15:8] == 8'h00;
  assign channel = cmd_addr[9:8];
  assign control_write = cmd_valid && cmd_write && cmd_addr == REG_CONTROL;
  assign status_write = cmd_valid && cmd_write && cmd_addr == REG_STATUS;

  always_comb begin
    target = 4'b0000;
    if (channel_region && cmd_addr[11:10] == 2'b00) begin
      target[channel] = 1'b1;
    end else if (channel_region && cmd_addr[11:8] == REG_BROADCAST && cmd_write) begin
      target = 4'b1111;
    end
  end

  // read the top registers
  always_comb begin
    top_rdata = '0;
    if (top_region) begin
      case (cmd_addr[7:0])
        REG_ID[7:0]: top_rdata = ID_VALUE;
        REG_INFO[7:0]: top_rdata = {20'h0, revision, 4'(CHANNELS), 4'(LANES)};
        REG_CONTROL[7:0]: top_rdata = {12'h0, control};
        REG_STATUS[7:0]: top_rdata = {25'h0, core_reset_seen, refused, link_reported, running};
        REG_DESKEW0[7:0]: top_rdata = {4'h0, deskew[0]};
        REG_DESKEW0[7:0] + 8'd1: top_rdata = {4'h0, deskew[1]};
        REG_DESKEW0[7:0] + 8'd2: top_rdata = {4'h0, deskew[2]};
        REG_DESKEW0[7:0] + 8'd3: top_rdata = {4'h0, deskew[3]};
        default: top_rdata = '0;
      endcase
    end
  end

  // answer when every link has
  always_comb begin
    waiting_next = waiting & ~link_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
      link_start <= 4'b0000;
      waiting <= 4'b0000;
    end else begin
      cmd_done <= 1'b0;
      link_start <= 4'b0000;
      if (cmd_valid && target != 4'b0000) begin
        link_start <= target;
        waiting <= target;
      end else if (cmd_valid) begin
        cmd_done <= 1'b1;
      end else if (waiting != 4'b0000) begin
        waiting <= waiting_next;
        cmd_done <= waiting_next == 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cmd_rdata <= cmd_write ? '0 : top_rdata;
    end else if (waiting != 4'b0000) begin
      cmd_rdata <= cmd_write ? '0 : link_rdata[channel];
    end
  end

  assign link_write = cmd_write;
  assign link_offset = cmd_addr[7:0];
  assign link_wdata = cmd_wdata;

  // start the block on the first CONTROL write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
      running <= 1'b0;
      refused <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= control_write && !running;
      if (control_write && !running) begin
        control <= cmd_wdata[19:0];
        running <= 1'b1;
      end
      if (control_write && running) begin
        refused <= 1'b1;
      end else if (status_write && cmd_wdata[5]) begin
        refused <= 1'b0;
      end
    end
  end

  // STATUS bit 6: set by every core reset and kept until software writes 1 to it, so that the
  // register port shows a core reset that came between two accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (status_write && cmd_wdata[6]) begin
      core_reset_seen <= 1'b0;
    end
  end

  assign channel_mask = control[3:0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                   deskew_clk;
    logic [DESKEW_BITS-1:0] delay;

    assign discard_count[c] = control[4*c+7:4*c+4];
    assign deskew_write[c] = cmd_valid && cmd_write && cmd_addr == REG_DESKEW0 + 16'(c);

    // hold the channel's delay, cleared in reset
    dipper_clock_gate u_deskew_gate (
      .clk         (clk),
      .enable      (deskew_write[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (deskew_clk)
    );

    always_ff @(posedge deskew_clk) begin
      if (!rst_n) begin
        delay <= '0;
      end else begin
        delay <= cmd_wdata[DESKEW_BITS-1:0];
      end
    end

    assign deskew[c] = delay;
  end

  assign accept_ready = &link_reported;

endmodule
