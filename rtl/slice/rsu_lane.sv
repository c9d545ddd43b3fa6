module rsu_lane (
  input  logic clk,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,
  input  logic [31:0] op_c,
  input  logic negate,
  input  logic use_sum,
  input  logic [31:0] sum_in,
  output logic [31:0] y
);

  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [22:0] b_copy_q;
  logic [31:0] c_q;
  logic [31:0] c_d1;
  logic [31:0] c_d2;
  logic use_sum_q;
  logic use_sum_d1;
  logic use_sum_d2;
  logic [31:0] product;

  // operand registers
  always_ff @(posedge clk) begin
    a_q <= {op_a[31] ^ negate, op_a[30:0]};
    b_q <= op_b;
    b_copy_q <= op_b[22:0];
    c_q <= op_c;
    use_sum_q <= use_sum;
  end

  rsu_fp_mul u_mul (
    .clk(clk),
    .a(a_q),
    .b(b_q),
    .b_copy(b_copy_q),
    .y(product)
  );

  // addend follows the multiplier
  always_ff @(posedge clk) begin
    c_d1 <= c_q;
    c_d2 <= c_d1;
    use_sum_d1 <= use_sum_q;
    use_sum_d2 <= use_sum_d1;
  end

  // the adder's input register ends A1
  rsu_fp_add u_add (
    .clk(clk),
    .a(product),
    .b(use_sum_d2 ? sum_in : c_d2),
    .y(y)
  );

endmodule
