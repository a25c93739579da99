// Candidate generator: search-space hashing, candidate starts, used-CCE mask and ranks for one occasion.
module cand_gen (
  input  wire          clk,
  input  wire          rst,
  input  wire          active,          // the gated clock runs this cycle
  output wire          busy,

  // occasion queue head
  input  wire          occ_valid,
  output wire          occ_pop,
  input  wire [1:0]    occ_carrier,
  input  wire [1:0]    occ_count,
  input  wire [4:0]    occ_slot,
  input  wire [3:0]    occ_first,
  input  wire [1:0]    occ_id_mod3,
  input  wire [44:0]   occ_bitmap,
  input  wire [1:0]    occ_duration,
  input  wire          occ_interleaved,
  input  wire [1:0]    occ_bundle_code,
  input  wire [1:0]    occ_interleave_code,
  input  wire [8:0]    occ_shift,
  input  wire          occ_set0_common,
  input  wire [19:0]   occ_set0_m,
  input  wire          occ_set1_present,
  input  wire          occ_set1_common,
  input  wire [19:0]   occ_set1_m,
  input  wire [15:0]   occ_rnti,
  input  wire          ctx_available,

  // result, held until taken
  output wire          res_valid,
  input  wire          res_taken,
  output wire          res_rejected,
  output wire [1:0]    res_carrier,
  output wire [1:0]    res_count,
  output wire [4:0]    res_slot,
  output wire [3:0]    res_first,
  output wire [1:0]    res_duration,
  output wire [2:0]    res_bundle,
  output wire [2:0]    res_interleave,
  output wire          res_interleaved,
  output wire [7:0]    res_columns,
  output wire [8:0]    res_bundles,
  output wire [8:0]    res_shift,
  output wire [2:0]    res_rstart,
  output wire [7:0]    res_cstart,
  output wire [5:0]    res_used,
  output wire [44:0]   res_bitmap,
  output wire [134:0]  res_mask,
  output wire [101:0]  res_prefix,
  output wire [287:0]  res_cand_start,
  output wire [29:0]   res_first_cand,
  output wire [24:0]   res_num_cand
);

  localparam [16:0] MODULUS = 17'd65537;

  localparam [4:0] S_IDLE   = 5'd0;
  localparam [4:0] S_COUNT  = 5'd1;
  localparam [4:0] S_SIZE   = 5'd2;
  localparam [4:0] S_CHECK  = 5'd3;
  localparam [4:0] S_COLS   = 5'd4;
  localparam [4:0] S_COLS_W = 5'd5;
  localparam [4:0] S_SHIFT  = 5'd6;
  localparam [4:0] S_SHIFT_W= 5'd7;
  localparam [4:0] S_BSTART = 5'd8;
  localparam [4:0] S_BSTART_W = 5'd9;
  localparam [4:0] S_HASH   = 5'd10;
  localparam [4:0] S_HASH_STEP = 5'd11;
  localparam [4:0] S_LEVEL  = 5'd12;
  localparam [4:0] S_LEVEL_W = 5'd13;
  localparam [4:0] S_CAND   = 5'd14;
  localparam [4:0] S_CAND_W = 5'd15;
  localparam [4:0] S_MARK   = 5'd16;
  localparam [4:0] S_PREFIX = 5'd17;
  localparam [4:0] S_FINAL  = 5'd18;
  localparam [4:0] S_DONE   = 5'd19;

  integer n;

  reg [4:0] state_q;

  // COMMAND COPY
  reg [1:0]  carrier_q;
  reg [1:0]  count_q;
  reg [4:0]  slot_q;
  reg [3:0]  first_q;
  reg [1:0]  id_mod3_q;
  reg [44:0] bitmap_q;
  reg [1:0]  duration_q;
  reg        interleaved_q;
  reg [1:0]  bundle_code_q;
  reg [1:0]  interleave_code_q;
  reg [8:0]  shift_in_q;
  reg        set0_common_q;
  reg [19:0] set0_m_q;
  reg        set1_present_q;
  reg        set1_common_q;
  reg [19:0] set1_m_q;
  reg [15:0] rnti_q;

  wire start = (state_q == S_IDLE) & active & occ_valid & ctx_available;

  assign occ_pop = start;

  always @(posedge clk) begin
    if (start) begin
      carrier_q         <= occ_carrier;
      count_q           <= occ_count;
      slot_q            <= occ_slot;
      first_q           <= occ_first;
      id_mod3_q         <= occ_id_mod3;
      bitmap_q          <= occ_bitmap;
      duration_q        <= occ_duration;
      interleaved_q     <= occ_interleaved;
      bundle_code_q     <= occ_bundle_code;
      interleave_code_q <= occ_interleave_code;
      shift_in_q        <= occ_shift;
      set0_common_q     <= occ_set0_common;
      set0_m_q          <= occ_set0_m;
      set1_present_q    <= occ_set1_present;
      set1_common_q     <= occ_set1_common;
      set1_m_q          <= occ_set1_m & {20{occ_set1_present}};
      rnti_q            <= occ_rnti;
    end
  end

  // SIZES
  wire [2:0] bundle_size     = (bundle_code_q == 2'd0) ? 3'd2 : (bundle_code_q == 2'd1) ? 3'd3 : 3'd6;
  wire [2:0] interleave_size = (interleave_code_q == 2'd0) ? 3'd2 : (interleave_code_q == 2'd1) ? 3'd3 : 3'd6;

  reg [5:0] bitmap_bits;
  always @(*) begin
    bitmap_bits = 6'd0;
    for (n = 0; n < 45; n = n + 1)
      bitmap_bits = bitmap_bits + {5'd0, bitmap_q[n]};
  end

  reg [5:0] total_cand;
  always @(*) begin
    total_cand = 6'd0;
    for (n = 0; n < 5; n = n + 1)
      total_cand = total_cand + {2'd0, set0_m_q[4*n +: 4]} + {2'd0, set1_m_q[4*n +: 4]};
  end

  reg [5:0] bits_q;
  reg [7:0] cces_q;        // NCCE
  reg [8:0] bundles_q;     // NBUN
  reg [7:0] columns_q;     // C
  reg [8:0] shift_q;       // nshift mod NBUN
  reg [8:0] bstart_q;
  reg [2:0] rstart_q;
  reg [7:0] cstart_q;
  reg       rejected_q;

  wire [7:0] cces_next    = (duration_q == 2'd1) ? {2'd0, bits_q} :
                            (duration_q == 2'd2) ? {1'b0, bits_q, 1'b0} :
                                                   {2'd0, bits_q} + {1'b0, bits_q, 1'b0};
  wire [8:0] bundles_next = (bundle_code_q == 2'd0) ? {1'b0, cces_next} + {cces_next, 1'b0} :
                            (bundle_code_q == 2'd1) ? {cces_next, 1'b0} :
                                                      {1'b0, cces_next};

  wire bundle_legal = interleaved_q ? ((duration_q == 2'd3) ? (bundle_code_q != 2'd0) : (bundle_code_q != 2'd1))
                                    : (bundle_code_q == 2'd2);
  wire [4:0] last_symbol = {1'b0, first_q} + {3'd0, duration_q};

  // SHARED DIVIDER
  // Restoring division, one quotient bit a cycle, over the top div_bits bits of div_work.
  reg        div_run_q;
  reg [4:0]  div_left_q;
  reg [16:0] div_work_q;   // dividend bits still to enter, then the quotient
  reg [8:0]  div_rem_q;
  reg [8:0]  div_divisor_q;
  reg        div_go;
  reg [16:0] div_dividend;
  reg [8:0]  div_divisor;
  reg [4:0]  div_bits;

  wire [9:0] div_trial = {div_rem_q, div_work_q[16]};
  wire       div_fits  = (div_trial >= {1'b0, div_divisor_q});

  always @(posedge clk) begin
    if (rst) begin
      div_run_q  <= 1'b0;
      div_left_q <= 5'd0;
    end else if (div_go) begin
      div_run_q     <= 1'b1;
      div_left_q    <= div_bits;
      div_work_q    <= div_dividend << (5'd17 - div_bits);
      div_rem_q     <= 9'd0;
      div_divisor_q <= div_divisor;
    end else if (div_run_q) begin
      div_work_q <= {div_work_q[15:0], div_fits};
      div_rem_q  <= div_fits ? div_trial[8:0] - div_divisor_q : div_trial[8:0];
      div_left_q <= div_left_q - 5'd1;
      if (div_left_q == 5'd1)
        div_run_q <= 1'b0;
    end
  end

  wire div_done = ~div_run_q & ~div_go;
  wire [7:0]  div_quotient  = div_work_q[7:0];
  wire [8:0]  div_remainder = div_rem_q;

  // HASHING
  // Y(k) = A * Y(k-1) mod 65537, one multiplier bit a cycle, with both reductions done in parallel.
  reg [16:0] hash_q;
  reg [16:0] hash_acc_q;
  reg [4:0]  hash_bit_q;
  reg [4:0]  hash_step_q;
  wire [15:0] hash_a = (id_mod3_q == 2'd0) ? 16'd39827 : (id_mod3_q == 2'd1) ? 16'd39829 : 16'd39839;
  wire [31:0] hash_pad = {15'd0, hash_q};
  wire [18:0] hash_sum = {1'b0, hash_acc_q, 1'b0} + (hash_pad[hash_bit_q] ? {3'd0, hash_a} : 19'd0);
  // The reduced value fits 17 bits, so the subtraction is done modulo 2^17.
  wire        hash_over2 = (hash_sum >= {1'b0, MODULUS, 1'b0});
  wire        hash_over1 = (hash_sum >= {2'd0, MODULUS});
  wire [16:0] hash_red   = hash_sum[16:0] - (hash_over2 ? 17'd2 : hash_over1 ? MODULUS : 17'd0);
  wire ue_specific = ~set0_common_q | (set1_present_q & ~set1_common_q);

  // LEVELS AND CANDIDATES
  reg [2:0]  level_q;       // e, AL = 2^e
  reg        set_q;
  reg [3:0]  cand_m_q;      // M of this set and level
  reg [3:0]  cand_index_q;  // m
  reg [9:0]  cand_product_q;// m * NCCE
  reg [7:0]  level_f_q;     // floor(NCCE / AL)
  reg [7:0]  hash_mod_q;    // Y mod F
  reg [5:0]  cand_number_q;
  reg [7:0]  mark_cce_q;
  reg [4:0]  mark_left_q;
  reg [7:0]  cand_start_q [0:35];
  reg [5:0]  first_cand_q [0:4];
  reg [4:0]  num_cand_q   [0:4];
  reg [135:0] mask_q;
  reg [5:0]  prefix_q [0:16];
  reg [4:0]  group_q;
  reg [7:0]  used_q;

  wire [31:0] set0_pad  = {12'd0, set0_m_q};
  wire [31:0] set1_pad  = {12'd0, set1_m_q};
  wire [3:0] set_m      = set_q ? set1_pad[4*level_q +: 4] : set0_pad[4*level_q +: 4];
  wire       set_common = set_q ? set1_common_q : set0_common_q;
  wire [7:0] level_f    = cces_q >> level_q;
  wire [8:0] cand_sum   = {1'b0, hash_mod_q} + {1'b0, div_quotient};
  wire [7:0] cand_wrap  = (cand_sum >= {1'b0, level_f_q}) ? cand_sum[7:0] - level_f_q : cand_sum[7:0];
  wire [7:0] cand_start = cand_wrap << level_q;
  wire [4:0] level_al   = 5'd1 << level_q;
  wire [7:0] group_bits = mask_q[8*group_q +: 8];
  reg  [3:0] group_count;

  always @(*) begin
    group_count = 4'd0;
    for (n = 0; n < 8; n = n + 1)
      group_count = group_count + {3'd0, group_bits[n]};
  end

  // SEQUENCER
  always @(*) begin
    div_go       = 1'b0;
    div_dividend = 17'd0;
    div_divisor  = 9'd1;
    div_bits     = 5'd17;
    case (state_q)
      S_COLS: begin
        div_go       = 1'b1;
        div_dividend = {8'd0, bundles_q};
        div_divisor  = {6'd0, interleave_size};
        div_bits     = 5'd9;
      end
      S_SHIFT: begin
        div_go       = 1'b1;
        div_dividend = {8'd0, shift_in_q};
        div_divisor  = bundles_q;
        div_bits     = 5'd9;
      end
      S_BSTART: begin
        div_go       = 1'b1;
        div_dividend = {8'd0, bstart_q};
        div_divisor  = {1'b0, columns_q};
        div_bits     = 5'd9;
      end
      S_LEVEL: begin
        div_go       = (set_m != 4'd0) & (level_f != 8'd0) & ~set_common;
        div_dividend = hash_q;
        div_divisor  = {1'b0, level_f};
        div_bits     = 5'd17;
      end
      S_CAND: begin
        div_go       = 1'b1;
        div_dividend = {7'd0, cand_product_q};
        div_divisor  = {1'b0, cand_m_q, 4'd0} >> (3'd4 - level_q);
        div_bits     = 5'd10;
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      state_q    <= S_IDLE;
      rejected_q <= 1'b0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (start)
            state_q <= S_COUNT;
        end

        S_COUNT: begin
          bits_q     <= bitmap_bits;
          rejected_q <= 1'b0;
          state_q    <= S_SIZE;
        end

        S_SIZE: begin
          cces_q    <= cces_next;
          bundles_q <= bundles_next;
          if ((bits_q == 6'd0) | (duration_q == 2'd0) | (last_symbol > 5'd14) | ~bundle_legal | (total_cand > 6'd36) | (total_cand == 6'd0))
            rejected_q <= 1'b1;
          state_q <= S_CHECK;
        end

        S_CHECK: begin
          if (rejected_q)
            state_q <= S_DONE;
          else if (interleaved_q)
            state_q <= S_COLS;
          else begin
            columns_q <= bundles_q[7:0];
            shift_q   <= 9'd0;
            bstart_q  <= 9'd0;
            rstart_q  <= 3'd0;
            cstart_q  <= 8'd0;
            state_q   <= S_HASH;
          end
        end

        S_COLS: begin
          state_q <= S_COLS_W;
        end

        S_COLS_W: begin
          if (div_done) begin
            columns_q <= div_quotient;
            if (div_remainder != 9'd0) begin
              rejected_q <= 1'b1;
              state_q    <= S_DONE;
            end else
              state_q <= S_SHIFT;
          end
        end

        S_SHIFT: begin
          state_q <= S_SHIFT_W;
        end

        S_SHIFT_W: begin
          if (div_done) begin
            shift_q  <= div_remainder;
            bstart_q <= (div_remainder == 9'd0) ? 9'd0 : bundles_q - div_remainder;
            state_q  <= S_BSTART;
          end
        end

        S_BSTART: begin
          state_q <= S_BSTART_W;
        end

        S_BSTART_W: begin
          if (div_done) begin
            rstart_q <= div_quotient[2:0];
            cstart_q <= div_remainder[7:0];
            state_q  <= S_HASH;
          end
        end

        S_HASH: begin
          hash_q      <= {1'b0, rnti_q};
          hash_acc_q  <= 17'd0;
          hash_bit_q  <= 5'd16;
          hash_step_q <= 5'd0;
          level_q     <= 3'd0;
          set_q       <= 1'b0;
          cand_number_q <= 6'd0;
          mask_q      <= 136'd0;
          state_q     <= ue_specific ? S_HASH_STEP : S_LEVEL;
        end

        S_HASH_STEP: begin
          hash_acc_q <= hash_red;
          hash_bit_q <= hash_bit_q - 5'd1;
          if (hash_bit_q == 5'd0) begin
            hash_q      <= hash_red;
            hash_acc_q  <= 17'd0;
            hash_bit_q  <= 5'd16;
            hash_step_q <= hash_step_q + 5'd1;
            if (hash_step_q == slot_q)
              state_q <= S_LEVEL;
          end
        end

        S_LEVEL: begin
          if (~set_q) begin
            first_cand_q[level_q] <= cand_number_q;
            num_cand_q[level_q]   <= {1'b0, set0_m_q[4*level_q +: 4]} + {1'b0, set1_m_q[4*level_q +: 4]};
          end
          cand_m_q       <= set_m;
          cand_index_q   <= 4'd0;
          cand_product_q <= 10'd0;
          level_f_q      <= level_f;
          hash_mod_q     <= 8'd0;
          if ((set_m != 4'd0) & (level_f == 8'd0)) begin
            rejected_q <= 1'b1;
            state_q    <= S_DONE;
          end else
            state_q <= S_LEVEL_W;
        end

        S_LEVEL_W: begin
          if (div_done) begin
            if (~set_common)
              hash_mod_q <= div_remainder[7:0];
            if (cand_m_q == 4'd0) begin
              set_q <= ~set_q;
              if (set_q) begin
                level_q <= level_q + 3'd1;
                if (level_q == 3'd4) begin
                  group_q <= 5'd0;
                  used_q  <= 8'd0;
                  state_q <= S_PREFIX;
                end else
                  state_q <= S_LEVEL;
              end else
                state_q <= S_LEVEL;
            end else
              state_q <= S_CAND;
          end
        end

        S_CAND: begin
          state_q <= S_CAND_W;
        end

        S_CAND_W: begin
          if (div_done) begin
            cand_start_q[cand_number_q] <= cand_start;
            cand_number_q  <= cand_number_q + 6'd1;
            mark_cce_q     <= cand_start;
            mark_left_q    <= level_al;
            state_q        <= S_MARK;
          end
        end

        S_MARK: begin
          for (n = 0; n < 136; n = n + 1)
            if (mark_cce_q == n[7:0])
              mask_q[n] <= 1'b1;
          mark_cce_q  <= mark_cce_q + 8'd1;
          mark_left_q <= mark_left_q - 5'd1;
          if (mark_left_q == 5'd1) begin
            cand_index_q   <= cand_index_q + 4'd1;
            cand_product_q <= cand_product_q + {2'd0, cces_q};
            if (cand_index_q + 4'd1 == cand_m_q) begin
              set_q <= ~set_q;
              if (set_q) begin
                level_q <= level_q + 3'd1;
                if (level_q == 3'd4) begin
                  group_q <= 5'd0;
                  used_q  <= 8'd0;
                  state_q <= S_PREFIX;
                end else
                  state_q <= S_LEVEL;
              end else
                state_q <= S_LEVEL;
            end else
              state_q <= S_CAND;
          end
        end

        S_PREFIX: begin
          prefix_q[group_q] <= used_q[5:0];
          used_q  <= used_q + {4'd0, group_count};
          group_q <= group_q + 5'd1;
          if (group_q == 5'd16)
            state_q <= S_FINAL;
        end

        S_FINAL: begin
          if (used_q > 8'd56)
            rejected_q <= 1'b1;
          state_q <= S_DONE;
        end

        S_DONE: begin
          if (res_taken)
            state_q <= S_IDLE;
        end

        default: state_q <= S_IDLE;
      endcase
    end
  end

  // RESULT
  assign busy            = (state_q != S_IDLE);
  assign res_valid       = (state_q == S_DONE);
  assign res_rejected    = rejected_q;
  assign res_carrier     = carrier_q;
  assign res_count       = count_q;
  assign res_slot        = slot_q;
  assign res_first       = first_q;
  assign res_duration    = duration_q;
  assign res_bundle      = bundle_size;
  assign res_interleave  = interleave_size;
  assign res_interleaved = interleaved_q;
  assign res_columns     = columns_q;
  assign res_bundles     = bundles_q;
  assign res_shift       = shift_q;
  assign res_rstart      = rstart_q;
  assign res_cstart      = cstart_q;
  assign res_used        = used_q[5:0];
  assign res_bitmap      = bitmap_q;
  assign res_mask        = mask_q[134:0];

  genvar g;
  generate
    for (g = 0; g < 17; g = g + 1) begin : g_prefix
      assign res_prefix[6*g+5:6*g] = prefix_q[g];
    end
    for (g = 0; g < 36; g = g + 1) begin : g_start
      assign res_cand_start[8*g+7:8*g] = cand_start_q[g];
    end
    for (g = 0; g < 5; g = g + 1) begin : g_level
      assign res_first_cand[6*g+5:6*g] = first_cand_q[g];
      assign res_num_cand[5*g+4:5*g]   = num_cand_q[g];
    end
  endgenerate

endmodule
