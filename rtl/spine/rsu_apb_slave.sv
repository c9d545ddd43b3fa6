module rsu_apb_slave (
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic request,
  output logic [11:0] request_addr,
  output logic request_write,
  output logic [31:0] request_wdata,
  input  logic acknowledge,
  input  logic [31:0] response_rdata,
  input  logic response_error
);

  logic acknowledge_seen;
  logic issue;
  logic complete;

  rsu_sync2 u_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // four-phase handshake
  assign issue = apb_psel & apb_penable & !request & !acknowledge_seen;
  assign complete = request & acknowledge_seen;

  // not reset, so that a request the core side has seen keeps its data through an APB reset
  always_ff @(posedge pclk) begin
    if (issue) begin
      request_addr <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // bus response
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      request <= issue | (request & !acknowledge_seen);
      apb_pready <= complete;
      apb_pslverr <= complete & response_error;
      if (complete) begin
        apb_prdata <= response_rdata;
      end
    end
  end

endmodule
