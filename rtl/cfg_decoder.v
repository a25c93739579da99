// Configuration packet decoder with the CORESET, search-space and rate-matching tables and the command queues.
module cfg_decoder (
  input  wire          clk,             // free core_clk
  input  wire          table_clk,       // gated core_clk for the table storage
  input  wire          rst,
  output wire          table_write_soon,

  input  wire          cfg_valid,
  output wire          cfg_ready,
  input  wire          cfg_first,
  input  wire          cfg_last,
  input  wire [31:0]   cfg_data,

  // sticky flags
  input  wire          set_fifo_overflow,
  input  wire          set_pdsch_drop,
  input  wire          report_valid,
  input  wire [2:0]    report_event,
  output wire [7:0]    status_flags,

  // occasion queue head
  output wire          occ_valid,
  input  wire          occ_pop,
  output wire [1:0]    occ_carrier,
  output wire [1:0]    occ_count,
  output wire [4:0]    occ_slot,
  output wire [3:0]    occ_first,
  output wire [1:0]    occ_id_mod3,
  output wire [44:0]   occ_bitmap,
  output wire [1:0]    occ_duration,
  output wire          occ_interleaved,
  output wire [1:0]    occ_bundle_code,
  output wire [1:0]    occ_interleave_code,
  output wire [8:0]    occ_shift,
  output wire          occ_set0_common,
  output wire [19:0]   occ_set0_m,
  output wire          occ_set1_present,
  output wire          occ_set1_common,
  output wire [19:0]   occ_set1_m,
  output wire [15:0]   occ_rnti,

  // PDSCH command table, entry p in field slice p
  input  wire          block_valid,
  input  wire [1:0]    block_carrier,
  input  wire [4:0]    block_slot,
  input  wire [3:0]    block_symbol,
  output wire [7:0]    pd_valid,
  output wire [15:0]   pd_carrier,
  output wire [39:0]   pd_slot,
  output wire [31:0]   pd_first,
  output wire [31:0]   pd_length,
  output wire [71:0]   pd_rb_first,
  output wire [71:0]   pd_rb_count,
  output wire [111:0]  pd_dmrs,
  output wire [31:0]   pd_rm_mask,
  output wire [1023:0] pd_rm             // command p, pattern m: bits 128p+32m+31 : 128p+32m
);

  localparam [3:0] TYPE_CORESET = 4'd1;
  localparam [3:0] TYPE_SEARCH  = 4'd2;
  localparam [3:0] TYPE_RATE    = 4'd3;
  localparam [3:0] TYPE_OCC     = 4'd4;
  localparam [3:0] TYPE_PDSCH   = 4'd5;
  localparam [3:0] TYPE_CLEAR   = 4'd6;

  integer n;

  // PORT REGISTERS
  reg        ready_q;
  reg        word_valid_q;
  reg        word_first_q;
  reg        word_last_q;
  reg [31:0] word_data_q;

  always @(posedge clk) begin
    if (rst)
      word_valid_q <= 1'b0;
    else
      word_valid_q <= cfg_valid & ready_q;
  end

  always @(posedge clk) begin
    if (cfg_valid & ready_q) begin
      word_first_q <= cfg_first;
      word_last_q  <= cfg_last;
      word_data_q  <= cfg_data;
    end
  end

  assign cfg_ready = ready_q & ~rst;

  // PACKET ASSEMBLY
  reg        synced_q;    // a first word was seen since reset
  reg        open_q;      // a packet is in progress
  reg [1:0]  words_q;     // words held, saturates at 3
  reg        long_q;      // more than three words
  reg [31:0] w0_q;
  reg [31:0] w1_q;
  reg [31:0] w2_q;
  reg        packet_q;    // a whole packet waits in w0 to w2
  reg [1:0]  packet_words_q;
  reg        packet_long_q;
  reg        cut_q;       // an open packet was cut off or a stray word came

  wire word_start = word_valid_q & word_first_q;
  wire word_cont  = word_valid_q & ~word_first_q & open_q;
  wire word_stray = word_valid_q & ~word_first_q & ~open_q & synced_q;
  wire [1:0] word_index = word_start ? 2'd0 : words_q;

  always @(posedge clk) begin
    if (rst) begin
      synced_q <= 1'b0;
      open_q   <= 1'b0;
      words_q  <= 2'd0;
      long_q   <= 1'b0;
      packet_q <= 1'b0;
      cut_q    <= 1'b0;
    end else begin
      if (word_start)
        synced_q <= 1'b1;
      cut_q    <= (word_start & open_q) | word_stray;
      packet_q <= (word_start | word_cont) & word_last_q;
      if (word_start | word_cont) begin
        open_q  <= ~word_last_q;
        words_q <= (word_index == 2'd3) ? 2'd3 : word_index + 2'd1;
        long_q  <= word_cont & (words_q == 2'd3 | long_q);
      end
    end
  end

  always @(posedge clk) begin
    if (word_start | word_cont) begin
      if (word_index == 2'd0)
        w0_q <= word_data_q;
      if (word_index == 2'd1)
        w1_q <= word_data_q;
      if (word_index == 2'd2)
        w2_q <= word_data_q;
    end
    if ((word_start | word_cont) & word_last_q) begin
      packet_words_q <= (word_index == 2'd3) ? 2'd3 : word_index + 2'd1;
      packet_long_q  <= word_cont & (words_q == 2'd3 | long_q);
    end
  end

  // The tables take their edge in the cycle after a last word reaches the port register.
  assign table_write_soon = word_valid_q & word_last_q;

  // PACKET CHECKS
  wire [3:0] packet_type = w0_q[31:28];
  wire       two_words   = (packet_words_q == 2'd2) & ~packet_long_q;
  wire       three_words = (packet_words_q == 2'd3) & ~packet_long_q;
  wire       one_word    = (packet_words_q == 2'd1) & ~packet_long_q;

  wire [1:0] cs_duration    = w2_q[14:13];
  wire [1:0] cs_bundle      = w2_q[17:16];
  wire [1:0] cs_interleave  = w2_q[19:18];
  wire [8:0] cs_shift       = w2_q[28:20];
  wire coreset_ok = three_words & (w0_q[27:4] == 24'd0) & (w2_q[31:29] == 3'd0)
                  & (cs_duration != 2'd0) & (cs_bundle != 2'd3) & (cs_interleave != 2'd3)
                  & (cs_shift <= 9'd274);

  wire search_ok = two_words & (w0_q[27:4] == 24'd0) & (w1_q[31:24] == 8'd0) & (w1_q[3:1] == 3'd0)
                 & (w1_q[7:4] <= 4'd8) & (w1_q[11:8] <= 4'd8) & (w1_q[15:12] <= 4'd8)
                 & (w1_q[19:16] <= 4'd8) & (w1_q[23:20] <= 4'd8);

  wire rate_ok = two_words & (w0_q[27:2] == 26'd0);

  wire occ_ok = two_words & (w0_q[3:0] == 4'd0) & (w0_q[25:21] <= 5'd19) & (w0_q[20:17] <= 4'd13)
              & (w1_q[31:16] == 16'd0);

  wire [4:0] pdsch_end = {1'b0, w0_q[20:17]} + {1'b0, w0_q[16:13]};
  wire pdsch_ok = three_words & (w0_q[12:4] == 9'd0) & (w0_q[25:21] <= 5'd19) & (w0_q[20:17] <= 4'd13)
                & (w0_q[16:13] != 4'd0) & (pdsch_end <= 5'd14)
                & (w1_q[31:18] == 14'd0) & (w2_q[31:14] == 18'd0);

  wire clear_ok = one_word & (w0_q[27:8] == 20'd0);

  wire write_coreset = packet_q & (packet_type == TYPE_CORESET) & coreset_ok;
  wire write_search  = packet_q & (packet_type == TYPE_SEARCH) & search_ok;
  wire write_rate    = packet_q & (packet_type == TYPE_RATE) & rate_ok;
  wire write_occ     = packet_q & (packet_type == TYPE_OCC) & occ_ok;
  wire write_pdsch   = packet_q & (packet_type == TYPE_PDSCH) & pdsch_ok;
  wire write_clear   = packet_q & (packet_type == TYPE_CLEAR) & clear_ok;
  wire packet_error  = packet_q & ~(write_coreset | write_search | write_rate | write_occ | write_pdsch | write_clear);

  // CORESET, SEARCH-SPACE AND RATE-MATCHING TABLES
  reg [44:0] cs_bitmap_q     [0:15];
  reg [1:0]  cs_duration_q   [0:15];
  reg        cs_interleaved_q[0:15];
  reg [1:0]  cs_bundle_q     [0:15];
  reg [1:0]  cs_interleave_q [0:15];
  reg [8:0]  cs_shift_q      [0:15];
  reg        ss_common_q     [0:15];
  reg [19:0] ss_m_q          [0:15];
  reg [31:0] rm_q            [0:3];

  // Table entries carry no reset. An entry not written since reset reads as zero, which is
  // what a cleared table would hold.
  reg [15:0] cs_written_q;
  reg [15:0] ss_written_q;
  reg [3:0]  rm_written_q;

  always @(posedge clk) begin
    if (rst) begin
      cs_written_q <= 16'd0;
      ss_written_q <= 16'd0;
      rm_written_q <= 4'd0;
    end else begin
      if (write_coreset)
        cs_written_q[w0_q[3:0]] <= 1'b1;
      if (write_search)
        ss_written_q[w0_q[3:0]] <= 1'b1;
      if (write_rate)
        rm_written_q[w0_q[1:0]] <= 1'b1;
    end
  end

  always @(posedge table_clk) begin
    if (write_coreset) begin
      cs_bitmap_q[w0_q[3:0]]      <= {w2_q[12:0], w1_q};
      cs_duration_q[w0_q[3:0]]    <= cs_duration;
      cs_interleaved_q[w0_q[3:0]] <= w2_q[15];
      cs_bundle_q[w0_q[3:0]]      <= cs_bundle;
      cs_interleave_q[w0_q[3:0]]  <= cs_interleave;
      cs_shift_q[w0_q[3:0]]       <= cs_shift;
    end
    if (write_search) begin
      ss_common_q[w0_q[3:0]] <= w1_q[0];
      ss_m_q[w0_q[3:0]]      <= w1_q[23:4];
    end
    if (write_rate)
      rm_q[w0_q[1:0]] <= w1_q;
  end

  // OCCASION QUEUE
  reg [1:0]  occ_counter_q [0:3];
  reg [2:0]  occ_wr_q;
  reg [2:0]  occ_rd_q;

  reg [1:0]  q_carrier_q    [0:3];
  reg [1:0]  q_count_q      [0:3];
  reg [4:0]  q_slot_q       [0:3];
  reg [3:0]  q_first_q      [0:3];
  reg [1:0]  q_id_mod3_q    [0:3];
  reg [44:0] q_bitmap_q     [0:3];
  reg [1:0]  q_duration_q   [0:3];
  reg        q_interleaved_q[0:3];
  reg [1:0]  q_bundle_q     [0:3];
  reg [1:0]  q_interleave_q [0:3];
  reg [8:0]  q_shift_q      [0:3];
  reg        q_set0_common_q[0:3];
  reg [19:0] q_set0_m_q     [0:3];
  reg        q_set1_present_q[0:3];
  reg        q_set1_common_q[0:3];
  reg [19:0] q_set1_m_q     [0:3];
  reg [15:0] q_rnti_q       [0:3];

  wire [1:0] new_carrier = w0_q[27:26];
  wire [3:0] new_coreset = w0_q[16:13];
  wire [3:0] new_set0    = w0_q[12:9];
  wire [3:0] new_set1    = w0_q[8:5];
  wire       new_set1_on = w0_q[4];
  wire       cs_on       = cs_written_q[new_coreset];
  wire       set0_on     = ss_written_q[new_set0];
  wire       set1_on     = ss_written_q[new_set1];
  reg  [1:0] new_id_mod3;

  always @(*) begin
    case (new_coreset)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: new_id_mod3 = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       new_id_mod3 = 2'd1;
      default:                              new_id_mod3 = 2'd2;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      occ_wr_q <= 3'd0;
      occ_rd_q <= 3'd0;
      for (n = 0; n < 4; n = n + 1)
        occ_counter_q[n] <= 2'd0;
    end else begin
      if (write_occ) begin
        occ_wr_q <= occ_wr_q + 3'd1;
        occ_counter_q[new_carrier] <= occ_counter_q[new_carrier] + 2'd1;
      end
      if (occ_pop)
        occ_rd_q <= occ_rd_q + 3'd1;
    end
  end

  always @(posedge table_clk) begin
    if (write_occ) begin
      q_carrier_q[occ_wr_q[1:0]]      <= new_carrier;
      q_count_q[occ_wr_q[1:0]]        <= occ_counter_q[new_carrier];
      q_slot_q[occ_wr_q[1:0]]         <= w0_q[25:21];
      q_first_q[occ_wr_q[1:0]]        <= w0_q[20:17];
      q_id_mod3_q[occ_wr_q[1:0]]      <= new_id_mod3;
      q_bitmap_q[occ_wr_q[1:0]]       <= cs_bitmap_q[new_coreset] & {45{cs_on}};
      q_duration_q[occ_wr_q[1:0]]     <= cs_duration_q[new_coreset] & {2{cs_on}};
      q_interleaved_q[occ_wr_q[1:0]]  <= cs_interleaved_q[new_coreset] & cs_on;
      q_bundle_q[occ_wr_q[1:0]]       <= cs_bundle_q[new_coreset] & {2{cs_on}};
      q_interleave_q[occ_wr_q[1:0]]   <= cs_interleave_q[new_coreset] & {2{cs_on}};
      q_shift_q[occ_wr_q[1:0]]        <= cs_shift_q[new_coreset] & {9{cs_on}};
      q_set0_common_q[occ_wr_q[1:0]]  <= ss_common_q[new_set0] & set0_on;
      q_set0_m_q[occ_wr_q[1:0]]       <= ss_m_q[new_set0] & {20{set0_on}};
      q_set1_present_q[occ_wr_q[1:0]] <= new_set1_on;
      q_set1_common_q[occ_wr_q[1:0]]  <= ss_common_q[new_set1] & set1_on;
      q_set1_m_q[occ_wr_q[1:0]]       <= ss_m_q[new_set1] & {20{set1_on}};
      q_rnti_q[occ_wr_q[1:0]]         <= w1_q[15:0];
    end
  end

  wire [2:0] occ_used = occ_wr_q - occ_rd_q;

  assign occ_valid           = (occ_used != 3'd0);
  assign occ_carrier         = q_carrier_q[occ_rd_q[1:0]];
  assign occ_count           = q_count_q[occ_rd_q[1:0]];
  assign occ_slot            = q_slot_q[occ_rd_q[1:0]];
  assign occ_first           = q_first_q[occ_rd_q[1:0]];
  assign occ_id_mod3         = q_id_mod3_q[occ_rd_q[1:0]];
  assign occ_bitmap          = q_bitmap_q[occ_rd_q[1:0]];
  assign occ_duration        = q_duration_q[occ_rd_q[1:0]];
  assign occ_interleaved     = q_interleaved_q[occ_rd_q[1:0]];
  assign occ_bundle_code     = q_bundle_q[occ_rd_q[1:0]];
  assign occ_interleave_code = q_interleave_q[occ_rd_q[1:0]];
  assign occ_shift           = q_shift_q[occ_rd_q[1:0]];
  assign occ_set0_common     = q_set0_common_q[occ_rd_q[1:0]];
  assign occ_set0_m          = q_set0_m_q[occ_rd_q[1:0]];
  assign occ_set1_present    = q_set1_present_q[occ_rd_q[1:0]];
  assign occ_set1_common     = q_set1_common_q[occ_rd_q[1:0]];
  assign occ_set1_m          = q_set1_m_q[occ_rd_q[1:0]];
  assign occ_rnti            = q_rnti_q[occ_rd_q[1:0]];

  // PDSCH COMMAND TABLE
  reg [7:0] pd_valid_q;
  reg [7:0] pd_started_q;
  reg [2:0] pd_slot_pick;
  reg       pd_room;

  always @(*) begin
    pd_room      = 1'b0;
    pd_slot_pick = 3'd0;
    for (n = 7; n >= 0; n = n - 1) begin
      if (!pd_valid_q[n]) begin
        pd_room      = 1'b1;
        pd_slot_pick = n[2:0];
      end
    end
  end

  wire write_pd = write_pdsch & pd_room;

  reg [1:0]   pd_carrier_q [0:7];
  reg [4:0]   pd_slot_q    [0:7];
  reg [3:0]   pd_first_q   [0:7];
  reg [3:0]   pd_length_q  [0:7];
  reg [8:0]   pd_rb_first_q[0:7];
  reg [8:0]   pd_rb_count_q[0:7];
  reg [13:0]  pd_dmrs_q    [0:7];
  reg [3:0]   pd_rm_mask_q [0:7];
  reg [127:0] pd_rm_q      [0:7];

  always @(posedge table_clk) begin
    if (write_pd) begin
      pd_carrier_q[pd_slot_pick]  <= w0_q[27:26];
      pd_slot_q[pd_slot_pick]     <= w0_q[25:21];
      pd_first_q[pd_slot_pick]    <= w0_q[20:17];
      pd_length_q[pd_slot_pick]   <= w0_q[16:13];
      pd_rb_first_q[pd_slot_pick] <= w1_q[8:0];
      pd_rb_count_q[pd_slot_pick] <= w1_q[17:9];
      pd_dmrs_q[pd_slot_pick]     <= w2_q[13:0];
      pd_rm_mask_q[pd_slot_pick]  <= w0_q[3:0];
      pd_rm_q[pd_slot_pick]       <= {rm_q[3] & {32{rm_written_q[3]}}, rm_q[2] & {32{rm_written_q[2]}},
                                      rm_q[1] & {32{rm_written_q[1]}}, rm_q[0] & {32{rm_written_q[0]}}};
    end
  end

  // Block times are 14 * slot + symbol modulo 280. A command leaves at the first block start,
  // of any carrier, whose time is past the last symbol of the command's slot.
  wire [8:0] block_time = {block_slot, 4'd0} - {3'd0, block_slot, 1'b0} + {5'd0, block_symbol};

  reg [7:0] pd_start;
  reg [7:0] pd_leave;
  reg [8:0] slot_end;
  reg [9:0] since_end;

  always @(*) begin
    for (n = 0; n < 8; n = n + 1) begin
      slot_end  = {pd_slot_q[n], 4'd0} - {3'd0, pd_slot_q[n], 1'b0} + 9'd13;
      since_end = {1'b0, block_time} - {1'b0, slot_end};
      if (since_end[9])
        since_end = since_end + 10'd280;
      pd_start[n] = block_valid & pd_valid_q[n] & (pd_carrier_q[n] == block_carrier) & (pd_slot_q[n] == block_slot);
      pd_leave[n] = block_valid & pd_valid_q[n] & (since_end != 10'd0) & (since_end < 10'd140);
    end
  end

  wire [7:0] pd_miss = pd_leave & ~pd_started_q;

  always @(posedge clk) begin
    if (rst) begin
      pd_valid_q   <= 8'd0;
      pd_started_q <= 8'd0;
    end else begin
      for (n = 0; n < 8; n = n + 1) begin
        if (write_pd & (pd_slot_pick == n[2:0])) begin
          pd_valid_q[n]   <= 1'b1;
          pd_started_q[n] <= 1'b0;
        end else begin
          if (pd_leave[n])
            pd_valid_q[n] <= 1'b0;
          if (pd_start[n])
            pd_started_q[n] <= 1'b1;
        end
      end
    end
  end

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_pd_out
      assign pd_carrier[2*p+1:2*p]     = pd_carrier_q[p];
      assign pd_slot[5*p+4:5*p]        = pd_slot_q[p];
      assign pd_first[4*p+3:4*p]       = pd_first_q[p];
      assign pd_length[4*p+3:4*p]      = pd_length_q[p];
      assign pd_rb_first[9*p+8:9*p]    = pd_rb_first_q[p];
      assign pd_rb_count[9*p+8:9*p]    = pd_rb_count_q[p];
      assign pd_dmrs[14*p+13:14*p]     = pd_dmrs_q[p];
      assign pd_rm_mask[4*p+3:4*p]     = pd_rm_mask_q[p];
      assign pd_rm[128*p+127:128*p]    = pd_rm_q[p];
    end
  endgenerate

  assign pd_valid = pd_valid_q;

  // READY
  // Commands between the port and the queues are counted, and so is a command whose last word is
  // accepted in this cycle, so that cfg_ready is low in the cycle after a packet fills a queue.
  // That last term takes cfg_valid and cfg_last straight from the port.
  wire [3:0] open_type          = word_start ? word_data_q[31:28] : w0_q[31:28];
  wire       open_now           = word_valid_q ? (~word_last_q & (word_first_q | open_q)) : open_q;
  wire       last_now           = cfg_valid & ready_q & cfg_last & ~cfg_first & open_now;
  wire       fill_occ_now       = last_now & (open_type == TYPE_OCC);
  wire       fill_pdsch_now     = last_now & (open_type == TYPE_PDSCH);
  wire       word_is_last_occ   = word_valid_q & word_last_q & ~word_first_q & open_q & (w0_q[31:28] == TYPE_OCC);
  wire       word_is_last_pdsch = word_valid_q & word_last_q & ~word_first_q & open_q & (w0_q[31:28] == TYPE_PDSCH);
  wire       packet_is_occ      = packet_q & (packet_type == TYPE_OCC);
  wire       packet_is_pdsch    = packet_q & (packet_type == TYPE_PDSCH);
  wire [2:0] occ_pending        = occ_used + {2'd0, word_is_last_occ} + {2'd0, packet_is_occ} + {2'd0, fill_occ_now};
  reg  [3:0] pd_pending;

  always @(*) begin
    pd_pending = {3'd0, word_is_last_pdsch} + {3'd0, packet_is_pdsch} + {3'd0, fill_pdsch_now};
    for (n = 0; n < 8; n = n + 1)
      pd_pending = pd_pending + {3'd0, pd_valid_q[n]};
  end

  // Ready rises no earlier than the second cycle after the reset ends, so that it stays low for
  // three edges after the reset input rises whatever the phase of that edge.
  reg reset_tail_q;

  always @(posedge clk) begin
    reset_tail_q <= rst;
    if (rst | reset_tail_q)
      ready_q <= 1'b0;
    else
      ready_q <= (occ_pending < 3'd4) & (pd_pending < 4'd8);
  end

  // FLAGS
  reg [7:0] flags_q;
  wire [7:0] flag_set;
  wire [7:0] flag_clear = write_clear ? w0_q[7:0] : 8'd0;

  assign flag_set[0] = set_fifo_overflow;
  assign flag_set[1] = set_pdsch_drop;
  assign flag_set[2] = packet_error | cut_q;
  assign flag_set[3] = |pd_miss;
  assign flag_set[4] = report_valid & (report_event == 3'd3);
  assign flag_set[5] = report_valid & (report_event == 3'd5);
  assign flag_set[6] = report_valid & (report_event == 3'd4);
  assign flag_set[7] = report_valid & ((report_event == 3'd1) | (report_event == 3'd2));

  always @(posedge clk) begin
    if (rst)
      flags_q <= 8'd0;
    else
      flags_q <= (flags_q & ~flag_clear) | flag_set;
  end

  assign status_flags = flags_q;

endmodule
