module mask_events (
  input wire        core_clk,
  input wire        core_rst_n,
  input wire        fft_rst_n,
  input wire        core_reset,
  input wire        cfg_valid,
  input wire        cfg_ready,
  input wire        cfg_first,
  input wire        cfg_last,
  input wire [31:0] cfg_data,
  input wire [7:0]  flag_mask,
  input wire [7:0]  status_flags,
  input wire        set_fifo_overflow
);

  int core_cycle = 0;
  int release_edge = 0;        // rising core edge at which core_rst_n was first seen high
  bit after_release = 1'b0;    // no word accepted since that edge
  bit mask_pending = 1'b0;     // no mask loaded since that edge
  bit ready_seen = 1'b0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  function automatic string stamp();
    return $sformatf("%10.3f ns  core %6d ", $realtime, core_cycle);
  endfunction

  // Edges are counted from the first rising core edge that sees core_rst_n high, which is edge 1.
  function automatic int edges_after_release();
    return core_cycle - release_edge + 1;
  endfunction

  // RESETS
  always @(core_rst_n)
    $display("EVENT %s port core_rst_n %b", stamp(), core_rst_n);

  always @(fft_rst_n)
    $display("EVENT %s port fft_rst_n %b", stamp(), fft_rst_n);

  always @(core_reset)
    $display("EVENT %s core_reset %b", stamp(), core_reset);

  // CONFIGURATION PORT AND MASK
  // A mask load is seen at the edge after it, so it is reported with the index of the edge before.
  logic [7:0] mask_before = 8'd0;

  always @(posedge core_clk) begin
    mask_before <= flag_mask;

    if (core_rst_n === 1'b0) begin
      release_edge <= core_cycle + 1;
      after_release <= 1'b1;
      mask_pending <= 1'b1;
      ready_seen <= 1'b0;
    end

    if (after_release && !ready_seen && core_rst_n === 1'b1 && cfg_ready === 1'b1) begin
      $display("EVENT %s cfg_ready high, a word can be accepted at edge %0d after core_rst_n rose", stamp(),
               edges_after_release());
      ready_seen <= 1'b1;
    end

    if (cfg_valid === 1'b1 && cfg_ready === 1'b1 && core_rst_n === 1'b1) begin
      if (after_release)
        $display("EVENT %s first word after the core reset accepted at edge %0d, type %0d first %b last %b data %h",
                 stamp(), edges_after_release(), cfg_data[31:28], cfg_first, cfg_last, cfg_data);
      else if (cfg_first && cfg_data[31:28] == 4'd7)
        $display("EVENT %s mask word accepted, data %h", stamp(), cfg_data);
      after_release <= 1'b0;
    end

    if (flag_mask !== mask_before) begin
      if (mask_pending && core_rst_n === 1'b1) begin
        $display("EVENT %s flag_mask %h, first load after the core reset, edge %0d", stamp(), flag_mask,
                 edges_after_release() - 1);
        mask_pending <= 1'b0;
      end else
        $display("EVENT %s flag_mask %h", stamp(), flag_mask);
    end
  end

  // FLAGS
  always @(status_flags)
    $display("EVENT %s status_flags %h", stamp(), status_flags);

  always @(posedge core_clk)
    if (set_fifo_overflow === 1'b1)
      $display("EVENT %s fifo_overflow event, mask bit 0 is %b", stamp(), flag_mask[0]);

endmodule

bind redm mask_events u_mask_events (
  .core_clk          (core_clk),
  .core_rst_n        (core_rst_n),
  .fft_rst_n         (fft_rst_n),
  .core_reset        (core_reset),
  .cfg_valid         (cfg_valid),
  .cfg_ready         (cfg_ready),
  .cfg_first         (cfg_first),
  .cfg_last          (cfg_last),
  .cfg_data          (cfg_data),
  .flag_mask         (u_cfg_decoder.flag_mask_q),
  .status_flags      (status_flags),
  .set_fifo_overflow (set_fifo_overflow)
);
