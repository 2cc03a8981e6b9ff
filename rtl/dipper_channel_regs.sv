// Channel registers and configuration link

module dipper_channel_regs
  import dipper_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      scan_en,

  // configuration link
  input  logic                      link_valid,
  input  logic [7:0]                link_data,
  output logic                      cfg_rvalid,
  output logic [7:0]                cfg_rdata,

  // LEVEL shadow
  output logic [7:0]                level,
  output logic [7:0]                hysteresis,
  output logic                      enable,

  // status
  input  logic                      enable_in_effect,
  input  logic                      in_record,
  input  logic                      edge_accepted,

  // coefficient writes
  output logic [LANES-1:0]          coef_req,
  output logic [PHASE_BITS-1:0]     coef_phase,
  output logic [COEF_WORD_BITS-1:0] coef_word,
  input  logic [LANES-1:0]          coef_done
);

  typedef enum logic [1:0] {
    RX_HEADER,
    RX_OFFSET,
    RX_DATA
  } rx_state_t;

  rx_state_t   rx_state;
  logic        rx_write;
  logic [7:0]  rx_offset;
  logic [31:0] rx_data;
  logic [1:0]  rx_bytes;
  logic        execute;

  logic        write_level;
  logic        write_coef;
  logic [2:0]  coef_mask;
  logic        coef_busy;
  logic [31:0] edge_count;
  logic [31:0] read_value;
  logic [31:0] read_word;
  logic        read_done;

  logic        reset_reported;
  logic [39:0] tx_bytes;
  logic [2:0]  tx_left;

  // collect request bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_state <= RX_HEADER;
      rx_bytes <= '0;
      execute <= 1'b0;
    end else begin
      execute <= 1'b0;
      if (link_valid) begin
        case (rx_state)
          RX_HEADER: begin
            rx_state <= RX_OFFSET;
          end
          RX_OFFSET: begin
            rx_bytes <= '0;
            rx_state <= rx_write ? RX_DATA : RX_HEADER;
            execute <= !rx_write;
          end
          default: begin
            rx_bytes <= rx_bytes + 1'b1;
            if (rx_bytes == 2'd3) begin
              rx_state <= RX_HEADER;
              execute <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      case (rx_state)
        RX_HEADER: begin
          rx_write <= link_data == LINK_WRITE;
        end
        RX_OFFSET: begin
          rx_offset <= link_data;
        end
        default: begin
          rx_data <= {link_data, rx_data[31:8]};
        end
      endcase
    end
  end

  // LEVEL shadow
  assign write_level = execute && rx_write && rx_offset == CH_LEVEL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      hysteresis <= '0;
      enable <= 1'b0;
    end else if (write_level) begin
      level <= rx_data[7:0];
      hysteresis <= rx_data[15:8];
      enable <= rx_data[16];
    end
  end

  // coefficient staging, one gate a word
  for (genvar n = 0; n < 8; n++) begin : g_coef_data
    logic        stage_clk;
    logic        stage_enable;
    logic [31:0] value;

    assign stage_enable = !rst_n || (execute && rx_write && rx_offset == CH_COEF_DATA0 + 8'(n));

    dipper_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= rx_data;
      end
    end

    assign coef_word[32*n +: 32] = value;
  end

  // hold each selected lane's request until it is done
  assign write_coef = execute && rx_write && rx_offset == CH_COEF_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_phase <= '0;
      coef_mask <= '0;
      coef_req <= '0;
      coef_busy <= 1'b0;
    end else if (write_coef) begin
      coef_phase <= rx_data[5:0];
      coef_mask <= rx_data[10:8];
      coef_req <= rx_data[8 +: LANES];
      coef_busy <= 1'b1;
    end else begin
      coef_req <= coef_req & ~coef_done;
      if (coef_req == '0) begin
        coef_busy <= 1'b0;
      end
    end
  end

  // count edge records accepted at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= '0;
    end else if (edge_accepted) begin
      edge_count <= edge_count + 1'b1;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (rx_offset)
      CH_LEVEL: begin
        read_value = {15'd0, enable, hysteresis, level};
      end
      CH_STATUS: begin
        read_value = {29'd0, coef_busy, in_record, enable_in_effect};
      end
      CH_EDGE_COUNT: begin
        read_value = edge_count;
      end
      CH_COEF_WRITE: begin
        read_value = {21'd0, coef_mask, 2'd0, coef_phase};
      end
      default: begin
        if (rx_offset[7:3] == CH_COEF_DATA0[7:3]) begin
          read_value = coef_word[32*rx_offset[2:0] +: 32];
        end
      end
    endcase
  end

  // register the read data a cycle before it is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= execute && !rx_write;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      read_word <= read_value;
    end
  end

  // Send reset done first, then one response per request. A coefficient
  // write answers once its last lane has written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_reported <= 1'b0;
      tx_left <= '0;
    end else if (!reset_reported) begin
      reset_reported <= 1'b1;
      tx_left <= 3'd1;
      tx_bytes <= {32'd0, LINK_RESET_DONE};
    end else if (read_done) begin
      tx_left <= 3'd5;
      tx_bytes <= {read_word, LINK_READ_DATA};
    end else if ((execute && rx_write && rx_offset != CH_COEF_WRITE) || (coef_busy && coef_req == '0)) begin
      tx_left <= 3'd1;
      tx_bytes <= {32'd0, LINK_WRITE_DONE};
    end else if (tx_left != '0) begin
      tx_left <= tx_left - 1'b1;
      tx_bytes <= {8'd0, tx_bytes[39:8]};
    end
  end

  // link output register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= tx_left != '0;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= tx_bytes[7:0];
  end

endmodule
