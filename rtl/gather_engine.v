// Gather engine of one aggregation level: builds each candidate's bundle list and offers its REs to the bank arbiter.
module gather_engine #(
  parameter NB = 16,
  parameter ENGINE = 0
) (
  input                        clk,
  input                        rst,
  input                        gather_start,
  input  [$clog2(NB*256)-1:0]  ctx_base,
  input  [1:0]                 ctx_duration,
  input  [2:0]                 ctx_bundle,
  input  [2:0]                 ctx_interleave,
  input  [7:0]                 ctx_columns,
  input  [8:0]                 ctx_bundles,
  input  [8:0]                 ctx_shift,
  input                        ctx_interleaved,
  input  [3:0]                 ctx_tag,
  input  [5:0]                 ctx_first_cand,
  input  [4:0]                 ctx_num_cand,
  input  [287:0]               ctx_cand_start,
  input  [134:0]               ctx_mask,
  input  [101:0]               ctx_prefix,
  input                        grant,
  input  [7:0]                 rob_rdptr,
  input                        tag_full,
  output reg                   req_valid,
  output [$clog2(NB)-1:0]      req_bank,
  output reg                   issue_valid,
  output reg [7:0]             issue_row,
  output reg [7:0]             issue_q,
  output reg                   tag_push,   // one cycle after the first RE entered the window
  output reg [5:0]             tag_cand,
  output reg [3:0]             tag_occ,
  output [9:0]                 tag_length,
  output reg                   done,
  // The gather-core clock gate must also be enabled by the core reset, by gather_start and the writer's
  // wr_valid one cycle ahead, by wr_valid itself and by every reorder buffer's busy, because this busy
  // ends with issue_valid and the read pipeline behind it runs four more cycles.
  output                       busy
);

  localparam BW = $clog2(NB);
  localparam SW = $clog2(NB * 256);
  localparam PW = BW + 8;                // slot as {row, bank}
  localparam AL = 1 << ENGINE;
  localparam LMAX = 3 * AL;              // most bundles in one candidate
  localparam IW = $clog2(LMAX + 1);
  localparam HW = $clog2(6 * AL);        // REG offset within a candidate
  localparam [BW:0] BANKS = NB[BW:0];
  localparam [IW-1:0] BUNDLES_L2 = 3 * AL;
  localparam [IW-1:0] BUNDLES_L3 = 2 * AL;
  localparam [IW-1:0] BUNDLES_L6 = AL;
  localparam [9:0] CAND_LENGTH = 54 * AL;

  // bundles of a candidate per interleaver row, and rows with one more, by bundle size L and rows R
  localparam [IW-1:0] RUN_L2_R2 = 3 * AL / 2;
  localparam [IW-1:0] RUN_L2_R3 = AL;
  localparam [IW-1:0] RUN_L2_R6 = AL / 2;
  localparam [IW-1:0] RUN_L3_R2 = AL;
  localparam [IW-1:0] RUN_L3_R3 = 2 * AL / 3;
  localparam [IW-1:0] RUN_L3_R6 = AL / 3;
  localparam [IW-1:0] RUN_L6_R2 = AL / 2;
  localparam [IW-1:0] RUN_L6_R3 = AL / 3;
  localparam [IW-1:0] RUN_L6_R6 = AL / 6;
  localparam [2:0] EXTRA_L2_R2 = 3 * AL % 2;
  localparam [2:0] EXTRA_L2_R6 = 3 * AL % 6;
  localparam [2:0] EXTRA_L3_R3 = 2 * AL % 3;
  localparam [2:0] EXTRA_L3_R6 = 2 * AL % 6;
  localparam [2:0] EXTRA_L6_R2 = AL % 2;
  localparam [2:0] EXTRA_L6_R3 = AL % 3;
  localparam [2:0] EXTRA_L6_R6 = AL % 6;

  integer n;

  // SLOT ARITHMETIC
  function [PW-1:0] slot_split;
    input integer slot;
    integer row;
    integer bank;
    begin
      row = (slot / NB) % 256;
      bank = slot % NB;
      slot_split = {row[7:0], bank[BW-1:0]};
    end
  endfunction

  function [PW-1:0] slot_add;
    input [PW-1:0] a;
    input [PW-1:0] b;
    reg [BW:0] bank;
    reg [7:0] row;
    begin
      bank = {1'b0, a[BW-1:0]} + {1'b0, b[BW-1:0]};
      row = a[PW-1:BW] + b[PW-1:BW];
      if (bank >= BANKS) begin
        bank = bank - BANKS;
        row = row + 8'd1;
      end
      slot_add = {row, bank[BW-1:0]};
    end
  endfunction

  function [PW-1:0] slot_next;
    input [PW-1:0] a;
    begin
      if ({1'b0, a[BW-1:0]} == BANKS - 1'b1)
        slot_next = {a[PW-1:BW] + 8'd1, {BW{1'b0}}};
      else
        slot_next = {a[PW-1:BW], a[BW-1:0] + 1'b1};
    end
  endfunction

  // GATHER CONSTANTS
  reg [1:0] per_cce;
  reg [IW-1:0] bundles;
  reg [2:0] rows;
  always @* begin
    case (ctx_bundle)
      3'd2: begin
        per_cce = 2'd3;
        bundles = BUNDLES_L2;
      end
      3'd3: begin
        per_cce = 2'd2;
        bundles = BUNDLES_L3;
      end
      default: begin
        per_cce = 2'd1;
        bundles = BUNDLES_L6;
      end
    endcase
    rows = 3'd1;
    if (ctx_interleaved)
      rows = ctx_interleave;
  end

  reg [2:0] row_count;                   // interleaver rows of this gather
  reg [IW-1:0] run_length;               // bundles of the candidate in each interleaver row
  reg [2:0] run_extra;                   // rows that hold one bundle more
  reg [IW-1:0] run_multiple [1:5];
  always @(posedge clk) begin
    if (gather_start) begin
      row_count <= rows;
      case ({ctx_bundle, rows})
        {3'd2, 3'd2}: begin
          run_length <= RUN_L2_R2;
          run_extra <= EXTRA_L2_R2;
        end
        {3'd2, 3'd3}: begin
          run_length <= RUN_L2_R3;
          run_extra <= 3'd0;
        end
        {3'd2, 3'd6}: begin
          run_length <= RUN_L2_R6;
          run_extra <= EXTRA_L2_R6;
        end
        {3'd3, 3'd2}: begin
          run_length <= RUN_L3_R2;
          run_extra <= 3'd0;
        end
        {3'd3, 3'd3}: begin
          run_length <= RUN_L3_R3;
          run_extra <= EXTRA_L3_R3;
        end
        {3'd3, 3'd6}: begin
          run_length <= RUN_L3_R6;
          run_extra <= EXTRA_L3_R6;
        end
        {3'd6, 3'd2}: begin
          run_length <= RUN_L6_R2;
          run_extra <= EXTRA_L6_R2;
        end
        {3'd6, 3'd3}: begin
          run_length <= RUN_L6_R3;
          run_extra <= EXTRA_L6_R3;
        end
        {3'd6, 3'd6}: begin
          run_length <= RUN_L6_R6;
          run_extra <= EXTRA_L6_R6;
        end
        default: begin
          run_length <= bundles;
          run_extra <= 3'd0;
        end
      endcase
    end
    for (n = 1; n < 6; n = n + 1)
      run_multiple[n] <= run_length * n[2:0];
  end

  // Split the base slot into row and bank over two cycles, so each step divides a narrow value.
  wire [SW-5:0] base_high = ctx_base[SW-1:4];
  wire [3:0] base_high_quot = base_high / NB;
  wire [BW-1:0] base_high_rem = base_high % NB;
  reg [3:0] base_row_high;
  reg [BW+3:0] base_low;
  reg base_split;
  always @(posedge clk) begin
    if (gather_start) begin
      base_row_high <= base_high_quot;
      base_low <= {base_high_rem, ctx_base[3:0]};
    end
  end

  wire [3:0] base_low_quot = base_low / NB;
  wire [BW-1:0] base_low_rem = base_low % NB;
  reg [PW-1:0] base_slot;
  always @(posedge clk) begin
    if (rst)
      base_split <= 1'b0;
    else
      base_split <= gather_start;
    if (base_split)
      base_slot <= {base_row_high, base_low_quot, base_low_rem};
  end

  // ENGINE STATE
  reg active;
  reg [4:0] build_count;                 // candidates whose list has been started
  reg [5:0] build_index;
  reg build_busy;
  reg write_buffer;
  reg [1:0] ready;                       // list complete and not yet walked
  reg [IW-1:0] start0;                   // first list entry in frequency order
  reg [IW-1:0] start1;
  reg [HW-1:0] list0 [0:LMAX-1];         // first REG of each bundle, in frequency order
  reg [HW-1:0] list1 [0:LMAX-1];
  reg [PW-1:0] cand_slot0;               // slot of the candidate's first REG
  reg [PW-1:0] cand_slot1;

  // CANDIDATE PICK
  wire [5:0] pick_index = gather_start ? ctx_first_cand : build_index;
  reg [7:0] pick_cce;
  always @* begin
    pick_cce = 8'd0;
    for (n = 0; n < 36; n = n + 1)
      if (pick_index == n[5:0])
        pick_cce = ctx_cand_start[8*n +: 8];
  end

  wire build_more = build_count != ctx_num_cand;
  wire build_start = gather_start ? (ctx_num_cand != 5'd0) : (active & build_more & ~build_busy & ~ready[write_buffer]);

  // LIST BUILD, CCE SIDE
  reg [7:0] cce;
  always @(posedge clk)
    if (build_start)
      cce <= pick_cce;

  // RANK AMONG THE USED CCES
  // Every CCE of a candidate is used, so their ranks are consecutive and the slot of REG g of bundle
  // x0 + i is the candidate's first slot plus 9 * (L * i + g). Only the first CCE is looked up.
  wire [135:0] mask_wide = {1'b0, ctx_mask};
  reg [5:0] rank_base;
  reg [6:0] rank_byte;
  always @* begin
    rank_base = 6'd0;
    rank_byte = 7'd0;
    for (n = 0; n < 17; n = n + 1)
      if (cce[7:3] == n[4:0]) begin
        rank_base = ctx_prefix[6*n +: 6];
        rank_byte = mask_wide[8*n +: 7];
      end
  end

  wire [6:0] rank_below = rank_byte & ((7'd1 << cce[2:0]) - 7'd1);
  wire [1:0] rank_pair0 = rank_below[0] + rank_below[1];
  wire [1:0] rank_pair1 = rank_below[2] + rank_below[3];
  wire [1:0] rank_pair2 = rank_below[4] + rank_below[5];
  wire [2:0] rank_low = (rank_pair0 + rank_pair1) + (rank_pair2 + rank_below[6]);

  reg init_valid;
  reg [5:0] rank;
  always @(posedge clk)
    if (init_valid)
      rank <= rank_base + {3'd0, rank_low};

  reg [PW-1:0] rank_slot;
  always @* begin
    rank_slot = {PW{1'b0}};
    for (n = 0; n < 64; n = n + 1)
      if (rank == n[5:0])
        rank_slot = slot_split(54 * n);
  end

  // LIST BUILD, FREQUENCY SIDE
  always @(posedge clk) begin
    if (rst)
      init_valid <= 1'b0;
    else
      init_valid <= build_start;
  end

  // Only a division by 3 is left once the factor 6 / L is folded into each case. It is a multiply by
  // 683 / 2048, exact below 1024, with the remainder from the base-4 digit sum.
  reg [9:0] third_in;
  always @* begin
    case ({ctx_bundle, row_count})
      {3'd3, 3'd3}: third_in = {1'b0, cce, 1'b0};
      {3'd6, 3'd6}: third_in = {3'd0, cce[7:1]};
      default: third_in = {2'd0, cce};
    endcase
  end

  wire [20:0] third_product = third_in * 11'd683;
  wire [9:0] third = third_product[20:11];
  wire [3:0] digit_sum = {2'd0, third_in[1:0]} + {2'd0, third_in[3:2]} + {2'd0, third_in[5:4]} + {2'd0, third_in[7:6]} + {2'd0, third_in[9:8]};
  reg [1:0] third_rem;
  always @* begin
    case (digit_sum)
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: third_rem = 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11, 4'd14: third_rem = 2'd2;
      default: third_rem = 2'd0;
    endcase
  end

  reg order_valid;
  reg [2:0] first_row;                   // interleaver row of the first bundle
  reg [9:0] first_column;
  always @(posedge clk) begin
    if (rst)
      order_valid <= 1'b0;
    else
      order_valid <= init_valid;
    if (init_valid) begin
      case ({ctx_bundle, row_count})
        {3'd2, 3'd2}: begin
          first_column <= {2'd0, cce} + {3'd0, cce[7:1]};
          first_row <= {2'd0, cce[0]};
        end
        {3'd2, 3'd3}: begin
          first_column <= {2'd0, cce};
          first_row <= 3'd0;
        end
        {3'd2, 3'd6}: begin
          first_column <= {3'd0, cce[7:1]};
          first_row <= {1'b0, cce[0], cce[0]};
        end
        {3'd3, 3'd2}: begin
          first_column <= {2'd0, cce};
          first_row <= 3'd0;
        end
        {3'd3, 3'd3}, {3'd6, 3'd3}: begin
          first_column <= third;
          first_row <= {1'b0, third_rem};
        end
        {3'd3, 3'd6}: begin
          first_column <= third;
          first_row <= {third_rem, 1'b0};
        end
        {3'd6, 3'd2}: begin
          first_column <= {3'd0, cce[7:1]};
          first_row <= {2'd0, cce[0]};
        end
        {3'd6, 3'd6}: begin
          first_column <= third;
          first_row <= {third_rem, cce[0]};
        end
        default: begin
          first_column <= {2'd0, cce} * per_cce;
          first_row <= 3'd0;
        end
      endcase
    end
  end

  // list position of each interleaver row's first bundle
  reg [IW-1:0] row_start [1:5];
  reg [4:0] row_extra;                   // rows 0 to 4 that hold one bundle more
  reg [2:0] row_offset;
  always @* begin
    for (n = 0; n < 5; n = n + 1) begin
      row_offset = n[2:0] - first_row;
      if (n[2:0] < first_row)
        row_offset = row_offset + row_count;
      row_extra[n] = row_offset < run_extra;
    end
  end

  wire [1:0] extra_low = row_extra[0] + row_extra[1];
  wire [1:0] extra_high = row_extra[2] + row_extra[3];

    wire [9:0] first_physical = first_row * ctx_columns + first_column;

  reg [IW-1:0] order_left;
  reg [2:0] order_row;
  reg [2:0] order_row0;
  reg [IW-1:0] order_run;
  reg [9:0] order_physical;              // b' of the bundle, before the shift
  reg [IW-1:0] unwrapped;                // bundles whose shifted index stays below NBUN
  reg [HW-1:0] order_offset;             // L * i for bundle x0 + i
  reg [HW-1:0] bundle_step;
  always @* begin
    bundle_step = {HW{1'b0}};
    bundle_step[2:0] = ctx_bundle;
  end

  wire [2:0] order_row_step = (order_row + 3'd1 == row_count) ? 3'd0 : order_row + 3'd1;
  wire [9:0] shifted = order_physical + {1'b0, ctx_shift};
  wire order_wraps = ctx_interleaved & (shifted >= {1'b0, ctx_bundles});
  wire [IW-1:0] order_pos = (order_row == 3'd0) ? order_run : row_start[order_row] + order_run;
  wire order_write = order_left != {IW{1'b0}};
  wire order_last = order_left == {{(IW-1){1'b0}}, 1'b1};
  wire [IW-1:0] unwrapped_total = unwrapped + {{(IW-1){1'b0}}, ~order_wraps};
  wire [IW-1:0] list_start = (unwrapped_total == bundles) ? {IW{1'b0}} : unwrapped_total;

  always @(posedge clk) begin
    if (order_valid) begin
      row_start[1] <= run_multiple[1] + {{(IW-1){1'b0}}, row_extra[0]};
      row_start[2] <= run_multiple[2] + {{(IW-2){1'b0}}, extra_low};
      row_start[3] <= run_multiple[3] + {{(IW-2){1'b0}}, extra_low} + {{(IW-1){1'b0}}, row_extra[2]};
      row_start[4] <= run_multiple[4] + {{(IW-2){1'b0}}, extra_low} + {{(IW-2){1'b0}}, extra_high};
      row_start[5] <= run_multiple[5] + {{(IW-2){1'b0}}, extra_low} + {{(IW-2){1'b0}}, extra_high} + {{(IW-1){1'b0}}, row_extra[4]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      order_left <= {IW{1'b0}};
    end else if (order_valid) begin
      order_left <= bundles;
    end else if (order_write) begin
      order_left <= order_left - 1'b1;
    end
    if (order_valid) begin
      order_row <= first_row;
      order_row0 <= first_row;
      order_run <= {IW{1'b0}};
      order_physical <= first_physical;
      unwrapped <= {IW{1'b0}};
      order_offset <= {HW{1'b0}};
    end else if (order_write) begin
      order_offset <= order_offset + bundle_step;
      order_row <= order_row_step;
      if (order_row_step == order_row0)
        order_run <= order_run + 1'b1;
      if (order_row + 3'd1 == row_count)
        order_physical <= order_physical - {1'b0, ctx_bundles} + {2'd0, ctx_columns} + 10'd1;
      else
        order_physical <= order_physical + {2'd0, ctx_columns};
      unwrapped <= unwrapped_total;
    end
  end

  always @(posedge clk) begin
    if (order_valid & ~write_buffer)
      cand_slot0 <= slot_add(base_slot, rank_slot);
    if (order_valid & write_buffer)
      cand_slot1 <= slot_add(base_slot, rank_slot);
    if (order_write & ~write_buffer)
      list0[order_pos] <= order_offset;
    if (order_write & write_buffer)
      list1[order_pos] <= order_offset;
    if (order_write & order_last & ~write_buffer)
      start0 <= list_start;
    if (order_write & order_last & write_buffer)
      start1 <= list_start;
  end

  // WALK OF THE LIST
  reg read_buffer;
  reg [1:0] walk_symbol;
  reg [IW-1:0] walk_bundle;
  reg [IW-1:0] walk_entry;               // list index of walk_bundle
  reg [2:0] walk_reg;                    // REG within the bundle, k * N + t
  reg [4:0] walk_count;                  // candidates whose REGs have all been taken
  reg [HW-1:0] reg_offset;
  reg [PW-1:0] reg_base;
  reg offset_first;
  reg offset_ready;
  reg [PW-1:0] reg_slot;
  reg reg_first;
  reg reg_ready;
  reg [3:0] re_step;                     // data RE within the REG
  reg [PW-1:0] re_slot;
  reg [6:0] start_wait;
  reg [7:0] q_next;
  reg [1:0] fifo_count;

  reg [6:0] wait_cycles;                 // 2 * nb + 2
  always @* begin
    wait_cycles = 7'd0;
    wait_cycles[IW:1] = bundles;
    wait_cycles = wait_cycles + 7'd2;
  end
  wire walk_done = walk_count == ctx_num_cand;
  wire walk_valid = active & ready[read_buffer] & ~walk_done;
  // A one-bundle candidate needs no list, so its walk starts before the list is written.
  wire single = bundles == {{(IW-1){1'b0}}, 1'b1};
  wire [HW-1:0] walk_item = single ? {HW{1'b0}} : read_buffer ? list1[walk_entry] : list0[walk_entry];

  reg [PW-1:0] offset_slot;
  always @* begin
    offset_slot = {PW{1'b0}};
    for (n = 0; n < 6 * AL; n = n + 1)
      if (reg_offset == n[HW-1:0])
        offset_slot = slot_split(9 * n);
  end

  wire push = (fifo_count != 2'd2) & ((re_step != 4'd0) | (reg_ready & (start_wait == 7'd0)));
  wire take_reg = push & (re_step == 4'd0);
  wire [PW-1:0] push_slot = (re_step == 4'd0) ? reg_slot : slot_next(re_slot);
  wire push_first = (re_step == 4'd0) & reg_first;

  wire [3:0] walk_reg_step = walk_reg + {2'd0, ctx_duration};
  wire bundle_end = walk_reg_step >= {1'b0, ctx_bundle};
  wire pass_end = bundle_end & (walk_bundle + 1'b1 == bundles);
  wire cand_end = pass_end & (walk_symbol + 2'd1 == ctx_duration);
  wire read_next = cand_end ? ~read_buffer : read_buffer;
  wire [IW-1:0] walk_entry_step = (walk_entry + 1'b1 == bundles) ? {IW{1'b0}} : walk_entry + 1'b1;
  wire build_last = order_write & order_last;

  // REG start in two steps: offset within the candidate, then the slot
  reg [HW-1:0] walk_reg_wide;
  always @* begin
    walk_reg_wide = {HW{1'b0}};
    walk_reg_wide[2:0] = walk_reg;
  end

  always @(posedge clk) begin
    reg_offset <= walk_item + walk_reg_wide;
    reg_base <= read_buffer ? cand_slot1 : cand_slot0;
    offset_first <= (walk_symbol == 2'd0) & (walk_bundle == {IW{1'b0}}) & (walk_reg == 3'd0);
    reg_slot <= slot_add(reg_base, offset_slot);
    reg_first <= offset_first;
  end

  always @(posedge clk) begin
    if (rst) begin
      read_buffer <= 1'b0;
      walk_symbol <= 2'd0;
      walk_bundle <= {IW{1'b0}};
      walk_reg <= 3'd0;
      walk_count <= 5'd0;
      offset_ready <= 1'b0;
      reg_ready <= 1'b0;
    end else if (gather_start) begin
      read_buffer <= 1'b0;
      walk_symbol <= 2'd0;
      walk_bundle <= {IW{1'b0}};
      walk_reg <= 3'd0;
      walk_count <= 5'd0;
      offset_ready <= 1'b0;
      reg_ready <= 1'b0;
    end else begin
      offset_ready <= walk_valid & ~take_reg;
      reg_ready <= offset_ready & ~take_reg;
      if (take_reg) begin
        if (!bundle_end) begin
          walk_reg <= walk_reg_step[2:0];
        end else if (!pass_end) begin
          walk_bundle <= walk_bundle + 1'b1;
          walk_reg <= {1'b0, walk_symbol};
        end else if (!cand_end) begin
          walk_symbol <= walk_symbol + 2'd1;
          walk_bundle <= {IW{1'b0}};
          walk_reg <= {1'b0, walk_symbol + 2'd1};
        end else begin
          read_buffer <= ~read_buffer;
          walk_symbol <= 2'd0;
          walk_bundle <= {IW{1'b0}};
          walk_reg <= 3'd0;
          walk_count <= walk_count + 5'd1;
        end
      end
    end
  end

  // A list finished in the cycle the walk turns to it has its start only on the build side, so take it from there.
  always @(posedge clk) begin
    if (build_last & (write_buffer == read_next))
      walk_entry <= list_start;
    else if (take_reg & bundle_end & cand_end)
      walk_entry <= read_buffer ? start0 : start1;
    else if (take_reg & bundle_end & pass_end)
      walk_entry <= read_buffer ? start1 : start0;
    else if (take_reg & bundle_end)
      walk_entry <= walk_entry_step;
  end

  // RE STEP
  always @(posedge clk) begin
    if (rst) begin
      re_step <= 4'd0;
      q_next <= 8'd0;
      start_wait <= 7'd0;
    end else begin
      if (push) begin
        re_step <= (re_step == 4'd8) ? 4'd0 : re_step + 4'd1;
        q_next <= q_next + 8'd1;
      end
      if (gather_start)
        start_wait <= wait_cycles;
      else if (start_wait != 7'd0)
        start_wait <= start_wait - 7'd1;
    end
    if (push)
      re_slot <= push_slot;
  end

  // OFFER QUEUE
  // Two entries, refilled from a registered count, so the late grant only moves the head and never the walk.
  reg [PW+8:0] fifo_head;                // {first, q, row, bank}
  reg [PW+8:0] fifo_spare;
  wire [PW+8:0] fifo_in = {push_first, q_next, push_slot};
  wire [7:0] credit = fifo_head[PW+7:PW] - rob_rdptr;
  wire offer_ok = (fifo_count != 2'd0) & ~credit[7] & ~(fifo_head[PW+8] & tag_full);

  // WINDOW
  reg [2:0] win_count;
  reg [PW+7:0] win [0:3];                // {q, row, bank}
  wire [PW+7:0] offered = fifo_head[PW+7:0];
  wire win_full = win_count == 3'd4;
  wire enter_refused = offer_ok & ~win_full;
  wire enter = grant ? offer_ok : enter_refused;

  reg [PW+7:0] win_granted [0:3];
  reg [PW+7:0] win_refused [0:3];
  reg [2:0] count_granted;
  reg [2:0] count_refused;
  always @* begin
    win_granted[0] = win[1];
    win_granted[1] = win[2];
    win_granted[2] = win[3];
    win_granted[3] = win[3];
    count_granted = win_count - 3'd1;
    if (offer_ok) begin
      for (n = 0; n < 4; n = n + 1)
        if (count_granted == n[2:0])
          win_granted[n] = offered;
      count_granted = win_count;
    end

    win_refused[0] = (win_count >= 3'd2) ? win[1] : win[0];
    win_refused[1] = (win_count >= 3'd3) ? win[2] : (win_count == 3'd2) ? win[0] : win[1];
    win_refused[2] = win_full ? win[3] : (win_count == 3'd3) ? win[0] : win[2];
    win_refused[3] = win_full ? win[0] : win[3];
    count_refused = win_count;
    if (offer_ok & ~win_full) begin
      for (n = 0; n < 4; n = n + 1)
        if (win_count == n[2:0])
          win_refused[n] = offered;
      count_refused = win_count + 3'd1;
    end
  end

  wire [2:0] win_count_next = grant ? count_granted : count_refused;

  // The grant is the last select of every window and head register, so both outcomes are prepared first.
  wire [PW+8:0] head_after_enter = push ? fifo_in : fifo_spare;
  wire [PW+8:0] head_kept = (push & (fifo_count == 2'd0)) ? fifo_in : fifo_head;

  always @(posedge clk) begin
    for (n = 0; n < 4; n = n + 1)
      win[n] <= grant ? win_granted[n] : win_refused[n];
  end

  always @(posedge clk) begin
    if (rst) begin
      win_count <= 3'd0;
      req_valid <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      win_count <= win_count_next;
      req_valid <= win_count_next != 3'd0;
      fifo_count <= fifo_count + {1'b0, push} - {1'b0, enter};
    end
    fifo_head <= enter ? head_after_enter : head_kept;
    if (push & (fifo_count == 2'd1))
      fifo_spare <= fifo_in;
  end


  assign req_bank = win[0][BW-1:0];

  // ISSUE AND TAG
  reg [5:0] tag_index;
  always @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      tag_push <= 1'b0;
    end else begin
      issue_valid <= grant;
      tag_push <= enter & fifo_head[PW+8];
    end
    if (req_valid) begin
      issue_row <= win[0][PW-1:BW];
      issue_q <= win[0][PW+7:PW];
    end
    if (gather_start)
      tag_index <= ctx_first_cand;
    else if (enter & fifo_head[PW+8])
      tag_index <= tag_index + 6'd1;
    if (offer_ok & fifo_head[PW+8]) begin
      tag_cand <= tag_index;
      tag_occ <= ctx_tag;
    end
  end

  assign tag_length = CAND_LENGTH;

  // BUILD CONTROL AND END OF GATHER
  wire finish = active & walk_done & (re_step == 4'd0) & (fifo_count == 2'd0) & (win_count_next == 3'd0);

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b1;
      build_count <= 5'd0;
      build_busy <= 1'b0;
      write_buffer <= 1'b0;
      ready <= 2'b00;
    end else begin
      if (gather_start) begin
        active <= ctx_num_cand != 5'd0;
        done <= ctx_num_cand == 5'd0;
      end else if (finish) begin
        active <= 1'b0;
        done <= 1'b1;
      end
      if (gather_start) begin
        build_count <= {4'd0, build_start};
        write_buffer <= 1'b0;
        ready <= 2'b00;
        build_busy <= build_start;
      end else begin
        if (build_start) begin
          build_count <= build_count + 5'd1;
          build_busy <= 1'b1;
        end else if (build_last) begin
          build_busy <= 1'b0;
        end
        if (build_last)
          write_buffer <= ~write_buffer;
        if ((build_last | (order_valid & single)) & ~write_buffer)
          ready[0] <= 1'b1;
        else if (take_reg & cand_end & ~read_buffer)
          ready[0] <= 1'b0;
        if ((build_last | (order_valid & single)) & write_buffer)
          ready[1] <= 1'b1;
        else if (take_reg & cand_end & read_buffer)
          ready[1] <= 1'b0;
      end
    end
    if (build_start)
      build_index <= pick_index + 6'd1;
  end

  assign busy = active | issue_valid | tag_push;

endmodule
