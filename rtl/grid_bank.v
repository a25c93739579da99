// Grid bank wrapper around one 256x64 single-port macro.
module grid_bank (
  input         clk,
  input         rst,       // unused: the macro holds no state that a reset clears
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
