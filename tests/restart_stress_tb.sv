module restart_stress_tb;

  // SETTINGS
  int unsigned seed = 1;
  int resets = 200;
  int min_length = 8;                     // fft_clk cycles
  int max_length = 12;
  int kinds = 7;                          // bit 0 fft alone, bit 1 core alone, bit 2 both
  real core_ns = 1.01725;
  real fft_ns = 2.03731;                  // off the exact ratio, so every phase comes round
  int flag0_rises = 0;
  int flag0_after_restart = 0;

  logic core_clk = 1'b0;
  logic fft_clk = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("min_length=%d", min_length));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("kinds=%d", kinds));
    void'($value$plusargs("fft_ns=%f", fft_ns));
    $display("stress: seed %0d, %0d resets of %0d to %0d fft_clk cycles, kinds %0d, fft_clk %.5f ns",
             seed, resets, min_length, max_length, kinds, fft_ns);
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
  logic [1:0] fft_carrier = '0;
  logic [4:0] fft_slot = '0;
  logic [3:0] fft_symbol = '0;
  logic [127:0] fft_data = '0;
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
    .fft_carrier    (fft_carrier),
    .fft_slot       (fft_slot),
    .fft_symbol     (fft_symbol),
    .fft_data       (fft_data),
    .cfg_valid      (1'b0),
    .cfg_ready      (),
    .cfg_first      (1'b0),
    .cfg_last       (1'b0),
    .cfg_data       (32'd0),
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
  // Blocks of 12 to 200 REs at the full rate, which must never overflow. The FFT
  // keeps sending through a reset unless hold_fft is set.
  bit hold_fft = 1'b0;
  bit short_blocks = 1'b0;
  int block_left = 0;
  int symbol = 0;

  always @(negedge fft_clk) begin
    fft_first = 1'b0;
    if (hold_fft) begin
      fft_valid = 1'b0;
    end else begin
      if (block_left == 0) begin
        block_left = short_blocks ? 2 : 12 + $urandom_range(188);
        symbol = (symbol + 1) % 280;
        fft_first = 1'b1;
        fft_carrier = 2'(symbol % 4);
        fft_slot = 5'(symbol / 14);
        fft_symbol = 4'(symbol % 14);
      end
      fft_valid = 1'b1;
      fft_data = {$urandom, $urandom, $urandom, $urandom};
      block_left--;
    end
  end

  // FLAG 0 WATCH
  realtime last_restart = 0;

  always @(posedge status_flags[0]) begin
    flag0_rises++;
    $display("FLAG0 rises at %.3f ns, %.3f ns after the last reset edge", $realtime, $realtime - last_restart);
    if (!short_blocks)
      flag0_after_restart++;
  end

  // RESETS
  initial begin
    int kind;
    real length_ns;
    void'($urandom(seed));
    #(40.0);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    #(200.0);
    for (int n = 0; n < resets; n++) begin
      #(50.0 + $urandom_range(400) + $urandom_range(999) / 1000.0);
      do kind = $urandom_range(2); while (((kinds >> kind) & 1) == 0);
      hold_fft = $urandom_range(1);
      length_ns = fft_ns * ($urandom_range(max_length - min_length) + min_length) + $urandom_range(999) / 1000.0;
      if (kind != 1) fft_rst_n = 1'b0;
      if (kind != 0) core_rst_n = 1'b0;
      last_restart = $realtime;
      #(length_ns);
      fft_rst_n = 1'b1;
      core_rst_n = 1'b1;
      last_restart = $realtime;
      #(1.0);
      hold_fft = 1'b0;
    end
    #(2000.0);
    $display("after %0d resets: flag 0 rose %0d times, status_flags %h", resets, flag0_rises, status_flags);

    // Positive control: two-RE blocks at the full rate overflow the FIFO.
    short_blocks = 1'b1;
    #(3000.0);
    $display("after the short blocks: flag 0 rose %0d times in all, status_flags %h", flag0_rises, status_flags);
    if (flag0_after_restart == 0 && status_flags[0] === 1'b1)
      $display("STRESS PASS");
    else
      $display("STRESS FAIL");
    $finish;
  end

endmodule
