// Candidate queue

module dipper_candidate_queue
  import dipper_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [7:0]           in_mask,
  input  logic [7:0]           in_rising,
  input  logic [28:0]          in_beat,
  input  logic [WORD_BITS-1:0] in_word,
  input  logic [7:0]           in_level,
  input  logic                 in_first,
  input  logic                 in_last,

  output logic                 out_valid,
  output logic [7:0]           out_mask,
  output logic [7:0]           out_rising,
  output logic [28:0]          out_beat,
  output logic [WORD_BITS-1:0] out_word,
  output logic [7:0]           out_level,
  output logic                 out_first,
  output logic                 out_last,
  input  logic                 out_pop,

  output logic                 space_ok
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 4;
  localparam int ENTRY_BITS = 8 + 8 + 29 + WORD_BITS + 8 + 2;

  // Room is kept for the beats that can still arrive once rec_tready falls:
  // four pipeline registers, the beat taken on that edge and two top registers.
  localparam int MARGIN = 7;

  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [ENTRY_BITS-1:0]   in_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;

  assign in_entry = {in_first, in_last, in_level, in_word, in_beat, in_rising, in_mask};
  assign {out_first, out_last, out_level, out_word, out_beat, out_rising, out_mask} = entry[read_pointer];
  assign out_valid = count != '0;

  // store each entry behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    dipper_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_entry;
    end

    assign entry[e] = value;
  end

  // move the pointers
  assign count_next = count + (POINTER_BITS+1)'(in_valid) - (POINTER_BITS+1)'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space_ok <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (out_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      space_ok <= count_next <= (POINTER_BITS+1)'(DEPTH - MARGIN);
    end
  end

endmodule
