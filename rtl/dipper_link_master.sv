// Configuration link master

module dipper_link_master import dipper_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        write,
  input  logic [7:0]  offset,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        reported,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  input  logic        rx_valid,
  input  logic [7:0]  rx_data
);

  logic [39:0] tx_rest;
  logic [2:0]  tx_left;
  logic [2:0]  rx_left;
  logic        shift_tx;
  logic        take_data;
  logic        tx_clk;
  logic        rx_clk;

  assign shift_tx = tx_left != 3'd0;
  assign take_data = rx_valid && rx_left != 3'd0;

  // send the header, then the offset and data bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_left <= 3'd0;
    end else if (start) begin
      tx_valid <= 1'b1;
      tx_left <= write ? 3'd5 : 3'd1;
    end else begin
      tx_valid <= shift_tx;
      if (shift_tx) begin
        tx_left <= tx_left - 3'd1;
      end
    end
  end

  dipper_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (start || shift_tx),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (start) begin
      tx_data <= write ? LINK_WRITE : LINK_READ;
      tx_rest <= {wdata, offset};
    end else begin
      tx_data <= tx_rest[7:0];
      tx_rest <= {8'h00, tx_rest[39:8]};
    end
  end

  // decode responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      reported <= 1'b0;
      rx_left <= 3'd0;
    end else begin
      done <= 1'b0;
      if (take_data) begin
        rx_left <= rx_left - 3'd1;
        done <= rx_left == 3'd1;
      end else if (rx_valid) begin
        case (rx_data)
          LINK_WRITE_DONE: done <= 1'b1;
          LINK_READ_DATA: rx_left <= 3'd4;
          LINK_RESET_DONE: reported <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // collect read data, least significant byte first
  dipper_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (take_data),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rdata <= {rx_data, rdata[31:8]};
  end

endmodule
