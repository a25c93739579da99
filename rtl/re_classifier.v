// Resource-element classifier: counts subcarriers and tags each RE as CORESET data, PDSCH or unused.
module re_classifier (
  input  wire          clk,
  input  wire          rst,             // core_reset
  input  wire          active,
  output wire          busy,

  // input FIFO
  input  wire          rd_valid,
  input  wire [141:0]  rd_entry,
  output wire          rd_pop,
  output wire          set_fifo_overflow,

  // occasion contexts
  input  wire [3:0]    ctx_armed,
  input  wire [3:0]    ctx_pending,
  input  wire [7:0]    ctx_carrier,
  input  wire [19:0]   ctx_slot,
  input  wire [15:0]   ctx_first,
  input  wire [7:0]    ctx_duration,
  input  wire [179:0]  ctx_bitmap,

  // PDSCH command table
  output wire          block_valid,
  output wire [1:0]    block_carrier,
  output wire [4:0]    block_slot,
  output wire [3:0]    block_symbol,
  input  wire [7:0]    pd_valid,
  input  wire [15:0]   pd_carrier,
  input  wire [39:0]   pd_slot,
  input  wire [31:0]   pd_first,
  input  wire [31:0]   pd_length,
  input  wire [71:0]   pd_rb_first,
  input  wire [71:0]   pd_rb_count,
  input  wire [111:0]  pd_dmrs,
  input  wire [31:0]   pd_rm_mask,
  input  wire [1023:0] pd_rm,

  // grid writer queue
  output wire          wq_valid,
  input  wire          wq_ready,
  output wire          wq_event,        // block start (carrier, slot and symbol in wq_data[10:0]) or cut (wq_data[11])
  output wire [3:0]    wq_mask,         // a block start's contexts on the block, which alone may be armed
  output wire [3:0]    wq_index,        // data RE index d within the REG
  output wire [63:0]   wq_data,
  input  wire          block_ack,

  // PDSCH compactor
  output wire          px_valid,
  output wire          px_first,
  output wire          px_dmrs,
  output wire [1:0]    px_carrier,
  output wire [3:0]    px_symbol,
  output wire [127:0]  px_data
);

  localparam [1:0] ST_DISCARD = 2'd0;
  localparam [1:0] ST_RUN     = 2'd1;
  localparam [1:0] ST_FIRST   = 2'd2;

  integer n;
  integer m;

  reg [1:0] state_q;

  // INPUT STAGE
  reg         in_valid_q;
  reg [141:0] in_entry_q;

  wire         in_cut     = in_entry_q[141];
  wire         in_gap     = in_entry_q[140];
  wire         in_first   = in_entry_q[139];
  wire [1:0]   in_carrier = in_entry_q[138:137];
  wire [4:0]   in_slot    = in_entry_q[136:132];
  wire [3:0]   in_symbol  = in_entry_q[131:128];
  wire [127:0] in_data    = in_entry_q[127:0];

  reg  s3_valid_q;
  reg  s3_event_q;
  reg  [3:0] s3_mask_q;
  reg  s3_pdsch_q;
  reg  [4:0] pdsch_run_q;

  // After a block-start hold the FIFO drains at one RE a cycle. Every 17th PDSCH RE in a row is held
  // for a cycle, so that the 16-entry PDSCH buffer rides out a 16-cycle pdsch_ready stall.
  wire pace  = s3_valid_q & s3_pdsch_q & (pdsch_run_q == 5'd16);
  wire stall = (s3_valid_q & (s3_event_q | (s3_mask_q != 4'd0)) & ~wq_ready) | pace;

  // A gap entry that starts a block only says that the previous block lost REs. A cut entry marks
  // an FFT reset and goes to the writer like a block start, so that the writer aborts its occasions
  // after every earlier RE has been written.
  // The block's REs follow its block start into the writer's queue at once, and the writer masks them
  // with the contexts it has armed. Only the next block start or cut waits for block_ack, because the
  // writer keeps one event's fields in registers.
  reg  event_out_q;
  wire first_data = (state_q == ST_FIRST);
  wire event_free = ~event_out_q;
  wire take_gap   = in_valid_q & in_gap & ~in_first & ~in_cut & ~first_data;
  wire take_start = in_valid_q & in_first & ~first_data & event_free;
  wire take_cut   = in_valid_q & in_cut & ~first_data & event_free;
  wire take_drop  = in_valid_q & ~in_gap & ~in_first & ~in_cut & (state_q == ST_DISCARD);
  wire take_data  = in_valid_q & (((state_q == ST_RUN) & ~in_first & ~in_gap & ~in_cut) | first_data);
  wire latching   = ~stall & take_start;
  wire consume    = ~stall & (take_gap | take_drop | take_data | take_cut);

  assign rd_pop = active & rd_valid & (~in_valid_q | consume);
  assign set_fifo_overflow = ~stall & (take_gap | ((take_start | take_cut) & in_gap));

  always @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else if (rd_pop)
      in_valid_q <= 1'b1;
    else if (consume)
      in_valid_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (rd_pop)
      in_entry_q <= rd_entry;
  end

  // BLOCK CONTROL
  always @(posedge clk) begin
    if (rst)
      state_q <= ST_DISCARD;
    else if (~stall) begin
      if (take_cut)
        state_q <= ST_DISCARD;
      else if (take_start)
        state_q <= ST_FIRST;
      else if (first_data)
        state_q <= ST_RUN;
      else if (take_gap)
        state_q <= ST_DISCARD;
    end
  end

  always @(posedge clk) begin
    if (rst | block_ack)
      event_out_q <= 1'b0;
    else if (~stall & (take_start | take_cut))
      event_out_q <= 1'b1;
  end

  // BLOCK LATCH
  reg [1:0]  blk_carrier_q;
  reg [3:0]  blk_symbol_q;
  reg [3:0]  ctx_on_q;
  reg [7:0]  pd_on_q;
  reg [7:0]  pd_dmrs_on_q;
  reg [31:0] rm_on_q;
  reg [9:0]  pd_end_q [0:7];
  reg [9:0]  rm_end_q [0:31];
  reg        pdsch_seen_q;

  reg [3:0]  ctx_on_next;
  reg [7:0]  pd_on_next;
  reg [7:0]  pd_dmrs_next;
  reg [31:0] rm_on_next;
  reg [4:0]  last_next;
  reg [15:0] symbol_bits;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      last_next = {1'b0, ctx_first[4*n +: 4]} + {3'd0, ctx_duration[2*n +: 2]};
      ctx_on_next[n] = (ctx_armed[n] | ctx_pending[n]) & (ctx_carrier[2*n +: 2] == in_carrier) & (ctx_slot[5*n +: 5] == in_slot)
                     & (in_symbol >= ctx_first[4*n +: 4]) & ({1'b0, in_symbol} < last_next);
    end
    for (n = 0; n < 8; n = n + 1) begin
      last_next = {1'b0, pd_first[4*n +: 4]} + {1'b0, pd_length[4*n +: 4]};
      pd_on_next[n] = pd_valid[n] & (pd_carrier[2*n +: 2] == in_carrier) & (pd_slot[5*n +: 5] == in_slot)
                    & (in_symbol >= pd_first[4*n +: 4]) & ({1'b0, in_symbol} < last_next);
      symbol_bits = {2'b00, pd_dmrs[14*n +: 14]};
      pd_dmrs_next[n] = symbol_bits[in_symbol];
      for (m = 0; m < 4; m = m + 1) begin
        symbol_bits = {2'b00, pd_rm[128*n + 32*m + 18 +: 14]};
        rm_on_next[4*n+m] = pd_rm_mask[4*n+m] & symbol_bits[in_symbol];
      end
    end
  end

  always @(posedge clk) begin
    if (latching) begin
      blk_carrier_q <= in_carrier;
      blk_symbol_q  <= in_symbol;
      ctx_on_q      <= ctx_on_next;
      pd_on_q       <= pd_on_next;
      pd_dmrs_on_q  <= pd_dmrs_next;
      rm_on_q       <= rm_on_next;
      for (n = 0; n < 8; n = n + 1) begin
        pd_end_q[n] <= {1'b0, pd_rb_first[9*n +: 9]} + {1'b0, pd_rb_count[9*n +: 9]};
        for (m = 0; m < 4; m = m + 1)
          rm_end_q[4*n+m] <= {1'b0, pd_rm[128*n + 32*m +: 9]} + {1'b0, pd_rm[128*n + 32*m + 9 +: 9]};
      end
    end
  end

  assign block_valid   = latching;
  assign block_carrier = in_carrier;
  assign block_slot    = in_slot;
  assign block_symbol  = in_symbol;

  // SUBCARRIER COUNT
  reg [8:0] rb_q;
  reg [3:0] sc_q;
  reg [5:0] group_q;       // rb / 6, the bitmap bit
  reg [2:0] group_pos_q;   // rb mod 6

  wire [8:0] rb_now        = first_data ? 9'd0 : rb_q;
  wire [3:0] sc_now        = first_data ? 4'd0 : sc_q;
  wire [5:0] group_now     = first_data ? 6'd0 : group_q;
  wire [2:0] group_pos_now = first_data ? 3'd0 : group_pos_q;

  always @(posedge clk) begin
    if (~stall & take_data) begin
      if (sc_now == 4'd11) begin
        sc_q <= 4'd0;
        rb_q <= rb_now + 9'd1;
        if (group_pos_now == 3'd5) begin
          group_pos_q <= 3'd0;
          group_q     <= group_now + 6'd1;
        end else begin
          group_pos_q <= group_pos_now + 3'd1;
          group_q     <= group_now;
        end
      end else begin
        sc_q        <= sc_now + 4'd1;
        rb_q        <= rb_now;
        group_q     <= group_now;
        group_pos_q <= group_pos_now;
      end
    end
  end

  // STAGE 2: CORESET RB LOOKUP
  reg         s2_valid_q;
  reg         s2_event_q;
  reg [127:0] s2_data_q;
  reg [8:0]   s2_rb_q;
  reg [3:0]   s2_sc_q;
  reg [3:0]   s2_ctx_rb_q;

  reg [3:0]   ctx_rb_hit;
  reg [63:0]  bitmap_bits;
  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      bitmap_bits   = {19'd0, ctx_bitmap[45*n +: 45]};
      ctx_rb_hit[n] = bitmap_bits[group_now];
    end
  end

  always @(posedge clk) begin
    if (rst)
      s2_valid_q <= 1'b0;
    else if (~stall)
      s2_valid_q <= take_data | take_start | take_cut;
  end

  always @(posedge clk) begin
    if (~stall) begin
      s2_event_q    <= take_start | take_cut;
      s2_data_q     <= (take_start | take_cut) ? {116'd0, take_cut, in_carrier, in_slot, in_symbol} : in_data;
      s2_rb_q       <= rb_now;
      s2_sc_q       <= sc_now;
      s2_ctx_rb_q   <= take_start ? ctx_on_next : take_cut ? 4'd0 : ctx_rb_hit & ctx_on_q;
    end
  end

  // STAGE 3: TAGS
  reg        s3_first_q;
  reg        s3_dmrs_q;
  reg [1:0]  s3_carrier_q;     // the next block is latched while this RE is in flight
  reg [3:0]  s3_symbol_q;
  reg [3:0]  s3_index_q;
  reg [127:0] s3_data_q;
  reg [63:0] s3_round_q;

  wire       dmrs_sc      = (s2_sc_q == 4'd1) | (s2_sc_q == 4'd5) | (s2_sc_q == 4'd9);
  wire [3:0] coreset_data = dmrs_sc ? 4'd0 : (s2_ctx_rb_q & (ctx_armed | ctx_pending));

  reg [7:0] pd_cover;
  reg       rm_hit;
  reg [3:0] data_index;

  always @(*) begin
    for (n = 0; n < 8; n = n + 1) begin
      rm_hit = 1'b0;
      for (m = 0; m < 4; m = m + 1)
        rm_hit = rm_hit | (rm_on_q[4*n+m] & (s2_rb_q >= pd_rm[128*n + 32*m +: 9]) & ({1'b0, s2_rb_q} < rm_end_q[4*n+m]));
      pd_cover[n] = pd_on_q[n] & (s2_rb_q >= pd_rb_first[9*n +: 9]) & ({1'b0, s2_rb_q} < pd_end_q[n]) & ~rm_hit;
    end
    case (s2_sc_q)
      4'd0:    data_index = 4'd0;
      4'd2:    data_index = 4'd1;
      4'd3:    data_index = 4'd2;
      4'd4:    data_index = 4'd3;
      4'd6:    data_index = 4'd4;
      4'd7:    data_index = 4'd5;
      4'd8:    data_index = 4'd6;
      4'd10:   data_index = 4'd7;
      default: data_index = 4'd8;
    endcase
  end

  wire pdsch_tag = ~s2_event_q & (pd_cover != 8'd0);

  // Each 16-bit component becomes clamp((v + 128) >>> 8, -128, 127).
  reg [63:0] rounded;
  reg [16:0] biased;
  always @(*) begin
    for (n = 0; n < 8; n = n + 1) begin
      biased = {s2_data_q[16*n+15], s2_data_q[16*n +: 16]} + 17'd128;
      rounded[8*n +: 8] = (~biased[16] & biased[15]) ? 8'h7f : biased[15:8];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      s3_valid_q   <= 1'b0;
      pdsch_seen_q <= 1'b0;
    end else if (~stall) begin
      s3_valid_q <= s2_valid_q;
      if (s2_valid_q & s2_event_q)
        pdsch_seen_q <= 1'b0;
      else if (s2_valid_q & pdsch_tag)
        pdsch_seen_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (~stall) begin
      s3_event_q <= s2_event_q;
      s3_mask_q  <= s2_event_q ? s2_ctx_rb_q : coreset_data;
      s3_pdsch_q <= pdsch_tag;
      s3_first_q <= ~pdsch_seen_q;
      s3_carrier_q <= blk_carrier_q;
      s3_symbol_q  <= blk_symbol_q;
      s3_dmrs_q  <= (pd_cover & pd_dmrs_on_q) != 8'd0;
      s3_index_q <= data_index;
      s3_data_q  <= s2_data_q;
      s3_round_q <= s2_event_q ? s2_data_q[63:0] : rounded;
    end
  end

  // PDSCH PACE
  always @(posedge clk) begin
    if (rst)
      pdsch_run_q <= 5'd0;
    else if (px_valid)
      pdsch_run_q <= pdsch_run_q + 5'd1;
    else
      pdsch_run_q <= 5'd0;
  end

  // OUTPUTS
  // Both outputs leave only in the cycle in which stage 3 moves on, so a held RE is taken once.
  assign wq_valid   = s3_valid_q & (s3_event_q | (s3_mask_q != 4'd0)) & ~pace;
  assign wq_event   = s3_event_q;
  assign wq_mask    = s3_mask_q;
  assign wq_index   = s3_index_q;
  assign wq_data    = s3_round_q;

  assign px_valid   = s3_valid_q & s3_pdsch_q & ~stall;
  assign px_first   = s3_first_q;
  assign px_dmrs    = s3_dmrs_q;
  assign px_carrier = s3_carrier_q;
  assign px_symbol  = s3_symbol_q;
  assign px_data    = s3_data_q;

  assign busy = in_valid_q | s2_valid_q | s3_valid_q | event_out_q;

endmodule
