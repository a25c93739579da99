module redm_tb;

  // LIST SIZES AND RUN LIMITS
  localparam int CFG_MAX = 4096;
  localparam int FFT_MAX = 1 << 20;
  localparam int EVENT_MAX = 256;
  localparam int LANE_MAX = 1 << 16;
  localparam int PDSCH_MAX = 1 << 20;
  localparam int STATUS_MAX = 1024;
  localparam int RESET_CYCLES = 16;       // fft_clk cycles of the reset at start
  localparam int STALL_GUARD = 96;        // REs before a long stall with pdsch_ready kept high
  localparam int STALL_RECOVERY = 64;     // core cycles after a long stall with pdsch_ready kept high
  localparam int IDLE_LIMIT = 50000;      // core cycles without a transfer once the inputs are sent
  localparam int DRAIN_CYCLES = 2000;
  localparam int ERROR_LIMIT = 20;        // mismatches printed, and the count that ends a run early
  localparam int REST_LIMIT = 16;         // core cycles at rest before every clock gate must be closed

  // SETTINGS
  string test;
  int unsigned seed = 0;
  bit random_lanes;
  real period_ns;
  int core_half_ps;
  realtime core_half;
  realtime fft_half;
  realtime fft_offset;
  bit settings_ready = 1'b0;
  bit loaded = 1'b0;

  logic core_clk = 1'b0;
  logic fft_clk = 1'b0;

  function automatic string case_file(string name);
    return {"tests/cases/", test, "/", name};
  endfunction

  // Inputs change at falling edges and outputs are sampled at rising edges,
  // so no simulator can order a drive and a sample of one edge either way.
  // The FFT clock runs at exactly twice the core period, and its edges come a
  // quarter of a core period after each rising core edge, so the two never
  // coincide and FFT-side inputs never change between a falling core edge and
  // the rising edge that follows.
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    random_lanes = $value$plusargs("seed=%d", seed);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.01725;
    core_half_ps = $rtoi(period_ns * 500.0 + 0.5);
    core_half = core_half_ps / 1000.0;
    fft_half = 2 * core_half;
    fft_offset = (3 * core_half_ps / 2) / 1000.0;
    settings_ready = 1'b1;
    $display("run %s: core_clk %0d ps, fft_clk %0d ps, random lane readies %0d", test,
             2 * core_half_ps, 4 * core_half_ps, random_lanes);
    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #(fft_offset);
        forever #(fft_half) fft_clk = ~fft_clk;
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
  logic pdsch_ready = 1'b1;
  wire [4:0] pdcch_ready;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire cfg_ready;
  wire status_valid;
  wire [2:0] status_event;
  wire [1:0] status_carrier;
  wire [1:0] status_count;
  wire [7:0] status_flags;
  wire [4:0] pdcch_valid;
  wire [4:0] pdcch_first;
  wire [4:0] pdcch_last;
  wire [29:0] pdcch_cand;
  wire [19:0] pdcch_occ;
  wire [319:0] pdcch_data;
  wire pdsch_valid;
  wire pdsch_first;
  wire pdsch_dmrs;
  wire [1:0] pdsch_carrier;
  wire [3:0] pdsch_symbol;
  wire [127:0] pdsch_data;
  wire [15:0] scan_out;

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
    .pdcch_valid    (pdcch_valid),
    .pdcch_ready    (pdcch_ready),
    .pdcch_first    (pdcch_first),
    .pdcch_last     (pdcch_last),
    .pdcch_cand     (pdcch_cand),
    .pdcch_occ      (pdcch_occ),
    .pdcch_data     (pdcch_data),
    .pdsch_valid    (pdsch_valid),
    .pdsch_ready    (pdsch_ready),
    .pdsch_first    (pdsch_first),
    .pdsch_dmrs     (pdsch_dmrs),
    .pdsch_carrier  (pdsch_carrier),
    .pdsch_symbol   (pdsch_symbol),
    .pdsch_data     (pdsch_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE FILES
  logic [51:0] cfg_list [CFG_MAX];
  logic [151:0] fft_list [FFT_MAX];
  logic [47:0] event_list [EVENT_MAX];
  logic [139:0] pdsch_list [PDSCH_MAX];
  logic [7:0] status_list [STATUS_MAX];
  logic [7:0] flags_list [1];
  bit status_used [STATUS_MAX];
  int cfg_count = 0;
  int fft_count = 0;
  int event_count = 0;
  int pdsch_count = 0;
  int status_total = 0;
  int stall_count = 0;
  int stall_at [EVENT_MAX];

  initial begin
    logic [47:0] swap;
    int start;
    bit cut;
    wait (settings_ready);
    for (int n = 0; n < CFG_MAX; n++) cfg_list[n] = '0;
    for (int n = 0; n < FFT_MAX; n++) fft_list[n] = '0;
    for (int n = 0; n < EVENT_MAX; n++) event_list[n] = '0;
    for (int n = 0; n < PDSCH_MAX; n++) pdsch_list[n] = '0;
    for (int n = 0; n < STATUS_MAX; n++) status_list[n] = '0;
    for (int n = 0; n < STATUS_MAX; n++) status_used[n] = 1'b0;
    flags_list[0] = 'x;
    $readmemh(case_file("cfg.hex"), cfg_list);
    $readmemh(case_file("fft.hex"), fft_list);
    $readmemh(case_file("event.hex"), event_list);
    $readmemh(case_file("pdsch.hex"), pdsch_list);
    $readmemh(case_file("status.hex"), status_list);
    $readmemh(case_file("flags.hex"), flags_list);
    cfg_count = 0;
    while (cfg_count < CFG_MAX && cfg_list[cfg_count][50] === 1'b1) cfg_count++;
    fft_count = 0;
    while (fft_count < FFT_MAX && fft_list[fft_count][148] === 1'b1) fft_count++;
    event_count = 0;
    while (event_count < EVENT_MAX && event_list[event_count][44] === 1'b1) event_count++;
    pdsch_count = 0;
    while (pdsch_count < PDSCH_MAX && pdsch_list[pdsch_count][137] === 1'b1) pdsch_count++;
    status_total = 0;
    while (status_total < STATUS_MAX && status_list[status_total][7] === 1'b1) status_total++;

    // Events in order of the RE that they precede
    for (int i = 1; i < event_count; i++)
      for (int j = i; j > 0 && event_list[j - 1][39:16] > event_list[j][39:16]; j--) begin
        swap = event_list[j];
        event_list[j] = event_list[j - 1];
        event_list[j - 1] = swap;
      end
    stall_count = 0;
    for (int i = 0; i < event_count; i++)
      if (event_list[i][43:40] == 4'd4) begin
        stall_at[stall_count] = int'(event_list[i][39:16]);
        stall_count++;
      end

    // A block that may be cut short is marked on every one of its REs
    start = 0;
    for (int n = 0; n <= pdsch_count; n++)
      if (n == pdsch_count || (n > start && pdsch_list[n][135])) begin
        cut = 1'b0;
        for (int k = start; k < n; k++) cut |= pdsch_list[k][136];
        for (int k = start; k < n; k++) pdsch_list[k][136] = cut;
        start = n;
      end

    $display("case %s: %0d config words, %0d REs, %0d events, %0d PDSCH REs, %0d reports",
             test, cfg_count, fft_count, event_count, pdsch_count, status_total);
    if ($isunknown(flags_list[0]))
      $display("BENCH FAIL %s has no expected flags", case_file("flags.hex"));
    loaded = 1'b1;
  end

  // CORE RESET TRACKING
  // A reset input acts on the second or third core edge after it changes, and
  // the outputs are forced low from then on, so they are checked from the
  // fourth edge after the fall to the third edge after the rise. The counts
  // are taken at the falling edge for the rising edge that follows. The reset
  // inputs change on FFT edges, which never fall between the two. With
  // scan_mode high the reset acts on the first edge, so the registered flags
  // are checked from the second. scan_mode falls as the reset rises, and the
  // release then takes the synchronizer's usual two or three edges.
  int core_cycle = 0;
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  int last_low_run = 0;
  bit reset_acted = 1'b0;
  bit in_reset = 1'b0;
  bit near_reset = 1'b1;

  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!core_rst_n) begin
      reset_low_edges = reset_low_edges + 1;
      reset_high_edges = 0;
      last_low_run = reset_low_edges;
    end else begin
      reset_low_edges = 0;
      reset_high_edges = reset_high_edges + 1;
    end
    if (reset_low_edges >= 4)
      reset_acted = 1'b1;
    in_reset = (reset_low_edges >= 4) || (scan_mode && reset_low_edges >= 2) ||
               (reset_high_edges <= 3 && last_low_run >= 4);
    near_reset = !core_rst_n || reset_high_edges <= 4;
  end

  // FFT DRIVER
  int blocks_started = 0;
  int stall_request = 0;
  int lane_hold_request [5] = '{default: 0};
  int next_stall = 0;
  bit stall_near = 1'b0;
  bit fft_done = 1'b0;

  task automatic apply_resets(int index);
    for (int i = 0; i < event_count; i++)
      if (int'(event_list[i][39:16]) == index && event_list[i][43:40] inside {4'd1, 4'd2, 4'd3, 4'd10}) begin
        int length = int'(event_list[i][15:0]);
        @(negedge fft_clk);
        fft_valid = 1'b0;
        if (event_list[i][43:40] inside {4'd1, 4'd3}) fft_rst_n = 1'b0;
        if (event_list[i][43:40] != 4'd1) core_rst_n = 1'b0;
        if (event_list[i][43:40] == 4'd10) scan_mode = 1'b1;
        repeat (length - 1) @(negedge fft_clk);
      end
  endtask

  initial begin
    wait (loaded);
    repeat (RESET_CYCLES) @(negedge fft_clk);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge fft_clk);

    // The gap comes first, then any reset, so an RE follows each reset in its first cycle
    for (int n = 0; n < fft_count; n++) begin
      repeat (int'(fft_list[n][147:140])) begin
        @(negedge fft_clk);
        fft_valid = 1'b0;
      end
      apply_resets(n);
      @(negedge fft_clk);
      core_rst_n = 1'b1;
      fft_rst_n = 1'b1;
      scan_mode = 1'b0;
      fft_valid = 1'b1;
      fft_first = fft_list[n][139];
      fft_carrier = fft_list[n][138:137];
      fft_slot = fft_list[n][136:132];
      fft_symbol = fft_list[n][131:128];
      fft_data = fft_list[n][127:0];
      if (fft_list[n][139])
        blocks_started++;
      for (int i = 0; i < event_count; i++)
        if (int'(event_list[i][39:16]) == n) begin
          if (event_list[i][43:40] == 4'd4)
            stall_request = int'(event_list[i][15:0]);
          if (event_list[i][43:40] inside {[4'd5:4'd9]})
            lane_hold_request[event_list[i][43:40] - 4'd5] = int'(event_list[i][15:0]);
        end
      while (next_stall < stall_count && stall_at[next_stall] <= n)
        next_stall++;
      stall_near = next_stall < stall_count && stall_at[next_stall] - n < STALL_GUARD;
    end
    apply_resets(fft_count);
    @(negedge fft_clk);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    scan_mode = 1'b0;
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_done = 1'b1;
  end

  // CONFIGURATION DRIVER
  bit cfg_done = 1'b0;

  initial begin
    wait (loaded);
    wait (core_rst_n);
    @(negedge core_clk);
    for (int w = 0; w < cfg_count; w++) begin
      while (blocks_started < int'(cfg_list[w][49:34])) begin
        cfg_valid = 1'b0;
        @(negedge core_clk);
      end
      cfg_valid = 1'b1;
      cfg_first = cfg_list[w][33];
      cfg_last = cfg_list[w][32];
      cfg_data = cfg_list[w][31:0];
      do
        @(posedge core_clk);
      while (cfg_ready !== 1'b1);
      @(negedge core_clk);
    end
    cfg_valid = 1'b0;
    cfg_done = 1'b1;
  end

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // PDSCH READY
  // Outside a case's long stall the ready drops at random for at most three
  // cycles, and stays high around the long stall so that its length alone
  // decides whether the buffer overflows.
  logic [31:0] pdsch_random = 32'h2545f491;
  int pdsch_hold = 0;
  int pdsch_low_run = 0;
  int pdsch_recovery = 0;

  initial begin
    wait (settings_ready);
    pdsch_random = 32'h2545f491 ^ (seed * 32'h9e3779b9);
  end

  always @(negedge core_clk) begin
    pdsch_random = next_random(pdsch_random);
    if (stall_request > 0) begin
      pdsch_hold = stall_request;
      stall_request = 0;
    end
    if (pdsch_hold > 0) begin
      pdsch_ready = 1'b0;
      pdsch_hold = pdsch_hold - 1;
      pdsch_recovery = STALL_RECOVERY;
      pdsch_low_run = 0;
    end else if (pdsch_recovery > 0 || stall_near || pdsch_low_run >= 3 || pdsch_random[1:0] != 2'd0) begin
      pdsch_ready = 1'b1;
      pdsch_recovery = pdsch_recovery > 0 ? pdsch_recovery - 1 : 0;
      pdsch_low_run = 0;
    end else begin
      pdsch_ready = 1'b0;
      pdsch_low_run = pdsch_low_run + 1;
    end
  end

  // PDCCH LANES
  wire [4:0] lane_consumed;
  int lane_errors [5] = '{default: 0};

  for (genvar i = 0; i < 5; i++) begin : g_lane
    logic [79:0] expected [LANE_MAX];
    int count = 0;
    int next = 0;
    logic ready = 1'b1;
    logic [31:0] random_state;
    bit stalled = 1'b0;
    logic [75:0] held;
    wire [75:0] beat = {pdcch_first[i], pdcch_last[i], pdcch_cand[6*i +: 6], pdcch_occ[4*i +: 4],
                        pdcch_data[64*i +: 64]};

    assign pdcch_ready[i] = ready;
    assign lane_consumed[i] = count == next;

    initial begin
      wait (settings_ready);
      for (int n = 0; n < LANE_MAX; n++) expected[n] = '0;
      $readmemh(case_file($sformatf("lane%0d.hex", i)), expected);
      count = 0;
      while (count < LANE_MAX && expected[count][76] === 1'b1) count++;
      random_state = 32'h6c8e9cf5 ^ (seed * 32'h9e3779b9) ^ (i * 32'h85ebca6b);
    end

    always @(posedge core_clk) begin
      if (reset_acted && pdcch_valid[i] === 1'b1 && ready) begin
        if (next >= count) begin
          if (lane_errors[i] < ERROR_LIMIT)
            $display("lane %0d cycle %0d: beat %0d not expected (cand %0d occ %h first %b last %b data %h)",
                     i, core_cycle, next, beat[73:68], beat[67:64], beat[75], beat[74], beat[63:0]);
          lane_errors[i]++;
        end else if (beat !== expected[next][75:0]) begin
          if (lane_errors[i] < ERROR_LIMIT)
            $display("lane %0d cycle %0d beat %0d: expected cand %0d occ %h first %b last %b data %h, got cand %0d occ %h first %b last %b data %h",
                     i, core_cycle, next,
                     expected[next][73:68], expected[next][67:64], expected[next][75], expected[next][74],
                     expected[next][63:0], beat[73:68], beat[67:64], beat[75], beat[74], beat[63:0]);
          lane_errors[i]++;
        end
        next++;
      end

      if (stalled && !near_reset)
        assert (pdcch_valid[i] === 1'b1 && beat === held)
        else begin
          $error("lane %0d cycle %0d: beat changed or withdrawn while not ready", i, core_cycle);
          lane_errors[i]++;
        end
      stalled = reset_acted && pdcch_valid[i] === 1'b1 && !ready;
      held = beat;
    end

    // A case holds one lane's ready low with event kinds 5 to 9
    int hold = 0;

    always @(negedge core_clk) begin
      random_state = next_random(random_state);
      if (lane_hold_request[i] > 0) begin
        hold = lane_hold_request[i];
        lane_hold_request[i] = 0;
      end
      if (hold > 0) begin
        ready = 1'b0;
        hold = hold - 1;
      end else
        ready = random_lanes ? random_state[4] : 1'b1;
    end
  end

  // PDSCH CHECK
  // A block marked truncate may end after any of its REs, or be lost whole,
  // and the next expected block then follows.
  int pdsch_next = 0;
  int pdsch_errors = 0;
  bit pdsch_stalled = 1'b0;
  logic [135:0] pdsch_held;
  wire [135:0] pdsch_beat = {pdsch_first, pdsch_dmrs, pdsch_carrier, pdsch_symbol, pdsch_data};

  function automatic int next_block(int n);
    n++;
    while (n < pdsch_count && !pdsch_list[n][135]) n++;
    return n;
  endfunction

  function automatic bit pdsch_consumed();
    for (int n = pdsch_next; n < pdsch_count; n++)
      if (!pdsch_list[n][136]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    bit matched;
    if (reset_acted && pdsch_valid === 1'b1 && pdsch_ready) begin
      matched = 1'b0;
      while (!matched && pdsch_next < pdsch_count) begin
        if (pdsch_beat === pdsch_list[pdsch_next][135:0])
          matched = 1'b1;
        else if (pdsch_list[pdsch_next][136])
          pdsch_next = next_block(pdsch_next);
        else
          break;
      end
      if (!matched) begin
        if (pdsch_errors < ERROR_LIMIT) begin
          if (pdsch_next < pdsch_count)
            $display("pdsch cycle %0d RE %0d: expected first %b dmrs %b carrier %0d symbol %0d data %h, got first %b dmrs %b carrier %0d symbol %0d data %h",
                     core_cycle, pdsch_next, pdsch_list[pdsch_next][135], pdsch_list[pdsch_next][134],
                     pdsch_list[pdsch_next][133:132], pdsch_list[pdsch_next][131:128],
                     pdsch_list[pdsch_next][127:0], pdsch_first, pdsch_dmrs, pdsch_carrier,
                     pdsch_symbol, pdsch_data);
          else
            $display("pdsch cycle %0d: RE not expected (first %b carrier %0d symbol %0d data %h)",
                     core_cycle, pdsch_first, pdsch_carrier, pdsch_symbol, pdsch_data);
        end
        pdsch_errors++;
      end
      pdsch_next++;
    end

    if (pdsch_stalled && !near_reset)
      assert (pdsch_valid === 1'b1 && pdsch_beat === pdsch_held)
      else begin
        $error("pdsch cycle %0d: beat changed or withdrawn while not ready", core_cycle);
        pdsch_errors++;
      end
    pdsch_stalled = reset_acted && pdsch_valid === 1'b1 && !pdsch_ready;
    pdsch_held = pdsch_beat;
  end

  // STATUS CHECK
  int status_seen = 0;
  int status_errors = 0;

  always @(posedge core_clk) begin
    bit found;
    if (reset_acted && status_valid === 1'b1) begin
      found = 1'b0;
      for (int k = 0; k < status_total && !found; k++)
        if (!status_used[k] && status_list[k][6:0] === {status_event, status_carrier, status_count}) begin
          status_used[k] = 1'b1;
          found = 1'b1;
        end
      if (found)
        status_seen++;
      else begin
        if (status_errors < ERROR_LIMIT)
          $display("status cycle %0d: report not expected (event %0d carrier %0d count %0d)",
                   core_cycle, status_event, status_carrier, status_count);
        status_errors++;
      end
    end
  end

  // RESET AND UNKNOWN-VALUE ASSERTIONS
  int reset_errors = 0;
  int flag_errors = 0;

  always @(posedge core_clk) begin
    if (in_reset)
      assert (cfg_ready === 1'b0 && pdcch_valid === 5'd0 && pdsch_valid === 1'b0 &&
              status_valid === 1'b0 && status_flags === 8'd0)
      else begin
        $error("cycle %0d: core reset has acted but cfg_ready %b pdcch_valid %b pdsch_valid %b status_valid %b flags %h",
               core_cycle, cfg_ready, pdcch_valid, pdsch_valid, status_valid, status_flags);
        reset_errors++;
      end

    if (reset_acted) begin
      assert (!$isunknown({cfg_ready, status_valid, status_flags, pdcch_valid, pdsch_valid}))
      else begin
        $error("cycle %0d: unknown control output", core_cycle);
        reset_errors++;
      end
      assert (status_valid !== 1'b1 || !$isunknown({status_event, status_carrier, status_count}))
      else begin
        $error("cycle %0d: unknown status report", core_cycle);
        reset_errors++;
      end
      assert (pdsch_valid !== 1'b1 || !$isunknown({pdsch_first, pdsch_dmrs, pdsch_carrier, pdsch_symbol}))
      else begin
        $error("cycle %0d: unknown PDSCH tag", core_cycle);
        reset_errors++;
      end
      for (int i = 0; i < 5; i++)
        assert (pdcch_valid[i] !== 1'b1 ||
                !$isunknown({pdcch_first[i], pdcch_last[i], pdcch_cand[6*i +: 6], pdcch_occ[4*i +: 4]}))
        else begin
          $error("cycle %0d: unknown tag on lane %0d", core_cycle, i);
          reset_errors++;
        end
    end
  end

  // THROUGHPUT
  // Measured at the ports: beats of one occasion on every lane over the core
  // cycles from its first lane beat to its last. With every lane ready this is
  // the gather rate, since the lanes drain as fast as the reorder buffers fill.
  int occasion_beats [16] = '{default: 0};
  int occasion_first [16] = '{default: 0};
  int occasion_last [16] = '{default: 0};
  int idle_cycles = 0;

  always @(posedge core_clk) begin
    bit moved;
    int tag;
    if (reset_acted) begin
      moved = (cfg_valid && cfg_ready === 1'b1) || (pdsch_valid === 1'b1 && pdsch_ready) ||
              status_valid === 1'b1;
      for (int i = 0; i < 5; i++)
        if (pdcch_valid[i] === 1'b1 && pdcch_ready[i]) begin
          tag = int'(pdcch_occ[4*i +: 4]);
          if (occasion_beats[tag] == 0)
            occasion_first[tag] = core_cycle;
          occasion_last[tag] = core_cycle;
          occasion_beats[tag]++;
          moved = 1'b1;
        end
      idle_cycles = moved ? 0 : idle_cycles + 1;
    end
  end

  // CLOCK GATES AT REST
  // The block is at rest once every input has been sent and every expected
  // output taken, and counts from the last port transfer. The checks on the
  // clock gates and on the writer's inputs sit in bound modules below the
  // design and add their failures here.
  int rest_cycles = 0;
  int gate_errors = 0;
  int writer_errors = 0;

  always @(posedge core_clk)
    rest_cycles = reset_acted && fft_done && cfg_done && all_consumed() && idle_cycles > 0 ? rest_cycles + 1 : 0;

  // END OF RUN
  function automatic int errors_total();
    int total = pdsch_errors + status_errors + reset_errors + flag_errors + gate_errors + writer_errors;
    for (int i = 0; i < 5; i++) total += lane_errors[i];
    return total;
  endfunction

  function automatic bit all_consumed();
    return lane_consumed == 5'h1f && status_seen == status_total && pdsch_consumed();
  endfunction

  task automatic finish_run(string reason);
    int full = 0;
    if (reason.len() > 0)
      $display("stopped: %s", reason);
    for (int i = 0; i < 5; i++)
      $display("lane %0d: %0d of %0d beats, %0d errors", i, g_lane_next(i), g_lane_count(i), lane_errors[i]);
    $display("pdsch: %0d of %0d REs, %0d errors", pdsch_next, pdsch_count, pdsch_errors);
    $display("status: %0d of %0d reports, %0d errors", status_seen, status_total, status_errors);
    $display("reset and handshake errors: %0d", reset_errors);
    $display("clock gates open at rest: %0d, writer input errors: %0d", gate_errors, writer_errors);
    if (status_flags !== flags_list[0]) begin
      $display("status_flags %h, expected %h", status_flags, flags_list[0]);
      flag_errors++;
    end
    if (test == "workload") begin
      for (int tag = 1; tag < 16; tag++)
        if (occasion_beats[tag] > occasion_beats[full])
          full = tag;
      $display("FIGURE gather_re_per_cycle %.3f", occasion_beats[full] * 1.0 /
               (occasion_last[full] - occasion_first[full] + 1));
    end
    if (reason.len() == 0 && errors_total() == 0 && all_consumed() && !$isunknown(flags_list[0]))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int g_lane_next(int i);
    case (i)
      0: return g_lane[0].next;
      1: return g_lane[1].next;
      2: return g_lane[2].next;
      3: return g_lane[3].next;
      default: return g_lane[4].next;
    endcase
  endfunction

  function automatic int g_lane_count(int i);
    case (i)
      0: return g_lane[0].count;
      1: return g_lane[1].count;
      2: return g_lane[2].count;
      3: return g_lane[3].count;
      default: return g_lane[4].count;
    endcase
  endfunction

  initial begin
    wait (fft_done && cfg_done);
    forever begin
      @(posedge core_clk);
      if (errors_total() >= ERROR_LIMIT)
        finish_run("too many errors");
      if (all_consumed())
        break;
      if (idle_cycles > IDLE_LIMIT)
        finish_run($sformatf("no transfer for %0d core cycles", IDLE_LIMIT));
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    finish_run("");
  end

  // WATCHDOG
  // Covers a configuration word that is never accepted and a design that
  // keeps sending beats, which the idle count above does not end.
  initial begin
    longint fft_cycles;
    wait (loaded);
    fft_cycles = 4 * RESET_CYCLES;
    for (int n = 0; n < fft_count; n++)
      fft_cycles += 1 + longint'(fft_list[n][147:140]);
    for (int i = 0; i < event_count; i++)
      fft_cycles += longint'(event_list[i][15:0]);
    #(fft_cycles * 2 * fft_half + IDLE_LIMIT * 4 * core_half);
    finish_run("watchdog");
  end

endmodule
