// Channel partition

module dipper_channel
  import dipper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rec_tdata,
  input  logic        rec_tvalid,
  input  logic        rec_tlast,
  output logic        rec_tready,
  output logic [63:0] edge_tdata,
  output logic [1:0]  edge_tuser,
  output logic        edge_tvalid,
  input  logic        edge_tready,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_data,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int WINDOW_BITS = TAPS * SAMPLE_BITS;

  // reset and port registers
  logic                 reset_n_q;
  logic                 port_reset_n;
  logic                 rec_valid_q;
  logic [BEAT_BITS-1:0] rec_data_q;
  logic                 rec_last_q;
  logic                 cfg_valid_q;
  logic [7:0]           cfg_data_q;

  // shadow and level in effect
  logic [7:0]           shadow_level;
  logic [7:0]           shadow_hysteresis;
  logic                 shadow_enable;
  logic [7:0]           level;
  logic                 enable;
  logic signed [9:0]    threshold_low;
  logic signed [9:0]    threshold_high;
  logic                 in_record;

  // ingress to detector and store
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_first;
  logic                 beat_last;
  logic [28:0]          beat_index;
  logic [WORD_BITS-1:0] beat_word;
  logic [BANKS-1:0]     beat_bank;
  logic [WORD_BITS-1:0] beat_word_after;

  // detector to queue
  logic                 entry_valid;
  logic [7:0]           entry_mask;
  logic [7:0]           entry_rising;
  logic [28:0]          entry_beat;
  logic [WORD_BITS-1:0] entry_word;
  logic [7:0]           entry_level;
  logic                 entry_first;
  logic                 entry_last;
  logic                 position_inside;
  logic [28:0]          position_beat;

  // queue to fetch
  logic                 queue_valid;
  logic [7:0]           queue_mask;
  logic [7:0]           queue_rising;
  logic [28:0]          queue_beat;
  logic [WORD_BITS-1:0] queue_word;
  logic [7:0]           queue_level;
  logic                 queue_first;
  logic                 queue_last;
  logic                 queue_pop;
  logic                 queue_space_ok;

  // record store
  logic [BANKS-1:0]                 read_enable;
  logic [BANKS-1:0][7:0]            read_row;
  logic [BANKS-1:0][BEAT_BITS-1:0]  read_data;
  logic [WORD_BITS-1:0]             stored_words;
  logic                             buffer_ok;
  logic                             guard_ok;

  // formatter
  logic                  format_room;
  logic [TAG_BITS-1:0]   format_tag;
  logic                  alloc_valid;
  logic                  format_write;
  logic [TAG_BITS-1:0]   format_write_tag;
  logic                  format_write_end;
  logic [INDEX_BITS-1:0] format_write_index;
  logic                  format_write_rising;
  logic                  format_write_padded;
  logic                  fetch_idle;
  logic                  fetch_candidate;
  logic [INDEX_BITS-1:0] fetch_index;
  logic                  send_valid;
  logic [63:0]           send_data;
  logic [1:0]            send_user;
  logic                  send_ready;
  logic                  edge_accepted;

  // lanes
  logic [LANES-1:0]                    lane_win_valid;
  logic [LANES-1:0][WINDOW_BITS-1:0]   lane_win_samples;
  logic [LANES-1:0]                    lane_win_rising;
  logic [LANES-1:0][7:0]               lane_win_level;
  logic [LANES-1:0][TAG_BITS-1:0]      lane_win_tag;
  logic [LANES-1:0]                    lane_win_taken;
  logic [LANES-1:0]                    lane_result_valid;
  logic [LANES-1:0][TAG_BITS-1:0]      lane_result_tag;
  logic [LANES-1:0][FRAC_BITS-1:0]     lane_result_fraction;
  logic [LANES-1:0][SLOPE_BITS-1:0]    lane_result_slope;
  logic [LANES-1:0]                    lane_result_clamped;
  logic [LANES-1:0]                    lane_coef_req;
  logic [LANES-1:0]                    lane_coef_done;
  logic [PHASE_BITS-1:0]               coef_phase;
  logic [COEF_WORD_BITS-1:0]           coef_word;

  // scan chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // register the reset at the pin
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // The port outputs also take the pin, to be low from the first edge that
  // samples rst_n low.
  assign port_reset_n = rst_n && reset_n_q;

  // record stream port
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= rec_tvalid && rec_tready;
    end
  end

  always_ff @(posedge clk) begin
    rec_data_q <= rec_tdata;
    rec_last_q <= rec_tlast;
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      rec_tready <= 1'b0;
    end else begin
      rec_tready <= queue_space_ok && buffer_ok && guard_ok;
    end
  end

  // configuration link port
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_data_q <= cfg_data;
  end

  dipper_ingress u_ingress (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .beat_valid        (rec_valid_q),
    .beat_data         (rec_data_q),
    .beat_last         (rec_last_q),
    .shadow_level      (shadow_level),
    .shadow_hysteresis (shadow_hysteresis),
    .shadow_enable     (shadow_enable),
    .out_valid         (beat_valid),
    .out_data          (beat_data),
    .out_first         (beat_first),
    .out_last          (beat_last),
    .out_beat          (beat_index),
    .out_word          (beat_word),
    .out_bank          (beat_bank),
    .out_word_after    (beat_word_after),
    .level             (level),
    .enable            (enable),
    .threshold_low     (threshold_low),
    .threshold_high    (threshold_high),
    .in_record            (in_record)
  );

  dipper_detect u_detect (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .in_valid        (beat_valid),
    .in_data         (beat_data),
    .in_first        (beat_first),
    .in_last         (beat_last),
    .in_beat         (beat_index),
    .in_word         (beat_word),
    .level           (level),
    .enable          (enable),
    .threshold_low   (threshold_low),
    .threshold_high  (threshold_high),
    .out_valid       (entry_valid),
    .out_mask        (entry_mask),
    .out_rising      (entry_rising),
    .out_beat        (entry_beat),
    .out_word        (entry_word),
    .out_level       (entry_level),
    .out_first       (entry_first),
    .out_last        (entry_last),
    .position_inside (position_inside),
    .position_beat   (position_beat)
  );

  dipper_candidate_queue u_queue (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .in_valid   (entry_valid),
    .in_mask    (entry_mask),
    .in_rising  (entry_rising),
    .in_beat    (entry_beat),
    .in_word    (entry_word),
    .in_level   (entry_level),
    .in_first   (entry_first),
    .in_last    (entry_last),
    .out_valid  (queue_valid),
    .out_mask   (queue_mask),
    .out_rising (queue_rising),
    .out_beat   (queue_beat),
    .out_word   (queue_word),
    .out_level  (queue_level),
    .out_first  (queue_first),
    .out_last   (queue_last),
    .out_pop    (queue_pop),
    .space_ok   (queue_space_ok)
  );

  dipper_record_store u_store (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .write_valid      (beat_valid),
    .write_row        (beat_word[WORD_BITS-1:3]),
    .write_bank       (beat_bank),
    .write_word_after (beat_word_after),
    .write_data       (beat_data),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data        (read_data),
    .stored_words     (stored_words),
    .buffer_ok        (buffer_ok)
  );

  dipper_window_fetch u_fetch (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .queue_valid     (queue_valid),
    .queue_mask      (queue_mask),
    .queue_rising    (queue_rising),
    .queue_beat      (queue_beat),
    .queue_word      (queue_word),
    .queue_level     (queue_level),
    .queue_first     (queue_first),
    .queue_last      (queue_last),
    .queue_pop       (queue_pop),
    .stored_words    (stored_words),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_data       (read_data),
    .guard_ok        (guard_ok),
    .format_room     (format_room),
    .format_tag      (format_tag),
    .alloc_valid     (alloc_valid),
    .entry_write     (format_write),
    .entry_tag       (format_write_tag),
    .entry_end       (format_write_end),
    .entry_index     (format_write_index),
    .entry_rising    (format_write_rising),
    .entry_padded    (format_write_padded),
    .fetch_idle      (fetch_idle),
    .fetch_candidate (fetch_candidate),
    .fetch_index     (fetch_index),
    .win_taken       (lane_win_taken),
    .win_valid       (lane_win_valid),
    .win_samples     (lane_win_samples),
    .win_rising      (lane_win_rising),
    .win_level       (lane_win_level),
    .win_tag         (lane_win_tag)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    dipper_lane u_lane (
      .clk             (clk),
      .rst_n           (reset_n_q),
      .scan_en         (scan_en),
      .win_valid       (lane_win_valid[j]),
      .win_samples     (lane_win_samples[j]),
      .win_rising      (lane_win_rising[j]),
      .win_level       (lane_win_level[j]),
      .win_tag         (lane_win_tag[j]),
      .win_taken       (lane_win_taken[j]),
      .result_valid    (lane_result_valid[j]),
      .result_tag      (lane_result_tag[j]),
      .result_fraction (lane_result_fraction[j]),
      .result_slope    (lane_result_slope[j]),
      .result_clamped  (lane_result_clamped[j]),
      .coef_req        (lane_coef_req[j]),
      .coef_phase      (coef_phase),
      .coef_word       (coef_word),
      .coef_done       (lane_coef_done[j])
    );
  end

  dipper_formatter u_format (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (format_tag),
    .room            (format_room),
    .entry_write     (format_write),
    .entry_tag       (format_write_tag),
    .entry_end       (format_write_end),
    .entry_index     (format_write_index),
    .entry_rising    (format_write_rising),
    .entry_padded    (format_write_padded),
    .result_valid    (lane_result_valid),
    .result_tag      (lane_result_tag),
    .result_fraction (lane_result_fraction),
    .result_slope    (lane_result_slope),
    .result_clamped  (lane_result_clamped),
    .fetch_idle      (fetch_idle),
    .fetch_candidate (fetch_candidate),
    .fetch_index     (fetch_index),
    .queue_valid     (queue_valid),
    .position_inside (position_inside),
    .position_beat   (position_beat),
    .out_ready       (send_ready),
    .out_valid       (send_valid),
    .out_data        (send_data),
    .out_user        (send_user)
  );

  dipper_edge_skid u_skid (
    .clk           (clk),
    .rst_n         (port_reset_n),
    .scan_en       (scan_en),
    .in_valid      (send_valid),
    .in_data       (send_data),
    .in_user       (send_user),
    .in_ready      (send_ready),
    .edge_tvalid   (edge_tvalid),
    .edge_tdata    (edge_tdata),
    .edge_tuser    (edge_tuser),
    .edge_tready   (edge_tready),
    .edge_accepted (edge_accepted)
  );

  dipper_channel_regs u_regs (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .port_rst_n       (port_reset_n),
    .scan_en          (scan_en),
    .link_valid       (cfg_valid_q),
    .link_data        (cfg_data_q),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .level            (shadow_level),
    .hysteresis       (shadow_hysteresis),
    .enable           (shadow_enable),
    .enable_in_effect (enable),
    .in_record           (in_record),
    .edge_accepted    (edge_accepted),
    .coef_req         (lane_coef_req),
    .coef_phase       (coef_phase),
    .coef_word        (coef_word),
    .coef_done        (lane_coef_done)
  );

endmodule
