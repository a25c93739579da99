// Reorder buffer storage: one 128x64 register file macro with both ports on the core clock.
module rob_ram (
  input         clk,
  input         read,
  input  [6:0]  read_addr,
  output [63:0] read_data,
  input         write,
  input  [6:0]  write_addr,
  input  [63:0] write_data
);

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wen_in(write),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
