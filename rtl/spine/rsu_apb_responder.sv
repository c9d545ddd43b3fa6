module rsu_apb_responder (
  input  logic clk,
  input  logic presetn,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic request,
  input  logic [11:0] request_addr,
  input  logic request_write,
  input  logic [31:0] request_wdata,
  output logic acknowledge,
  output logic [31:0] response_rdata,
  output logic response_error,
  output logic reg_access,
  output logic reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic reg_error
);

  logic apb_rst_n;
  logic request_seen;
  logic response_clk;

  rsu_sync2 u_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(presetn),
    .q(apb_rst_n)
  );

  rsu_sync2 u_request_sync (
    .clk(clk),
    .rst_n(apb_rst_n),
    .d(request),
    .q(request_seen)
  );

  // the holding registers are stable from before the request rose, so they are used unsynchronized
  assign reg_access = request_seen & !acknowledge;
  assign reg_write = request_write;
  assign reg_addr = request_addr;
  assign reg_wdata = request_wdata;

  // four-phase acknowledge
  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // response, an error while the core is in reset
  rsu_clock_gate u_response_gate (
    .clk(clk),
    .enable(reg_access),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= reg_rdata;
    response_error <= reg_error | !core_rst_n;
  end

endmodule
