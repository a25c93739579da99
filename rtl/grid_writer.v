// Grid writer: occasion contexts, ring allocation, REG-to-slot mapping, bank writes and status reports.
module grid_writer #(
  parameter NB = 16
) (
  input  wire            clk,
  input  wire            rst,
  input  wire            active,
  output wire            busy,
  output wire            write_busy,      // a bank write is in the pipeline
  output wire            gather_wake,     // a gather starts next cycle or runs

  // classifier queue
  input  wire            wq_valid,
  output wire            wq_ready,
  input  wire            wq_event,
  input  wire [3:0]      wq_mask,
  input  wire [3:0]      wq_index,
  input  wire [63:0]     wq_data,
  output wire            block_ack,

  // candidate generator result
  output wire            ctx_available,
  input  wire            res_valid,
  output wire            res_taken,
  input  wire            res_rejected,
  input  wire [1:0]      res_carrier,
  input  wire [1:0]      res_count,
  input  wire [4:0]      res_slot,
  input  wire [3:0]      res_first,
  input  wire [1:0]      res_duration,
  input  wire [2:0]      res_bundle,
  input  wire [2:0]      res_interleave,
  input  wire            res_interleaved,
  input  wire [7:0]      res_columns,
  input  wire [8:0]      res_bundles,
  input  wire [8:0]      res_shift,
  input  wire [2:0]      res_rstart,
  input  wire [7:0]      res_cstart,
  input  wire [5:0]      res_used,
  input  wire [44:0]     res_bitmap,
  input  wire [134:0]    res_mask,
  input  wire [101:0]    res_prefix,
  input  wire [287:0]    res_cand_start,
  input  wire [29:0]     res_first_cand,
  input  wire [24:0]     res_num_cand,

  // contexts seen by the classifier
  output wire [3:0]      ctx_armed,
  output wire [3:0]      ctx_pending,
  output wire [7:0]      ctx_carrier,
  output wire [19:0]     ctx_slot,
  output wire [15:0]     ctx_first,
  output wire [7:0]      ctx_duration,
  output wire [179:0]    ctx_bitmap,

  // bank writes
  output wire                    wr_valid,
  output wire [$clog2(NB)-1:0]   wr_bank,
  output wire [7:0]              wr_row,
  output wire [63:0]             wr_data,

  // gather
  output wire                      gather_start,
  input  wire [4:0]                engine_done,
  output wire [$clog2(NB*256)-1:0] gather_base,
  output wire [1:0]                gather_duration,
  output wire [2:0]                gather_bundle,
  output wire [2:0]                gather_interleave,
  output wire [7:0]                gather_columns,
  output wire [8:0]                gather_bundles,
  output wire [8:0]                gather_shift,
  output wire                      gather_interleaved,
  output wire [3:0]                gather_tag,
  output wire [29:0]               gather_first_cand,
  output wire [24:0]               gather_num_cand,
  output wire [287:0]              gather_cand_start,
  output wire [134:0]              gather_mask,
  output wire [101:0]              gather_prefix,

  // status reports
  output wire            status_valid,
  output wire [2:0]      status_event,
  output wire [1:0]      status_carrier,
  output wire [1:0]      status_count
);

  localparam BW = $clog2(NB);
  localparam SW = $clog2(NB * 256);
  localparam integer SLOTS = NB * 256;
  localparam [SW:0] NS = SLOTS[SW:0];
  // Row of a slot by multiplication with a rounded-up reciprocal, exact for every slot below 2^SW.
  localparam K = SW + 5;
  localparam integer RECIP_INT = ((1 << K) + NB - 1) / NB;
  localparam [K:0] RECIP = RECIP_INT[K:0];
  localparam [SW+7:0] NB_WIDE = NB[SW+7:0];

  localparam [2:0] ST_FREE    = 3'd0;
  localparam [2:0] ST_PENDING = 3'd1;
  localparam [2:0] ST_ARMED   = 3'd2;
  localparam [2:0] ST_CLOSED  = 3'd3;
  localparam [2:0] ST_ENDED   = 3'd4;

  localparam [2:0] EV_DONE     = 3'd0;
  localparam [2:0] EV_DROPPED  = 3'd1;
  localparam [2:0] EV_ABORTED  = 3'd2;
  localparam [2:0] EV_SKIPPED  = 3'd3;
  localparam [2:0] EV_MISSED   = 3'd4;
  localparam [2:0] EV_REJECTED = 3'd5;

  integer n;
  integer y;

  // CONTEXT STORAGE
  reg [2:0]   st_q          [0:3];
  reg [2:0]   code_q        [0:3];
  reg         reported_q    [0:3];
  reg         holds_q       [0:3];     // owns ring slots
  reg [1:0]   carrier_q     [0:3];
  reg [1:0]   count_q       [0:3];
  reg [4:0]   slot_q        [0:3];
  reg [3:0]   first_q       [0:3];
  reg [1:0]   duration_q    [0:3];
  reg [2:0]   bundle_q      [0:3];
  reg [2:0]   interleave_q  [0:3];
  reg         interleaved_q [0:3];
  reg [7:0]   columns_q     [0:3];
  reg [8:0]   bundles_q     [0:3];
  reg [8:0]   shift_q       [0:3];
  reg [2:0]   rstart_q      [0:3];
  reg [7:0]   cstart_q      [0:3];
  reg [44:0]  bitmap_q      [0:3];
  reg [134:0] mask_q        [0:3];
  reg [101:0] prefix_q      [0:3];
  reg [287:0] cand_start_q  [0:3];
  reg [29:0]  first_cand_q  [0:3];
  reg [24:0]  num_cand_q    [0:3];
  reg [11:0]  need_q        [0:3];     // used CCEs times 54
  reg [2:0]   span_q        [0:3];     // P, RBs per bundle
  reg [4:0]   nine_n_q      [0:3];     // 9 * N
  reg [SW-1:0] base_q       [0:3];
  reg [11:0]  stored_q      [0:3];
  reg         last_started_q[0:3];
  reg [8:0]   time_first_q  [0:3];     // block time of the first CORESET symbol
  reg [8:0]   time_last_q   [0:3];     // block time of the last CORESET symbol
  reg [3:0]   older_q       [0:3];     // older_q[x][y]: x was accepted before y

  // per-block mapping state
  reg         blk_on_q      [0:3];
  reg [4:0]   t9_q          [0:3];     // 9 * t
  reg [2:0]   rb_pos_q      [0:3];
  reg [SW-1:0] rb_slot_q    [0:3];
  reg         used_cur_q    [0:3];

  reg        fill_q;         // a context was filled in the previous cycle
  reg [1:0]  fill_pick_q;
  reg [3:0] is_free;
  reg [3:0] is_pending;
  reg [3:0] is_armed;
  reg [3:0] is_closed;
  reg [3:0] is_ended;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      is_free[n]    = (st_q[n] == ST_FREE);
      is_pending[n] = (st_q[n] == ST_PENDING);
      is_armed[n]   = (st_q[n] == ST_ARMED);
      is_closed[n]  = (st_q[n] == ST_CLOSED);
      is_ended[n]   = (st_q[n] == ST_ENDED);
    end
  end

  // INPUT QUEUE
  reg [72:0] queue_q [0:3];
  reg [1:0]  q_head_q;
  reg [1:0]  q_tail_q;
  reg [2:0]  q_count_q;
  reg        q_pop;

  wire        q_valid = (q_count_q != 3'd0);
  wire [72:0] q_item  = queue_q[q_head_q];
  wire        q_event = q_item[72];
  wire [3:0]  q_mask  = q_item[71:68];
  wire [3:0]  q_index = q_item[67:64];
  wire [63:0] q_data  = q_item[63:0];
  wire        q_push  = wq_valid & wq_ready;

  assign wq_ready = active & (q_count_q != 3'd4);

  always @(posedge clk) begin
    if (rst) begin
      q_head_q  <= 2'd0;
      q_tail_q  <= 2'd0;
      q_count_q <= 3'd0;
    end else begin
      if (q_push)
        q_tail_q <= q_tail_q + 2'd1;
      if (q_pop)
        q_head_q <= q_head_q + 2'd1;
      q_count_q <= q_count_q + {2'd0, q_push} - {2'd0, q_pop};
    end
  end

  always @(posedge clk) begin
    if (q_push)
      queue_q[q_tail_q] <= {wq_event, wq_mask, wq_index, wq_data};
  end

  // BUNDLE LOOKAHEAD
  // Each context computes the slot of its next REG bundle while the current one streams, stepping
  // b' as (r, c) so that no divider is needed. Every symbol starts again at b = 0, so the first
  // bundle is computed once, relative to base, when the context is filled, and a block start only
  // adds base to it.
  reg  [3:0]    pre_fill;
  reg  [3:0]    pre_load;
  reg  [3:0]    pre_step;
  wire [3:0]    prepared;
  wire [3:0]    lookahead_busy;
  wire [3:0]    next_ready;
  wire [3:0]    next_used;
  wire [4*SW-1:0] next_slot;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_lookahead
      reg [2:0]  row_q;        // r
      reg [7:0]  col_q;        // c
      reg [4:0]  pipe_q;       // stage valid bits
      reg        relative_q;   // the pipeline computes the first bundle without base
      reg [8:0]  x_q;
      reg [7:0]  cce_q;
      reg [1:0]  xm_q;
      reg [1:0]  xm2_q;
      reg [7:0]  group_q;
      reg [5:0]  below_q;
      reg [2:0]  low_q;
      reg        used_q;
      reg        used2_q;
      reg        used3_q;
      reg [5:0]  rank_q;
      reg [SW:0] sum_q;
      reg [SW-1:0] bundle_slot_q;
      reg        bundle_used_q;
      reg        ready_q;
      reg [SW-1:0] first_rel_q;
      reg        first_used_q;
      reg        prepared_q;

      wire [2:0] r_eff = interleaved_q[g] ? interleave_q[g] : 3'd1;
      wire [7:0] c_eff = interleaved_q[g] ? columns_q[g] : bundles_q[g][7:0];
      wire last_col    = (col_q == c_eff - 8'd1);
      wire last_row    = (row_q == r_eff - 3'd1);
      wire [2:0] row_step = (last_col & last_row) ? 3'd0 : last_col ? row_q + 3'd1 : row_q;
      wire [7:0] col_step = last_col ? 8'd0 : col_q + 8'd1;
      wire [2:0] row_use  = pre_step[g] ? row_step : rstart_q[g];
      wire [7:0] col_use  = pre_step[g] ? col_step : cstart_q[g];
      wire [9:0] col_times_r = (r_eff == 3'd1) ? {2'd0, col_use} :
                               (r_eff == 3'd2) ? {1'b0, col_use, 1'b0} :
                               (r_eff == 3'd3) ? {2'd0, col_use} + {1'b0, col_use, 1'b0} :
                                                 {1'b0, col_use, 1'b0} + {col_use, 2'b00};
      wire [9:0] x_next = col_times_r + {7'd0, row_use};

      // x / 3 as (x * 683) >> 11, exact for x below 1024
      wire [18:0] third = x_q * 10'd683;
      wire [7:0]  j_two = third[18:11];
      wire [1:0]  j_two_times3 = j_two[1:0] + {j_two[0], 1'b0};
      wire [7:0]  cce_next = (bundle_q[g] == 3'd2) ? j_two : (bundle_q[g] == 3'd3) ? x_q[8:1] : x_q[7:0];
      wire [1:0]  xm_next  = (bundle_q[g] == 3'd2) ? (x_q[1:0] - j_two_times3) :
                             (bundle_q[g] == 3'd3) ? {1'b0, x_q[0]} : 2'd0;

      wire [255:0] mask_pad = {121'd0, mask_q[g]};
      wire [191:0] prefix_bits = {90'd0, prefix_q[g]};
      wire [7:0] group_bits = mask_pad[8*cce_q[7:3] +: 8];
      wire [7:0] low_bits   = group_q & ((8'd1 << low_q) - 8'd1);
      reg  [3:0] low_count;
      always @(*) begin
        low_count = 4'd0;
        for (y = 0; y < 8; y = y + 1)
          low_count = low_count + {3'd0, low_bits[y]};
      end

      reg  [5:0]    offset_q;     // 9 * L * (x mod 6/L), registered beside the rank
      wire [5:0]    reg_offset = (bundle_q[g] == 3'd2) ? (xm2_q == 2'd0 ? 6'd0 : xm2_q == 2'd1 ? 6'd18 : 6'd36) :
                                 (bundle_q[g] == 3'd3) ? (xm2_q[0] ? 6'd27 : 6'd0) : 6'd0;
      wire [11:0]   rank54     = {rank_q, 6'd0} - {3'd0, rank_q, 3'd0} - {5'd0, rank_q, 1'b0};
      wire [SW-1:0] sum_base   = relative_q ? {SW{1'b0}} : base_q[g];
      wire [SW:0]   sum_next   = {1'b0, sum_base} + {{(SW-11){1'b0}}, rank54} + {{(SW-5){1'b0}}, offset_q};
      wire [SW-1:0] sum_mod    = (sum_q >= NS) ? sum_q[SW-1:0] - NS[SW-1:0] : sum_q[SW-1:0];
      wire [SW:0]   first_sum  = {1'b0, base_q[g]} + {1'b0, first_rel_q};
      wire [SW-1:0] first_slot = (first_sum >= NS) ? first_sum[SW-1:0] - NS[SW-1:0] : first_sum[SW-1:0];

      always @(posedge clk) begin
        if (rst) begin
          pipe_q     <= 5'd0;
          ready_q    <= 1'b0;
          prepared_q <= 1'b0;
        end else begin
          // A block start loads the first bundle, and a result still in flight belongs to the old symbol.
          if (pre_load[g] | pre_fill[g])
            pipe_q <= {4'd0, pre_fill[g]};
          else
            pipe_q <= {pipe_q[3:0], pre_step[g]};
          if (pre_fill[g])
            prepared_q <= 1'b0;
          else if (pipe_q[4] & relative_q)
            prepared_q <= 1'b1;
          if (pre_load[g])
            ready_q <= 1'b1;
          else if (pre_step[g])
            ready_q <= 1'b0;
          else if (pipe_q[4] & ~relative_q)
            ready_q <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (pre_fill[g] | pre_step[g] | pre_load[g]) begin
          row_q <= row_use;
          col_q <= col_use;
        end
        if (pre_fill[g] | pre_step[g]) begin
          x_q        <= x_next[8:0];
          relative_q <= pre_fill[g];
        end
        cce_q   <= cce_next;
        xm_q    <= xm_next;
        group_q <= group_bits;
        below_q <= prefix_bits[6*cce_q[7:3] +: 6];
        low_q   <= cce_q[2:0];
        used_q  <= mask_pad[cce_q];
        xm2_q   <= xm_q;
        rank_q  <= below_q + {2'd0, low_count};
        used2_q <= used_q;
        offset_q <= reg_offset;
        used3_q <= used2_q;
        sum_q   <= sum_next;
        if (pipe_q[4] & relative_q) begin
          first_rel_q  <= sum_mod;
          first_used_q <= used3_q;
        end
        if (pre_load[g]) begin
          bundle_slot_q <= first_slot;
          bundle_used_q <= first_used_q;
        end else if (pipe_q[4] & ~relative_q) begin
          bundle_slot_q <= sum_mod;
          bundle_used_q <= used3_q;
        end
      end

      assign prepared[g]   = prepared_q;
      assign lookahead_busy[g] = (pipe_q != 5'd0) | pre_fill[g] | pre_step[g];
      assign next_ready[g] = ready_q;
      assign next_used[g]  = bundle_used_q;
      assign next_slot[SW*g +: SW] = bundle_slot_q;
    end
  endgenerate

  // RE MAPPING (W0)
  reg  [3:0] served_q;
  reg  [3:0] step_q;           // a context entered a new bundle in the previous cycle
  reg        ev_busy;
  wire [3:0] targets = q_mask & is_armed & {blk_on_q[3], blk_on_q[2], blk_on_q[1], blk_on_q[0]} & ~served_q;
  reg  [1:0] pick;
  always @(*) begin
    pick = 2'd0;
    if (targets[0])
      pick = 2'd0;
    else if (targets[1])
      pick = 2'd1;
    else if (targets[2])
      pick = 2'd2;
    else
      pick = 2'd3;
  end

  wire [3:0]    pick_bit   = 4'd1 << pick;
  wire          new_reg    = (q_index == 4'd0);
  wire          new_bundle = new_reg & (rb_pos_q[pick] == span_q[pick] - 3'd1);
  wire [SW-1:0] slot_a     = new_bundle ? next_slot[SW*pick +: SW] : rb_slot_q[pick];
  wire [5:0]    slot_b     = new_bundle ? {1'b0, t9_q[pick]} : new_reg ? {1'b0, nine_n_q[pick]} : {2'd0, q_index};
  wire [SW:0]   slot_sum   = {1'b0, slot_a} + {{(SW-5){1'b0}}, slot_b};
  wire [SW-1:0] slot_now   = (slot_sum >= NS) ? slot_sum[SW-1:0] - NS[SW-1:0] : slot_sum[SW-1:0];
  wire          used_now   = new_bundle ? next_used[pick] : used_cur_q[pick];
  wire          re_head    = q_valid & ~q_event & ~ev_busy;
  wire          re_wait    = new_bundle & ~next_ready[pick];
  wire          re_serve   = re_head & (targets != 4'd0) & ~re_wait;
  wire          re_last    = ((targets & ~pick_bit) == 4'd0);
  wire          re_drop    = re_head & (targets == 4'd0);

  // WRITE PIPELINE
  reg            w1_valid_q;
  reg [SW-1:0]   w1_slot_q;
  reg [63:0]     w1_data_q;
  reg [1:0]      w1_ctx_q;
  reg            w2_valid_q;
  reg [SW-1:0]   w2_slot_q;
  reg [7:0]      w2_row_q;
  reg [63:0]     w2_data_q;
  reg [1:0]      w2_ctx_q;
  reg            out_valid_q;
  reg [BW-1:0]   out_bank_q;
  reg [7:0]      out_row_q;
  reg [63:0]     out_data_q;
  reg [1:0]      out_ctx_q;
  reg [7:0]      issue_row_q;
  reg [63:0]     issue_data_q;

  wire [SW+K:0]  w1_product = w1_slot_q * RECIP;
  wire [SW+7:0]  w2_row_nb  = {{SW{1'b0}}, w2_row_q} * NB_WIDE;
  wire [SW-1:0]  w2_bank    = w2_slot_q - w2_row_nb[SW-1:0];

  always @(posedge clk) begin
    if (rst) begin
      w1_valid_q  <= 1'b0;
      w2_valid_q  <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      w1_valid_q  <= re_serve & used_now;
      w2_valid_q  <= w1_valid_q;
      out_valid_q <= w2_valid_q;
    end
  end

  always @(posedge clk) begin
    if (re_serve) begin
      w1_slot_q <= slot_now;
      w1_data_q <= q_data;
      w1_ctx_q  <= pick;
    end
    if (w1_valid_q) begin
      w2_slot_q <= w1_slot_q;
      w2_row_q  <= w1_product[K +: 8];
      w2_data_q <= w1_data_q;
      w2_ctx_q  <= w1_ctx_q;
    end
    if (w2_valid_q) begin
      out_bank_q <= w2_bank[BW-1:0];
      out_row_q  <= w2_row_q;
      out_data_q <= w2_data_q;
      out_ctx_q  <= w2_ctx_q;
    end
    if (out_valid_q) begin
      issue_row_q  <= out_row_q;
      issue_data_q <= out_data_q;
    end
  end

  assign wr_valid   = out_valid_q;
  assign wr_bank    = out_bank_q;
  assign wr_row     = issue_row_q;
  assign wr_data    = issue_data_q;
  assign write_busy = w1_valid_q | w2_valid_q | out_valid_q;

  // BLOCK START SEQUENCE
  reg  ev_arm_q;
  // Only one block start or cut can wait in the queue, because the classifier holds the next block
  // until it is acknowledged, so its fields are kept in registers from the push on.
  reg [1:0] ev_carrier;
  reg [4:0] ev_slot;
  reg [3:0] ev_symbol;
  reg [8:0] ev_time;

  always @(posedge clk) begin
    if (q_push & wq_event) begin
      ev_carrier <= wq_data[10:9];
      ev_slot    <= wq_data[8:4];
      ev_symbol  <= wq_data[3:0];
      ev_time    <= {wq_data[8:4], 4'd0} - {3'd0, wq_data[8:4], 1'b0} + {5'd0, wq_data[3:0]};
    end
  end

  always @(*) begin
    ev_busy = ev_arm_q | (q_valid & q_event);
  end

  // ring
  reg [SW:0]   free_q;
  reg [SW-1:0] alloc_q;
  reg [1:0]    order_q [0:3];     // contexts in arming order
  reg [1:0]    order_head_q;
  reg [2:0]    order_count_q;
  wire [1:0]   oldest = order_q[order_head_q];
  wire         ring_release = (order_count_q != 3'd0) & is_ended[oldest];

  // Block times are 14 * slot + symbol modulo 280, and a time is past when it lies 1 to 139 behind.

  function past;
    input [8:0] now;
    input [8:0] then;
    reg   [9:0] since;
    begin
      since = {1'b0, now} - {1'b0, then};
      if (since[9])
        since = since + 10'd280;
      past = (since != 10'd0) & (since < 10'd140);
    end
  endfunction

  // A block start no longer waits for the write pipeline, so a context whose last writes are still in
  // flight counts as complete. It becomes CLOSED when they land.
  reg [3:0] complete;
  reg [1:0] in_flight;
  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      in_flight   = {1'b0, w1_valid_q & (w1_ctx_q == n[1:0])} + {1'b0, w2_valid_q & (w2_ctx_q == n[1:0])}
                  + {1'b0, out_valid_q & (out_ctx_q == n[1:0])};
      complete[n] = (stored_q[n] + {10'd0, in_flight} == need_q[n]);
    end
  end

  // closing, arming and missing tests
  reg [3:0] close_now;
  reg [3:0] arm_cand;
  reg [3:0] miss_now;
  reg [3:0] on_block;
  reg [4:0] ctx_last;
  reg [2:0] carrier_armed;
  always @(*) begin
    carrier_armed = 3'd0;
    for (n = 0; n < 4; n = n + 1) begin
      ctx_last     = {1'b0, first_q[n]} + {3'd0, duration_q[n]} - 5'd1;
      close_now[n] = is_armed[n] & ~complete[n] & (last_started_q[n] | past(ev_time, time_last_q[n]));
      arm_cand[n]  = is_pending[n] & prepared[n] & q_mask[n] & (carrier_q[n] == ev_carrier) & (slot_q[n] == ev_slot)
                   & (first_q[n] == ev_symbol);
      miss_now[n]  = is_pending[n] & past(ev_time, time_first_q[n]);
      on_block[n]  = is_armed[n] & (carrier_q[n] == ev_carrier) & (slot_q[n] == ev_slot) & (ev_symbol >= first_q[n]) & ({1'b0, ev_symbol} <= ctx_last);
      if (is_armed[n] & ~complete[n] & (carrier_q[n] == ev_carrier))
        carrier_armed = carrier_armed + 3'd1;
    end
  end

  // Occasions that start together are armed in the order their commands were accepted.
  reg [3:0] arm_first;
  reg       arm_blocked;
  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      arm_blocked = 1'b0;
      for (y = 0; y < 4; y = y + 1)
        arm_blocked = arm_blocked | (arm_cand[y] & older_q[y][n]);
      arm_first[n] = arm_cand[n] & ~arm_blocked;
    end
  end

  reg [1:0] arm_pick;
  always @(*) begin
    arm_pick = 2'd0;
    if (arm_first[0])
      arm_pick = 2'd0;
    else if (arm_first[1])
      arm_pick = 2'd1;
    else if (arm_first[2])
      arm_pick = 2'd2;
    else
      arm_pick = 2'd3;
  end

  // The slots that the ring releases in this cycle count as free.
  wire [SW:0]   free_now     = free_q + (ring_release ? {{(SW-11){1'b0}}, need_q[oldest]} : {(SW+1){1'b0}});
  wire          arm_room     = (free_now >= {{(SW-11){1'b0}}, need_q[arm_pick]}) & (carrier_armed < 3'd2);
  wire [SW:0]   alloc_sum    = {1'b0, alloc_q} + {{(SW-11){1'b0}}, need_q[arm_pick]};
  wire [SW-1:0] alloc_next   = (alloc_sum >= NS) ? alloc_sum[SW-1:0] - NS[SW-1:0] : alloc_sum[SW-1:0];
  wire [1:0]    next_oldest  = order_q[order_head_q + 2'd1];
  wire          release_more = ring_release & (order_count_q >= 3'd2) & is_ended[next_oldest];
  wire          arm_now      = ev_arm_q & (arm_cand != 4'd0) & (arm_room | ~release_more);

  // Closing and missing are applied when the event reaches the head. Then one arming a cycle. An
  // occasion without room waits while more ENDED occasions are to release their slots after this cycle's
  // release, so that the occasions closed here free theirs first. The cycle that finds nothing left to
  // arm sets up the block and acknowledges it, the first one already when there is nothing to arm. A cut
  // waits for the write pipeline to drain and is acknowledged in the cycle it aborts the ARMED occasions.
  wire drained        = ~w1_valid_q & ~w2_valid_q & ~out_valid_q;
  wire q_cut          = q_event & q_data[11];
  wire ev_begin       = ~ev_arm_q & q_valid & q_event & ~q_cut;
  wire fft_reset_core = ~ev_arm_q & q_valid & q_cut & drained;
  wire ev_setup       = (ev_begin | ev_arm_q) & (arm_cand == 4'd0);

  always @(posedge clk) begin
    if (rst)
      ev_arm_q <= 1'b0;
    else if (ev_setup)
      ev_arm_q <= 1'b0;
    else if (ev_begin)
      ev_arm_q <= 1'b1;
  end

  reg ack_q;

  always @(posedge clk) begin
    if (rst)
      ack_q <= 1'b0;
    else
      ack_q <= ev_setup | fft_reset_core;
  end

  assign block_ack = ack_q;

  always @(*) begin
    q_pop = ev_setup | fft_reset_core | re_drop | (re_serve & re_last);
  end

  // A context closed in the setup cycle itself, or complete with its last writes in flight, is not on
  // the block.
  wire [3:0] setup_on = on_block & ~complete & ~(close_now & {4{ev_begin}});

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      pre_fill[n] = fill_q & (fill_pick_q == n[1:0]);
      pre_load[n] = ev_setup & setup_on[n];
      pre_step[n] = step_q[n];
    end
  end

  // GATHER CONTROL
  reg        running_q;
  reg        start_q;
  reg [1:0]  gather_ctx_q;
  reg [3:0]  gather_sel_q;     // gather_ctx_q, one-hot
  reg [1:0]  settle_q;
  wire       start_next = ~running_q & ~start_q & (order_count_q != 3'd0) & is_closed[oldest];
  wire       gather_end = running_q & (settle_q == 2'd0) & (engine_done == 5'h1f);

  always @(posedge clk) begin
    if (rst) begin
      running_q    <= 1'b0;
      start_q      <= 1'b0;
      settle_q     <= 2'd0;
      gather_sel_q <= 4'd0;
    end else begin
      start_q <= start_next;
      if (start_next) begin
        running_q    <= 1'b1;
        gather_ctx_q <= oldest;
        gather_sel_q <= 4'd1 << oldest;
        settle_q     <= 2'd2;
      end else if (gather_end)
        running_q <= 1'b0;
      if (settle_q != 2'd0)
        settle_q <= settle_q - 2'd1;
    end
  end

  assign gather_start = start_q;
  assign gather_wake  = start_next | start_q | running_q;

  // REPORTS
  reg [3:0] report_due;
  always @(*) begin
    for (n = 0; n < 4; n = n + 1)
      report_due[n] = is_ended[n] & ~reported_q[n];
  end

  wire [1:0] report_pick = report_due[0] ? 2'd0 : report_due[1] ? 2'd1 : report_due[2] ? 2'd2 : 2'd3;

  reg       status_valid_q;
  reg [2:0] status_event_q;
  reg [1:0] status_carrier_q;
  reg [1:0] status_count_q;

  always @(posedge clk) begin
    if (rst)
      status_valid_q <= 1'b0;
    else
      status_valid_q <= (report_due != 4'd0);
  end

  // The report fields are reset so that they are never unknown at the port, even before the first report.
  always @(posedge clk) begin
    if (rst) begin
      status_event_q   <= 3'd0;
      status_carrier_q <= 2'd0;
      status_count_q   <= 2'd0;
    end else if (report_due != 4'd0) begin
      status_event_q   <= code_q[report_pick];
      status_carrier_q <= carrier_q[report_pick];
      status_count_q   <= count_q[report_pick];
    end
  end

  assign status_valid   = status_valid_q & ~rst;
  assign status_event   = status_event_q;
  assign status_carrier = status_carrier_q;
  assign status_count   = status_count_q;

  // CONTEXT UPDATE
  wire [1:0] fill_pick = is_free[0] ? 2'd0 : is_free[1] ? 2'd1 : is_free[2] ? 2'd2 : 2'd3;
  wire       fill      = active & res_valid & (is_free != 4'd0);

  always @(posedge clk) begin
    if (rst)
      fill_q <= 1'b0;
    else
      fill_q <= fill & ~res_rejected;
    fill_pick_q <= fill_pick;
  end

  assign res_taken     = fill;
  assign ctx_available = (is_free != 4'd0);

  always @(posedge clk) begin
    if (rst) begin
      free_q        <= NS;
      alloc_q       <= {SW{1'b0}};
      order_head_q  <= 2'd0;
      order_count_q <= 3'd0;
      served_q      <= 4'd0;
      step_q        <= 4'd0;
      for (n = 0; n < 4; n = n + 1) begin
        st_q[n]           <= ST_FREE;
        code_q[n]         <= EV_DONE;
        reported_q[n]     <= 1'b0;
        holds_q[n]        <= 1'b0;
        stored_q[n]       <= 12'd0;
        older_q[n]        <= 4'd0;
        last_started_q[n] <= 1'b0;
        blk_on_q[n]       <= 1'b0;
        rb_pos_q[n]       <= 3'd0;
      end
    end else begin
      // new contexts from the candidate generator
      if (fill) begin
        st_q[fill_pick]       <= res_rejected ? ST_ENDED : ST_PENDING;
        code_q[fill_pick]     <= EV_REJECTED;
        reported_q[fill_pick] <= 1'b0;
        holds_q[fill_pick]    <= 1'b0;
        for (n = 0; n < 4; n = n + 1) begin
          older_q[n][fill_pick] <= ~is_free[n];
          older_q[fill_pick][n] <= 1'b0;
        end
      end

      // reports
      if (report_due != 4'd0)
        reported_q[report_pick] <= 1'b1;
      for (n = 0; n < 4; n = n + 1) begin
        if (is_ended[n] & reported_q[n] & ~holds_q[n])
          st_q[n] <= ST_FREE;
      end

      // stored count and closing by count
      if (out_valid_q & is_armed[out_ctx_q])
        stored_q[out_ctx_q] <= stored_q[out_ctx_q] + 12'd1;
      for (n = 0; n < 4; n = n + 1) begin
        if (is_armed[n] & (stored_q[n] == need_q[n]))
          st_q[n] <= ST_CLOSED;
      end

      // block start
      if (ev_begin) begin
        for (n = 0; n < 4; n = n + 1) begin
          if (close_now[n]) begin
            st_q[n]   <= ST_ENDED;
            code_q[n] <= EV_DROPPED;
          end
        end
      end
      if (arm_now) begin
        if (arm_room) begin
          st_q[arm_pick]           <= ST_ARMED;
          holds_q[arm_pick]        <= 1'b1;
          base_q[arm_pick]         <= alloc_q;
          stored_q[arm_pick]       <= 12'd0;
          last_started_q[arm_pick] <= 1'b0;
          alloc_q                  <= alloc_next;
          order_q[order_head_q + order_count_q[1:0]] <= arm_pick;
        end else begin
          st_q[arm_pick]   <= ST_ENDED;
          code_q[arm_pick] <= EV_SKIPPED;
        end
      end
      if (ev_begin) begin
        for (n = 0; n < 4; n = n + 1) begin
          if (miss_now[n]) begin
            st_q[n]   <= ST_ENDED;
            code_q[n] <= EV_MISSED;
          end
        end
      end
      if (ev_setup) begin
        for (n = 0; n < 4; n = n + 1) begin
          blk_on_q[n] <= setup_on[n];
          if (setup_on[n]) begin
            t9_q[n]     <= {ev_symbol[1:0] - first_q[n][1:0], 3'd0} + {3'd0, ev_symbol[1:0] - first_q[n][1:0]};
            rb_pos_q[n] <= span_q[n] - 3'd1;
            if ({1'b0, ev_symbol} == {1'b0, first_q[n]} + {3'd0, duration_q[n]} - 5'd1)
              last_started_q[n] <= 1'b1;
          end
        end
      end

      // RE mapping
      step_q <= (re_serve & new_bundle) ? pick_bit : 4'd0;
      if (q_pop)
        served_q <= 4'd0;
      else if (re_serve)
        served_q <= served_q | pick_bit;
      if (re_serve) begin
        if (new_reg)
          rb_slot_q[pick] <= slot_now;
        if (new_bundle) begin
          rb_pos_q[pick]   <= 3'd0;
          used_cur_q[pick] <= next_used[pick];
        end else if (new_reg)
          rb_pos_q[pick] <= rb_pos_q[pick] + 3'd1;
      end

      // gather end
      if (gather_end) begin
        st_q[gather_ctx_q]   <= ST_ENDED;
        code_q[gather_ctx_q] <= EV_DONE;
      end

      // ring_release in arming order
      if (ring_release)
        holds_q[oldest] <= 1'b0;

      // FFT reset aborts every armed context that still lacks REs
      if (fft_reset_core) begin
        for (n = 0; n < 4; n = n + 1) begin
          if (is_armed[n] & (stored_q[n] != need_q[n])) begin
            st_q[n]   <= ST_ENDED;
            code_q[n] <= EV_ABORTED;
          end
        end
      end

      free_q <= free_q + (ring_release ? {{(SW-11){1'b0}}, need_q[oldest]} : {(SW+1){1'b0}})
                       - ((arm_now & arm_room) ? {{(SW-11){1'b0}}, need_q[arm_pick]} : {(SW+1){1'b0}});
      if (ring_release)
        order_head_q <= order_head_q + 2'd1;
      order_count_q <= order_count_q + {2'd0, arm_now & arm_room} - {2'd0, ring_release};
    end
  end

  // parameters copied from the candidate generator
  always @(posedge clk) begin
    if (fill) begin
      carrier_q[fill_pick]     <= res_carrier;
      count_q[fill_pick]       <= res_count;
      slot_q[fill_pick]        <= res_slot;
      first_q[fill_pick]       <= res_first;
      duration_q[fill_pick]    <= res_duration;
      bundle_q[fill_pick]      <= res_bundle;
      interleave_q[fill_pick]  <= res_interleave;
      interleaved_q[fill_pick] <= res_interleaved;
      columns_q[fill_pick]     <= res_columns;
      bundles_q[fill_pick]     <= res_bundles;
      shift_q[fill_pick]       <= res_shift;
      rstart_q[fill_pick]      <= res_rstart;
      cstart_q[fill_pick]      <= res_cstart;
      bitmap_q[fill_pick]      <= res_bitmap;
      mask_q[fill_pick]        <= res_mask;
      prefix_q[fill_pick]      <= res_prefix;
      cand_start_q[fill_pick]  <= res_cand_start;
      first_cand_q[fill_pick]  <= res_first_cand;
      num_cand_q[fill_pick]    <= res_num_cand;
      time_first_q[fill_pick]  <= {res_slot, 4'd0} - {3'd0, res_slot, 1'b0} + {5'd0, res_first};
      time_last_q[fill_pick]   <= {res_slot, 4'd0} - {3'd0, res_slot, 1'b0} + {5'd0, res_first} + {7'd0, res_duration} - 9'd1;
      need_q[fill_pick]        <= {res_used, 6'd0} - {3'd0, res_used, 3'd0} - {5'd0, res_used, 1'b0};
      span_q[fill_pick]        <= (res_bundle == 3'd6) ? ((res_duration == 2'd1) ? 3'd6 : (res_duration == 2'd2) ? 3'd3 : 3'd2) :
                                  (res_bundle == 3'd3) ? 3'd1 :
                                  (res_duration == 2'd1) ? 3'd2 : 3'd1;
      nine_n_q[fill_pick]      <= {res_duration, 3'd0} + {3'd0, res_duration};
    end
  end

  // OUTPUTS
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_ctx_out
      assign ctx_armed[g]              = is_armed[g];
      assign ctx_pending[g]            = is_pending[g];
      assign ctx_carrier[2*g+1:2*g]    = carrier_q[g];
      assign ctx_slot[5*g+4:5*g]       = slot_q[g];
      assign ctx_first[4*g+3:4*g]      = first_q[g];
      assign ctx_duration[2*g+1:2*g]   = duration_q[g];
      assign ctx_bitmap[45*g+44:45*g]  = bitmap_q[g];
    end
  endgenerate

  // The engines read the gathering context through an AND-OR selector on the one-hot select.
  reg [SW-1:0] sel_base;
  reg [1:0]    sel_duration;
  reg [2:0]    sel_bundle;
  reg [2:0]    sel_interleave;
  reg [7:0]    sel_columns;
  reg [8:0]    sel_bundles;
  reg [8:0]    sel_shift;
  reg          sel_interleaved;
  reg [3:0]    sel_tag;
  reg [29:0]   sel_first_cand;
  reg [24:0]   sel_num_cand;
  reg [287:0]  sel_cand_start;
  reg [134:0]  sel_mask;
  reg [101:0]  sel_prefix;

  always @(*) begin
    sel_base        = {SW{1'b0}};
    sel_duration    = 2'd0;
    sel_bundle      = 3'd0;
    sel_interleave  = 3'd0;
    sel_columns     = 8'd0;
    sel_bundles     = 9'd0;
    sel_shift       = 9'd0;
    sel_interleaved = 1'b0;
    sel_tag         = 4'd0;
    sel_first_cand  = 30'd0;
    sel_num_cand    = 25'd0;
    sel_cand_start  = 288'd0;
    sel_mask        = 135'd0;
    sel_prefix      = 102'd0;
    for (n = 0; n < 4; n = n + 1) begin
      sel_base        = sel_base        | (base_q[n]        & {SW{gather_sel_q[n]}});
      sel_duration    = sel_duration    | (duration_q[n]    & {2{gather_sel_q[n]}});
      sel_bundle      = sel_bundle      | (bundle_q[n]      & {3{gather_sel_q[n]}});
      sel_interleave  = sel_interleave  | (interleave_q[n]  & {3{gather_sel_q[n]}});
      sel_columns     = sel_columns     | (columns_q[n]     & {8{gather_sel_q[n]}});
      sel_bundles     = sel_bundles     | (bundles_q[n]     & {9{gather_sel_q[n]}});
      sel_shift       = sel_shift       | (shift_q[n]       & {9{gather_sel_q[n]}});
      sel_interleaved = sel_interleaved | (interleaved_q[n] & gather_sel_q[n]);
      sel_tag         = sel_tag         | ({carrier_q[n], count_q[n]} & {4{gather_sel_q[n]}});
      sel_first_cand  = sel_first_cand  | (first_cand_q[n]  & {30{gather_sel_q[n]}});
      sel_num_cand    = sel_num_cand    | (num_cand_q[n]    & {25{gather_sel_q[n]}});
      sel_cand_start  = sel_cand_start  | (cand_start_q[n]  & {288{gather_sel_q[n]}});
      sel_mask        = sel_mask        | (mask_q[n]        & {135{gather_sel_q[n]}});
      sel_prefix      = sel_prefix      | (prefix_q[n]      & {102{gather_sel_q[n]}});
    end
  end

  assign gather_base        = sel_base;
  assign gather_duration    = sel_duration;
  assign gather_bundle      = sel_bundle;
  assign gather_interleave  = sel_interleave;
  assign gather_columns     = sel_columns;
  assign gather_bundles     = sel_bundles;
  assign gather_shift       = sel_shift;
  assign gather_interleaved = sel_interleaved;
  assign gather_tag         = sel_tag;
  assign gather_first_cand  = sel_first_cand;
  assign gather_num_cand    = sel_num_cand;
  assign gather_cand_start  = sel_cand_start;
  assign gather_mask        = sel_mask;
  assign gather_prefix      = sel_prefix;

  assign busy = (is_armed | is_closed | is_ended) != 4'd0
              | q_valid | ev_busy | write_busy | status_valid_q | running_q | start_q | (served_q != 4'd0)
              | fill_q | ack_q | (lookahead_busy != 4'd0);

endmodule
