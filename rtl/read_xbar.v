// Read crossbar: steers each bank's read data to the lane of the engine that asked for it.
module read_xbar #(
  parameter NB = 16
) (
  input                   clk,
  input                   rst,
  input  [64*NB-1:0]      rdata,
  input  [NB-1:0]         read_valid,
  input  [3*NB-1:0]       read_engine,
  output reg [4:0]        lane_valid,
  output reg [319:0]      lane_data
);

  localparam NORTH = NB / 2;

  integer b;
  integer e;

  // LEVEL ONE, PER BANK ROW
  reg [4:0] north_hit;
  reg [4:0] south_hit;
  reg [63:0] north_pick [0:4];
  reg [63:0] south_pick [0:4];
  reg select;
  always @* begin
    for (e = 0; e < 5; e = e + 1) begin
      north_hit[e] = 1'b0;
      south_hit[e] = 1'b0;
      north_pick[e] = 64'd0;
      south_pick[e] = 64'd0;
      for (b = 0; b < NB; b = b + 1) begin
        select = read_valid[b] & (read_engine[3*b +: 3] == e[2:0]);
        if (b < NORTH) begin
          north_hit[e] = north_hit[e] | select;
          north_pick[e] = north_pick[e] | ({64{select}} & rdata[64*b +: 64]);
        end else begin
          south_hit[e] = south_hit[e] | select;
          south_pick[e] = south_pick[e] | ({64{select}} & rdata[64*b +: 64]);
        end
      end
    end
  end

  reg [4:0] north_valid;
  reg [4:0] south_valid;
  reg [63:0] north_data [0:4];
  reg [63:0] south_data [0:4];
  always @(posedge clk) begin
    if (rst) begin
      north_valid <= 5'd0;
      south_valid <= 5'd0;
    end else begin
      north_valid <= north_hit;
      south_valid <= south_hit;
    end
    for (e = 0; e < 5; e = e + 1) begin
      if (north_hit[e])
        north_data[e] <= north_pick[e];
      if (south_hit[e])
        south_data[e] <= south_pick[e];
    end
  end

  // LEVEL TWO, ROWS MERGED
  always @(posedge clk) begin
    if (rst)
      lane_valid <= 5'd0;
    else
      lane_valid <= north_valid | south_valid;
    for (e = 0; e < 5; e = e + 1) begin
      if (north_valid[e])
        lane_data[64*e +: 64] <= north_data[e];
      else if (south_valid[e])
        lane_data[64*e +: 64] <= south_data[e];
    end
  end

endmodule
