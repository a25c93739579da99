// CLOCK GATE CHECK
// Bound into every clock-gating cell, so it follows the root and FIFO gates
// into a flattened copy of the RTL too. The gate-level netlists of the
// sign-off hold no such cell, and their runs go without this check.
module gate_rest_check (
  input wire CLK,
  input wire ENA
);

  // The enable seen while the clock is low decides the next gated edge.
  always @(negedge CLK)
    if (redm_tb.rest_cycles > redm_tb.REST_LIMIT)
      assert (ENA === 1'b0)
      else begin
        if (redm_tb.gate_errors < redm_tb.ERROR_LIMIT)
          $error("clock gate open %0d core cycles into rest", redm_tb.rest_cycles);
        redm_tb.gate_errors++;
      end

endmodule

// WRITER INPUT CHECK
// Two rules that the grid writer relies on: the candidate generator passes no
// accepted occasion with a duration of 0, and the classifier pushes no second
// block start before the first is acknowledged.
module writer_input_check (
  input wire       clk,
  input wire       rst,
  input wire       fft_reset_core,
  input wire       res_valid,
  input wire       res_taken,
  input wire       res_rejected,
  input wire [1:0] res_duration,
  input wire       wq_valid,
  input wire       wq_ready,
  input wire       wq_event,
  input wire       block_ack
);

  bit start_waiting = 1'b0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_taken === 1'b1 && res_rejected === 1'b0)
      assert (res_duration !== 2'd0)
      else begin
        $error("occasion accepted with a duration of 0");
        redm_tb.writer_errors++;
      end

    if (start_waiting && wq_valid === 1'b1 && wq_ready === 1'b1)
      assert (wq_event !== 1'b1)
      else begin
        $error("block start pushed before the previous one was acknowledged");
        redm_tb.writer_errors++;
      end

    if (rst === 1'b1 || fft_reset_core === 1'b1 || block_ack === 1'b1)
      start_waiting = 1'b0;
    else if (wq_valid === 1'b1 && wq_ready === 1'b1 && wq_event === 1'b1)
      start_waiting = 1'b1;
  end

endmodule

bind ICGx2_ASAP7_75t_R gate_rest_check u_rest_check (.CLK(CLK), .ENA(ENA));
bind grid_writer writer_input_check u_input_check (.*);
