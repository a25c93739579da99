module flag_events (
  input wire       core_clk,
  input wire       fft_clk,
  input wire       core_rst_n,
  input wire       fft_rst_n,
  input wire       core_reset,
  input wire       cut_written,       // the FFT reset's cut entry enters the FIFO
  input wire       cut_applied,       // the writer aborts at the cut
  input wire       fft_reset,
  input wire       core_reset_fft,
  input wire [7:0] status_flags,
  input wire       set_fifo_overflow,
  input wire [1:0] classifier_state,
  input wire       fifo_pop,
  input wire       entry_gap,         // entry held by the classifier
  input wire       entry_first,
  input wire       fifo_lost,         // an RE meets a full FIFO in this fft_clk cycle
  input wire       fifo_write,
  input wire       gap_pending,
  input wire [4:0] wr_ptr,
  input wire [4:0] rd_gray_seen       // read pointer as the write side sees it
);

  localparam [1:0] ST_WAIT    = 2'd2;

  int core_cycle = 0;
  int fft_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fft_clk)
    fft_cycle <= fft_cycle + 1;

  function automatic string stamp();
    return $sformatf("%10.3f ns  core %6d  fft %6d ", $realtime, core_cycle, fft_cycle);
  endfunction

  // PORT RESETS
  always @(core_rst_n)
    $display("EVENT %s port core_rst_n %b", stamp(), core_rst_n);

  always @(fft_rst_n)
    $display("EVENT %s port fft_rst_n %b", stamp(), fft_rst_n);

  // SYNCHRONIZED RESETS
  // The FIFO read side follows core_reset, the write side fft_reset | core_reset_fft.
  always @(core_reset)
    $display("EVENT %s core_reset %b (read side)", stamp(), core_reset);

  always @(fft_reset)
    $display("EVENT %s fft_reset %b (write side)", stamp(), fft_reset);

  always @(core_reset_fft)
    $display("EVENT %s core_reset_fft %b (write side)", stamp(), core_reset_fft);

  // FLAGS
  always @(status_flags)
    $display("EVENT %s status_flags %h", stamp(), status_flags);

  always @(posedge core_clk)
    if (set_fifo_overflow === 1'b1)
      $display("EVENT %s set_fifo_overflow, classifier state %0d, entry gap %b first %b", stamp(),
               classifier_state, entry_gap, entry_first);

  // FIFO WRITE SIDE
  wire write_reset = fft_reset | core_reset_fft;

  always @(posedge fft_clk) begin
    if (fifo_lost === 1'b1)
      $display("EVENT %s RE meets full FIFO, write reset %b, wr_ptr %0d, read gray seen %b", stamp(),
               write_reset, wr_ptr, rd_gray_seen);
    if (fifo_write === 1'b1 && gap_pending === 1'b1)
      $display("EVENT %s gap entry written, wr_ptr %0d", stamp(), wr_ptr);
    if (cut_written === 1'b1)
      $display("EVENT %s cut entry written, wr_ptr %0d", stamp(), wr_ptr);
  end

  always @(posedge core_clk)
    if (cut_applied === 1'b1)
      $display("EVENT %s cut applied by the writer", stamp());

  // DISCARD AFTER A FIFO RESET
  // Counts the entries popped from the end of the read reset to the first block start, that start included.
  wire read_reset = core_reset;
  bit  after_reset = 1'b0;
  int  popped = 0;
  int  release_cycle = 0;

  always @(posedge core_clk) begin
    if (read_reset === 1'b1) begin
      after_reset <= 1'b1;
      popped <= 0;
      release_cycle <= core_cycle + 1;
    end else if (after_reset) begin
      if (fifo_pop === 1'b1)
        popped <= popped + 1;
      if (classifier_state == ST_WAIT) begin
        $display("EVENT %s first block start after the read reset, %0d core cycles and %0d entries after its release",
                 stamp(), core_cycle - release_cycle, popped);
        after_reset <= 1'b0;
      end
    end
  end

endmodule

bind redm flag_events u_flag_events (
  .core_clk          (core_clk),
  .fft_clk           (fft_clk),
  .core_rst_n        (core_rst_n),
  .fft_rst_n         (fft_rst_n),
  .core_reset        (core_reset),
  .cut_written       (u_fft_fifo.write_cut),
  .cut_applied       (u_grid_writer.fft_reset_core),
  .fft_reset         (fft_reset),
  .core_reset_fft    (core_reset_fft),
  .status_flags      (status_flags),
  .set_fifo_overflow (set_fifo_overflow),
  .classifier_state  (u_re_classifier.state_q),
  .fifo_pop          (fifo_pop),
  .entry_gap         (u_re_classifier.in_gap),
  .entry_first       (u_re_classifier.in_first),
  .fifo_lost         (u_fft_fifo.lost_next),
  .fifo_write        (u_fft_fifo.write_next),
  .gap_pending       (u_fft_fifo.gap_pending_q),
  .wr_ptr            (u_fft_fifo.wr_ptr_q),
  .rd_gray_seen      (u_fft_fifo.rd_gray_sync)
);
