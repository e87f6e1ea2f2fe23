// Input unit proof

// Input unit with free neighbours, for the bin stream rules
module ifd_input_proof
  import ifd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [95:0] bin_tdata,
  input  logic        bin_tvalid,
  input  logic        bin_tlast,
  input  logic [3:0]  next_k,
  input  logic [2:0]  corr_exponent,
  input  logic        dump_requested,
  input  logic        dump_done,
  input  logic        abandon_sent
);

  logic        scan_en;
  logic        bin_valid;
  logic [8:0]  bin_index;
  logic        bin_first;
  logic        bin_last;
  logic        bin_parity;
  logic        bin_abort;
  logic [95:0] raw_data;
  logic [19:0] ant0_data;
  logic [63:0] corr_data;
  logic        clear_active;
  logic [7:0]  clear_addr;
  logic        integ_start;
  logic        integ_parity;
  logic [15:0] integ_number;
  logic        frame_skipped;
  logic        framing_error;
  logic        dump_take;
  logic        dump_armed;
  logic [15:0] dump_integ;

  assign scan_en = 1'b0;

  ifd_input u_input (.*);

  bin_stream_check u_stream_check (.*);

  clock_toggle u_clock_toggle (.clk(clk));

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end

  // Invariants for the proof, on the last bin or token sent (in the output registers or
  // before), which must match the unit's frame position
  logic       any_sent;
  logic       sent_valid;
  logic [8:0] sent_index;
  logic       sent_first;
  logic       sent_last;
  logic       sent_parity;
  logic       sent_end;

  always_comb begin
    if (bin_valid || bin_abort) begin
      any_sent = 1'b1;
      sent_valid = bin_valid;
      sent_index = bin_index;
      sent_first = bin_first;
      sent_last = bin_last;
      sent_parity = bin_parity;
    end else begin
      any_sent = u_stream_check.seen;
      sent_valid = u_stream_check.seen_valid;
      sent_index = u_stream_check.seen_index;
      sent_first = u_stream_check.seen_first;
      sent_last = u_stream_check.seen_last;
      sent_parity = u_stream_check.seen_parity;
    end
  end

  assign sent_end = bin_abort || (bin_valid && bin_index == 9'd511 && bin_last);

  always @(posedge clk) begin
    if (started && !rst) begin
      assert (u_input.running == (integ_start || (u_stream_check.open && !sent_end)));
      assert ((u_stream_check.open_parity == integ_parity) != integ_start);
      assert (u_input.frame_owned == u_input.running);
      assert (u_input.bin_count == 9'd0 || u_input.in_sync);
      if (clear_active)
        assert (!u_input.running && !u_input.frame_owned && !u_input.dump_armed
                && !u_input.abandon_waiting);
      if (u_input.frame_owned && u_input.bin_count != 9'd0)
        assert (any_sent && sent_valid && sent_index == u_input.bin_count - 9'd1
                && sent_first == u_input.frame_first && sent_last == u_input.frame_last
                && sent_parity == integ_parity);
      else
        assert (!(any_sent && sent_valid && sent_index != 9'd511));
      if (u_input.running && u_input.bin_count == 9'd0)
        assert (any_sent && sent_valid && !sent_last && sent_parity == integ_parity);
      if (any_sent && sent_valid && sent_index == 9'd511 && !sent_last)
        assert (u_input.running);
    end
  end

endmodule
