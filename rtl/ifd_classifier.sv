// Sub-band classifier

module ifd_classifier
  import ifd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   spg_valid,
  input  logic [8:0]             spg_bin,
  input  logic                   spg_parity,
  input  logic                   spg_abort,
  input  logic [7:0]             spg_mean_code,
  input  logic [7:0]             spg_peak_code,

  input  logic [LANES-1:0]       cyc_valid,
  input  logic [LANES*9-1:0]     cyc_bin,
  input  logic [LANES-1:0]       cyc_parity,
  input  logic [LANES-1:0]       cyc_abort,
  input  logic [LANES*32-1:0]    cyc_re,
  input  logic [LANES*32-1:0]    cyc_im,

  input  logic [7:0]             act_k,
  input  logic [15:0]            act_floor,
  input  logic [2*LANES-1:0]     act_lane_enable,
  input  logic [2*LANES*5-1:0]   act_lane_offset,
  input  logic [31:0]            act_integ,
  input  logic [16*25-1:0]       table_active,
  input  logic [7:0]             table_generation,
  output logic                   classifier_idle,

  output logic                   event_push,
  output logic [127:0]           event_record,
  output logic                   end_push,
  output logic                   end_abandoned,
  output logic [15:0]            end_integ,
  output logic [7:0]             end_generation,
  output logic [7:0]             end_event_count,
  output logic [3:0]             end_k
);

  // The lane stream trails the codes by up to about 25 bins, and this unit
  // pops two cycles later than it pushes, so about four sub-bands are in
  // flight. Eight entries leave room for a slower lane pipeline.
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic gated_clk;
  logic busy;

  // Spectrogram side
  logic [7:0]  peak_excess;
  logic [7:0]  mean_max;
  logic [7:0]  ratio_max;
  logic        spg_done;
  logic        spg_done_parity;
  logic [7:0]  noise_floor;
  logic [7:0]  power_excess;

  // Feature queue
  logic [23:0] features [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic        push;
  logic        pop;
  logic        flush;
  logic [7:0]  head_excess;
  logic [7:0]  head_ratio;
  logic [7:0]  head_mean;

  // Magnitude stage
  logic [32:0] magnitude [LANES];
  logic [32:0] magnitude_q [LANES];
  logic        magnitude_valid;
  logic        magnitude_abort;
  logic [8:0]  magnitude_bin;
  logic        magnitude_parity;

  // Code stage
  logic [7:0]  log_code [LANES];
  logic [7:0]  lane_code [LANES];
  logic [7:0]  lane_code_q [LANES];
  logic [7:0]  frame_scale;
  logic        code_valid;
  logic        code_abort;
  logic [8:0]  code_bin;
  logic        code_parity;

  // Sub-band stage
  logic [7:0]  lane_max;
  logic [7:0]  strength;
  logic        band_done;
  logic        band_abort;
  logic [5:0]  band_subband;
  logic        band_parity;

  // Match stage
  logic [CLASSES-1:0] hit;
  logic [3:0]  hit_index;
  logic        match_valid;
  logic        match_abort;
  logic        match_found;
  logic [3:0]  match_index;
  logic [5:0]  match_subband;
  logic        match_parity;
  logic [7:0]  match_excess;
  logic [7:0]  match_ratio;
  logic [7:0]  match_strength;
  logic [7:0]  match_mean;

  // Records
  logic        integration_open;
  logic        band_last;
  logic        open_next;
  logic        end_next;
  logic [7:0]  generation;
  logic [7:0]  event_count;
  logic        end_pending;
  logic        end_pending_abandoned;
  logic        end_pending_parity;
  logic [7:0]  end_pending_generation;
  logic [2:0]  lane_enables;
  logic [14:0] lane_offsets;

  // Gate the datapath while a beat or token is anywhere in the unit
  assign busy = rst | spg_valid | spg_done | cyc_valid[0] | cyc_abort[0]
              | magnitude_valid | magnitude_abort | code_valid | code_abort
              | band_done | band_abort | match_valid | match_abort | end_pending;

  ifd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Track the largest mean and peak excess of the sub-band
  assign peak_excess = (spg_peak_code > spg_mean_code) ? spg_peak_code - spg_mean_code : '0;

  always_ff @(posedge gated_clk) begin
    if (spg_valid) begin
      if (spg_bin[2:0] == 3'd0 || spg_mean_code > mean_max) begin
        mean_max <= spg_mean_code;
      end
      if (spg_bin[2:0] == 3'd0 || peak_excess > ratio_max) begin
        ratio_max <= peak_excess;
      end
      spg_done_parity <= spg_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spg_done <= 1'b0;
    end else begin
      spg_done <= spg_valid && spg_bin[2:0] == 3'd7;
    end
  end

  // Subtract the noise floor of the beat's integration
  assign noise_floor = act_floor[8*spg_done_parity +: 8];
  assign power_excess = (mean_max > noise_floor) ? mean_max - noise_floor : '0;

  // Queue sub-band features until the lanes catch up
  assign push = spg_done;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      features[write_pointer] <= {power_excess, ratio_max, mean_max};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign {head_excess, head_ratio, head_mean} = features[read_pointer];

  // Add the magnitudes of re and im
  for (genvar lane = 0; lane < LANES; lane++) begin : g_magnitude
    logic [31:0] re;
    logic [31:0] im;

    assign re = cyc_re[32*lane +: 32];
    assign im = cyc_im[32*lane +: 32];
    assign magnitude[lane] = {1'b0, re ^ {32{re[31]}}} + {1'b0, im ^ {32{im[31]}}}
                           + 33'(re[31]) + 33'(im[31]);

    always_ff @(posedge gated_clk) begin
      if (cyc_valid[0]) begin
        magnitude_q[lane] <= magnitude[lane];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cyc_valid[0] || cyc_abort[0]) begin
      magnitude_bin <= cyc_bin[8:0];
      magnitude_parity <= cyc_parity[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      magnitude_abort <= 1'b0;
    end else begin
      magnitude_valid <= cyc_valid[0];
      magnitude_abort <= cyc_abort[0];
    end
  end

  // Scale each lane's log code to one frame
  assign frame_scale = {2'b00, act_k[4*magnitude_parity +: 4], 2'b00};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_code
    ifd_log_code #(
      .WIDTH (33)
    ) u_log_code (
      .value (magnitude_q[lane]),
      .code  (log_code[lane])
    );

    assign lane_code[lane] = (log_code[lane] > frame_scale) ? log_code[lane] - frame_scale : '0;

    always_ff @(posedge gated_clk) begin
      if (magnitude_valid) begin
        lane_code_q[lane] <= lane_code[lane];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (magnitude_valid || magnitude_abort) begin
      code_bin <= magnitude_bin;
      code_parity <= magnitude_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
      code_abort <= 1'b0;
    end else begin
      code_valid <= magnitude_valid;
      code_abort <= magnitude_abort;
    end
  end

  // Take the cyclic strength over lanes and bins
  always_comb begin
    lane_max = lane_code_q[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_code_q[lane] > lane_max) begin
        lane_max = lane_code_q[lane];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (code_valid) begin
      if (code_bin[2:0] == 3'd0 || lane_max > strength) begin
        strength <= lane_max;
      end
    end
    if (code_valid || code_abort) begin
      band_subband <= code_bin[8:3];
      band_parity <= code_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      band_done <= 1'b0;
      band_abort <= 1'b0;
    end else begin
      band_done <= code_valid && code_bin[2:0] == 3'd7;
      band_abort <= code_abort;
    end
  end

  // Compare the sub-band with every class entry
  for (genvar entry = 0; entry < CLASSES; entry++) begin : g_entry
    logic [CLASS_ENTRY_WIDTH-1:0] limits;

    assign limits = table_active[CLASS_ENTRY_WIDTH*entry +: CLASS_ENTRY_WIDTH];
    assign hit[entry] = limits[24]
                      && head_excess >= limits[7:0]
                      && head_ratio >= limits[15:8]
                      && strength >= limits[23:16];
  end

  always_comb begin
    hit_index = '0;
    for (int entry = CLASSES - 1; entry >= 0; entry--) begin
      if (hit[entry]) begin
        hit_index = 4'(entry);
      end
    end
  end

  assign pop = band_done;
  assign flush = band_abort;

  always_ff @(posedge gated_clk) begin
    if (band_done) begin
      match_found <= |hit;
      match_index <= hit_index;
      match_subband <= band_subband;
      match_excess <= head_excess;
      match_ratio <= head_ratio;
      match_strength <= strength;
      match_mean <= head_mean;
    end
    if (band_done || band_abort) begin
      match_parity <= band_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_abort <= 1'b0;
    end else begin
      match_valid <= band_done;
      match_abort <= band_abort;
    end
  end

  // Pick the lanes of the integration, zero above LANES
  always_comb begin
    lane_enables = '0;
    lane_offsets = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enables[lane] = act_lane_enable[LANES*match_parity + lane];
      lane_offsets[5*lane +: 5] = act_lane_offset[5*(LANES*match_parity + lane) +: 5];
    end
  end

  // Build the event record
  always_ff @(posedge gated_clk) begin
    if (match_valid) begin
      event_record <= '0;
      event_record[127:124] <= RECORD_EVENT;
      event_record[123:120] <= match_index;
      event_record[119:104] <= act_integ[16*match_parity +: 16];
      event_record[101:96] <= match_subband;
      event_record[95:88] <= generation;
      event_record[87:80] <= match_excess;
      event_record[79:72] <= match_ratio;
      event_record[71:64] <= match_strength;
      event_record[63:56] <= match_mean;
      event_record[50:48] <= lane_enables;
      event_record[14:0] <= lane_offsets;
    end
    if (match_valid || match_abort) begin
      end_pending_abandoned <= match_abort;
      end_pending_parity <= match_parity;
      end_pending_generation <= generation;
    end
  end

  // Queue the end record one cycle after the last event
  always_ff @(posedge clk) begin
    if (rst) begin
      event_push <= 1'b0;
      end_pending <= 1'b0;
      end_push <= 1'b0;
      event_count <= '0;
    end else begin
      event_push <= match_valid && match_found;
      end_pending <= end_next;
      end_push <= end_pending;
      if (end_pending) begin
        event_count <= '0;
      end else if (match_valid && match_found) begin
        event_count <= event_count + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (end_pending) begin
      end_abandoned <= end_pending_abandoned;
      end_integ <= act_integ[16*end_pending_parity +: 16];
      end_generation <= end_pending_generation;
      end_event_count <= event_count;
      end_k <= act_k[4*end_pending_parity +: 4];
    end
  end

  assign end_next = (match_valid && match_subband == 6'(SUBBANDS - 1)) || match_abort;

  // Open the integration at its first compare, not at its first lane beat.
  // At k = 0 with back-to-back frames the next integration's lane beats
  // follow the last ones without a gap, and only the compares leave a few
  // cycles free for a table copy.
  //
  // Close it at its last compare or its abort token. The abort token of the
  // next integration can follow one or two cycles behind that, while the end
  // record is still in the match stage, so the records carry their own
  // generation and the table stays until the last token has left.
  assign band_last = band_abort || (band_done && band_subband == 6'(SUBBANDS - 1));
  assign open_next = (integration_open || band_done || band_abort) && !band_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      integration_open <= 1'b0;
      classifier_idle <= 1'b0;
    end else begin
      integration_open <= open_next;
      classifier_idle <= !open_next && !(code_valid && code_bin[2:0] == 3'd7)
                       && !band_done && !band_abort && !end_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!integration_open && (band_done || band_abort)) begin
      generation <= table_generation;
    end
  end

  // Stream and queue invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && fill == (POINTER_BITS+1)'(DEPTH)));
      assert (!(pop && fill == '0));
      assert (!(flush && push));
      assert (!(spg_valid && spg_abort));
      assert (!(end_pending && (band_done || match_valid)));
      assert (!(classifier_idle && (band_done || match_valid || match_abort || end_pending)));
      for (int lane = 1; lane < LANES; lane++) begin
        assert (cyc_valid[lane] == cyc_valid[0]);
        assert (cyc_abort[lane] == cyc_abort[0]);
        assert (!cyc_valid[0] || (cyc_bin[9*lane +: 9] == cyc_bin[8:0]
                                  && cyc_parity[lane] == cyc_parity[0]));
      end
    end
  end

endmodule
