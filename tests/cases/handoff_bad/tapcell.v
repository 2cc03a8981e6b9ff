module dipper_channel (clk);
 input clk;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk));
endmodule
