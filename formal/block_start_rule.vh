`include "writer_rules_env.vh"

  // BLOCK START RULE
  // As the grid writer assumes it at its ports, on the writer's own gated clock.
  wire rule_start_push = wq_valid & wq_ready & wq_event;
  reg  rule_start_waiting = 1'b0;

  always @(posedge writer_clk) begin
    if (core_reset | block_ack)
      rule_start_waiting <= 1'b0;
    else if (rule_start_push)
      rule_start_waiting <= 1'b1;
  end

  always @(*) begin
    if (rule_live)
      assert (!(rule_start_waiting & rule_start_push));
  end

  // UNIT STATE
  // Connected by the job script from inside the classifier and the writer.
  wire        rule_event_out;            // u_re_classifier.event_out_q
  wire        rule_stage2_valid;         // u_re_classifier.s2_valid_q
  wire        rule_stage2_event;         // u_re_classifier.s2_event_q
  wire [72:0] rule_queue_word0;          // u_grid_writer.queue_q[0] to [3]
  wire [72:0] rule_queue_word1;
  wire [72:0] rule_queue_word2;
  wire [72:0] rule_queue_word3;
  wire [1:0]  rule_queue_head;           // u_grid_writer.q_head_q
  wire [1:0]  rule_queue_tail;           // u_grid_writer.q_tail_q
  wire [2:0]  rule_queue_count;          // u_grid_writer.q_count_q
  wire        rule_event_arm;            // u_grid_writer.ev_arm_q

  // block starts in the writer's queue, head first
  wire [3:0] rule_word_event = {rule_queue_word3[72], rule_queue_word2[72], rule_queue_word1[72], rule_queue_word0[72]};
  wire [3:0] rule_queued_event;

  genvar rule_place;

  generate
    for (rule_place = 0; rule_place < 4; rule_place = rule_place + 1) begin : rule_queue
      wire [1:0] word = rule_queue_head + rule_place;
      assign rule_queued_event[rule_place] = (rule_place < rule_queue_count) & rule_word_event[word];
    end
  endgenerate

  // ONE BLOCK START IN FLIGHT
  // A block start is in the classifier's second or third stage, in the writer's queue or being
  // acknowledged, and the classifier holds the next one exactly while one is.
  wire rule_in_stage2 = rule_stage2_valid & rule_stage2_event;
  wire rule_in_stage3 = wq_valid & wq_event;
  wire rule_waiting   = rule_event_out;

  always @(*) begin
    if (rule_live) begin
      assert (rule_queue_count <= 3'd4);
      assert (rule_queue_tail == rule_queue_head + rule_queue_count[1:0]);
      assert ((rule_queued_event & (rule_queued_event - 4'd1)) == 4'd0);
      assert (!rule_event_arm | rule_queued_event[0]);
      assert (!block_ack | (~rule_event_arm & (rule_queued_event == 4'd0)));
      assert (rule_start_waiting == ((rule_queued_event != 4'd0) | block_ack));
      assert (!(rule_in_stage2 & rule_in_stage3));
      assert (!(rule_in_stage2 & rule_start_waiting));
      assert (!(rule_in_stage3 & rule_start_waiting));
      assert (rule_waiting == (rule_in_stage2 | rule_in_stage3 | rule_start_waiting));
    end
  end

  // REACHABILITY
  // A block start is pushed, acknowledged and followed by the next.
  reg rule_acked = 1'b0;

  always @(posedge writer_clk) begin
    if (rule_live & block_ack)
      rule_acked <= 1'b1;
  end

  always @(*) begin
    cover (rule_live & rule_acked & rule_start_push);
  end
