module reset_cut_tb;

  // SETTINGS
  int unsigned seed = 1;
  int trials = 480;
  int block_res = 240;                    // REs in each of the two blocks that the fall sweeps
  int recovery_res = 24;
  int pulse_cycles = 8;                   // fft_clk cycles, the minimum pulse
  int slow_ppm = 2000;
  int fast_ppm = 2000;
  int core_half_ps = 509;
  longint fft_half_fs;
  int fft_offset_ps;
  logic [31:0] random_state;

  localparam int ERROR_LIMIT = 20;
  localparam int KEEP_CYCLES = 4;         // REs sampled at the last 4 fft_clk edges before the fall may be lost
  localparam int TAKEN_AFTER = 3;         // the reset acts on the second or third edge, so REs of the first 3 may come out
  localparam int CHECK_TIMEOUT = 4000;    // core cycles for a trial's REs to come out

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic core_clk = 1'b0;
  logic fft_clk = 1'b0;
  bit settings_ready = 1'b0;

  initial begin
    int ppm;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("slow_ppm=%d", slow_ppm));
    void'($value$plusargs("fast_ppm=%d", fast_ppm));
    random_state = next_random(32'h7f4a7c15 ^ (seed * 32'h9e3779b9));
    ppm = int'(random_state % (slow_ppm + fast_ppm + 1)) - fast_ppm;
    fft_half_fs = longint'(2 * core_half_ps) * (1000000 + ppm) / 1000;
    random_state = next_random(random_state);
    fft_offset_ps = int'(random_state % (4 * core_half_ps));
    $display("reset cut: seed %0d, %0d trials, blocks of %0d REs, fft_clk %.3f ps (%0d ppm), offset %0d ps",
             seed, trials, block_res, fft_half_fs / 500.0, ppm, fft_offset_ps);
    settings_ready = 1'b1;
    fork
      forever #(core_half_ps * 1ps) core_clk = ~core_clk;
      begin
        longint edge_fs = longint'(fft_offset_ps) * 1000;
        longint now_ps = 0;
        forever begin
          edge_fs += fft_half_fs;
          #((edge_fs / 1000 - now_ps) * 1ps);
          now_ps = edge_fs / 1000;
          fft_clk = ~fft_clk;
        end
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
  logic cfg_valid = 1'b0;
  logic cfg_first = 1'b0;
  logic cfg_last = 1'b0;
  logic [31:0] cfg_data = '0;

  wire cfg_ready;
  wire [7:0] status_flags;
  wire pdsch_valid;
  wire pdsch_first;
  wire pdsch_dmrs;
  wire [1:0] pdsch_carrier;
  wire [3:0] pdsch_symbol;
  wire [127:0] pdsch_data;

  redm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fft_clk        (fft_clk),
    .fft_rst_n      (fft_rst_n),
    .fft_valid      (fft_valid),
    .fft_first      (fft_first),
    .fft_carrier    (fft_carrier),
    .fft_slot       (fft_slot),
    .fft_symbol     (fft_symbol),
    .fft_data       (fft_data),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_first      (cfg_first),
    .cfg_last       (cfg_last),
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
    .pdsch_valid    (pdsch_valid),
    .pdsch_ready    (1'b1),
    .pdsch_first    (pdsch_first),
    .pdsch_dmrs     (pdsch_dmrs),
    .pdsch_carrier  (pdsch_carrier),
    .pdsch_symbol   (pdsch_symbol),
    .pdsch_data     (pdsch_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // CONFIGURATION
  // One PDSCH command a slot for carrier 0, over every RB and symbol, DMRS nowhere. The command of
  // the next slot is sent once the current slot's last block has started, so the table holds two.
  task automatic send_word(bit first, bit last, logic [31:0] data);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_first = first;
    cfg_last = last;
    cfg_data = data;
    do
      @(posedge core_clk);
    while (cfg_ready !== 1'b1);
    @(negedge core_clk);
    cfg_valid = 1'b0;
  endtask

  task automatic send_pdsch_command(int slot);
    send_word(1'b1, 1'b0, {4'd5, 2'd0, 5'(slot), 4'd0, 4'd14, 13'd0});
    send_word(1'b0, 1'b0, {14'd0, 9'd273, 9'd0});
    send_word(1'b0, 1'b1, 32'd0);
  endtask

  // EXPECTED REs
  // Each RE sent in a trial is listed with its block and the fft_clk edge that samples it. Of the REs
  // sampled after the fall only those of the first TAKEN_AFTER edges are listed, as REs that may come out.
  localparam int LIST_MAX = 1024;
  logic [127:0] re_data [LIST_MAX];
  int re_block [LIST_MAX];
  int re_symbol [LIST_MAX];
  bit re_first [LIST_MAX];
  bit re_must [LIST_MAX];
  int re_lead [LIST_MAX];               // fft_clk cycles between the RE and the fall
  int listed = 0;
  int next_re = 0;

  // CHECKER
  int errors = 0;
  int must_lost = 0;
  int late_out = 0;
  int worst_lead = 0;
  int failed_trials = 0;
  int trial_errors = 0;
  int trial = 0;
  int fall_at = 0;

  task automatic report(string text);
    if (errors < ERROR_LIMIT)
      $display("trial %0d (fall %0d fft_clk cycles after the first RE): %s", trial, fall_at, text);
    errors++;
    trial_errors++;
  endtask

  // A block may stop after any RE that is not bound to come out, and the next listed block follows.
  function automatic int next_block(int n);
    int block = re_block[n];
    while (n < listed && re_block[n] == block) n++;
    return n;
  endfunction

  function automatic int lost_must(int from, int upto);
    int count = 0;
    for (int n = from; n < upto; n++)
      if (re_must[n]) count++;
    return count;
  endfunction

  always @(posedge core_clk) begin
    bit matched;
    int skip;
    if (core_rst_n && pdsch_valid === 1'b1) begin
      matched = 1'b0;
      while (!matched && next_re < listed) begin
        if ({pdsch_first, pdsch_dmrs, pdsch_carrier, pdsch_symbol, pdsch_data} ===
            {re_first[next_re], 1'b0, 2'd0, 4'(re_symbol[next_re]), re_data[next_re]})
          matched = 1'b1;
        else begin
          skip = next_block(next_re);
          if (lost_must(next_re, skip) > 0) begin
            report($sformatf("RE %0d of block %0d, sent %0d fft_clk cycles before the fall, is lost (%0d such REs of the block lost)",
                             next_re - first_of_block(next_re), re_block[next_re], re_lead[next_re],
                             lost_must(next_re, skip)));
            must_lost += lost_must(next_re, skip);
            if (re_lead[next_re] > worst_lead) worst_lead = re_lead[next_re];
          end
          next_re = skip;
        end
      end
      if (matched)
        next_re++;
      else begin
        report($sformatf("RE not expected (first %b symbol %0d data %h)", pdsch_first, pdsch_symbol, pdsch_data));
        late_out++;
      end
    end
  end

  function automatic int first_of_block(int n);
    int block = re_block[n];
    while (n > 0 && re_block[n - 1] == block) n--;
    return n;
  endfunction

  // FFT DRIVER
  // REs are sent back to back from the first RE of the trial, so RE n is sent fall_at - n fft_clk
  // cycles before the fall.
  task automatic send_re(bit first, int slot, int symbol, int block, bit list, int lead);
    logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
    @(negedge fft_clk);
    fft_valid = 1'b1;
    fft_first = first;
    fft_carrier = 2'd0;
    fft_slot = 5'(slot);
    fft_symbol = 4'(symbol);
    fft_data = data;
    if (list) begin
      re_data[listed] = data;
      re_block[listed] = block;
      re_symbol[listed] = symbol;
      re_first[listed] = first;
      re_lead[listed] = lead;
      re_must[listed] = lead > KEEP_CYCLES;
      listed++;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge fft_clk);
      fft_valid = 1'b0;
      fft_first = 1'b0;
    end
  endtask

  initial begin
    int slot;
    int sent;
    int cut_symbol;
    int frac_ps;
    int period_ps;
    wait (settings_ready);
    void'($urandom(seed));
    period_ps = int'(2 * fft_half_fs / 1000);
    repeat (16) @(negedge fft_clk);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    repeat (16) @(negedge fft_clk);
    send_pdsch_command(0);

    for (trial = 0; trial < trials; trial++) begin
      slot = trial % 20;
      fall_at = 1 + trial % (2 * block_res - 1);
      cut_symbol = fall_at <= block_res ? 0 : 1;   // a fall at the end of block 0 continues it
      listed = 0;
      next_re = 0;
      trial_errors = 0;

      // two blocks up to the fall, which comes at a random point after the edge that samples RE fall_at - 1
      sent = 0;
      for (int block = 0; block < 2 && sent < fall_at; block++)
        for (int n = 0; n < block_res && sent < fall_at; n++) begin
          send_re(n == 0, slot, block, block, 1'b1, fall_at - sent);
          sent++;
        end
      frac_ps = $urandom_range(period_ps - 2) + 1;
      fork
        begin
          @(posedge fft_clk);
          #(frac_ps * 1ps);
          fft_rst_n = 1'b0;
          #((pulse_cycles * period_ps + 1) * 1ps);
          fft_rst_n = 1'b1;
        end
      join_none

      // The FFT goes on with the cut block through the reset and after it. Only REs sampled before the
      // reset acts may come out, as the tail of the cut block.
      for (int n = 0; n < pulse_cycles + 16; n++)
        send_re(1'b0, slot, cut_symbol, cut_symbol, n < TAKEN_AFTER, 0);
      idle(16);
      for (int n = 0; n < recovery_res; n++)
        send_re(n == 0, slot, 2, 2, 1'b1, 1 << 30);
      idle(4);
      fork
        send_pdsch_command((slot + 1) % 20);
      join_none

      // every RE out that must come out, or a timeout
      for (int wait_cycles = 0; wait_cycles < CHECK_TIMEOUT && next_re < listed; wait_cycles++)
        @(posedge core_clk);
      if (next_re < listed) begin
        must_lost += lost_must(next_re, listed);
        report($sformatf("%0d listed REs never came out, from RE %0d of block %0d", listed - next_re,
                         next_re - first_of_block(next_re), re_block[next_re]));
      end
      if (trial_errors > 0)
        failed_trials++;
      idle(8);
    end

    repeat (100) @(posedge core_clk);
    $display("reset cut: %0d trials, %0d failed, %0d REs sent 5 or more cycles before a fall lost (leads up to %0d cycles), %0d REs out of place",
             trials, failed_trials, must_lost, worst_lead, late_out);
    if (status_flags !== 8'd0) begin
      $display("status_flags %h, expected 00", status_flags);
      errors++;
    end
    if (errors == 0)
      $display("RESET CUT PASS");
    else
      $display("RESET CUT FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (settings_ready);
    repeat (trials) #20us;
    $display("RESET CUT FAIL watchdog");
    $finish;
  end

endmodule
