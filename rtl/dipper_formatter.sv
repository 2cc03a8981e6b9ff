// Edge stream formatter

module dipper_formatter
  import dipper_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // entries in dispatch order, written a cycle after allocation
  input  logic                             alloc_valid,
  output logic [TAG_BITS-1:0]              alloc_tag,
  output logic                             room,
  input  logic                             entry_write,
  input  logic [TAG_BITS-1:0]              entry_tag,
  input  logic                             entry_end,
  input  logic [INDEX_BITS-1:0]            entry_index,
  input  logic                             entry_rising,
  input  logic                             entry_padded,

  // lane results
  input  logic [LANES-1:0]                 result_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]   result_tag,
  input  logic [LANES-1:0][FRAC_BITS-1:0]  result_fraction,
  input  logic [LANES-1:0][SLOPE_BITS-1:0] result_slope,
  input  logic [LANES-1:0]                 result_clamped,

  // where the oldest candidate is when no entry holds one
  input  logic                             fetch_idle,
  input  logic                             fetch_candidate,
  input  logic [INDEX_BITS-1:0]            fetch_index,
  input  logic                             queue_valid,
  input  logic                             position_inside,
  input  logic [28:0]                      position_beat,

  // edge stream
  input  logic                             out_ready,
  output logic                             out_valid,
  output logic [63:0]                      out_data,
  output logic [1:0]                       out_user
);

  localparam int COUNT_BITS = TAG_BITS + 1;

  logic [FORMAT_ENTRIES-1:0]  write_select;
  logic [FORMAT_ENTRIES-1:0]  result_select;
  logic [FORMAT_ENTRIES-1:0]  done;
  logic [INDEX_BITS-1:0]      stored_index [FORMAT_ENTRIES];
  logic [FORMAT_ENTRIES-1:0]  stored_end;
  logic [FORMAT_ENTRIES-1:0]  stored_rising;
  logic [FORMAT_ENTRIES-1:0]  stored_padded;
  logic [FRAC_BITS-1:0]       stored_fraction [FORMAT_ENTRIES];
  logic [SLOPE_BITS-1:0]      stored_slope [FORMAT_ENTRIES];
  logic [FORMAT_ENTRIES-1:0]  stored_clamped;

  logic [TAG_BITS-1:0]        head;
  logic [COUNT_BITS-1:0]      count;
  logic                       head_done;
  logic                       head_end;
  logic                       head_written;
  logic [INDEX_BITS-1:0]      head_index;
  logic                       send_free;
  logic                       send_item;
  logic                       send_mark;
  logic                       send_valid;
  logic [63:0]                send_data;
  logic [1:0]                 send_user;

  // progress bound
  logic                       bound_valid;
  logic [INDEX_BITS-1:0]      bound;
  logic [INDEX_BITS-1:0]      last_mark;

  assign alloc_tag = head + TAG_BITS'(count);
  assign room = count < COUNT_BITS'(FORMAT_ENTRIES);

  // write entries: dispatch fields after allocation, lane fields at the result
  always_comb begin
    for (int t = 0; t < FORMAT_ENTRIES; t++) begin
      write_select[t] = entry_write && entry_tag == TAG_BITS'(t);
      result_select[t] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && result_tag[l] == TAG_BITS'(t)) begin
          result_select[t] = 1'b1;
        end
      end
    end
  end

  for (genvar t = 0; t < FORMAT_ENTRIES; t++) begin : g_entry
    logic                  alloc_clk;
    logic                  result_clk;
    logic [INDEX_BITS-1:0] index;
    logic                  is_end;
    logic                  rising;
    logic                  padded;
    logic [FRAC_BITS-1:0]  fraction;
    logic [SLOPE_BITS-1:0] slope;
    logic                  clamped;

    dipper_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (write_select[t]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    dipper_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_select[t]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge alloc_clk) begin
      index <= entry_index;
      is_end <= entry_end;
      rising <= entry_rising;
      padded <= entry_padded;
    end

    always_ff @(posedge result_clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && result_tag[l] == TAG_BITS'(t)) begin
          fraction <= result_fraction[l];
          slope <= result_slope[l];
          clamped <= result_clamped[l];
        end
      end
    end

    assign stored_index[t] = index;
    assign stored_end[t] = is_end;
    assign stored_rising[t] = rising;
    assign stored_padded[t] = padded;
    assign stored_fraction[t] = fraction;
    assign stored_slope[t] = slope;
    assign stored_clamped[t] = clamped;
  end

  // An entry is done when its result arrives, a record end when written.
  // Clear it as it is sent, so a fresh entry is never seen done before its
  // fields are written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int t = 0; t < FORMAT_ENTRIES; t++) begin
        if (write_select[t]) begin
          done[t] <= entry_end;
        end else if (result_select[t]) begin
          done[t] <= 1'b1;
        end else if (send_item && head == TAG_BITS'(t)) begin
          done[t] <= 1'b0;
        end
      end
    end
  end

  // send entries strictly in order
  assign head_done = count != '0 && done[head];
  assign head_end = stored_end[head];
  assign head_index = stored_index[head];
  assign head_written = !(entry_write && entry_tag == head);
  assign send_free = !send_valid || out_ready;
  assign send_item = head_done && send_free;
  assign send_mark = !head_done && bound_valid && bound != last_mark && send_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      if (send_item) begin
        head <= head + 1'b1;
      end
      case ({alloc_valid, send_item})
        2'b10: begin
          count <= count + 1'b1;
        end
        2'b01: begin
          count <= count - 1'b1;
        end
        default: begin
          count <= count;
        end
      endcase
    end
  end

  // Take the bound from one snapshot of entries, fetch, queue and detector.
  // It is valid only when nothing can be sent in the snapshot cycle, so no
  // record end passes between the snapshot and the mark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound <= '0;
    end else if (count != '0) begin
      bound_valid <= head_written && !done[head] && !head_end;
      bound <= head_index;
    end else if (fetch_candidate) begin
      bound_valid <= 1'b1;
      bound <= fetch_index;
    end else begin
      bound_valid <= fetch_idle && !queue_valid && position_inside;
      bound <= {position_beat, 3'd7};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_mark <= '0;
    end else if (send_item && head_end) begin
      last_mark <= '0;
    end else if (send_mark) begin
      last_mark <= bound;
    end
  end

  // build the edge record, record end or progress mark in the send register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else if (send_free) begin
      send_valid <= send_item || send_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (send_free) begin
      if (send_item && head_end) begin
        send_user <= TAG_END;
        send_data <= '0;
      end else if (send_item) begin
        send_user <= TAG_EDGE;
        send_data <= '0;
        send_data[REC_INDEX_LSB +: INDEX_BITS] <= head_index;
        send_data[REC_FRAC_LSB +: FRAC_BITS] <= stored_fraction[head];
        send_data[REC_SLOPE_LSB +: SLOPE_BITS] <= stored_slope[head];
        send_data[REC_RISING] <= stored_rising[head];
        send_data[REC_CLAMPED] <= stored_clamped[head];
        send_data[REC_PADDED] <= stored_padded[head];
      end else begin
        send_user <= TAG_MARK;
        send_data <= '0;
        send_data[FRAC_BITS +: INDEX_BITS] <= bound;
      end
    end
  end

  assign out_valid = send_valid && out_ready;
  assign out_data = send_data;
  assign out_user = send_user;

endmodule
