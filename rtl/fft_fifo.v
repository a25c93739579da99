// Sixteen-entry flop FIFO that carries FFT resource elements from fft_clk into core_clk.
module fft_fifo (
  input  wire         fft_clk,
  input  wire         core_clk,
  input  wire         fft_reset,       // fft domain, from fft_rst_n
  input  wire         core_reset_fft,  // fft domain, from core_rst_n
  input  wire         core_reset,      // core domain, from core_rst_n
  input  wire         scan_en,

  input  wire         fft_valid,
  input  wire         fft_first,
  input  wire [1:0]   fft_carrier,
  input  wire [4:0]   fft_slot,
  input  wire [3:0]   fft_symbol,
  input  wire [127:0] fft_data,

  output wire         rd_valid,
  input  wire         rd_pop,
  output wire [141:0] rd_entry        // {cut, gap, first, carrier, slot, symbol, data}
);

  // WRITE SIDE (fft_clk)
  wire wr_reset = fft_reset | core_reset_fft;

  reg         port_valid_q;
  reg         port_first_q;
  reg [1:0]   port_carrier_q;
  reg [4:0]   port_slot_q;
  reg [3:0]   port_symbol_q;
  reg [127:0] port_data_q;

  always @(posedge fft_clk) begin
    port_valid_q   <= fft_valid & ~wr_reset;
    port_first_q   <= fft_first;
    port_carrier_q <= fft_carrier;
    port_slot_q    <= fft_slot;
    port_symbol_q  <= fft_symbol;
    port_data_q    <= fft_data;
  end

  // An FFT reset alone keeps both pointers, so the core still reads every RE written before it.
  // The reset writes one cut entry behind them, and the core discards from there to the next block.
  reg fft_reset_q;
  reg cut_pending_q;

  reg         write_q;        // stage register below is written into the FIFO this cycle
  reg [141:0] write_entry_q;
  reg         gap_pending_q;
  reg [4:0]   wr_ptr_q;
  reg [4:0]   wr_gray_q;
  wire [4:0]  rd_gray_sync;

  // The pointer and fullness of the cycle after this one are known now, which lets each
  // entry's clock gate open for exactly the cycle in which that entry is written.
  wire [4:0] wr_ptr_next  = wr_ptr_q + {4'd0, write_q};
  wire [4:0] wr_gray_next = wr_ptr_next ^ {1'b0, wr_ptr_next[4:1]};
  wire       full_next    = (wr_gray_next == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
  // The RE in the port register when the reset acts goes ahead of the cut, and every later RE after it.
  wire       write_cut    = cut_pending_q & ~full_next;
  wire       write_re     = port_valid_q & ~full_next & ~cut_pending_q;
  wire       write_next   = write_re | write_cut;
  wire       lost_next    = port_valid_q & (full_next | cut_pending_q);

  always @(posedge fft_clk) begin
    if (core_reset_fft) begin
      fft_reset_q   <= 1'b0;
      cut_pending_q <= 1'b0;
    end else begin
      fft_reset_q <= fft_reset;
      if (fft_reset & ~fft_reset_q)
        cut_pending_q <= 1'b1;
      else if (write_cut)
        cut_pending_q <= 1'b0;
    end
  end

  always @(posedge fft_clk) begin
    if (core_reset_fft) begin
      write_q       <= 1'b0;
      gap_pending_q <= 1'b0;
      wr_ptr_q      <= 5'd0;
      wr_gray_q     <= 5'd0;
    end else begin
      write_q   <= write_next;
      wr_ptr_q  <= wr_ptr_next;
      wr_gray_q <= wr_gray_next;
      if (lost_next)
        gap_pending_q <= 1'b1;
      else if (write_next)
        gap_pending_q <= 1'b0;
    end
  end

  always @(posedge fft_clk) begin
    if (write_next)
      write_entry_q <= {write_cut, gap_pending_q, port_first_q & ~write_cut, port_carrier_q, port_slot_q, port_symbol_q, port_data_q};
  end

  // STORAGE
  wire [141:0] entry [0:15];

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire entry_clk;
      reg [141:0] entry_q;

      clock_gate u_cg_entry (
        .clk     (fft_clk),
        .enable  (write_next & (wr_ptr_next[3:0] == i)),
        .scan_en (scan_en),
        .gclk    (entry_clk),
        .active  ()
      );

      always @(posedge entry_clk) begin
        entry_q <= write_entry_q;
      end

      assign entry[i] = entry_q;
    end
  endgenerate

  // READ SIDE (core_clk)
  reg  [4:0] rd_ptr_q;
  reg  [4:0] rd_gray_q;
  wire [4:0] wr_gray_sync;
  wire [4:0] rd_ptr_next  = rd_ptr_q + 5'd1;

  always @(posedge core_clk) begin
    if (core_reset) begin
      rd_ptr_q  <= 5'd0;
      rd_gray_q <= 5'd0;
    end else if (rd_pop) begin
      rd_ptr_q  <= rd_ptr_next;
      rd_gray_q <= rd_ptr_next ^ {1'b0, rd_ptr_next[4:1]};
    end
  end

  assign rd_valid = (rd_gray_q != wr_gray_sync);
  assign rd_entry = entry[rd_ptr_q[3:0]];

  // POINTER CROSSINGS
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_ptr_sync
      sync_cell u_wr_sync (
        .clk (core_clk),
        .d   (wr_gray_q[i]),
        .q   (wr_gray_sync[i])
      );

      sync_cell u_rd_sync (
        .clk (fft_clk),
        .d   (rd_gray_q[i]),
        .q   (rd_gray_sync[i])
      );
    end
  endgenerate

endmodule
