// Dipper-SIEL top level

module dipper_siel import dipper_pkg::*; #(
  parameter int CHAN0_SLICES = 1,
  parameter int CHAN1_SLICES = 2,
  parameter int CHAN2_SLICES = 2,
  parameter int CHAN3_SLICES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  rec0_tdata,
  input  logic         rec0_tvalid,
  input  logic         rec0_tlast,
  output logic         rec0_tready,
  input  logic [63:0]  rec1_tdata,
  input  logic         rec1_tvalid,
  input  logic         rec1_tlast,
  output logic         rec1_tready,
  input  logic [63:0]  rec2_tdata,
  input  logic         rec2_tvalid,
  input  logic         rec2_tlast,
  output logic         rec2_tready,
  input  logic [63:0]  rec3_tdata,
  input  logic         rec3_tvalid,
  input  logic         rec3_tlast,
  output logic         rec3_tready,
  output logic [255:0] edge_tdata,
  output logic [31:0]  edge_tkeep,
  output logic         edge_tvalid,
  output logic         edge_tlast,
  input  logic         edge_tready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // resets
  logic                        core_sync_n;
  logic                        core_rst_n;
  logic                        reg_sync_n;
  logic [3:0]                  chan_rst_n;
  logic [3:0]                  side_rst_n;

  // register port crossing
  logic                        forward_req;
  logic                        flush_req;
  logic                        hold_write;
  logic [15:0]                 hold_addr;
  logic [31:0]                 hold_wdata;
  logic                        core_ack;
  logic                        core_flush_ack;
  logic [31:0]                 core_rdata;
  logic                        accept_ready;
  logic                        cmd_valid;
  logic                        cmd_write;
  logic [15:0]                 cmd_addr;
  logic [31:0]                 cmd_wdata;
  logic                        cmd_done;
  logic [31:0]                 cmd_rdata;

  // configuration
  logic [3:0]                  link_start;
  logic                        link_write;
  logic [7:0]                  link_offset;
  logic [31:0]                 link_wdata;
  logic [3:0]                  link_done;
  logic [3:0][31:0]            link_rdata;
  logic [3:0]                  link_reported;
  logic                        start;
  logic [3:0]                  channel_mask;
  logic [3:0][3:0]             discard_count;
  logic [3:0][DESKEW_BITS-1:0] deskew;

  // channel side, indexed by channel
  logic [3:0][63:0]            pin_tdata;
  logic [3:0]                  pin_tvalid;
  logic [3:0]                  pin_tlast;
  logic [3:0]                  pin_tready;
  logic [3:0]                  gate_valid;
  logic [3:0][64:0]            gate_data;
  logic [3:0]                  gate_ready;
  logic [3:0]                  chan_rec_valid;
  logic [3:0][64:0]            chan_rec_data;
  logic [3:0]                  chan_rec_ready;
  logic [3:0]                  chan_edge_valid;
  logic [3:0][63:0]            chan_edge_data;
  logic [3:0][1:0]             chan_edge_tag;
  logic [3:0]                  chan_edge_ready;
  logic [3:0]                  merge_valid;
  logic [3:0][62:0]            merge_data;
  logic [3:0]                  merge_ready;
  logic [3:0]                  tx_valid;
  logic [3:0][7:0]             tx_data;
  logic [3:0]                  rx_valid;
  logic [3:0][7:0]             rx_data;
  logic [3:0]                  chan_cfg_valid;
  logic [3:0][7:0]             chan_cfg_data;
  logic [3:0]                  chan_cfg_rvalid;
  logic [3:0][7:0]             chan_cfg_rdata;

  // merge, queue and output
  logic                        room;
  logic [2:0]                  merged_count;
  logic [3:0][63:0]            merged_data;
  logic [2:0]                  read_count;
  logic [7:0][63:0]            bank_data;
  logic [10:0]                 stored;

  // Leave bit 63 and the channel field of the partitions' edge records unread,
  // because they are always zero. Scan chains 16 to 19 are stitched after synthesis.
  logic                        unused_bits;

  assign unused_bits = ^{scan_in[19:16], chan_edge_data[0][63], chan_edge_data[0][59:58],
                         chan_edge_data[1][63], chan_edge_data[1][59:58],
                         chan_edge_data[2][63], chan_edge_data[2][59:58],
                         chan_edge_data[3][63], chan_edge_data[3][59:58]};

  // synchronize both resets and pipeline the core reset
  dipper_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_sync_n)
  );

  dipper_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_sync_n)
  );

  dipper_reset_pipe #(
    .STAGES (2)
  ) u_core_reset_pipe (
    .clk       (clk),
    .rst_n_in  (core_sync_n),
    .rst_n_out (core_rst_n)
  );

  // register port
  dipper_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_sync_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .forward_req    (forward_req),
    .flush_req      (flush_req),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack       (core_ack),
    .core_flush_ack (core_flush_ack),
    .core_rdata     (core_rdata)
  );

  dipper_reg_bridge u_reg_bridge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .forward_req    (forward_req),
    .flush_req      (flush_req),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack       (core_ack),
    .core_flush_ack (core_flush_ack),
    .core_rdata     (core_rdata),
    .accept_ready   (accept_ready),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata)
  );

  // layout revision, read in INFO[11:8]
  logic [3:0] revision;

  dipper_revision u_revision (
    .revision (revision)
  );

  // registers and channel accesses
  dipper_config u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .accept_ready  (accept_ready),
    .link_start    (link_start),
    .link_write    (link_write),
    .link_offset   (link_offset),
    .link_wdata    (link_wdata),
    .link_done     (link_done),
    .link_rdata    (link_rdata),
    .link_reported (link_reported),
    .revision      (revision),
    .start         (start),
    .channel_mask  (channel_mask),
    .discard_count (discard_count),
    .deskew        (deskew)
  );

  // gather the record ports by channel
  assign pin_tdata = {rec3_tdata, rec2_tdata, rec1_tdata, rec0_tdata};
  assign pin_tvalid = {rec3_tvalid, rec2_tvalid, rec1_tvalid, rec0_tvalid};
  assign pin_tlast = {rec3_tlast, rec2_tlast, rec1_tlast, rec0_tlast};
  assign rec0_tready = pin_tready[0];
  assign rec1_tready = pin_tready[1];
  assign rec2_tready = pin_tready[2];
  assign rec3_tready = pin_tready[3];

  // Give channels 1 and 2 two slices by default, because their edge streams cross
  // about 500 um to the merge.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int SLICES = c == 0 ? CHAN0_SLICES : c == 1 ? CHAN1_SLICES :
                            c == 2 ? CHAN2_SLICES : CHAN3_SLICES;
    localparam int LINK_STAGES = SLICES > 0 ? SLICES : 1;

    dipper_reset_pipe #(
      .STAGES (2)
    ) u_chan_reset_pipe (
      .clk       (clk),
      .rst_n_in  (core_sync_n),
      .rst_n_out (chan_rst_n[c])
    );

    dipper_reset_pipe #(
      .STAGES (2)
    ) u_side_reset_pipe (
      .clk       (clk),
      .rst_n_in  (core_sync_n),
      .rst_n_out (side_rst_n[c])
    );

    dipper_rec_gate u_rec_gate (
      .clk        (clk),
      .rst_n      (side_rst_n[c]),
      .scan_en    (scan_en),
      .start      (start),
      .in_use     (channel_mask[c]),
      .discard    (discard_count[c]),
      .rec_tdata  (pin_tdata[c]),
      .rec_tvalid (pin_tvalid[c]),
      .rec_tlast  (pin_tlast[c]),
      .rec_tready (pin_tready[c]),
      .out_valid  (gate_valid[c]),
      .out_data   (gate_data[c]),
      .out_ready  (gate_ready[c])
    );

    dipper_stream_slice #(
      .WIDTH  (65),
      .STAGES (SLICES)
    ) u_rec_slice (
      .clk       (clk),
      .rst_n     (side_rst_n[c]),
      .scan_en   (scan_en),
      .in_valid  (gate_valid[c]),
      .in_data   (gate_data[c]),
      .in_ready  (gate_ready[c]),
      .out_valid (chan_rec_valid[c]),
      .out_data  (chan_rec_data[c]),
      .out_ready (chan_rec_ready[c])
    );

    dipper_stream_slice #(
      .WIDTH  (63),
      .STAGES (SLICES)
    ) u_edge_slice (
      .clk       (clk),
      .rst_n     (side_rst_n[c]),
      .scan_en   (scan_en),
      .in_valid  (chan_edge_valid[c]),
      .in_data   ({chan_edge_tag[c], chan_edge_data[c][62:60], chan_edge_data[c][57:0]}),
      .in_ready  (chan_edge_ready[c]),
      .out_valid (merge_valid[c]),
      .out_data  (merge_data[c]),
      .out_ready (merge_ready[c])
    );

    dipper_link_master u_link_master (
      .clk      (clk),
      .rst_n    (side_rst_n[c]),
      .scan_en  (scan_en),
      .start    (link_start[c]),
      .write    (link_write),
      .offset   (link_offset),
      .wdata    (link_wdata),
      .done     (link_done[c]),
      .rdata    (link_rdata[c]),
      .reported (link_reported[c]),
      .tx_valid (tx_valid[c]),
      .tx_data  (tx_data[c]),
      .rx_valid (rx_valid[c]),
      .rx_data  (rx_data[c])
    );

    dipper_link_pipe #(
      .STAGES (LINK_STAGES)
    ) u_tx_pipe (
      .clk       (clk),
      .rst_n     (side_rst_n[c]),
      .in_valid  (tx_valid[c]),
      .in_data   (tx_data[c]),
      .out_valid (chan_cfg_valid[c]),
      .out_data  (chan_cfg_data[c])
    );

    dipper_link_pipe #(
      .STAGES (LINK_STAGES)
    ) u_rx_pipe (
      .clk       (clk),
      .rst_n     (side_rst_n[c]),
      .in_valid  (chan_cfg_rvalid[c]),
      .in_data   (chan_cfg_rdata[c]),
      .out_valid (rx_valid[c]),
      .out_data  (rx_data[c])
    );
  end

  // channel partitions
  dipper_channel u_chan0 (
    .clk         (clk),
    .rst_n       (chan_rst_n[0]),
    .rec_tdata   (chan_rec_data[0][63:0]),
    .rec_tvalid  (chan_rec_valid[0]),
    .rec_tlast   (chan_rec_data[0][64]),
    .rec_tready  (chan_rec_ready[0]),
    .edge_tdata  (chan_edge_data[0]),
    .edge_tuser  (chan_edge_tag[0]),
    .edge_tvalid (chan_edge_valid[0]),
    .edge_tready (chan_edge_ready[0]),
    .cfg_valid   (chan_cfg_valid[0]),
    .cfg_data    (chan_cfg_data[0]),
    .cfg_rvalid  (chan_cfg_rvalid[0]),
    .cfg_rdata   (chan_cfg_rdata[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  dipper_channel u_chan1 (
    .clk         (clk),
    .rst_n       (chan_rst_n[1]),
    .rec_tdata   (chan_rec_data[1][63:0]),
    .rec_tvalid  (chan_rec_valid[1]),
    .rec_tlast   (chan_rec_data[1][64]),
    .rec_tready  (chan_rec_ready[1]),
    .edge_tdata  (chan_edge_data[1]),
    .edge_tuser  (chan_edge_tag[1]),
    .edge_tvalid (chan_edge_valid[1]),
    .edge_tready (chan_edge_ready[1]),
    .cfg_valid   (chan_cfg_valid[1]),
    .cfg_data    (chan_cfg_data[1]),
    .cfg_rvalid  (chan_cfg_rvalid[1]),
    .cfg_rdata   (chan_cfg_rdata[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  dipper_channel u_chan2 (
    .clk         (clk),
    .rst_n       (chan_rst_n[2]),
    .rec_tdata   (chan_rec_data[2][63:0]),
    .rec_tvalid  (chan_rec_valid[2]),
    .rec_tlast   (chan_rec_data[2][64]),
    .rec_tready  (chan_rec_ready[2]),
    .edge_tdata  (chan_edge_data[2]),
    .edge_tuser  (chan_edge_tag[2]),
    .edge_tvalid (chan_edge_valid[2]),
    .edge_tready (chan_edge_ready[2]),
    .cfg_valid   (chan_cfg_valid[2]),
    .cfg_data    (chan_cfg_data[2]),
    .cfg_rvalid  (chan_cfg_rvalid[2]),
    .cfg_rdata   (chan_cfg_rdata[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  dipper_channel u_chan3 (
    .clk         (clk),
    .rst_n       (chan_rst_n[3]),
    .rec_tdata   (chan_rec_data[3][63:0]),
    .rec_tvalid  (chan_rec_valid[3]),
    .rec_tlast   (chan_rec_data[3][64]),
    .rec_tready  (chan_rec_ready[3]),
    .edge_tdata  (chan_edge_data[3]),
    .edge_tuser  (chan_edge_tag[3]),
    .edge_tvalid (chan_edge_valid[3]),
    .edge_tready (chan_edge_ready[3]),
    .cfg_valid   (chan_cfg_valid[3]),
    .cfg_data    (chan_cfg_data[3]),
    .cfg_rvalid  (chan_cfg_rvalid[3]),
    .cfg_rdata   (chan_cfg_rdata[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'h0;

  // merge the channels in time order
  dipper_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .channel_mask (channel_mask),
    .deskew       (deskew),
    .in_valid     (merge_valid),
    .in_data      (merge_data),
    .in_ready     (merge_ready),
    .room         (room),
    .out_count    (merged_count),
    .out_data     (merged_data)
  );

  // queue the merged records and send them as edge beats
  dipper_result_queue u_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_count (merged_count),
    .write_data  (merged_data),
    .read_count  (read_count),
    .bank_data   (bank_data),
    .stored      (stored),
    .room        (room)
  );

  dipper_edge_output u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bank_data   (bank_data),
    .stored      (stored),
    .read_count  (read_count),
    .edge_tdata  (edge_tdata),
    .edge_tkeep  (edge_tkeep),
    .edge_tvalid (edge_tvalid),
    .edge_tlast  (edge_tlast),
    .edge_tready (edge_tready)
  );

endmodule
