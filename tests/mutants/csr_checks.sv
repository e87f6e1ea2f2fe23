// Request capture proof

// The captured access as it would be with the request term inverted in its load (ifd2
// mutant 101)
module request_capture_check (
  input logic        clk,
  input logic        request,
  input logic        request_seen,
  input logic        access_pending,
  input logic [11:0] apb_addr,
  input logic        apb_write,
  input logic [31:0] apb_wdata,
  input logic [11:0] access_addr,
  input logic        access_write,
  input logic [31:0] access_data
);

  logic        started = 1'b0;
  logic [11:0] addr_mutant;
  logic        write_mutant;
  logic [31:0] data_mutant;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!request && !request_seen) begin
      addr_mutant <= apb_addr;
      write_mutant <= apb_write;
      data_mutant <= apb_wdata;
    end
  end

  // Start both copies alike, as they have no reset
  always @(*) begin
    if (!started)
      assume (addr_mutant == access_addr && write_mutant == access_write
              && data_mutant == access_data);
  end

  // The core reads the captured access only in the cycle after the request rises
  always @(posedge clk) begin
    if (access_pending)
      assert (addr_mutant == access_addr && write_mutant == access_write
              && data_mutant == access_data);
  end

endmodule

bind ifd_csr request_capture_check u_request_capture_check (.*);

// APB slave, settings registers and the input unit's clear, on clocks in the ratio that
// clock_ratio keeps
module ifd_csr_proof
  import ifd_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst,
  input  logic         apb_rst,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [95:0]  bin_tdata,
  input  logic         bin_tvalid,
  input  logic         bin_tlast,
  input  logic         dump_done,
  input  logic         abandon_sent,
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
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         apb_req;
  logic [11:0]  apb_addr;
  logic         apb_write;
  logic [31:0]  apb_wdata;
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
  logic         bin_valid;
  logic [8:0]   bin_index;
  logic         bin_first;
  logic         bin_last;
  logic         bin_parity;
  logic         bin_abort;
  logic [95:0]  raw_data;
  logic [19:0]  ant0_data;
  logic [63:0]  corr_data;
  logic         clear_active;
  logic [7:0]   clear_addr;
  logic         integ_start;
  logic         integ_parity;
  logic [15:0]  integ_number;
  logic         frame_skipped;
  logic         framing_error;
  logic         dump_take;
  logic         dump_armed;
  logic [15:0]  dump_integ;

  assign scan_en = 1'b0;

  clock_ratio u_clock_ratio (
    .fast_clk (clk),
    .slow_clk (pclk)
  );

  ifd_apb u_apb (
    .pclk        (pclk),
    .rst         (apb_rst),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .apb_req     (apb_req),
    .apb_addr    (apb_addr),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_slverr (core_slverr),
    .core_ready  (core_ready)
  );

  ifd_csr #(.LANES(2)) u_csr (.*);

  ifd_input u_input (.*);

  // Start both sides in reset
  logic started = 1'b0;
  logic apb_started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_ff @(posedge pclk)
    apb_started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
    if (!apb_started)
      assume (apb_rst);
  end

endmodule
