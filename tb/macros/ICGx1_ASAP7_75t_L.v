// Simulation model of the integrated clock gate: the enable latch is open
// while CLK is low, and the gated clock is CLK ANDed with the latched enable.
module ICGx1_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
