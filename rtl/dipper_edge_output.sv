// Edge stream output

module dipper_edge_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0][63:0] bank_data,
  input  logic [10:0]      stored,
  output logic [2:0]       read_count,
  output logic [255:0]     edge_tdata,
  output logic [31:0]      edge_tkeep,
  output logic             edge_tvalid,
  output logic             edge_tlast,
  input  logic             edge_tready
);

  localparam int FETCH_LIMIT = 8;

  logic [2:0]         head;
  logic [2:0]         head_next;
  logic [3:0][7:0]    lane_select;
  logic [3:0]         fetched;
  logic [3:0]         free;
  logic [3:0][63:0]   lane;
  logic [3:0]         present;
  logic [3:0]         record;
  logic               set_end;
  logic               beat_valid;
  logic               beat_ready;
  logic [2:0]         used;
  logic [2:0]         consumed;
  logic [3:0][63:0]   beat_data;
  logic [260:0]       out_beat;
  logic [3:0]         out_lanes;

  // Fetch at most eight entries ahead of the head, because each file's read
  // register holds its fetched entry until it is sent.
  assign free = 4'(FETCH_LIMIT) - fetched;

  always_comb begin
    logic [4:1] readable;
    for (int k = 1; k <= 4; k++) begin
      readable[k] = free >= 4'(k) && (stored[10:3] != 8'd0 || stored[2:0] >= 3'(k));
    end
    read_count = {readable[4], readable[2] & !readable[4], (readable[1] & !readable[2]) | (readable[3] & !readable[4])};
  end

  // select the four oldest entries
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane[i] = '0;
      for (int b = 0; b < 8; b++) begin
        lane[i] = lane[i] | ({64{lane_select[i][b]}} & bank_data[b]);
      end
      present[i] = 4'(i) < fetched;
    end
  end

  // send a set end alone
  always_comb begin
    logic clear;
    set_end = present[0] && lane[0][63];
    clear = 1'b1;
    for (int i = 0; i < 4; i++) begin
      clear = clear & present[i] & !lane[i][63];
      record[i] = clear;
    end
    used = set_end ? 3'd1 : 3'(record[0]) + 3'(record[1]) + 3'(record[2]) + 3'(record[3]);
    beat_valid = present[0];
    for (int i = 0; i < 4; i++) begin
      beat_data[i] = record[i] ? lane[i] : 64'h0;
    end
  end

  assign consumed = beat_valid && beat_ready ? used : 3'd0;
  assign head_next = head + consumed;

  // Give each lane its own one-hot copy of the head, to keep the load on these
  // registers low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      fetched <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        lane_select[i] <= 8'b1 << i;
      end
    end else begin
      head <= head_next;
      fetched <= fetched + 4'(read_count) - 4'(consumed);
      for (int i = 0; i < 4; i++) begin
        lane_select[i] <= 8'b1 << (head_next + 3'(i));
      end
    end
  end

  // Drive the port from the skid buffer's output register. edge_tready reaches only
  // the buffer's load enables and its registered ready, because the port register
  // must change in the cycle after a beat is taken.
  dipper_skid_buffer #(
    .WIDTH        (261),
    .CONTROL_BITS (1)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_data   ({set_end, record, beat_data}),
    .in_ready  (beat_ready),
    .out_valid (edge_tvalid),
    .out_data  (out_beat),
    .out_ready (edge_tready)
  );

  assign edge_tlast = out_beat[260];
  assign out_lanes = out_beat[259:256];
  assign edge_tdata = out_beat[255:0];

  // widen the lane flags
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      edge_tkeep[8*i +: 8] = {8{out_lanes[i]}};
    end
  end

endmodule
