// Brings an active-low reset input into one clock domain as an active-high synchronous reset.
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst
);

  wire rst_sync;

  sync_cell u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst_sync)
  );

  // In test mode the port reset acts directly, so scan capture is not delayed by the synchronizer.
  assign rst = scan_mode ? ~rst_n : rst_sync;

endmodule
