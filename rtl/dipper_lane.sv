// Interpolator lane

module dipper_lane
  import dipper_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // windows
  input  logic                win_valid,
  input  logic [95:0]         win_samples,
  input  logic                win_rising,
  input  logic [7:0]          win_level,
  input  logic [TAG_BITS-1:0] win_tag,
  output logic                win_taken,

  // results
  output logic                result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [11:0]         result_fraction,
  output logic [13:0]         result_slope,
  output logic                result_clamped,

  // coefficient writes
  input  logic                coef_req,
  input  logic [5:0]          coef_phase,
  input  logic [255:0]        coef_word,
  output logic                coef_done
);

  localparam int WINDOW_BITS = TAPS * SAMPLE_BITS;
  localparam int ENTRY_BITS = (LANE_INPUT_DEPTH > 4) ? 3 : (LANE_INPUT_DEPTH > 2) ? 2 : 1;
  localparam int PASS_BITS = 2;
  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);

  // input buffer
  logic [LANE_INPUT_DEPTH-1:0] entry_valid;
  logic [WINDOW_BITS-1:0]      entry_window [LANE_INPUT_DEPTH];
  logic [7:0]                  entry_level [LANE_INPUT_DEPTH];
  logic [TAG_BITS-1:0]         entry_tag [LANE_INPUT_DEPTH];
  logic [PHASE_BITS-1:0]       entry_phase [LANE_INPUT_DEPTH];
  logic [ENTRY_BITS-1:0]       write_entry;
  logic [ENTRY_BITS-1:0]       estimate_entry;
  logic [ENTRY_BITS-1:0]       read_entry;
  logic                        estimate_valid;
  logic [PHASE_BITS-1:0]       estimate_phase;
  logic [PHASE_BITS-1:0]       head_phase;

  // loop admission and coefficient writes
  logic                        returning;
  logic                        coef_pending;
  logic                        coef_write;
  logic                        coef_issued;
  logic                        admit;
  logic [PASS_BITS-1:0]        start_pass;
  logic [WINDOW_BITS-1:0]      start_window;
  logic [7:0]                  start_level;
  logic [COEF_WORD_BITS-1:0]   coef_rdata;

  // observation points of one pass
  logic                        pass_start_valid;
  logic [TAG_BITS-1:0]         pass_start_tag;
  logic [PHASE_BITS-1:0]       pass_start_phase;
  logic                        pass_end_valid;
  logic [TAG_BITS-1:0]         pass_end_tag;
  logic [FRAC_BITS-1:0]        pass_end_time;
  logic                        pass_end_clamped;
  logic [SLOPE_BITS-1:0]       pass_end_slope;

  // ring of slots
  // Index 0 of each ring array enters stage 1, and index s leaves stage s.
  logic [PASS_CYCLES:1]                 stage_busy;
  logic [PASS_CYCLES:1]                 stage_clk;
  logic [PASS_CYCLES:1]                 ring_valid;
  logic [PASS_CYCLES:1][PASS_BITS-1:0]  ring_pass;
  logic [WINDOW_BITS-1:0]               ring_window [0:PASS_CYCLES];
  logic [7:0]                           ring_level [0:PASS_CYCLES];
  logic [TAG_BITS-1:0]                  ring_tag [0:PASS_CYCLES-1];
  logic [PHASE_BITS-1:0]                ring_phase [0:PASS_CYCLES-1];
  logic [TAG_BITS-1:0]                  updated_tag;
  logic [FRAC_BITS-1:0]                 updated_time;
  logic                                 updated_clamped;
  logic [SLOPE_BITS-1:0]                updated_slope;

  // pass results between stages
  logic signed [20:0]            mac_error;
  logic signed [20:0]            mac_derivative;
  logic signed [20:0]            norm_error;
  logic [RECIP_BITS-1:0]         norm_recip;
  logic [4:0]                    norm_lead;
  logic                          norm_negative;
  logic signed [SLOPE_BITS-1:0]  norm_slope;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    return (entry == ENTRY_BITS'(LANE_INPUT_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  // store each window as it arrives
  for (genvar e = 0; e < LANE_INPUT_DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [WINDOW_BITS-1:0] window;
    logic [7:0]             level;
    logic [TAG_BITS-1:0]    tag;

    dipper_clock_gate u_gate (
      .clk         (clk),
      .enable      (win_valid && write_entry == ENTRY_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      window <= win_samples;
      level <= win_level;
      tag <= win_tag;
    end

    assign entry_window[e] = window;
    assign entry_level[e] = level;
    assign entry_tag[e] = tag;
  end

  // estimate the first phase in arrival order
  dipper_lane_estimate u_estimate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (win_valid),
    .in_before (win_samples[SAMPLE_BITS*TAPS_BEFORE +: SAMPLE_BITS]),
    .in_after  (win_samples[SAMPLE_BITS*(TAPS_BEFORE+1) +: SAMPLE_BITS]),
    .in_level  (win_level),
    .in_rising (win_rising),
    .out_valid (estimate_valid),
    .out_phase (estimate_phase)
  );

  // keep each estimate beside its window
  always_ff @(posedge clk) begin
    if (estimate_valid) begin
      entry_phase[estimate_entry] <= estimate_phase;
    end
  end

  // advance the buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_entry <= '0;
      estimate_entry <= '0;
      read_entry <= '0;
    end else begin
      if (win_valid) begin
        entry_valid[write_entry] <= 1'b1;
        write_entry <= next_entry(write_entry);
      end
      if (estimate_valid) begin
        estimate_entry <= next_entry(estimate_entry);
      end
      if (admit) begin
        entry_valid[read_entry] <= 1'b0;
        read_entry <= next_entry(read_entry);
      end
    end
  end

  // A window may enter the loop in the cycle its estimate completes, so the
  // credit comes back one cycle sooner. Later it takes the stored estimate.
  assign head_phase = (estimate_valid && estimate_entry == read_entry) ? estimate_phase
                                                                       : entry_phase[read_entry];

  // pick the content of stage 1
  assign returning = ring_valid[PASS_CYCLES] && ring_pass[PASS_CYCLES] != LAST_PASS;
  assign coef_pending = coef_req && !coef_issued;
  assign coef_write = coef_pending && !returning;
  assign admit = entry_valid[read_entry] && !returning && !coef_pending;
  assign win_taken = admit;

  assign pass_start_valid = returning || admit;
  assign pass_start_tag = admit ? entry_tag[read_entry] : updated_tag;
  assign pass_start_phase = admit ? head_phase : updated_time[FRAC_BITS-1 -: PHASE_BITS];
  assign start_pass = admit ? '0 : ring_pass[PASS_CYCLES] + 1'b1;
  assign start_window = admit ? entry_window[read_entry] : ring_window[PASS_CYCLES];
  assign start_level = admit ? entry_level[read_entry] : ring_level[PASS_CYCLES];

  // write a coefficient word in an empty slot's read cycle
  // The word is written once, and coef_req must fall before the next write can start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_issued <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      coef_done <= coef_write;
      if (coef_write) begin
        coef_issued <= 1'b1;
      end else if (!coef_req) begin
        coef_issued <= 1'b0;
      end
    end
  end

  // read the coefficient word in stages 1 and 2
  dipper_sram_64x256 u_coef (
    .clk   (clk),
    .ce    (pass_start_valid || coef_write),
    .we    (coef_write),
    .addr  (coef_write ? coef_phase : pass_start_phase),
    .wdata (coef_word),
    .rdata (coef_rdata)
  );

  // shift slot valid bits and pass counts
  assign pass_end_valid = ring_valid[PASS_CYCLES-1];
  assign stage_busy = {pass_end_valid, ring_valid[PASS_CYCLES-2:1], pass_start_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= '0;
      ring_pass <= '0;
    end else begin
      ring_valid <= {ring_valid[PASS_CYCLES-1:1], pass_start_valid};
      ring_pass <= {ring_pass[PASS_CYCLES-1:1], start_pass};
    end
  end

  // carry slot data round the ring, gated by the slot entering each stage
  assign ring_window[0] = start_window;
  assign ring_level[0] = start_level;
  assign ring_tag[0] = pass_start_tag;
  assign ring_phase[0] = pass_start_phase;

  for (genvar s = 1; s <= PASS_CYCLES; s++) begin : g_stage
    logic [WINDOW_BITS-1:0] window;
    logic [7:0]             level;

    dipper_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_busy[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      window <= ring_window[s-1];
      level <= ring_level[s-1];
    end

    assign ring_window[s] = window;
    assign ring_level[s] = level;
  end

  // carry tag and phase up to stage 10
  for (genvar s = 1; s < PASS_CYCLES; s++) begin : g_pass
    logic [TAG_BITS-1:0]   tag;
    logic [PHASE_BITS-1:0] phase;

    always_ff @(posedge stage_clk[s]) begin
      tag <= ring_tag[s-1];
      phase <= ring_phase[s-1];
    end

    assign ring_tag[s] = tag;
    assign ring_phase[s] = phase;
  end

  // sum F and D in stages 3 to 6
  dipper_lane_mac u_mac (
    .clk_stage3 (stage_clk[3]),
    .clk_stage4 (stage_clk[4]),
    .clk_stage5 (stage_clk[5]),
    .clk_stage6 (stage_clk[6]),
    .coef_word  (coef_rdata),
    .window     (ring_window[2]),
    .level      (ring_level[5]),
    .error      (mac_error),
    .derivative (mac_derivative)
  );

  // look up the reciprocal of D in stage 7
  dipper_lane_normalise u_normalise (
    .clk_stage7 (stage_clk[7]),
    .error      (mac_error),
    .derivative (mac_derivative),
    .error_out  (norm_error),
    .recip      (norm_recip),
    .lead       (norm_lead),
    .negative   (norm_negative),
    .slope      (norm_slope)
  );

  // take the Newton step in stages 8 to 10
  dipper_lane_update u_update (
    .clk_stage8 (stage_clk[8]),
    .clk_stage9 (stage_clk[9]),
    .error      (norm_error),
    .recip      (norm_recip),
    .lead       (norm_lead),
    .negative   (norm_negative),
    .slope      (norm_slope),
    .phase      (ring_phase[PASS_CYCLES-1]),
    .time_next  (pass_end_time),
    .clamped    (pass_end_clamped),
    .slope_out  (pass_end_slope)
  );

  assign pass_end_tag = ring_tag[PASS_CYCLES-1];

  // register the updated time
  always_ff @(posedge stage_clk[PASS_CYCLES]) begin
    updated_tag <= pass_end_tag;
    updated_time <= pass_end_time;
    updated_clamped <= pass_end_clamped;
    updated_slope <= pass_end_slope;
  end

  // report the last pass as the result
  assign result_valid = ring_valid[PASS_CYCLES] && ring_pass[PASS_CYCLES] == LAST_PASS;
  assign result_tag = updated_tag;
  assign result_fraction = updated_time;
  assign result_slope = updated_slope;
  assign result_clamped = updated_clamped;

endmodule
