module rsu_fe_mul #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 16,
  parameter int SPLIT = 8
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH = B_WIDTH - SPLIT;

  logic signed [A_WIDTH+SPLIT:0] low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic signed [SPLIT:0] b_low;
  logic signed [HIGH_WIDTH-1:0] b_high;

  // b splits into an unsigned low part and a signed high part, one partial product each
  assign b_low = $signed({1'b0, b[SPLIT-1:0]});
  assign b_high = b[B_WIDTH-1:SPLIT];

  always_ff @(posedge clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
  end

  always_ff @(posedge clk) begin
    product <= (A_WIDTH+B_WIDTH)'(high_product) * (2 ** SPLIT) + (A_WIDTH+B_WIDTH)'(low_product);
  end

endmodule
