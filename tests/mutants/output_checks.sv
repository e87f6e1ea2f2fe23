// Output unit proofs

// The end record waits while a dump holds the port
module dump_lock_check (
  input logic clk,
  input logic rst,
  input logic dump_lock,
  input logic end_pending,
  input logic skid_valid,
  input logic end_due,
  input logic end_push,
  input logic dump_valid,
  input logic dump_ready,
  input logic dump_last
);

  logic dump_running;

  // Follow the dump from its first beat to its last accepted beat
  always_ff @(posedge clk) begin
    if (rst)
      dump_running <= 1'b0;
    else if (dump_valid && dump_ready && dump_last)
      dump_running <= 1'b0;
    else if (dump_valid)
      dump_running <= 1'b1;
  end

  // No integration runs during a dump, so no end record is queued then
`ifndef FREE_END_PUSH
  always @(*) begin
    if (!rst)
      assume (!(end_push && (dump_valid || dump_running)));
  end
`endif

  // With the dump lock term stuck at 1, send_end would differ only here
  always @(posedge clk) begin
    if (!rst)
      assert (!(dump_lock && !skid_valid && end_due));
  end

  // Invariants for the induction
  always @(posedge clk) begin
    if (!rst) begin
      assert (!dump_lock || dump_running);
      assert (!dump_lock || !end_pending);
    end
  end

endmodule

// The records-replaced count never falls except at reset
module replaced_count_check (
  input logic        clk,
  input logic        rst,
  input logic [15:0] count_records_replaced
);

  logic        armed = 1'b0;
  logic [15:0] previous;

  always @(posedge clk) begin
    if (armed)
      assert (count_records_replaced >= previous);
    armed <= !rst;
    previous <= count_records_replaced;
  end

endmodule

`ifdef REPLACED_COUNT
bind ifd_output replaced_count_check u_replaced_count_check (.*);
`else
bind ifd_output dump_lock_check u_dump_lock_check (.*);
`endif

// Output unit with free inputs
module ifd_output_proof
  import ifd_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic         event_push,
  input logic [127:0] event_record,
  input logic         end_push,
  input logic         end_abandoned,
  input logic [15:0]  end_integ,
  input logic [7:0]   end_generation,
  input logic [7:0]   end_event_count,
  input logic [3:0]   end_k,
  input logic [3:0]   hist_pointer,
  input logic         frame_skipped,
  input logic         framing_error,
  input logic         dump_valid,
  input logic [127:0] dump_data,
  input logic         dump_last,
  input logic         evt_tready
);

  logic         dump_ready;
  logic         abandon_sent;
  logic [15:0]  count_integrations;
  logic [15:0]  count_events_dropped;
  logic [15:0]  count_records_replaced;
  logic [15:0]  count_frames_skipped;
  logic [15:0]  count_framing_errors;
  logic [127:0] evt_tdata;
  logic         evt_tvalid;
  logic         evt_tlast;

  ifd_output dut (.*);

  // Start from reset, except for the count proof, which holds from any state
`ifndef REPLACED_COUNT
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end
`endif

  // Functional operation
  always @(*)
    assume (!scan_en);

endmodule
