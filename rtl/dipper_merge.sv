// Time-ordered merge of the four channels

module dipper_merge import dipper_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [3:0]                  channel_mask,
  input  logic [3:0][DESKEW_BITS-1:0] deskew,
  input  logic [3:0]                  in_valid,
  input  logic [3:0][62:0]            in_data,
  output logic [3:0]                  in_ready,
  input  logic                        room,
  output logic [2:0]                  out_count,
  output logic [3:0][63:0]            out_data
);

  logic [3:0]                  in_use;
  logic                        active;
  logic                        go;
  logic                        open_set;
  logic                        close_set;
  logic                        all_ended;
  logic [3:0]                  entry_valid;
  logic [3:0][60:0]            entry_data;
  logic [3:0][TIME_BITS-1:0]   bound;
  logic [3:0]                  ended;
  logic [3:0]                  record_space;
  logic [3:0][3:0]             held;
  logic [3:0][3:0]             held_next;
  logic [3:0][3:0][60:0]       shown;
  logic [3:0][3:0][60:0]       shown_next;
  logic [3:0][3:0][TIME_BITS-1:0] compare_time;
  logic [3:0][3:0]             shown_valid;
  logic [3:0][1:0]             spare_head;
  logic [3:0][1:0]             spare_head_next;
  logic [3:0][3:0][3:0]        spare_select;
  logic [3:0][3:0][60:0]       spare;
  logic [3:0][3:0][60:0]       spare_read;
  logic [3:0]                  spare_push;
  logic [3:0][3:0][3:0][3:0]   earlier;
  logic [3:0][3:0][3:0]        under_bound;
  logic [3:0]                  open_bound;
  logic [3:0][3:0]             bound_ok;
  logic [3:0][3:0][3:0]        rank_is;
  logic [3:0][3:0]             taken;
  logic [3:0][4:0]             shift;
  logic [3:0][7:0][60:0]       candidate;
  logic [3:0][63:0]            lane;
  logic [2:0]                  taken_count;
  logic                        out_clk;

  // Compare in 4-bit groups joined by a binary tree, because the merge's one-cycle
  // loop runs through this compare.
  function automatic logic not_after(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [15:0] later;
    logic [15:0] same;
    for (int g = 0; g < 16; g++) begin
      later[g] = 1'b0;
      same[g] = 1'b1;
    end
    for (int g = 0; g < TIME_BITS / 4; g++) begin
      later[g] = a[4*g +: 4] > b[4*g +: 4];
      same[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    for (int width = 1; width < 16; width = width * 2) begin
      for (int g = 0; g + width < 16; g = g + 2 * width) begin
        later[g] = later[g+width] | (same[g+width] & later[g]);
        same[g] = same[g+width] & same[g];
      end
    end
    not_after = !later[0];
  endfunction

  // test the first n bits of a prefix
  function automatic logic reached(input logic [3:0] prefix, input int n);
    if (n == 0) begin
      reached = 1'b1;
    end else begin
      reached = prefix[n-1];
    end
  endfunction

  // count prefix bits up to a total
  function automatic logic at_least(input logic [3:0][3:0] prefix, input int total);
    at_least = 1'b0;
    for (int x0 = 0; x0 <= total; x0++) begin
      for (int x1 = 0; x1 <= total - x0; x1++) begin
        for (int x2 = 0; x2 <= total - x0 - x1; x2++) begin
          at_least = at_least | (reached(prefix[0], x0) & reached(prefix[1], x1) &
                                 reached(prefix[2], x2) & reached(prefix[3], total - x0 - x1 - x2));
        end
      end
    end
  endfunction

  // latch the channels in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= 4'b0000;
      active <= 1'b0;
    end else if (start) begin
      in_use <= channel_mask;
      active <= |channel_mask;
    end
  end

  // stage and delay each channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_input
    dipper_deskew u_deskew (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (in_valid[c]),
      .in_data      (in_data[c]),
      .in_ready     (in_ready[c]),
      .in_use       (in_use[c]),
      .open_set     (open_set),
      .delay_value  (deskew[c]),
      .record_space (record_space[c]),
      .entry_valid  (entry_valid[c]),
      .entry_data   (entry_data[c]),
      .bound        (bound[c]),
      .ended        (ended[c])
    );
  end

  // show four of eight held
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        shown_valid[c][j] = held[c] > 4'(j);
      end
    end
  end

  // Compare two channels' records only where both could be among the four earliest,
  // which needs slot numbers that add up to three or less.
  always_comb begin
    logic first;
    earlier = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4 - i; j++) begin
            first = not_after(compare_time[a][i], compare_time[b][j]);
            earlier[a][i][b][j] = shown_valid[a][i] && first;
            earlier[b][j][a][i] = shown_valid[b][j] && !first;
          end
        end
      end
    end
  end

  // compare with the bounds
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        for (int o = 0; o < 4; o++) begin
          if (o == c) begin
            under_bound[c][j][o] = 1'b1;
          end else if (c < o) begin
            under_bound[c][j][o] = not_after(shown[c][j][TIME_BITS-1:0], bound[o]);
          end else begin
            under_bound[c][j][o] = !not_after(bound[o], shown[c][j][TIME_BITS-1:0]);
          end
        end
      end
    end
  end

  // Skip the bound of a channel that shows four records, because the rank already
  // keeps every released record ahead of its fourth. An ended channel has no bound.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      open_bound[o] = !in_use[o] || ended[o] || shown_valid[o][3];
    end
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        bound_ok[c][j] = 1'b1;
        for (int o = 0; o < 4; o++) begin
          bound_ok[c][j] = bound_ok[c][j] & (open_bound[o] | under_bound[c][j][o]);
        end
      end
    end
  end

  // Release a record when fewer than four shown records come before it and every
  // record up to it is clear of the other channels' bounds.
  always_comb begin
    logic [3:0][3:0] prefix;
    logic            clear;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        for (int o = 0; o < 4; o++) begin
          for (int i = 0; i < 4; i++) begin
            prefix[o][i] = o != c && i + j < 4 && earlier[o][i][c][j];
          end
        end
        clear = go && shown_valid[c][j] && !at_least(prefix, 4 - j);
        for (int i = 0; i <= j; i++) begin
          clear = clear & bound_ok[c][i];
        end
        for (int o = 0; o < 4; o++) begin
          for (int i = 0; i < 4; i++) begin
            clear = clear & (!prefix[o][i] | bound_ok[o][i]);
          end
        end
        taken[c][j] = clear;
      end
    end
  end

  // rank records for the lanes
  always_comb begin
    logic [3:0][3:0] prefix;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        for (int o = 0; o < 4; o++) begin
          for (int i = 0; i < 4; i++) begin
            prefix[o][i] = o != c && i + j < 4 && earlier[o][i][c][j];
          end
        end
        for (int p = 0; p < 4; p++) begin
          if (p < j) begin
            rank_is[c][j][p] = 1'b0;
          end else begin
            rank_is[c][j][p] = at_least(prefix, p - j) && !at_least(prefix, p - j + 1);
          end
        end
      end
    end
  end

  // Refill the window from the spare entries, then from the staged record, so that
  // the next records show in the cycle after a release. Work out the counts for
  // every shift ahead of the release and pick one with it.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] kept;
      logic [3:0] after;
      logic [3:0] spares;
      logic       put;
      logic       push;
      shift[c][0] = !taken[c][0];
      for (int k = 1; k < 4; k++) begin
        shift[c][k] = taken[c][k-1] && !taken[c][k];
      end
      shift[c][4] = taken[c][3];
      record_space[c] = held[c] != 4'd8 || taken[c][0];
      spares = held[c] > 4'd4 ? held[c] - 4'd4 : 4'd0;
      held_next[c] = '0;
      spare_head_next[c] = '0;
      spare_push[c] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        kept = held[c] - 4'(k);
        put = entry_valid[c] && (k != 0 || held[c] != 4'd8);
        push = put && kept >= 4'd4;
        after = kept > 4'd4 ? kept - 4'd4 : 4'd0;
        held_next[c] = held_next[c] | ({4{shift[c][k]}} & (kept + 4'(put)));
        spare_head_next[c] = spare_head_next[c] | ({2{shift[c][k]}} & (spare_head[c] + 2'(spares - after)));
        spare_push[c] = spare_push[c] | (shift[c][k] & push);
      end
      for (int y = 0; y < 4; y++) begin
        spare_read[c][y] = '0;
        for (int e = 0; e < 4; e++) begin
          spare_read[c][y] = spare_read[c][y] | ({61{spare_select[c][y][e]}} & spare[c][e]);
        end
      end
      for (int x = 0; x < 4; x++) begin
        candidate[c][x] = shown_valid[c][x] ? shown[c][x] : entry_data[c];
        candidate[c][x+4] = held[c] > 4'(x + 4) ? spare_read[c][x] : entry_data[c];
      end
      for (int i = 0; i < 4; i++) begin
        shown_next[c][i] = '0;
        for (int k = 0; k < 5; k++) begin
          shown_next[c][i] = shown_next[c][i] | ({61{shift[c][k]}} & candidate[c][i+k]);
        end
      end
    end
  end

  // Keep a second copy of the shown times for the comparisons across channels, to
  // split the load on the loop's registers.
  always_ff @(posedge clk) begin
    shown <= shown_next;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        compare_time[c][j] <= shown_next[c][j][TIME_BITS-1:0];
      end
    end
  end

  // Give each spare read port its own one-hot copy of the head, to keep the load
  // on these registers low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      spare_head <= '0;
      for (int c = 0; c < 4; c++) begin
        for (int y = 0; y < 4; y++) begin
          spare_select[c][y] <= 4'b1 << y;
        end
      end
    end else begin
      held <= held_next;
      spare_head <= spare_head_next;
      for (int c = 0; c < 4; c++) begin
        for (int y = 0; y < 4; y++) begin
          spare_select[c][y] <= 4'b1 << 2'(spare_head_next[c] + 2'(y));
        end
      end
    end
  end

  // park records behind the window
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 4; e++) begin
        if (spare_push[c] && 2'(spare_head[c] + 2'(held[c] - 4'd4)) == 2'(e)) begin
          spare[c][e] <= entry_data[c];
        end
      end
    end
  end

  // close the set when drained
  always_comb begin
    all_ended = 1'b1;
    for (int c = 0; c < 4; c++) begin
      all_ended = all_ended & (!in_use[c] | (ended[c] & held[c] == 4'd0));
    end
  end

  assign go = active && room;
  assign close_set = go && all_ended;
  assign open_set = start || close_set;

  // count the released ranks
  always_comb begin
    logic [3:0] filled;
    filled = '0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j <= p; j++) begin
          filled[p] = filled[p] | (taken[c][j] & rank_is[c][j][p]);
        end
      end
    end
    taken_count = {filled[3], filled[1] & !filled[3], (filled[0] & !filled[1]) | (filled[2] & !filled[3])};
  end

  // Fill each lane with the record of its rank. Add the channel number and split
  // the time back into index and fraction.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lane[p] = '0;
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j <= p; j++) begin
          if (shown_valid[c][j] && rank_is[c][j][p]) begin
            lane[p] = lane[p] | {1'b0, shown[c][j][60:58], 2'(c), shown[c][j][57:TIME_BITS],
                                 shown[c][j][FRAC_BITS-1:0], shown[c][j][TIME_BITS-1:FRAC_BITS]};
          end
        end
      end
    end
    lane[0][REC_SET_END] = close_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 3'd0;
    end else begin
      out_count <= close_set ? 3'd1 : taken_count;
    end
  end

  // Gate the lanes on whether anything could leave, because the release itself
  // settles too late for the gate's enable.
  dipper_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (go && (shown_valid[0][0] || shown_valid[1][0] || shown_valid[2][0] ||
                         shown_valid[3][0] || all_ended)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= lane;
  end

endmodule
