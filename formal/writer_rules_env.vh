  // SOLVER CLOCK
  // The jobs run with multiclock on, so the root gates are modelled. core_clk changes on every
  // solver step, and fft_clk reaches only the FIFO, which is cut away.
  reg rule_phase = 1'b0;

  always @($global_clock) begin
    rule_phase <= ~rule_phase;
  end

  always @(*) begin
    assume (core_clk == rule_phase);
  end

  // CHECKS FROM THE FIRST CORE RESET ON
  // Registers start at random values, so nothing is checked until a core reset has ended. It must
  // be high in two cycles in a row, because the root gates open one cycle after it and a random
  // synchronizer can show a single cycle of reset at the start. Later resets of either input may
  // have any length.
  reg rule_reset_last  = 1'b0;
  reg rule_reset_seen  = 1'b0;
  reg rule_reset_ended = 1'b0;

  always @(posedge core_clk) begin
    rule_reset_last <= core_reset;
    if (core_reset & rule_reset_last)
      rule_reset_seen <= 1'b1;
    if (rule_reset_seen & ~core_reset)
      rule_reset_ended <= 1'b1;
  end

  wire rule_live = rule_reset_ended | (rule_reset_seen & ~core_reset);
