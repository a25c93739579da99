  // INPUT RULES
  // The candidate generator accepts no occasion with a duration of 0, and the
  // classifier pushes no second block start before block_ack. The testbench
  // checks both at these ports.
  reg rule_start_waiting;

  always @(posedge clk) begin
    if (rst | block_ack)
      rule_start_waiting <= 1'b0;
    else if (q_push & wq_event)
      rule_start_waiting <= 1'b1;
  end

  always @(*) begin
    assume (!(res_valid & res_taken & ~res_rejected & (res_duration == 2'd0)));
    assume (!(rule_start_waiting & q_push & wq_event));
  end

  // QUEUE AND BLOCK START INVARIANTS
  wire [8:0] rule_ev_time = {ev_slot, 4'd0} - {3'd0, ev_slot, 1'b0} + {5'd0, ev_symbol};
  wire [3:0] rule_queued_event;

  generate
    for (g = 0; g < 4; g = g + 1) begin : rule_queue
      wire [1:0] place = q_head_q + g;
      assign rule_queued_event[g] = (g < q_count_q) & queue_q[place][72];
    end
  endgenerate

  always @(*) begin
    assert (q_count_q <= 3'd4);
    assert (q_tail_q == q_head_q + q_count_q[1:0]);
    assert ((rule_queued_event & (rule_queued_event - 4'd1)) == 4'd0);
    assert (!(rule_queued_event != 4'd0) | rule_start_waiting);
    assert (!ev_arm_q | (rule_start_waiting & rule_queued_event[0]));
    assert (!block_ack | (~ev_arm_q & (rule_queued_event == 4'd0)));
    assert (!rule_start_waiting | (ev_time == rule_ev_time));
    assert (!running_q | is_closed[gather_ctx_q]);
  end

  // ACCEPTANCE ORDER
  // older_q is a strict order on the contexts in use, so the oldest arming
  // candidate is never blocked and arm_pick is a candidate.
  genvar first;
  genvar second;
  genvar third;

  generate
    for (first = 0; first < 4; first = first + 1) begin : rule_older
      for (second = 0; second < 4; second = second + 1) begin : rule_pair
        for (third = 0; third < 4; third = third + 1) begin : rule_third
          always @(*) begin
            if (~is_free[first] & ~is_free[second] & ~is_free[third] & older_q[first][second] & older_q[second][third])
              assert (older_q[first][third]);
          end
        end

        always @(*) begin
          if ((first != second) & ~is_free[first] & ~is_free[second])
            assert (older_q[first][second] != older_q[second][first]);
        end
      end

      always @(*) begin
        assert (!older_q[first][first]);
      end
    end
  endgenerate

  // CONTEXT INVARIANTS
  // An armed context whose last symbol lies behind the block start in process
  // was closed when that block start reached the head of the queue, unless its
  // last writes were in flight then.
  generate
    for (g = 0; g < 4; g = g + 1) begin : rule_ctx
      wire [4:0] last = {1'b0, first_q[g]} + {3'd0, duration_q[g]} - 5'd1;
      wire [8:0] time_last = {slot_q[g], 4'd0} - {3'd0, slot_q[g], 1'b0} + {5'd0, first_q[g]}
                             + {7'd0, duration_q[g]} - 9'd1;
      wire same_block = is_armed[g] & (carrier_q[g] == ev_carrier) & (slot_q[g] == ev_slot);
      wire behind = same_block & (ev_symbol >= first_q[g]) & ({1'b0, ev_symbol} > last);
      wire mutant_on_block = same_block & (ev_symbol >= first_q[g]) & ({2'b00, ev_symbol[2:0]} <= last);

      always @(*) begin
        assert (st_q[g] <= ST_ENDED);
        assert (!(is_pending[g] | is_armed[g]) | (duration_q[g] != 2'd0));
        assert (is_free[g] | (time_last_q[g] == time_last));
        assert (!ev_arm_q | ~behind | complete[g]);
        assert (!ev_setup | (setup_on[g] == (mutant_on_block & ~complete[g] & ~(close_now[g] & ev_begin))));
      end
    end
  endgenerate
