module mask_first_tb;

  // SETTINGS
  int unsigned seed = 1;
  int resets = 50;
  int delay = 0;                          // core cycles after core_rst_n rises before the mask is offered
  int kind = 2;                           // 0 FFT reset alone, 1 core reset alone, 2 both resets
  real core_ns = 1.01725;
  real fft_ns = 2.03731;
  int early_overflows = 0;                // flag 0 set after a core reset with the mask word already offered

  logic core_clk = 1'b0;
  logic fft_clk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("kind=%d", kind));
    void'($value$plusargs("fft_ns=%f", fft_ns));
    $display("mask first: seed %0d, %0d resets of kind %0d, mask offered %0d core cycles after the release",
             seed, resets, kind, delay);
    fork
      forever #(core_ns / 2.0) core_clk = ~core_clk;
      begin
        #(0.3);
        forever #(fft_ns / 2.0) fft_clk = ~fft_clk;
      end
    join_none
  end

  // DEVICE UNDER TEST
  logic core_rst_n = 1'b0;
  logic fft_rst_n = 1'b0;
  logic fft_valid = 1'b0;
  logic fft_first = 1'b0;
  logic [127:0] fft_data = '0;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = 32'h70000001;
  wire cfg_ready;
  wire [7:0] status_flags;

  redm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fft_clk        (fft_clk),
    .fft_rst_n      (fft_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (),
    .fft_valid      (fft_valid),
    .fft_first      (fft_first),
    .fft_carrier    (2'd0),
    .fft_slot       (5'd0),
    .fft_symbol     (4'd0),
    .fft_data       (fft_data),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_first      (1'b1),
    .cfg_last       (1'b1),
    .cfg_data       (cfg_data),
    .status_valid   (),
    .status_event   (),
    .status_carrier (),
    .status_count   (),
    .status_flags   (status_flags),
    .pdcch_valid    (),
    .pdcch_ready    (5'h1f),
    .pdcch_first    (),
    .pdcch_last     (),
    .pdcch_cand     (),
    .pdcch_occ      (),
    .pdcch_data     (),
    .pdsch_valid    (),
    .pdsch_ready    (1'b1),
    .pdsch_first    (),
    .pdsch_dmrs     (),
    .pdsch_carrier  (),
    .pdsch_symbol   (),
    .pdsch_data     ()
  );

  // FFT STREAM
  // Two-RE blocks at the full rate without a pause, through every reset, so the
  // FIFO overflows as early as it can after each release.
  int block_left = 0;

  always @(negedge fft_clk) begin
    fft_first = block_left == 0;
    if (block_left == 0)
      block_left = 2;
    fft_valid = 1'b1;
    fft_data = {$urandom, $urandom, $urandom, $urandom};
    block_left--;
  end

  // MASK WORD
  // Offered with cfg_valid high from the cycle set by delay, and dropped once accepted.
  int since_release = 0;
  bit mask_taken = 1'b1;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      since_release = 0;
      mask_taken = 1'b0;
    end else
      since_release++;
    cfg_valid = !mask_taken && (delay == 0 || since_release > delay);
  end

  always @(posedge core_clk)
    if (cfg_valid && cfg_ready)
      mask_taken <= 1'b1;

  // RESETS
  initial begin
    void'($urandom(seed));
    #(40.0);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    for (int n = 0; n < resets; n++) begin
      #(300.0 + $urandom_range(300) + $urandom_range(999) / 1000.0);
      if (status_flags[0] !== 1'b0) begin
        early_overflows++;
        $display("reset %0d: status_flags %h before the next reset", n, status_flags);
      end
      if (kind != 0) core_rst_n = 1'b0;
      if (kind != 1) fft_rst_n = 1'b0;
      #(fft_ns * 8 + $urandom_range(999) / 1000.0);
      core_rst_n = 1'b1;
      fft_rst_n = 1'b1;
    end
    #(300.0);
    if (status_flags[0] !== 1'b0) early_overflows++;
    $display("after %0d resets: flag 0 seen set after %0d of them", resets, early_overflows);
    if (early_overflows == 0)
      $display("MASK FIRST PASS");
    else
      $display("MASK FIRST FAIL");
    $finish;
  end

endmodule
