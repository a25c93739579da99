module phase_case_tb;

  // LIST SIZES AND RUN LIMITS
  localparam int CFG_MAX = 4096;
  localparam int FFT_MAX = 1 << 18;
  localparam int LANE_MAX = 1 << 16;
  localparam int PDSCH_MAX = 1 << 18;
  localparam int STATUS_MAX = 256;
  localparam int IDLE_LIMIT = 50000;      // core cycles without a transfer once the inputs are sent
  localparam int DRAIN_CYCLES = 2000;
  localparam int ERROR_LIMIT = 10;

  // SETTINGS
  // The FFT clock runs off twice the core period by a fraction drawn from the seed, between slow_ppm
  // slow and fast_ppm fast, and starts at a random offset, so that the input FIFO's pointer
  // crossings slip through every phase during a run. Only a fast FFT clock brings two REs closer
  // than two core cycles.
  string test;
  int unsigned seed = 1;
  int slow_ppm = 2000;
  int fast_ppm = 2000;
  int ready_lanes = 0;                    // lanes whose ready drops at random
  int ready_percent = 70;
  int fifo_view_limit = 11;               // FIFO entries in flight as the write side sees them
  real latency_limit = 11.0;              // fft_clk cycles from the port register to the PDSCH transfer
  int core_half_ps = 509;
  longint fft_half_fs;
  int fft_offset_ps;
  bit settings_ready = 1'b0;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic core_clk = 1'b0;
  logic fft_clk = 1'b0;

  function automatic string case_file(string name);
    return {"tests/cases/", test, "/", name};
  endfunction

  initial begin
    int ppm;
    if (!$value$plusargs("test=%s", test)) begin
      $display("PHASE FAIL no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slow_ppm=%d", slow_ppm));
    void'($value$plusargs("fast_ppm=%d", fast_ppm));
    void'($value$plusargs("ready_lanes=%h", ready_lanes));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("fifo_view_limit=%d", fifo_view_limit));
    void'($value$plusargs("latency_limit=%f", latency_limit));
    random_state = next_random(32'h2545f491 ^ (seed * 32'h9e3779b9));
    ppm = int'(random_state % (slow_ppm + fast_ppm + 1)) - fast_ppm;
    fft_half_fs = longint'(2 * core_half_ps) * (1000000 + ppm) / 1000;
    random_state = next_random(random_state);
    fft_offset_ps = int'(random_state % (4 * core_half_ps));
    settings_ready = 1'b1;
    $display("phase run %s seed %0d: core_clk %0d ps, fft_clk %.3f ps (%0d ppm), offset %0d ps, lanes %h at %0d%%",
             test, seed, 2 * core_half_ps, fft_half_fs / 500.0, ppm, fft_offset_ps, ready_lanes, ready_percent);
    fork
      forever #(core_half_ps * 1ps) core_clk = ~core_clk;
      begin
        // Each half period is rounded to the picosecond from a running sum, so the average
        // period is exact to the femtosecond.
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
  logic [4:0] pdcch_ready = 5'h1f;
  logic pdsch_ready = 1'b1;               // held high, which the latency bound assumes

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // CASE FILES
  logic [51:0] cfg_list [CFG_MAX];
  logic [151:0] fft_list [FFT_MAX];
  logic [47:0] event_list [1];
  logic [139:0] pdsch_list [PDSCH_MAX];
  logic [79:0] lane_list [5][LANE_MAX];
  logic [7:0] status_list [STATUS_MAX];
  logic [7:0] flags_list [1];
  bit status_used [STATUS_MAX];
  int cfg_count = 0;
  int fft_count = 0;
  int pdsch_count = 0;
  int lane_count [5] = '{default: 0};
  int status_total = 0;
  int setup_errors = 0;
  bit loaded = 1'b0;

  // The bench plays a case as it stands. Resets, stalls and blocks that may be cut short are the
  // locked bench's work, so a case that holds them fails here.
  initial begin
    wait (settings_ready);
    for (int n = 0; n < CFG_MAX; n++) cfg_list[n] = '0;
    for (int n = 0; n < FFT_MAX; n++) fft_list[n] = '0;
    for (int n = 0; n < PDSCH_MAX; n++) pdsch_list[n] = '0;
    for (int i = 0; i < 5; i++)
      for (int n = 0; n < LANE_MAX; n++) lane_list[i][n] = '0;
    for (int n = 0; n < STATUS_MAX; n++) status_list[n] = '0;
    event_list[0] = '0;
    flags_list[0] = 'x;
    $readmemh(case_file("cfg.hex"), cfg_list);
    $readmemh(case_file("fft.hex"), fft_list);
    $readmemh(case_file("event.hex"), event_list);
    $readmemh(case_file("pdsch.hex"), pdsch_list);
    $readmemh(case_file("status.hex"), status_list);
    $readmemh(case_file("flags.hex"), flags_list);
    for (int i = 0; i < 5; i++)
      $readmemh(case_file($sformatf("lane%0d.hex", i)), lane_list[i]);
    while (cfg_count < CFG_MAX && cfg_list[cfg_count][50] === 1'b1) cfg_count++;
    while (fft_count < FFT_MAX && fft_list[fft_count][148] === 1'b1) fft_count++;
    while (pdsch_count < PDSCH_MAX && pdsch_list[pdsch_count][137] === 1'b1) pdsch_count++;
    while (status_total < STATUS_MAX && status_list[status_total][7] === 1'b1) status_total++;
    for (int i = 0; i < 5; i++)
      while (lane_count[i] < LANE_MAX && lane_list[i][lane_count[i]][76] === 1'b1) lane_count[i]++;
    if (event_list[0][44] !== 1'b0) begin
      $display("case %s has events, which this bench does not play", test);
      setup_errors++;
    end
    for (int n = 0; n < pdsch_count; n++)
      if (pdsch_list[n][136]) begin
        $display("case %s has a block that may be cut short, which this bench does not take", test);
        setup_errors++;
        break;
      end
    if (fft_count == 0 || $isunknown(flags_list[0])) begin
      $display("case %s is missing or has no expected flags", test);
      setup_errors++;
    end
    $display("case %s: %0d config words, %0d REs, %0d PDSCH REs, %0d reports", test, cfg_count, fft_count,
             pdsch_count, status_total);
    loaded = 1'b1;
  end

  // FFT DRIVER
  int blocks_started = 0;
  bit fft_done = 1'b0;

  initial begin
    wait (loaded);
    repeat (16) @(negedge fft_clk);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    repeat (16) @(negedge fft_clk);
    for (int n = 0; n < fft_count; n++) begin
      repeat (int'(fft_list[n][147:140])) begin
        @(negedge fft_clk);
        fft_valid = 1'b0;
      end
      @(negedge fft_clk);
      fft_valid = 1'b1;
      fft_first = fft_list[n][139];
      fft_carrier = fft_list[n][138:137];
      fft_slot = fft_list[n][136:132];
      fft_symbol = fft_list[n][131:128];
      fft_data = fft_list[n][127:0];
      if (fft_list[n][139])
        blocks_started++;
    end
    @(negedge fft_clk);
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

  // LANE READIES
  always @(negedge core_clk)
    for (int i = 0; i < 5; i++) begin
      random_state = next_random(random_state);
      pdcch_ready[i] = !ready_lanes[i] || random_state % 100 < ready_percent;
    end

  // OUTPUT CHECKS
  int lane_next [5] = '{default: 0};
  int pdsch_next = 0;
  int status_seen = 0;
  int errors = 0;
  int idle_cycles = 0;
  int core_cycle = 0;

  task automatic miss(string text);
    if (errors < ERROR_LIMIT)
      $display("cycle %0d: %s", core_cycle, text);
    errors++;
  endtask

  always @(posedge core_clk) begin
    bit moved;
    bit found;
    logic [75:0] beat;
    core_cycle++;
    moved = (cfg_valid && cfg_ready === 1'b1) || status_valid === 1'b1;

    for (int i = 0; i < 5; i++)
      if (core_rst_n && pdcch_valid[i] === 1'b1 && pdcch_ready[i]) begin
        beat = {pdcch_first[i], pdcch_last[i], pdcch_cand[6*i +: 6], pdcch_occ[4*i +: 4], pdcch_data[64*i +: 64]};
        if (lane_next[i] >= lane_count[i])
          miss($sformatf("lane %0d beat %0d not expected", i, lane_next[i]));
        else if (beat !== lane_list[i][lane_next[i]][75:0])
          miss($sformatf("lane %0d beat %0d: expected %h, got %h", i, lane_next[i],
                         lane_list[i][lane_next[i]][75:0], beat));
        lane_next[i]++;
        moved = 1'b1;
      end

    if (core_rst_n && pdsch_valid === 1'b1) begin
      if (pdsch_next >= pdsch_count)
        miss($sformatf("pdsch RE %0d not expected (carrier %0d symbol %0d)", pdsch_next, pdsch_carrier, pdsch_symbol));
      else if ({pdsch_first, pdsch_dmrs, pdsch_carrier, pdsch_symbol, pdsch_data} !== pdsch_list[pdsch_next][135:0])
        miss($sformatf("pdsch RE %0d: expected first %b carrier %0d symbol %0d data %h, got first %b carrier %0d symbol %0d data %h",
                       pdsch_next, pdsch_list[pdsch_next][135], pdsch_list[pdsch_next][133:132],
                       pdsch_list[pdsch_next][131:128], pdsch_list[pdsch_next][127:0], pdsch_first,
                       pdsch_carrier, pdsch_symbol, pdsch_data));
      pdsch_next++;
      moved = 1'b1;
    end

    if (core_rst_n && status_valid === 1'b1) begin
      found = 1'b0;
      for (int k = 0; k < status_total && !found; k++)
        if (!status_used[k] && status_list[k][6:0] === {status_event, status_carrier, status_count}) begin
          status_used[k] = 1'b1;
          found = 1'b1;
        end
      if (found)
        status_seen++;
      else
        miss($sformatf("report not expected (event %0d carrier %0d count %0d)", status_event, status_carrier,
                       status_count));
    end

    idle_cycles = moved ? 0 : idle_cycles + 1;
  end

  // FIFO FILL
  // The view counts the entry in the write register, because the write side's full check counts it too.
  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int b = 3; b >= 0; b--)
      value[b] = value[b + 1] ^ gray[b];
    return value;
  endfunction

  int fifo_view_peak = 0;
  int fifo_held_peak = 0;

  always @(posedge fft_clk)
    if (!dut.u_fft_fifo.core_reset_fft) begin
      int view;
      view = int'(5'(dut.u_fft_fifo.wr_ptr_next - gray_to_binary(dut.u_fft_fifo.rd_gray_sync)));
      if (view > fifo_view_peak)
        fifo_view_peak = view;
    end

  always @(posedge fft_clk or posedge core_clk)
    if (!dut.u_fft_fifo.core_reset_fft && !dut.u_fft_fifo.core_reset) begin
      int held;
      held = int'(5'(dut.u_fft_fifo.wr_ptr_q - dut.u_fft_fifo.rd_ptr_q));
      if (held > fifo_held_peak)
        fifo_held_peak = held;
    end

  // PDSCH LATENCY
  // REs are matched by their data, which the cases draw at random. Only the filler REs repeat
  // (all zero), and they are never forwarded.
  realtime sampled_at [logic [127:0]][$];
  realtime latency_peak = 0.0;
  int latency_count = 0;
  int ready_low_cycles = 0;

  always @(posedge fft_clk)
    if (core_rst_n && fft_rst_n && fft_valid)
      sampled_at[fft_data].push_back($realtime);

  always @(posedge core_clk)
    if (core_rst_n) begin
      if (!pdsch_ready)
        ready_low_cycles++;
      if (pdsch_valid === 1'b1 && pdsch_ready && sampled_at.exists(pdsch_data) && sampled_at[pdsch_data].size() > 0) begin
        realtime latency;
        latency = ($realtime - sampled_at[pdsch_data].pop_front()) * 1.0e6 / (2 * fft_half_fs);
        if (latency > latency_peak)
          latency_peak = latency;
        latency_count++;
      end
    end

  function automatic string bound_failures();
    string text = "";
    if (fifo_view_peak > fifo_view_limit)
      text = $sformatf("fifo view %0d above %0d", fifo_view_peak, fifo_view_limit);
    if (ready_low_cycles == 0 && latency_peak > latency_limit)
      text = {text, text.len() > 0 ? ", " : "", $sformatf("latency %.2f above %.1f fft cycles", latency_peak, latency_limit)};
    return text;
  endfunction

  // END OF RUN
  function automatic bit all_consumed();
    for (int i = 0; i < 5; i++)
      if (lane_next[i] < lane_count[i]) return 1'b0;
    return pdsch_next >= pdsch_count && status_seen == status_total;
  endfunction

  task automatic finish_run(string reason);
    string failures;
    if (reason.len() > 0)
      $display("stopped: %s", reason);
    for (int i = 0; i < 5; i++)
      $display("lane %0d: %0d of %0d beats", i, lane_next[i], lane_count[i]);
    $display("pdsch: %0d of %0d REs", pdsch_next, pdsch_count);
    $display("status: %0d of %0d reports", status_seen, status_total);
    if (status_flags !== flags_list[0]) begin
      $display("status_flags %h, expected %h", status_flags, flags_list[0]);
      errors++;
    end
    $display("FIGURE fifo_view_peak %0d", fifo_view_peak);
    $display("FIGURE fifo_held_peak %0d", fifo_held_peak);
    if (latency_count == 0)
      $display("FIGURE pdsch_latency_fft none, no PDSCH RE left the port");
    else if (ready_low_cycles > 0)
      $display("FIGURE pdsch_latency_fft %.2f over %0d REs, not judged, pdsch_ready low in %0d cycles", latency_peak,
               latency_count, ready_low_cycles);
    else
      $display("FIGURE pdsch_latency_fft %.2f over %0d REs", latency_peak, latency_count);
    failures = bound_failures();
    if (reason.len() == 0 && errors == 0 && setup_errors == 0 && all_consumed() && failures.len() == 0)
      $display("PHASE PASS %s seed %0d", test, seed);
    else
      $display("PHASE FAIL %s seed %0d%s%s", test, seed, failures.len() > 0 ? ": " : "", failures);
    $finish;
  endtask

  initial begin
    wait (loaded);
    if (setup_errors > 0)
      finish_run("case not playable");
    wait (fft_done && cfg_done);
    forever begin
      @(posedge core_clk);
      if (errors >= ERROR_LIMIT)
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
  initial begin
    longint fft_cycles;
    wait (loaded);
    fft_cycles = 64;
    for (int n = 0; n < fft_count; n++)
      fft_cycles += 1 + longint'(fft_list[n][147:140]);
    #((fft_cycles * 2 * fft_half_fs / 1000 + 4 * IDLE_LIMIT * core_half_ps) * 1ps);
    finish_run("watchdog");
  end

endmodule
