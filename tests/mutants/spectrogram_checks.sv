// Spectrogram and history proofs

`ifdef CODES_ASSUMED
`define CODE_RULE(rule) assume (rule)
`else
`define CODE_RULE(rule) assert (rule)
`endif

// Whether each register behind the SPG read port could hold another value if the macro
// were enabled in every cycle (ifd2 mutant 4). Such a macro reads in the idle cycles too,
// so its output differs after an idle cycle and agrees again after any access.
module read_data_check (
  input logic        clk,
  input logic        rst,
  input logic        sram_enable,
  input logic [10:0] gate_enable,
  input logic        old_even_select,
  input logic        old_odd_select,
  input logic        queue_tail,
  input logic        queue_head,
  input logic        write_request,
  input logic        spg_valid
);

  localparam int READ_GATE = 3;
  localparam int QUEUE_GATE = 4;
  localparam int RESULT_GATE = 8;
  localparam int MEAN_GATE = 9;
  localparam int OUTPUT_GATE = 10;

  logic       output_differs = 1'b0;
  logic       read_differs = 1'b0;
  logic       entry_differs;
  logic [1:0] even_differs = 2'b00;
  logic [1:0] odd_differs = 2'b00;
  logic       result_differs = 1'b0;
  logic       mean_differs = 1'b0;
  logic       spg_differs = 1'b0;

  assign entry_differs = read_differs && (old_even_select || old_odd_select);

  // Follow the gated loads, which also happen in reset
  always_ff @(posedge clk) begin
    output_differs <= !sram_enable;
    if (gate_enable[READ_GATE] || rst)
      read_differs <= output_differs;
    for (int e = 0; e < 2; e++) begin
      if (gate_enable[QUEUE_GATE + 2*e] || rst)
        even_differs[e] <= entry_differs;
      if (gate_enable[QUEUE_GATE + 2*e + 1] || rst)
        odd_differs[e] <= entry_differs;
    end
    if (gate_enable[RESULT_GATE] || rst)
      result_differs <= entry_differs;
    if (gate_enable[MEAN_GATE] || rst)
      mean_differs <= result_differs;
    if (gate_enable[OUTPUT_GATE] || rst)
      spg_differs <= mean_differs;
  end

  // The codes of a valid bin and every word written back agree
  always @(posedge clk) begin
    if (spg_valid)
      assert (!spg_differs);
    if (write_request)
      assert (!even_differs[queue_head] && !odd_differs[queue_head]);
  end

endmodule

// Every code lane up to a valid bin's own has been filled since reset, as the spectrogram
// sends a last frame's codes from bin 0 in order. The spectrogram proof asserts this, and the
// history proof assumes it (CODES_ASSUMED), each for any one lane.
module code_stream_check (
  input logic       clk,
  input logic       rst,
  input logic       spg_valid,
  input logic [8:0] spg_bin,
  input logic [4:0] lane
);

  logic filled;

  always_ff @(posedge clk) begin
    if (rst)
      filled <= 1'b0;
    else if (spg_valid && spg_bin[4:0] == lane)
      filled <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && spg_valid && spg_bin[4:0] > lane)
      `CODE_RULE(filled);
  end

endmodule

// Whether a code lane could hold another value if its gate lost the reset term (ifd2
// mutant 104 for lane 9). A lane that loads in reset and not from a bin stays different
// until its next bin.
module history_reset_check (
  input logic       clk,
  input logic       rst,
  input logic       spg_valid,
  input logic [8:0] spg_bin,
  input logic       write_pending,
  input logic       clear_active,
  input logic [4:0] lane
);

  logic stale = 1'b0;

  always_ff @(posedge clk) begin
    if (spg_valid && spg_bin[4:0] == lane)
      stale <= 1'b0;
    else if (rst)
      stale <= 1'b1;
  end

  // Every word written to HIST holds codes of bins only
  always @(posedge clk) begin
    if (write_pending && !clear_active)
      assert (!stale);
  end

endmodule

`ifdef READ_DATA
bind ifd_spectrogram read_data_check u_read_data_check (.*);
`endif

// Spectrogram unit on a bin stream that keeps the input unit's rules (FREE_STREAM drops them)
module ifd_spectrogram_proof
  import ifd_pkg::*;
(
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
  input  logic [7:0]  clear_addr,
  input  logic [95:0] raw_data,
  input  logic [7:0]  act_k
);

  logic       scan_en;
  logic       spg_valid;
  logic [8:0] spg_bin;
  logic       spg_parity;
  logic       spg_abort;
  logic [7:0] spg_mean_code;
  logic [7:0] spg_peak_code;

  assign scan_en = 1'b0;

`ifndef FREE_STREAM
  bin_stream_check u_stream_check (.*);
`endif

  ifd_spectrogram u_spectrogram (.*);

  clock_toggle u_clock_toggle (.clk(clk));

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end

`ifndef READ_DATA
  // Check one lane, any of the 32, held in a register with a free start value
  logic [4:0] lane;

  always_ff @(posedge clk)
    lane <= lane;

  code_stream_check u_code_check (.*);

`ifndef FREE_STREAM
  // Invariants for the proof: the stages carry the bin stream one to six cycles late, and a
  // valid bin of a last frame past the lane finds the lane filled when it enters
  logic       bin_filled;
  logic [6:1] stage_valid;
  logic [6:1] stage_last;
  logic [6:1] stage_filled;
  logic [6:1][8:0] stage_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_filled <= 1'b0;
      stage_valid <= '0;
      stage_filled <= '0;
    end else begin
      if (bin_valid && bin_last && bin_index[4:0] == lane)
        bin_filled <= 1'b1;
      stage_valid <= {stage_valid[5:1], bin_valid};
      stage_filled <= {stage_filled[5:1], bin_filled};
    end
    stage_last <= {stage_last[5:1], bin_last};
    stage_index[1] <= bin_index;
    for (int k = 2; k <= 6; k++)
      stage_index[k] <= stage_index[k - 1];
  end

  always @(posedge clk) begin
    if (started) begin
      if (u_stream_check.seen && u_stream_check.seen_valid && u_stream_check.seen_last
          && u_stream_check.seen_index[4:0] >= lane)
        assert (bin_filled);
      for (int k = 1; k <= 6; k++) begin
        if (stage_valid[k] && stage_last[k] && stage_index[k][4:0] > lane)
          assert (stage_filled[k]);
      end

      assert (u_spectrogram.square_valid == stage_valid[1]);
      assert (u_spectrogram.compress_valid == stage_valid[2]);
      assert (u_spectrogram.power_valid == stage_valid[3]);
      assert (u_spectrogram.result_valid == (stage_valid[4] && stage_last[4]));
      assert (u_spectrogram.mean_valid == (stage_valid[5] && stage_last[5]));
      assert (spg_valid == (stage_valid[6] && stage_last[6]));
      if (stage_valid[1])
        assert (u_spectrogram.square_tag.index == stage_index[1]
                && u_spectrogram.square_tag.last == stage_last[1]);
      if (stage_valid[2])
        assert (u_spectrogram.compress_tag.index == stage_index[2]
                && u_spectrogram.compress_tag.last == stage_last[2]);
      if (stage_valid[3])
        assert (u_spectrogram.power_beat.index == stage_index[3]
                && u_spectrogram.power_last == stage_last[3]);
      if (stage_valid[4] && stage_last[4])
        assert (u_spectrogram.result_beat.index == stage_index[4]);
      if (stage_valid[5] && stage_last[5])
        assert (u_spectrogram.mean_beat.index == stage_index[5]);
      if (stage_valid[6] && stage_last[6])
        assert (spg_bin == stage_index[6]);
      assert (u_code_check.filled == stage_filled[6]);
    end
  end
`endif
`endif

endmodule

// History unit on a code stream that keeps the spectrogram's rules (FREE_CODES drops them)
module ifd_history_proof
  import ifd_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       spg_valid,
  input  logic [8:0] spg_bin,
  input  logic       spg_abort,
  input  logic [7:0] spg_mean_code,
  input  logic       clear_active,
  input  logic [7:0] clear_addr,
  input  logic       dump_hist_read,
  input  logic [7:0] dump_hist_addr
);

  logic         scan_en;
  logic [255:0] dump_hist_data;
  logic [3:0]   hist_pointer;
  logic [15:0]  hist_valid;

  assign scan_en = 1'b0;

  // Check one lane, any of the 32, held in a register with a free start value
  logic [4:0] lane;

  always_ff @(posedge clk)
    lane <= lane;

`ifndef FREE_CODES
  code_stream_check u_code_check (.*);
`endif

  ifd_history u_history (.*);

  history_reset_check u_reset_check (.*, .write_pending(u_history.write_pending));

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end

endmodule
