// Bank port: drives one grid bank with the writer's or the granted engine's access.
module bank_port (
  input             clk,
  input             rst,
  input             bank_valid,
  input             bank_write,
  input  [2:0]      bank_engine,
  input  [7:0]      wr_row,
  input  [63:0]     wr_data,
  input  [39:0]     issue_row,
  output            ram_ce,
  output            ram_we,
  output reg [7:0]  ram_addr,
  output [63:0]     ram_wdata,
  output reg        read_valid,
  output reg [2:0]  read_engine
);

  assign ram_ce = bank_valid;
  assign ram_we = bank_write;
  assign ram_wdata = wr_data;

  always @* begin
    if (bank_write)
      ram_addr = wr_row;
    else begin
      case (bank_engine)
        3'd1: ram_addr = issue_row[15:8];
        3'd2: ram_addr = issue_row[23:16];
        3'd3: ram_addr = issue_row[31:24];
        3'd4: ram_addr = issue_row[39:32];
        default: ram_addr = issue_row[7:0];
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= bank_valid & ~bank_write;
    read_engine <= bank_engine;
  end

endmodule
