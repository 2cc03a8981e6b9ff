// Channel partition testbench

`timescale 1ns/1ps

module dipper_channel_tb;

  import dipper_pkg::*;
  import dipper_model_pkg::*;
  import dipper_stim_pkg::*;
  import dipper_coef_pkg::*;

  localparam int WATCHDOG_CYCLES = 400000;
  localparam int DRAIN_TIMEOUT = 40000;
  localparam int LINK_TIMEOUT = 2000;
  localparam int ERROR_LIMIT = 10;
  localparam int MARK_LAG = 4;
  localparam int MARK_RECORD = 64;
  localparam logic [31:0] COEF_WRITE_MASK = 32'h3F | (((32'd1 << LANES) - 1) << 8);

  real period_ns;
  string test;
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
  logic edge_tready;
  logic cfg_valid;
  logic [7:0] cfg_data;
  logic cfg_rvalid;
  logic [7:0] cfg_rdata;
  logic scan_en;
  logic [3:0] scan_in;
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
    .edge_tready (edge_tready),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // error count and verdict
  int errors;
  longint cycle;

  function automatic void fail(string message);
    if (errors >= ERROR_LIMIT) begin
      return;
    end
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("bench: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clock, after the plusargs

  initial begin
    period_ns = 0.714;
    test = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    errors = 0;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("bench: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  dipper_random rng;
  dipper_random flow_rng;

  // Model state

  dipper_coef_set lane_coef [LANES];
  logic [31:0] staged [8];
  logic [31:0] level_reg;
  logic [31:0] coef_write_reg;
  level_t level_effect;
  bit level_busy;
  bit coef_changing;
  longint edges_seen;
  int marks_seen;
  int records_started;
  int records_ended;

  typedef struct {
    logic [1:0] user;
    logic [63:0] data;
  } entry_t;

  entry_t expected [$];

  // least last mark of each record in progress, or -1
  bit progress_check;
  longint least_mark [$];

  // Record source

  dipper_record plan [$];
  int plan_next;
  int beat_next;
  int hold_record;
  int hold_beat;
  int valid_pct;
  bit source_paused;
  longint first_accept;
  longint last_accept;
  longint beats_accepted;

  function automatic bit all_lanes_equal();
    for (int lane = 1; lane < LANES; lane++) begin
      for (int p = 0; p < PHASES; p++) begin
        if (lane_coef[lane].word[p] !== lane_coef[0].word[p]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // expected entries of a record, at its first beat
  function automatic void record_started(int index);
    logic [63:0] edges [$];
    entry_t item;
    if (level_busy) begin
      fail($sformatf("bench: record %0d started while a LEVEL write was in progress", index));
    end
    level_effect = level_from_reg(level_reg);
    if (level_effect.enable && (coef_changing || !all_lanes_equal())) begin
      fail($sformatf("bench: record %0d started with lanes holding different coefficients",
                     index));
    end
    channel_record(plan[index].samples, level_effect, lane_coef[0], edges);
    foreach (edges[n]) begin
      item.user = TAG_EDGE;
      item.data = edges[n];
      expected.push_back(item);
    end
    item.user = TAG_END;
    item.data = '0;
    expected.push_back(item);
    least_mark.push_back(progress_check ? progress_bound(index, edges) : -1);
    records_started++;
  endfunction

  // In a record without edges the marks follow the detector, so the last one must come within
  // MARK_LAG beats of the record's end. The first MARK_RECORD beats are left for the edges of the
  // record before.
  function automatic longint progress_bound(int index, logic [63:0] edges [$]);
    if (edges.size() != 0 || plan[index].beats < MARK_RECORD) begin
      return -1;
    end
    return 4096 * (8 * longint'(plan[index].beats - MARK_LAG) + 7);
  endfunction

  always @(posedge clk) begin
    // take the accepted beat
    if (rec_tvalid && rec_tready) begin
      if (beat_next == 0) begin
        record_started(plan_next);
      end
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      beats_accepted++;
      beat_next++;
      if (beat_next == plan[plan_next].beats) begin
        plan_next++;
        beat_next = 0;
      end
    end

    // offer the next beat, holding a beat that waits
    if (!(rec_tvalid && !rec_tready)) begin
      if (!source_paused && plan_next < plan.size() &&
          !(plan_next == hold_record && beat_next == hold_beat) &&
          (valid_pct >= 100 || flow_rng.chance(valid_pct))) begin
        rec_tvalid <= 1;
        rec_tdata <= plan[plan_next].beat(beat_next);
        rec_tlast <= (beat_next == plan[plan_next].beats - 1);
      end else begin
        rec_tvalid <= 0;
        rec_tdata <= '0;
        rec_tlast <= 0;
      end
    end
  end

  // Edge sink and checker

  int ready_pct;
  bit ready_stall;
  bit reset_applied;
  int reset_edges;
  bit prev_valid;
  bit prev_ready;
  logic [63:0] prev_data;
  logic [1:0] prev_user;
  longint mark_floor;
  int high_fractions;

  function automatic string entry_name(logic [1:0] user, logic [63:0] data);
    case (user)
      TAG_EDGE: return $sformatf("edge k=%0d t=%0d slope=%0d r=%0d c=%0d p=%0d (%h)",
                                 data[31:0], data[43:32], $signed(data[57:44]), data[60],
                                 data[61], data[62], data);
      TAG_END: return $sformatf("record end (%h)", data);
      TAG_MARK: return $sformatf("mark k=%0d t=%0d (%h)", data[43:12], data[11:0], data);
      default: return $sformatf("tag %0d (%h)", user, data);
    endcase
  endfunction

  function automatic void check_output(logic [1:0] user, logic [63:0] data);
    entry_t head;
    longint unsigned bound;
    if (user == TAG_MARK) begin
      marks_seen++;
      bound = mark_time(data);
      if (data[63:44] != 0) begin
        fail($sformatf("mark with bits above 43 set: %h", data));
      end
      if (bound < mark_floor) begin
        fail($sformatf("mark %0d below the record's previous mark %0d", bound, mark_floor));
      end
      mark_floor = bound;
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected %s", entry_name(user, data)));
      return;
    end
    head = expected.pop_front();
    if (user != head.user || data !== head.data) begin
      fail($sformatf("record %0d: got %s, expected %s", records_ended, entry_name(user, data),
                     entry_name(head.user, head.data)));
      return;
    end
    if (user == TAG_EDGE) begin
      edges_seen++;
      if (edge_time(data) < mark_floor) begin
        fail($sformatf("edge at time %0d after a mark of %0d", edge_time(data), mark_floor));
      end
      if (data[43:32] >= 4032) begin
        high_fractions++;
      end
    end else begin
      if (least_mark.size() != 0) begin
        if (least_mark[0] >= 0 && mark_floor < least_mark[0]) begin
          fail($sformatf("record %0d ended with its last mark at %0d, below %0d", records_ended,
                         mark_floor, least_mark[0]));
        end
        void'(least_mark.pop_front());
      end
      records_ended++;
      mark_floor = 0;
    end
  endfunction

  always @(posedge clk) begin
    // Check the outputs from the second edge in reset on, because rst_n has its own pin
    // register like every other port.
    if (reset_edges >= 2) begin
      if (rec_tready !== 1'b0 || edge_tvalid !== 1'b0 || cfg_rvalid !== 1'b0) begin
        fail($sformatf("outputs not low in reset: rec_tready %b edge_tvalid %b cfg_rvalid %b",
                       rec_tready, edge_tvalid, cfg_rvalid));
      end
    end else if (reset_applied && reset_edges == 0) begin
      // stream rules
      if (edge_tvalid === 1'bx || (edge_tvalid && edge_tuser === 2'bxx)) begin
        fail("edge stream has unknown valid or tag");
      end
      if (prev_valid && !prev_ready) begin
        if (!edge_tvalid) begin
          fail("edge_tvalid fell before its beat was accepted");
        end else if (edge_tdata !== prev_data || edge_tuser !== prev_user) begin
          fail("edge stream beat changed before it was accepted");
        end
      end
      if (edge_tvalid && edge_tready) begin
        check_output(edge_tuser, edge_tdata);
      end
    end
    prev_valid = (reset_edges == 0) && reset_applied && rst_n && edge_tvalid;
    prev_ready = edge_tready;
    prev_data = edge_tdata;
    prev_user = edge_tuser;
    if (!rst_n) begin
      reset_applied = 1;
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // next ready
    if (ready_stall) begin
      edge_tready <= 0;
    end else if (ready_pct >= 100) begin
      edge_tready <= 1;
    end else begin
      edge_tready <= flow_rng.chance(ready_pct);
    end
  end

  // Configuration link

  logic [7:0] response [$];
  bit reset_done_seen;
  bit request_open;
  bit response_ready;
  logic [7:0] response_header;
  logic [31:0] response_data;
  int response_count;
  longint response_cycle;

  always @(posedge clk) begin
    if (reset_applied && reset_edges == 0 && cfg_rvalid) begin
      response.push_back(cfg_rdata);
      if (response[0] == LINK_RESET_DONE) begin
        if (reset_done_seen) begin
          fail("second reset-done response after one reset");
        end
        reset_done_seen = 1;
        response.delete();
      end else if (response[0] == LINK_WRITE_DONE ||
                   (response[0] == LINK_READ_DATA && response.size() == 5)) begin
        if (!reset_done_seen) begin
          fail($sformatf("response %h before reset done", response[0]));
        end
        if (!request_open) begin
          fail($sformatf("response %h with no request open", response[0]));
        end
        response_header = response[0];
        response_data = '0;
        if (response.size() == 5) begin
          response_data = {response[4], response[3], response[2], response[1]};
        end
        response_ready = 1;
        response_cycle = cycle;
        response.delete();
      end else if (response[0] != LINK_READ_DATA) begin
        fail($sformatf("unknown response header %h", response[0]));
        response.delete();
      end
    end
  end

  int link_gap_pct;
  int coef_write_worst;

  // Tasks drive the ports on the falling edge, so that they never race the rising one.
  task automatic link_byte(logic [7:0] value);
    while (link_gap_pct > 0 && flow_rng.chance(link_gap_pct)) begin
      @(negedge clk);
      cfg_valid = 0;
      cfg_data = '0;
    end
    @(negedge clk);
    cfg_valid = 1;
    cfg_data = value;
  endtask

  task automatic link_access(bit write, logic [7:0] offset, logic [31:0] data,
                             output logic [31:0] read_data);
    longint sent;
    int waited;
    response_ready = 0;
    request_open = 1;
    link_byte(write ? LINK_WRITE : LINK_READ);
    link_byte(offset);
    if (write) begin
      for (int i = 0; i < 4; i++) begin
        link_byte(data[8*i +: 8]);
      end
    end
    @(negedge clk);
    cfg_valid = 0;
    cfg_data = '0;
    sent = cycle;
    waited = 0;
    while (!response_ready) begin
      @(posedge clk);
      waited++;
      if (waited > LINK_TIMEOUT) begin
        fail($sformatf("no response to %s of offset %h", write ? "write" : "read", offset));
        $display("BENCH FAIL");
        $finish;
      end
    end
    request_open = 0;
    if (response_header != (write ? LINK_WRITE_DONE : LINK_READ_DATA)) begin
      fail($sformatf("response %h to a %s", response_header, write ? "write" : "read"));
    end
    if (write && offset == CH_COEF_WRITE && int'(response_cycle - sent) > coef_write_worst) begin
      coef_write_worst = int'(response_cycle - sent);
    end
    read_data = response_data;
  endtask

  task automatic link_write(logic [7:0] offset, logic [31:0] data);
    logic [31:0] unused;
    link_access(1, offset, data, unused);
    if (offset >= CH_COEF_DATA0 && offset < CH_COEF_DATA0 + 8) begin
      staged[offset - CH_COEF_DATA0] = data;
    end
    if (offset == CH_COEF_WRITE) begin
      coef_write_reg = data;
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[8 + lane]) begin
          lane_coef[lane].word[data[5:0]] = {staged[7], staged[6], staged[5], staged[4],
                                             staged[3], staged[2], staged[1], staged[0]};
        end
      end
    end
  endtask

  task automatic link_read(logic [7:0] offset, output logic [31:0] data);
    link_access(0, offset, '0, data);
  endtask

  task automatic expect_read(logic [7:0] offset, logic [31:0] mask, logic [31:0] value,
                             string name);
    logic [31:0] data;
    link_read(offset, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, value, mask));
    end
  endtask

  task automatic write_level(level_t setting);
    level_busy = 1;
    link_write(CH_LEVEL, level_to_reg(setting));
    level_reg = level_to_reg(setting);
    level_busy = 0;
  endtask

  // load one word into the lanes of a mask, writing only the staged parts that change
  task automatic load_word(int phase, logic [COEF_WORD_BITS-1:0] word, logic [2:0] mask);
    for (int i = 0; i < 8; i++) begin
      if (staged[i] !== word[32*i +: 32]) begin
        link_write(CH_COEF_DATA0 + 8'(i), word[32*i +: 32]);
      end
    end
    link_write(CH_COEF_WRITE, {21'd0, mask, 2'd0, 6'(phase)});
  endtask

  task automatic load_coefficients(dipper_coef_set words, logic [2:0] mask);
    $display("bench: loading 64 phases into lane mask %b", mask);
    for (int p = 0; p < PHASES; p++) begin
      load_word(p, words.word[p], mask);
    end
  endtask

  // Scenario steps

  dipper_coef_set standard_set;
  dipper_coef_set halved_set;
  dipper_coef_set steep_set;

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    source_paused = 1;

    // withdraw any beat on offer, as a source may in reset
    repeat (cycles) begin
      @(negedge clk);
      rec_tvalid = 0;
      rec_tlast = 0;
    end

    // drop the partial record and what was expected of it
    if (beat_next != 0) begin
      plan_next++;
      beat_next = 0;
    end
    expected.delete();
    least_mark.delete();
    mark_floor = 0;
    response.delete();
    reset_done_seen = 0;
    request_open = 0;
    for (int i = 0; i < 8; i++) begin
      staged[i] = '0;
    end
    level_reg = '0;
    coef_write_reg = '0;
    level_effect = '0;
    edges_seen = 0;
    hold_record = plan_next;
    hold_beat = 0;
    rst_n = 1;
    source_paused = 0;
    @(posedge clk);
  endtask

  task automatic wait_reset_done();
    int waited = 0;
    while (!reset_done_seen) begin
      @(posedge clk);
      waited++;
      if (waited > LINK_TIMEOUT) begin
        fail("no reset-done response");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // wait until every planned record is sent and every expected entry has arrived
  task automatic wait_drained();
    int waited = 0;
    while (plan_next < plan.size() || expected.size() != 0 || rec_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("not drained: record %0d of %0d, beat %0d, %0d entries still expected",
                       plan_next, plan.size(), beat_next, expected.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // hold the source before a beat until released
  task automatic hold_before(int record, int beat);
    int waited = 0;
    hold_record = record;
    hold_beat = beat;
    while (!(plan_next == record && beat_next == beat && !rec_tvalid)) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("source never reached record %0d beat %0d", record, beat));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic release_hold();
    hold_record = -1;
  endtask

  task automatic check_quiet_registers();
    expect_read(CH_EDGE_COUNT, '1, 32'(edges_seen), "EDGE_COUNT");
    expect_read(CH_STATUS, 32'h7, {29'd0, 1'b0, 1'b0, level_effect.enable}, "CHAN_STATUS");
    expect_read(CH_LEVEL, 32'h1_FFFF, level_reg, "LEVEL");
  endtask

  function automatic logic [COEF_BITS-1:0] steep_tap(int tap);
    int doubled;
    doubled = 2 * tap;
    if (doubled > 511) begin
      doubled = 511;
    end else if (doubled < -512) begin
      doubled = -512;
    end
    return doubled[COEF_BITS-1:0];
  endfunction

  function automatic void add(dipper_record record);
    plan.push_back(record);
  endfunction

  // sustained workload record, LANES crossings in every 32 samples
  function automatic dipper_record workload_record(int beats, int level, int shift);
    int offsets [$];
    int fractions [$];
    for (int lane = 0; lane < LANES; lane++) begin
      offsets.push_back(shift + (32 * lane) / LANES);
    end
    fractions = '{8, 16, 24, 32, 40, 48, 56, 63, 64};
    return periodic_record(beats, level, 32, offsets, fractions, rng);
  endfunction

  // alternate samples near full scale, a crossing in every pair
  function automatic dipper_record full_scale_record(int beats);
    dipper_record record = new();
    int value;
    record.beats = beats;
    for (int j = 0; j < beats * BEAT_SAMPLES; j++) begin
      value = (j % 2 == 1) ? rng.range(90, 127) : -rng.range(90, 128);
      record.samples.push_back(clip_sample(value));
    end
    return record;
  endfunction

  // edges of a record whose slope saturates
  function automatic int count_saturated(dipper_record record, level_t setting,
                                         dipper_coef_set words);
    logic [63:0] edges [$];
    int count = 0;
    channel_record(record.samples, setting, words, edges);
    foreach (edges[n]) begin
      if ($signed(edges[n][REC_SLOPE_LSB +: SLOPE_BITS]) == 8191 ||
          $signed(edges[n][REC_SLOPE_LSB +: SLOPE_BITS]) == -8192) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic start_block();
    $display("bench: test %s, seed %0d, clock %0.3f ns, LANES %0d", test, seed, period_ns,
             LANES);
    apply_reset(8);
    wait_reset_done();
    $display("bench: reset done");
    expect_read(CH_LEVEL, '1, '0, "LEVEL after reset");
    expect_read(CH_STATUS, 32'h7, '0, "CHAN_STATUS after reset");
    expect_read(CH_EDGE_COUNT, '1, '0, "EDGE_COUNT after reset");
    load_coefficients(standard_set, 3'b111);
    release_hold();
  endtask

  // Tests

  task automatic test_workload();
    level_t setting;
    int pct;
    int candidates;
    setting = make_level(6, 0, 1);
    write_level(setting);
    candidates = 0;
    for (int r = 0; r < 4; r++) begin
      add(workload_record(256, 6, 2 + r));
      candidates += count_candidates(plan[plan.size()-1], setting);
    end
    if (candidates != 4 * 64 * LANES) begin
      fail($sformatf("bench: workload holds %0d candidates, planned %0d", candidates,
                     4 * 64 * LANES));
    end
    first_accept = -1;
    beats_accepted = 0;
    wait_drained();
    pct = int'((100 * beats_accepted) / (last_accept - first_accept + 1));
    $display("bench: %0d beats in %0d cycles", beats_accepted, last_accept - first_accept + 1);
    $display("FIGURE throughput_pct %0d", pct);
    if (pct < 100) begin
      fail($sformatf("throughput %0d%%, expected 100%%", pct));
    end
    check_quiet_registers();
  endtask

  task automatic random_records(int count, bit walks);
    level_t setting;
    int level;
    int hysteresis;
    bit enable;
    int kind;
    int beats;
    int spread;
    int burst_beats;
    dipper_record record;
    for (int r = 0; r < count; r++) begin
      // change the level between records now and then
      if (r == 0 || rng.chance(30)) begin
        hold_before(plan.size(), 0);
        level = rng.range(-40, 40);
        hysteresis = rng.chance(50) ? 0 : rng.range(1, 30);
        enable = !rng.chance(10);
        setting = make_level(level, hysteresis, enable);
        write_level(setting);
        release_hold();
      end
      level = int'($signed(setting.level));
      kind = rng.range(0, 9);
      if (walks && kind < 4) begin
        beats = rng.range(1, 40);
        spread = rng.range(4, 30);
        record = walk_record(beats, level, spread, rng);
      end else if (kind < 8) begin
        beats = rng.range(1, 60);
        spread = rng.range(1, 12);
        record = random_record(beats, level, spread, rng);
      end else begin
        beats = rng.range(2, 20);
        spread = rng.range(0, 1);
        burst_beats = rng.range(1, 4);
        record = burst_record(beats, level, spread, burst_beats, rng);
      end
      add(record);
    end
  endtask

  task automatic test_random();
    valid_pct = 70;
    ready_pct = 60;
    link_gap_pct = 30;
    random_records(60, 1);
    wait_drained();
    check_quiet_registers();
    ready_pct = 20;
    valid_pct = 100;
    random_records(30, 0);
    wait_drained();
    check_quiet_registers();
  endtask

  task automatic test_reset();
    level_t setting;
    valid_pct = 85;
    ready_pct = 70;
    setting = make_level(-3, 4, 1);
    write_level(setting);
    for (int r = 0; r < 12; r++) begin
      add(random_record(rng.range(10, 40), -3, 3, rng));
    end

    // reset in mid-record, twice
    for (int round = 0; round < 2; round++) begin
      while (plan_next < 3 + 4 * round || beat_next < 3) begin
        @(posedge clk);
      end
      repeat (rng.range(0, 7)) @(posedge clk);
      $display("bench: reset at record %0d beat %0d with %0d entries pending", plan_next,
               beat_next, expected.size());
      apply_reset(rng.range(2, 12));
      wait_reset_done();
      hold_before(plan_next, 0);
      expect_read(CH_LEVEL, '1, '0, "LEVEL after reset");
      expect_read(CH_EDGE_COUNT, '1, '0, "EDGE_COUNT after reset");
      expect_read(CH_STATUS, 32'h7, '0, "CHAN_STATUS after reset");
      for (int i = 0; i < 8; i++) begin
        expect_read(CH_COEF_DATA0 + 8'(i), '1, '0, "COEF_DATA after reset");
      end

      // coefficients survive the reset, so only the level is written again
      write_level(setting);
      release_hold();
    end
    wait_drained();

    // One-cycle resets a growing number of cycles into the first burst after a reset, each
    // followed at once by a burst that runs to its end. Both bursts start at the first formatter
    // entry, so a window left over from before the reset would meet the new candidates' entries.
    valid_pct = 100;
    ready_pct = 100;
    for (int round = 0; round < 16; round++) begin
      apply_reset(1);
      wait_reset_done();
      write_level(setting);
      add(burst_record(8, -3, 0, 4, rng));
      release_hold();
      while (!(plan_next == plan.size() - 1 && beat_next >= 1)) begin
        @(posedge clk);
      end
      repeat (round) @(posedge clk);
      $display("bench: one-cycle reset at record %0d beat %0d", plan_next, beat_next);
      apply_reset(1);
      wait_reset_done();
      write_level(setting);
      add(burst_record(8, -3, 0, 4, rng));
      release_hold();
      wait_drained();
    end
    check_quiet_registers();
  endtask

  task automatic test_boundaries();
    level_t setting;
    dipper_crossing crossings [$];
    int beats;
    int position;
    bit first_rising;
    setting = make_level(10, 0, 1);
    write_level(setting);

    // one-beat records with edges at the first and last pairs
    crossings = '{crossing_at(20, 40), crossing_at(64 * 6 + 50, 40)};
    add(make_record(1, 10, 1, crossings, 40, 0, rng));
    crossings = '{crossing_at(64, 30), crossing_at(64 * 3 + 10, 30), crossing_at(64 * 7, 30)};
    add(make_record(1, 10, 0, crossings, 40, 0, rng));
    add(flat_record(1, 50));
    add(flat_record(1, -50));

    // short records of every length up to six beats, edges near both ends
    for (int n = 1; n <= 6; n++) begin
      beats = n;
      crossings.delete();
      position = rng.range(1, 128);
      crossings.push_back(crossing_at(position, 35));
      position = 64 * (8 * beats - 3) + rng.range(1, 128);
      crossings.push_back(crossing_at(position, 35));
      first_rising = rng.chance(50);
      add(make_record(beats, 10, first_rising, crossings, 45, 0, rng));
    end

    // empty records between full ones, back to back
    add(random_record(24, 10, 4, rng));
    add(flat_record(3, 0));
    add(random_record(2, 10, 1, rng));
    add(flat_record(16, 100));
    add(burst_record(3, 10, 0, 3, rng));
    wait_drained();
    check_quiet_registers();

    // the same with gaps in both streams
    valid_pct = 50;
    ready_pct = 50;
    for (int r = 0; r < 20; r++) begin
      add(random_record(rng.range(1, 5), 10, 1, rng));
    end
    wait_drained();

    // a disabled record between enabled ones
    hold_before(plan.size(), 0);
    write_level(make_level(10, 0, 0));
    add(random_record(8, 10, 2, rng));
    release_hold();
    hold_before(plan.size(), 0);
    expect_read(CH_LEVEL, '1, level_to_reg(make_level(10, 0, 0)), "LEVEL");
    write_level(setting);
    add(random_record(8, 10, 2, rng));
    release_hold();
    wait_drained();

    // marks that follow the detector to the end of records with no late crossing
    valid_pct = 100;
    ready_pct = 100;
    progress_check = 1;
    add(flat_record(MARK_RECORD, 60));
    add(random_record(40, 10, 30, rng));
    add(flat_record(MARK_RECORD + 5, -60));
    wait_drained();
    hold_before(plan.size(), 0);
    write_level(make_level(10, 0, 0));
    add(random_record(MARK_RECORD, 10, 3, rng));
    add(flat_record(MARK_RECORD, -40));
    release_hold();
    wait_drained();
    progress_check = 0;
    check_quiet_registers();
  endtask

  task automatic test_writes();
    level_t setting;
    int level;
    int hysteresis;
    int saturated;
    valid_pct = 90;
    ready_pct = 80;
    link_gap_pct = 20;
    saturated = 0;

    // register read-back and unmapped offsets
    for (int i = 0; i < 8; i++) begin
      expect_read(CH_COEF_DATA0 + 8'(i), '1, staged[i], "COEF_DATA");
    end
    expect_read(CH_COEF_WRITE, COEF_WRITE_MASK, coef_write_reg, "COEF_WRITE");
    link_write(8'h03, 32'hFFFF_FFFF);
    expect_read(8'h03, '1, '0, "unmapped offset 03");
    expect_read(8'h11, '1, '0, "unmapped offset 11");
    expect_read(8'hFF, '1, '0, "unmapped offset FF");

    // level and hysteresis changes between records while records flow
    for (int r = 0; r < 16; r++) begin
      hold_before(plan.size(), 0);
      level = rng.range(-20, 20);
      hysteresis = rng.range(0, 40);
      setting = make_level(level, hysteresis, 1);
      write_level(setting);
      expect_read(CH_LEVEL, '1, level_to_reg(setting), "LEVEL");
      add(walk_record(rng.range(4, 24), int'($signed(setting.level)), 20, rng));
      add(random_record(rng.range(4, 24), int'($signed(setting.level)), 3, rng));
      release_hold();
    end

    // a level write in mid-record applies from the next record
    hold_before(plan.size(), 0);
    add(random_record(20, int'($signed(setting.level)), 3, rng));
    add(random_record(20, 25, 3, rng));
    release_hold();
    hold_before(plan.size() - 2, 9);
    write_level(make_level(25, 2, 1));
    expect_read(CH_STATUS, 32'h7, 32'h3, "CHAN_STATUS in mid-record");
    release_hold();
    wait_drained();

    // rewrite the same coefficients while edges are refined
    $display("bench: rewriting coefficients under traffic");
    for (int r = 0; r < 8; r++) begin
      add(workload_record(64, 25, r));
    end
    for (int p = 0; p < PHASES; p += 3) begin
      load_word(p, standard_set.word[p], 3'b111);
    end
    wait_drained();
    check_quiet_registers();

    // a lane mask of zero writes nothing
    hold_before(plan.size(), 0);
    for (int i = 0; i < 8; i++) begin
      link_write(CH_COEF_DATA0 + 8'(i), 32'hA5A5_5A5A ^ 32'(i));
    end
    for (int p = 0; p < PHASES; p++) begin
      link_write(CH_COEF_WRITE, {21'd0, 3'b000, 2'd0, 6'(p)});
    end
    expect_read(CH_COEF_WRITE, COEF_WRITE_MASK, {21'd0, 3'b000, 2'd0, 6'd63}, "COEF_WRITE");
    add(workload_record(32, 25, 5));
    release_hold();
    wait_drained();

    // a new set loaded lane by lane while the channel is disabled
    hold_before(plan.size(), 0);
    write_level(make_level(25, 0, 0));
    add(workload_record(16, 25, 1));
    release_hold();
    wait_drained();
    coef_changing = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      load_coefficients(halved_set, 3'(1 << lane));
    end
    coef_changing = 0;
    hold_before(plan.size(), 0);
    write_level(make_level(25, 0, 1));
    for (int r = 0; r < 6; r++) begin
      add(random_record(rng.range(8, 30), 25, 2, rng));
    end
    release_hold();
    wait_drained();

    // a steep set, whose derivative taps are doubled, saturates the slope on full-scale bursts
    hold_before(plan.size(), 0);
    write_level(make_level(0, 0, 0));
    add(flat_record(2, 0));
    release_hold();
    wait_drained();
    coef_changing = 1;
    load_coefficients(steep_set, 3'b111);
    coef_changing = 0;
    hold_before(plan.size(), 0);
    write_level(make_level(0, 0, 1));
    for (int r = 0; r < 3; r++) begin
      add(full_scale_record(6));
      saturated += count_saturated(plan[plan.size()-1], make_level(0, 0, 1), steep_set);
    end
    release_hold();
    wait_drained();
    if (saturated == 0) begin
      fail("bench: no slope saturates with the steep set");
    end

    // back to the standard set with lane bits above LANES set
    hold_before(plan.size(), 0);
    write_level(make_level(25, 0, 0));
    add(flat_record(2, 0));
    release_hold();
    wait_drained();
    coef_changing = 1;
    load_coefficients(standard_set, 3'b111);
    coef_changing = 0;
    hold_before(plan.size(), 0);
    write_level(make_level(-5, 0, 1));
    for (int r = 0; r < 4; r++) begin
      add(random_record(rng.range(8, 30), -5, 2, rng));
    end
    release_hold();
    wait_drained();
    check_quiet_registers();
    $display("FIGURE coef_write_cycles %0d", coef_write_worst);
  endtask

  task automatic test_stall();
    dipper_crossing crossings [$];
    longint stall_start;
    int stalled_beats;
    int limit;
    int record_beats;
    int stall_cycles;
    int position;
    int amplitude;
    write_level(make_level(0, 0, 1));

    // The candidates that can be dispatched are bounded by the formatter entries, with three
    // more allowed for the output register and the ingress pipeline. The write stream must stop
    // a ring's length after the first one that cannot be. One crossing every 250 beats keeps
    // the candidate queue short when the guard has to act, and the record runs 1,000 beats on.
    limit = 5 + 250 * (FORMAT_ENTRIES + 3) + RING_WORDS + 16;
    record_beats = limit + 1000;
    stall_cycles = record_beats + 1000;
    for (int b = 5; b < record_beats; b += 250) begin
      position = 64 * 8 * b + rng.range(1, 64);
      amplitude = rng.range(20, 50);
      crossings.push_back(crossing_at(position, amplitude));
    end
    add(make_record(record_beats, 0, 1, crossings, 50, 2, rng));
    add(random_record(40, 0, 2, rng));

    // stall the edge stream for longer than the ring
    while (beats_accepted < 50) begin
      @(posedge clk);
    end
    ready_stall = 1;
    stall_start = beats_accepted;
    $display("bench: edge stream stalled at beat %0d", stall_start);
    repeat (stall_cycles) @(posedge clk);
    stalled_beats = int'(beats_accepted - stall_start);
    $display("bench: %0d of %0d beats accepted during the stall of %0d cycles", stalled_beats,
             record_beats, stall_cycles);
    $display("FIGURE stall_beats %0d", stalled_beats);
    if (beats_accepted > limit) begin
      fail($sformatf("%0d beats accepted under the stall, the ring guard allows %0d",
                     beats_accepted, limit));
    end
    ready_stall = 0;
    wait_drained();
    check_quiet_registers();
  endtask

  task automatic test_bursts();
    level_t setting;
    setting = make_level(0, 0, 1);
    write_level(setting);

    // bursts of eight candidates a beat, long and short, then with back-pressure
    add(burst_record(40, 0, 2, 32, rng));
    add(burst_record(4, 0, 0, 4, rng));
    add(burst_record(12, 0, 1, 1, rng));
    add(burst_record(30, 0, 5, 12, rng));
    wait_drained();
    ready_pct = 30;
    add(burst_record(24, 0, 0, 24, rng));
    add(burst_record(6, 0, 4, 2, rng));
    wait_drained();

    // windows that read words from the write buffer, and lanes that fall behind and catch up
    ready_pct = 100;
    for (int r = 0; r < 4; r++) begin
      add(revisit_record(200, 0, rng));
    end
    for (int r = 0; r < 48; r++) begin
      add(backlog_record(160, 0, rng));
    end
    wait_drained();
    check_quiet_registers();
  endtask

  task automatic test_fractions();
    level_t setting;
    dipper_crossing crossings [$];
    int position;
    int place;
    int amplitude;
    int plateau;
    bit first_rising;
    setting = make_level(-12, 0, 1);
    write_level(setting);

    // crossings at or just below the next sample, where the phase reaches 63
    for (int r = 0; r < 8; r++) begin
      crossings.delete();
      position = 64 * 3;
      while (position < 64 * (8 * 32 - 2)) begin
        place = position + 64 - rng.range(0, 2);
        amplitude = rng.range(10, 80);
        crossings.push_back(crossing_at(place, amplitude));
        position += 64 * rng.range(4, 12);
      end
      first_rising = rng.chance(50);
      plateau = rng.range(30, 90);
      add(make_record(32, -12, first_rising, crossings, plateau, 0, rng));
    end
    valid_pct = 80;
    ready_pct = 80;
    wait_drained();
    $display("FIGURE high_fractions %0d", high_fractions);
    if (high_fractions < 20) begin
      fail($sformatf("bench: only %0d fractions in [63/64, 1)", high_fractions));
    end
    check_quiet_registers();
  endtask

  // Main

  initial begin
    rst_n = 0;
    rec_tvalid = 0;
    rec_tdata = '0;
    rec_tlast = 0;
    edge_tready = 0;
    cfg_valid = 0;
    cfg_data = '0;
    scan_en = 0;
    scan_in = '0;
    plan_next = 0;
    beat_next = 0;
    hold_record = -1;
    hold_beat = 0;
    valid_pct = 100;
    ready_pct = 100;
    ready_stall = 0;
    source_paused = 1;
    first_accept = -1;
    last_accept = 0;
    beats_accepted = 0;
    reset_applied = 0;
    reset_edges = 0;
    prev_valid = 0;
    prev_ready = 0;
    mark_floor = 0;
    progress_check = 0;
    high_fractions = 0;
    edges_seen = 0;
    marks_seen = 0;
    records_started = 0;
    records_ended = 0;
    level_busy = 0;
    coef_changing = 0;
    link_gap_pct = 0;
    coef_write_worst = 0;
    response_ready = 0;
    request_open = 0;
    reset_done_seen = 0;
    for (int i = 0; i < 8; i++) begin
      staged[i] = '0;
    end
    level_reg = '0;
    coef_write_reg = '0;
    level_effect = '0;

    #1;
    rng = new(longint'(seed));
    flow_rng = new(longint'(seed) + 1000);
    standard_set = new();
    halved_set = new();
    steep_set = new();
    for (int p = 0; p < PHASES; p++) begin
      standard_set.word[p] = COEF_WORD[p];
      steep_set.word[p] = COEF_WORD[p];
      for (int m = 0; m < 24; m++) begin
        halved_set.word[p][COEF_BITS*m +: COEF_BITS] =
          $signed(COEF_WORD[p][COEF_BITS*m +: COEF_BITS]) >>> 1;
      end
      for (int m = 12; m < 24; m++) begin
        steep_set.word[p][COEF_BITS*m +: COEF_BITS] =
          steep_tap($signed(COEF_WORD[p][COEF_BITS*m +: COEF_BITS]));
      end
    end

    // Start the model's memories unknown, because the lanes' memories start undefined.
    for (int lane = 0; lane < LANES; lane++) begin
      lane_coef[lane] = new();
      for (int p = 0; p < PHASES; p++) begin
        lane_coef[lane].word[p] = 'x;
      end
    end

    start_block();
    case (test)
      "workload": test_workload();
      "random": test_random();
      "reset": test_reset();
      "boundaries": test_boundaries();
      "writes": test_writes();
      "stall": test_stall();
      "bursts": test_bursts();
      "fractions": test_fractions();
      default: fail($sformatf("bench: unknown test %s", test));
    endcase

    $display("bench: %0d records, %0d edges, %0d marks checked", records_ended, edges_seen,
             marks_seen);
    if (records_ended == 0) begin
      fail("bench: no record was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
