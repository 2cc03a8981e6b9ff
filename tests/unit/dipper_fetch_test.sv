// Window fetch latency test

`timescale 1ns/1ps

module dipper_fetch_test;

  import dipper_pkg::*;
  import dipper_model_pkg::*;
  import dipper_stim_pkg::*;
  import dipper_coef_pkg::*;

  localparam int FETCH_BOUND = 5;
  localparam int RECORDS = 12;
  localparam int TIMEOUT_CYCLES = 100000;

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
  end

  // from the head candidate's first ready cycle to its window at a lane input, in order
  logic [LANES-1:0] previous_valid;
  bit previous_ready;
  longint ready_cycles [$];
  int measured;
  int fetches;
  int fetch_worst;
  bit measuring;

  always @(posedge clk) begin
    if (measuring) begin
      if (dut.u_fetch.head_ready && !previous_ready) begin
        ready_cycles.push_back(cycle);
      end
      if ((dut.lane_win_valid & ~previous_valid) != 0 && ready_cycles.size() != 0) begin
        measured = int'(cycle - ready_cycles.pop_front());
        fetches++;
        if (measured > fetch_worst) begin
          fetch_worst = measured;
        end
        if (measured > FETCH_BOUND) begin
          errors++;
          $display("MISMATCH at cycle %0d: window at the lane %0d cycles after ready", cycle,
                   measured);
        end
      end
    end
    previous_valid = dut.lane_win_valid;
    previous_ready = dut.u_fetch.head_ready;
  end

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
    int waited = 0;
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
      waited++;
      if (waited > 2000) begin
        $display("fetch test: no answer to a write of offset %h", offset);
        $display("FAIL");
        $finish;
      end
    end
  endtask

  // records with one crossing in every few beats, sent without a gap
  longint beats_accepted;

  always @(posedge clk) begin
    if (rec_tvalid && rec_tready) begin
      beats_accepted++;
    end
  end

  task automatic send_record(dipper_record record);
    longint target;
    for (int b = 0; b < record.beats; b++) begin
      target = beats_accepted + 1;
      rec_tvalid = 1;
      rec_tdata = record.beat(b);
      rec_tlast = (b == record.beats - 1);
      do begin
        @(negedge clk);
      end while (beats_accepted < target);
    end
    rec_tvalid = 0;
    rec_tlast = 0;
  endtask

  initial begin
    dipper_random rng;
    dipper_record record;
    dipper_crossing crossings [$];
    int position;
    int waited;
    rst_n = 0;
    rec_tvalid = 0;
    rec_tdata = '0;
    rec_tlast = 0;
    cfg_valid = 0;
    cfg_data = '0;
    cycle = 0;
    errors = 0;
    fetches = 0;
    fetch_worst = 0;
    previous_ready = 0;
    measuring = 0;
    responses = 0;
    beats_accepted = 0;
    previous_valid = '0;
    #0.1;
    rng = new(longint'(seed));

    $display("fetch test: reset and coefficient load");
    repeat (6) @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (responses == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < 8; i++) begin
        link_write(CH_COEF_DATA0 + 8'(i), COEF_WORD[p][32*i +: 32]);
      end
      link_write(CH_COEF_WRITE, {21'd0, 3'b111, 2'd0, 6'(p)});
    end
    link_write(CH_LEVEL, level_to_reg(make_level(0, 0, 1)));

    $display("fetch test: %0d records with sparse candidates", RECORDS);
    measuring = 1;
    @(negedge clk);
    for (int r = 0; r < RECORDS; r++) begin
      crossings.delete();
      for (int b = 3; b < 38; b += 10) begin
        position = 64 * (8 * b + rng.range(0, 7));
        position += rng.range(1, 64);
        crossings.push_back(crossing_at(position, 40));
      end
      record = make_record(40, 0, 1, crossings, 50, 0, rng);
      send_record(record);
      repeat (30) @(negedge clk);
    end
    repeat (200) @(negedge clk);

    if (fetches != 4 * RECORDS) begin
      errors++;
      $display("MISMATCH: %0d windows measured, %0d candidates sent", fetches, 4 * RECORDS);
    end
    $display("fetch test: %0d windows measured", fetches);
    $display("FIGURE fetch_cycles %0d", fetch_worst);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
