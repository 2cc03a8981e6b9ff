// Register port, register clock side

module dipper_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        forward_req,
  output logic        flush_req,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic        core_flush_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    FLUSH_RAISE,
    FLUSH_LOWER,
    IDLE,
    FORWARD,
    ANSWER
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   flush_ack_sync;
  logic   forward;
  logic   hold_clk;

  // bring the core's answers into this clock
  dipper_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  dipper_sync u_flush_ack_sync (
    .clk (reg_clk),
    .d   (core_flush_ack),
    .q   (flush_ack_sync)
  );

  // forward after the old acknowledge clears
  assign forward = state == IDLE && reg_req && !ack_sync;

  // run the flush, then the four-phase handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= FLUSH_RAISE;
      flush_req <= 1'b0;
      forward_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        FLUSH_RAISE: begin
          flush_req <= 1'b1;
          if (flush_req && flush_ack_sync) begin
            flush_req <= 1'b0;
            state <= FLUSH_LOWER;
          end
        end
        FLUSH_LOWER: begin
          if (!flush_ack_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (forward) begin
            forward_req <= 1'b1;
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (ack_sync) begin
            forward_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= FLUSH_RAISE;
        end
      endcase
    end
  end

  // hold the access for the core while the request is forwarded
  dipper_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

endmodule
