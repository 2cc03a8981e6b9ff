// Layout revision
//
// Each bit of the revision comes from a tie cell of its own: a tie-high for a 1, a tie-low for
// a 0. Every bit has one cell of each kind, side by side, and only one of them drives the bit,
// so that a later metal-only change can move the bit to the other value by rewiring its net to
// the other cell. Synthesis and layout keep these cells as they are.

module dipper_revision #(
  parameter logic [3:0] REVISION = 4'd2
) (
  output logic [3:0] revision
);

  for (genvar b = 0; b < 4; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_tie_high (.H (high));
    TIELOx1_ASAP7_75t_L u_tie_low (.L (low));

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
