// REDM top: the PDCCH/PDSCH resource-element demapper with NB grid banks.
module redm #(
  parameter NB = 16
) (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          fft_clk,
  input  wire          fft_rst_n,
  input  wire          scan_en,
  input  wire          scan_mode,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out,

  input  wire          fft_valid,
  input  wire          fft_first,
  input  wire [1:0]    fft_carrier,
  input  wire [4:0]    fft_slot,
  input  wire [3:0]    fft_symbol,
  input  wire [127:0]  fft_data,

  input  wire          cfg_valid,
  output wire          cfg_ready,
  input  wire          cfg_first,
  input  wire          cfg_last,
  input  wire [31:0]   cfg_data,

  output wire          status_valid,
  output wire [2:0]    status_event,
  output wire [1:0]    status_carrier,
  output wire [1:0]    status_count,
  output wire [7:0]    status_flags,

  output wire [4:0]    pdcch_valid,
  input  wire [4:0]    pdcch_ready,
  output wire [4:0]    pdcch_first,
  output wire [4:0]    pdcch_last,
  output wire [29:0]   pdcch_cand,
  output wire [19:0]   pdcch_occ,
  output wire [319:0]  pdcch_data,

  output wire          pdsch_valid,
  input  wire          pdsch_ready,
  output wire          pdsch_first,
  output wire          pdsch_dmrs,
  output wire [1:0]    pdsch_carrier,
  output wire [3:0]    pdsch_symbol,
  output wire [127:0]  pdsch_data
);

  localparam BW = $clog2(NB);
  localparam SW = $clog2(NB * 256);

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // RESETS
  wire core_reset;
  wire fft_reset;
  wire core_reset_fft;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_reset)
  );

  reset_sync u_rst_fft (
    .clk       (fft_clk),
    .rst_n     (fft_rst_n),
    .scan_mode (scan_mode),
    .rst       (fft_reset)
  );

  reset_sync u_rst_core_fft (
    .clk       (fft_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_reset_fft)
  );

  // CLOCK GATES
  wire input_clk;
  wire writer_clk;
  wire cand_clk;
  wire gather_clk;
  wire rob_clk;
  wire cfg_clk;
  wire input_active;
  wire writer_active;
  wire cand_active;

  wire fifo_valid;
  wire classifier_busy;
  wire compactor_busy;
  wire writer_busy;
  wire write_busy;
  wire gather_wake;
  wire wq_valid;
  wire res_valid;
  wire cand_busy;
  wire occ_valid;
  wire ctx_available;
  wire table_write_soon;
  wire [4:0] engine_busy;
  wire [4:0] rob_busy;
  wire [NB-1:0] bank_valid;
  wire [NB-1:0] read_valid;
  wire [4:0] xbar_valid;

  wire input_enable  = core_reset | fifo_valid | classifier_busy | compactor_busy;
  wire writer_enable = core_reset | writer_busy | classifier_busy | res_valid;
  wire cand_enable   = core_reset | cand_busy | (occ_valid & ctx_available);
  wire cfg_enable    = core_reset | table_write_soon;

  // The crossbar's first level holds a read for one cycle without a valid seen here, so the
  // gather gate stays open for three cycles after the last sign of activity.
  wire gather_activity = gather_wake | write_busy | (|engine_busy) | (|bank_valid) | (|read_valid) | (|xbar_valid);
  reg  [1:0] gather_hold_q;

  always @(posedge core_clk) begin
    if (core_reset)
      gather_hold_q <= 2'd3;
    else if (gather_activity)
      gather_hold_q <= 2'd3;
    else if (gather_hold_q != 2'd0)
      gather_hold_q <= gather_hold_q - 2'd1;
  end

  wire gather_enable = core_reset | gather_activity | (gather_hold_q != 2'd0);
  wire rob_enable    = core_reset | (|rob_busy) | gather_enable;

  clock_gate u_cg_input (
    .clk     (core_clk),
    .enable  (input_enable),
    .scan_en (scan_en),
    .gclk    (input_clk),
    .active  (input_active)
  );

  clock_gate u_cg_writer (
    .clk     (core_clk),
    .enable  (writer_enable),
    .scan_en (scan_en),
    .gclk    (writer_clk),
    .active  (writer_active)
  );

  clock_gate u_cg_cand (
    .clk     (core_clk),
    .enable  (cand_enable),
    .scan_en (scan_en),
    .gclk    (cand_clk),
    .active  (cand_active)
  );

  clock_gate u_cg_gather (
    .clk     (core_clk),
    .enable  (gather_enable),
    .scan_en (scan_en),
    .gclk    (gather_clk),
    .active  ()
  );

  clock_gate u_cg_rob (
    .clk     (core_clk),
    .enable  (rob_enable),
    .scan_en (scan_en),
    .gclk    (rob_clk),
    .active  ()
  );

  clock_gate u_cg_cfg (
    .clk     (core_clk),
    .enable  (cfg_enable),
    .scan_en (scan_en),
    .gclk    (cfg_clk),
    .active  ()
  );

  // INPUT FIFO
  wire [141:0] fifo_entry;
  wire         fifo_pop;

  fft_fifo u_fft_fifo (
    .fft_clk        (fft_clk),
    .core_clk       (core_clk),
    .fft_reset      (fft_reset),
    .core_reset_fft (core_reset_fft),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .fft_valid      (fft_valid),
    .fft_first      (fft_first),
    .fft_carrier    (fft_carrier),
    .fft_slot       (fft_slot),
    .fft_symbol     (fft_symbol),
    .fft_data       (fft_data),
    .rd_valid       (fifo_valid),
    .rd_pop         (fifo_pop),
    .rd_entry       (fifo_entry)
  );

  // CONFIGURATION
  wire        set_fifo_overflow;
  wire        set_pdsch_drop;
  wire        occ_pop;
  wire [1:0]  occ_carrier;
  wire [1:0]  occ_count;
  wire [4:0]  occ_slot;
  wire [3:0]  occ_first;
  wire [1:0]  occ_id_mod3;
  wire [44:0] occ_bitmap;
  wire [1:0]  occ_duration;
  wire        occ_interleaved;
  wire [1:0]  occ_bundle_code;
  wire [1:0]  occ_interleave_code;
  wire [8:0]  occ_shift;
  wire        occ_set0_common;
  wire [19:0] occ_set0_m;
  wire        occ_set1_present;
  wire        occ_set1_common;
  wire [19:0] occ_set1_m;
  wire [15:0] occ_rnti;
  wire        block_valid;
  wire [1:0]  block_carrier;
  wire [4:0]  block_slot;
  wire [3:0]  block_symbol;
  wire [7:0]  pd_valid;
  wire [15:0] pd_carrier;
  wire [39:0] pd_slot;
  wire [31:0] pd_first;
  wire [31:0] pd_length;
  wire [71:0] pd_rb_first;
  wire [71:0] pd_rb_count;
  wire [111:0] pd_dmrs;
  wire [31:0] pd_rm_mask;
  wire [1023:0] pd_rm;

  cfg_decoder u_cfg_decoder (
    .clk                 (core_clk),
    .table_clk           (cfg_clk),
    .rst                 (core_reset),
    .table_write_soon    (table_write_soon),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_first           (cfg_first),
    .cfg_last            (cfg_last),
    .cfg_data            (cfg_data),
    .set_fifo_overflow   (set_fifo_overflow),
    .set_pdsch_drop      (set_pdsch_drop),
    .report_valid        (status_valid),
    .report_event        (status_event),
    .status_flags        (status_flags),
    .occ_valid           (occ_valid),
    .occ_pop             (occ_pop),
    .occ_carrier         (occ_carrier),
    .occ_count           (occ_count),
    .occ_slot            (occ_slot),
    .occ_first           (occ_first),
    .occ_id_mod3         (occ_id_mod3),
    .occ_bitmap          (occ_bitmap),
    .occ_duration        (occ_duration),
    .occ_interleaved     (occ_interleaved),
    .occ_bundle_code     (occ_bundle_code),
    .occ_interleave_code (occ_interleave_code),
    .occ_shift           (occ_shift),
    .occ_set0_common     (occ_set0_common),
    .occ_set0_m          (occ_set0_m),
    .occ_set1_present    (occ_set1_present),
    .occ_set1_common     (occ_set1_common),
    .occ_set1_m          (occ_set1_m),
    .occ_rnti            (occ_rnti),
    .block_valid         (block_valid),
    .block_carrier       (block_carrier),
    .block_slot          (block_slot),
    .block_symbol        (block_symbol),
    .pd_valid            (pd_valid),
    .pd_carrier          (pd_carrier),
    .pd_slot             (pd_slot),
    .pd_first            (pd_first),
    .pd_length           (pd_length),
    .pd_rb_first         (pd_rb_first),
    .pd_rb_count         (pd_rb_count),
    .pd_dmrs             (pd_dmrs),
    .pd_rm_mask          (pd_rm_mask),
    .pd_rm               (pd_rm)
  );

  // CLASSIFIER AND PDSCH COMPACTION
  wire [3:0]   ctx_armed;
  wire [3:0]   ctx_pending;
  wire [7:0]   ctx_carrier;
  wire [19:0]  ctx_slot;
  wire [15:0]  ctx_first;
  wire [7:0]   ctx_duration;
  wire [179:0] ctx_bitmap;
  wire         wq_ready;
  wire         wq_event;
  wire [3:0]   wq_mask;
  wire [3:0]   wq_index;
  wire [63:0]  wq_data;
  wire         block_ack;
  wire         px_valid;
  wire         px_first;
  wire         px_dmrs;
  wire [1:0]   px_carrier;
  wire [3:0]   px_symbol;
  wire [127:0] px_data;

  re_classifier u_re_classifier (
    .clk               (input_clk),
    .rst               (core_reset),
    .active            (input_active),
    .busy              (classifier_busy),
    .rd_valid          (fifo_valid),
    .rd_entry          (fifo_entry),
    .rd_pop            (fifo_pop),
    .set_fifo_overflow (set_fifo_overflow),
    .ctx_armed         (ctx_armed),
    .ctx_pending       (ctx_pending),
    .ctx_carrier       (ctx_carrier),
    .ctx_slot          (ctx_slot),
    .ctx_first         (ctx_first),
    .ctx_duration      (ctx_duration),
    .ctx_bitmap        (ctx_bitmap),
    .block_valid       (block_valid),
    .block_carrier     (block_carrier),
    .block_slot        (block_slot),
    .block_symbol      (block_symbol),
    .pd_valid          (pd_valid),
    .pd_carrier        (pd_carrier),
    .pd_slot           (pd_slot),
    .pd_first          (pd_first),
    .pd_length         (pd_length),
    .pd_rb_first       (pd_rb_first),
    .pd_rb_count       (pd_rb_count),
    .pd_dmrs           (pd_dmrs),
    .pd_rm_mask        (pd_rm_mask),
    .pd_rm             (pd_rm),
    .wq_valid          (wq_valid),
    .wq_ready          (wq_ready),
    .wq_event          (wq_event),
    .wq_mask           (wq_mask),
    .wq_index          (wq_index),
    .wq_data           (wq_data),
    .block_ack         (block_ack),
    .px_valid          (px_valid),
    .px_first          (px_first),
    .px_dmrs           (px_dmrs),
    .px_carrier        (px_carrier),
    .px_symbol         (px_symbol),
    .px_data           (px_data)
  );

  pdsch_compactor u_pdsch_compactor (
    .clk            (input_clk),
    .rst            (core_reset),
    .busy           (compactor_busy),
    .set_pdsch_drop (set_pdsch_drop),
    .px_valid       (px_valid),
    .px_first       (px_first),
    .px_dmrs        (px_dmrs),
    .px_carrier     (px_carrier),
    .px_symbol      (px_symbol),
    .px_data        (px_data),
    .pdsch_valid    (pdsch_valid),
    .pdsch_ready    (pdsch_ready),
    .pdsch_first    (pdsch_first),
    .pdsch_dmrs     (pdsch_dmrs),
    .pdsch_carrier  (pdsch_carrier),
    .pdsch_symbol   (pdsch_symbol),
    .pdsch_data     (pdsch_data)
  );

  // CANDIDATE GENERATION
  wire         res_taken;
  wire         res_rejected;
  wire [1:0]   res_carrier;
  wire [1:0]   res_count;
  wire [4:0]   res_slot;
  wire [3:0]   res_first;
  wire [1:0]   res_duration;
  wire [2:0]   res_bundle;
  wire [2:0]   res_interleave;
  wire         res_interleaved;
  wire [7:0]   res_columns;
  wire [8:0]   res_bundles;
  wire [8:0]   res_shift;
  wire [2:0]   res_rstart;
  wire [7:0]   res_cstart;
  wire [5:0]   res_used;
  wire [44:0]  res_bitmap;
  wire [134:0] res_mask;
  wire [101:0] res_prefix;
  wire [287:0] res_cand_start;
  wire [29:0]  res_first_cand;
  wire [24:0]  res_num_cand;

  cand_gen u_cand_gen (
    .clk                 (cand_clk),
    .rst                 (core_reset),
    .active              (cand_active),
    .busy                (cand_busy),
    .occ_valid           (occ_valid),
    .occ_pop             (occ_pop),
    .occ_carrier         (occ_carrier),
    .occ_count           (occ_count),
    .occ_slot            (occ_slot),
    .occ_first           (occ_first),
    .occ_id_mod3         (occ_id_mod3),
    .occ_bitmap          (occ_bitmap),
    .occ_duration        (occ_duration),
    .occ_interleaved     (occ_interleaved),
    .occ_bundle_code     (occ_bundle_code),
    .occ_interleave_code (occ_interleave_code),
    .occ_shift           (occ_shift),
    .occ_set0_common     (occ_set0_common),
    .occ_set0_m          (occ_set0_m),
    .occ_set1_present    (occ_set1_present),
    .occ_set1_common     (occ_set1_common),
    .occ_set1_m          (occ_set1_m),
    .occ_rnti            (occ_rnti),
    .ctx_available       (ctx_available),
    .res_valid           (res_valid),
    .res_taken           (res_taken),
    .res_rejected        (res_rejected),
    .res_carrier         (res_carrier),
    .res_count           (res_count),
    .res_slot            (res_slot),
    .res_first           (res_first),
    .res_duration        (res_duration),
    .res_bundle          (res_bundle),
    .res_interleave      (res_interleave),
    .res_interleaved     (res_interleaved),
    .res_columns         (res_columns),
    .res_bundles         (res_bundles),
    .res_shift           (res_shift),
    .res_rstart          (res_rstart),
    .res_cstart          (res_cstart),
    .res_used            (res_used),
    .res_bitmap          (res_bitmap),
    .res_mask            (res_mask),
    .res_prefix          (res_prefix),
    .res_cand_start      (res_cand_start),
    .res_first_cand      (res_first_cand),
    .res_num_cand        (res_num_cand)
  );

  // GRID WRITER
  wire          wr_valid;
  wire [BW-1:0] wr_bank;
  wire [7:0]    wr_row;
  wire [63:0]   wr_data;
  wire          gather_start;
  wire [4:0]    engine_done;
  wire [SW-1:0] ctx_base;
  wire [1:0]    ctx_duration_g;
  wire [2:0]    ctx_bundle;
  wire [2:0]    ctx_interleave;
  wire [7:0]    ctx_columns;
  wire [8:0]    ctx_bundles;
  wire [8:0]    ctx_shift;
  wire          ctx_interleaved;
  wire [3:0]    ctx_tag;
  wire [29:0]   ctx_first_cand;
  wire [24:0]   ctx_num_cand;
  wire [287:0]  ctx_cand_start;
  wire [134:0]  ctx_mask;
  wire [101:0]  ctx_prefix;

  grid_writer #(
    .NB (NB)
  ) u_grid_writer (
    .clk                (writer_clk),
    .rst                (core_reset),
    .active             (writer_active),
    .busy               (writer_busy),
    .write_busy         (write_busy),
    .gather_wake        (gather_wake),
    .wq_valid           (wq_valid),
    .wq_ready           (wq_ready),
    .wq_event           (wq_event),
    .wq_mask            (wq_mask),
    .wq_index           (wq_index),
    .wq_data            (wq_data),
    .block_ack          (block_ack),
    .ctx_available      (ctx_available),
    .res_valid          (res_valid),
    .res_taken          (res_taken),
    .res_rejected       (res_rejected),
    .res_carrier        (res_carrier),
    .res_count          (res_count),
    .res_slot           (res_slot),
    .res_first          (res_first),
    .res_duration       (res_duration),
    .res_bundle         (res_bundle),
    .res_interleave     (res_interleave),
    .res_interleaved    (res_interleaved),
    .res_columns        (res_columns),
    .res_bundles        (res_bundles),
    .res_shift          (res_shift),
    .res_rstart         (res_rstart),
    .res_cstart         (res_cstart),
    .res_used           (res_used),
    .res_bitmap         (res_bitmap),
    .res_mask           (res_mask),
    .res_prefix         (res_prefix),
    .res_cand_start     (res_cand_start),
    .res_first_cand     (res_first_cand),
    .res_num_cand       (res_num_cand),
    .ctx_armed          (ctx_armed),
    .ctx_pending        (ctx_pending),
    .ctx_carrier        (ctx_carrier),
    .ctx_slot           (ctx_slot),
    .ctx_first          (ctx_first),
    .ctx_duration       (ctx_duration),
    .ctx_bitmap         (ctx_bitmap),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_row             (wr_row),
    .wr_data            (wr_data),
    .gather_start       (gather_start),
    .engine_done        (engine_done),
    .gather_base        (ctx_base),
    .gather_duration    (ctx_duration_g),
    .gather_bundle      (ctx_bundle),
    .gather_interleave  (ctx_interleave),
    .gather_columns     (ctx_columns),
    .gather_bundles     (ctx_bundles),
    .gather_shift       (ctx_shift),
    .gather_interleaved (ctx_interleaved),
    .gather_tag         (ctx_tag),
    .gather_first_cand  (ctx_first_cand),
    .gather_num_cand    (ctx_num_cand),
    .gather_cand_start  (ctx_cand_start),
    .gather_mask        (ctx_mask),
    .gather_prefix      (ctx_prefix),
    .status_valid       (status_valid),
    .status_event       (status_event),
    .status_carrier     (status_carrier),
    .status_count       (status_count)
  );

  // GATHER ENGINES
  wire [4:0]      grant;
  wire [4:0]      req_valid;
  wire [5*BW-1:0] req_bank;
  wire [4:0]      issue_valid;
  wire [39:0]     issue_row;
  wire [39:0]     issue_q;
  wire [4:0]      tag_push;
  wire [29:0]     tag_cand;
  wire [19:0]     tag_occ;
  wire [49:0]     tag_length;
  wire [39:0]     rob_rdptr;
  wire [4:0]      tag_full;

  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_engine
      gather_engine #(
        .NB     (NB),
        .ENGINE (i)
      ) u_gather_engine (
        .clk             (gather_clk),
        .rst             (core_reset),
        .gather_start    (gather_start),
        .ctx_base        (ctx_base),
        .ctx_duration    (ctx_duration_g),
        .ctx_bundle      (ctx_bundle),
        .ctx_interleave  (ctx_interleave),
        .ctx_columns     (ctx_columns),
        .ctx_bundles     (ctx_bundles),
        .ctx_shift       (ctx_shift),
        .ctx_interleaved (ctx_interleaved),
        .ctx_tag         (ctx_tag),
        .ctx_first_cand  (ctx_first_cand[6*i+5:6*i]),
        .ctx_num_cand    (ctx_num_cand[5*i+4:5*i]),
        .ctx_cand_start  (ctx_cand_start),
        .ctx_mask        (ctx_mask),
        .ctx_prefix      (ctx_prefix),
        .grant           (grant[i]),
        .rob_rdptr       (rob_rdptr[8*i+7:8*i]),
        .tag_full        (tag_full[i]),
        .req_valid       (req_valid[i]),
        .req_bank        (req_bank[BW*i+BW-1:BW*i]),
        .issue_valid     (issue_valid[i]),
        .issue_row       (issue_row[8*i+7:8*i]),
        .issue_q         (issue_q[8*i+7:8*i]),
        .tag_push        (tag_push[i]),
        .tag_cand        (tag_cand[6*i+5:6*i]),
        .tag_occ         (tag_occ[4*i+3:4*i]),
        .tag_length      (tag_length[10*i+9:10*i]),
        .done            (engine_done[i]),
        .busy            (engine_busy[i])
      );
    end
  endgenerate

  // ARBITER
  wire [NB-1:0]   bank_write;
  wire [3*NB-1:0] bank_engine;

  bank_arbiter #(
    .NB (NB)
  ) u_bank_arbiter (
    .clk         (gather_clk),
    .rst         (core_reset),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .grant       (grant),
    .bank_valid  (bank_valid),
    .bank_write  (bank_write),
    .bank_engine (bank_engine)
  );

  // GRID BANKS
  wire [64*NB-1:0] bank_rdata;
  wire [3*NB-1:0]  read_engine;

  generate
    for (i = 0; i < NB; i = i + 1) begin : g_bank
      wire        ram_ce;
      wire        ram_we;
      wire [7:0]  ram_addr;
      wire [63:0] ram_wdata;

      bank_port u_bank_port (
        .clk         (gather_clk),
        .rst         (core_reset),
        .bank_valid  (bank_valid[i]),
        .bank_write  (bank_write[i]),
        .bank_engine (bank_engine[3*i+2:3*i]),
        .wr_row      (wr_row),
        .wr_data     (wr_data),
        .issue_row   (issue_row),
        .ram_ce      (ram_ce),
        .ram_we      (ram_we),
        .ram_addr    (ram_addr),
        .ram_wdata   (ram_wdata),
        .read_valid  (read_valid[i]),
        .read_engine (read_engine[3*i+2:3*i])
      );

      grid_bank u_grid_bank (
        .clk   (gather_clk),
        .rst   (core_reset),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (bank_rdata[64*i+63:64*i])
      );
    end
  endgenerate

  // READ CROSSBAR
  wire [319:0] xbar_data;

  read_xbar #(
    .NB (NB)
  ) u_read_xbar (
    .clk         (gather_clk),
    .rst         (core_reset),
    .rdata       (bank_rdata),
    .read_valid  (read_valid),
    .read_engine (read_engine),
    .lane_valid  (xbar_valid),
    .lane_data   (xbar_data)
  );

  // REORDER BUFFERS AND LANES
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_lane
      reorder_buffer #(
        .LANE (i)
      ) u_reorder_buffer (
        .clk         (rob_clk),
        .rst         (core_reset),
        .issue_valid (issue_valid[i]),
        .issue_q     (issue_q[8*i+7:8*i]),
        .wr_valid    (xbar_valid[i]),
        .wr_data     (xbar_data[64*i+63:64*i]),
        .tag_push    (tag_push[i]),
        .tag_cand    (tag_cand[6*i+5:6*i]),
        .tag_occ     (tag_occ[4*i+3:4*i]),
        .tag_length  (tag_length[10*i+9:10*i]),
        .lane_ready  (pdcch_ready[i]),
        .rdptr       (rob_rdptr[8*i+7:8*i]),
        .tag_full    (tag_full[i]),
        .lane_valid  (pdcch_valid[i]),
        .lane_first  (pdcch_first[i]),
        .lane_last   (pdcch_last[i]),
        .lane_cand   (pdcch_cand[6*i+5:6*i]),
        .lane_occ    (pdcch_occ[4*i+3:4*i]),
        .lane_data   (pdcch_data[64*i+63:64*i]),
        .busy        (rob_busy[i])
      );
    end
  endgenerate

endmodule
