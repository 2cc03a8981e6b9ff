// Netlist with a withdrawn memory shape

module withdrawn_macro (
  input  wire        clk,
  input  wire [7:0]  addr,
  input  wire        we,
  input  wire [63:0] wdata,
  output wire [63:0] rdata,
  output wire [63:0] rdata_old
);

  fakeram_256x64 u_bank (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  fakeram_256x128 u_old_bank (
    .rd_out  ({rdata_old, rdata_old}),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({wdata, wdata}),
    .clk     (clk),
    .ce_in   (1'b1)
  );

endmodule
