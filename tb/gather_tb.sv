module gather_tb;

  localparam int NB = 16;
  localparam int BW = $clog2(NB);
  localparam int SW = $clog2(NB * 256);

  // LIST SIZES AND RUN LIMITS
  localparam int CTX_LINES = 73;
  localparam int WRITE_MAX = 1 << 16;
  localparam int TRACE_MAX = 1 << 16;
  localparam int LANE_MAX = 1 << 14;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_LIMIT = 20000;     // cycles after the trace for the lanes to drain
  localparam int ERROR_LIMIT = 20;

  // SETTINGS
  string test;
  real period_ns;
  realtime half_period;
  bit settings_ready = 1'b0;
  bit loaded = 1'b0;
  logic clk = 1'b0;

  function automatic string case_file(string name);
    return {"tests/cases/", test, "/", name};
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.01725;
    half_period = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    settings_ready = 1'b1;
    forever #(half_period) clk = ~clk;
  end

  // OCCASION CONTEXT
  logic [SW-1:0] ctx_base;
  logic [1:0] ctx_duration;
  logic [2:0] ctx_bundle;
  logic [2:0] ctx_interleave;
  logic [7:0] ctx_columns;
  logic [8:0] ctx_bundles;
  logic [8:0] ctx_shift;
  logic ctx_interleaved;
  logic [3:0] ctx_tag;
  logic [5:0] ctx_first_cand [5];
  logic [4:0] ctx_num_cand [5];
  logic [287:0] ctx_cand_start;
  logic [134:0] ctx_mask;
  logic [101:0] ctx_prefix;

  // CASE FILES
  // The per-cycle lists have no valid bit of their own, so each is one bit
  // wider than its file and that bit is set before reading. It marks the
  // entries that the file did not fill.
  logic [31:0] params [4];
  logic [135:0] context_lines [CTX_LINES + 1];
  logic [80:0] write_list [WRITE_MAX];
  logic [8:0] ready_list [TRACE_MAX];
  logic [60:0] trace_list [TRACE_MAX];
  int prefill = 0;
  int trace_cycles = 0;
  int write_count = 0;
  int ready_count = 0;

  initial begin
    wait (settings_ready);
    for (int n = 0; n < 4; n++) params[n] = '0;
    for (int n = 0; n <= CTX_LINES; n++) context_lines[n] = '0;
    for (int n = 0; n < WRITE_MAX; n++) write_list[n] = {1'b1, 80'd0};
    for (int n = 0; n < TRACE_MAX; n++) ready_list[n] = {1'b1, 8'd0};
    for (int n = 0; n < TRACE_MAX; n++) trace_list[n] = {1'b1, 60'd0};
    $readmemh(case_file("gparams.hex"), params);
    $readmemh(case_file("gctx.hex"), context_lines);
    $readmemh(case_file("gwrite.hex"), write_list);
    $readmemh(case_file("gready.hex"), ready_list);
    $readmemh(case_file("gtrace.hex"), trace_list);
    prefill = int'(params[0][30:0]);
    trace_cycles = int'(params[1][30:0]);
    write_count = 0;
    while (write_count < WRITE_MAX && !write_list[write_count][80]) write_count++;
    ready_count = 0;
    while (ready_count < TRACE_MAX && !ready_list[ready_count][8]) ready_count++;
    $display("case %s: prefill %0d cycles, trace %0d cycles, %0d writer cycles, %0d ready cycles",
             test, prefill, trace_cycles, write_count, ready_count);
    if (params[2] != {1'b1, 31'(NB)} || !context_lines[CTX_LINES - 1][135] || context_lines[CTX_LINES][135] ||
        trace_cycles > TRACE_MAX || trace_list[trace_cycles - 1][60]) begin
      $display("case %s does not fit this bench: NB %0d, context lines or trace incomplete", test,
               params[2][30:0]);
      $display("BENCH FAIL");
      $finish;
    end
    ctx_base = context_lines[0][SW-1:0];
    ctx_duration = context_lines[1][1:0];
    ctx_bundle = context_lines[2][2:0];
    ctx_interleave = context_lines[3][2:0];
    ctx_columns = context_lines[4][7:0];
    ctx_bundles = context_lines[5][8:0];
    ctx_shift = context_lines[6][8:0];
    ctx_interleaved = context_lines[7][0];
    ctx_tag = context_lines[8][3:0];
    for (int e = 0; e < 5; e++) begin
      ctx_first_cand[e] = context_lines[9 + 2 * e][5:0];
      ctx_num_cand[e] = context_lines[10 + 2 * e][4:0];
    end
    for (int n = 0; n < 36; n++)
      ctx_cand_start[8*n +: 8] = context_lines[19 + n][7:0];
    ctx_mask = context_lines[55][134:0];
    for (int i = 0; i < 17; i++)
      ctx_prefix[6*i +: 6] = context_lines[56 + i][5:0];
    loaded = 1'b1;
  end

  // GATHER CORE
  logic rst = 1'b1;
  logic gather_start = 1'b0;
  logic wr_valid = 1'b0;
  logic [BW-1:0] wr_bank = '0;
  logic [7:0] wr_row = '0;
  logic [63:0] wr_data = '0;
  logic [4:0] lane_ready = '0;

  wire [4:0] grant;
  wire [4:0] req_valid;
  wire [5*BW-1:0] req_bank;
  wire [4:0] issue_valid;
  wire [39:0] issue_row;
  wire [39:0] issue_q;
  wire [4:0] tag_push;
  wire [29:0] tag_cand;
  wire [19:0] tag_occ;
  wire [49:0] tag_length;
  wire [4:0] done;
  wire [4:0] engine_busy;
  wire [39:0] rob_rdptr;
  wire [4:0] tag_full;
  wire [NB-1:0] bank_valid;
  wire [NB-1:0] bank_write;
  wire [3*NB-1:0] bank_engine;
  wire [NB-1:0] ram_ce;
  wire [NB-1:0] ram_we;
  wire [8*NB-1:0] ram_addr;
  wire [64*NB-1:0] ram_wdata;
  wire [64*NB-1:0] ram_rdata;
  wire [NB-1:0] read_valid;
  wire [3*NB-1:0] read_engine;
  wire [4:0] xbar_valid;
  wire [319:0] xbar_data;
  wire [4:0] lane_valid;
  wire [4:0] lane_first;
  wire [4:0] lane_last;
  wire [29:0] lane_cand;
  wire [19:0] lane_occ;
  wire [319:0] lane_data;
  wire [4:0] rob_busy;

  for (genvar e = 0; e < 5; e++) begin : g_engine
    gather_engine #(.NB(NB), .ENGINE(e)) u_engine (
      .clk             (clk),
      .rst             (rst),
      .gather_start    (gather_start),
      .ctx_base        (ctx_base),
      .ctx_duration    (ctx_duration),
      .ctx_bundle      (ctx_bundle),
      .ctx_interleave  (ctx_interleave),
      .ctx_columns     (ctx_columns),
      .ctx_bundles     (ctx_bundles),
      .ctx_shift       (ctx_shift),
      .ctx_interleaved (ctx_interleaved),
      .ctx_tag         (ctx_tag),
      .ctx_first_cand  (ctx_first_cand[e]),
      .ctx_num_cand    (ctx_num_cand[e]),
      .ctx_cand_start  (ctx_cand_start),
      .ctx_mask        (ctx_mask),
      .ctx_prefix      (ctx_prefix),
      .grant           (grant[e]),
      .rob_rdptr       (rob_rdptr[8*e +: 8]),
      .tag_full        (tag_full[e]),
      .req_valid       (req_valid[e]),
      .req_bank        (req_bank[BW*e +: BW]),
      .issue_valid     (issue_valid[e]),
      .issue_row       (issue_row[8*e +: 8]),
      .issue_q         (issue_q[8*e +: 8]),
      .tag_push        (tag_push[e]),
      .tag_cand        (tag_cand[6*e +: 6]),
      .tag_occ         (tag_occ[4*e +: 4]),
      .tag_length      (tag_length[10*e +: 10]),
      .done            (done[e]),
      .busy            (engine_busy[e])
    );

    reorder_buffer #(.LANE(e)) u_rob (
      .clk        (clk),
      .rst        (rst),
      .issue_valid(issue_valid[e]),
      .issue_q    (issue_q[8*e +: 8]),
      .wr_valid   (xbar_valid[e]),
      .wr_data    (xbar_data[64*e +: 64]),
      .tag_push   (tag_push[e]),
      .tag_cand   (tag_cand[6*e +: 6]),
      .tag_occ    (tag_occ[4*e +: 4]),
      .tag_length (tag_length[10*e +: 10]),
      .lane_ready (lane_ready[e]),
      .rdptr      (rob_rdptr[8*e +: 8]),
      .tag_full   (tag_full[e]),
      .lane_valid (lane_valid[e]),
      .lane_first (lane_first[e]),
      .lane_last  (lane_last[e]),
      .lane_cand  (lane_cand[6*e +: 6]),
      .lane_occ   (lane_occ[4*e +: 4]),
      .lane_data  (lane_data[64*e +: 64]),
      .busy       (rob_busy[e])
    );
  end

  bank_arbiter #(.NB(NB)) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .grant       (grant),
    .bank_valid  (bank_valid),
    .bank_write  (bank_write),
    .bank_engine (bank_engine)
  );

  for (genvar b = 0; b < NB; b++) begin : g_bank
    bank_port u_port (
      .clk         (clk),
      .rst         (rst),
      .bank_valid  (bank_valid[b]),
      .bank_write  (bank_write[b]),
      .bank_engine (bank_engine[3*b +: 3]),
      .wr_row      (wr_row),
      .wr_data     (wr_data),
      .issue_row   (issue_row),
      .ram_ce      (ram_ce[b]),
      .ram_we      (ram_we[b]),
      .ram_addr    (ram_addr[8*b +: 8]),
      .ram_wdata   (ram_wdata[64*b +: 64]),
      .read_valid  (read_valid[b]),
      .read_engine (read_engine[3*b +: 3])
    );

    grid_bank u_bank (
      .clk   (clk),
      .rst   (rst),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[8*b +: 8]),
      .wdata (ram_wdata[64*b +: 64]),
      .rdata (ram_rdata[64*b +: 64])
    );
  end

  read_xbar #(.NB(NB)) u_xbar (
    .clk         (clk),
    .rst         (rst),
    .rdata       (ram_rdata),
    .read_valid  (read_valid),
    .read_engine (read_engine),
    .lane_valid  (xbar_valid),
    .lane_data   (xbar_data)
  );

  // DRIVER
  // Cycle 0 is the first cycle out of reset. Inputs change at the falling
  // edge in the middle of their cycle and outputs are sampled at the rising
  // edge that ends it, so every check reads the cycle that ends.
  int cycle = -1;
  bit started = 1'b0;

  initial begin
    wait (loaded);
    repeat (RESET_CYCLES) @(posedge clk);
    started = 1'b1;
  end

  always @(negedge clk)
    if (started) begin
      cycle = cycle + 1;
      rst = 1'b0;
      if (cycle < write_count) begin
        wr_valid = write_list[cycle][77];
        wr_bank = write_list[cycle][BW+71:72];
      end else
        wr_valid = 1'b0;
      if (cycle > 0 && cycle <= write_count) begin
        wr_row = write_list[cycle - 1][71:64];
        wr_data = write_list[cycle - 1][63:0];
      end
      gather_start = cycle == prefill;
      if (cycle >= prefill && cycle - prefill < ready_count)
        lane_ready = ready_list[cycle - prefill][4:0];
      else
        lane_ready = 5'h1f;
    end

  // GRANT TRACE
  // The arbiter's registered outputs seen in cycle c are the grants of
  // cycle c - 1, which is trace line c - 1 - S. Outside the trace no engine
  // may be granted.
  int trace_errors = 0;
  int trace_checked = 0;
  int engine_grants = 0;
  int first_grant = -1;
  int last_grant = -1;

  always @(posedge clk) begin
    int line;
    bit writer_valid;
    int writer_bank;
    int engine;
    int expected_engine;
    bit mismatch;
    if (started && cycle >= 1) begin
      line = cycle - 1 - prefill;
      writer_valid = 1'b0;
      writer_bank = 0;
      mismatch = 1'b0;
      for (int b = 0; b < NB; b++)
        if (bank_valid[b] === 1'b1 && bank_write[b] === 1'b1) begin
          writer_valid = 1'b1;
          writer_bank = b;
        end
      if (line >= 0 && line < trace_cycles) begin
        trace_checked++;
        if (writer_valid !== trace_list[line][59] ||
            (writer_valid && writer_bank != int'(trace_list[line][58:54]))) begin
          if (trace_errors < ERROR_LIMIT)
            $display("trace cycle %0d (trace line %0d): expected writer %b bank %0d, got writer %b bank %0d",
                     cycle - 1, line, trace_list[line][59], trace_list[line][58:54], writer_valid, writer_bank);
          mismatch = 1'b1;
        end
      end
      for (int b = 0; b < NB; b++) begin
        if (bank_valid[b] === 1'b1 && bank_write[b] === 1'b0)
          engine = int'(bank_engine[3*b +: 3]);
        else if (bank_valid[b] === 1'b0 || bank_write[b] === 1'b1)
          engine = 7;
        else
          engine = -1;
        if (engine >= 0 && engine < 7) begin
          engine_grants++;
          if (first_grant < 0)
            first_grant = cycle - 1;
          last_grant = cycle - 1;
        end
        expected_engine = line >= 0 && line < trace_cycles ? int'(trace_list[line][3*b +: 3]) : 7;
        if (engine != expected_engine) begin
          if (trace_errors < ERROR_LIMIT)
            $display("trace cycle %0d (trace line %0d) bank %0d: expected engine %0d, got %0d", cycle - 1, line,
                     b, expected_engine, engine);
          mismatch = 1'b1;
        end
      end
      if (mismatch)
        trace_errors++;
    end
  end

  // LANES
  wire [4:0] lane_consumed;
  int lane_errors [5] = '{default: 0};

  for (genvar i = 0; i < 5; i++) begin : g_lane
    logic [79:0] expected [LANE_MAX];
    int count = 0;
    int next = 0;
    wire [75:0] beat = {lane_first[i], lane_last[i], lane_cand[6*i +: 6], lane_occ[4*i +: 4],
                        lane_data[64*i +: 64]};

    assign lane_consumed[i] = count == next;

    initial begin
      wait (settings_ready);
      for (int n = 0; n < LANE_MAX; n++) expected[n] = '0;
      $readmemh(case_file($sformatf("glane%0d.hex", i)), expected);
      count = 0;
      while (count < LANE_MAX && expected[count][76] === 1'b1) count++;
    end

    always @(posedge clk)
      if (started && cycle >= 0 && lane_valid[i] !== 1'b0 && lane_ready[i]) begin
        if (next >= count || beat !== expected[next][75:0]) begin
          if (lane_errors[i] < ERROR_LIMIT)
            $display("lane %0d cycle S+%0d beat %0d: expected %h, got valid %b first %b last %b cand %0d occ %h data %h",
                     i, cycle - prefill, next, next < count ? expected[next][75:0] : 76'd0,
                     lane_valid[i], beat[75], beat[74], beat[73:68], beat[67:64], beat[63:0]);
          lane_errors[i]++;
        end
        next++;
      end
  end

  // END OF RUN
  initial begin
    int errors;
    wait (loaded);
    wait (cycle > prefill + trace_cycles);
    while (lane_consumed != 5'h1f && cycle < prefill + trace_cycles + DRAIN_LIMIT)
      @(posedge clk);
    repeat (100) @(posedge clk);
    errors = trace_errors;
    $display("grant trace: %0d cycles compared, %0d with a mismatch", trace_checked, trace_errors);
    for (int i = 0; i < 5; i++) begin
      errors += lane_errors[i];
      $display("lane %0d: %0d errors", i, lane_errors[i]);
    end
    if (lane_consumed != 5'h1f) begin
      $display("lanes not drained: %b", ~lane_consumed);
      errors++;
    end
    if (done !== 5'h1f) begin
      $display("engines not done: %b", ~done);
      errors++;
    end
    if (last_grant >= first_grant && first_grant >= 0) begin
      $display("engine grants: %0d from cycle %0d to %0d", engine_grants, first_grant, last_grant);
      $display("FIGURE gather_re_per_cycle %.3f", engine_grants * 1.0 / (last_grant - first_grant + 1));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    wait (cycle > prefill + trace_cycles + DRAIN_LIMIT + 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
