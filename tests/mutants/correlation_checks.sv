// Correlation unit proofs

// The sub-band flag as it would be with its bin 0 compare inverted (ifd2 mutant 106)
module subband_open_check (
  input logic       clk,
  input logic       rst,
  input logic       part_valid,
  input logic       part_abort,
  input logic [8:0] part_index,
  input logic       subband_open,
  input logic       subband_done
);

  logic started = 1'b0;
  logic open_mutant;
  logic done_mutant;

  assign done_mutant = part_valid && part_index[2:0] == 3'd7 && open_mutant;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst)
      open_mutant <= 1'b0;
    else if (part_valid && part_index[2:0] != 3'd0)
      open_mutant <= 1'b1;
    else if (part_abort || done_mutant)
      open_mutant <= 1'b0;
  end

  always @(*) begin
    if (!started)
      assume (open_mutant == subband_open);
  end

  // The flag is read only through the sub-band end
  always @(posedge clk)
    assert (subband_done == done_mutant);

endmodule

// What the MAT macros would hold if the clear wrote in all of its 256 cycles (ifd2 mutant
// 107). In a cycle of clear_addr 64 or more such a unit writes zeros to word
// clear_addr[5:0] in place of any other access. A word then differs only if it does not hold
// the zeros of the clear already, and the read port differs until the next access.
module clear_write_check (
  input logic       clk,
  input logic       rst,
  input logic       clear_active,
  input logic [7:0] clear_addr,
  input logic       clear_write,
  input logic       mat_enable,
  input logic       mat_write,
  input logic [5:0] mat_addr,
  input logic       read_done,
  input logic       hold_first,
  input logic       add_valid,
  input logic       write_valid
);

  // Follow one word, any of the 64, held in a register with a free start value
  logic [5:0] word;

  logic started = 1'b0;
  logic extra_write;
  logic zeroed = 1'b0;
  logic word_differs = 1'b0;
  logic output_differs = 1'b0;
  logic read_differs = 1'b0;
  logic term_differs = 1'b0;

  assign extra_write = clear_active && clear_addr[7:6] != 2'b00;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    word <= word;
    if (mat_write && mat_addr == word) begin
      zeroed <= clear_write;
      word_differs <= extra_write;
    end
    if (extra_write && clear_addr[5:0] == word && !zeroed)
      word_differs <= 1'b1;

    if (extra_write)
      output_differs <= 1'b1;
    else if (mat_enable)
      output_differs <= 1'b0;

    if (read_done || rst)
      read_differs <= output_differs;
    if (add_valid || rst)
      term_differs <= read_differs && !hold_first;
  end

  // Every read finds the same word, and every written sum the same read data
  always @(posedge clk) begin
    if (mat_enable && !mat_write && !extra_write && mat_addr == word)
      assert (!word_differs);
    if (write_valid)
      assert (!term_differs);
  end

  // Invariants for the proof: once the clear has passed the word it holds zeros, and it
  // differs only until then
  always @(posedge clk) begin
    if (started && clear_active && clear_addr > 8'(word))
      assert (zeroed && !word_differs);
    if (started && !clear_active)
      assert (!word_differs);
  end

endmodule

`ifdef SUBBAND_OPEN
bind ifd_correlation subband_open_check u_subband_open_check (.*);
`endif

// Correlation unit on a bin stream that keeps the input unit's rules (FREE_STREAM drops them)
module ifd_correlation_stream_proof (
  input  logic         clk,
  input  logic         rst,
  input  logic         bin_valid,
  input  logic [8:0]   bin_index,
  input  logic         bin_first,
  input  logic         bin_last,
  input  logic         bin_parity,
  input  logic         bin_abort,
  input  logic         integ_start,
  input  logic         integ_parity,
  input  logic         clear_active,
  input  logic [7:0]   clear_addr,
  input  logic [63:0]  corr_data,
  input  logic         dump_mat_read,
  input  logic [5:0]   dump_mat_addr
);

  logic         scan_en;
  logic [511:0] dump_mat_data;

  assign scan_en = 1'b0;

`ifndef FREE_STREAM
  bin_stream_check u_stream_check (.*);
`endif

  ifd_correlation u_correlation (.*);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end

endmodule

// Input, correlation and dump units with every other unit's outputs free
module ifd_clear_proof
  import ifd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [95:0]  bin_tdata,
  input  logic         bin_tvalid,
  input  logic         bin_tlast,
  input  logic [3:0]   next_k,
  input  logic [2:0]   corr_exponent,
  input  logic         dump_requested,
  input  logic         abandon_sent,
  input  logic         end_push,
  input  logic [15:0]  end_integ,
  input  logic [3:0]   hist_pointer,
  input  logic [15:0]  hist_valid,
  input  logic [7:0]   table_generation,
  input  logic [255:0] dump_hist_data,
  input  logic         dump_ready
);

  logic         scan_en;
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
  logic         dump_done;
  logic         dump_hist_read;
  logic [7:0]   dump_hist_addr;
  logic         dump_mat_read;
  logic [5:0]   dump_mat_addr;
  logic [511:0] dump_mat_data;
  logic         dump_valid;
  logic [127:0] dump_data;
  logic         dump_last;
  logic         dump_active;

  assign scan_en = 1'b0;

  ifd_input u_input (.*);

  ifd_correlation u_correlation (.*);

  ifd_dump u_dump (.*);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (rst);
  end

  clear_write_check u_clear_write_check (
    .clk          (clk),
    .rst          (rst),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .clear_write  (u_correlation.clear_write),
    .mat_enable   (u_correlation.mat_enable),
    .mat_write    (u_correlation.mat_write),
    .mat_addr     (u_correlation.mat_addr),
    .read_done    (u_correlation.read_done),
    .hold_first   (u_correlation.hold_first),
    .add_valid    (u_correlation.add_valid),
    .write_valid  (u_correlation.write_valid)
  );

  // A beat taken from MAT data carries the word of the dump's own read
  always @(posedge clk) begin
    if (u_dump.extract && u_dump.held_mat)
      assert (!u_clear_write_check.read_differs);
  end

  // Invariant for the proof: nothing but the clear runs from reset to its end
  always @(posedge clk) begin
    if (started && clear_active) begin
      assert (!bin_valid && !bin_abort && !dump_armed && !dump_active);
      assert (!u_correlation.product_valid && !u_correlation.part_valid
              && !u_correlation.settle_valid && !u_correlation.add_valid
              && !u_correlation.write_valid && !u_correlation.read_done);
      assert (!dump_mat_read && !dump_hist_read && !u_dump.in_flight);
    end
  end

endmodule
