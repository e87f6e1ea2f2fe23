// Two-lane interference detector

module ifd2 (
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

  ifd #(
    .LANES (2)
  ) u_ifd (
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

endmodule
