// Shifts a stored pattern into every scan chain of a netlist and prints the scan outputs each cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam MAX_CYCLES = 8192;

  reg         core_clk = 1'b0;
  reg         fft_clk = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // Both clocks at 100 MHz, rising at 5 ns and every 10 ns after
  always #5 core_clk = ~core_clk;
  always #5 fft_clk = ~fft_clk;

  // Shift mode with both resets released and every functional input idle
  redm dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fft_clk       (fft_clk),
    .fft_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fft_valid     (1'b0),
    .fft_first     (1'b0),
    .fft_carrier   (2'd0),
    .fft_slot      (5'd0),
    .fft_symbol    (4'd0),
    .fft_data      (128'd0),
    .cfg_valid     (1'b0),
    .cfg_ready     (),
    .cfg_first     (1'b0),
    .cfg_last      (1'b0),
    .cfg_data      (32'd0),
    .status_valid  (),
    .status_event  (),
    .status_carrier(),
    .status_count  (),
    .status_flags  (),
    .pdcch_valid   (),
    .pdcch_ready   (5'd0),
    .pdcch_first   (),
    .pdcch_last    (),
    .pdcch_cand    (),
    .pdcch_occ     (),
    .pdcch_data    (),
    .pdsch_valid   (),
    .pdsch_ready   (1'b0),
    .pdsch_first   (),
    .pdsch_dmrs    (),
    .pdsch_carrier (),
    .pdsch_symbol  (),
    .pdsch_data    ()
  );

  reg [15:0]   pattern [0:MAX_CYCLES-1];
  reg [1023:0] pattern_file;
  integer      cycles;
  integer      cycle;

  // Each word goes on scan_in 4 ns before a rising edge, and scan_out is read 4 ns after it.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern=FILE and +cycles=N are needed");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #8;
      $display("SCAN %0d %b", cycle, scan_out);
      #2;
    end
    $display("SCAN END");
    $finish;
  end

endmodule
