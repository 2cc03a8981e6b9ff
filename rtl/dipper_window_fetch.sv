// Window fetch and dispatch

module dipper_window_fetch
  import dipper_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // queue head
  input  logic                                   queue_valid,
  input  logic [7:0]                             queue_mask,
  input  logic [7:0]                             queue_rising,
  input  logic [28:0]                            queue_beat,
  input  logic [WORD_BITS-1:0]                   queue_word,
  input  logic [7:0]                             queue_level,
  input  logic                                   queue_first,
  input  logic                                   queue_last,
  output logic                                   queue_pop,

  // record store
  input  logic [WORD_BITS-1:0]                   stored_words,
  output logic [BANKS-1:0]                       read_enable,
  output logic [BANKS-1:0][7:0]                  read_row,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]        read_data,
  output logic                                   guard_ok,

  // formatter entries
  input  logic                                   format_room,
  input  logic [TAG_BITS-1:0]                    format_tag,
  output logic                                   alloc_valid,
  output logic                                   entry_write,
  output logic [TAG_BITS-1:0]                    entry_tag,
  output logic                                   entry_end,
  output logic [INDEX_BITS-1:0]                  entry_index,
  output logic                                   entry_rising,
  output logic                                   entry_padded,

  // oldest candidate for progress marks
  output logic                                   fetch_idle,
  output logic                                   fetch_candidate,
  output logic [INDEX_BITS-1:0]                  fetch_index,

  // lanes
  input  logic [LANES-1:0]                       win_taken,
  output logic [LANES-1:0]                       win_valid,
  output logic [LANES-1:0][TAPS*SAMPLE_BITS-1:0] win_samples,
  output logic [LANES-1:0]                       win_rising,
  output logic [LANES-1:0][7:0]                  win_level,
  output logic [LANES-1:0][TAG_BITS-1:0]         win_tag
);

  localparam int WINDOW_BITS = TAPS * SAMPLE_BITS;
  localparam int CREDIT_BITS = 2;
  localparam int ROOM_BITS = 3;

  // Each lane also has its input register and a spare register, which refill
  // its buffer two cycles after it takes a window rather than six through the
  // SRAM. Bursts of free loop slots then find windows waiting. Without the two
  // places a backlog leaves the lanes a few percent short of one edge every
  // four cycles.
  localparam int LANE_ROOM = LANE_INPUT_DEPTH + 2;

  // Replay stops this many words before the oldest window's first word comes
  // round again: two registers to the store, two edges of rec_tready and two
  // top registers.
  localparam logic [WORD_BITS-1:0] GUARD_MARGIN = WORD_BITS'(6);

  // entry taken from the queue ahead of need
  logic                 next_valid;
  logic [7:0]           next_mask;
  logic [7:0]           next_rising;
  logic [28:0]          next_beat;
  logic [WORD_BITS-1:0] next_word;
  logic [7:0]           next_level;
  logic                 next_first;
  logic                 next_last;
  logic                 next_take;

  // entry at the head of the queue
  logic                 head_valid;
  logic [7:0]           head_mask;
  logic [7:0]           head_rising;
  logic [28:0]          head_beat;
  logic [28:0]          head_beat_before;
  logic [WORD_BITS-1:0] head_word;
  logic [WORD_BITS-1:0] head_word_after;
  logic [7:0]           head_row_before;
  logic [7:0]           head_row_after;
  logic [7:0]           head_level;
  logic                 head_first;
  logic                 head_last;

  logic                 head_ready;
  logic [7:0]           lowest;
  logic [7:0]           remaining;
  logic [2:0]           offset;
  logic [2:0]           bank;
  logic [BANKS-1:0]     bank_this;
  logic [BANKS-1:0]     bank_before;
  logic [BANKS-1:0]     bank_after;
  logic                 need_before;
  logic                 need_after;
  logic                 after_stored;
  logic                 end_ready;
  logic                 issue;
  logic                 end_issue;
  logic                 advance;
  logic                 load;
  logic                 candidate_rising;
  logic                 candidate_padded;

  // round robin and room in each lane
  logic [1:0]                         next_lane;
  logic [LANES-1:0][ROOM_BITS-1:0]    room;
  logic                               room_ok;

  // guard
  logic [WORD_BITS-1:0] oldest_word;
  logic [WORD_BITS-1:0] guard_distance;

  // bank address stage
  logic                 address_valid;
  logic [1:0]           address_lane;
  logic [TAG_BITS-1:0]  address_tag;
  logic [2:0]           address_offset;
  logic [2:0]           address_bank;
  logic                 address_first;
  logic                 address_last;
  logic                 address_rising;
  logic [7:0]           address_level;

  // SRAM read stage
  logic                 read_valid;
  logic [1:0]           read_lane;
  logic [TAG_BITS-1:0]  read_tag;
  logic [2:0]           read_offset;
  logic [2:0]           read_bank;
  logic                 read_first;
  logic                 read_last;
  logic                 read_rising;
  logic [7:0]           read_level;

  // SRAM output stage
  logic                       output_valid;
  logic [1:0]                 output_lane;
  logic [TAG_BITS-1:0]        output_tag;
  logic                       output_rising;
  logic [7:0]                 output_level;
  logic [2:0][BANKS-1:0]      output_word_select;
  logic [7:0]                 output_shift;
  logic [TAPS-1:0]            output_pad_low;
  logic [TAPS-1:0]            output_pad_high;

  logic [2:0][BEAT_BITS-1:0]  span_word;
  logic [3*BEAT_BITS-1:0]     span;
  logic [WINDOW_BITS-1:0]     window;

  // alignment stage
  logic                       align_valid;
  logic                       align_clk;
  logic [1:0]                 align_lane;
  logic [TAG_BITS-1:0]        align_tag;
  logic                       align_rising;
  logic [7:0]                 align_level;
  logic [WINDOW_BITS-1:0]     align_window;

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (one_hot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // pick the oldest candidate of the head entry
  assign lowest = head_mask & (~head_mask + 8'd1);
  assign remaining = head_mask & ~lowest;
  assign offset = encode(lowest);
  assign bank = head_word[2:0];

  // Windows of offset 0 to 5 reach into the word before, offsets 3 to 7 into
  // the word after, except where the record pads them.
  assign need_before = head_mask[5:0] != '0 && !head_first;
  assign need_after = head_mask[2:0] == '0 && !head_last;
  assign after_stored = stored_words != head_word_after;

  assign head_ready = head_valid && head_mask != '0 && (!need_after || after_stored);
  assign end_ready = head_valid && head_mask == '0;

  always_comb begin
    room_ok = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (next_lane == 2'(l)) begin
        room_ok = room[l] != '0 || win_taken[l];
      end
    end
  end

  assign issue = head_ready && room_ok && format_room;
  assign end_issue = end_ready && format_room;

  // load the next entry once the head entry is used up
  assign advance = end_issue || (issue && remaining == '0 && !head_last);
  assign load = !head_valid || advance;
  assign next_take = !next_valid || load;
  assign queue_pop = next_take && queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_take) begin
      next_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      next_mask <= queue_mask;
      next_rising <= queue_rising;
      next_beat <= queue_beat;
      next_word <= queue_word;
      next_level <= queue_level;
      next_first <= queue_first;
      next_last <= queue_last;
    end
  end

  // work out the neighbouring beat, word and rows on the way to the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_mask <= '0;
    end else if (load) begin
      head_valid <= next_valid;
      head_mask <= next_mask;
    end else if (issue) begin
      head_mask <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_rising <= next_rising;
      head_beat <= next_beat;
      head_beat_before <= next_beat - 1'b1;
      head_word <= next_word;
      head_word_after <= next_word + 1'b1;
      head_row_before <= next_word[WORD_BITS-1:3] - 1'b1;
      head_row_after <= next_word[WORD_BITS-1:3] + 1'b1;
      head_level <= next_level;
      head_first <= next_first;
      head_last <= next_last;
    end
  end

  // the candidate's index k, direction and padding
  assign fetch_index = {head_mask[0] ? head_beat_before : head_beat, offset - 3'd1};
  assign candidate_rising = (head_rising & lowest) != '0;
  assign candidate_padded = (head_first && head_mask[5:0] != '0) || (head_last && head_mask[2:0] == '0);

  // Allocate a formatter entry for each candidate and record end at once,
  // and write its fields a cycle later from registers.
  assign alloc_valid = issue || end_issue;
  assign entry_tag = address_tag;
  assign entry_rising = address_rising;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_end <= end_issue;
    entry_index <= fetch_index;
    entry_padded <= candidate_padded;
  end

  assign fetch_idle = !head_valid && !next_valid;
  assign fetch_candidate = head_valid && head_mask != '0;

  // read up to three words in consecutive banks
  assign bank_this = BANKS'(1) << bank;
  assign bank_before = {bank_this[0], bank_this[BANKS-1:1]};
  assign bank_after = {bank_this[BANKS-2:0], bank_this[BANKS-1]};

  always_comb begin
    read_enable = bank_this;
    if (need_before) begin
      read_enable = read_enable | bank_before;
    end
    if (need_after) begin
      read_enable = read_enable | bank_after;
    end
    if (!issue) begin
      read_enable = '0;
    end
  end

  // only bank 7 below bank 0 and bank 0 above bank 7 change row
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      read_row[j] = head_word[WORD_BITS-1:3];
    end
    if (bank == 3'd0) begin
      read_row[BANKS-1] = head_row_before;
    end
    if (bank == 3'd7) begin
      read_row[0] = head_row_after;
    end
  end

  // take a place in the lane per window issued, regain one per window taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= '0;
      for (int l = 0; l < LANES; l++) begin
        room[l] <= ROOM_BITS'(LANE_ROOM);
      end
    end else begin
      if (issue) begin
        next_lane <= (next_lane == 2'(LANES - 1)) ? '0 : next_lane + 1'b1;
      end
      for (int l = 0; l < LANES; l++) begin
        room[l] <= room[l] - ROOM_BITS'(issue && next_lane == 2'(l)) + ROOM_BITS'(win_taken[l]);
      end
    end
  end

  // keep the oldest unfetched window from being overwritten
  always_comb begin
    if (head_valid) begin
      oldest_word = head_word;
    end else if (next_valid) begin
      oldest_word = next_word;
    end else begin
      oldest_word = queue_word;
    end
  end

  assign guard_distance = oldest_word - 1'b1 - stored_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_ok <= 1'b0;
    end else begin
      guard_ok <= !(head_valid || next_valid || queue_valid) || guard_distance >= GUARD_MARGIN;
    end
  end

  // bank address stage and SRAM read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_lane <= next_lane;
    address_tag <= format_tag;
    address_offset <= offset;
    address_bank <= bank;
    address_first <= head_first;
    address_last <= head_last;
    address_rising <= candidate_rising;
    address_level <= head_level;

    read_lane <= address_lane;
    read_tag <= address_tag;
    read_offset <= address_offset;
    read_bank <= address_bank;
    read_first <= address_first;
    read_last <= address_last;
    read_rising <= address_rising;
    read_level <= address_level;
  end

  // decode the alignment selects beside the SRAM output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    output_lane <= read_lane;
    output_tag <= read_tag;
    output_rising <= read_rising;
    output_level <= read_level;
    for (int d = 0; d < 3; d++) begin
      output_word_select[d] <= BANKS'(1) << 3'(read_bank + 3'(d) - 3'd1);
    end
    output_shift <= 8'd1 << read_offset;
    for (int m = 0; m < TAPS; m++) begin
      output_pad_low[m] <= read_first && 5'(read_offset) + 5'(m) < 5'd6;
      output_pad_high[m] <= read_last && 5'(read_offset) + 5'(m) > 5'd13;
    end
  end

  // Span word d is the word before, at and after the candidate's beat, so
  // position k-5+m is span sample offset+2+m, clamped to 8 (sample 0) and
  // 15 (sample L) where the record pads it.
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      span_word[d] = '0;
      for (int j = 0; j < BANKS; j++) begin
        if (output_word_select[d][j]) begin
          span_word[d] = span_word[d] | read_data[j];
        end
      end
    end
  end

  assign span = span_word;

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      window[8*m +: 8] = '0;
      for (int s = 0; s < 8; s++) begin
        if (output_shift[s]) begin
          window[8*m +: 8] = window[8*m +: 8] | span[8*(s+2+m) +: 8];
        end
      end
      if (output_pad_low[m]) begin
        window[8*m +: 8] = span[8*8 +: 8];
      end
      if (output_pad_high[m]) begin
        window[8*m +: 8] = span[8*15 +: 8];
      end
    end
  end

  // alignment register
  dipper_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (output_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= output_valid;
    end
  end

  always_ff @(posedge align_clk) begin
    align_lane <= output_lane;
    align_tag <= output_tag;
    align_rising <= output_rising;
    align_level <= output_level;
    align_window <= window;
  end

  // lane input and spare registers
  for (genvar l = 0; l < LANES; l++) begin : g_lane_input
    logic                   incoming;
    logic                   credit_ok;
    logic [CREDIT_BITS-1:0] credit;
    logic                   held;
    logic                   spare_full;
    logic                   load_input;
    logic                   load_spare;
    logic                   push;
    logic                   input_clk;
    logic                   spare_clk;
    logic [WINDOW_BITS-1:0] input_samples;
    logic                   input_rising;
    logic [7:0]             input_level;
    logic [TAG_BITS-1:0]    input_tag;
    logic [WINDOW_BITS-1:0] spare_samples;
    logic                   spare_rising;
    logic [7:0]             spare_level;
    logic [TAG_BITS-1:0]    spare_tag;

    assign incoming = align_valid && align_lane == 2'(l);
    assign credit_ok = credit != '0 || win_taken[l];

    // An unpushed window waits in the input register for a credit. The input
    // register takes the spare first, then the incoming window.
    assign load_input = !held && (spare_full || incoming);
    assign load_spare = incoming && (held || spare_full);
    assign push = (held || load_input) && credit_ok;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        win_valid[l] <= 1'b0;
        held <= 1'b0;
        spare_full <= 1'b0;
        credit <= CREDIT_BITS'(LANE_INPUT_DEPTH);
      end else begin
        win_valid[l] <= push;
        held <= (held || load_input) && !credit_ok;
        spare_full <= load_spare || (spare_full && held);
        credit <= credit - CREDIT_BITS'(push) + CREDIT_BITS'(win_taken[l]);
      end
    end

    dipper_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (load_input),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      if (spare_full) begin
        input_samples <= spare_samples;
        input_rising <= spare_rising;
        input_level <= spare_level;
        input_tag <= spare_tag;
      end else begin
        input_samples <= align_window;
        input_rising <= align_rising;
        input_level <= align_level;
        input_tag <= align_tag;
      end
    end

    dipper_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (load_spare),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_samples <= align_window;
      spare_rising <= align_rising;
      spare_level <= align_level;
      spare_tag <= align_tag;
    end

    assign win_samples[l] = input_samples;
    assign win_rising[l] = input_rising;
    assign win_level[l] = input_level;
    assign win_tag[l] = input_tag;
  end

endmodule
