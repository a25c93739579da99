// Clock-gating cell for the formal jobs: the enable passes while the clock is low and gates the high phase.
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
