// Window fetch latency under bank contention

`timescale 1ns/1ps

module dipper_contention_test;

  import dipper_pkg::*;
  import dipper_model_pkg::*;
  import dipper_stim_pkg::*;
  import dipper_coef_pkg::*;

  localparam int FETCH_BOUND = 5;
  localparam int TIMEOUT_CYCLES = 400000;

  real period_ns;
  int seed;

  logic clk;
  logic rst_n;
  logic [63:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tlast;
  logic rec_tready;
  logic [63:0] edge_tdata;
  logic [1:0] edge_tuser;
  logic edge_tvalid;
  logic cfg_valid;
  logic [7:0] cfg_data;
  logic cfg_rvalid;
  logic [7:0] cfg_rdata;
  logic [3:0] scan_out;

  dipper_channel dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tlast   (rec_tlast),
    .rec_tready  (rec_tready),
    .edge_tdata  (edge_tdata),
    .edge_tuser  (edge_tuser),
    .edge_tvalid (edge_tvalid),
    .edge_tready (1'b1),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  longint cycle;
  int errors;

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
    if (cycle > TIMEOUT_CYCLES) begin
      $display("contention test: no end after %0d cycles", TIMEOUT_CYCLES);
      $display("FAIL");
      $finish;
    end
  end

  // candidates the model expects, in the order the fetch takes them
  int unsigned expected_k [$];
  byte expected_samples [$][$];

  // per formatter tag, from the fetch's issue to the lane input
  longint ready_at [FORMAT_ENTRIES];
  int window_at [FORMAT_ENTRIES][TAPS];
  bit contended [FORMAT_ENTRIES];
  bit buffered [FORMAT_ENTRIES];
  bit waited [FORMAT_ENTRIES];

  // what a phase of the test counts
  int windows;
  int contended_windows;
  int buffered_windows;
  int waited_windows;
  int contended_worst;
  int uncontended_worst;
  int stalled_cycles;

  // and the whole test
  int total_windows;
  int total_contended;
  int total_buffered;
  int total_waited;
  int total_contended_worst;
  int bank_contended [BANKS];

  // A write into a bank that a window read asks for in the same cycle is a contended read.
  logic [BANKS-1:0] write_banks;
  logic [BANKS-1:0] buffer_hits;

  assign write_banks = dut.beat_valid ? dut.beat_bank : '0;

  for (genvar j = 0; j < BANKS; j++) begin : g_hits
    assign buffer_hits[j] = dut.u_store.g_bank[j].hit_now;
  end

  // the head candidate is new after every issue, and ready from its first ready cycle
  bit previous_ready;
  bit previous_issue;
  longint head_ready_at;
  bit head_waited;
  bit measuring;

  always @(posedge clk) begin
    int unsigned k;
    int tag;
    int window [TAPS];
    byte samples [$];
    if (measuring) begin
      if (dut.u_fetch.head_ready && (!previous_ready || previous_issue)) begin
        head_ready_at = cycle;
        head_waited = 0;
      end
      if (dut.u_fetch.head_ready && !dut.u_fetch.issue) begin
        head_waited = 1;
      end

      if (dut.u_fetch.issue) begin
        tag = int'(dut.format_tag);
        k = dut.u_fetch.fetch_index;
        if (expected_k.size() == 0) begin
          errors++;
          $display("MISMATCH at cycle %0d: window issued for k %0d, none expected", cycle, k);
        end else begin
          samples = expected_samples.pop_front();
          if (expected_k.pop_front() != k) begin
            errors++;
            $display("MISMATCH at cycle %0d: window issued for k %0d out of order", cycle, k);
          end
          void'(fetch_window(samples, k, window));
        end
        window_at[tag] = window;
        ready_at[tag] = head_ready_at;
        waited[tag] = head_waited;
        contended[tag] = (dut.read_enable & write_banks) != '0;
        buffered[tag] = 0;
        for (int j = 0; j < BANKS; j++) begin
          if (dut.read_enable[j] && write_banks[j]) begin
            bank_contended[j]++;
          end
        end
      end

      // the slot search answers a cycle after the read was issued
      if (dut.u_fetch.address_valid && buffer_hits != '0) begin
        buffered[int'(dut.u_fetch.address_tag)] = 1;
      end

      for (int l = 0; l < LANES; l++) begin
        if (dut.lane_win_valid[l]) begin
          check_window(l);
        end
      end
    end
    previous_ready = dut.u_fetch.head_ready;
    previous_issue = dut.u_fetch.issue;
  end

  function automatic void check_window(int lane);
    int tag;
    int measured;
    tag = int'(dut.lane_win_tag[lane]);
    measured = int'(cycle - ready_at[tag]);
    windows++;
    for (int m = 0; m < TAPS; m++) begin
      if (dut.lane_win_samples[lane][8*m +: 8] != 8'(window_at[tag][m])) begin
        errors++;
        $display("MISMATCH at cycle %0d: lane %0d window sample %0d is %0d, expected %0d", cycle,
                 lane, m, $signed(dut.lane_win_samples[lane][8*m +: 8]), window_at[tag][m]);
        break;
      end
    end
    if (waited[tag]) begin
      waited_windows++;
    end
    if (buffered[tag]) begin
      buffered_windows++;
    end
    if (contended[tag]) begin
      contended_windows++;
      if (measured > contended_worst) begin
        contended_worst = measured;
      end
    end else if (measured > uncontended_worst) begin
      uncontended_worst = measured;
    end
    if (measured > FETCH_BOUND) begin
      errors++;
      $display("MISMATCH at cycle %0d: window at lane %0d %0d cycles after ready%s", cycle, lane,
               measured, contended[tag] ? ", contended" : "");
    end
  endfunction

  // configuration link, driven on the falling edge
  int responses;

  always @(posedge clk) begin
    if (rst_n && cfg_rvalid && (cfg_rdata == LINK_WRITE_DONE || cfg_rdata == LINK_RESET_DONE)) begin
      responses++;
    end
  end

  task automatic link_write(logic [7:0] offset, logic [31:0] data);
    logic [7:0] bytes [6];
    int expected;
    int waited_cycles = 0;
    bytes = '{LINK_WRITE, offset, data[7:0], data[15:8], data[23:16], data[31:24]};
    expected = responses + 1;
    foreach (bytes[i]) begin
      @(negedge clk);
      cfg_valid = 1;
      cfg_data = bytes[i];
    end
    @(negedge clk);
    cfg_valid = 0;
    while (responses < expected) begin
      @(negedge clk);
      waited_cycles++;
      if (waited_cycles > 2000) begin
        $display("contention test: no answer to a write of offset %h", offset);
        $display("FAIL");
        $finish;
      end
    end
  endtask

  // records back to back, so the write stream never pauses between them
  longint beats_accepted;
  level_t setting;

  always @(posedge clk) begin
    if (rec_tvalid && rec_tready) begin
      beats_accepted++;
    end
    if (rec_tvalid && !rec_tready) begin
      stalled_cycles++;
    end
  end

  task automatic send_record(dipper_record record);
    dipper_candidate found [$];
    longint target;
    detect(record.samples, setting, found);
    foreach (found[i]) begin
      expected_k.push_back(found[i].k);
      expected_samples.push_back(record.samples);
    end
    for (int b = 0; b < record.beats; b++) begin
      target = beats_accepted + 1;
      rec_tvalid = 1;
      rec_tdata = record.beat(b);
      rec_tlast = (b == record.beats - 1);
      do begin
        @(negedge clk);
      end while (beats_accepted < target);
    end
  endtask

  task automatic end_phase(string name);
    int waited_cycles = 0;
    rec_tvalid = 0;
    rec_tlast = 0;
    while (expected_k.size() != 0 && waited_cycles < 5000) begin
      @(negedge clk);
      waited_cycles++;
    end
    repeat (100) @(negedge clk);
    $display("contention test: %s, %0d windows, %0d contended, %0d read from the write buffer, %0d held at the queue head",
             name, windows, contended_windows, buffered_windows, waited_windows);
    $display("contention test: %s, worst %0d cycles contended and %0d cycles not, replay stalled %0d cycles",
             name, contended_worst, uncontended_worst, stalled_cycles);

    // add the phase to the totals and start the next one from zero
    total_windows += windows;
    total_contended += contended_windows;
    total_buffered += buffered_windows;
    total_waited += waited_windows;
    if (contended_worst > total_contended_worst) begin
      total_contended_worst = contended_worst;
    end
    clear_phase();
  endtask

  function automatic void clear_phase();
    windows = 0;
    contended_windows = 0;
    buffered_windows = 0;
    waited_windows = 0;
    contended_worst = 0;
    uncontended_worst = 0;
    stalled_cycles = 0;
  endfunction

  // bursts of one to eight crossings in a beat, each followed by one crossing eight beats on
  function automatic dipper_record sweep_record(int beats, int period, dipper_random rng);
    dipper_crossing crossings [$];
    int burst;
    burst = 1;
    for (int beat = 1; beat + 10 < beats; beat += period) begin
      for (int j = 8 * beat; j < 8 * beat + burst; j++) begin
        crossings.push_back(crossing_at(64 * j + rng.range(16, 48), rng.range(20, 90)));
      end
      crossings.push_back(crossing_at(64 * (8 * (beat + 8) + rng.range(0, 7)) + rng.range(1, 63),
                                      rng.range(20, 90)));
      burst = (burst == 8) ? 1 : burst + 1;
    end
    return make_record(beats, 0, 1, crossings, 60, 0, rng);
  endfunction

  initial begin
    dipper_random rng;
    dipper_crossing crossings [$];
    int position;
    int waited_cycles;
    rst_n = 0;
    rec_tvalid = 0;
    rec_tdata = '0;
    rec_tlast = 0;
    cfg_valid = 0;
    cfg_data = '0;
    cycle = 0;
    errors = 0;
    clear_phase();
    total_windows = 0;
    total_contended = 0;
    total_buffered = 0;
    total_waited = 0;
    total_contended_worst = 0;
    foreach (bank_contended[j]) begin
      bank_contended[j] = 0;
    end
    previous_ready = 0;
    previous_issue = 0;
    measuring = 0;
    responses = 0;
    beats_accepted = 0;
    #0.1;
    rng = new(longint'(seed));

    $display("contention test: reset and coefficient load");
    repeat (6) @(negedge clk);
    rst_n = 1;
    waited_cycles = 0;
    while (responses == 0 && waited_cycles < 2000) begin
      @(negedge clk);
      waited_cycles++;
    end
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < 8; i++) begin
        link_write(CH_COEF_DATA0 + 8'(i), COEF_WORD[p][32*i +: 32]);
      end
      link_write(CH_COEF_WRITE, {21'd0, 3'b111, 2'd0, 6'(p)});
    end
    setting = make_level(0, 0, 1);
    link_write(CH_LEVEL, level_to_reg(setting));
    measuring = 1;
    @(negedge clk);

    // single crossings while the stream runs on
    $display("contention test: sparse crossings, records back to back");
    for (int r = 0; r < 8; r++) begin
      crossings.delete();
      for (int b = 2; b < 60; b += rng.range(2, 4)) begin
        position = 64 * (8 * b + rng.range(0, 7)) + rng.range(1, 63);
        crossings.push_back(crossing_at(position, rng.range(20, 90)));
      end
      send_record(make_record(64, 0, 1, crossings, 60, 0, rng));
    end
    end_phase("sparse");

    // bursts of one to eight crossings in a beat
    $display("contention test: bursts of 1 to 8 crossings in a beat, records back to back");
    for (int r = 0; r < 8; r++) begin
      send_record(sweep_record(160, 13 + r % 3, rng));
    end
    end_phase("bursts");

    // eight crossings in a beat, then the words eight beats on from the write buffer
    $display("contention test: bursts that revisit their banks, records back to back");
    for (int r = 0; r < 8; r++) begin
      send_record(revisit_record(160, 0, rng));
    end
    end_phase("revisits");

    $display("contention test: all phases, %0d windows, %0d contended, %0d read from the write buffer",
             total_windows, total_contended, total_buffered);
    for (int j = 0; j < BANKS; j++) begin
      $display("contention test: bank %0d, %0d contended reads", j, bank_contended[j]);
      if (bank_contended[j] == 0) begin
        errors++;
        $display("MISMATCH: no contended read in bank %0d", j);
      end
    end
    if (expected_k.size() != 0) begin
      errors++;
      $display("MISMATCH: %0d candidates never fetched", expected_k.size());
    end
    if (total_buffered == 0) begin
      errors++;
      $display("MISMATCH: no window read a word from the write buffer");
    end
    if (total_waited != 0) begin
      errors++;
      $display("MISMATCH: %0d windows waited at the queue head for a lane or a formatter entry",
               total_waited);
    end
    if (total_contended == 0) begin
      $display("FIGURE contended_fetch_cycles missing");
      $display("FAIL");
    end else begin
      $display("FIGURE contended_fetch_cycles %0d", total_contended_worst);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
    end
    $finish;
  end

endmodule
