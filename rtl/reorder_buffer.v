// Reorder buffer of one lane: stores gathered REs by sequence number and drains them in order to the lane port.
module reorder_buffer #(
  parameter LANE = 0
) (
  input             clk,
  input             rst,
  input             issue_valid,
  input      [7:0]  issue_q,
  input             wr_valid,
  input      [63:0] wr_data,
  input             tag_push,
  input      [5:0]  tag_cand,
  input      [3:0]  tag_occ,
  input      [9:0]  tag_length,
  input             lane_ready,
  output reg [7:0]  rdptr,
  output            tag_full,
  output            lane_valid,
  output            lane_first,
  output            lane_last,
  output     [5:0]  lane_cand,
  output     [3:0]  lane_occ,
  output     [63:0] lane_data,
  // The lane clock gate must also be enabled by the core reset and by every engine's busy, which covers
  // issue_valid and tag_push arriving here.
  output            busy
);

  localparam TW = 6 + 4 + 10;            // tag entry: candidate, occasion, length
  localparam QW = 2 + 6 + 4 + 64;        // queue entry: first, last, candidate, occasion, data

  integer n;

  // WRITE ADDRESS PIPELINE, CYCLES 2 TO 4
  reg [2:0] stage_valid;
  reg [6:0] stage_entry [1:3];
  always @(posedge clk) begin
    if (rst)
      stage_valid <= 3'd0;
    else
      stage_valid <= {stage_valid[1:0], issue_valid};
    if (issue_valid)
      stage_entry[1] <= issue_q[6:0];
    if (stage_valid[0])
      stage_entry[2] <= stage_entry[1];
    if (stage_valid[1])
      stage_entry[3] <= stage_entry[2];
  end

  // TAG QUEUE
  reg [TW-1:0] tag_queue [0:3];
  reg [1:0] tag_head;
  reg [1:0] tag_tail;
  reg [2:0] tag_count;
  wire [TW-1:0] tag_now = tag_queue[tag_head];
  wire [9:0] cand_end = tag_now[9:0];     // candidate length less one

  // ISSUE
  // head_written mirrors the written bit of entry rdptr, so the 128-way select stays off the issue path.
  reg [127:0] written;
  reg head_written;
  reg [6:0] entry_after;                 // rdptr + 1
  reg reading;                           // a read was issued in the previous cycle
  reg [9:0] beat;                        // REs of the head candidate already issued
  reg [2:0] queue_valid;
  wire beat_first = beat == 10'd0;
  wire beat_last = beat == cand_end;
  wire room = ~queue_valid[2] & ~(queue_valid[1] & reading);
  wire issue = head_written & room;
  wire tag_pop = issue & beat_last;
  wire written_now = written[rdptr[6:0]] | (wr_valid & (stage_entry[3] == rdptr[6:0]));
  wire written_after = written[entry_after] | (wr_valid & (stage_entry[3] == entry_after));

  always @(posedge clk) begin
    if (rst) begin
      written <= 128'd0;
      head_written <= 1'b0;
      rdptr <= 8'd0;
      entry_after <= 7'd1;
      reading <= 1'b0;
      beat <= 10'd0;
    end else begin
      for (n = 0; n < 128; n = n + 1) begin
        if (wr_valid & (stage_entry[3] == n[6:0]))
          written[n] <= 1'b1;
        else if (issue & (rdptr[6:0] == n[6:0]))
          written[n] <= 1'b0;
      end
      head_written <= issue ? written_after : written_now;
      reading <= issue;
      if (issue) begin
        rdptr <= rdptr + 8'd1;
        entry_after <= entry_after + 7'd1;
        beat <= beat_last ? 10'd0 : beat + 10'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tag_head <= 2'd0;
      tag_tail <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (tag_push)
        tag_tail <= tag_tail + 2'd1;
      if (tag_pop)
        tag_head <= tag_head + 2'd1;
      tag_count <= tag_count + {2'd0, tag_push} - {2'd0, tag_pop};
    end
    if (tag_push)
      tag_queue[tag_tail] <= {tag_cand, tag_occ, tag_length - 10'd1};
  end

  assign tag_full = tag_count == 3'd4;

  // STORAGE
  wire [63:0] read_data;
  rob_ram u_rob_ram (
    .clk(clk),
    .read(issue),
    .read_addr(rdptr[6:0]),
    .read_data(read_data),
    .write(wr_valid),
    .write_addr(stage_entry[3]),
    .write_data(wr_data)
  );

  // The port register's tag fields are reset, and so is their source, so first and last are never unknown.
  reg [QW-65:0] read_tag;                // first, last, candidate, occasion of the RE being read
  always @(posedge clk)
    if (rst)
      read_tag <= {(QW-64){1'b0}};
    else if (issue)
      read_tag <= {beat_first, beat_last, tag_now[TW-1:10]};

  // OUTPUT QUEUE
  // Entry 0 is the port register, and lane_ready is its load enable.
  reg [QW-65:0] port_tag;
  reg [63:0] port_data;
  reg [QW-1:0] queue [1:2];
  wire [QW-1:0] arriving = {read_tag, read_data};
  wire pop = queue_valid[0] & lane_ready;
  wire port_load = ~queue_valid[0] | lane_ready;
  wire [QW-1:0] port_next = queue_valid[1] ? queue[1] : arriving;

  always @(posedge clk) begin
    if (rst) begin
      queue_valid <= 3'd0;
    end else if (pop) begin
      queue_valid[0] <= queue_valid[1] | reading;
      queue_valid[1] <= queue_valid[2] | (queue_valid[1] & reading);
      queue_valid[2] <= 1'b0;
    end else begin
      queue_valid[0] <= queue_valid[0] | reading;
      queue_valid[1] <= queue_valid[1] | (queue_valid[0] & reading);
      queue_valid[2] <= queue_valid[2] | (queue_valid[1] & reading);
    end
  end

  always @(posedge clk) begin
    if (rst)
      port_tag <= {(QW-64){1'b0}};
    else if (port_load)
      port_tag <= port_next[QW-1:64];
    if (port_load)
      port_data <= port_next[63:0];
    if (pop)
      queue[1] <= queue_valid[2] ? queue[2] : arriving;
    else if (~queue_valid[1])
      queue[1] <= arriving;
    if (~queue_valid[2])
      queue[2] <= arriving;
  end

  assign lane_valid = queue_valid[0];
  assign {lane_first, lane_last, lane_cand, lane_occ} = port_tag;
  assign lane_data = port_data;

  assign busy = (|stage_valid) | (|written) | reading | queue_valid[0] | (tag_count != 3'd0);

endmodule
