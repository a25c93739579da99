// Root clock gate: a registered enable in front of one ASAP7 integrated clock-gating cell.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk,
  output wire active
);

  reg en_q;

  always @(posedge clk) begin
    en_q <= enable;
  end

  ICGx2_ASAP7_75t_R u_icg (
    .ENA  (en_q),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

  // The gated domain takes an edge at the end of every cycle in which active is high.
  assign active = en_q;

endmodule
