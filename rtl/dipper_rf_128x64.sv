// Result queue bank: 128x64 1R1W register file on one clock

module dipper_rf_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
