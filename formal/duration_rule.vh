`include "writer_rules_env.vh"

  // DURATION RULE
  // As the grid writer assumes it at its ports. res_taken is free, since the writer is cut away.
  always @(*) begin
    if (rule_live)
      assert (!(res_valid & res_taken & ~res_rejected & (res_duration == 2'd0)));
  end

  // SIZE CHECK INVARIANT
  // From the size check to the result, a command holds a duration of 1 to 3 or is rejected.
  wire [4:0] rule_cand_state;     // u_cand_gen.state_q, connected by the job script

  always @(*) begin
    if (rule_live & (rule_cand_state >= 5'd3) & (rule_cand_state <= 5'd19))
      assert (res_rejected | (res_duration != 2'd0));
  end

  // REACHABILITY
  // A command with a duration of 0 reaches the writer, rejected, after the reset.
  always @(*) begin
    cover (rule_live & res_valid & res_taken & res_rejected & (res_duration == 2'd0));
  end
