module rsu_sample_relay (
  input  logic clk,
  input  logic rst_n,

  input  logic slice_req_valid,
  input  logic [31:0] slice_req,
  output logic [143:0] slice_rsp,

  output logic port_req_valid,
  output logic [31:0] port_req,
  input  logic [143:0] port_rsp
);

  logic pin_req_valid;
  logic [31:0] pin_req;
  logic [143:0] port_rsp_q;

  // two stages each way, so that the slice sees a round trip of nine cycles
  always_ff @(posedge clk) begin
    pin_req_valid <= slice_req_valid;
    pin_req <= slice_req;
    port_req <= pin_req;
    port_rsp_q <= port_rsp;
    slice_rsp <= port_rsp_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_req_valid <= 1'b0;
    end else begin
      port_req_valid <= pin_req_valid;
    end
  end

endmodule
