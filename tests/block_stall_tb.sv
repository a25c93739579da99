module block_stall_tb;

  // SETTINGS
  int unsigned seed = 1;
  int slow_ppm = 0;
  int fast_ppm = 0;
  int first_length = 1;                   // REs of block A in the first trial
  int last_length = 16;                   // and in the last
  int second_length = 24;                 // REs of block B
  int gaps = 2;                           // idle fft_clk cycles between A and B, 0 to gaps - 1
  int leads = 3;                          // one-RE blocks of carriers 1 to 3 ahead of A
  int core_half_ps = 509;
  longint fft_half_fs;
  int fft_offset_ps;
  logic [31:0] random_state;

  localparam int ERROR_LIMIT = 20;
  localparam int GENERATION_WAIT = 4000;  // core cycles, at most 2,000 for each of the two commands
  localparam int REPORT_WAIT = 2000;      // core cycles from block B to the trial's last report
  localparam int TRIAL_REPORTS = 2;
  localparam logic [2:0] EV_DROPPED = 3'd1;
  localparam logic [7:0] TRIAL_FLAGS = 8'h80;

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
    void'($value$plusargs("slow_ppm=%d", slow_ppm));
    void'($value$plusargs("fast_ppm=%d", fast_ppm));
    void'($value$plusargs("first_length=%d", first_length));
    void'($value$plusargs("last_length=%d", last_length));
    void'($value$plusargs("second_length=%d", second_length));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("leads=%d", leads));
    random_state = next_random(32'h3c6ef372 ^ (seed * 32'h9e3779b9));
    ppm = int'(random_state % (slow_ppm + fast_ppm + 1)) - fast_ppm;
    fft_half_fs = longint'(2 * core_half_ps) * (1000000 + ppm) / 1000;
    random_state = next_random(random_state);
    fft_offset_ps = int'(random_state % (4 * core_half_ps));
    $display("block stall: seed %0d, block A of %0d to %0d REs, block B of %0d, fft_clk %.3f ps (%0d ppm), offset %0d ps",
             seed, first_length, last_length, second_length, fft_half_fs / 500.0, ppm, fft_offset_ps);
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
  wire status_valid;
  wire [2:0] status_event;
  wire [1:0] status_carrier;
  wire [1:0] status_count;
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
    .status_valid   (status_valid),
    .status_event   (status_event),
    .status_carrier (status_carrier),
    .status_count   (status_count),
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

  // CHECKER
  int errors = 0;
  int trial = 0;
  int trial_errors = 0;
  int failed_trials = 0;
  int length = 0;
  int gap = 0;

  task automatic fail(string text);
    if (errors < ERROR_LIMIT)
      $display("trial %0d (block A of %0d REs, gap %0d): %s", trial, length, gap, text);
    errors++;
    trial_errors++;
  endtask

  // EXPECTED PDSCH REs
  localparam int LIST_MAX = 256;
  logic [127:0] re_data [LIST_MAX];
  logic [3:0] re_symbol [LIST_MAX];
  bit re_first [LIST_MAX];
  bit re_dmrs [LIST_MAX];
  int listed = 0;
  int next_re = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && pdsch_valid === 1'b1) begin
      if (next_re >= listed)
        fail($sformatf("PDSCH RE not expected (first %b dmrs %b carrier %0d symbol %0d data %h)", pdsch_first,
                       pdsch_dmrs, pdsch_carrier, pdsch_symbol, pdsch_data));
      else if ({pdsch_first, pdsch_dmrs, pdsch_carrier, pdsch_symbol, pdsch_data} !==
               {re_first[next_re], re_dmrs[next_re], 2'd0, re_symbol[next_re], re_data[next_re]})
        fail($sformatf("PDSCH RE %0d: expected first %b dmrs %b carrier 0 symbol %0d data %h, got first %b dmrs %b carrier %0d symbol %0d data %h",
                       next_re, re_first[next_re], re_dmrs[next_re], re_symbol[next_re], re_data[next_re],
                       pdsch_first, pdsch_dmrs, pdsch_carrier, pdsch_symbol, pdsch_data));
      next_re++;
    end
  end

  // REPORTS
  int reports = 0;
  logic [6:0] report_value [TRIAL_REPORTS];

  always @(posedge core_clk) begin
    if (core_rst_n && status_valid === 1'b1) begin
      if (reports < TRIAL_REPORTS)
        report_value[reports] = {status_event, status_carrier, status_count};
      reports++;
    end
  end

  // Both occasions of a trial are ARMED and then DROPPED. The order of reports from one cycle is free,
  // so each is looked up by its count.
  task automatic check_reports(int first_count);
    bit [3:0] seen = '0;
    for (int n = 0; n < TRIAL_REPORTS; n++) begin
      logic [1:0] count = report_value[n][1:0];
      logic [1:0] offset = count - 2'(first_count);
      if (report_value[n][3:2] !== 2'd0 || report_value[n][6:4] !== EV_DROPPED || offset > 2'd1 || seen[count])
        fail($sformatf("report %0d: event %0d carrier %0d count %0d", n, report_value[n][6:4],
                       report_value[n][3:2], count));
      seen[count] = 1'b1;
    end
  endtask

  // CONFIGURATION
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

  // CORESET 1 covers RBs 0 to 5 in one symbol, not interleaved (one CCE). Search space 1 is common with
  // one candidate at AL 1.
  task automatic configure();
    send_word(1'b1, 1'b0, {4'd1, 24'd0, 4'd1});
    send_word(1'b0, 1'b0, 32'h1);
    send_word(1'b0, 1'b1, {3'd0, 9'd0, 2'd0, 2'd2, 1'b0, 2'd1, 13'd0});
    send_word(1'b1, 1'b0, {4'd2, 24'd0, 4'd1});
    send_word(1'b0, 1'b1, {24'd0, 4'd1, 4'd1});
  endtask

  // PDSCH over RBs 0 to 9 in every symbol of the slot, with DMRS in symbol 3
  task automatic send_pdsch_command(int slot);
    send_word(1'b1, 1'b0, {4'd5, 2'd0, 5'(slot), 4'd0, 4'd14, 13'd0});
    send_word(1'b0, 1'b0, {14'd0, 9'd10, 9'd0});
    send_word(1'b0, 1'b1, {18'd0, 14'b00000000001000});
  endtask

  task automatic send_occasion(int slot, logic [15:0] rnti);
    send_word(1'b1, 1'b0, {4'd4, 2'd0, 5'(slot), 4'd2, 4'd1, 4'd1, 4'd0, 1'b0, 4'd0});
    send_word(1'b0, 1'b1, {16'd0, rnti});
  endtask

  // FFT DRIVER
  // Only carrier 0 has a PDSCH command, so only its REs are listed.
  task automatic send_block(int carrier, int slot, int symbol, int count);
    for (int n = 0; n < count; n++) begin
      logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
      @(negedge fft_clk);
      fft_valid = 1'b1;
      fft_first = n == 0;
      fft_carrier = 2'(carrier);
      fft_slot = 5'(slot);
      fft_symbol = 4'(symbol);
      fft_data = data;
      if (carrier == 0) begin
        re_data[listed] = data;
        re_symbol[listed] = 4'(symbol);
        re_first[listed] = n == 0;
        re_dmrs[listed] = symbol == 3;
        listed++;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge fft_clk);
      fft_valid = 1'b0;
      fft_first = 1'b0;
    end
  endtask

  // TRIALS
  // Each trial uses its own slot. Two commands for symbol 2 of carrier 0 are ARMED at the start of block
  // A, and every data RE of A in RBs 0 to 5 is written for both. Three one-RE blocks of carriers 1 to 3
  // go just ahead of A. Their block starts hold the classifier while the FFT goes on, so A's REs reach it
  // back to back and the writer's queue fills behind A's block start. Block B at symbol 3 follows A and
  // drops both occasions. Every RE of A and B is PDSCH and must leave the port with its own block's
  // symbol and DMRS tag.
  initial begin
    int slot;
    wait (settings_ready);
    void'($urandom(seed));
    repeat (16) @(negedge fft_clk);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    repeat (16) @(negedge fft_clk);
    configure();

    trial = 0;
    for (length = first_length; length <= last_length; length++)
      for (gap = 0; gap < gaps; gap++) begin
        slot = trial % 20;
        listed = 0;
        next_re = 0;
        reports = 0;
        trial_errors = 0;
        send_pdsch_command(slot);
        send_occasion(slot, 16'(16'h4601 + 2 * trial));
        send_occasion(slot, 16'(16'h4602 + 2 * trial));
        repeat (GENERATION_WAIT) @(posedge core_clk);

        for (int n = 0; n < leads; n++)
          send_block(1 + n % 3, slot, 2, 1);
        send_block(0, slot, 2, length);
        if (gap > 0)
          idle(gap);
        send_block(0, slot, 3, second_length);
        idle(1);

        for (int wait_cycles = 0; wait_cycles < REPORT_WAIT && (reports < TRIAL_REPORTS || next_re < listed); wait_cycles++)
          @(posedge core_clk);
        repeat (20) @(posedge core_clk);
        if (next_re < listed)
          fail($sformatf("%0d of %0d PDSCH REs came out", next_re, listed));
        if (reports != TRIAL_REPORTS)
          fail($sformatf("%0d reports, expected %0d", reports, TRIAL_REPORTS));
        else
          check_reports(2 * trial);
        if (status_flags !== TRIAL_FLAGS)
          fail($sformatf("status_flags %h, expected %h", status_flags, TRIAL_FLAGS));
        if (trial_errors > 0)
          failed_trials++;
        trial++;
      end

    $display("block stall: %0d trials, %0d failed", trial, failed_trials);
    if (errors == 0)
      $display("BLOCK STALL PASS");
    else
      $display("BLOCK STALL FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (settings_ready);
    repeat ((last_length - first_length + 1) * gaps) #10us;
    $display("BLOCK STALL FAIL watchdog");
    $finish;
  end

endmodule
