// Top-level testbench

`timescale 1ns/1ps

module dipper_siel_tb;

  import dipper_pkg::*;
  import dipper_model_pkg::*;
  import dipper_stim_pkg::*;
  import dipper_coef_pkg::*;

  localparam int WATCHDOG_CYCLES = 600000;
  localparam int DRAIN_TIMEOUT = 60000;
  localparam int REG_TIMEOUT = 1000;
  localparam int ERROR_LIMIT = 10;
  localparam int DRAIN_BOUND = 256;
  localparam int RESET_GRACE = 16;
  localparam int SPARSE_BEATS = 256;
  localparam int SPARSE_GAP = 40;
  localparam int QUEUE_QUIET = 200;
  localparam int STALL_START = 150;
  localparam int RELEASE_BEATS = 64;
  localparam int MARK_BEAT = 40;
  localparam int MARK_GAP = 24;
  localparam int MARK_WAIT = 25;
  localparam int MARK_LAG = 8;
  localparam int LOCKSTEP_BEATS = 96;
  localparam real REG_PERIOD_NS = 10.0;
  localparam logic [31:0] SET_END = 32'h8000_0000;
  localparam logic [3:0] LAYOUT_REVISION = 4'd2;
  localparam logic [31:0] INFO_VALUE = {20'd0, LAYOUT_REVISION, 4'd4, 4'(LANES)};
  localparam logic [31:0] STATUS_MASK = 32'h0000_007F;
  localparam int SHORT_RESET_CYCLES = 10;
  localparam int REWRITE_PHASE = 10;

  real period_ns;
  string test;
  string coefficients;
  int seed;

  logic clk;
  logic rst_n;
  logic [63:0] rec_tdata [CHANNELS];
  logic [CHANNELS-1:0] rec_tvalid;
  logic [CHANNELS-1:0] rec_tlast;
  logic [CHANNELS-1:0] rec_tready;
  logic [255:0] edge_tdata;
  logic [31:0] edge_tkeep;
  logic edge_tvalid;
  logic edge_tlast;
  logic edge_tready;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  dipper_siel dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec0_tdata  (rec_tdata[0]),
    .rec0_tvalid (rec_tvalid[0]),
    .rec0_tlast  (rec_tlast[0]),
    .rec0_tready (rec_tready[0]),
    .rec1_tdata  (rec_tdata[1]),
    .rec1_tvalid (rec_tvalid[1]),
    .rec1_tlast  (rec_tlast[1]),
    .rec1_tready (rec_tready[1]),
    .rec2_tdata  (rec_tdata[2]),
    .rec2_tvalid (rec_tvalid[2]),
    .rec2_tlast  (rec_tlast[2]),
    .rec2_tready (rec_tready[2]),
    .rec3_tdata  (rec_tdata[3]),
    .rec3_tvalid (rec_tvalid[3]),
    .rec3_tlast  (rec_tlast[3]),
    .rec3_tready (rec_tready[3]),
    .edge_tdata  (edge_tdata),
    .edge_tkeep  (edge_tkeep),
    .edge_tvalid (edge_tvalid),
    .edge_tlast  (edge_tlast),
    .edge_tready (edge_tready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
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

  task automatic fatal(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // clocks, after the plusargs
  initial begin
    period_ns = 0.714;
    test = "workload";
    coefficients = "standard";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("coefficients=%s", coefficients));
    void'($value$plusargs("seed=%d", seed));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the core clock's grid
  initial begin
    reg_clk = 0;
    #2.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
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

  // Register model

  dipper_coef_set lane_coef [CHANNELS][LANES];
  logic [COEF_WORD_BITS-1:0] loaded_word [PHASES];
  logic [31:0] staged [CHANNELS][8];
  logic [31:0] coef_write_reg [CHANNELS];
  logic [31:0] level_reg [CHANNELS];
  logic [DESKEW_BITS-1:0] deskew_reg [CHANNELS];
  logic [31:0] control_reg;
  bit armed;
  bit running;
  bit refused;
  bit reset_seen;
  bit [CHANNELS-1:0] level_busy;
  bit coef_changing;

  // delays by record set, each entry from its set on
  int delay_from [$];
  logic [CHANNELS*DESKEW_BITS-1:0] delay_value [$];

  function automatic logic [DESKEW_BITS-1:0] delay_of(int set, int channel);
    logic [DESKEW_BITS-1:0] value;
    value = '0;
    foreach (delay_from[i]) begin
      if (delay_from[i] <= set) begin
        value = delay_value[i][DESKEW_BITS*channel +: DESKEW_BITS];
      end
    end
    return value;
  endfunction

  function automatic void delays_from(int set);
    logic [CHANNELS*DESKEW_BITS-1:0] values;
    for (int c = 0; c < CHANNELS; c++) begin
      values[DESKEW_BITS*c +: DESKEW_BITS] = deskew_reg[c];
    end
    delay_from.push_back(set);
    delay_value.push_back(values);
  endfunction

  // Record sources

  dipper_record plan [CHANNELS][$];
  int plan_next [CHANNELS];
  int beat_next [CHANNELS];
  int hold_record [CHANNELS];
  int hold_beat [CHANNELS];
  int valid_pct;
  bit valid_shared;
  bit shared_offer;
  bit [CHANNELS-1:0] source_paused;

  // gate model and record sets
  bit [CHANNELS-1:0] in_use;
  int discard_left [CHANNELS];
  bit [CHANNELS-1:0] base_known;
  int base [CHANNELS];
  int started [CHANNELS];
  level_t start_level [CHANNELS][$];
  longint end_cycle [CHANNELS][$];
  longint first_take [CHANNELS];
  longint last_take [CHANNELS];
  longint beats_taken [CHANNELS];
  bit core_reset_active;
  longint reset_fall_cycle;

  function automatic bit lanes_equal(int channel);
    for (int lane = 1; lane < LANES; lane++) begin
      for (int p = 0; p < PHASES; p++) begin
        if (lane_coef[channel][lane].word[p] !== lane_coef[channel][0].word[p]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // drop beats through the discarded record ends, then take records
  function automatic void beat_accepted(int channel, int record, int beat, bit last);
    level_t setting;
    if (core_reset_active) begin
      return;
    end
    if (!in_use[channel] || !armed) begin
      fail($sformatf("channel %0d accepted a beat with its gate closed", channel));
      return;
    end
    if (discard_left[channel] > 0) begin
      if (last) begin
        discard_left[channel]--;
      end
      return;
    end
    if (!base_known[channel]) begin
      if (beat != 0) begin
        fail($sformatf("bench: channel %0d takes its first record at beat %0d of record %0d",
                       channel, beat, record));
      end
      base_known[channel] = 1;
      base[channel] = record;
    end
    if (beat == 0) begin
      if (record != base[channel] + started[channel]) begin
        fail($sformatf("channel %0d: record %0d taken as set %0d", channel, record,
                       started[channel]));
      end
      if (level_busy[channel]) begin
        fail($sformatf("bench: channel %0d record %0d started during a LEVEL write", channel,
                       record));
      end
      setting = level_from_reg(level_reg[channel]);
      if (setting.enable && (coef_changing || !lanes_equal(channel))) begin
        fail($sformatf("bench: channel %0d record %0d started with mixed coefficients",
                       channel, record));
      end
      start_level[channel].push_back(setting);
      started[channel]++;
    end
    if (first_take[channel] < 0) begin
      first_take[channel] = cycle;
    end
    last_take[channel] = cycle;
    beats_taken[channel]++;
    if (last) begin
      end_cycle[channel].push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin
    if (valid_shared) begin
      shared_offer = flow_rng.chance(valid_pct);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      // take the accepted beat
      if (rec_tvalid[c] && rec_tready[c]) begin
        beat_accepted(c, plan_next[c], beat_next[c], rec_tlast[c]);
        beat_next[c]++;
        if (beat_next[c] == plan[c][plan_next[c]].beats) begin
          plan_next[c]++;
          beat_next[c] = 0;
        end
      end

      // offer the next beat, holding a beat that waits, or withdraw it in a core reset
      if (source_paused[c]) begin
        rec_tvalid[c] <= 0;
        rec_tdata[c] <= '0;
        rec_tlast[c] <= 0;
      end else if (!(rec_tvalid[c] && !rec_tready[c])) begin
        if (plan_next[c] < plan[c].size() &&
            !(plan_next[c] == hold_record[c] && beat_next[c] == hold_beat[c]) &&
            (valid_pct >= 100 || (valid_shared ? shared_offer : flow_rng.chance(valid_pct)))) begin
          rec_tvalid[c] <= 1;
          rec_tdata[c] <= plan[c][plan_next[c]].beat(beat_next[c]);
          rec_tlast[c] <= (beat_next[c] == plan[c][plan_next[c]].beats - 1);
        end else begin
          rec_tvalid[c] <= 0;
          rec_tdata[c] <= '0;
          rec_tlast[c] <= 0;
        end
      end
    end
  end

  // Expected edge stream

  logic [63:0] expected [$];
  logic [63:0] observed [$];
  logic [63:0] expected_scratch [$];
  int sets_built;
  int sets_out;
  int records_in_set;
  longint records_checked;
  longint set_ends_checked;
  int drain_worst;
  longint ready_low_cycle;
  bit drain_applies;
  bit drain_checked;

  function automatic void build_set(int set, ref logic [63:0] order [$]);
    dipper_set_model model = new();
    level_t setting;
    int record;
    for (int c = 0; c < CHANNELS; c++) begin
      model.in_use[c] = in_use[c];
      model.delay[c] = delay_of(set, c);
      if (in_use[c]) begin
        record = base[c] + set;
        setting = (set < start_level[c].size()) ? start_level[c][set] :
                                                  level_from_reg(level_reg[c]);
        if (record < plan[c].size()) begin
          channel_record(plan[c][record].samples, setting, lane_coef[c][0],
                         model.channel_edges[c]);
        end
      end
    end
    model.merged(order);
  endfunction

  function automatic string record_name(logic [63:0] data);
    if (data[REC_SET_END]) begin
      return "set end";
    end
    return $sformatf("ch%0d k=%0d t=%0d slope=%0d r=%0d c=%0d p=%0d (%h)", data[59:58],
                     data[31:0], data[43:32], $signed(data[57:44]), data[60], data[61],
                     data[62], data);
  endfunction

  function automatic void set_end_out();
    longint last_beat;
    int drain;
    last_beat = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_use[c] && sets_out < end_cycle[c].size() && end_cycle[c][sets_out] > last_beat) begin
        last_beat = end_cycle[c][sets_out];
      end
    end

    // drain bound, in the sustained workloads, for sets whose edge stream stayed ready
    if (drain_applies && last_beat >= 0 && ready_low_cycle < last_beat) begin
      drain = int'(cycle - last_beat);
      drain_checked = 1;
      if (drain > drain_worst) begin
        drain_worst = drain;
      end
      if (drain > DRAIN_BOUND) begin
        fail($sformatf("set %0d ended %0d cycles after its last beat", sets_out, drain));
      end
    end
    sets_out++;
    records_in_set = 0;
  endfunction

  function automatic void compare_observed();
    logic [63:0] want;
    logic [63:0] got;
    // build every set whose records have all started
    forever begin
      bit ready = (in_use != 0);
      for (int c = 0; c < CHANNELS; c++) begin
        if (in_use[c] && !(base_known[c] && started[c] > sets_built)) begin
          ready = 0;
        end
      end
      if (!ready) begin
        break;
      end
      build_set(sets_built, expected_scratch);
      foreach (expected_scratch[i]) begin
        expected.push_back(expected_scratch[i]);
      end
      sets_built++;
    end

    while (observed.size() != 0 && expected.size() != 0) begin
      got = observed.pop_front();
      want = expected.pop_front();
      if (got !== want) begin
        fail($sformatf("set %0d entry %0d: got %s, expected %s", sets_out, records_in_set,
                       record_name(got), record_name(want)));
      end
      if (want[REC_SET_END]) begin
        set_end_out();
        set_ends_checked++;
      end else begin
        records_in_set++;
        records_checked++;
      end
    end
  endfunction

  // entries seen before a core reset must begin the sets that were in progress
  function automatic void flush_at_reset();
    logic [63:0] want [$];
    int set;
    bit known = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_use[c] && !base_known[c]) begin
        known = 0;
      end
    end
    set = sets_built;
    while (observed.size() != 0) begin
      if (expected.size() == 0) begin
        if (!known) begin
          fail("entries left on the edge stream before the gates opened");
          observed.delete();
          break;
        end
        build_set(set, want);
        foreach (want[i]) begin
          expected.push_back(want[i]);
        end
        set++;
      end
      if (observed[0] !== expected[0]) begin
        fail($sformatf("before the reset: got %s, expected %s", record_name(observed[0]),
                       record_name(expected[0])));
      end
      void'(observed.pop_front());
      void'(expected.pop_front());
    end
    expected.delete();
  endfunction

  // Edge sink and checker

  int ready_pct;
  bit ready_stall;
  bit release_watch;
  int release_sizes [$];
  bit record_watch;
  logic [63:0] watched_record [$];
  longint watched_cycle [$];
  bit prev_valid;
  bit prev_ready;
  logic [255:0] prev_data;
  logic [31:0] prev_keep;
  bit prev_last;

  function automatic void edge_beat(logic [255:0] data, logic [31:0] keep, bit last);
    int lanes;
    if (last) begin
      if (keep != 0 || data != 0) begin
        fail($sformatf("set-end beat with tkeep %h and tdata %h", keep, data));
      end
      observed.push_back(64'h1 << REC_SET_END);
      return;
    end
    case (keep)
      32'h0000_00FF: lanes = 1;
      32'h0000_FFFF: lanes = 2;
      32'h00FF_FFFF: lanes = 3;
      32'hFFFF_FFFF: lanes = 4;
      default: begin
        fail($sformatf("beat with tkeep %h", keep));
        lanes = 0;
      end
    endcase
    for (int i = 0; i < lanes; i++) begin
      if (data[64*i + REC_SET_END]) begin
        fail($sformatf("record with bit 63 set in lane %0d: %h", i, data[64*i +: 64]));
      end
      observed.push_back(data[64*i +: 64]);
    end
  endfunction

  always @(posedge clk) begin
    if (core_reset_active && cycle > reset_fall_cycle + RESET_GRACE) begin
      if (edge_tvalid !== 1'b0 || rec_tready !== '0) begin
        fail($sformatf("in reset: edge_tvalid %b, rec_tready %b", edge_tvalid, rec_tready));
      end
    end

    // closed gates
    if (!core_reset_active && cycle > reset_fall_cycle + RESET_GRACE) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!(armed && in_use[c]) && rec_tready[c] !== 1'b0) begin
          fail($sformatf("rec%0d_tready %b with its gate closed", c, rec_tready[c]));
        end
      end
    end

    // stream rules
    if (!core_reset_active && cycle > RESET_GRACE) begin
      if (edge_tvalid === 1'bx) begin
        fail("edge_tvalid unknown");
      end
      if (prev_valid && !prev_ready) begin
        if (!edge_tvalid) begin
          fail("edge_tvalid fell before its beat was accepted");
        end else if (edge_tdata !== prev_data || edge_tkeep !== prev_keep ||
                     edge_tlast !== prev_last) begin
          fail("edge stream beat changed before it was accepted");
        end
      end
      if (edge_tvalid && edge_tready) begin
        edge_beat(edge_tdata, edge_tkeep, edge_tlast);
        if (release_watch) begin
          release_sizes.push_back(edge_tlast ? 0 : $countones(edge_tkeep) / 8);
        end
        for (int i = 0; i < 4 && record_watch && edge_tkeep[8 * i]; i++) begin
          watched_record.push_back(edge_tdata[64*i +: 64]);
          watched_cycle.push_back(cycle);
        end
      end
    end
    compare_observed();
    prev_valid = !core_reset_active && edge_tvalid;
    prev_ready = edge_tready;
    prev_data = edge_tdata;
    prev_keep = edge_tkeep;
    prev_last = edge_tlast;
    if (!edge_tready) begin
      ready_low_cycle = cycle;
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

  // Register port

  bit reg_reset_window;
  bit prev_ack;
  bit prev_req;
  logic [31:0] prev_rdata;
  int reg_reset_edges;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
    if (reg_reset_edges >= 3 && reg_ack !== 1'b0) begin
      fail("reg_ack high in register-port reset");
    end
    if (!reg_reset_window && cycle > RESET_GRACE) begin
      if (reg_ack === 1'bx) begin
        fail("reg_ack unknown");
      end
      // judge the request as the port saw it on the edge that changed reg_ack
      if (reg_ack && !prev_ack && !prev_req) begin
        fail("reg_ack rose with no request");
      end
      if (reg_ack && prev_ack && reg_rdata !== prev_rdata) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", prev_rdata,
                       reg_rdata));
      end
      if (!reg_ack && prev_ack && prev_req) begin
        fail("reg_ack fell while reg_req was high");
      end
    end
    prev_ack = reg_ack;
    prev_req = reg_req;
    prev_rdata = reg_rdata;
  end

  int reg_waited;
  realtime reg_free_time;

  // The register tasks drive and sample on the falling edge of reg_clk, so that they never race
  // the port's own rising edge.
  task automatic reg_raise(bit write, logic [15:0] address, logic [31:0] data);
    if ($realtime != reg_free_time) begin
      @(negedge reg_clk);
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1;
  endtask

  task automatic reg_wait_ack(output logic [31:0] data);
    reg_waited = 0;
    do begin
      @(negedge reg_clk);
      reg_waited++;
      if (reg_waited > REG_TIMEOUT) begin
        fatal($sformatf("no reg_ack for address %h", reg_addr));
      end
    end while (!reg_ack);
    data = reg_rdata;
  endtask

  task automatic reg_drop();
    reg_req <= 0;
    reg_waited = 0;
    do begin
      @(negedge reg_clk);
      reg_waited++;
      if (reg_waited > REG_TIMEOUT) begin
        fatal("reg_ack never fell");
      end
    end while (reg_ack);
    reg_free_time = $realtime;
  endtask

  // the register model, once an access is acknowledged
  task automatic reg_effect(bit write, logic [15:0] address, logic [31:0] data);
    int first;
    int last;
    int offset;
    if (!write) begin
      return;
    end
    if (address == REG_CONTROL) begin
      if (running) begin
        refused = 1;
      end else begin
        control_reg = data;
        running = 1;
      end
    end else if (address == REG_STATUS) begin
      if (data[5]) begin
        refused = 0;
      end
      if (data[6]) begin
        reset_seen = 0;
      end
    end else if (address >= REG_DESKEW0 && address < REG_DESKEW0 + CHANNELS) begin
      deskew_reg[address - REG_DESKEW0] = data[DESKEW_BITS-1:0];
    end else if (address[15:12] == REG_CHANNEL_REGION) begin
      first = (address[11:8] == REG_BROADCAST) ? 0 : int'(address[11:8]);
      last = (address[11:8] == REG_BROADCAST) ? CHANNELS - 1 : int'(address[11:8]);
      offset = int'(address[7:0]);
      for (int c = first; c <= last && c < CHANNELS; c++) begin
        if (offset == CH_LEVEL) begin
          level_reg[c] = data;
        end else if (offset >= CH_COEF_DATA0 && offset < CH_COEF_DATA0 + 8) begin
          staged[c][offset - CH_COEF_DATA0] = data;
        end else if (offset == CH_COEF_WRITE) begin
          coef_write_reg[c] = data;
          for (int lane = 0; lane < LANES; lane++) begin
            if (data[8 + lane]) begin
              lane_coef[c][lane].word[data[5:0]] = {staged[c][7], staged[c][6], staged[c][5],
                                                    staged[c][4], staged[c][3], staged[c][2],
                                                    staged[c][1], staged[c][0]};
            end
          end
        end
      end
    end
  endtask

  // arm the gates before a CONTROL write, since beats may flow before its acknowledge
  function automatic void arm_control(logic [31:0] data);
    if (running) begin
      return;
    end
    armed = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      in_use[c] = data[c];
      discard_left[c] = int'(data[4*c + 4 +: 4]);
    end
  endfunction

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data,
                            output logic [31:0] read_data);
    bit level_write;
    level_write = write && address[15:12] == REG_CHANNEL_REGION && address[7:0] == CH_LEVEL;
    if (level_write) begin
      level_busy = (address[11:8] == REG_BROADCAST) ? '1 : CHANNELS'(1 << address[11:8]);
    end
    if (write && address == REG_CONTROL) begin
      arm_control(data);
    end
    reg_raise(write, address, data);
    reg_wait_ack(read_data);
    reg_drop();
    reg_effect(write, address, data);
    level_busy = '0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] value,
                            string name);
    logic [31:0] data;
    reg_access(0, address, '0, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h (mask %h)", name, address, data, value,
                     mask));
    end
  endtask

  function automatic logic [15:0] channel_address(int channel, logic [7:0] offset);
    return {REG_CHANNEL_REGION, 4'(channel), offset};
  endfunction

  function automatic logic [15:0] broadcast_address(logic [7:0] offset);
    return {REG_CHANNEL_REGION, REG_BROADCAST, offset};
  endfunction

  function automatic logic [31:0] status_value();
    return {25'd0, reset_seen, refused, 4'hF, running};
  endfunction

  // load one word into every channel, writing only the staged parts that change
  task automatic broadcast_word(int phase, logic [COEF_WORD_BITS-1:0] word, logic [2:0] mask);
    for (int i = 0; i < 8; i++) begin
      bit same = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (staged[c][i] !== word[32*i +: 32]) begin
          same = 0;
        end
      end
      if (!same) begin
        reg_write(broadcast_address(CH_COEF_DATA0 + 8'(i)), word[32*i +: 32]);
      end
    end
    reg_write(broadcast_address(CH_COEF_WRITE), {21'd0, mask, 2'd0, 6'(phase)});
  endtask

  // The perturbed set moves every tap of the standard set by up to 48 codes, so that every
  // coefficient bit toggles while most Newton steps still stay inside the sample interval.
  function automatic void choose_coefficients();
    dipper_random coef_rng;
    int tap;
    coef_rng = new(longint'(seed) + 2000);
    for (int p = 0; p < PHASES; p++) begin
      loaded_word[p] = COEF_WORD[p];
      if (coefficients == "perturbed") begin
        for (int m = 0; m < 2 * TAPS; m++) begin
          tap = int'($signed(COEF_WORD[p][COEF_BITS*m +: COEF_BITS])) + coef_rng.range(-48, 48);
          tap = (tap > 511) ? 511 : (tap < -512) ? -512 : tap;
          loaded_word[p][COEF_BITS*m +: COEF_BITS] = tap[COEF_BITS-1:0];
        end
      end
    end
  endfunction

  task automatic load_coefficients();
    choose_coefficients();
    $display("bench: loading 64 phases of the %s set by broadcast", coefficients);
    for (int p = 0; p < PHASES; p++) begin
      broadcast_word(p, loaded_word[p], 3'b111);
    end
  endtask

  // write every staged part of a word, without a coefficient write
  task automatic stage_word(logic [COEF_WORD_BITS-1:0] word);
    for (int i = 0; i < 8; i++) begin
      reg_write(broadcast_address(CH_COEF_DATA0 + 8'(i)), word[32*i +: 32]);
    end
  endtask

  // Scenario steps

  function automatic void clear_sets();
    for (int c = 0; c < CHANNELS; c++) begin
      base_known[c] = 0;
      started[c] = 0;
      start_level[c].delete();
      end_cycle[c].delete();
      first_take[c] = -1;
      last_take[c] = 0;
      beats_taken[c] = 0;
    end
    sets_built = 0;
    sets_out = 0;
    records_in_set = 0;
    delay_from.delete();
    delay_value.delete();
    expected.delete();
    observed.delete();
  endfunction

  function automatic void clear_registers();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 8; i++) begin
        staged[c][i] = '0;
      end
      coef_write_reg[c] = '0;
      level_reg[c] = '0;
      deskew_reg[c] = '0;
      discard_left[c] = 0;
    end
    control_reg = '0;
    armed = 0;
    running = 0;
    refused = 0;
    in_use = '0;
  endfunction

  // assert the core reset now and release it after the given cycles
  task automatic core_reset_begin();
    rst_n = 0;
    core_reset_active = 1;
    reset_fall_cycle = cycle;
  endtask

  task automatic core_reset_end();
    #(period_ns / 3.0);
    flush_at_reset();
    clear_sets();
    clear_registers();
    reset_seen = 1;
    rst_n = 1;
    core_reset_active = 0;
  endtask

  task automatic core_reset(int cycles);
    core_reset_begin();
    repeat (cycles) @(posedge clk);
    core_reset_end();
  endtask

  task automatic wait_sets(int count);
    int waited = 0;
    while (sets_out < count) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fatal($sformatf("only %0d record sets came out", sets_out));
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until every source has sent its plan and every set has come out
  task automatic wait_drained();
    int waited = 0;
    bit busy;
    do begin
      @(posedge clk);
      waited++;
      busy = (expected.size() != 0) || (observed.size() != 0);
      for (int c = 0; c < CHANNELS; c++) begin
        if (in_use[c] && (plan_next[c] < plan[c].size() || rec_tvalid[c])) begin
          busy = 1;
        end
        if (in_use[c] && base_known[c] && started[c] > sets_out) begin
          busy = 1;
        end
      end
      if (waited > DRAIN_TIMEOUT) begin
        for (int c = 0; c < CHANNELS; c++) begin
          $display("bench: channel %0d at record %0d of %0d, beat %0d, %0d sets started",
                   c, plan_next[c], plan[c].size(), beat_next[c], started[c]);
        end
        fatal($sformatf("not drained: %0d sets out of %0d built, %0d entries expected",
                        sets_out, sets_built, expected.size()));
      end
    end while (busy);
    repeat (20) @(posedge clk);
  endtask

  task automatic hold_before(int channel, int record, int beat);
    int waited = 0;
    hold_record[channel] = record;
    hold_beat[channel] = beat;
    while (!(plan_next[channel] == record && beat_next[channel] == beat &&
             !rec_tvalid[channel])) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fatal($sformatf("channel %0d never reached record %0d beat %0d", channel, record,
                        beat));
      end
    end
  endtask

  task automatic release_hold(int channel);
    hold_record[channel] = -1;
  endtask

  // hold every source at its next record start
  task automatic hold_all();
    for (int c = 0; c < CHANNELS; c++) begin
      hold_before(c, plan[c].size(), 0);
    end
  endtask

  task automatic release_all();
    for (int c = 0; c < CHANNELS; c++) begin
      release_hold(c);
    end
  endtask

  task automatic start(logic [3:0] use_mask, int discards [CHANNELS]);
    logic [31:0] value;
    value = {16'd0, 4'(discards[3]), 4'(discards[2]), 4'(discards[1]), 4'(discards[0]),
             use_mask};
    $display("bench: CONTROL %h", value);
    reg_write(REG_CONTROL, value);
  endtask

  task automatic write_deskew(int channel, logic [DESKEW_BITS-1:0] value);
    reg_write(REG_DESKEW0 + 16'(channel), {4'd0, value});
  endtask

  task automatic check_quiet_registers();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(channel_address(c, CH_EDGE_COUNT), '1, 32'(edges_of_channel(c)),
                 "EDGE_COUNT");
      expect_reg(channel_address(c, CH_STATUS), 32'h7,
                 {31'd0, (started[c] > 0) ? start_level[c][started[c]-1].enable : 1'b0},
                 "CHAN_STATUS");
      expect_reg(channel_address(c, CH_LEVEL), 32'h1_FFFF, level_reg[c], "LEVEL");
      expect_reg(REG_DESKEW0 + 16'(c), 32'h0FFF_FFFF, {4'd0, deskew_reg[c]}, "DESKEW");
    end
    expect_reg(REG_STATUS, STATUS_MASK, status_value(), "STATUS");
  endtask

  // edge records of a channel since the start, from the model
  function automatic longint edges_of_channel(int channel);
    logic [63:0] edges [$];
    longint total = 0;
    if (!in_use[channel] || !base_known[channel]) begin
      return 0;
    end
    for (int n = 0; n < started[channel]; n++) begin
      channel_record(plan[channel][base[channel] + n].samples, start_level[channel][n],
                     lane_coef[channel][0], edges);
      total += edges.size();
    end
    return total;
  endfunction

  function automatic void add(int channel, dipper_record record);
    plan[channel].push_back(record);
  endfunction

  function automatic dipper_record workload_record(int beats, int level, int shift);
    int offsets [$];
    int fractions [$];
    for (int lane = 0; lane < LANES; lane++) begin
      offsets.push_back(shift + (32 * lane) / LANES);
    end
    fractions = '{4, 12, 20, 28, 36, 44, 52, 60, 64};
    return periodic_record(beats, level, 32, offsets, fractions, rng);
  endfunction

  function automatic int throughput_pct(bit [CHANNELS-1:0] channels);
    int lowest = 100;
    int pct;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c] && first_take[c] >= 0) begin
        pct = int'((100 * beats_taken[c]) / (last_take[c] - first_take[c] + 1));
        $display("bench: channel %0d took %0d beats in %0d cycles", c, beats_taken[c],
                 last_take[c] - first_take[c] + 1);
        if (pct < lowest) begin
          lowest = pct;
        end
      end
    end
    return lowest;
  endfunction

  task automatic wait_started();
    int waited = 0;
    while (!(rst_n && reg_rst_n)) begin
      @(posedge clk);
    end
    repeat (RESET_GRACE + 4) @(posedge clk);
  endtask

  task automatic bring_up();
    $display("bench: tests %s, seed %0d, clock %0.3f ns, LANES %0d", test, seed, period_ns,
             LANES);
    #(7.0 * period_ns);
    core_reset_end();
    #(3.0 * REG_PERIOD_NS);
    reg_rst_n = 1;
    wait_started();
    expect_reg(REG_ID, '1, ID_VALUE, "ID");
    // check INFO whole, layout revision included
    expect_reg(REG_INFO, '1, INFO_VALUE, "INFO");
    $display("bench: INFO checked against %h, layout revision %0d", INFO_VALUE, LAYOUT_REVISION);
    expect_reg(REG_STATUS, STATUS_MASK, status_value(), "STATUS");
    expect_reg(REG_CONTROL, '1, '0, "CONTROL");
    load_coefficients();
    $display("bench: coefficients loaded at cycle %0d", cycle);
  endtask

  // name each test's figure after the test, the workload's alone without a prefix
  task automatic finish_checks(string name);
    if (drain_applies) begin
      $display("FIGURE %sdrain_cycles %0d", (name == "workload") ? "" : {name, "_"}, drain_worst);
      if (!drain_checked) begin
        fail("bench: no set was eligible for the drain bound");
      end
    end
  endtask

  // drop every source's plan
  function automatic void clear_plans();
    for (int c = 0; c < CHANNELS; c++) begin
      plan[c].delete();
      plan_next[c] = 0;
      beat_next[c] = 0;
      hold_record[c] = -1;
    end
  endfunction

  // full rate on both streams, no drain bound
  function automatic void default_flow();
    valid_pct = 100;
    ready_pct = 100;
    ready_stall = 0;
    drain_applies = 0;
    drain_checked = 0;
    drain_worst = 0;
  endfunction

  // Run the next test from a core reset, which keeps the coefficients, so that a run loads them
  // only once. The sources withdraw their beats while the core is in reset.
  task automatic restart_block(string name);
    $display("bench: core reset before test %s at cycle %0d", name, cycle);
    source_paused = '1;
    core_reset_begin();
    wait_cycles(20);
    clear_plans();
    core_reset_end();
    source_paused = '0;
    default_flow();
    wait_started();
  endtask

  // split the test list at its commas
  function automatic void split_tests(ref string names [$]);
    int first = 0;
    names.delete();
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Tests

  int no_discards [CHANNELS] = '{0, 0, 0, 0};

  task automatic test_workload();
    level_t setting;
    int pct;
    drain_applies = 1;
    setting = make_level(4, 0, 1);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));

    // phases and delays a few samples apart, so that merged records interleave
    for (int c = 0; c < CHANNELS; c++) begin
      write_deskew(c, 28'((3 * c) * 4096 + 700 * c));
    end
    delays_from(0);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        add(c, workload_record(256, 4, 1 + 2 * c));
        if (count_candidates(plan[c][r], setting) != 64 * LANES) begin
          fail($sformatf("bench: workload record holds %0d candidates",
                         count_candidates(plan[c][r], setting)));
        end
      end
    end
    start(4'hF, no_discards);
    wait_drained();
    pct = throughput_pct(4'hF);
    $display("FIGURE throughput_pct %0d", pct);
    if (pct < 100) begin
      fail($sformatf("throughput %0d%%, expected 100%%", pct));
    end
    check_quiet_registers();
  endtask

  // Channel 0 holds back its last beat while channel 1 stacks up records behind channel 0's
  // bound, and channels 2 and 3 wait near the ends of records with no crossing. Once channel
  // 0's record ends, the first eight records that channel 1 shows come before the bounds of
  // channels 2 and 3, so the merge must release them four a cycle, two full beats.
  task automatic release_phase();
    dipper_crossing crossings [$];
    int record;
    int quiet_from;
    int quiet_to;
    int position;
    record = plan[0].size();
    hold_record[0] = record;
    hold_beat[0] = RELEASE_BEATS - 1;
    for (int c = 2; c < CHANNELS; c++) begin
      hold_record[c] = record;
      hold_beat[c] = 4 * RELEASE_BEATS - 1;
    end

    // no crossing of channel 1 that channel 0's last beat alone would clear
    quiet_from = 8 * (RELEASE_BEATS - 2) - 16;
    quiet_to = 8 * RELEASE_BEATS - 16;
    position = 3;
    while (position < 8 * 2 * RELEASE_BEATS - 2) begin
      if (position < quiet_from - 1 || position > quiet_to) begin
        crossings.push_back(crossing_at(64 * position + rng.range(8, 56), rng.range(24, 60)));
      end
      position += 11;
    end
    add(0, flat_record(RELEASE_BEATS, 40));
    add(1, make_record(2 * RELEASE_BEATS, -6, 1, crossings, 60, 0, rng));
    add(2, flat_record(4 * RELEASE_BEATS, 40));
    add(3, flat_record(4 * RELEASE_BEATS, 40));

    hold_before(0, record, RELEASE_BEATS - 1);
    hold_before(2, record, 4 * RELEASE_BEATS - 1);
    hold_before(3, record, 4 * RELEASE_BEATS - 1);
    while (plan_next[1] == record) begin
      @(posedge clk);
    end
    wait_cycles(200);
    $display("bench: channel 0 ends its record with %0d entries of the set to come at cycle %0d",
             int'(expected.size()), cycle);
    release_sizes.delete();
    release_watch = 1;
    release_hold(0);
    while (release_sizes.size() < 2) begin
      @(posedge clk);
    end
    release_watch = 0;
    if (release_sizes[0] != 4 || release_sizes[1] != 4) begin
      fail($sformatf("channel 1's records left %0d and %0d a beat once channel 0 ended",
                     release_sizes[0], release_sizes[1]));
    end
    release_hold(2);
    release_hold(3);
    wait_drained();
  endtask

  task automatic test_order();
    level_t setting;
    int pct;
    int offsets [$];
    int fractions [$];
    drain_applies = 1;
    setting = make_level(-6, 0, 1);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));

    // four records of each channel in turn
    offsets = '{28, 30, 32, 34};
    fractions = '{16, 32, 48, 64};
    for (int c = 0; c < CHANNELS; c++) begin
      write_deskew(c, 28'(16 * c * 4096));
    end
    delays_from(0);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        add(c, periodic_record(256, -6, 64, offsets, fractions, rng));
      end
    end
    start(4'hF, no_discards);
    wait_drained();
    pct = throughput_pct(4'hF);
    $display("FIGURE order_throughput_pct %0d", pct);
    if (pct < 100) begin
      fail($sformatf("throughput %0d%% with four records of each channel in turn", pct));
    end

    // channel 1's records stacked up behind channel 0's record end
    release_phase();
    check_quiet_registers();
  endtask

  // Channel 2 has two candidates, the second one held back by its stream until the first one is
  // in a lane. Once channel 2 sends the first edge, its oldest candidate is the second one, so
  // its next mark must let channel 1's records between the two follow at once, long before the
  // second edge is refined. Channels 0 and 3 wait near the ends of records with no crossing.
  task automatic marks_phase();
    dipper_crossing crossings [$];
    int record;
    int first;
    int second;
    int position;
    longint first_out;
    record = plan[0].size();
    hold_record[0] = record;
    hold_beat[0] = RELEASE_BEATS - 1;
    hold_record[3] = record;
    hold_beat[3] = RELEASE_BEATS - 1;
    hold_record[2] = record;
    hold_beat[2] = 0;

    // The second candidate's pair ends in beat MARK_BEAT and its window in the beat after it.
    second = 8 * MARK_BEAT + 4;
    first = second - MARK_GAP;
    crossings.push_back(crossing_at(64 * first + 32, 40));
    crossings.push_back(crossing_at(64 * second + 32, 40));
    add(2, make_record(RELEASE_BEATS, 4, 1, crossings, 60, 0, rng));
    crossings.delete();
    for (position = 5; position < 8 * RELEASE_BEATS - 2; position += 7) begin
      crossings.push_back(crossing_at(64 * position + rng.range(8, 56), rng.range(24, 60)));
    end
    add(1, make_record(RELEASE_BEATS, 4, 1, crossings, 60, 0, rng));
    add(0, flat_record(RELEASE_BEATS, 40));
    add(3, flat_record(RELEASE_BEATS, 40));
    hold_before(0, record, RELEASE_BEATS - 1);
    hold_before(3, record, RELEASE_BEATS - 1);

    // run channel 2 up to the second candidate's window, then let the window in
    watched_record.delete();
    watched_cycle.delete();
    record_watch = 1;
    hold_before(2, record, MARK_BEAT + 1);
    wait_cycles(MARK_WAIT);
    release_hold(2);
    release_hold(0);
    release_hold(3);
    wait_drained();
    record_watch = 0;

    // channel 1's first record after channel 2's first edge
    first_out = -1;
    foreach (watched_record[i]) begin
      if (first_out < 0 && watched_record[i][59:58] == 2'd2) begin
        first_out = watched_cycle[i];
      end else if (first_out >= 0 && watched_record[i][59:58] == 2'd1) begin
        $display("bench: channel 1 followed channel 2's first edge after %0d cycles",
                 watched_cycle[i] - first_out);
        if (watched_cycle[i] - first_out > MARK_LAG) begin
          fail($sformatf("channel 1 waited %0d cycles after channel 2's first edge",
                         watched_cycle[i] - first_out));
        end
        break;
      end
    end
    if (first_out < 0) begin
      fail("bench: channel 2's first edge never came out");
    end
  endtask

  // The merge can release the dense channels' records only on the sparse channel's progress
  // marks, since that channel rarely shows a record of its own.
  task automatic test_sparse();
    level_t setting;
    int pct;
    int offsets [$];
    int fractions [$];
    int sparse;
    drain_applies = 1;
    setting = make_level(4, 0, 1);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));
    for (int c = 0; c < CHANNELS; c++) begin
      write_deskew(c, 28'((3 * c) * 4096 + 700 * c));
    end
    delays_from(0);

    // each channel in turn has no crossing, then one crossing in every SPARSE_GAP beats
    fractions = '{8, 24, 40, 56};
    for (int r = 0; r < 2 * CHANNELS; r++) begin
      sparse = r % CHANNELS;
      for (int c = 0; c < CHANNELS; c++) begin
        if (c != sparse) begin
          add(c, workload_record(SPARSE_BEATS, 4, 1 + 2 * c));
        end else if (r < CHANNELS) begin
          add(c, flat_record(SPARSE_BEATS, 40));
        end else begin
          offsets = '{rng.range(0, 8 * SPARSE_GAP - 2)};
          add(c, periodic_record(SPARSE_BEATS, 4, 8 * SPARSE_GAP, offsets, fractions, rng));
        end
      end
    end
    start(4'hF, no_discards);
    wait_drained();
    pct = throughput_pct(4'hF);
    $display("FIGURE sparse_throughput_pct %0d", pct);
    if (pct < 100) begin
      fail($sformatf("throughput %0d%% with one sparse channel", pct));
    end
    marks_phase();
    check_quiet_registers();
  endtask

  // random records on every channel in use, with level changes between records
  task automatic random_sets(int sets, bit [CHANNELS-1:0] channels);
    level_t setting;
    int level;
    int hysteresis;
    int kind;
    int beats;
    int spread;
    int burst_beats;
    dipper_record record;
    for (int n = 0; n < sets; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (channels[c] && (n == 0 || rng.chance(20))) begin
          hold_before(c, plan[c].size(), 0);
          level = rng.range(-40, 40);
          hysteresis = rng.chance(50) ? 0 : rng.range(1, 24);
          setting = make_level(level, hysteresis, !rng.chance(8));
          reg_write(channel_address(c, CH_LEVEL), level_to_reg(setting));
          release_hold(c);
        end
        setting = level_from_reg(level_reg[c]);
        level = int'($signed(setting.level));
        kind = rng.range(0, 9);
        if (kind < 3) begin
          beats = rng.range(1, 30);
          spread = rng.range(4, 30);
          record = walk_record(beats, level, spread, rng);
        end else if (kind < 9) begin
          beats = rng.range(1, 48);
          spread = rng.range(1, 10);
          record = random_record(beats, level, spread, rng);
        end else begin
          beats = rng.range(2, 12);
          spread = rng.range(0, 1);
          burst_beats = rng.range(1, 3);
          record = burst_record(beats, level, spread, burst_beats, rng);
        end
        add(c, record);
      end
    end
  endtask

  task automatic test_random(logic [3:0] use_mask);
    int discards [CHANNELS];
    valid_pct = 75;
    ready_pct = 55;

    // junk records in front, for the discard counts
    for (int c = 0; c < CHANNELS; c++) begin
      discards[c] = rng.range(0, 3);
      for (int r = 0; r < discards[c]; r++) begin
        add(c, random_record(rng.range(1, 10), 0, 2, rng));
      end
      write_deskew(c, 28'(rng.range(0, 40 * 4096)));
    end
    delays_from(0);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(make_level(0, 0, 1)));
    start(use_mask, discards);
    random_sets(24, use_mask);
    wait_drained();
    ready_pct = 25;
    valid_pct = 100;
    random_sets(10, use_mask);
    wait_drained();
    check_quiet_registers();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!use_mask[c] && (plan_next[c] != 0 || beat_next[c] != 0)) begin
        fail($sformatf("channel %0d is not in use but took beats", c));
      end
    end
    expect_reg(REG_CONTROL, '1, control_reg, "CONTROL");
  endtask

  // Each channel in turn lets its lanes fall behind while its write stream runs on. Then the
  // result queue is filled with the edge stream stalled, so that back-pressure reaches every
  // channel, and drained under random edge_tready, each round from another pointer alignment.
  task automatic test_queue();
    longint last_beat;
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(make_level(0, 0, 1)));
    for (int c = 0; c < CHANNELS; c++) begin
      write_deskew(c, 28'(rng.range(0, 8 * 4096)));
    end
    delays_from(0);
    start(4'hF, no_discards);

    // run bursts on one channel at a time
    for (int r = 0; r < 12 * CHANNELS; r++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (c != r % CHANNELS) begin
          add(c, flat_record(160, 30));
        end else if (r < 2 * CHANNELS) begin
          add(c, revisit_record(160, 0, rng));
        end else begin
          add(c, backlog_record(160, 0, rng));
        end
      end
    end
    wait_drained();
    $display("bench: backlog records done at cycle %0d", cycle);

    // fill and drain the queue
    for (int round = 0; round < 3; round++) begin
      ready_stall = 1;
      for (int n = 0; n < 3 + round; n++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          add(c, burst_record(rng.range(12, 24), 0, rng.range(0, 2), rng.range(6, 12), rng));
          add(c, random_record(rng.range(4, 40), 0, rng.range(1, 6), rng));
          add(c, walk_record(rng.range(4, 30), 0, rng.range(4, 30), rng));
        end
      end

      // wait until no channel has taken a beat for a while
      do begin
        wait_cycles(50);
        last_beat = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (last_take[c] > last_beat) begin
            last_beat = last_take[c];
          end
        end
      end while (cycle - last_beat < QUEUE_QUIET);
      $display("bench: round %0d, channels held at records %0d %0d %0d %0d", round, plan_next[0],
               plan_next[1], plan_next[2], plan_next[3]);
      ready_stall = 0;
      ready_pct = 20 + 15 * round;
      wait_drained();
    end
    check_quiet_registers();
  endtask

  // keep every channel busy with records of a moderate edge rate
  function automatic void steady_records(int sets, int level);
    for (int n = 0; n < sets; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        add(c, random_record(rng.range(20, 40), level, 6, rng));
      end
    end
  endfunction

  task automatic test_core_reset();
    int discards [CHANNELS];
    int target;
    logic [31:0] data;
    logic [31:0] held;
    level_t setting;
    valid_pct = 90;
    ready_pct = 80;
    setting = make_level(3, 2, 1);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));
    for (int c = 0; c < CHANNELS; c++) begin
      write_deskew(c, 28'(4096 * c + 1000));
    end
    delays_from(0);
    steady_records(30, 3);
    start(4'hF, no_discards);
    wait_sets(3);

    // a write still pending when the core reset comes
    $display("bench: core reset with a DESKEW2 write pending at cycle %0d", cycle);
    reg_raise(1, REG_DESKEW0 + 2, 32'h0123_4567);
    #1;
    core_reset_begin();
    wait_cycles(40);
    core_reset_end();
    reg_wait_ack(data);
    reg_drop();
    deskew_reg[2] = 28'h123_4567;
    expect_reg(REG_DESKEW0 + 2, '1, 32'h0123_4567, "DESKEW2 written across the reset");
    expect_reg(REG_STATUS, STATUS_MASK, status_value(), "STATUS after the reset");
    expect_reg(REG_CONTROL, '1, '0, "CONTROL after the reset");
    expect_reg(channel_address(1, CH_LEVEL), '1, '0, "LEVEL after the reset");
    expect_reg(channel_address(1, CH_EDGE_COUNT), '1, '0, "EDGE_COUNT after the reset");
    expect_reg(channel_address(3, CH_COEF_DATA0 + 8'd5), '1, '0, "COEF_DATA5 after the reset");

    // an acknowledged read held through a second reset
    reg_raise(0, REG_ID, '0);
    reg_wait_ack(held);
    if (held !== ID_VALUE) begin
      fail($sformatf("ID reads %h", held));
    end
    $display("bench: core reset with a read acknowledged at cycle %0d", cycle);
    core_reset_begin();
    wait_cycles(30);
    core_reset_end();
    for (int i = 0; i < 30; i++) begin
      @(negedge reg_clk);
      if (!reg_ack || reg_rdata !== held) begin
        fail($sformatf("acknowledged read lost through the reset: ack %b data %h", reg_ack,
                       reg_rdata));
        break;
      end
    end
    reg_drop();

    // a request in the first cycle after a third reset
    core_reset_begin();
    wait_cycles(25);
    core_reset_end();
    @(negedge reg_clk);
    reg_we <= 0;
    reg_addr <= REG_STATUS;
    reg_req <= 1;
    reg_wait_ack(data);
    reg_drop();
    if ((data & STATUS_MASK) !== status_value()) begin
      fail($sformatf("STATUS right after the reset reads %h", data));
    end

    // restart every channel at the same record
    target = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (plan_next[c] > target) begin
        target = plan_next[c];
      end
    end
    target += 1;
    for (int c = 0; c < CHANNELS; c++) begin
      discards[c] = target - plan_next[c];
      $display("bench: channel %0d at record %0d beat %0d, discarding %0d", c, plan_next[c],
               beat_next[c], discards[c]);
    end
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != 2) begin
        write_deskew(c, 28'(4096 * c + 50));
      end
    end
    delays_from(0);
    start(4'hF, discards);
    wait_drained();
    check_quiet_registers();
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  // Both resets at once, as at power-up. The coefficient memories then hold nothing known.
  task automatic power_up();
    $display("bench: power-up with both resets at cycle %0d", cycle);
    source_paused = '1;
    reg_reset_window = 1;
    reg_rst_n = 0;
    core_reset_begin();
    wait_cycles(20);
    clear_plans();
    core_reset_end();
    source_paused = '0;
    default_flow();
    #(3.0 * REG_PERIOD_NS);
    reg_rst_n = 1;
    reg_reset_window = 0;
    wait_started();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int p = 0; p < PHASES; p++) begin
          lane_coef[c][lane].word[p] = 'x;
        end
      end
    end
  endtask

  task automatic expect_status(string name);
    expect_reg(REG_STATUS, STATUS_MASK, status_value(), name);
  endtask

  task automatic clear_reset_seen(string name);
    reg_write(REG_STATUS, 32'h0000_0040);
    expect_status(name);
  endtask

  // read STATUS at the end of a sequence, as software does, and tell whether to repeat it
  task automatic reset_reported(string steps, output bit again);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    again = data[6];
    if (!again) begin
      fail($sformatf("STATUS reads %h after %s met a core reset, so software repeats nothing",
                     data, steps));
    end else begin
      $display("bench: STATUS reads %h after %s, repeating it", data, steps);
    end
  endtask

  // a new word for a phase: each tap of the loaded word moved by 8 to 24 codes either way
  function automatic logic [COEF_WORD_BITS-1:0] moved_word(int phase, dipper_random words);
    logic [COEF_WORD_BITS-1:0] word;
    int tap;
    word = loaded_word[phase];
    for (int m = 0; m < 2 * TAPS; m++) begin
      tap = int'($signed(word[COEF_BITS*m +: COEF_BITS]));
      tap += words.chance(50) ? words.range(8, 24) : -words.range(8, 24);
      tap = (tap > 511) ? 511 : (tap < -512) ? -512 : tap;
      word[COEF_BITS*m +: COEF_BITS] = tap[COEF_BITS-1:0];
    end
    return word;
  endfunction

  // Samples 0 to 12 at -10 and 13 to 31 at 54. The rising crossing of level 0 at k = 12 starts
  // its passes at phase 64 x 10 / 64 = REWRITE_PHASE.
  function automatic dipper_record phase_record();
    dipper_record record = new();
    record.beats = 4;
    for (int j = 0; j < 4 * BEAT_SAMPLES; j++) begin
      record.samples.push_back((j <= 12) ? -8'sd10 : 8'sd54);
    end
    return record;
  endfunction

  // the edge of phase_record with the given word at REWRITE_PHASE and the loaded set elsewhere
  function automatic logic [63:0] phase_edge(logic [COEF_WORD_BITS-1:0] word);
    dipper_coef_set coef = new();
    dipper_record record;
    logic [63:0] edges [$];
    for (int p = 0; p < PHASES; p++) begin
      coef.word[p] = loaded_word[p];
    end
    coef.word[REWRITE_PHASE] = word;
    record = phase_record();
    channel_record(record.samples, make_level(0, 0, 1), coef, edges);
    if (edges.size() != 1) begin
      fail($sformatf("bench: the phase record gives %0d edges", edges.size()));
      return '0;
    end
    return edges[0];
  endfunction

  // send phase_record on every channel, and check each edge's fraction and slope against the
  // word that software meant, which must differ from the one that a lost write leaves
  task automatic check_phase_edges(logic [COEF_WORD_BITS-1:0] word,
                                   logic [COEF_WORD_BITS-1:0] lost_word, string name);
    logic [63:0] want;
    logic [63:0] lost;
    logic [63:0] got;
    want = phase_edge(word);
    lost = phase_edge(lost_word);
    $display("bench: %s: expecting fraction %0d slope %0d, the other word gives %0d and %0d", name,
             want[REC_FRAC_LSB +: FRAC_BITS], $signed(want[REC_SLOPE_LSB +: SLOPE_BITS]),
             lost[REC_FRAC_LSB +: FRAC_BITS], $signed(lost[REC_SLOPE_LSB +: SLOPE_BITS]));
    if (want[REC_FRAC_LSB +: FRAC_BITS] === lost[REC_FRAC_LSB +: FRAC_BITS] &&
        want[REC_SLOPE_LSB +: SLOPE_BITS] === lost[REC_SLOPE_LSB +: SLOPE_BITS]) begin
      fail($sformatf("bench: %s: both words give the same edge", name));
    end

    // send and collect
    watched_record.delete();
    watched_cycle.delete();
    record_watch = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      add(c, phase_record());
    end
    wait_drained();
    record_watch = 0;

    // compare
    if (watched_record.size() != CHANNELS) begin
      fail($sformatf("%s: %0d edges for %0d channels", name, watched_record.size(), CHANNELS));
    end
    foreach (watched_record[i]) begin
      got = watched_record[i];
      if (got[REC_FRAC_LSB +: FRAC_BITS] !== want[REC_FRAC_LSB +: FRAC_BITS] ||
          got[REC_SLOPE_LSB +: SLOPE_BITS] !== want[REC_SLOPE_LSB +: SLOPE_BITS]) begin
        fail($sformatf("%s: channel %0d edge has fraction %0d slope %0d, expected %0d and %0d",
                       name, got[59:58], got[REC_FRAC_LSB +: FRAC_BITS],
                       $signed(got[REC_SLOPE_LSB +: SLOPE_BITS]), want[REC_FRAC_LSB +: FRAC_BITS],
                       $signed(want[REC_SLOPE_LSB +: SLOPE_BITS])));
      end
    end
  endtask

  function automatic logic [DESKEW_BITS-1:0] case_delay(int channel);
    return DESKEW_BITS'((5 * channel + 2) * 4096 + 300 * channel);
  endfunction

  task automatic write_delays();
    for (int c = 0; c < CHANNELS; c++) begin
      write_deskew(c, case_delay(c));
    end
  endtask

  function automatic void level_records(level_t setting, dipper_random words);
    for (int n = 0; n < 2; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        add(c, random_record(8, int'($signed(setting.level)), 4, words));
      end
    end
  endfunction

  // check LEVEL, DESKEW and the edge count of every channel against what software wrote
  task automatic check_intended(level_t setting, string name);
    logic [63:0] edges [$];
    int count;
    for (int c = 0; c < CHANNELS; c++) begin
      count = 0;
      for (int n = 0; n < plan[c].size(); n++) begin
        channel_record(plan[c][n].samples, setting, lane_coef[c][0], edges);
        count += edges.size();
      end
      expect_reg(channel_address(c, CH_LEVEL), '1, level_to_reg(setting), {name, ", LEVEL"});
      expect_reg(REG_DESKEW0 + 16'(c), '1, {4'd0, case_delay(c)}, {name, ", DESKEW"});
      expect_reg(channel_address(c, CH_EDGE_COUNT), '1, 32'(count), {name, ", EDGE_COUNT"});
    end
  endtask

  // Every core reset sets STATUS bit 6 until a write of 1 clears it. Software clears it before a
  // configuration sequence and repeats the sequence when it reads 1 afterwards: here a word
  // staged across a reset, a COEF_WRITE in the core when the reset comes, and LEVEL and DESKEW
  // ahead of a CONTROL written after a reset or held through one. Bits 5 and 6 must also survive
  // a read with 1s on the write data and a core reset right after the write that clears bit 6.
  task automatic test_reset_seen();
    dipper_random words;
    logic [COEF_WORD_BITS-1:0] word;
    logic [31:0] coef_write;
    logic [31:0] data;
    level_t setting;
    int reads;
    bit again;
    words = new(longint'(seed) + 3000);
    coef_write = {21'd0, 3'b111, 2'd0, 6'(REWRITE_PHASE)};

    // power up, wait for the reports
    power_up();
    reads = 0;
    do begin
      reg_read(REG_STATUS, data);
      reads++;
      if (reads > 20) begin
        fatal($sformatf("STATUS still reads %h after power-up", data));
      end
    end while (data[4:1] !== 4'hF);
    if (data !== status_value()) begin
      fail($sformatf("STATUS reads %h after power-up, expected %h", data, status_value()));
    end
    clear_reset_seen("STATUS with bit 6 cleared after power-up");

    // Make the clearing write the last access before a core reset. The core keeps the last
    // access's address and data through the reset, and bit 6 must not take them for a new write.
    $display("bench: core reset right after the write that clears bit 6 at cycle %0d", cycle);
    reg_write(REG_STATUS, 32'h0000_0040);
    core_reset(SHORT_RESET_CYCLES);
    expect_status("STATUS after a core reset behind the write that clears bit 6");
    clear_reset_seen("STATUS with bit 6 cleared before the coefficients are loaded");
    load_coefficients();

    // stage parts 0 to 5
    word = moved_word(REWRITE_PHASE, words);
    $display("bench: staging parts 0 to 5 of a new word for phase %0d", REWRITE_PHASE);
    for (int i = 0; i < 6; i++) begin
      reg_write(broadcast_address(CH_COEF_DATA0 + 8'(i)), word[32*i +: 32]);
    end

    // reset between two accesses
    $display("bench: core reset of %0d cycles between two accesses at cycle %0d",
             SHORT_RESET_CYCLES, cycle);
    core_reset(SHORT_RESET_CYCLES);
    expect_status("STATUS after a core reset between accesses");

    // finish the word, write it
    for (int i = 6; i < 8; i++) begin
      reg_write(broadcast_address(CH_COEF_DATA0 + 8'(i)), word[32*i +: 32]);
    end
    reg_write(broadcast_address(CH_COEF_WRITE), coef_write);

    // recover
    reset_reported("the staged word", again);
    if (again) begin
      clear_reset_seen("STATUS with bit 6 cleared before the word is staged again");
      stage_word(word);
      reg_write(broadcast_address(CH_COEF_WRITE), coef_write);
      expect_status("STATUS after the word is written again");
    end

    // start, check phase 10
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(make_level(0, 0, 1)));
    delays_from(0);
    start(4'hF, no_discards);
    check_phase_edges(word, {word[255:192], 192'd0}, "word staged across a core reset");

    // reset under a COEF_WRITE
    restart_block("reset_seen, COEF_WRITE across a core reset");
    clear_reset_seen("STATUS with bit 6 cleared before the COEF_WRITE");
    word = moved_word(REWRITE_PHASE, words);
    stage_word(word);
    $display("bench: core reset under a COEF_WRITE of phase %0d at cycle %0d", REWRITE_PHASE,
             cycle);

    // Two reg_clk cycles after the request the core has taken it and is sending it over the
    // links, about 15 core cycles before the partitions answer.
    reg_raise(1, broadcast_address(CH_COEF_WRITE), coef_write);
    repeat (2) @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail("bench: the COEF_WRITE was acknowledged before the core reset");
    end
    core_reset(SHORT_RESET_CYCLES);
    reg_wait_ack(data);
    reg_drop();
    reg_effect(1, broadcast_address(CH_COEF_WRITE), coef_write);
    expect_status("STATUS after a COEF_WRITE across a core reset");

    // check the cleared staging
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(make_level(0, 0, 1)));
    delays_from(0);
    start(4'hF, no_discards);
    check_phase_edges('0, word, "COEF_WRITE carried out after the reset");

    // Recover after a core reset that stops the block, since a word is loaded before CONTROL
    // or while no channel has its level enabled.
    restart_block("reset_seen, loading the word again");
    reset_reported("the COEF_WRITE", again);
    if (again) begin
      clear_reset_seen("STATUS with bit 6 cleared before the COEF_WRITE is repeated");
      stage_word(word);
      reg_write(broadcast_address(CH_COEF_WRITE), coef_write);
      expect_status("STATUS after the COEF_WRITE is repeated");
    end
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(make_level(0, 0, 1)));
    delays_from(0);
    start(4'hF, no_discards);
    check_phase_edges(word, '0, "COEF_WRITE repeated");

    // reset before CONTROL
    restart_block("reset_seen, LEVEL and DESKEW before a core reset");
    clear_reset_seen("STATUS with bit 6 cleared before LEVEL and DESKEW");
    setting = make_level(12, 2, 1);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));
    write_delays();
    $display("bench: core reset between DESKEW3 and CONTROL at cycle %0d", cycle);
    core_reset(SHORT_RESET_CYCLES);
    start(4'hF, no_discards);
    delays_from(0);
    expect_status("STATUS after CONTROL behind a core reset");

    // refuse a second CONTROL
    reg_write(REG_CONTROL, 32'h0000_000F);
    expect_status("STATUS after a refused start");

    // Read STATUS with 1s on the write data, which a read ignores, so bits 5 and 6 stay set.
    if (!(refused && reset_seen)) begin
      fail("bench: STATUS bits 5 and 6 are not both set before the read with 1s");
    end
    $display("bench: reading STATUS with 1s on the write data at cycle %0d", cycle);
    reg_access(0, REG_STATUS, '1, data);
    if ((data & STATUS_MASK) !== status_value()) begin
      fail($sformatf("STATUS read with 1s on the write data reads %h, expected %h", data,
                     status_value()));
    end
    expect_status("STATUS after a read with 1s on the write data");

    // clear bit 5 alone
    reg_write(REG_STATUS, 32'h0000_0020);
    expect_status("STATUS after writing bit 5 alone");

    // Recover. CONTROL opened set 0 with the delays that the reset had cleared, and a second
    // CONTROL is refused, so the delays written again apply from set 1 on.
    reset_reported("LEVEL, DESKEW and CONTROL", again);
    if (again) begin
      clear_reset_seen("STATUS with bit 6 cleared before LEVEL and DESKEW are repeated");
      write_delays();
      reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));
      delays_from(1);
      expect_status("STATUS after LEVEL and DESKEW are repeated");
    end
    level_records(setting, words);
    wait_drained();
    check_intended(setting, "LEVEL and DESKEW repeated");
    check_quiet_registers();

    // reset under a CONTROL write
    restart_block("reset_seen, CONTROL across a core reset");
    clear_reset_seen("STATUS with bit 6 cleared before the CONTROL write");

    // restore phase 10 for later tests
    broadcast_word(REWRITE_PHASE, loaded_word[REWRITE_PHASE], 3'b111);

    // LEVEL and DESKEW, then CONTROL
    setting = make_level(-14, 3, 1);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));
    write_delays();
    $display("bench: core reset with a CONTROL write pending at cycle %0d", cycle);
    reg_raise(1, REG_CONTROL, 32'h0000_000F);
    #1;
    core_reset(SHORT_RESET_CYCLES);

    // The reset closed the model's gates, so arm them again before the core carries out the
    // held write.
    arm_control(32'h0000_000F);
    reg_wait_ack(data);
    reg_drop();
    reg_effect(1, REG_CONTROL, 32'h0000_000F);
    delays_from(0);
    expect_status("STATUS after a CONTROL write across a core reset");
    expect_reg(REG_CONTROL, '1, control_reg, "CONTROL carried out after the reset");

    // recover, delays from set 1
    reset_reported("LEVEL, DESKEW and a CONTROL held through the reset", again);
    if (again) begin
      clear_reset_seen("STATUS with bit 6 cleared after the held CONTROL");
      write_delays();
      reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));
      delays_from(1);
      expect_status("STATUS after LEVEL and DESKEW follow the held CONTROL");
    end
    level_records(setting, words);
    wait_drained();
    check_intended(setting, "LEVEL and DESKEW after the held CONTROL");

    // register-port reset alone
    reg_reset_cycle(REG_STATUS, data);
    if ((data & STATUS_MASK) !== status_value()) begin
      fail($sformatf("STATUS after a register-port reset alone reads %h, expected %h", data,
                     status_value()));
    end
    check_quiet_registers();
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    valid_pct = 90;
    ready_pct = 85;
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(make_level(-2, 0, 1)));
    steady_records(24, -2);
    start(4'hF, no_discards);

    // a write accepted by the core, then the register-port reset, then a read at once
    reg_raise(1, channel_address(1, CH_COEF_DATA0 + 8'd2), 32'hCAFE_0001);
    repeat (2) @(negedge reg_clk);
    #1.7;
    reg_reset_cycle(channel_address(1, CH_COEF_DATA0 + 8'd2), data);
    staged[1][2] = 32'hCAFE_0001;
    if (data !== 32'hCAFE_0001) begin
      fail($sformatf("read after the register-port reset gives %h", data));
    end
    reg_write(channel_address(1, CH_COEF_DATA0 + 8'd2), loaded_word[63][95:64]);

    // a read, then another read of a different register at once after the reset
    reg_raise(0, REG_ID, '0);
    repeat (2) @(negedge reg_clk);
    #3.1;
    reg_reset_cycle(REG_INFO, data);
    if (data !== INFO_VALUE) begin
      fail($sformatf("INFO after the register-port reset reads %h, expected %h", data,
                     INFO_VALUE));
    end

    // A slow coefficient write in the core when the reset comes. Phase 63's word is staged
    // again first, so the write changes nothing whether the core took it or not.
    stage_word(loaded_word[63]);
    reg_raise(1, broadcast_address(CH_COEF_WRITE), {21'd0, 3'b111, 2'd0, 6'd63});
    repeat (2) @(negedge reg_clk);
    #0.9;
    reg_reset_cycle(channel_address(2, CH_LEVEL), data);
    if (data !== level_reg[2]) begin
      fail($sformatf("LEVEL after the register-port reset reads %h", data));
    end

    // a second reset at every point of the first one's flush handshake
    for (int gap = 0; gap < 8; gap++) begin
      reg_reset_pair(gap, (gap % 2 == 0) ? REG_ID : channel_address(gap / 2, CH_LEVEL), data);
      if (data !== ((gap % 2 == 0) ? ID_VALUE : level_reg[gap / 2])) begin
        fail($sformatf("read after two register-port resets %0d cycles apart gives %h", gap,
                       data));
      end
    end
    wait_drained();

    // The shortest reset, right after the core has taken the slowest access, a broadcast
    // coefficient write while bursts keep every lane busy, then a read in the next cycle.
    stage_word(loaded_word[63]);
    for (int c = 0; c < CHANNELS; c++) begin
      add(c, burst_record(24, -2, 1, 16, rng));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      while (plan_next[c] < plan[c].size() - 1 || beat_next[c] < 8) begin
        @(posedge clk);
      end
    end
    reg_raise(1, broadcast_address(CH_COEF_WRITE), {21'd0, 3'b111, 2'd0, 6'd63});
    short_reset_read(channel_address(2, CH_LEVEL), data);
    if (data !== level_reg[2]) begin
      fail($sformatf("LEVEL after a short reset behind a coefficient write reads %h", data));
    end
    wait_drained();
    check_quiet_registers();
  endtask

  // A reset pulse that falls half a cycle after the port forwards the request and spans only
  // the next rising edge, then a read raised at once.
  task automatic short_reset_read(logic [15:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    @(negedge reg_clk);
    $display("bench: shortest register-port reset at cycle %0d", cycle);
    reg_reset_window = 1;
    reg_rst_n = 0;
    reg_req <= 0;
    @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1;
    @(negedge reg_clk);
    reg_we <= 0;
    reg_addr <= address;
    reg_req <= 1;
    reg_reset_window = 0;
    reg_wait_ack(data);
    reg_drop();
  endtask

  // two short register-port resets, the second a number of reg_clk cycles after the first one
  // ends, then a read raised in the first reg_clk cycle after it
  task automatic reg_reset_pair(int gap, logic [15:0] address, output logic [31:0] data);
    $display("bench: register-port resets %0d cycles apart at cycle %0d", gap, cycle);
    reg_reset_window = 1;
    reg_req <= 0;
    for (int pulse = 0; pulse < 2; pulse++) begin
      @(negedge reg_clk);
      reg_rst_n = 0;
      @(posedge reg_clk);
      #2.2;
      reg_rst_n = 1;
      if (pulse == 0) begin
        repeat (gap) @(posedge reg_clk);
      end
    end
    @(negedge reg_clk);
    reg_we <= 0;
    reg_addr <= address;
    reg_req <= 1;
    reg_reset_window = 0;
    reg_wait_ack(data);
    reg_drop();
  endtask

  // register-port reset, then a read raised in the first reg_clk cycle after it
  task automatic reg_reset_cycle(logic [15:0] address, output logic [31:0] data);
    $display("bench: register-port reset at cycle %0d", cycle);
    reg_reset_window = 1;
    reg_rst_n = 0;
    reg_req <= 0;
    repeat (4) @(posedge reg_clk);
    #2.2;
    reg_rst_n = 1;
    @(negedge reg_clk);
    reg_we <= 0;
    reg_addr <= address;
    reg_req <= 1;
    reg_reset_window = 0;
    reg_wait_ack(data);
    reg_drop();
  endtask

  // Channels 0 and 3 have one register slice each, so with the same record, the same gaps on
  // rec_tvalid and the same bursts stalling their partitions, rec0_tready and rec3_tready must
  // agree in every cycle. Channels 1 and 2 wait near the ends of records with no crossing, and
  // the phase runs first after the core reset, so both partitions start from the same state.
  task automatic lockstep_phase(int level);
    dipper_crossing crossings [$];
    dipper_record record;
    longint held_cycles;
    bit differed;
    for (int c = 1; c <= 2; c++) begin
      hold_record[c] = 0;
      hold_beat[c] = 4 * LOCKSTEP_BEATS - 1;
      add(c, flat_record(4 * LOCKSTEP_BEATS, level + 40));
    end
    for (int beat = 4; beat + 8 < LOCKSTEP_BEATS; beat += 20) begin
      for (int j = 8 * beat; j < 8 * (beat + 6); j++) begin
        crossings.push_back(crossing_at(64 * j + rng.range(16, 48), rng.range(20, 90)));
      end
    end
    record = make_record(LOCKSTEP_BEATS, level, 1, crossings, 50, 0, rng);
    add(0, record);
    add(3, record);
    valid_pct = 70;
    valid_shared = 1;
    start(4'hF, no_discards);

    held_cycles = 0;
    differed = 0;
    while (plan_next[0] == 0 || plan_next[3] == 0) begin
      @(posedge clk);
      if (rec_tvalid[0] && !rec_tready[0]) begin
        held_cycles++;
      end
      if (!differed && (rec_tready[0] !== rec_tready[3] || rec_tvalid[0] !== rec_tvalid[3])) begin
        differed = 1;
        fail($sformatf("rec3_tready %b differs from rec0_tready %b with the same stream",
                       rec_tready[3], rec_tready[0]));
      end
    end
    $display("bench: channels 0 and 3 %s, their partitions held a beat %0d times",
             differed ? "out of step" : "in step", held_cycles);
    if (held_cycles == 0) begin
      fail("bench: the partitions never held their record streams");
    end
    valid_shared = 0;
    valid_pct = 100;
    release_hold(1);
    release_hold(2);
    wait_drained();
  endtask

  task automatic test_boundaries();
    level_t setting;
    dipper_crossing crossings [$];
    int position;
    setting = make_level(8, 0, 1);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));

    // the largest delay on channel 2
    write_deskew(2, 28'hFFF_FFFF);
    write_deskew(1, 28'd1);
    delays_from(0);
    lockstep_phase(8);

    // edges in the first and last samples, records of different lengths
    for (int n = 0; n < 6; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        crossings.delete();
        crossings.push_back(crossing_at(rng.range(1, 64), 40));
        position = 64 * rng.range(3, 6) + rng.range(1, 64);
        crossings.push_back(crossing_at(position, 30));
        position = 64 * (8 * (n + c + 1) - 1) - rng.range(0, 40);
        crossings.push_back(crossing_at(position, 40));
        add(c, make_record(n + c + 1, 8, 1, crossings, 45, 0, rng));
      end
    end

    // an empty set, then sets that end at very different times
    for (int c = 0; c < CHANNELS; c++) begin
      add(c, flat_record(c + 1, -30));
    end
    for (int n = 0; n < 6; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        add(c, random_record((c == n % 4) ? 40 : 1 + n, 8, 2, rng));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      add(c, flat_record(1, 50));
    end
    wait_drained();

    // the same with gaps on both streams
    valid_pct = 50;
    ready_pct = 50;
    for (int n = 0; n < 12; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        add(c, random_record(rng.range(1, 4), 8, 1, rng));
      end
    end
    wait_drained();

    // bursts of eight crossings a beat on every channel, then under back-pressure
    valid_pct = 100;
    ready_pct = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      add(c, burst_record(24, 8, 1 + c, 16, rng));
      add(c, burst_record(4, 8, 0, 4, rng));
    end
    wait_drained();
    ready_pct = 40;
    for (int c = 0; c < CHANNELS; c++) begin
      add(c, burst_record(12, 8, 0, 12, rng));
      add(c, burst_record(8, 8, 2, 2, rng));
    end
    wait_drained();
    check_quiet_registers();
  endtask

  task automatic test_writes();
    level_t setting;
    int set;
    int waited;
    valid_pct = 95;
    ready_pct = 90;
    setting = make_level(0, 0, 1);
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(setting));
    write_deskew(3, 28'd5000);
    delays_from(0);

    // top registers and unmapped addresses
    expect_reg(REG_DESKEW0 + 3, 32'h0FFF_FFFF, 32'd5000, "DESKEW3");
    reg_write(16'h0007, 32'hFFFF_FFFF);
    expect_reg(16'h0007, '1, '0, "unmapped 0007");
    expect_reg(16'h2000, '1, '0, "unmapped 2000");
    expect_reg(channel_address(0, 8'h05), '1, '0, "unmapped channel offset 05");
    expect_reg(broadcast_address(CH_LEVEL), '1, '0, "broadcast read");
    reg_write(channel_address(2, CH_COEF_DATA0 + 8'd7), 32'h1234_5678);
    expect_reg(channel_address(2, CH_COEF_DATA0 + 8'd7), '1, 32'h1234_5678, "COEF_DATA7");
    expect_reg(channel_address(1, CH_COEF_DATA0 + 8'd7), '1, staged[1][7], "COEF_DATA7");

    steady_records(12, 0);
    start(4'hF, no_discards);
    expect_reg(REG_STATUS, STATUS_MASK, status_value(), "STATUS running");

    // CONTROL while running is refused
    reg_write(REG_CONTROL, 32'h0000_0001);
    expect_reg(REG_STATUS, STATUS_MASK, status_value(), "STATUS after a refused start");
    expect_reg(REG_CONTROL, '1, control_reg, "CONTROL after a refused start");
    reg_write(REG_STATUS, 32'h0000_0020);
    expect_reg(REG_STATUS, STATUS_MASK, status_value(), "STATUS after clearing");

    // rewrite the loaded coefficients under traffic
    for (int p = 0; p < PHASES; p += 9) begin
      broadcast_word(p, loaded_word[p], 3'b111);
    end

    // a level write in mid-record applies from channel 1's next record
    steady_records(4, 0);
    hold_before(1, plan[1].size() - 3, 5);
    setting = make_level(-10, 3, 1);
    reg_write(channel_address(1, CH_LEVEL), level_to_reg(setting));
    expect_reg(channel_address(1, CH_STATUS), 32'h3, 32'h3, "CHAN_STATUS in mid-record");
    release_hold(1);

    // a DESKEW write while set n is open applies from set n + 1
    set = plan[0].size() - base[0];
    add(0, random_record(30, 0, 3, rng));
    for (int c = 1; c < CHANNELS; c++) begin
      add(c, random_record(8, (c == 1) ? -10 : 0, 1, rng));
    end
    hold_before(0, base[0] + set, 10);
    waited = 0;
    while (!(sets_out == set && records_in_set > 0)) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fatal($sformatf("no record of set %0d came out", set));
      end
    end
    write_deskew(1, 28'd77777);
    write_deskew(3, 28'd0);
    delays_from(set + 1);
    $display("bench: delays changed while set %0d was open", set);
    release_hold(0);
    steady_records(4, 0);
    wait_drained();

    // new words for some phases while every channel is idle
    coef_changing = 1;
    for (int p = 20; p < 44; p++) begin
      broadcast_word(p, loaded_word[32], 3'b111);
    end
    coef_changing = 0;
    steady_records(6, 0);
    wait_drained();
    check_quiet_registers();
  endtask

  task automatic test_stall();
    dipper_crossing crossings [$];
    int crossing_beats [$];
    int dense_end;
    int position;
    int amplitude;
    longint stall_start;
    int stalled_beats;
    int record_beats;
    int stall_cycles;
    int discards [CHANNELS];
    reg_write(broadcast_address(CH_LEVEL), level_to_reg(make_level(0, 0, 1)));

    // Channel 0 is held in mid-record, so that the merge holds back channel 1 at once. After
    // the stall begins, channel 1 has a crossing every two beats until the formatter is full,
    // then one every 250 beats, so that its candidate queue holds few when the ring guard has to
    // act. Its record outlasts the top's buffers, with 24 records of room, and the ring, so that
    // it can end in the stall only if no guard acts.
    dense_end = STALL_START + 10 + 2 * FORMAT_ENTRIES;
    record_beats = dense_end + 250 * 24 + RING_WORDS + 1000;
    stall_cycles = record_beats + 500;
    add(0, workload_record(600, 0, 3));
    crossing_beats.push_back(7);
    for (int b = STALL_START + 10; b < dense_end; b += 2) begin
      crossing_beats.push_back(b);
    end
    for (int b = dense_end + 250; b < record_beats; b += 250) begin
      crossing_beats.push_back(b);
    end
    foreach (crossing_beats[i]) begin
      position = 64 * 8 * crossing_beats[i] + rng.range(1, 64);
      amplitude = rng.range(20, 50);
      crossings.push_back(crossing_at(position, amplitude));
    end
    add(1, make_record(record_beats, 0, 1, crossings, 50, 2, rng));
    add(0, random_record(20, 0, 3, rng));
    add(1, random_record(20, 0, 3, rng));
    discards = '{0, 0, 0, 0};
    hold_record[0] = 0;
    hold_beat[0] = 100;
    start(4'b0011, discards);
    hold_before(0, 0, 100);

    // stall the edge stream for longer than channel 1 can run without its guard
    while (beats_taken[1] < STALL_START) begin
      @(posedge clk);
    end
    ready_stall = 1;
    stall_start = beats_taken[1];
    $display("bench: edge stream stalled at channel 1 beat %0d", stall_start);
    repeat (stall_cycles) @(posedge clk);
    stalled_beats = int'(beats_taken[1] - stall_start);
    $display("bench: channel 1 took %0d of %0d beats during the stall of %0d cycles",
             stalled_beats, record_beats, stall_cycles);
    $display("FIGURE stall_beats %0d", stalled_beats);
    if (plan_next[1] > 0) begin
      fail("channel 1 never stalled behind the edge stream");
    end
    release_hold(0);
    ready_stall = 0;
    wait_drained();
    check_quiet_registers();
  endtask

  // Main

  string names [$];

  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      rec_tdata[c] = '0;
      plan_next[c] = 0;
      beat_next[c] = 0;
      hold_record[c] = -1;
      hold_beat[c] = 0;
    end
    rec_tvalid = '0;
    rec_tlast = '0;
    edge_tready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    valid_pct = 100;
    valid_shared = 0;
    ready_pct = 100;
    ready_stall = 0;
    source_paused = '0;
    core_reset_active = 0;
    reset_fall_cycle = 0;
    reg_reset_window = 0;
    release_watch = 0;
    record_watch = 0;
    reg_reset_edges = 0;
    reg_free_time = -1.0;
    prev_ack = 0;
    prev_req = 0;
    prev_valid = 0;
    prev_ready = 0;
    ready_low_cycle = 0;
    drain_worst = 0;
    drain_applies = 0;
    drain_checked = 0;
    records_checked = 0;
    set_ends_checked = 0;
    level_busy = '0;
    coef_changing = 0;
    clear_sets();
    clear_registers();
    core_reset_active = 1;

    #0.1;
    rng = new(longint'(seed));
    flow_rng = new(longint'(seed) + 1000);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_coef[c][lane] = new();
        for (int p = 0; p < PHASES; p++) begin
          lane_coef[c][lane].word[p] = 'x;
        end
      end
    end

    bring_up();
    split_tests(names);
    foreach (names[i]) begin
      if (i > 0) begin
        restart_block(names[i]);
      end
      $display("bench: test %s at cycle %0d", names[i], cycle);
      case (names[i])
        "workload": test_workload();
        "order": test_order();
        "sparse": test_sparse();
        "random": test_random(4'hF);
        "partial": test_random(4'b1011);
        "queue": test_queue();
        // the run list's core_reset entry takes the STATUS bit 6 cases too
        "core_reset": begin
          test_core_reset();
          test_reset_seen();
        end
        "reset_seen": test_reset_seen();
        "reg_reset": test_reg_reset();
        "boundaries": test_boundaries();
        "writes": test_writes();
        "stall": test_stall();
        default: fail($sformatf("bench: unknown test %s", names[i]));
      endcase
      finish_checks(names[i]);
    end

    $display("bench: %0d records and %0d set ends checked", records_checked, set_ends_checked);
    if (set_ends_checked == 0) begin
      fail("bench: no record set was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
