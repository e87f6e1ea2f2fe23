// Free-running clock for proofs

// Toggle the clock at every step of the global clock, so that an induction step of a proof
// on one clock covers a fixed number of cycles. Written for read_verilog -formal, as it needs
// the global clock.
module clock_toggle (
  input wire clk
);

  reg clk_before;

  always @($global_clock)
    clk_before <= clk;

  always @(*)
    assume (clk != clk_before);

endmodule
