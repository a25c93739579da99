// Simulation model of the 128x64 register file macro with one read and one write port.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

endmodule
