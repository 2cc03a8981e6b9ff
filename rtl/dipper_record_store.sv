// Record store

module dipper_record_store
  import dipper_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            write_valid,
  input  logic [7:0]                      write_row,
  input  logic [BANKS-1:0]                write_bank,
  input  logic [WORD_BITS-1:0]            write_word_after,
  input  logic [BEAT_BITS-1:0]            write_data,

  input  logic [BANKS-1:0]                read_enable,
  input  logic [BANKS-1:0][7:0]           read_row,
  output logic [BANKS-1:0][BEAT_BITS-1:0] read_data,

  output logic [WORD_BITS-1:0]            stored_words,
  output logic                            buffer_ok
);

  logic [BEAT_BITS-1:0] incoming_data;
  logic [BANKS-1:0]     bank_full;

  // hold the incoming word for a write issued on the next edge
  always_ff @(posedge clk) begin
    incoming_data <= write_data;
  end

  // count words stored to a bank or the write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_words <= '0;
      buffer_ok <= 1'b0;
    end else begin
      if (write_valid) begin
        stored_words <= write_word_after;
      end
      buffer_ok <= bank_full == '0;
    end
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    logic                 incoming;
    logic                 direct;
    logic                 push;
    logic                 push_slot;
    logic                 drain;
    logic                 drain_slot;
    logic [1:0]           slot_valid;
    logic [7:0]           slot_row [2];
    logic [BEAT_BITS-1:0] slot_data [2];

    logic                 bank_ce;
    logic                 bank_we;
    logic [7:0]           bank_addr;
    logic                 bank_reading;
    logic                 from_incoming;
    logic                 from_slot;
    logic [BEAT_BITS-1:0] bank_wdata;
    logic [BEAT_BITS-1:0] bank_rdata;

    logic                 hit_now;
    logic                 hit_slot_now;
    logic                 hit_read;
    logic                 hit_slot_read;
    logic                 hit_out;
    logic                 hit_slot_out;

    // send the incoming word to its bank, or aside while the bank is read
    assign incoming = write_valid && write_bank[j];
    assign direct = incoming && !read_enable[j];
    assign push = incoming && read_enable[j];
    assign push_slot = slot_valid[0];

    // A slot that a read found stays put until the read data has been
    // aligned, so no drain in the cycle after the read was issued.
    assign drain = !read_enable[j] && !incoming && !bank_reading && slot_valid != 2'b00;
    assign drain_slot = !slot_valid[0];

    assign bank_full[j] = slot_valid == 2'b11;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic                 slot_clk;
      logic [7:0]           row;
      logic [BEAT_BITS-1:0] data;

      dipper_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && push_slot == 1'(s)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        row <= write_row;
        data <= write_data;
      end

      assign slot_row[s] = row;
      assign slot_data[s] = data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= 2'b00;
      end else begin
        if (push) begin
          slot_valid[push_slot] <= 1'b1;
        end
        if (drain) begin
          slot_valid[drain_slot] <= 1'b0;
        end
      end
    end

    // bank address and select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce <= 1'b0;
        bank_we <= 1'b0;
        bank_reading <= 1'b0;
      end else begin
        bank_ce <= read_enable[j] || direct || drain;
        bank_we <= !read_enable[j] && (direct || drain);
        bank_reading <= read_enable[j];
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable[j]) begin
        bank_addr <= read_row[j];
      end else if (incoming) begin
        bank_addr <= write_row;
      end else begin
        bank_addr <= slot_row[drain_slot];
      end
      from_incoming <= incoming;
      from_slot <= drain_slot;
    end

    assign bank_wdata = from_incoming ? incoming_data : slot_data[from_slot];

    dipper_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata)
    );

    // search the slots for the word being read
    assign hit_now = bank_reading && ((slot_valid[0] && slot_row[0] == bank_addr) || (slot_valid[1] && slot_row[1] == bank_addr));
    assign hit_slot_now = !(slot_valid[0] && slot_row[0] == bank_addr);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_read <= 1'b0;
        hit_out <= 1'b0;
      end else begin
        hit_read <= hit_now;
        hit_out <= hit_read;
      end
    end

    always_ff @(posedge clk) begin
      hit_slot_read <= hit_slot_now;
      hit_slot_out <= hit_slot_read;
    end

    assign read_data[j] = hit_out ? slot_data[hit_slot_out] : bank_rdata;
  end

endmodule
