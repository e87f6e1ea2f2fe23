// Integration number wrap and count saturation test

`ifndef IFD_TOP
`define IFD_TOP ifd
`endif
`ifndef IFD_LANES
`define IFD_LANES 1
`endif

module ifd_wrap_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INTEGRATIONS = 12'h020;
  localparam logic [11:0] ADDR_EVENTS_DROPPED = 12'h024;
  localparam logic [11:0] ADDR_RECORDS_REPLACED = 12'h028;
  localparam logic [11:0] ADDR_FRAMES_SKIPPED = 12'h02C;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h030;
  localparam logic [11:0] ADDR_HISTORY = 12'h034;
  localparam logic [31:0] ID_VALUE = {16'h1FD0, 8'h01, 8'(`IFD_LANES)};
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0010;

  localparam int BINS = 512;
  localparam int COUNT_LIMIT = 65535;
  localparam int NUMBERS = 65536;
  localparam int HISTORY_SLOTS = 16;

  // Waits, in clk cycles except the APB wait in pclk cycles
  localparam int APB_WAIT_LIMIT = 40;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_WAIT = 300;
  localparam int RECORD_TIMEOUT = 2000;
  localparam int DRAIN_TIMEOUT = 4000;
  localparam int QUIET_CYCLES = 16;
  localparam int REST_CYCLES = 300;
  localparam int MAX_ERRORS = 5;

  // The interface guide does not bound the time from the acceptance of an abandoned record
  // to the point where a bin 0 can start an integration again, so eight cycles are allowed.
  localparam int START_MARGIN = 8;

  // Run lengths
  int abandon_runs = NUMBERS + 64;
  int clean_frames = NUMBERS + 513;
  int progress_step = 4096;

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
  logic [7:0]   scan_out;

  `IFD_TOP dut (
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
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Run state
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 0;
  int              errors = 0;
  bit              finished = 1'b0;
  logic [31:0]     noise = 32'h1fd0_0001;
  int              frames_sent = 0;

  // Received beats, tlast above the data
  logic [128:0]    beats [$];
  bit              held_valid = 1'b0;
  bit              held_ready = 1'b0;
  logic [128:0]    held_beat = '0;

  // Clean phase scoreboard
  int              last_index = -1;
  int              last_replaced = 0;
  int              records_sent = 0;

  // Behaviours reached
  longint unsigned wrap_cycle = 0;
  longint unsigned ended_stop_cycle = 0;
  longint unsigned framing_stop_cycle = 0;
  longint unsigned busy_low_cycle = 0;
  longint unsigned busy_rest_cycle = 0;
  longint unsigned mixed_rest_cycle = 0;
  longint unsigned clean_wrap_cycle = 0;
  longint unsigned clean_ended_stop_cycle = 0;
  longint unsigned replaced_stop_cycle = 0;
  longint unsigned replaced_held_cycle = 0;
  longint unsigned clean_rest_cycle = 0;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int saturate(int value);
    return value > COUNT_LIMIT ? COUNT_LIMIT : value;
  endfunction

  function automatic logic [127:0] end_record(bit abandoned, int number, int ended, int replaced,
                                              int framing, int pointer);
    logic [127:0] word = '0;
    word[127:124] = 4'd2;
    word[123] = abandoned;
    word[119:104] = number[15:0];
    word[95:80] = ended[15:0];
    word[63:48] = replaced[15:0];
    word[31:16] = framing[15:0];
    word[15:12] = pointer[3:0];
    return word;
  endfunction

  function automatic string describe(logic [127:0] word);
    return {$sformatf("type %0d abandoned %0d number %0d generation %0d ended %0d ",
                      word[127:124], word[123], word[119:104], word[103:96], word[95:80]),
            $sformatf("dropped %0d replaced %0d skipped %0d framing %0d pointer %0d k %0d ",
                      word[79:64], word[63:48], word[47:32], word[31:16], word[15:12],
                      word[11:8]),
            $sformatf("events %0d", word[7:0])};
  endfunction

  // Progress and failures
  task automatic say(string message);
    $display("%s", message);
    $fflush;
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      say($sformatf("ifd_wrap_tb: PASS at cycle %0d", cycle));
    else
      say($sformatf("ifd_wrap_tb: FAIL, %0d errors", errors));
    $finish;
  endtask

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    say($sformatf("ERROR: cycle %0d: %s", cycle, message));
    if (errors >= MAX_ERRORS)
      finish_bench();
  endtask

  // Clocks
  // The core period alternates 444 ps and 445 ps halves, with constant delays only.
  initial begin : core_clock
    #0.313ns;
    forever begin
      cycle++;
      clk = 1'b1;
      #444ps;
      clk = 1'b0;
      #445ps;
    end
  end

  initial begin : apb_clock
    #1.7ns;
    forever begin
      pclk = 1'b1;
      #2.5ns;
      pclk = 1'b0;
      #2.5ns;
    end
  end

  // Watchdog
  always @(posedge clk)
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      fail($sformatf("time-out, the run passed its limit of %0d cycles", cycle_limit));
      finish_bench();
    end

  // Record stream monitor
  always @(posedge clk) begin
    if (rst_n && held_valid && !held_ready) begin
      if (!evt_tvalid)
        fail("evt_tvalid fell while a beat waited for evt_tready");
      else if ({evt_tlast, evt_tdata} != held_beat)
        fail($sformatf("beat changed while waiting for evt_tready: %033h to %033h", held_beat,
                       {evt_tlast, evt_tdata}));
    end
    if (rst_n && evt_tvalid && evt_tready)
      beats.push_back({evt_tlast, evt_tdata});
    held_valid = rst_n && evt_tvalid;
    held_ready = evt_tready;
    held_beat = {evt_tlast, evt_tdata};
  end

  // Bin stream
  // Inputs change on the falling edge. Idle cycles carry noise on TDATA and TLAST, which
  // the block must ignore while TVALID is low.
  task automatic idle_cycle();
    @(negedge clk);
    noise = xorshift(noise);
    bin_tvalid = 1'b0;
    bin_tlast = noise[7];
    bin_tdata = {3{noise}};
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      idle_cycle();
  endtask

  task automatic beat(logic last);
    @(negedge clk);
    noise = xorshift(noise);
    bin_tvalid = 1'b1;
    bin_tlast = last;
    bin_tdata = {3{noise}};
  endtask

  task automatic send_frame();
    for (int bin = 0; bin < BINS; bin++)
      beat(bin == BINS - 1);
    frames_sent++;
  endtask

  task automatic set_ready(logic ready);
    idle_cycle();
    evt_tready = ready;
  endtask

  // APB master
  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!pready && waited < APB_WAIT_LIMIT);
    data = prdata;
    if (!pready)
      fail($sformatf("read of %03h waited %0d pclk cycles for pready", address, waited));
    else if (pslverr)
      fail($sformatf("read of %03h ended with pslverr", address));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic check_register(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic check_counts(int ended, int replaced, int framing, logic [31:0] history);
    check_register("INTEGRATIONS", ADDR_INTEGRATIONS, ended);
    check_register("EVENTS_DROPPED", ADDR_EVENTS_DROPPED, 0);
    check_register("RECORDS_REPLACED", ADDR_RECORDS_REPLACED, replaced);
    check_register("FRAMES_SKIPPED", ADDR_FRAMES_SKIPPED, 0);
    check_register("FRAMING_ERRORS", ADDR_FRAMING_ERRORS, framing);
    check_register("HISTORY", ADDR_HISTORY, history);
  endtask

  // Core reset, memory clear and frame sync
  task automatic core_reset();
    idle_cycle();
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(CLEAR_WAIT);
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("STATUS after the core reset", ADDR_STATUS, 0);
    check_counts(0, 0, 0, 0);
    if (beats.size() != 0)
      fail($sformatf("%0d beats arrived after the core reset", beats.size()));
    beats.delete();
    frames_sent = 0;

    // Send a lone TLAST, which is dropped and puts the input in sync
    beat(1'b1);
    idle_cycle();
  endtask

  // Wait for the next received beat
  task automatic next_beat(int timeout, output logic [128:0] received, output bit found);
    int waited = 0;
    while (beats.size() == 0 && waited < timeout) begin
      idle_cycle();
      waited++;
    end
    found = beats.size() != 0;
    if (found)
      received = beats.pop_front();
  endtask

  // Abandoned integrations
  // Each integration is bin 0, then bin 1 with TLAST, a framing error that abandons it. The
  // next bin 0 waits for the abandoned record, so every record reaches the port.
  task automatic check_abandoned(int run, logic [128:0] received);
    logic [127:0] expected = end_record(1'b1, run % NUMBERS, saturate(run + 1), 0,
                                        saturate(run + 1), 0);
    if (!received[128])
      fail($sformatf("abandoned record of run %0d arrived without evt_tlast", run));
    if (received[127:0] != expected) begin
      fail($sformatf("run %0d: record %032h", run, received[127:0]));
      say({"  received: ", describe(received[127:0])});
      say({"  expected: ", describe(expected)});
    end
    if (run >= NUMBERS && received[119:104] == 0 && wrap_cycle == 0)
      wrap_cycle = cycle;
    if (run >= COUNT_LIMIT && received[95:80] == 16'(COUNT_LIMIT) && ended_stop_cycle == 0)
      ended_stop_cycle = cycle;
    if (run >= COUNT_LIMIT && received[31:16] == 16'(COUNT_LIMIT) && framing_stop_cycle == 0)
      framing_stop_cycle = cycle;
  endtask

  task automatic abandon_phase();
    logic [128:0] received;
    bit found;
    logic [31:0] status;
    say($sformatf("ifd_wrap_tb: abandon phase, %0d integrations, cycle %0d", abandon_runs,
                  cycle));
    for (int run = 0; run < abandon_runs && !finished; run++) begin
      bit probe = run % progress_step == 0 || (run >= COUNT_LIMIT - 2 && run <= COUNT_LIMIT + 2)
                  || run == abandon_runs - 1;

      // Start the integration, and read STATUS while it runs
      beat(1'b0);
      if (probe) begin
        idle(4);
        check_register($sformatf("STATUS during run %0d", run), ADDR_STATUS, STATUS_BUSY);
      end

      // Abandon it at bin 1 and wait for its record
      beat(1'b1);
      next_beat(RECORD_TIMEOUT, received, found);
      if (!found) begin
        fail($sformatf("no end record for run %0d within %0d cycles of its framing error", run,
                       RECORD_TIMEOUT));
        break;
      end
      check_abandoned(run, received);

      // Read STATUS bit 4 and the counts between integrations
      if (probe) begin
        apb_read(ADDR_STATUS, status);
        if (status != 0)
          fail($sformatf("STATUS reads %08h after the record of run %0d, expected 00000000",
                         status, run));
        else if (run >= COUNT_LIMIT && busy_rest_cycle == 0)
          busy_rest_cycle = cycle;
        else if (run == COUNT_LIMIT - 1)
          busy_low_cycle = cycle;
        check_counts(saturate(run + 1), 0, saturate(run + 1), 0);
      end

      idle(START_MARGIN);
      if (beats.size() != 0)
        fail($sformatf("%0d more beats after the record of run %0d: %033h", beats.size(), run,
                       beats[0]));
      beats.delete();
      if (run % progress_step == 0 || run == abandon_runs - 1)
        say($sformatf("ifd_wrap_tb: abandon run %0d, number %0d, cycle %0d", run,
                      run % NUMBERS, cycle));
    end
  endtask

  // One clean integration after the abandoned ones
  // With the count stopped by abandoned records, STATUS must be zero once its record is out.
  task automatic clean_after_abandoned();
    logic [128:0] received;
    bit found;
    logic [31:0] status;
    logic [127:0] expected = end_record(1'b0, abandon_runs % NUMBERS, saturate(abandon_runs + 1), 0,
                                        saturate(abandon_runs), 1);
    say($sformatf("ifd_wrap_tb: clean integration after %0d abandoned ones, cycle %0d", abandon_runs,
                  cycle));
    send_frame();
    next_beat(RECORD_TIMEOUT, received, found);
    if (!found) begin
      fail($sformatf("no end record within %0d cycles of the clean frame", RECORD_TIMEOUT));
      return;
    end
    if (!received[128])
      fail("clean record after the abandoned runs arrived without evt_tlast");
    if (received[127:0] != expected) begin
      fail($sformatf("clean record after the abandoned runs: %032h", received[127:0]));
      say({"  received: ", describe(received[127:0])});
      say({"  expected: ", describe(expected)});
    end

    // Read STATUS at rest
    idle(REST_CYCLES);
    apb_read(ADDR_STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS reads %08h at rest after the clean integration, expected 00000000",
                     status));
    else if (abandon_runs > COUNT_LIMIT)
      mixed_rest_cycle = cycle;
    check_counts(saturate(abandon_runs + 1), 0, saturate(abandon_runs), {16'h0001, 12'd0, 4'd1});
    if (beats.size() != 0)
      fail($sformatf("%0d more beats after the clean record: %033h", beats.size(), beats[0]));
    beats.delete();
  endtask

  // Clean integrations under back-pressure
  // evt_tready stays low except at drains, so the end record register keeps being replaced.
  // A record that arrives accounts for every integration since the previous one, each of
  // which must have been replaced.
  task automatic check_clean(logic [128:0] received);
    int number = int'(received[119:104]);
    int index = last_index + 1 + ((number - last_index - 1) & (NUMBERS - 1));
    int replaced = saturate(last_replaced + index - last_index - 1);
    logic [127:0] expected = end_record(1'b0, number, saturate(index + 1), replaced, 0,
                                        (index + 1) % HISTORY_SLOTS);
    if (!received[128])
      fail($sformatf("end record of integration %0d arrived without evt_tlast", number));
    if (received[127:124] != 4'd2 || index >= frames_sent) begin
      fail($sformatf("unexpected beat %032h after %0d frames", received[127:0], frames_sent));
      say({"  received: ", describe(received[127:0])});
      return;
    end
    if (received[127:0] != expected) begin
      fail($sformatf("integration %0d: record %032h", index, received[127:0]));
      say({"  received: ", describe(received[127:0])});
      say({"  expected: ", describe(expected)});
    end
    if (index >= NUMBERS && clean_wrap_cycle == 0)
      clean_wrap_cycle = cycle;
    if (index >= COUNT_LIMIT && received[95:80] == 16'(COUNT_LIMIT)
        && clean_ended_stop_cycle == 0)
      clean_ended_stop_cycle = cycle;
    if (last_replaced == COUNT_LIMIT && index > last_index + 1
        && received[63:48] == 16'(COUNT_LIMIT) && replaced_held_cycle == 0)
      replaced_held_cycle = cycle;
    if (received[63:48] == 16'(COUNT_LIMIT) && replaced_stop_cycle == 0)
      replaced_stop_cycle = cycle;
    last_index = index;
    last_replaced = replaced;
    records_sent++;
  endtask

  task automatic drain();
    logic [128:0] received;
    bit found = 1'b1;
    int last = frames_sent - 1;
    logic [31:0] status;

    // Take every waiting record up to that of the last frame
    set_ready(1'b1);
    while (last_index < last && found && !finished) begin
      next_beat(DRAIN_TIMEOUT, received, found);
      if (found)
        check_clean(received);
      else
        fail($sformatf("no end record for integration %0d within %0d cycles of the drain", last,
                       DRAIN_TIMEOUT));
    end
    idle(QUIET_CYCLES);
    while (beats.size() != 0)
      check_clean(beats.pop_front());

    // Read STATUS and the counts at rest
    idle(REST_CYCLES);
    apb_read(ADDR_STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS reads %08h at rest after integration %0d, expected 00000000", status,
                     last));
    else if (last > COUNT_LIMIT && clean_rest_cycle == 0)
      clean_rest_cycle = cycle;
    check_counts(saturate(last + 1), last_replaced, 0,
                 {last >= HISTORY_SLOTS - 1 ? 16'hFFFF : 16'((1 << (last + 1)) - 1), 12'd0,
                  4'((last + 1) % HISTORY_SLOTS)});
    say($sformatf("ifd_wrap_tb: clean integration %0d, number %0d, %0d sent, %0d replaced, %s",
                  last, last % NUMBERS, records_sent, last_replaced,
                  $sformatf("cycle %0d", cycle)));
    set_ready(1'b0);
  endtask

  function automatic bit drain_due(int frames);
    int step = frames > NUMBERS + 1 ? 256 : progress_step;
    return (frames - 1) % step == 0 || frames == clean_frames;
  endfunction

  task automatic clean_phase();
    say($sformatf("ifd_wrap_tb: clean phase, %0d integrations of one frame, cycle %0d",
                  clean_frames, cycle));
    set_ready(1'b0);
    while (frames_sent < clean_frames && !finished) begin
      send_frame();
      if (drain_due(frames_sent))
        drain();
    end
  endtask

  // Behaviours reached
  task automatic report(string name, longint unsigned reached);
    if (reached == 0)
      fail($sformatf("not reached: %s", name));
    else
      say($sformatf("ifd_wrap_tb: reached at cycle %0d: %s", reached, name));
  endtask

  // Test sequence
  initial begin : stimulus
    void'($value$plusargs("abandon_runs=%d", abandon_runs));
    void'($value$plusargs("clean_frames=%d", clean_frames));
    void'($value$plusargs("progress=%d", progress_step));
    cycle_limit = 64'(abandon_runs) * 400 + 64'(clean_frames) * 560 + 64'd1_000_000;
    say($sformatf("ifd_wrap_tb: limit %0d cycles", cycle_limit));

    // Release the APB reset, then the core reset
    repeat (6)
      @(negedge pclk);
    presetn = 1'b1;
    idle(32);
    core_reset();

    abandon_phase();
    if (!finished)
      clean_after_abandoned();
    if (!finished) begin
      say($sformatf("ifd_wrap_tb: core reset, cycle %0d", cycle));
      set_ready(1'b1);
      core_reset();
      clean_phase();
    end

    if (!finished) begin
      report("integration number 65535 to 0, abandoned", wrap_cycle);
      report("integrations ended held at 65535, abandoned", ended_stop_cycle);
      report("framing errors held at 65535", framing_stop_cycle);
      report("STATUS bit 4 low after the record that stops the count", busy_low_cycle);
      report("STATUS zero between abandoned integrations after the count stopped",
             busy_rest_cycle);
      report("STATUS zero at rest after a clean integration behind the abandoned ones",
             mixed_rest_cycle);
      report("integration number past 65535, clean", clean_wrap_cycle);
      report("integrations ended held at 65535, clean", clean_ended_stop_cycle);
      report("records replaced at 65535", replaced_stop_cycle);
      report("records replaced held at 65535 over later replacements", replaced_held_cycle);
      report("STATUS zero at rest after clean integrations past the count", clean_rest_cycle);
    end
    finish_bench();
  end

endmodule
