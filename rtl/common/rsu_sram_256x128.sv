module rsu_sram_256x128 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gated_clk;

  // the macro is clocked only in cycles that access it
  rsu_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  fakeram_256x128 u_mem (
    .clk(gated_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
