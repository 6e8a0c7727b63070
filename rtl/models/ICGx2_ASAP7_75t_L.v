// ============================================================================
// ICGx2_ASAP7_75t_L.v
// Simulation model of the ICGx2 clock gate cell
// ============================================================================

// For the project's own simulations only. The sign-off command brings the
// kit's cells itself.
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
