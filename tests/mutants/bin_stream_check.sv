// Bin stream rules

// Rules that the input unit's bin stream keeps. The input proof asserts them, and a proof of
// a unit that takes the stream from free signals assumes them (STREAM_ASSUMED).
`ifdef STREAM_ASSUMED
`define STREAM_RULE(rule) assume (rule)
`else
`define STREAM_RULE(rule) assert (rule)
`endif

module bin_stream_check (
  input logic       clk,
  input logic       rst,
  input logic       bin_valid,
  input logic [8:0] bin_index,
  input logic       bin_first,
  input logic       bin_last,
  input logic       bin_parity,
  input logic       bin_abort,
  input logic       integ_start,
  input logic       integ_parity,
  input logic       clear_active
);

  // Last bin or token since reset, and the integration that is open
  logic       seen;
  logic       seen_valid;
  logic [8:0] seen_index;
  logic       seen_first;
  logic       seen_last;
  logic       seen_parity;
  logic       open;
  logic       open_parity;
  logic       continues;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
      open <= 1'b0;
      open_parity <= 1'b1;
    end else begin
      if (bin_valid || bin_abort) begin
        seen <= 1'b1;
        seen_valid <= bin_valid;
        seen_index <= bin_index;
        seen_first <= bin_first;
        seen_last <= bin_last;
        seen_parity <= bin_parity;
      end
      if (integ_start) begin
        open <= 1'b1;
        open_parity <= integ_parity;
      end else if (bin_abort || (bin_valid && bin_index == 9'd511 && bin_last)) begin
        open <= 1'b0;
      end
    end
  end

  // A bin 0 without a start continues the integration of the bin 511 before it
  assign continues = seen && seen_valid && seen_index == 9'd511 && !seen_last;

  always @(posedge clk) begin
    if (!rst) begin
      `STREAM_RULE(!(bin_valid && bin_abort));
      `STREAM_RULE(!(clear_active && (bin_valid || bin_abort || integ_start)));

      // Bins of a frame in order, with the flags of the frame
      if (bin_valid && bin_index != 9'd0)
        `STREAM_RULE(seen && seen_valid && seen_index == bin_index - 9'd1 && seen_first == bin_first
                     && seen_last == bin_last && seen_parity == bin_parity);

      // A frame from its bin 0, after a bin 511 or a token, which starts an integration unless
      // it continues one
      if (bin_valid && bin_index == 9'd0)
        `STREAM_RULE(!(seen && seen_valid && seen_index != 9'd511) && integ_start != continues);
      if (bin_valid && bin_index == 9'd0 && continues)
        `STREAM_RULE(!bin_first && bin_parity == seen_parity && open);

      // A start at a bin 0 flips the parity
      if (integ_start)
        `STREAM_RULE(bin_valid && bin_index == 9'd0 && bin_first && integ_parity == bin_parity
                     && integ_parity != open_parity && !open);

      // Bins and tokens of the open integration only
      if ((bin_valid && !integ_start) || bin_abort)
        `STREAM_RULE(open && bin_parity == open_parity);
    end
  end

endmodule
