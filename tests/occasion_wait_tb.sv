module occasion_wait_tb;

  // SETTINGS
  localparam int GENERATION_CYCLES = 2000;      // candidate generation of one command, at most
  localparam int QUIET_CYCLES = 3 * GENERATION_CYCLES;
  localparam int WORD_LIMIT = 5 * GENERATION_CYCLES;
  localparam int REPORT_LIMIT = 1000;           // core cycles from a block's first RE to its reports
  localparam int ERROR_LIMIT = 20;

  localparam logic [2:0] EV_MISSED = 3'd4;
  localparam logic [7:0] FLAG_MISSED = 8'h40;

  string test;
  logic core_clk = 1'b0;
  logic fft_clk = 1'b0;

  initial begin
    forever #509ps core_clk = ~core_clk;
  end

  initial begin
    #250ps;
    forever #1018ps fft_clk = ~fft_clk;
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
    .pdsch_valid    (),
    .pdsch_ready    (1'b1),
    .pdsch_first    (),
    .pdsch_dmrs     (),
    .pdsch_carrier  (),
    .pdsch_symbol   (),
    .pdsch_data     (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // CHECKER
  int core_cycle = 0;
  int errors = 0;

  task automatic fail(string text);
    if (errors < ERROR_LIMIT)
      $display("cycle %0d: %s", core_cycle, text);
    errors++;
  endtask

  // WORDS AND REPORTS
  localparam int REPORT_MAX = 16;
  int report_total = 0;
  int report_cycle [REPORT_MAX];
  logic [6:0] report_value [REPORT_MAX];

  int words_taken = 0;
  int taken_cycle = -1;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n && cfg_valid && cfg_ready === 1'b1) begin
      words_taken++;
      taken_cycle = core_cycle;
    end
    if (core_rst_n && status_valid === 1'b1) begin
      if (report_total < REPORT_MAX) begin
        report_cycle[report_total] = core_cycle;
        report_value[report_total] = {status_event, status_carrier, status_count};
      end
      report_total++;
    end
  end

  function automatic string report_text(int n);
    return $sformatf("event %0d carrier %0d count %0d in cycle %0d", report_value[n][6:4], report_value[n][3:2],
                     report_value[n][1:0], report_cycle[n]);
  endfunction

  int reports_checked = 0;

  task automatic expect_no_report(string during);
    for (int n = reports_checked; n < report_total && n < REPORT_MAX; n++)
      fail($sformatf("report %s, %s", report_text(n), during));
    reports_checked = report_total;
  endtask

  // The report must come after the block's first RE is sent and within REPORT_LIMIT core cycles of it.
  task automatic expect_report(int block_cycle, logic [1:0] carrier, logic [1:0] count);
    int since = reports_checked;
    int limit = block_cycle + REPORT_LIMIT;
    while (report_total <= since && core_cycle < limit)
      @(posedge core_clk);
    if (report_total <= since) begin
      fail($sformatf("no report within %0d core cycles of the block start in cycle %0d", REPORT_LIMIT, block_cycle));
      return;
    end
    if (report_value[since] !== {EV_MISSED, carrier, count})
      fail($sformatf("report %s, expected MISSED carrier %0d count %0d", report_text(since), carrier, count));
    if (report_cycle[since] <= block_cycle)
      fail($sformatf("report %s, before the block start in cycle %0d", report_text(since), block_cycle));
    reports_checked = since + 1;
  endtask

  // CONFIGURATION
  // A word is offered at a falling edge and is taken at the first rising edge with cfg_ready high. The
  // task returns the cycle of that edge, or -1 when the limit passes first, and then withdraws the word.
  task automatic offer_word(bit first, bit last, logic [31:0] data, int limit, output int taken);
    int waited = 0;
    int taken_before = words_taken;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_first = first;
    cfg_last = last;
    cfg_data = data;
    while (words_taken == taken_before && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    cfg_valid = 1'b0;
    taken = words_taken != taken_before ? taken_cycle : -1;
  endtask

  task automatic send_word(bit first, bit last, logic [31:0] data);
    int taken;
    offer_word(first, last, data, WORD_LIMIT, taken);
    if (taken < 0)
      fail($sformatf("word %h not taken within %0d core cycles", data, WORD_LIMIT));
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

  function automatic logic [31:0] occasion_word(logic [1:0] carrier, logic [4:0] slot, logic [3:0] symbol);
    return {4'd4, 2'(carrier), 5'(slot), 4'(symbol), 4'd1, 4'd1, 4'd0, 1'b0, 4'd0};
  endfunction

  task automatic send_occasion(logic [1:0] carrier, logic [4:0] slot, logic [3:0] symbol, logic [15:0] rnti);
    send_word(1'b1, 1'b0, occasion_word(carrier, slot, symbol));
    send_word(1'b0, 1'b1, {16'd0, rnti});
  endtask

  // FFT DRIVER
  // One block of 12 REs. The task returns the core cycle in which the first RE is driven.
  task automatic send_block(logic [1:0] carrier, logic [4:0] slot, logic [3:0] symbol, output int first_cycle);
    for (int n = 0; n < 12; n++) begin
      @(negedge fft_clk);
      if (n == 0)
        first_cycle = core_cycle;
      fft_valid = 1'b1;
      fft_first = n == 0;
      fft_carrier = carrier;
      fft_slot = slot;
      fft_symbol = symbol;
      fft_data = {$urandom, $urandom, $urandom, $urandom};
    end
    @(negedge fft_clk);
    fft_valid = 1'b0;
    fft_first = 1'b0;
  endtask

  task automatic idle_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // TESTS
  // missed_at_block: blocks of slot 0 up to symbol 3, then a command for symbol 1 of that slot while the
  // stream is quiet. The command is past, but it is MISSED only at the next block start. With held set,
  // commands for slot 5 of carriers 1 to held go first and stay pending, so the past command takes the
  // next context.
  task automatic missed_at_block(int held);
    int block_cycle;
    configure();
    for (int symbol = 0; symbol < 4; symbol++)
      send_block(2'd0, 5'd0, 4'(symbol), block_cycle);
    idle_core(500);
    expect_no_report("before the command");

    if (held > 0) begin
      for (int n = 1; n <= held; n++)
        send_occasion(2'(n), 5'd5, 4'd0, 16'(16'h0200 + n));
      idle_core(500);
      expect_no_report("while the held commands wait");
    end

    send_occasion(2'd0, 5'd0, 4'd1, 16'h1234);
    idle_core(QUIET_CYCLES);
    expect_no_report($sformatf("with no block start since the command (quiet for %0d core cycles)", QUIET_CYCLES));

    send_block(2'd0, 5'd0, 4'd4, block_cycle);
    expect_report(block_cycle, 2'd0, 2'd0);
    idle_core(REPORT_LIMIT);
    if (report_total != 1)
      fail($sformatf("%0d reports, expected 1", report_total));
    if (report_total > 0)
      $display("block start in cycle %0d, report %s", block_cycle, report_text(0));
  endtask

  // queue_full: four commands held in contexts and four queued, with no block, so none can end. The
  // ninth command is offered and held. It must wait until a block start misses the first command and
  // that report frees a context.
  task automatic queue_full();
    int taken;
    int block_cycle;
    int offered;
    configure();
    for (int n = 0; n < 8; n++) begin
      if (n == 0)
        send_occasion(2'd0, 5'd1, 4'd0, 16'h0100);
      else
        send_occasion(2'(n), 5'd5, 4'd0, 16'(16'h0100 + n));
    end
    expect_no_report("while the contexts fill");

    offered = core_cycle;
    block_cycle = -1;
    fork
      offer_word(1'b1, 1'b0, occasion_word(2'd0, 5'd5, 4'd0), QUIET_CYCLES + REPORT_LIMIT + WORD_LIMIT, taken);
      begin
        idle_core(QUIET_CYCLES);
        expect_no_report("with every command pending");
        send_block(2'd0, 5'd1, 4'd1, block_cycle);
        expect_report(block_cycle, 2'd0, 2'd0);
      end
    join

    if (taken < 0)
      fail($sformatf("ninth command not taken within %0d core cycles of its offer", QUIET_CYCLES + REPORT_LIMIT + WORD_LIMIT));
    else if (taken < block_cycle)
      fail($sformatf("ninth command taken in cycle %0d, %0d core cycles after it was offered, with four contexts held and the queue full",
                     taken, taken - offered));
    else if (report_total == 0 || taken <= report_cycle[0])
      fail($sformatf("ninth command taken in cycle %0d, before the report that frees a context", taken));
    if (taken >= 0)
      send_word(1'b0, 1'b1, 32'h0108);
    idle_core(REPORT_LIMIT);
    if (report_total != 1)
      fail($sformatf("%0d reports, expected 1", report_total));
    if (report_total > 0)
      $display("ninth command offered in cycle %0d, taken in cycle %0d, block start in cycle %0d, report %s", offered,
               taken, block_cycle, report_text(0));
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("OCCASION FAIL no +test=NAME given");
      $finish;
    end
    void'($urandom(7));
    repeat (16) @(negedge fft_clk);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    repeat (16) @(negedge fft_clk);

    case (test)
      "missed_at_block":     missed_at_block(0);
      "missed_last_context": missed_at_block(3);
      "queue_full":          queue_full();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (status_flags !== FLAG_MISSED)
      fail($sformatf("status_flags %h, expected %h", status_flags, FLAG_MISSED));
    $display("%s: %0d reports, %0d errors", test, report_total, errors);
    if (errors == 0)
      $display("OCCASION PASS %s", test);
    else
      $display("OCCASION FAIL %s", test);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("OCCASION FAIL %s watchdog", test);
    $finish;
  end

endmodule
