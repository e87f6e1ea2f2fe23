// Four-state reset check

`timescale 1ns / 1fs

// Top under test and the path of the block in it. A wrapper such as ifd2
// fixes its own lane count, so the bench's LANES must match it.
`ifndef IFD_CORE
`define IFD_CORE dut
`endif

`define KNOWN(path) check_known(`"path`", -1, `IFD_CORE.path)
`define KNOWN_AT(index, path) check_known(`"path`", index, `IFD_CORE.path)
`define GATE(path) check_gate(`"path`", -1, `IFD_CORE.path.u_icg.enable_latched, 1'b1)
`define GATE_AT(index, path) check_gate(`"path`", index, `IFD_CORE.path.u_icg.enable_latched, 1'b1)
`define SRAM_GATE(path) check_gate(`"path`", -1, `IFD_CORE.path.u_clock_gate.u_icg.enable_latched, 1'b0)
`define SRAM_GATE_AT(index, path) check_gate(`"path`", index, `IFD_CORE.path.u_clock_gate.u_icg.enable_latched, 1'b0)

module ifd_fourstate_tb #(
  parameter int LANES = 2
);

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam int REPORT_LIMIT = 40;

  // Reset exit, the 256-cycle clear and a margin, counted from rst_n rising
  localparam int CLEAR_CYCLES = 3 + 256 + 16;

  // Ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [95:0]  bin_tdata = '0;
  logic         bin_tvalid = 1'b0;
  logic         bin_tlast = 1'b0;
  logic [127:0] evt_tdata;
  logic         evt_tvalid;
  logic         evt_tlast;
  logic         evt_tready = 1'b1;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

`ifdef IFD_TOP
  `IFD_TOP dut (
`else
  ifd #(
    .LANES (LANES)
  ) dut (
`endif
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .bin_tdata  (bin_tdata),
    .bin_tvalid (bin_tvalid),
    .bin_tlast  (bin_tlast),
    .evt_tdata  (evt_tdata),
    .evt_tvalid (evt_tvalid),
    .evt_tlast  (evt_tlast),
    .evt_tready (evt_tready),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks, clk 0.888889 ns and pclk 5 ns
  always begin
    #0.444445 clk = 1'b1;
    #0.444444 clk = 1'b0;
  end

  always begin
    #2.5 pclk = 1'b1;
    #2.5 pclk = 1'b0;
  end

  // Results
  int errors = 0;
  int signals_checked = 0;
  int gates_checked = 0;
  int words_checked = 0;
  int reset_edges = 0;
  int output_samples = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("fourstate: %s", text);
    end
  endtask

  // Icarus returns an empty string from a conditional operator on strings
  function automatic string label(input string path, input int index);
    if (index < 0) begin
      return path;
    end
    return $sformatf("%s, index %0d", path, index);
  endfunction

  task automatic check_known(input string path, input int index, input logic [511:0] value);
    signals_checked++;
    if ($isunknown(value)) begin
      report($sformatf("%s is unknown", label(path, index)));
    end
  endtask

  task automatic check_output(input string name, input logic value);
    output_samples++;
    if ($isunknown(value)) begin
      report($sformatf("output %s is %b at %t", name, value, $realtime));
    end
  endtask

  // Control outputs
  //
  // evt_tdata and prdata are data, read only with evt_tvalid and pready.
  // scan_out is tied off until the chains are stitched.
  logic watch_outputs = 1'b0;

  always @(posedge clk) begin
    if (watch_outputs) begin
      check_output("evt_tvalid", evt_tvalid);
      check_output("evt_tlast", evt_tlast);
    end
  end

  always @(posedge pclk) begin
    if (watch_outputs) begin
      check_output("pready", pready);
      check_output("pslverr", pslverr);
    end
  end

  // Clock gates
  //
  // The latches are checked rather than the flops behind them. Icarus takes a
  // gated clock that goes from 0 to X as a rising edge, so a flop behind a gate
  // that latched X still takes the reset in simulation, where silicon may not.
  // At every clk edge in reset each gate must have latched 1, and after the
  // clear each latch must be known.
  typedef enum {GATES_OPEN, GATES_KNOWN} gate_rule_t;

  gate_rule_t gate_rule = GATES_OPEN;
  logic       watch_reset = 1'b1;
  event       check_gates;

  task automatic check_gate(input string path, input int index, input logic latched, input bit has_reset);
    if (gate_rule == GATES_OPEN) begin
      if (has_reset && latched !== 1'b1) begin
        report($sformatf("%s latched %b at the reset edge at %t", label(path, index), latched, $realtime));
      end
    end else begin
      gates_checked++;
      if ($isunknown(latched)) begin
        report($sformatf("%s latched %b after the clear", label(path, index), latched));
      end
    end
  endtask

  // Sample before the edge updates the flops, which is the enable the gate latched
  always @(posedge clk) begin
    if (watch_reset && `IFD_CORE.core_reset === 1'b1) begin
      reset_edges++;
      -> check_gates;
    end
  end

  // The SRAM wrappers' gates have no reset term because the macros have no
  // reset. The clear opens them, and the memory check covers it.
  always @(check_gates) begin
    `GATE(u_input.u_data_gate);
    `GATE(u_csr.u_pending_gate);
    `GATE(u_csr.u_table_gate);
    `GATE(u_csr.g_active[0].u_active_gate);
    `GATE(u_csr.g_active[1].u_active_gate);
    `GATE(u_history.u_read_gate);
    `GATE(u_correlation.u_product_gate);
    `GATE(u_correlation.u_part_gate);
    `GATE(u_correlation.u_sum_gate);
    `GATE(u_correlation.u_hold_gate);
    `GATE(u_correlation.u_read_gate);
    `GATE(u_correlation.u_write_gate);
    `GATE(u_classifier.u_clock_gate);
    `GATE(u_dump.u_clock_gate);
    `GATE(u_output.u_clock_gate);
    `SRAM_GATE(u_spectrogram.u_spg);
    `SRAM_GATE(u_history.u_hist);
    `SRAM_GATE(u_correlation.u_mat0);
    `SRAM_GATE(u_correlation.u_mat1);
  end

  for (genvar i = 0; i < 11; i++) begin : g_spectrogram_gate
    always @(check_gates) begin
      `GATE_AT(i, u_spectrogram.g_gate[i].u_clock_gate);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_class_gate
    always @(check_gates) begin
      `GATE_AT(i, u_csr.g_class[i].u_class_gate);
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_store_gate
    always @(check_gates) begin
      `GATE_AT(i, u_history.g_lane[i].u_clock_gate);
      `GATE_AT(i, u_regfile.g_entry[i].u_clock_gate);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    always @(check_gates) begin
      `GATE_AT(l, u_regfile.g_lane[l].u_upper_gate);
      `GATE_AT(l, u_regfile.g_lane[l].u_lower_gate);
      `GATE_AT(l, g_lane[l].u_lane.u_rows_gate);
      `GATE_AT(l, g_lane[l].u_lane.u_product_gate);
      `GATE_AT(l, g_lane[l].u_lane.u_addend_gate);
      `GATE_AT(l, g_lane[l].u_lane.u_read_gate);
      `GATE_AT(l, g_lane[l].u_lane.u_even_gate);
      `GATE_AT(l, g_lane[l].u_lane.g_queue[0].u_slot_gate);
      `GATE_AT(l, g_lane[l].u_lane.g_queue[1].u_slot_gate);
      `GATE_AT(l, g_lane[l].u_lane.u_result_gate);
      `SRAM_GATE_AT(l, g_lane[l].u_lane.u_sram);
    end
  end

  // Memories after the clear
  event check_memories;

  task automatic check_word(input string path, input int word, input logic [255:0] value);
    words_checked++;
    if (value !== '0) begin
      report($sformatf("%s word %0d is %0h after the clear", path, word, value));
    end
  endtask

  always @(check_memories) begin
    for (int word = 0; word < 256; word++) begin
      check_word("u_spectrogram.u_spg", word, `IFD_CORE.u_spectrogram.u_spg.u_macro.memory[word]);
      check_word("u_history.u_hist", word, `IFD_CORE.u_history.u_hist.u_macro.memory[word]);
    end
    for (int word = 0; word < 64; word++) begin
      check_word("u_correlation.u_mat0", word, `IFD_CORE.u_correlation.u_mat0.u_macro.memory[word]);
      check_word("u_correlation.u_mat1", word, `IFD_CORE.u_correlation.u_mat1.u_macro.memory[word]);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_memory
    always @(check_memories) begin
      for (int word = 0; word < 256; word++) begin
        check_word($sformatf("g_lane[%0d].u_lane.u_sram", l), word, `IFD_CORE.g_lane[l].u_lane.u_sram.u_macro.memory[word]);
      end
    end
  end

  // Control state
  event check_state;

  // Resets
  always @(check_state) begin
    `KNOWN(core_reset);
    `KNOWN(apb_reset);
    `KNOWN(u_core_reset.u_sync.stage1);
    `KNOWN(u_core_reset.u_sync.stage2);
    `KNOWN(u_apb_reset.u_sync.stage1);
    `KNOWN(u_apb_reset.u_sync.stage2);
  end

  // Input unit
  //
  // Not checked: pin_data, raw_data, ant0_data and corr_data are sample data.
  always @(check_state) begin
    `KNOWN(u_input.pin_valid);
    `KNOWN(u_input.pin_last);
    `KNOWN(u_input.clear_active);
    `KNOWN(u_input.clear_addr);
    `KNOWN(u_input.in_sync);
    `KNOWN(u_input.bin_count);
    `KNOWN(u_input.running);
    `KNOWN(u_input.frame_owned);
    `KNOWN(u_input.frame_first);
    `KNOWN(u_input.frame_last);
    `KNOWN(u_input.frame_number);
    `KNOWN(u_input.integ_k);
    `KNOWN(u_input.integ_parity);
    `KNOWN(u_input.integ_number);
    `KNOWN(u_input.abandon_waiting);
    `KNOWN(u_input.frame_exponent);
    `KNOWN(u_input.dump_take);
    `KNOWN(u_input.dump_armed);
    `KNOWN(u_input.dump_integ);
    `KNOWN(u_input.bin_valid);
    `KNOWN(u_input.bin_abort);
    `KNOWN(u_input.bin_index);
    `KNOWN(u_input.bin_first);
    `KNOWN(u_input.bin_last);
    `KNOWN(u_input.bin_parity);
    `KNOWN(u_input.integ_start);
    `KNOWN(u_input.frame_skipped);
    `KNOWN(u_input.framing_error);
  end

  // APB slave
  //
  // Not checked: bus_addr and bus_wdata are data. apb_addr, apb_write and
  // apb_wdata are loaded at acceptance and read only while apb_req is high.
  // The response synchronizer and prdata are read only with the acknowledge.
  always @(check_state) begin
    `KNOWN(u_apb.bus_select);
    `KNOWN(u_apb.bus_enable);
    `KNOWN(u_apb.bus_write);
    `KNOWN(u_apb.access_open);
    `KNOWN(u_apb.u_ack_sync.stage1);
    `KNOWN(u_apb.u_ack_sync.stage2);
    `KNOWN(u_apb.u_ready_sync.stage1);
    `KNOWN(u_apb.u_ready_sync.stage2);
    `KNOWN(u_apb.state);
    `KNOWN(u_apb.settle_count);
    `KNOWN(u_apb.apb_req);
    `KNOWN(u_apb.pready);
    `KNOWN(u_apb.pslverr);
  end

  // Settings and status registers
  //
  // Not checked: access_addr, access_write and access_data are captured at the
  // request edge and decoded only while access_pending is high. core_rdata and
  // core_slverr are read only with core_ack.
  always @(check_state) begin
    `KNOWN(u_csr.u_request_sync.stage1);
    `KNOWN(u_csr.u_request_sync.stage2);
    `KNOWN(u_csr.request_seen);
    `KNOWN(u_csr.access_pending);
    `KNOWN(u_csr.served);
    `KNOWN(u_csr.core_ack);
    `KNOWN(u_csr.core_ready);
    `KNOWN(u_csr.staged_k);
    `KNOWN(u_csr.staged_floor);
    `KNOWN(u_csr.staged_enable);
    `KNOWN(u_csr.staged_sweep);
    `KNOWN(u_csr.corr_exponent);
    `KNOWN(u_csr.dump_requested);
    `KNOWN(u_csr.commit_delayed);
    `KNOWN(u_csr.settings_pending);
    `KNOWN(u_csr.next_k);
    `KNOWN(u_csr.pending_k);
    `KNOWN(u_csr.pending_floor);
    `KNOWN(u_csr.pending_enable);
    `KNOWN(u_csr.pending_sweep);
    `KNOWN(u_csr.table_pending);
    `KNOWN(u_csr.table_generation);
    `KNOWN(u_csr.table_active);
    `KNOWN(u_csr.end_queued);
    `KNOWN(u_csr.open_count);
    for (int i = 0; i < 16; i++) begin
      `KNOWN_AT(i, u_csr.staged_offset[i]);
      `KNOWN_AT(i, u_csr.pending_offset[i]);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_active_state
    always @(check_state) begin
      `KNOWN_AT(copy, u_csr.g_active[copy].copy_k);
      `KNOWN_AT(copy, u_csr.g_active[copy].copy_floor);
      `KNOWN_AT(copy, u_csr.g_active[copy].copy_enable);
      `KNOWN_AT(copy, u_csr.g_active[copy].copy_offset);
      `KNOWN_AT(copy, u_csr.g_active[copy].copy_integ);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_class_state
    always @(check_state) begin
      `KNOWN_AT(i, u_csr.g_class[i].class_entry);
    end
  end

  // Spectrogram unit
  //
  // Not checked: the bin tags (square_tag, compress_tag, power_beat, power_last,
  // the old entry selects, result_beat, mean_beat, spg_bin and spg_parity) are
  // read only under their valid bits. The queued halves and word addresses are
  // read only while queue_ready is set. Rows, power, sums, peaks, codes and the
  // read word are datapath.
  always @(check_state) begin
    `KNOWN(u_spectrogram.square_valid);
    `KNOWN(u_spectrogram.square_abort);
    `KNOWN(u_spectrogram.compress_valid);
    `KNOWN(u_spectrogram.compress_abort);
    `KNOWN(u_spectrogram.power_valid);
    `KNOWN(u_spectrogram.power_abort);
    `KNOWN(u_spectrogram.read_pending);
    `KNOWN(u_spectrogram.queue_ready);
    `KNOWN(u_spectrogram.queue_head);
    `KNOWN(u_spectrogram.queue_tail);
    `KNOWN(u_spectrogram.result_valid);
    `KNOWN(u_spectrogram.result_abort);
    `KNOWN(u_spectrogram.mean_valid);
    `KNOWN(u_spectrogram.mean_abort);
    `KNOWN(u_spectrogram.spg_valid);
    `KNOWN(u_spectrogram.spg_abort);
  end

  // History unit
  //
  // Not checked: the packed codes and dump_hist_data are data, and write_addr is
  // read only with write_pending.
  always @(check_state) begin
    `KNOWN(u_history.write_pending);
    `KNOWN(u_history.read_pending);
    `KNOWN(u_history.hist_pointer);
    `KNOWN(u_history.hist_valid);
  end

  // Register file
  //
  // Not checked: tail_count and the other tail tags are loaded with bin 511 and
  // read only while tail_active is high, and abort_parity only while
  // abort_pending is high. The select, address and issue tags are read only
  // under their valid bits. The store and the read ports are data.
  always @(check_state) begin
    `KNOWN(u_regfile.tail_active);
    `KNOWN(u_regfile.abort_pending);
    `KNOWN(u_regfile.select_valid);
    `KNOWN(u_regfile.select_abort);
    `KNOWN(u_regfile.address_valid);
    `KNOWN(u_regfile.address_abort);
    `KNOWN(u_regfile.issue_valid);
    `KNOWN(u_regfile.issue_abort);
  end

  // Cyclic lanes
  //
  // Not checked: the first, last, parity and bin fields of the three tags are
  // reset, but they are reloaded every cycle from the register file's issue
  // tags, which have no reset. They stay unknown until the first bin is issued
  // and are read only with active or valid. even_address, cyc_bin and
  // cyc_parity are read only under even_held and cyc_valid. Products, sums and
  // the read, held and queued words are datapath.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_state
    always @(check_state) begin
      `KNOWN_AT(l, g_lane[l].u_lane.rows_tag.valid);
      `KNOWN_AT(l, g_lane[l].u_lane.rows_tag.abort_token);
      `KNOWN_AT(l, g_lane[l].u_lane.rows_tag.active);
      `KNOWN_AT(l, g_lane[l].u_lane.product_tag.valid);
      `KNOWN_AT(l, g_lane[l].u_lane.product_tag.abort_token);
      `KNOWN_AT(l, g_lane[l].u_lane.product_tag.active);
      `KNOWN_AT(l, g_lane[l].u_lane.add_tag.valid);
      `KNOWN_AT(l, g_lane[l].u_lane.add_tag.abort_token);
      `KNOWN_AT(l, g_lane[l].u_lane.add_tag.active);
      `KNOWN_AT(l, g_lane[l].u_lane.read_done);
      `KNOWN_AT(l, g_lane[l].u_lane.use_low);
      `KNOWN_AT(l, g_lane[l].u_lane.use_high);
      `KNOWN_AT(l, g_lane[l].u_lane.even_held);
      `KNOWN_AT(l, g_lane[l].u_lane.queue_head);
      `KNOWN_AT(l, g_lane[l].u_lane.queue_tail);
      `KNOWN_AT(l, g_lane[l].u_lane.queue_count);
      `KNOWN_AT(l, g_lane[l].u_lane.cyc_valid);
      `KNOWN_AT(l, g_lane[l].u_lane.cyc_abort);
    end
  end

  // Correlation unit
  //
  // Not checked: the bin tags (product_index, product_first, part_index,
  // part_first, hold_first and hold_address) are read only under their valid
  // bits. Products, sub-band sums, terms and the read word are datapath.
  always @(check_state) begin
    `KNOWN(u_correlation.product_valid);
    `KNOWN(u_correlation.product_abort);
    `KNOWN(u_correlation.part_valid);
    `KNOWN(u_correlation.part_abort);
    `KNOWN(u_correlation.subband_open);
    `KNOWN(u_correlation.settle_valid);
    `KNOWN(u_correlation.add_valid);
    `KNOWN(u_correlation.write_valid);
    `KNOWN(u_correlation.read_done);
  end

  // Classifier
  //
  // Not checked: generation is loaded at the first compare of every
  // integration, before any record carries it. The stage tags and parities,
  // the feature queue, the match fields and the record fields are read only
  // under their valid bits, fill or end_pending.
  always @(check_state) begin
    `KNOWN(u_classifier.spg_done);
    `KNOWN(u_classifier.write_pointer);
    `KNOWN(u_classifier.read_pointer);
    `KNOWN(u_classifier.fill);
    `KNOWN(u_classifier.magnitude_valid);
    `KNOWN(u_classifier.magnitude_abort);
    `KNOWN(u_classifier.code_valid);
    `KNOWN(u_classifier.code_abort);
    `KNOWN(u_classifier.band_done);
    `KNOWN(u_classifier.band_abort);
    `KNOWN(u_classifier.match_valid);
    `KNOWN(u_classifier.match_abort);
    `KNOWN(u_classifier.event_push);
    `KNOWN(u_classifier.event_count);
    `KNOWN(u_classifier.end_pending);
    `KNOWN(u_classifier.end_push);
    `KNOWN(u_classifier.integration_open);
    `KNOWN(u_classifier.classifier_idle);
  end

  // Dump sequencer
  //
  // Not checked: dump_mat_addr and dump_hist_addr are used only with their read
  // strobes. dump_data, dump_last and the buffer entries are read only under
  // dump_valid and buffer_count.
  always @(check_state) begin
    `KNOWN(u_dump.dump_mat_read);
    `KNOWN(u_dump.dump_hist_read);
    `KNOWN(u_dump.in_flight);
    `KNOWN(u_dump.read_word);
    `KNOWN(u_dump.arrived);
    `KNOWN(u_dump.held_valid);
    `KNOWN(u_dump.held_beat);
    `KNOWN(u_dump.dump_valid);
    `KNOWN(u_dump.buffer_head);
    `KNOWN(u_dump.buffer_tail);
    `KNOWN(u_dump.buffer_count);
    `KNOWN(u_dump.dump_active);
    `KNOWN(u_dump.dump_done);
  end

  // Record output
  //
  // Not checked: the event queue words and the end record fields are read only
  // under fill and end_pending, and skid_data, skid_last and skid_abandoned only
  // while skid_valid is high. evt_tdata is data.
  always @(check_state) begin
    `KNOWN(u_output.write_pointer);
    `KNOWN(u_output.read_pointer);
    `KNOWN(u_output.fill);
    `KNOWN(u_output.end_pending);
    `KNOWN(u_output.end_ahead);
    `KNOWN(u_output.count_integrations);
    `KNOWN(u_output.count_events_dropped);
    `KNOWN(u_output.count_records_replaced);
    `KNOWN(u_output.count_frames_skipped);
    `KNOWN(u_output.count_framing_errors);
    `KNOWN(u_output.dump_lock);
    `KNOWN(u_output.dump_ready);
    `KNOWN(u_output.skid_valid);
    `KNOWN(u_output.evt_tvalid);
    `KNOWN(u_output.evt_tlast);
    `KNOWN(u_output.port_abandoned);
    `KNOWN(u_output.abandon_sent);
  end

  // Clear progress
  int  cycle = 0;
  int  release_cycle = 0;
  logic clear_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!clear_seen && rst_n && `IFD_CORE.u_input.clear_active === 1'b0) begin
      clear_seen = 1'b1;
      $display("fourstate: clear finished %0d cycles after rst_n rose", cycle - release_cycle);
    end
  end

  // Stop a run that hangs
  initial begin
    #10us;
    $display("fourstate: FAIL, time-out");
    $fatal(1, "time-out");
  end

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("fourstate: LANES = %0d", LANES);
    $display("fourstate: rst_n and presetn low for %0d cycles of their clocks", RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        release_cycle = cycle;
      end
    join

    // Wait for the clear
    repeat (CLEAR_CYCLES) @(posedge clk);
    watch_reset = 1'b0;
    $display("fourstate: %0d clk edges in reset, gate latches checked at each", reset_edges);
    if (reset_edges == 0) begin
      report("core reset never seen high");
    end
    if (!clear_seen) begin
      report($sformatf("clear not finished %0d cycles after rst_n rose", CLEAR_CYCLES));
    end

    // Check the latches, memories and control state
    gate_rule = GATES_KNOWN;
    -> check_gates;
    -> check_memories;
    -> check_state;
    watch_outputs = 1'b1;
    @(negedge clk);
    $display("fourstate: clock gates checked: %0d", gates_checked);
    $display("fourstate: memory words checked: %0d", words_checked);
    $display("fourstate: control signals checked after the clear: %0d", signals_checked);

    // Idle, then check again
    repeat (IDLE_CYCLES) @(posedge clk);
    signals_checked = 0;
    -> check_state;
    @(negedge clk);
    $display("fourstate: control signals checked after %0d idle cycles: %0d", IDLE_CYCLES, signals_checked);
    $display("fourstate: control output samples: %0d", output_samples);

    if (errors == 0) begin
      $display("fourstate: PASS");
      $finish;
    end
    $display("fourstate: FAIL, error count %0d", errors);
    $fatal(1, "error count %0d", errors);
  end

endmodule

`undef KNOWN
`undef KNOWN_AT
`undef GATE
`undef GATE_AT
`undef SRAM_GATE
`undef SRAM_GATE_AT
`undef IFD_CORE
