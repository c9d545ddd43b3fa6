module spine_cache_model (
  input  logic clk,
  input  logic req_valid,
  input  logic [31:0] req,
  output logic [143:0] rsp
);

  logic [3:0][143:0] pipe;

  // the answer is a pattern of the request itself, and zero in every other cycle
  always @(posedge clk) begin
    pipe[0] <= req_valid ? {req, ~req, req, ~req, 16'ha5a5} : 144'd0;
    pipe[1] <= pipe[0];
    pipe[2] <= pipe[1];
    pipe[3] <= pipe[2];
  end

  assign rsp = pipe[3];

endmodule
