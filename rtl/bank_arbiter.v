// Bank arbiter: the writer always wins its bank, and each other bank grants one engine by round robin.
module bank_arbiter #(
  parameter NB = 16
) (
  input                      clk,
  input                      rst,
  input                      wr_valid,
  input  [$clog2(NB)-1:0]    wr_bank,
  input  [4:0]               req_valid,
  input  [5*$clog2(NB)-1:0]  req_bank,
  output [4:0]               grant,
  output reg [NB-1:0]        bank_valid,
  output reg [NB-1:0]        bank_write,
  output reg [3*NB-1:0]      bank_engine
);

  localparam BW = $clog2(NB);

  integer b;
  integer e;
  integer other;

  // DECODE
  reg [4:0] request [0:NB-1];
  reg [NB-1:0] writer_hit;
  always @* begin
    for (b = 0; b < NB; b = b + 1) begin
      writer_hit[b] = wr_valid & (wr_bank == b[BW-1:0]);
      for (e = 0; e < 5; e = e + 1)
        request[b][e] = req_valid[e] & (req_bank[BW*e +: BW] == b[BW-1:0]) & ~writer_hit[b];
    end
  end

  // PRIORITY FROM THE POINTERS
  // ahead[b][5*e+other] is set when engine other comes before engine e at bank b.
  reg [2:0] pointer [0:NB-1];
  reg [24:0] ahead [0:NB-1];
  reg [2:0] distance_e;
  reg [2:0] distance_other;
  always @* begin
    for (b = 0; b < NB; b = b + 1)
      for (e = 0; e < 5; e = e + 1)
        for (other = 0; other < 5; other = other + 1) begin
          distance_e = (e[2:0] >= pointer[b]) ? e[2:0] - pointer[b] : e[2:0] + 3'd5 - pointer[b];
          distance_other = (other[2:0] >= pointer[b]) ? other[2:0] - pointer[b] : other[2:0] + 3'd5 - pointer[b];
          ahead[b][5*e+other] = distance_other < distance_e;
        end
  end

  // PICK PER BANK
  reg [4:0] win [0:NB-1];
  always @* begin
    for (b = 0; b < NB; b = b + 1)
      for (e = 0; e < 5; e = e + 1)
        win[b][e] = request[b][e] & ~|(request[b] & ahead[b][5*e +: 5]);
  end

  // GRANT PER ENGINE
  reg [4:0] granted;
  always @* begin
    granted = 5'd0;
    for (b = 0; b < NB; b = b + 1)
      granted = granted | win[b];
  end

  assign grant = granted;

  // POINTERS AND GRANT TRACE
  always @(posedge clk) begin
    for (b = 0; b < NB; b = b + 1) begin
      if (rst)
        pointer[b] <= 3'd0;
      else if (win[b][0])
        pointer[b] <= 3'd1;
      else if (win[b][1])
        pointer[b] <= 3'd2;
      else if (win[b][2])
        pointer[b] <= 3'd3;
      else if (win[b][3])
        pointer[b] <= 3'd4;
      else if (win[b][4])
        pointer[b] <= 3'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bank_valid <= {NB{1'b0}};
      bank_write <= {NB{1'b0}};
      bank_engine <= {3*NB{1'b1}};
    end else begin
      for (b = 0; b < NB; b = b + 1) begin
        bank_valid[b] <= writer_hit[b] | (|win[b]);
        bank_write[b] <= writer_hit[b];
        bank_engine[3*b +: 3] <= win[b][0] ? 3'd0 : win[b][1] ? 3'd1 : win[b][2] ? 3'd2 : win[b][3] ? 3'd3 : win[b][4] ? 3'd4 : 3'd7;
      end
    end
  end

endmodule
