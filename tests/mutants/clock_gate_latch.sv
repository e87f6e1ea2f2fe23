// Latching clock gate for proofs

// Model the ASAP7 cell as a latch that is open while CLK is low, so that a gated register
// loads exactly in the cycles whose enable is high at the rising edge.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
