// Record stream port and gate

module dipper_rec_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        in_use,
  input  logic [3:0]  discard,
  input  logic [63:0] rec_tdata,
  input  logic        rec_tvalid,
  input  logic        rec_tlast,
  output logic        rec_tready,
  output logic        out_valid,
  output logic [64:0] out_data,
  input  logic        out_ready
);

  typedef enum logic [1:0] {
    CLOSED,
    DISCARD,
    OPEN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  ends_left;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        push;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        start_q;
  logic        in_use_q;
  logic [3:0]  discard_q;

  // register the port
  always_ff @(posedge clk) begin
    beat_data <= rec_tdata;
    beat_last <= rec_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rec_tvalid && rec_tready;
    end
  end

  // Register the start command here, because the configuration unit that
  // sends it stands up to 600 um away at the west end of the top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    in_use_q <= in_use;
    discard_q <= discard;
  end

  // discard the leading records
  always_comb begin
    state_next = state;
    if (start_q && in_use_q) begin
      state_next = discard_q == 4'd0 ? OPEN : DISCARD;
    end else if (state == DISCARD && beat_valid && beat_last && ends_left == 4'd1) begin
      state_next = OPEN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSED;
      ends_left <= 4'd0;
    end else begin
      state <= state_next;
      if (start_q) begin
        ends_left <= discard_q;
      end else if (state == DISCARD && beat_valid && beat_last) begin
        ends_left <= ends_left - 4'd1;
      end
    end
  end

  // forward the beats of an open gate
  assign push = beat_valid && state == OPEN;
  assign pop = out_valid && out_ready;

  dipper_fifo #(
    .WIDTH (65),
    .DEPTH (3)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({beat_last, beat_data}),
    .pop       (pop),
    .head      (out_data),
    .count     (count)
  );

  assign out_valid = count != 2'd0;

  // Lower ready two beats early, for the beat in the port register and the one
  // accepted in the cycle that the new ready covers. Three entries are the least
  // that keep a beat a cycle, and every beat held here adds to the drain time.
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_tready <= 1'b0;
    end else begin
      rec_tready <= state_next != CLOSED && 3'(count_next) + 3'(rec_tready) <= 3'd2;
    end
  end

endmodule
