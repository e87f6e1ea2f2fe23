// Settings and status registers

module ifd_csr
  import ifd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // APB handshake
  input  logic                   apb_req,
  input  logic [11:0]            apb_addr,
  input  logic                   apb_write,
  input  logic [31:0]            apb_wdata,
  output logic                   core_ack,
  output logic [31:0]            core_rdata,
  output logic                   core_slverr,
  output logic                   core_ready,

  // Core state
  input  logic                   clear_active,
  input  logic                   integ_start,
  input  logic                   integ_parity,
  input  logic [15:0]            integ_number,
  input  logic                   dump_take,
  input  logic                   dump_active,
  input  logic                   classifier_idle,
  input  logic                   end_push,
  input  logic [3:0]             hist_pointer,
  input  logic [15:0]            hist_valid,
  input  logic [15:0]            count_integrations,
  input  logic [15:0]            count_events_dropped,
  input  logic [15:0]            count_records_replaced,
  input  logic [15:0]            count_frames_skipped,
  input  logic [15:0]            count_framing_errors,

  // Settings
  output logic [3:0]             next_k,
  output logic [2:0]             corr_exponent,
  output logic                   dump_requested,
  output logic [7:0]             act_k,
  output logic [15:0]            act_floor,
  output logic [2*LANES-1:0]     act_lane_enable,
  output logic [2*LANES*5-1:0]   act_lane_offset,
  output logic [31:0]            act_integ,
  output logic [16*25-1:0]       table_active,
  output logic [7:0]             table_generation
);

  // Request from the APB side
  logic request;
  logic request_seen;
  logic access_pending;
  logic served;
  logic [11:0] access_addr;
  logic access_write;
  logic [31:0] access_data;

  ifd_sync u_request_sync (
    .clk (clk),
    .d   (apb_req),
    .q   (request)
  );

  // A request that is still high when the core leaves reset has no rising edge, so it is never taken
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
      access_pending <= 1'b0;
    end else begin
      request_seen <= request;
      access_pending <= request && !request_seen && core_ready;
    end
  end

  // Capture the held request
  always_ff @(posedge clk) begin
    if (request && !request_seen) begin
      access_addr <= apb_addr;
      access_write <= apb_write;
      access_data <= apb_wdata;
    end
  end

  // Raise the acknowledge a cycle after the response so that it never overtakes the data
  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      served <= access_pending || (served && request);
      core_ack <= served && request;
    end
  end

  // Core ready for accesses
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !clear_active;
    end
  end

  // Decode the access
  logic [3:0]  entry;
  logic        offset_hit;
  logic        class_hit;
  logic        mapped;
  logic        read_only;
  logic        bad_value;
  logic        error;
  logic        write;
  logic [31:0] read_data;

  logic [3:0]        staged_k;
  logic [7:0]        staged_floor;
  logic [LANES-1:0]  staged_enable;
  logic              staged_sweep;
  logic [4:0]        staged_offset [OFFSETS];
  logic [24:0]       staged_class [CLASSES];
  logic              settings_pending;
  logic              table_pending;
  logic              integ_busy;

  assign entry = access_addr[5:2];
  assign offset_hit = (access_addr[11:6] == 6'h01) && (access_addr[1:0] == 2'b00);
  assign class_hit = (access_addr[11:6] == 6'h02) && (access_addr[1:0] == 2'b00);

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    bad_value = 1'b0;
    read_data = '0;
    case (access_addr)
      ADDR_ID: begin
        read_data = {ID_CODE, ID_VERSION, 8'(LANES)};
        read_only = 1'b1;
      end
      ADDR_CONTROL: begin
        read_data = '0;
      end
      ADDR_STATUS: begin
        read_data[0] = settings_pending;
        read_data[1] = table_pending;
        read_data[2] = dump_requested;
        read_data[3] = dump_active;
        read_data[4] = integ_busy;
        read_only = 1'b1;
      end
      ADDR_INTEGRATION: begin
        read_data[3:0] = staged_k;
        bad_value = (access_data[3:0] > 4'(MAX_K));
      end
      ADDR_NOISE_FLOOR: begin
        read_data[7:0] = staged_floor;
      end
      ADDR_LANE_CONTROL: begin
        read_data[LANES-1:0] = staged_enable;
        read_data[8] = staged_sweep;
      end
      ADDR_EXPONENT: begin
        read_data[2:0] = corr_exponent;
        bad_value = (access_data[2:0] > 3'(MAX_EXPONENT));
      end
      ADDR_INTEGRATIONS: begin
        read_data[15:0] = count_integrations;
        read_only = 1'b1;
      end
      ADDR_EVENTS_DROPPED: begin
        read_data[15:0] = count_events_dropped;
        read_only = 1'b1;
      end
      ADDR_RECORDS_REPLACED: begin
        read_data[15:0] = count_records_replaced;
        read_only = 1'b1;
      end
      ADDR_FRAMES_SKIPPED: begin
        read_data[15:0] = count_frames_skipped;
        read_only = 1'b1;
      end
      ADDR_FRAMING_ERRORS: begin
        read_data[15:0] = count_framing_errors;
        read_only = 1'b1;
      end
      ADDR_HISTORY: begin
        read_data[3:0] = hist_pointer;
        read_data[31:16] = hist_valid;
        read_only = 1'b1;
      end
      ADDR_GENERATION: begin
        read_data[7:0] = table_generation;
        read_only = 1'b1;
      end
      default: begin
        if (offset_hit) begin
          read_data[4:0] = staged_offset[entry];
          bad_value = (access_data[4:0] == 5'h10);
        end else if (class_hit) begin
          read_data[23:0] = staged_class[entry][23:0];
          read_data[31] = staged_class[entry][24];
          bad_value = table_pending;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign error = !mapped || (access_write && (read_only || bad_value));
  assign write = access_pending && access_write && !error;

  // Answer the access
  always_ff @(posedge clk) begin
    if (access_pending) begin
      core_rdata <= (access_write || error) ? '0 : read_data;
      core_slverr <= error;
    end
  end

  // Write strobes
  logic write_k;
  logic write_floor;
  logic write_lanes;
  logic write_exponent;
  logic commit;
  logic table_commit;
  logic dump_request;

  assign write_k = write && (access_addr == ADDR_INTEGRATION);
  assign write_floor = write && (access_addr == ADDR_NOISE_FLOOR);
  assign write_lanes = write && (access_addr == ADDR_LANE_CONTROL);
  assign write_exponent = write && (access_addr == ADDR_EXPONENT);
  assign commit = write && (access_addr == ADDR_CONTROL) && access_data[0];
  assign table_commit = write && (access_addr == ADDR_CONTROL) && access_data[1];
  assign dump_request = write && (access_addr == ADDR_CONTROL) && access_data[2];

  // Staged settings
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_k <= '0;
      staged_floor <= '0;
      staged_enable <= '0;
      staged_sweep <= 1'b0;
      corr_exponent <= '0;
      for (int i = 0; i < OFFSETS; i++) begin
        staged_offset[i] <= '0;
      end
    end else begin
      if (write_k) begin
        staged_k <= access_data[3:0];
      end
      if (write_floor) begin
        staged_floor <= access_data[7:0];
      end
      if (write_lanes) begin
        staged_enable <= access_data[LANES-1:0];
        staged_sweep <= access_data[8];
      end
      if (write_exponent) begin
        corr_exponent <= access_data[2:0];
      end
      if (write && offset_hit) begin
        staged_offset[entry] <= access_data[4:0];
      end
    end
  end

  // Dump request
  always_ff @(posedge clk) begin
    if (rst) begin
      dump_requested <= 1'b0;
    end else begin
      dump_requested <= dump_request || (dump_requested && !dump_take);
    end
  end

  // Pending copy
  //
  // The input samples next_k a cycle before integ_start arrives here, so a commit reaches the
  // pending copy a cycle late and next_k looks ahead over that cycle. A commit within a cycle of
  // a start therefore waits for the next start.
  logic              commit_delayed;
  logic              pending_clk;
  logic [3:0]        pending_k;
  logic [7:0]        pending_floor;
  logic [LANES-1:0]  pending_enable;
  logic              pending_sweep;
  logic [4:0]        pending_offset [OFFSETS];

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_delayed <= 1'b0;
      settings_pending <= 1'b0;
      next_k <= '0;
    end else begin
      commit_delayed <= commit;
      settings_pending <= commit || (settings_pending && !(integ_start && !commit_delayed));
      next_k <= (commit || commit_delayed) ? staged_k : pending_k;
    end
  end

  ifd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_delayed || rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_k <= '0;
      pending_floor <= '0;
      pending_enable <= '0;
      pending_sweep <= 1'b0;
      for (int i = 0; i < OFFSETS; i++) begin
        pending_offset[i] <= '0;
      end
    end else begin
      pending_k <= staged_k;
      pending_floor <= staged_floor;
      pending_enable <= staged_enable;
      pending_sweep <= staged_sweep;
      for (int i = 0; i < OFFSETS; i++) begin
        pending_offset[i] <= staged_offset[i];
      end
    end
  end

  // Select each lane's offset for the starting integration
  logic [LANES*5-1:0] start_offset;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_offset
    logic [3:0] sweep_entry;

    assign sweep_entry = 4'(LANES * integ_number[3:0] + lane);
    assign start_offset[5*lane +: 5] = pending_sweep ? pending_offset[sweep_entry] : pending_offset[lane];
  end

  // Active copies by parity
  for (genvar copy = 0; copy < 2; copy++) begin : g_active
    logic               active_clk;
    logic [3:0]         copy_k;
    logic [7:0]         copy_floor;
    logic [LANES-1:0]   copy_enable;
    logic [LANES*5-1:0] copy_offset;
    logic [15:0]        copy_integ;

    ifd_clock_gate u_active_gate (
      .clk         (clk),
      .enable      ((integ_start && (integ_parity == 1'(copy))) || rst),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (rst) begin
        copy_k <= '0;
        copy_floor <= '0;
        copy_enable <= '0;
        copy_offset <= '0;
        copy_integ <= '0;
      end else begin
        copy_k <= pending_k;
        copy_floor <= pending_floor;
        copy_enable <= pending_enable;
        copy_offset <= start_offset;
        copy_integ <= integ_number;
      end
    end

    assign act_k[4*copy +: 4] = copy_k;
    assign act_floor[8*copy +: 8] = copy_floor;
    assign act_lane_enable[LANES*copy +: LANES] = copy_enable;
    assign act_lane_offset[5*LANES*copy +: 5*LANES] = copy_offset;
    assign act_integ[16*copy +: 16] = copy_integ;
  end

  // Staged class table
  for (genvar i = 0; i < CLASSES; i++) begin : g_class
    logic        class_clk;
    logic [24:0] class_entry;

    ifd_clock_gate u_class_gate (
      .clk         (clk),
      .enable      ((write && class_hit && (entry == 4'(i))) || rst),
      .test_enable (scan_en),
      .gated_clk   (class_clk)
    );

    always_ff @(posedge class_clk) begin
      if (rst) begin
        class_entry <= '0;
      end else begin
        class_entry <= {access_data[31], access_data[23:0]};
      end
    end

    assign staged_class[i] = class_entry;
  end

  // Copy the table between two integrations
  logic table_copy;
  logic table_clk;

  assign table_copy = table_pending && classifier_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      table_generation <= '0;
    end else begin
      table_pending <= (table_commit && !table_pending) || (table_pending && !table_copy);
      if (table_copy) begin
        table_generation <= table_generation + 8'd1;
      end
    end
  end

  ifd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_copy || rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < CLASSES; i++) begin
      table_active[CLASS_ENTRY_WIDTH*i +: CLASS_ENTRY_WIDTH] <= rst ? '0 : staged_class[i];
    end
  end

  // Count integrations that have started and not yet ended
  logic       end_queued;
  logic [1:0] open_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_queued <= 1'b0;
      open_count <= '0;
    end else begin
      end_queued <= end_push;
      if (integ_start && !end_queued && (open_count != 2'd3)) begin
        open_count <= open_count + 2'd1;
      end else if (!integ_start && end_queued && (open_count != 2'd0)) begin
        open_count <= open_count - 2'd1;
      end
    end
  end

  assign integ_busy = (open_count != 2'd0);

  // Check the handshake
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(core_ack && !served));
      assert (!(table_copy && write && class_hit));
    end
  end

endmodule
