// Result queue in eight register files

module dipper_result_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      write_count,
  input  logic [3:0][63:0] write_data,
  input  logic [2:0]      read_count,
  output logic [7:0][63:0] bank_data,
  output logic [10:0]     stored,
  output logic            room
);

  localparam int ENTRIES = 1024;
  localparam int RESERVE = 8;

  logic [9:0] write_ptr;
  logic [9:0] read_ptr;
  logic [10:0] written;

  // add the writes first, since the read count settles later
  assign written = stored + 11'(write_count);

  // Entry e lies in file e mod 8 at row e / 8, so the four lanes of a cycle
  // always reach four different files.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] write_lane;
    logic [2:0] read_lane;
    logic       write_enable;
    logic       read_enable;
    logic [6:0] write_row;
    logic [6:0] read_row;

    assign write_lane = 3'(b) - write_ptr[2:0];
    assign read_lane = 3'(b) - read_ptr[2:0];
    assign write_enable = write_lane < write_count;
    assign read_enable = read_lane < read_count;
    assign write_row = write_ptr[9:3] + 7'(write_lane > ~write_ptr[2:0]);
    assign read_row = read_ptr[9:3] + 7'(read_lane > ~read_ptr[2:0]);

    dipper_rf_128x64 u_bank (
      .clk   (clk),
      .wen   (write_enable),
      .waddr (write_row),
      .wdata (write_data[write_lane[1:0]]),
      .ren   (read_enable),
      .raddr (read_row),
      .rdata (bank_data[b])
    );
  end

  // The merge decides one cycle ahead of its write and may release four entries
  // in each of those two cycles, so room keeps eight entries in reserve.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      room <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 10'(write_count);
      read_ptr <= read_ptr + 10'(read_count);
      stored <= written - 11'(read_count);
      room <= written <= 11'(ENTRIES - RESERVE);
    end
  end

endmodule
