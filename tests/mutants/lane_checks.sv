// Register file and lane proofs

`ifdef ISSUE_ASSUMED
`define ISSUE_RULE(rule) assume (rule)
`else
`define ISSUE_RULE(rule) assert (rule)
`endif

`ifdef ENABLE_ASSUMED
`define ENABLE_RULE(rule) assume (rule)
`else
`define ENABLE_RULE(rule) assert (rule)
`endif

// The first flag as it would be with the tail condition inverted in its load (ifd2
// mutant 5)
module select_first_check (
  input logic clk,
  input logic normal_issue,
  input logic tail_issue,
  input logic bin_first,
  input logic tail_first,
  input logic select_first,
  input logic address_first,
  input logic issue_valid,
  input logic issue_first
);

  logic started = 1'b0;
  logic select_mutant;
  logic address_mutant;
  logic issue_mutant;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (normal_issue)
      select_mutant <= bin_first;
    else if (!tail_issue)
      select_mutant <= tail_first;
    address_mutant <= select_mutant;
    issue_mutant <= address_mutant;
  end

  // Start both flags alike, as they have no reset
  always @(*) begin
    if (!started)
      assume (select_mutant == select_first && address_mutant == address_first
              && issue_mutant == issue_first);
  end

  // The lane reads the flag only with a valid bin
  always @(posedge clk) begin
    if (issue_valid)
      assert (issue_first == issue_mutant);
  end

endmodule

// Rules of the issued stream. The register file proof asserts them, and the lane proof
// assumes them (ISSUE_ASSUMED).
module issue_stream_check (
  input logic       clk,
  input logic       rst,
  input logic       issue_valid,
  input logic       issue_abort,
  input logic [8:0] issue_bin,
  input logic       issue_last,
  input logic       issue_parity,
  input logic       integ_start,
  input logic       integ_parity
);

  logic       even_issue;
  logic       odd_issue;
  logic       pair_open;
  logic       pair_parity;
  logic [8:0] pair_bin;
  logic       window;

  assign even_issue = issue_valid && !issue_last && !issue_bin[0];
  assign odd_issue = issue_valid && !issue_last && issue_bin[0];

  // Follow an even bin until the next issue
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_open <= 1'b0;
    end else if (issue_valid || issue_abort) begin
      pair_open <= even_issue;
      pair_parity <= issue_parity;
      pair_bin <= issue_bin;
    end
  end

  assign window = even_issue || (pair_open && !issue_valid && !issue_abort);

  always @(posedge clk) begin
    if (!rst) begin
      // An odd bin comes right after its even bin
      if (odd_issue)
        `ISSUE_RULE(pair_open && pair_bin == issue_bin - 9'd1 && pair_parity == issue_parity);

      // No integration of the pair's parity starts in between
      if (window && integ_start)
        `ISSUE_RULE(integ_parity != (even_issue ? issue_parity : pair_parity));
    end
  end

endmodule

// Each parity's lane enables change only at a start of that parity
module lane_enable_check (
  input logic       clk,
  input logic       rst,
  input logic       integ_start,
  input logic       integ_parity,
  input logic [1:0] lane_enable
);

  logic       started = 1'b0;
  logic [1:0] enable_before;
  logic       start_before;
  logic       parity_before;
  logic       reset_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    enable_before <= lane_enable;
    start_before <= integ_start;
    parity_before <= integ_parity;
    reset_before <= rst;
  end

  always @(posedge clk) begin
    if (started) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (lane_enable[parity] != enable_before[parity])
          `ENABLE_RULE(reset_before || (start_before && parity_before == 1'(parity)));
      end
    end
  end

endmodule

// Whether the held even half would differ with its load on odd bins too (ifd2 mutant 96)
module even_load_check (
  input logic clk,
  input logic rst,
  input logic even_load,
  input logic push,
  input logic queue_tail,
  input logic queue_head,
  input logic write_request
);

  logic       even_differs = 1'b0;
  logic [1:0] slot_differs = 2'b00;

  // The even gate and the slot gates also open in reset
  always_ff @(posedge clk) begin
    if (rst || even_load)
      even_differs <= 1'b0;
    else if (push)
      even_differs <= 1'b1;

    for (int slot = 0; slot < 2; slot++) begin
      if (rst || (push && queue_tail == 1'(slot)))
        slot_differs[slot] <= even_differs;
    end
  end

  // A pushed word and a written word never carry a different even half
  always @(posedge clk) begin
    if (push)
      assert (!even_differs);
    if (write_request)
      assert (!slot_differs[queue_head]);
  end

endmodule

`ifdef SELECT_FIRST
bind ifd_regfile select_first_check u_select_first_check (.*);
`endif

`ifdef EVEN_LOAD
bind ifd_lane even_load_check u_even_load_check (.*);
`endif

// Register file of the two-lane core on a bin stream that keeps the input unit's rules
// (FREE_STREAM drops them)
module ifd_regfile_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        bin_valid,
  input  logic [8:0]  bin_index,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic        bin_parity,
  input  logic        bin_abort,
  input  logic        integ_start,
  input  logic        integ_parity,
  input  logic        clear_active,
  input  logic [19:0] ant0_data,
  input  logic [19:0] act_lane_offset
);

  logic        scan_en;
  logic        issue_valid;
  logic [8:0]  issue_bin;
  logic        issue_first;
  logic        issue_last;
  logic        issue_parity;
  logic        issue_abort;
  logic [39:0] issue_upper;
  logic [39:0] issue_lower;

  assign scan_en = 1'b0;

`ifndef FREE_STREAM
  bin_stream_check u_stream_check (.*);
`endif

  ifd_regfile #(.LANES(2)) u_regfile (.*);

`ifndef SELECT_FIRST
  issue_stream_check u_issue_check (.*);
`endif

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end

endmodule

// Settings registers of the two-lane core, for the enables of lane 0
module ifd_csr_proof (
  input  logic         clk,
  input  logic         rst,
  input  logic         apb_req,
  input  logic [11:0]  apb_addr,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  input  logic         clear_active,
  input  logic         integ_start,
  input  logic         integ_parity,
  input  logic [15:0]  integ_number,
  input  logic         dump_take,
  input  logic         dump_active,
  input  logic         classifier_idle,
  input  logic         end_push,
  input  logic [3:0]   hist_pointer,
  input  logic [15:0]  hist_valid,
  input  logic [15:0]  count_integrations,
  input  logic [15:0]  count_events_dropped,
  input  logic [15:0]  count_records_replaced,
  input  logic [15:0]  count_frames_skipped,
  input  logic [15:0]  count_framing_errors
);

  logic         scan_en;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         core_slverr;
  logic         core_ready;
  logic [3:0]   next_k;
  logic [2:0]   corr_exponent;
  logic         dump_requested;
  logic [7:0]   act_k;
  logic [15:0]  act_floor;
  logic [3:0]   act_lane_enable;
  logic [19:0]  act_lane_offset;
  logic [31:0]  act_integ;
  logic [399:0] table_active;
  logic [7:0]   table_generation;
  logic [1:0]   lane_enable;

  assign scan_en = 1'b0;

  ifd_csr #(.LANES(2)) u_csr (.*);

  assign lane_enable = {act_lane_enable[2], act_lane_enable[0]};

  lane_enable_check u_enable_check (.*);

endmodule

// Lane 0 of the two-lane core on an issued stream that keeps the register file's rules, with
// enables that keep the settings registers' rule (FREE_ENABLE drops that one)
module ifd_lane_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  input  logic [8:0]  issue_bin,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_parity,
  input  logic        issue_abort,
  input  logic [19:0] issue_upper,
  input  logic [19:0] issue_lower,
  input  logic [1:0]  lane_enable,
  input  logic        integ_start,
  input  logic        integ_parity,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr
);

  logic        scan_en;
  logic        cyc_valid;
  logic [8:0]  cyc_bin;
  logic        cyc_parity;
  logic        cyc_abort;
  logic [31:0] cyc_re;
  logic [31:0] cyc_im;

  assign scan_en = 1'b0;

  issue_stream_check u_issue_check (.*);

`ifndef FREE_ENABLE
  lane_enable_check u_enable_check (.*);
`endif

  ifd_lane u_lane (.*);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end

endmodule
