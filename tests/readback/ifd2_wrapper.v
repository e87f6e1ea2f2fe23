// Read-back wrapper of the two-lane block

module ifd2_wrapper (
  clk, pclk, rst_n, presetn,
  bin_tdata, bin_tvalid, bin_tlast,
  evt_tdata, evt_tvalid, evt_tlast, evt_tready,
  paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr,
  scan_mode, scan_en, scan_in, scan_out
);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input [95:0] bin_tdata;
  input bin_tvalid;
  input bin_tlast;
  output [127:0] evt_tdata;
  output evt_tvalid;
  output evt_tlast;
  input evt_tready;
  input [11:0] paddr;
  input psel;
  input penable;
  input pwrite;
  input [31:0] pwdata;
  output [31:0] prdata;
  output pready;
  output pslverr;
  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  ifd2 u_ifd2 (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),
    .bin_tdata(bin_tdata), .bin_tvalid(bin_tvalid), .bin_tlast(bin_tlast),
    .evt_tdata(evt_tdata), .evt_tvalid(evt_tvalid), .evt_tlast(evt_tlast),
    .evt_tready(evt_tready),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
