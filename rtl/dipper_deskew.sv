// Merge input with deskew

module dipper_deskew import dipper_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [62:0]            in_data,
  output logic                   in_ready,
  input  logic                   in_use,
  input  logic                   open_set,
  input  logic [DESKEW_BITS-1:0] delay_value,
  input  logic                   record_space,
  output logic                   entry_valid,
  output logic [60:0]            entry_data,
  output logic [TIME_BITS-1:0]   bound,
  output logic                   ended
);

  logic [62:0]            head;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   push;
  logic                   pop;
  logic                   present;
  logic                   is_record;
  logic                   is_mark;
  logic                   is_end;
  logic                   taking;
  logic                   take;
  logic                   entry_free;
  logic [DESKEW_BITS-1:0] delay;
  logic [TIME_BITS-1:0]   head_time;
  logic [TIME_BITS-1:0]   delayed_time;

  // stage records, marks and record ends in arrival order
  assign push = in_valid && in_ready;

  dipper_fifo #(
    .WIDTH (63),
    .DEPTH (2)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (in_data),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next < 2'd2;
    end
  end

  // classify the oldest entry
  assign present = count != 2'd0;
  assign is_record = head[62:61] == TAG_EDGE;
  assign is_mark = head[62:61] == TAG_MARK;
  assign is_end = head[62:61] == TAG_END;

  // Hold entries behind a record end until the next set opens, because their delay
  // is known only then. Apply a mark or record end only once the record ahead of
  // it has reached the merge.
  assign take = entry_valid && record_space;
  assign entry_free = !entry_valid || take;
  assign taking = present && in_use && !ended && entry_free;
  assign pop = present && (!in_use || (!ended && entry_free));

  // A record holds its index in bits 31:0 and its fraction in bits 43:32, while a
  // mark holds the plain time, 4,096 index + fraction. Carry the plain time on.
  assign head_time = is_record ? {head[INDEX_BITS-1:0], head[TIME_BITS-1:INDEX_BITS]} : head[TIME_BITS-1:0];

  // add the set's delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (open_set) begin
      delay <= delay_value;
    end
  end

  assign delayed_time = head_time + TIME_BITS'(delay);

  // Hold the next record for the merge. Its load waits on the merge's release,
  // too late for a clock gate, so it is a plain enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= (entry_valid && !take) || (taking && is_record);
    end
  end

  always_ff @(posedge clk) begin
    if (taking && is_record) begin
      entry_data <= {head[60:TIME_BITS], delayed_time};
    end
  end

  // Start each set's bound at its delay, the earliest time that any of its records
  // can have, then follow its progress marks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound <= '0;
      ended <= 1'b0;
    end else if (open_set) begin
      bound <= TIME_BITS'(delay_value);
      ended <= 1'b0;
    end else begin
      if (taking && is_mark) begin
        bound <= delayed_time;
      end
      if (taking && is_end) begin
        ended <= 1'b1;
      end
    end
  end

endmodule
