// Minimum-length reset of both domains from an unknown start, then idle ports with every control output checked.
`timescale 1ns/1ps

module reset_idle_tb;

  localparam realtime CORE_HALF = 0.508625;
  localparam realtime FFT_HALF = 1.01725;
  localparam realtime FFT_OFFSET = 0.3;
  localparam int      RESET_FFT_CYCLES = 8;   // shortest pulse the specification allows

  // SETTINGS
  // +test=reset_x holds the ports idle for 200 ns after the reset, +test=idle for +idle_ns (10 us by default).
  string   test;
  realtime idle_ns = 200.0;

  logic core_clk = 1'b0;
  logic fft_clk = 1'b0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(FFT_OFFSET);
    forever #(FFT_HALF) fft_clk = ~fft_clk;
  end

  // DEVICE UNDER TEST
  // Data inputs stay unknown throughout, since no valid qualifies them.
  logic core_rst_n = 1'b0;
  logic fft_rst_n = 1'b0;

  wire        cfg_ready;
  wire        status_valid;
  wire [2:0]  status_event;
  wire [1:0]  status_carrier;
  wire [1:0]  status_count;
  wire [7:0]  status_flags;
  wire [4:0]  pdcch_valid;
  wire [4:0]  pdcch_first;
  wire [4:0]  pdcch_last;
  wire        pdsch_valid;
  wire        pdsch_first;

  redm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fft_clk       (fft_clk),
    .fft_rst_n     (fft_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'bx),
    .scan_out      (),
    .fft_valid     (1'b0),
    .fft_first     (1'b0),
    .fft_carrier   (2'bx),
    .fft_slot      (5'bx),
    .fft_symbol    (4'bx),
    .fft_data      (128'bx),
    .cfg_valid     (1'b0),
    .cfg_ready     (cfg_ready),
    .cfg_first     (1'b0),
    .cfg_last      (1'b0),
    .cfg_data      (32'bx),
    .status_valid  (status_valid),
    .status_event  (status_event),
    .status_carrier(status_carrier),
    .status_count  (status_count),
    .status_flags  (status_flags),
    .pdcch_valid   (pdcch_valid),
    .pdcch_ready   (5'b11111),
    .pdcch_first   (pdcch_first),
    .pdcch_last    (pdcch_last),
    .pdcch_cand    (),
    .pdcch_occ     (),
    .pdcch_data    (),
    .pdsch_valid   (pdsch_valid),
    .pdsch_ready   (1'b1),
    .pdsch_first   (pdsch_first),
    .pdsch_dmrs    (),
    .pdsch_carrier (),
    .pdsch_symbol  (),
    .pdsch_data    ()
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"cfg_ready", "status_valid", "status_event", "status_flags", "pdcch_valid",
                                        "pdcch_first", "pdcch_last", "pdsch_valid", "pdsch_first"};

  wire [OUTPUTS-1:0] unknown = {$isunknown(cfg_ready), $isunknown(status_valid), $isunknown(status_event),
                                $isunknown(status_flags), $isunknown(pdcch_valid), $isunknown(pdcch_first),
                                $isunknown(pdcch_last), $isunknown(pdsch_valid), $isunknown(pdsch_first)};

  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles [OUTPUTS];

  // Outputs are read at each falling core edge, half a cycle after they change.
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[OUTPUTS-1-i]) begin
          if (unknown_cycles[i] == 0)
            $display("RESET_X %s first unknown at %0.3f ns", NAMES[i], $realtime);
          unknown_cycles[i]++;
        end
      end
    end
  end

  // SEQUENCE
  int failed;

  initial begin
    if (!$value$plusargs("test=%s", test) || !(test inside {"reset_x", "idle"})) begin
      $display("RESET_X FAIL +test=reset_x or +test=idle is needed");
      $fatal(1);
    end
    if (test == "idle") begin
      idle_ns = 10000.0;
      void'($value$plusargs("idle_ns=%f", idle_ns));
    end

    // Both resets are released together after exactly the minimum pulse.
    repeat (RESET_FFT_CYCLES) @(posedge fft_clk);
    #(FFT_HALF / 2);
    checking = 1'b1;
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    $display("RESET_X reset released at %0.3f ns, %s run of %0.0f ns", $realtime, test, idle_ns);

    #(idle_ns);
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("RESET_X %s unknown in %0d of %0d core cycles", NAMES[i], unknown_cycles[i], checked_cycles);
        failed++;
      end
    end
    // The idle run only gives activity, so unknown outputs are shown there and judged in the reset_x run.
    if (test == "idle")
      $display("IDLE END at %0.3f ns", $realtime);
    else if (failed != 0)
      $error("RESET_X FAIL %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    else
      $display("RESET_X PASS %0d control outputs known in %0d core cycles", OUTPUTS, checked_cycles);
    $finish;
  end

endmodule
