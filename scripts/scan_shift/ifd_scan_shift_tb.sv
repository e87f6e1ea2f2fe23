// Scan shift testbench

`timescale 1ns / 1ps

`ifndef IFD_TOP
`define IFD_TOP ifd
`endif

module ifd_scan_shift_tb #(
  parameter real CLK_LAG = 0.0
);

  localparam real PERIOD = 10.0;
  localparam int PROGRESS_CYCLES = 250;

  // Ports
  logic         tester_clock = 1'b0;
  wire          clk;
  wire          pclk = tester_clock;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [95:0]  bin_tdata = '0;
  logic         bin_tvalid = 1'b0;
  logic         bin_tlast = 1'b0;
  wire  [127:0] evt_tdata;
  wire          evt_tvalid;
  wire          evt_tlast;
  logic         evt_tready = 1'b1;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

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

  // Delay clk to try the lock-up latch
  assign #(CLK_LAG) clk = tester_clock;

  // Chain cells and cycle count, written for each netlist
  `include "scan_shift_cells.svh"

  logic [7:0] pattern [CYCLES];
  string pattern_file;
  string result_file;
  integer result;

  // Record scan_out, and every chain cell near the end
  task automatic sample(input int cycle);
    $fwrite(result, "out %0d %b\n", cycle, scan_out);
    if (cycle > CYCLES - SNAPSHOTS) begin
      write_cells(result, cycle);
    end
  endtask

  // Shift
  // scan_out is sampled and scan_in changed a quarter period before the
  // rising edge, while the clock is low and the lock-up latch is open.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)) begin
      $display("scan_shift_tb: FAIL, +pattern= and +result= are needed");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $display("scan_shift_tb: FAIL, cannot write %s", result_file);
      $finish;
    end
    $display("scan_shift_tb: shifting %0d cycles at %0.1f ns", CYCLES, PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      sample(cycle);
      scan_in = pattern[cycle];
      #(PERIOD / 4) tester_clock = 1'b1;
      #(PERIOD / 2) tester_clock = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end
    #(PERIOD / 4);
    sample(CYCLES);

    $fwrite(result, "done\n");
    $fclose(result);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
