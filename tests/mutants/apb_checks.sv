// APB slave proof

// The access flag as it would be with its pready term stuck at 1
module access_flag_check (
  input logic       pclk,
  input logic       rst,
  input logic       bus_select,
  input logic       bus_enable,
  input logic       access_open,
  input logic       access,
  input logic       pready,
  input logic [2:0] state
);

  // Follow the order of state_t in the slave, which a reordering would break
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] DONE = 3'd3;

  logic       started = 1'b0;
  logic       stuck_open;
  logic       stuck_access;
  logic [1:0] since_ready;

  always @(posedge pclk) begin
    started <= 1'b1;
    stuck_open <= bus_select && (!bus_enable || stuck_open);
    if (pready)
      since_ready <= '0;
    else if (since_ready != 2'd3)
      since_ready <= since_ready + 2'd1;
  end

  assign stuck_access = bus_select && (!bus_enable || stuck_open);

  // Start both flags alike, as they have no reset
  always @(*) begin
    if (!started)
      assume (stuck_open == access_open);
  end

  // The state machine reads the flag only in IDLE
  always @(posedge pclk) begin
    if (!rst && state == IDLE)
      assert (access == stuck_access);
  end

  // Invariant for the induction: the flags differ only in the two cycles after pready, until
  // the master's next setup phase or idle cycle reaches the port registers
  always @(posedge pclk) begin
    if (started) begin
      assert (stuck_open == access_open || since_ready <= 2'd1);
      assert (!pready || state == DONE);
    end
  end

endmodule

bind ifd_apb access_flag_check u_access_flag_check (.*, .state(3'(state)));

// APB slave under an APB3 master
module ifd_apb_proof (
  input logic        pclk,
  input logic        rst,
  input logic [11:0] paddr,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [31:0] pwdata,
  input logic        core_ack,
  input logic [31:0] core_rdata,
  input logic        core_slverr,
  input logic        core_ready
);

  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        apb_req;
  logic [11:0] apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;

  ifd_apb dut (.*);

  // Master state of the previous cycle
  logic        started = 1'b0;
  logic        last_select;
  logic        last_enable;
  logic        last_ready;
  logic        last_reset;
  logic [11:0] last_addr;
  logic        last_write;
  logic [31:0] last_wdata;

  always @(posedge pclk) begin
    started <= 1'b1;
    last_select <= psel;
    last_enable <= penable;
    last_ready <= pready;
    last_reset <= rst;
    last_addr <= paddr;
    last_write <= pwrite;
    last_wdata <= pwdata;
  end

  // Follow the operating states of APB3. The master may drop an access only while the
  // interface is in reset.
  always @(*) begin
    assume (!penable || psel);
    if (!started)
      assume (rst);
    if (started) begin
      if (psel && penable)
        assume (last_select);
      if (last_select && !last_enable)
        assume (psel && penable && paddr == last_addr && pwrite == last_write && pwdata == last_wdata);
      if (last_select && last_enable && !last_ready && !rst && !last_reset)
        assume (psel && penable && paddr == last_addr && pwrite == last_write && pwdata == last_wdata);
`ifndef FREE_MASTER
      if (last_select && last_enable && last_ready)
        assume (!penable);
`endif
    end
  end

endmodule
