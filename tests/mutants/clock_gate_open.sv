// Open clock gate for proofs

// Keep every gate open, because the two properties here read only flops on the ungated clock
// and a closed gate holds only record data.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  assign GCLK = CLK;

endmodule
