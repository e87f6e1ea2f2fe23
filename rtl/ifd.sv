// Interference detector top

module ifd #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // Bin stream
  input  logic [95:0]  bin_tdata,
  input  logic         bin_tvalid,
  input  logic         bin_tlast,

  // Event stream
  output logic [127:0] evt_tdata,
  output logic         evt_tvalid,
  output logic         evt_tlast,
  input  logic         evt_tready,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int OFFSET_BITS = 2 * LANES * 5;

  // Resets
  logic core_reset;
  logic apb_reset;

  ifd_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  ifd_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Bin stream after the input unit
  logic         bin_valid;
  logic [8:0]   bin_index;
  logic         bin_first;
  logic         bin_last;
  logic         bin_parity;
  logic         bin_abort;
  logic [95:0]  raw_data;
  logic [19:0]  ant0_data;
  logic [63:0]  corr_data;

  // SRAM clear after reset
  logic         clear_active;
  logic [7:0]   clear_addr;

  // Integration sequencing
  logic         integ_start;
  logic         integ_parity;
  logic [15:0]  integ_number;
  logic         frame_skipped;
  logic         framing_error;
  logic         dump_armed;
  logic [15:0]  dump_integ;
  logic         dump_take;
  logic         dump_done;
  logic         abandon_sent;

  // Settings
  logic [3:0]   next_k;
  logic [2:0]   corr_exponent;
  logic         dump_requested;
  logic [7:0]   act_k;
  logic [15:0]  act_floor;
  logic [2*LANES-1:0] act_lane_enable;
  logic [OFFSET_BITS-1:0] act_lane_offset;
  logic [31:0]  act_integ;
  logic [16*25-1:0] table_active;
  logic [7:0]   table_generation;
  logic         classifier_idle;

  // APB handshake across the clock domains
  logic         apb_req;
  logic [11:0]  apb_addr;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         core_slverr;
  logic         core_ready;

  // Spectrogram codes
  logic         spg_valid;
  logic [8:0]   spg_bin;
  logic         spg_parity;
  logic         spg_abort;
  logic [7:0]   spg_mean_code;
  logic [7:0]   spg_peak_code;

  // History
  logic         dump_hist_read;
  logic [7:0]   dump_hist_addr;
  logic [255:0] dump_hist_data;
  logic [3:0]   hist_pointer;
  logic [15:0]  hist_valid;

  // Register file issue to the lanes
  logic         issue_valid;
  logic [8:0]   issue_bin;
  logic         issue_first;
  logic         issue_last;
  logic         issue_parity;
  logic         issue_abort;
  logic [LANES*20-1:0] issue_upper;
  logic [LANES*20-1:0] issue_lower;

  // Lane results
  logic [LANES-1:0]    cyc_valid;
  logic [LANES*9-1:0]  cyc_bin;
  logic [LANES-1:0]    cyc_parity;
  logic [LANES-1:0]    cyc_abort;
  logic [LANES*32-1:0] cyc_re;
  logic [LANES*32-1:0] cyc_im;

  // Correlation matrices for the dump
  logic         dump_mat_read;
  logic [5:0]   dump_mat_addr;
  logic [511:0] dump_mat_data;

  // Classifier records
  logic         event_push;
  logic [127:0] event_record;
  logic         end_push;
  logic         end_abandoned;
  logic [15:0]  end_integ;
  logic [7:0]   end_generation;
  logic [7:0]   end_event_count;
  logic [3:0]   end_k;

  // Dump beats
  logic         dump_valid;
  logic [127:0] dump_data;
  logic         dump_last;
  logic         dump_ready;
  logic         dump_active;

  // Counters
  logic [15:0]  count_integrations;
  logic [15:0]  count_events_dropped;
  logic [15:0]  count_records_replaced;
  logic [15:0]  count_frames_skipped;
  logic [15:0]  count_framing_errors;

  ifd_input u_input (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .bin_tdata        (bin_tdata),
    .bin_tvalid       (bin_tvalid),
    .bin_tlast        (bin_tlast),
    .next_k           (next_k),
    .corr_exponent    (corr_exponent),
    .dump_requested   (dump_requested),
    .dump_done        (dump_done),
    .abandon_sent     (abandon_sent),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_parity       (bin_parity),
    .bin_abort        (bin_abort),
    .raw_data         (raw_data),
    .ant0_data        (ant0_data),
    .corr_data        (corr_data),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .integ_start      (integ_start),
    .integ_parity     (integ_parity),
    .integ_number     (integ_number),
    .frame_skipped    (frame_skipped),
    .framing_error    (framing_error),
    .dump_take        (dump_take),
    .dump_armed       (dump_armed),
    .dump_integ       (dump_integ)
  );

  ifd_apb u_apb (
    .pclk             (pclk),
    .rst              (apb_reset),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .apb_req          (apb_req),
    .apb_addr         (apb_addr),
    .apb_write        (apb_write),
    .apb_wdata        (apb_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .core_slverr      (core_slverr),
    .core_ready       (core_ready)
  );

  ifd_csr #(.LANES(LANES)) u_csr (
    .clk                    (clk),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .apb_req                (apb_req),
    .apb_addr               (apb_addr),
    .apb_write              (apb_write),
    .apb_wdata              (apb_wdata),
    .core_ack               (core_ack),
    .core_rdata             (core_rdata),
    .core_slverr            (core_slverr),
    .core_ready             (core_ready),
    .clear_active           (clear_active),
    .integ_start            (integ_start),
    .integ_parity           (integ_parity),
    .integ_number           (integ_number),
    .dump_take              (dump_take),
    .dump_active            (dump_active),
    .classifier_idle        (classifier_idle),
    .end_push               (end_push),
    .hist_pointer           (hist_pointer),
    .hist_valid             (hist_valid),
    .count_integrations     (count_integrations),
    .count_events_dropped   (count_events_dropped),
    .count_records_replaced (count_records_replaced),
    .count_frames_skipped   (count_frames_skipped),
    .count_framing_errors   (count_framing_errors),
    .next_k                 (next_k),
    .corr_exponent          (corr_exponent),
    .dump_requested         (dump_requested),
    .act_k                  (act_k),
    .act_floor              (act_floor),
    .act_lane_enable        (act_lane_enable),
    .act_lane_offset        (act_lane_offset),
    .act_integ              (act_integ),
    .table_active           (table_active),
    .table_generation       (table_generation)
  );

  ifd_spectrogram u_spectrogram (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_parity       (bin_parity),
    .bin_abort        (bin_abort),
    .raw_data         (raw_data),
    .act_k            (act_k),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .spg_valid        (spg_valid),
    .spg_bin          (spg_bin),
    .spg_parity       (spg_parity),
    .spg_abort        (spg_abort),
    .spg_mean_code    (spg_mean_code),
    .spg_peak_code    (spg_peak_code)
  );

  ifd_history u_history (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .spg_valid        (spg_valid),
    .spg_bin          (spg_bin),
    .spg_abort        (spg_abort),
    .spg_mean_code    (spg_mean_code),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .dump_hist_read   (dump_hist_read),
    .dump_hist_addr   (dump_hist_addr),
    .dump_hist_data   (dump_hist_data),
    .hist_pointer     (hist_pointer),
    .hist_valid       (hist_valid)
  );

  ifd_regfile #(.LANES(LANES)) u_regfile (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_parity       (bin_parity),
    .bin_abort        (bin_abort),
    .ant0_data        (ant0_data),
    .act_lane_offset  (act_lane_offset),
    .issue_valid      (issue_valid),
    .issue_bin        (issue_bin),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_parity     (issue_parity),
    .issue_abort      (issue_abort),
    .issue_upper      (issue_upper),
    .issue_lower      (issue_lower)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ifd_lane u_lane (
      .clk              (clk),
      .rst              (core_reset),
      .scan_en          (scan_en),
      .issue_valid      (issue_valid),
      .issue_bin        (issue_bin),
      .issue_first      (issue_first),
      .issue_last       (issue_last),
      .issue_parity     (issue_parity),
      .issue_abort      (issue_abort),
      .issue_upper      (issue_upper[lane*20 +: 20]),
      .issue_lower      (issue_lower[lane*20 +: 20]),
      .lane_enable      ({act_lane_enable[LANES + lane], act_lane_enable[lane]}),
      .clear_active     (clear_active),
      .clear_addr       (clear_addr),
      .cyc_valid        (cyc_valid[lane]),
      .cyc_bin          (cyc_bin[lane*9 +: 9]),
      .cyc_parity       (cyc_parity[lane]),
      .cyc_abort        (cyc_abort[lane]),
      .cyc_re           (cyc_re[lane*32 +: 32]),
      .cyc_im           (cyc_im[lane*32 +: 32])
    );
  end

  ifd_correlation u_correlation (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_first        (bin_first),
    .bin_abort        (bin_abort),
    .corr_data        (corr_data),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .dump_mat_read    (dump_mat_read),
    .dump_mat_addr    (dump_mat_addr),
    .dump_mat_data    (dump_mat_data)
  );

  ifd_classifier #(.LANES(LANES)) u_classifier (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .spg_valid        (spg_valid),
    .spg_bin          (spg_bin),
    .spg_parity       (spg_parity),
    .spg_abort        (spg_abort),
    .spg_mean_code    (spg_mean_code),
    .spg_peak_code    (spg_peak_code),
    .cyc_valid        (cyc_valid),
    .cyc_bin          (cyc_bin),
    .cyc_parity       (cyc_parity),
    .cyc_abort        (cyc_abort),
    .cyc_re           (cyc_re),
    .cyc_im           (cyc_im),
    .act_k            (act_k),
    .act_floor        (act_floor),
    .act_lane_enable  (act_lane_enable),
    .act_lane_offset  (act_lane_offset),
    .act_integ        (act_integ),
    .table_active     (table_active),
    .table_generation (table_generation),
    .classifier_idle  (classifier_idle),
    .event_push       (event_push),
    .event_record     (event_record),
    .end_push         (end_push),
    .end_abandoned    (end_abandoned),
    .end_integ        (end_integ),
    .end_generation   (end_generation),
    .end_event_count  (end_event_count),
    .end_k            (end_k)
  );

  ifd_dump u_dump (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .dump_armed       (dump_armed),
    .dump_integ       (dump_integ),
    .end_push         (end_push),
    .end_integ        (end_integ),
    .hist_pointer     (hist_pointer),
    .hist_valid       (hist_valid),
    .table_generation (table_generation),
    .dump_hist_read   (dump_hist_read),
    .dump_hist_addr   (dump_hist_addr),
    .dump_hist_data   (dump_hist_data),
    .dump_mat_read    (dump_mat_read),
    .dump_mat_addr    (dump_mat_addr),
    .dump_mat_data    (dump_mat_data),
    .dump_valid       (dump_valid),
    .dump_data        (dump_data),
    .dump_last        (dump_last),
    .dump_ready       (dump_ready),
    .dump_active      (dump_active),
    .dump_done        (dump_done)
  );

  ifd_output u_output (
    .clk                    (clk),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .event_push             (event_push),
    .event_record           (event_record),
    .end_push               (end_push),
    .end_abandoned          (end_abandoned),
    .end_integ              (end_integ),
    .end_generation         (end_generation),
    .end_event_count        (end_event_count),
    .end_k                  (end_k),
    .hist_pointer           (hist_pointer),
    .frame_skipped          (frame_skipped),
    .framing_error          (framing_error),
    .dump_valid             (dump_valid),
    .dump_data              (dump_data),
    .dump_last              (dump_last),
    .dump_ready             (dump_ready),
    .abandon_sent           (abandon_sent),
    .count_integrations     (count_integrations),
    .count_events_dropped   (count_events_dropped),
    .count_records_replaced (count_records_replaced),
    .count_frames_skipped   (count_frames_skipped),
    .count_framing_errors   (count_framing_errors),
    .evt_tdata              (evt_tdata),
    .evt_tvalid             (evt_tvalid),
    .evt_tlast              (evt_tlast),
    .evt_tready             (evt_tready)
  );

endmodule
