// PDSCH compactor: a 16-entry buffer whose head is the PDSCH port register.
module pdsch_compactor (
  input  wire          clk,
  input  wire          rst,
  output wire          busy,
  output wire          set_pdsch_drop,

  input  wire          px_valid,
  input  wire          px_first,
  input  wire          px_dmrs,
  input  wire [1:0]    px_carrier,
  input  wire [3:0]    px_symbol,
  input  wire [127:0]  px_data,

  output wire          pdsch_valid,
  input  wire          pdsch_ready,
  output wire          pdsch_first,
  output wire          pdsch_dmrs,
  output wire [1:0]    pdsch_carrier,
  output wire [3:0]    pdsch_symbol,
  output wire [127:0]  pdsch_data
);

  localparam DEPTH = 15;     // behind the port register

  // DROP RULE
  reg [3:0] fill_q;          // entries behind the port register
  reg       out_valid_q;
  reg       dropping_q;

  wire full  = out_valid_q & (fill_q == DEPTH[3:0]);
  wire drop  = px_valid & (full | (dropping_q & ~px_first));
  wire enter = px_valid & ~drop;

  always @(posedge clk) begin
    if (rst)
      dropping_q <= 1'b0;
    else if (drop)
      dropping_q <= 1'b1;
    else if (enter)
      dropping_q <= 1'b0;
  end

  assign set_pdsch_drop = drop;

  // BUFFER
  reg [135:0] entry_q [0:15];   // entry 15 is never written
  reg [3:0]   head_q;
  reg [3:0]   tail_q;
  reg [135:0] out_q;

  wire [135:0] in_word  = {px_first, px_dmrs, px_carrier, px_symbol, px_data};
  wire         load     = ~out_valid_q | pdsch_ready;
  wire         from_buf = load & (fill_q != 4'd0);
  wire         bypass   = load & (fill_q == 4'd0) & enter;
  wire         push     = enter & ~bypass;

  // Both fill counts are formed ahead of pdsch_ready, which arrives late and only selects between them.
  wire       buffered  = fill_q != 4'd0;
  wire [3:0] fill_keep = fill_q + {3'd0, enter};
  wire [3:0] fill_load = buffered ? fill_q - {3'd0, ~enter} : 4'd0;

  wire [3:0] head_next = (head_q == DEPTH[3:0] - 4'd1) ? 4'd0 : head_q + 4'd1;
  wire [3:0] tail_next = (tail_q == DEPTH[3:0] - 4'd1) ? 4'd0 : tail_q + 4'd1;

  always @(posedge clk) begin
    if (rst) begin
      head_q      <= 4'd0;
      tail_q      <= 4'd0;
      fill_q      <= 4'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (from_buf)
        head_q <= head_next;
      if (push)
        tail_q <= tail_next;
      fill_q <= load ? fill_load : fill_keep;
      if (load)
        out_valid_q <= from_buf | bypass;
    end
  end

  always @(posedge clk) begin
    if (push)
      entry_q[tail_q] <= in_word;
  end

  // PORT REGISTER
  // pdsch_ready is the load enable here with no register in between, so a beat can leave every cycle.
  // The word to load is chosen without it, so that the port only passes one gate to the enables.
  wire [135:0] next_word = (fill_q != 4'd0) ? entry_q[head_q] : in_word;
  wire         has_word  = (fill_q != 4'd0) | px_valid;

  // The tag bits are reset so that pdsch_first is never unknown at the port; the data needs no reset.
  always @(posedge clk) begin
    if (rst)
      out_q[135:128] <= 8'd0;
    else if (load & has_word)
      out_q[135:128] <= next_word[135:128];
  end

  always @(posedge clk) begin
    if (load & has_word)
      out_q[127:0] <= next_word[127:0];
  end

  assign pdsch_valid   = out_valid_q & ~rst;
  assign pdsch_first   = out_q[135];
  assign pdsch_dmrs    = out_q[134];
  assign pdsch_carrier = out_q[133:132];
  assign pdsch_symbol  = out_q[131:128];
  assign pdsch_data    = out_q[127:0];

  assign busy = out_valid_q | (fill_q != 4'd0);

endmodule
