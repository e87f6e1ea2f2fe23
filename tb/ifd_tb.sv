// Interference detector testbench

// Module under test, ifd unless the build defines IFD_TOP
`ifndef IFD_TOP
`define IFD_TOP ifd
`endif

module ifd_tb;

  import ifd_pkg::*;

  // Limits from the interface
  localparam int APB_WAIT_LIMIT = 40;
  localparam int CLEAR_CYCLES = 256;
  localparam int SYNC_CYCLES = 3;

  // In test mode each reset reaches its flops at the first edge
  localparam int TEST_MODE_CYCLES = 1;

  // The core takes accesses again within 260 cycles of rst_n rising, and the slave
  // serves an access that begins two pclk cycles (11.25 cycles) after that.
  localparam longint unsigned CLEAR_DONE_CYCLES = 64'd272;

  // An end record reaches the port two cycles after it is queued, through its own
  // register and the port register, while evt_tready is high and no beat waits.
  localparam longint END_PORT_CYCLES = 2;

  // Run control
  localparam int MAX_ERRORS = 5;
  localparam longint unsigned SETTLE_CYCLES = 1000;
  localparam longint unsigned FINAL_WAIT_CYCLES = 50000;
  localparam int QUIET_CYCLES = 1000;
  localparam longint unsigned RUN_LIMIT_CYCLES = 64'd20_000_000;

  typedef enum {APB_WRITE, APB_WRITE_ERROR, APB_READ, APB_RESET, APB_HOLD, CORE_RESET} apb_kind_t;

  typedef struct {
    apb_kind_t   kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int          count;
    int          line;
    int          window;
  } apb_item_t;

  typedef struct {
    byte                  op;
    longint unsigned      arg [3];
    logic [95:0]          data;
    int                   line;
    string                text;
    bit                   final_wait;
    int                   expected_end;
  } command_t;

  typedef struct {
    longint unsigned first;
    longint unsigned last;
    int              beats;
  } frame_t;

  typedef struct {
    int              first_frame;
    int              last_frame;
    longint unsigned bin_count;
  } integration_t;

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
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string           test_name = "";
  string           test_names [$];
  string           case_dir = "tests/cases";
  real             period_ns = 0.888889;
  longint unsigned cycle = 0;
  longint unsigned deadline = RUN_LIMIT_CYCLES;
  int              errors = 0;
  longint unsigned first_error_cycle = 0;
  bit              finished = 1'b0;

  // Case files
  command_t        commands [$];
  logic [95:0]     frame_words [$];
  logic [127:0]    expected_data [$];
  logic [127:0]    expected_mask [$];
  bit              expected_last [$];
  int              expected_line [$];
  int              expected_records = 0;

  // Scoreboard
  int              beat_index = 0;
  int              quiet_index = 0;
  int              records_received = 0;
  bit              record_open = 1'b0;
  bit              monitor_enabled = 1'b0;
  int              reset_low_cycles = 0;
  longint unsigned release_cycle = 0;
  int              releases = 0;
  bit              held_valid = 1'b0;
  bit              held_ready = 1'b0;
  logic [127:0]    held_data = '0;
  logic            held_last = 1'b0;

  // Own tallies since the last core reset
  int              ends_received = 0;
  logic [15:0]     previous_counts [5] = '{default: '0};
  int unsigned     events_seen [int];
  bit              have_end = 1'b0;
  logic [15:0]     last_end_integration = '0;
  int              frames_sent = 0;
  int              framing_tally = 0;
  bit              tracker_sync = 1'b0;
  int              tracker_bin = 0;

  // Count checks over the run
  int              ends_checked = 0;
  int              most_replaced = 0;
  int              most_dropped = 0;

  // Throughput
  frame_t          frames [$];
  integration_t    integrations [$];
  int              frame_beats = 0;
  longint unsigned frame_first = 0;

  // APB
  apb_item_t       apb_queue [$];
  bit              apb_busy = 1'b1;
  bit              apb_watching = 1'b0;
  bit              apb_start_done = 1'b0;
  int              apb_accesses = 0;
  int              apb_longest = 0;
  int              preset_low_cycles = 0;
  longint          apb_done_cycle = 0;

  // Windows of the directed phases
  int              window_mark = 0;
  int              windows_checked = 0;
  int              drain_line = 0;
  longint          drain_start = 0;
  longint          drain_pready = 0;
  longint          drain_end = 0;
  logic [15:0]     drain_integration = '0;
  int              copy_line = 0;
  int              copy_phase = 0;
  longint          copy_last_bin = 0;
  longint          copy_open = 0;
  longint          copy_close = 0;
  longint          copy_end = 0;

  // Record stream pattern
  int              ready_mode = 0;
  bit              next_ready = 1'b1;
  logic [31:0]     ready_state = '0;

  // Filler for idle cycles
  logic [31:0]     noise_state = 32'h1fd0_0001;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" ||
                             text[last] == "\n" || text[last] == "\r"))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  // Progress, failures and the end of a run
  task automatic say(string message);
    if (!finished)
      $display("%s", message);
  endtask

  task automatic finish_bench(string reason = "");
    if (finished)
      return;
    finished = 1'b1;
    if (reason != "")
      $display("BENCH FAIL: %s in test %s", reason, test_name);
    else if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish(0);
  endtask

  task automatic fail(string message);
    if (finished)
      return;
    if (errors == 0)
      first_error_cycle = cycle;
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      say($sformatf("stopping after %0d errors", errors));
      finish_bench();
    end
  endtask

  // Clocks
  // Keep every delay constant, because one computed at run time has the whole model
  // scheduled for zero delays, which costs a third of the run time. The specified period
  // alternates 444 ps and 445 ps halves, and any other is built from binary steps.
  task automatic wait_ps(int ps);
    if (ps[0]) #1ps;
    if (ps[1]) #2ps;
    if (ps[2]) #4ps;
    if (ps[3]) #8ps;
    if (ps[4]) #16ps;
    if (ps[5]) #32ps;
    if (ps[6]) #64ps;
    if (ps[7]) #128ps;
    if (ps[8]) #256ps;
    if (ps[9]) #512ps;
    if (ps[10]) #1024ps;
    if (ps[11]) #2048ps;
    if (ps[12]) #4096ps;
    if (ps[13]) #8192ps;
    if (ps[14]) #16384ps;
  endtask

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    #0.313ns;
    if (period_ps == 889) begin
      forever begin
        cycle++;
        clk = 1'b1;
        #444ps;
        clk = 1'b0;
        #445ps;
      end
    end else begin
      forever begin
        cycle++;
        clk = 1'b1;
        wait_ps(high_ps);
        clk = 1'b0;
        wait_ps(period_ps - high_ps);
      end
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
  always @(posedge clk) begin
    if (errors > 0 && cycle > first_error_cycle + 2000) begin
      say("stopping 2000 cycles after the first error");
      finish_bench();
    end
    if (cycle > deadline || cycle > RUN_LIMIT_CYCLES) begin
      errors++;
      finish_bench($sformatf("watchdog expired at cycle %0d", cycle));
    end
  end

  task automatic allow(longint unsigned cycles);
    deadline = cycle + cycles + 2000;
  endtask

  // Case file reading
  task automatic read_stimulus(string path, int frame_base);
    int file;
    int line_number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      command_t command;
      string rest;
      int count;
      int needed;
      line_number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      command.op = line[0];
      command.line = line_number;
      command.text = line;
      command.final_wait = 1'b0;
      command.arg = '{0, 0, 0};
      command.data = '0;
      rest = (line.len() > 1) ? line.substr(1, line.len() - 1) : "";
      if (line.len() > 1 && line[1] != " " && line[1] != "\t") begin
        fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, line));
        continue;
      end
      case (command.op)
        "R", "I", "D", "A", "H", "M", "G": begin
          needed = 1;
          count = $sscanf(rest, "%h", command.arg[0]);
        end
        "F", "T": begin
          needed = 2;
          count = $sscanf(rest, "%h %h", command.arg[0], command.arg[1]);
        end
        "P", "Q": begin
          needed = 3;
          count = $sscanf(rest, "%h %h %h", command.arg[0], command.arg[1], command.arg[2]);
        end
        "W", "X": begin
          needed = 2;
          count = $sscanf(rest, "%h %h", command.arg[0], command.arg[1]);
        end
        "B": begin
          needed = 2;
          count = $sscanf(rest, "%h %h", command.arg[0], command.data);
        end
        "S": begin
          needed = 0;
          count = 0;
        end
        default: begin
          fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, line));
          continue;
        end
      endcase
      if (count != needed) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      if (command.op inside {"F", "P"})
        command.arg[0] += frame_base;
      commands.push_back(command);
    end
    $fclose(file);

    // A wait with no beat after it expects the whole list, an earlier one a quiet stream
    for (int i = commands.size() - 1; i >= 0; i--) begin
      if (commands[i].op inside {"F", "P", "B"})
        break;
      if (commands[i].op == "D")
        commands[i].final_wait = 1'b1;
    end
  endtask

  task automatic read_frames(string path);
    int file;
    int line_number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      logic [95:0] word;
      line_number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%h", word) != 1) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      frame_words.push_back(word);
    end
    $fclose(file);
    if (frame_words.size() % BINS != 0)
      fail($sformatf("%s holds %0d lines, not a whole number of frames", path, frame_words.size()));
  endtask

  task automatic read_expected(string path);
    int file;
    int line_number = 0;
    int index = expected_data.size();
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      logic [127:0] data;
      logic [127:0] mask;
      line_number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line.len() < 3 || line[0] != "E" ||
          $sscanf(line.substr(1, line.len() - 1), "%h %h", data, mask) != 2) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, line));
        continue;
      end
      expected_data.push_back(data);
      expected_mask.push_back(mask);
      expected_line.push_back(line_number);
      expected_last.push_back(1'b1);
    end
    $fclose(file);

    // Mark the record ends, a dump being the header and the beats it announces
    while (index < expected_data.size()) begin
      int length = 1;
      if (expected_data[index][127:124] == RECORD_DUMP) begin
        length = DUMP_BEATS;
        if (expected_mask[index][75:64] == 12'hfff)
          length = 1 + int'(expected_data[index][75:64]);
      end
      if (index + length > expected_data.size()) begin
        fail($sformatf("%s line %0d: dump of %0d beats runs past the end of the file",
                       path, expected_line[index], length));
        length = expected_data.size() - index;
      end
      for (int beat = index; beat < index + length; beat++)
        expected_last[beat] = (beat == index + length - 1);
      index += length;
      expected_records++;
    end
  endtask

  // Bin stream beats
  task automatic note_beat(logic last);
    if (frame_beats == 0)
      frame_first = cycle;
    frame_beats++;
    if (last) begin
      frame_t frame;
      frame.first = frame_first;
      frame.last = cycle;
      frame.beats = frame_beats;
      frames.push_back(frame);
      frame_beats = 0;
      frames_sent++;
      if (copy_line != 0 && copy_last_bin == 0)
        copy_last_bin = longint'(cycle) + 1;
    end

    // Count framing errors the way the input's frame sync would
    if (!tracker_sync) begin
      if (last) begin
        tracker_sync = 1'b1;
        tracker_bin = 0;
      end
    end else if (last && tracker_bin != BINS - 1) begin
      framing_tally++;
      tracker_bin = 0;
    end else if (!last && tracker_bin == BINS - 1) begin
      framing_tally++;
      tracker_sync = 1'b0;
    end else begin
      tracker_bin = last ? 0 : tracker_bin + 1;
    end
  endtask

  // Drive inputs on the falling edge, so that flops behind the block's clock gates never
  // see an input change at the edge they sample.
  task automatic idle_cycle();
    @(negedge clk);
    noise_state = xorshift(noise_state);
    bin_tvalid = 1'b0;
    bin_tlast = noise_state[7];
    bin_tdata = {3{noise_state}};
  endtask

  task automatic beat_cycle(logic last, logic [95:0] data);
    @(negedge clk);
    bin_tvalid = 1'b1;
    bin_tlast = last;
    bin_tdata = data;
    note_beat(last);
  endtask

  task automatic send_frame(int frame, int count, logic [31:0] seed);
    logic [31:0] state = seed;
    if ((frame + 1) * BINS > frame_words.size()) begin
      fail($sformatf("frame %0d is not in the frame file", frame));
      return;
    end
    for (int bin = 0; bin < count; bin++) begin
      if (seed != 0) begin
        state = xorshift(state);
        while (state[2:0] == 3'd0) begin
          idle_cycle();
          state = xorshift(state);
        end
      end
      beat_cycle(bin == BINS - 1, frame_words[frame * BINS + bin]);
    end
  endtask

  // Core reset
  task automatic start_epoch();
    ends_received = 0;
    have_end = 1'b0;
    foreach (previous_counts[i])
      previous_counts[i] = '0;
    events_seen.delete();
    frames_sent = 0;
    framing_tally = 0;
    tracker_sync = 1'b0;
    tracker_bin = 0;
    frame_beats = 0;
  endtask

  task automatic release_core_reset();
    while (!apb_watching)
      idle_cycle();
    idle_cycle();
    rst_n = 1'b1;
    release_cycle = cycle;
    releases++;
    start_epoch();
  endtask

  task automatic wait_apb_empty();
    while (apb_queue.size() != 0 || apb_busy)
      idle_cycle();
  endtask

  task automatic core_reset(int cycles);
    apb_item_t item;
    wait_apb_empty();
    item.kind = CORE_RESET;
    item.count = releases + 1;
    apb_queue.push_back(item);
    idle_cycle();
    rst_n = 1'b0;
    repeat (cycles)
      idle_cycle();
    release_core_reset();
  endtask

  // Stimulus commands
  task automatic queue_apb(command_t command, apb_kind_t kind);
    apb_item_t item;
    item.kind = kind;
    item.addr = command.arg[0][11:0];
    item.data = command.arg[1][31:0];
    item.mask = 32'hffff_ffff;
    item.count = int'(command.arg[0]);
    item.line = command.line;
    if (kind == APB_READ)
      item.mask = command.arg[2][31:0];
    item.window = 0;
    if ((window_mark == 1 && kind == APB_WRITE) || (window_mark == 2 && kind == APB_RESET)) begin
      item.window = window_mark;
      window_mark = 0;
    end
    apb_queue.push_back(item);
  endtask

  task automatic run_command(command_t command);
    case (command.op)
      "R": begin
        say($sformatf("cycle %0d: line %0d: core reset for %0d cycles", cycle, command.line,
                      command.arg[0]));
        allow(command.arg[0] + 50000);
        core_reset(int'(command.arg[0]));
      end
      "I": begin
        allow(command.arg[0]);
        for (longint unsigned i = 0; i < command.arg[0]; i++)
          idle_cycle();
      end
      "F": begin
        say($sformatf("cycle %0d: line %0d: %s", cycle, command.line, command.text));
        allow(8 * BINS);
        send_frame(int'(command.arg[0]), BINS, command.arg[1][31:0]);
      end
      "P": begin
        say($sformatf("cycle %0d: line %0d: %s", cycle, command.line, command.text));
        allow(8 * BINS);
        send_frame(int'(command.arg[0]), int'(command.arg[1]), command.arg[2][31:0]);
      end
      "B": begin
        allow(1);
        beat_cycle(command.arg[0][0], command.data);
      end
      "W": queue_apb(command, APB_WRITE);
      "X": queue_apb(command, APB_WRITE_ERROR);
      "Q": queue_apb(command, APB_READ);
      "A": queue_apb(command, APB_RESET);
      "H": queue_apb(command, APB_HOLD);
      "G": open_window(command);
      "M": begin
        say($sformatf("cycle %0d: line %0d: scan_mode %0d", cycle, command.line, command.arg[0][0]));
        scan_mode = command.arg[0][0];
      end
      "S": begin
        allow(20000 + 300 * apb_queue.size());
        wait_apb_empty();
        say($sformatf("cycle %0d: line %0d: APB queue empty, %0d accesses and %0d records so far",
                      cycle, command.line, apb_accesses, records_received));
      end
      "T": begin
        say($sformatf("cycle %0d: line %0d: %s", cycle, command.line, command.text));
        ready_mode = int'(command.arg[0]);
        ready_state = command.arg[1][31:0];
        if (ready_mode > 3)
          fail($sformatf("line %0d: unknown evt_tready pattern %0d", command.line, ready_mode));
      end
      "D": begin
        longint unsigned waited = 0;
        int quiet = 0;
        allow(command.arg[0]);
        while (beat_index < command.expected_end && waited < command.arg[0] &&
               (command.final_wait || quiet < QUIET_CYCLES)) begin
          idle_cycle();
          waited++;
          quiet = (evt_tvalid || beat_index != quiet_index) ? 0 : quiet + 1;
          quiet_index = beat_index;
        end
        if (beat_index == command.expected_end)
          say($sformatf("cycle %0d: line %0d: all %0d records matched", cycle, command.line,
                        records_received));
        else if (waited >= command.arg[0])
          fail($sformatf("line %0d: %0d of %0d beats arrived within %0d cycles",
                         command.line, beat_index, command.expected_end, command.arg[0]));
        else
          say($sformatf("cycle %0d: line %0d: stream quiet, %0d records matched", cycle,
                        command.line, records_received));
      end
      default: ;
    endcase
  endtask

  // Record stream pattern
  always @(posedge clk) begin
    case (ready_mode)
      0: next_ready = 1'b1;
      1: next_ready = ~next_ready;
      2: begin
        ready_state = xorshift(ready_state);
        next_ready = ready_state[0];
      end
      default: next_ready = 1'b0;
    endcase
  end

  always @(negedge clk)
    evt_tready = next_ready;

  // End record counts
  task automatic check_end_record(logic [127:0] data);
    logic [15:0] counts [5];
    logic [15:0] integration = data[119:104];
    int unsigned generated = {24'd0, data[7:0]};
    int unsigned seen = events_seen.exists(int'(integration)) ? events_seen[int'(integration)] : 0;
    string names [5] = '{"integrations ended", "events dropped", "records replaced",
                         "frames skipped", "framing errors"};
    counts[0] = data[95:80];
    counts[1] = data[79:64];
    counts[2] = data[63:48];
    counts[3] = data[47:32];
    counts[4] = data[31:16];
    ends_received++;

    // Check that every count only grows
    for (int i = 0; i < 5; i++)
      if (counts[i] < previous_counts[i])
        fail($sformatf("end record %0d: %s fell from %0d to %0d", integration, names[i],
                       previous_counts[i], counts[i]));

    // Account for every ended integration as sent or replaced
    if (counts[0] != 16'hffff && counts[2] != 16'hffff &&
        int'(counts[0]) != ends_received + int'(counts[2]))
      fail({$sformatf("end record %0d: %0d integrations ended, ", integration, counts[0]),
            $sformatf("but %0d end records arrived and %0d were replaced", ends_received,
                      counts[2])});

    // Match dropped events with those generated and those received
    if (seen > generated)
      fail($sformatf("end record %0d: %0d events arrived, %0d generated", integration, seen,
                     generated));
    else if (counts[1] != 16'hffff && counts[2] != 16'hffff) begin
      int unsigned dropped = {16'd0, counts[1] - previous_counts[1]};
      bit replaced = counts[2] != previous_counts[2];
      if ((!replaced && dropped != generated - seen) || (replaced && dropped < generated - seen))
        fail($sformatf("end record %0d: events dropped rose by %0d, %0d of %0d generated arrived",
                       integration, dropped, seen, generated));
    end

    // Bound the counts by what was sent
    if (int'(counts[3]) > frames_sent + 1)
      fail($sformatf("end record %0d: %0d frames skipped of %0d sent", integration, counts[3],
                     frames_sent + 1));
    if (int'(counts[4]) > framing_tally)
      fail($sformatf("end record %0d: %0d framing errors, but the stream had at most %0d",
                     integration, counts[4], framing_tally));

    foreach (counts[i])
      previous_counts[i] = counts[i];
    have_end = 1'b1;
    ends_checked++;
    if (int'(counts[1]) > most_dropped)
      most_dropped = int'(counts[1]);
    if (int'(counts[2]) > most_replaced)
      most_replaced = int'(counts[2]);
    last_end_integration = integration;

    if (!data[123])
      note_integration(int'(data[11:8]));
  endtask

  // Find the frames of a clean integration, which ended at the latest TLAST before its record
  task automatic note_integration(int k);
    integration_t integration;
    int last = frames.size() - 1;
    while (last >= 0 && frames[last].last >= cycle)
      last--;
    integration.last_frame = last;
    integration.first_frame = last - (1 << k) + 1;
    integration.bin_count = longint'(BINS) << k;
    if (integration.first_frame >= 0)
      integrations.push_back(integration);
  endtask

  task automatic check_record_start(logic [127:0] data);
    logic [15:0] integration = data[119:104];
    case (data[127:124])
      RECORD_EVENT: begin
        if (have_end && $signed(integration - last_end_integration) <= 0)
          fail($sformatf("event of integration %0d after the end record of integration %0d",
                         integration, last_end_integration));
        if (events_seen.exists(int'(integration)))
          events_seen[int'(integration)]++;
        else
          events_seen[int'(integration)] = 1;
      end
      RECORD_END: begin
        check_end_record(data);
        note_window_end(integration);
      end
      RECORD_DUMP: begin
        if (drain_line != 0 && drain_end != 0)
          check_drain_window(integration);
        if (int'(data[75:64]) != DUMP_BEATS - 1)
          fail($sformatf("dump header announces %0d beats", data[75:64]));
      end
      default: fail($sformatf("record of unknown type %0d: %032h", data[127:124], data));
    endcase
  endtask

  // Directed phase windows
  // A G command marks the next APB write as a dump request that must reach the core in the
  // classifier drain (1), or a pending table copy that must be made while the accesses after the
  // next APB reset run (2). The bench places each from the ports alone.
  task automatic open_window(command_t command);
    if (ready_mode != 0)
      fail($sformatf("line %0d: a window check needs evt_tready high", command.line));
    if (window_mark != 0)
      fail($sformatf("line %0d: window check %0d has no access yet", command.line, window_mark));
    case (command.arg[0])
      1: begin
        if (drain_line != 0)
          fail($sformatf("line %0d: the drain window of line %0d is still open", command.line,
                         drain_line));
        drain_line = command.line;
        drain_start = 0;
        drain_pready = 0;
        drain_end = 0;
      end
      2: begin
        if (copy_line != 0)
          fail($sformatf("line %0d: the table copy window of line %0d is still open",
                         command.line, copy_line));
        copy_line = command.line;
        copy_phase = 0;
        copy_last_bin = 0;
        copy_open = 0;
        copy_close = 0;
        copy_end = 0;
      end
      default: fail($sformatf("line %0d: unknown window check %0d", command.line, command.arg[0]));
    endcase
    window_mark = int'(command.arg[0]);
  endtask

  task automatic note_window_end(logic [15:0] integration);
    if (drain_line != 0 && drain_start != 0 && drain_end == 0) begin
      drain_end = longint'(cycle);
      drain_integration = integration;
    end
    if (copy_line != 0 && copy_last_bin != 0 && copy_end == 0) begin
      copy_end = longint'(cycle);
      check_copy_window();
    end
  endtask

  // A request made after the last bin's sample waits for the next integration, which gives the
  // lower edge. The core takes a write at least two pclk periods before pready is seen, because
  // the acknowledge returns through a two-flop synchronizer, which gives the upper edge.
  task automatic check_drain_window(logic [15:0] integration);
    longint ack_cycles = longint'($floor(10.0 / period_ns));
    longint latest_take = drain_pready - ack_cycles;
    longint queued = drain_end - END_PORT_CYCLES;
    if (integration == drain_integration)
      fail($sformatf("line %0d: the dump request was taken at the end of integration %0d, %s",
                     drain_line, integration, "so it reached the core before the drain"));
    else if (drain_pready == 0)
      fail($sformatf("line %0d: the dump after integration %0d came before the request completed",
                     drain_line, integration));
    else if (latest_take >= queued)
      fail({$sformatf("line %0d: the dump request may have reached the core after the end ",
                      drain_line),
            $sformatf("record of integration %0d was queued (pready at cycle %0d, ",
                      drain_integration, drain_pready),
            $sformatf("end record at the port at cycle %0d)", drain_end)});
    else
      say({$sformatf("cycle %0d: line %0d: dump request in the drain of integration %0d, ",
                     cycle, drain_line, drain_integration),
           $sformatf("taken by cycle %0d, end record queued at cycle %0d, dump after integration %0d",
                     latest_take, queued, integration)});
    windows_checked++;
    drain_line = 0;
  endtask

  // The copy is made once the stopped integration has ended and before its end record reaches
  // the port, and that span must lie inside the accesses after presetn.
  task automatic check_copy_window();
    if (copy_phase != 2 || copy_end == 0)
      return;
    if (copy_last_bin < copy_open)
      fail($sformatf("line %0d: the table copy may come before the accesses after presetn %s",
                     copy_line, $sformatf("(bin 511 at cycle %0d, presetn rose at cycle %0d)",
                                          copy_last_bin, copy_open)));
    else if (copy_end > copy_close)
      fail($sformatf("line %0d: the table copy may come after the accesses after presetn %s",
                     copy_line, $sformatf("(end record at the port at cycle %0d, %s %0d)", copy_end,
                                          "last access done at cycle", copy_close)));
    else
      say($sformatf("cycle %0d: line %0d: table copy in cycles %0d to %0d, accesses in %0d to %0d",
                    cycle, copy_line, copy_last_bin, copy_end, copy_open, copy_close));
    windows_checked++;
    copy_line = 0;
    copy_phase = 0;
  endtask

  // Record stream scoreboard
  task automatic take_beat(logic [127:0] data, logic last);
    if (beat_index >= expected_data.size()) begin
      fail($sformatf("unexpected beat %0d after the %0d expected: %032h last %0d", beat_index,
                     expected_data.size(), data, last));
    end else if (((data ^ expected_data[beat_index]) & expected_mask[beat_index]) != '0 ||
                 last != expected_last[beat_index]) begin
      // Build the report from separate pieces, because Verilator reads a
      // concatenated format string as a number.
      fail({$sformatf("beat %0d (record %0d, exp line %0d) differs\n", beat_index,
                      records_received, expected_line[beat_index]),
            $sformatf("  got      %032h last %0d\n", data, last),
            $sformatf("  expected %032h last %0d\n", expected_data[beat_index],
                      expected_last[beat_index]),
            $sformatf("  mask     %032h\n", expected_mask[beat_index]),
            $sformatf("  diff     %032h", (data ^ expected_data[beat_index]) &
                                          expected_mask[beat_index])});
    end
    if (!record_open)
      check_record_start(data);
    record_open = !last;
    beat_index++;
    if (last) begin
      records_received++;
      if (records_received % 64 == 0)
        say($sformatf("cycle %0d: %0d of %0d records matched", cycle, records_received,
                      expected_records));
    end
  endtask

  always @(posedge clk) begin
    reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;
    if (reset_low_cycles > SYNC_CYCLES)
      monitor_enabled = 1'b1;

    if (monitor_enabled) begin
      // Check the core's reset and clear
      if (!rst_n && reset_low_cycles > (scan_mode ? TEST_MODE_CYCLES : SYNC_CYCLES) && evt_tvalid)
        fail($sformatf("evt_tvalid high with the core in reset, %0d cycles after rst_n fell",
                       reset_low_cycles));
      if (rst_n && releases > 0 && cycle - release_cycle <= longint'(CLEAR_CYCLES) && evt_tvalid)
        fail("evt_tvalid high during the memory clear");

      // Check that a waiting beat holds
      if (rst_n && held_valid && !held_ready) begin
        if (!evt_tvalid)
          fail("evt_tvalid fell while a beat waited for evt_tready");
        else if (evt_tdata != held_data || evt_tlast != held_last)
          fail($sformatf("beat changed while waiting for evt_tready: %032h to %032h",
                         held_data, evt_tdata));
      end

      if (evt_tvalid && evt_tready)
        take_beat(evt_tdata, evt_tlast);
    end

    held_valid = evt_tvalid;
    held_ready = evt_tready;
    held_data = evt_tdata;
    held_last = evt_tlast;
  end

  // APB interface reset
  always @(posedge pclk) begin
    preset_low_cycles = presetn ? 0 : preset_low_cycles + 1;
    if (preset_low_cycles > (scan_mode ? TEST_MODE_CYCLES : SYNC_CYCLES) && pready)
      fail($sformatf("pready high with the APB interface in reset, %0d cycles after presetn fell",
                     preset_low_cycles));
  end

  // APB master
  task automatic apb_setup(logic [11:0] addr, logic write, logic [31:0] data);
    psel = 1'b1;
    penable = 1'b0;
    paddr = addr;
    pwrite = write;
    pwdata = data;
  endtask

  task automatic apb_complete(output logic [31:0] rdata, output logic error);
    int waited;
    bit answered;
    @(negedge pclk);
    penable = 1'b1;
    apb_wait(1, rdata, error, waited, answered);
  endtask

  // Wait for pready, counting pclk cycles from the given start
  task automatic apb_wait(int start, output logic [31:0] rdata, output logic error,
                          output int waited, output bit answered);
    waited = start;
    answered = 1'b0;
    forever begin
      @(posedge pclk);
      waited++;
      answered = pready;
      if (pready)
        break;
      if (waited >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h has waited %0d pclk cycles for pready", paddr,
                       waited));
        break;
      end
    end
    apb_done_cycle = longint'(cycle);
    if (copy_phase == 1)
      copy_close = apb_done_cycle;
    rdata = prdata;
    error = pslverr;

    // Check prdata on a write and on an error
    if (pwrite && prdata != '0)
      fail($sformatf("write of %03h ended with prdata %08h", paddr, prdata));
    else if (error && prdata != '0)
      fail($sformatf("read of %03h ended with pslverr and prdata %08h", paddr, prdata));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_accesses++;
    if (waited > apb_longest)
      apb_longest = waited;
  endtask

  task automatic read_id(bit expect_error, string when);
    logic [31:0] rdata;
    logic error;
    apb_setup(ADDR_ID, 1'b0, '0);
    apb_complete(rdata, error);
    if (expect_error && !error)
      fail($sformatf("read of ID %s ended without pslverr", when));
    if (!expect_error && error)
      fail($sformatf("read of ID %s ended with pslverr", when));
    if (!expect_error && !error &&
        (rdata[31:8] != {ID_CODE, ID_VERSION} || rdata[7:0] < 1 || rdata[7:0] > 3))
      fail($sformatf("read of ID %s gave %08h", when, rdata));
  endtask

  // Access the block while rst_n is low, as soon as the core leaves reset, then once the
  // clear is over
  task automatic check_core_release(int release_count);
    apb_watching = 1'b1;
    wait (!rst_n);
    @(negedge pclk);
    if (!rst_n)
      read_id(1'b1, "begun while rst_n was low");
    wait (releases >= release_count);
    apb_watching = 1'b0;
    @(negedge pclk);
    read_id(1'b1, "in the memory clear after rst_n rose");
    while (cycle < release_cycle + CLEAR_DONE_CYCLES)
      @(negedge pclk);
    read_id(1'b0, "after the memory clear");
  endtask

  // Start the next queued access and assert presetn after its second pclk edge, when the
  // slave has passed the access on
  task automatic start_reset_access(apb_item_t reset_item, string role, output apb_item_t item,
                                    output bit found);
    while (apb_queue.size() == 0)
      @(negedge pclk);
    item = apb_queue.pop_front();
    found = !(item.kind inside {APB_RESET, APB_HOLD, CORE_RESET});
    if (!found) begin
      fail($sformatf("line %0d: APB reset without an access to %s", reset_item.line, role));
      return;
    end
    say($sformatf("cycle %0d: line %0d: APB reset for %0d pclk cycles, access to %03h %s",
                  cycle, reset_item.line, reset_item.count, item.addr,
                  role == "hold" ? "held" : "abandoned"));
    apb_setup(item.addr, item.kind != APB_READ, item.data);
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
  endtask

  // Abandon an access with an APB reset, then access in the first cycle after it
  task automatic reset_during_access(apb_item_t reset_item);
    apb_item_t item;
    bit found;
    start_reset_access(reset_item, "abandon", item, found);
    if (!found)
      return;
    psel = 1'b0;
    penable = 1'b0;
    repeat (reset_item.count)
      @(negedge pclk);
    presetn = 1'b1;
    if (reset_item.window == 2) begin
      copy_open = longint'(cycle);
      copy_phase = 1;
    end
    read_id(1'b0, "in the first pclk cycle after presetn rose");
  endtask

  // Hold an access through an APB reset. The slave must not answer it while presetn is low,
  // and answers it with its own result once the interface has resynchronized.
  task automatic reset_held_access(apb_item_t reset_item);
    apb_item_t item;
    logic [31:0] rdata;
    logic error;
    int waited;
    bit answered;
    bit early = 1'b0;
    bit found;
    start_reset_access(reset_item, "hold", item, found);
    if (!found)
      return;
    repeat (reset_item.count) begin
      @(posedge pclk);
      early |= pready;
      @(negedge pclk);
    end
    presetn = 1'b1;
    if (early)
      fail($sformatf("line %0d: the held access to %03h was answered while presetn was low",
                     reset_item.line, item.addr));

    // Wait for the answer with the APB limit counted from the rise of presetn
    apb_wait(0, rdata, error, waited, answered);
    if (answered)
      say($sformatf("cycle %0d: line %0d: held access to %03h answered %0d pclk cycles after %s",
                    cycle, reset_item.line, item.addr, waited, "presetn rose"));
    check_response(item, rdata, error);
  endtask

  task automatic check_response(apb_item_t item, logic [31:0] rdata, logic error);
    if (item.kind == APB_WRITE_ERROR && !error)
      fail($sformatf("line %0d: write of %08h to %03h ended without pslverr", item.line,
                     item.data, item.addr));
    if (item.kind != APB_WRITE_ERROR && error)
      fail($sformatf("line %0d: %s %03h ended with pslverr", item.line,
                     item.kind == APB_READ ? "read of" : "write to", item.addr));
    if (item.kind == APB_READ && !error && ((rdata ^ item.data) & item.mask) != '0)
      fail($sformatf("line %0d: read of %03h gave %08h, expected %08h under mask %08h",
                     item.line, item.addr, rdata, item.data, item.mask));
  endtask

  task automatic run_apb(apb_item_t item);
    logic [31:0] rdata;
    logic error;
    case (item.kind)
      CORE_RESET: check_core_release(item.count);
      APB_RESET: reset_during_access(item);
      APB_HOLD: reset_held_access(item);
      default: begin
        if (item.window == 1)
          drain_start = longint'(cycle);
        apb_setup(item.addr, item.kind != APB_READ, item.data);
        apb_complete(rdata, error);
        if (item.window == 1)
          drain_pready = apb_done_cycle;
        check_response(item, rdata, error);
      end
    endcase
  endtask

  initial begin : apb_master
    // Access while the core is still in reset
    repeat (6)
      @(negedge pclk);
    presetn = 1'b1;
    read_id(1'b1, "in the first pclk cycle after presetn rose, core in reset");
    apb_start_done = 1'b1;
    check_core_release(1);

    forever begin
      if (apb_queue.size() == 0) begin
        if (copy_phase == 1) begin
          copy_phase = 2;
          check_copy_window();
        end
        apb_busy = 1'b0;
        @(negedge pclk);
      end else begin
        apb_busy = 1'b1;
        run_apb(apb_queue.pop_front());
      end
    end
  end

  // Throughput over the longest stretch of back-to-back frames
  task automatic report_throughput();
    int best_first = 0;
    int best_last = -1;
    int first = 0;
    longint unsigned bin_count = 0;
    longint unsigned start = 0;
    longint unsigned stop = 0;
    int counted = 0;
    real ratio;

    for (int i = 0; i < frames.size(); i++) begin
      bit whole = frames[i].beats == BINS && frames[i].last - frames[i].first == 64'(BINS - 1);
      if (!whole) begin
        first = i + 1;
        continue;
      end
      if (i > first && frames[i].first != frames[i - 1].last + 1)
        first = i;
      if (i - first > best_last - best_first) begin
        best_first = first;
        best_last = i;
      end
    end

    foreach (integrations[i]) begin
      if (integrations[i].first_frame < best_first || integrations[i].last_frame > best_last)
        continue;
      if (counted > 0 && frames[integrations[i].first_frame].first <= stop)
        fail($sformatf("integrations overlap at frame %0d, so their frames are unknown",
                       integrations[i].first_frame));
      if (counted == 0)
        start = frames[integrations[i].first_frame].first;
      stop = frames[integrations[i].last_frame].last;
      bin_count += integrations[i].bin_count;
      counted++;
    end

    if (counted == 0) begin
      fail("no clean integration fell inside a back-to-back stretch");
      return;
    end
    ratio = real'(bin_count) / real'(stop - start + 1);
    say($sformatf("%0d integrations over frames %0d to %0d: %0d bins in %0d cycles", counted,
                  best_first, best_last, bin_count, stop - start + 1));
    say($sformatf("FIGURE bins_per_cycle %.4f", ratio));
    if (ratio < 1.0)
      fail($sformatf("throughput %.4f bins per cycle is below 1", ratio));
  endtask

  task automatic finish_run();
    longint unsigned waited = 0;
    allow(FINAL_WAIT_CYCLES + SETTLE_CYCLES + 20000);
    wait_apb_empty();
    while (beat_index < expected_data.size() && waited < FINAL_WAIT_CYCLES) begin
      idle_cycle();
      waited++;
    end
    for (longint unsigned i = 0; i < SETTLE_CYCLES; i++)
      idle_cycle();
    if (beat_index < expected_data.size())
      fail($sformatf("only %0d of %0d beats arrived, next expected at exp line %0d",
                     beat_index, expected_data.size(), expected_line[beat_index]));
    else if (evt_tvalid)
      fail($sformatf("unexpected beat waiting at the end: %032h", evt_tdata));
    say($sformatf("test %s: %0d of %0d records and %0d beats matched", test_name,
                  records_received, expected_records, beat_index));
    say($sformatf("%0d APB accesses, longest %0d pclk cycles", apb_accesses, apb_longest));
    say($sformatf("counts checked in %0d end records, up to %0d replaced and %0d events dropped",
                  ends_checked, most_replaced, most_dropped));
    if (window_mark != 0)
      fail($sformatf("window check %0d found no access to follow", window_mark));
    if (drain_line != 0)
      fail($sformatf("line %0d: the drain window was never checked", drain_line));
    if (copy_line != 0)
      fail($sformatf("line %0d: the table copy window was never checked", copy_line));
    if (windows_checked > 0)
      say($sformatf("%0d phase windows checked", windows_checked));
    if (test_name == "workload")
      report_throughput();
    finish_bench();
  endtask

  // Read the cases of a run, one after the other
  // The frame numbers of each case are moved past those of the cases before it, and its
  // waits look only at its own records.
  task automatic read_cases();
    foreach (test_names[i]) begin
      int first_command = commands.size();
      string stem = {case_dir, "/", test_names[i]};
      read_stimulus({stem, ".stim"}, frame_words.size() / BINS);
      read_frames({stem, ".frames"});
      read_expected({stem, ".exp"});
      for (int c = first_command; c < commands.size(); c++)
        commands[c].expected_end = expected_data.size();
    end
  endtask

  // Test sequence
  initial begin : stimulus
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));

    // Split a list such as framing,framing_gap into its cases
    begin
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          if (i > start)
            test_names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
    end
    if (errors == 0)
      read_cases();

    if (errors != 0) begin
      finish_bench();
    end else begin
      say($sformatf("test %s: %0d commands, %0d frames, %0d records in %0d beats", test_name,
                    commands.size(), frame_words.size() / BINS, expected_records,
                    expected_data.size()));
      say($sformatf("clk period %.6f ns, pclk period 5 ns", period_ns));

      // Reset both domains
      allow(20000);
      repeat (16)
        idle_cycle();
      while (!apb_start_done)
        idle_cycle();
      release_core_reset();

      foreach (commands[i])
        run_command(commands[i]);
      finish_run();
    end
  end

endmodule
