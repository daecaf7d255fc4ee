// Behavioural model of the ICGx8DC_ASAP7_75t_R clock gate

module ICGx8DC_ASAP7_75t_R (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  // The enable latch is open while CLK is low, so the enable is held through
  // the high phase and GCLK has no glitch.
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
