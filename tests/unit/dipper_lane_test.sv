// Lane pass latency test

`timescale 1ns/1ps

module dipper_lane_test;

  import dipper_pkg::*;
  import dipper_model_pkg::*;
  import dipper_stim_pkg::*;
  import dipper_coef_pkg::*;

  localparam int PASS_BOUND = PASS_CYCLES;
  localparam int WINDOWS = 600;
  localparam int TIMEOUT_CYCLES = 200000;

  real period_ns;
  int seed;

  logic clk;
  logic rst_n;
  logic win_valid;
  logic [TAPS*SAMPLE_BITS-1:0] win_samples;
  logic win_rising;
  logic [7:0] win_level;
  logic [TAG_BITS-1:0] win_tag;
  logic win_taken;
  logic result_valid;
  logic [TAG_BITS-1:0] result_tag;
  logic [FRAC_BITS-1:0] result_fraction;
  logic [SLOPE_BITS-1:0] result_slope;
  logic result_clamped;
  logic coef_req;
  logic [PHASE_BITS-1:0] coef_phase;
  logic [COEF_WORD_BITS-1:0] coef_word;
  logic coef_done;

  dipper_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .win_valid       (win_valid),
    .win_samples     (win_samples),
    .win_rising      (win_rising),
    .win_level       (win_level),
    .win_tag         (win_tag),
    .win_taken       (win_taken),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_fraction (result_fraction),
    .result_slope    (result_slope),
    .result_clamped  (result_clamped),
    .coef_req        (coef_req),
    .coef_phase      (coef_phase),
    .coef_word       (coef_word),
    .coef_done       (coef_done)
  );

  longint cycle;
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH at cycle %0d: %s", cycle, message);
    end
  endfunction

  initial begin
    period_ns = 0.714;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // expected passes and results of every tag in flight
  dipper_coef_set coef;
  dipper_lane_result pending [1 << TAG_BITS];
  int pass_index [1 << TAG_BITS];
  longint pass_start [1 << TAG_BITS];
  longint previous_start [1 << TAG_BITS];
  bit pass_open [1 << TAG_BITS];
  int passes_measured;
  int pass_worst;
  int results_seen;
  int high_fractions;
  int tag;
  int measured;

  always @(posedge clk) begin
    if (rst_n) begin
      // check the phase of each pass start
      if (dut.pass_start_valid) begin
        tag = int'(dut.pass_start_tag);
        if (pending[tag] == null) begin
          fail($sformatf("pass starts for tag %0d with no edge", tag));
        end else if (pass_open[tag]) begin
          fail($sformatf("tag %0d starts a pass before its last one ended", tag));
        end else if (pass_index[tag] >= PASSES) begin
          fail($sformatf("tag %0d starts a fifth pass", tag));
        end else begin
          if (int'(dut.pass_start_phase) != pending[tag].phase[pass_index[tag]]) begin
            fail($sformatf("tag %0d pass %0d at phase %0d, expected %0d", tag, pass_index[tag],
                           dut.pass_start_phase, pending[tag].phase[pass_index[tag]]));
          end
          if (pass_index[tag] > 0 && cycle - previous_start[tag] != PASS_CYCLES) begin
            fail($sformatf("tag %0d pass %0d starts %0d cycles after the one before", tag,
                           pass_index[tag], cycle - previous_start[tag]));
          end
          pass_open[tag] = 1;
          pass_start[tag] = cycle;
          previous_start[tag] = cycle;
        end
      end

      // Count a pass from its phase-index cycle through its time-update cycle, both included,
      // as the stage table does.
      if (dut.pass_end_valid) begin
        tag = int'(dut.pass_end_tag);
        if (pending[tag] == null || !pass_open[tag]) begin
          fail($sformatf("pass ends for tag %0d with none started", tag));
        end else begin
          measured = int'(cycle - pass_start[tag]) + 1;
          passes_measured++;
          if (measured > pass_worst) begin
            pass_worst = measured;
          end
          if (measured != PASS_BOUND) begin
            fail($sformatf("tag %0d pass %0d took %0d cycles", tag, pass_index[tag], measured));
          end
          if (int'(dut.pass_end_time) != pending[tag].time_after[pass_index[tag]]) begin
            fail($sformatf("tag %0d pass %0d ends at time %0d, expected %0d", tag,
                           pass_index[tag], dut.pass_end_time,
                           pending[tag].time_after[pass_index[tag]]));
          end
          pass_open[tag] = 0;
          pass_index[tag]++;
        end
      end

      // result against the model
      if (result_valid) begin
        tag = int'(result_tag);
        if (pending[tag] == null) begin
          fail($sformatf("result for tag %0d with no edge", tag));
        end else begin
          if (int'(result_fraction) != pending[tag].fraction ||
              $signed(result_slope) != pending[tag].slope ||
              result_clamped != pending[tag].clamped) begin
            fail($sformatf("tag %0d: fraction %0d slope %0d clamped %b, expected %0d %0d %b",
                           tag, result_fraction, $signed(result_slope), result_clamped,
                           pending[tag].fraction, pending[tag].slope, pending[tag].clamped));
          end
          if (pass_index[tag] != PASSES) begin
            fail($sformatf("tag %0d gives its result after %0d passes", tag, pass_index[tag]));
          end
          if (pending[tag].fraction >= 4032) begin
            high_fractions++;
          end
          pending[tag] = null;
          results_seen++;
        end
      end
    end
  end

  // credits for the lane input register
  int credits;

  always @(posedge clk) begin
    if (rst_n && win_taken) begin
      credits++;
    end
  end

  // window with a crossing between w(5) and w(6)
  dipper_random rng;

  function automatic void make_window(output int window [TAPS], output bit rising,
                                      output int level, input bit near_next);
    int step;
    int w5;
    int w6;
    int value;
    level = rng.range(-60, 60);
    rising = rng.chance(50);
    step = rng.range(4, 40);
    if (near_next) begin
      // the crossing at or just before sample k + 1
      w6 = level + rng.range(0, 1);
      w5 = w6 - rng.range(2, 60);
    end else begin
      w5 = level - rng.range(1, 40);
      w6 = level + rng.range(0, 40);
    end
    for (int m = 0; m < TAPS; m++) begin
      value = w5 + (w6 - w5) * (m - TAPS_BEFORE);
      value += rng.range(-step / 4, step / 4);
      window[m] = int'(clip_sample(value));
    end
    window[TAPS_BEFORE] = w5;
    window[TAPS_BEFORE+1] = w6;
    if (!rising) begin
      // mirror about the level
      for (int m = 0; m < TAPS; m++) begin
        window[m] = int'(clip_sample(2 * level - window[m]));
      end
      if (window[TAPS_BEFORE] < level) begin
        window[TAPS_BEFORE] = level;
      end
      if (window[TAPS_BEFORE+1] >= level) begin
        window[TAPS_BEFORE+1] = level - 1;
      end
    end
  endfunction

  task automatic push_window(int tag, bit near_next, int gap);
    int window [TAPS];
    bit rising;
    int level;
    dipper_lane_result result;
    int waited = 0;
    while (credits == 0) begin
      @(negedge clk);
      win_valid = 0;
      waited++;
      if (waited > 1000) begin
        $display("lane test: no credit returned");
        $display("FAIL");
        $finish;
      end
    end
    while (pending[tag] != null) begin
      @(negedge clk);
      win_valid = 0;
    end
    make_window(window, rising, level, near_next);
    result = lane_refine(window, rising, level, coef);
    pending[tag] = result;
    pass_index[tag] = 0;
    pass_open[tag] = 0;
    credits--;
    @(negedge clk);
    win_valid = 1;
    for (int m = 0; m < TAPS; m++) begin
      win_samples[SAMPLE_BITS*m +: SAMPLE_BITS] = 8'(window[m]);
    end
    win_rising = rising;
    win_level = 8'(level);
    win_tag = TAG_BITS'(tag);
    repeat (gap) begin
      @(negedge clk);
      win_valid = 0;
    end
  endtask

  task automatic load_coefficients();
    int waited;
    for (int p = 0; p < PHASES; p++) begin
      @(negedge clk);
      coef_req = 1;
      coef_phase = PHASE_BITS'(p);
      coef_word = COEF_WORD[p];
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          $display("lane test: coefficient write of phase %0d never done", p);
          $display("FAIL");
          $finish;
        end
      end while (!coef_done);
      coef_req = 0;
    end
    @(negedge clk);
  endtask

  initial begin
    int waited;
    rst_n = 0;
    win_valid = 0;
    win_samples = '0;
    win_rising = 0;
    win_level = '0;
    win_tag = '0;
    coef_req = 0;
    coef_phase = '0;
    coef_word = '0;
    cycle = 0;
    errors = 0;
    passes_measured = 0;
    pass_worst = 0;
    results_seen = 0;
    high_fractions = 0;
    credits = LANE_INPUT_DEPTH;
    for (int t = 0; t < (1 << TAG_BITS); t++) begin
      pending[t] = null;
      pass_index[t] = 0;
      pass_open[t] = 0;
    end
    #0.1;
    rng = new(longint'(seed));
    coef = new();
    for (int p = 0; p < PHASES; p++) begin
      coef.word[p] = COEF_WORD[p];
    end

    $display("lane test: reset and coefficient load");
    repeat (6) @(negedge clk);
    rst_n = 1;
    load_coefficients();

    // windows at full rate, then sparse, a sixth of them near the next sample
    $display("lane test: %0d windows", WINDOWS);
    for (int n = 0; n < WINDOWS; n++) begin
      push_window(n % (1 << TAG_BITS), (n % 6) == 5, (n < WINDOWS / 2) ? 0 : rng.range(0, 12));
    end
    @(negedge clk);
    win_valid = 0;

    waited = 0;
    while (results_seen < WINDOWS && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (results_seen != WINDOWS) begin
      fail($sformatf("%0d results of %0d windows", results_seen, WINDOWS));
    end
    if (passes_measured != PASSES * WINDOWS) begin
      fail($sformatf("%0d passes measured, expected %0d", passes_measured, PASSES * WINDOWS));
    end
    if (high_fractions < 20) begin
      fail($sformatf("only %0d fractions in [63/64, 1)", high_fractions));
    end

    $display("lane test: %0d results, %0d passes, %0d fractions in [63/64, 1)", results_seen,
             passes_measured, high_fractions);
    $display("FIGURE pass_cycles %0d", pass_worst);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
