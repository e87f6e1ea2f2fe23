// Clock ratio for proofs

// Keep at least MIN_CLK_EDGES rising edges of the fast clock between two rising edges of the
// slow one. Written for read_verilog -formal, as it needs the global clock, and set by a
// define, as read_slang does not pass parameters to it.
module clock_ratio (
  input wire fast_clk,
  input wire slow_clk
);

  reg       fast_before = 1'b0;
  reg       slow_before = 1'b0;
  reg       counting = 1'b0;
  reg [3:0] edges = 4'd0;

  always @($global_clock) begin
    fast_before <= fast_clk;
    slow_before <= slow_clk;
    if (slow_clk && !slow_before) begin
      counting <= 1'b1;
      edges <= 4'd0;
    end else if (fast_clk && !fast_before && edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
  end

  always @(*) begin
    if (counting && slow_clk && !slow_before)
      assume (edges >= `MIN_CLK_EDGES);
  end

endmodule
