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
  logic [31:0] c_q;
  logic [31:0] c_d1;
  logic [31:0] c_d2;
  logic use_sum_q;
  logic use_sum_d1;
  logic use_sum_d2;
  logic [31:0] product;
  logic [31:0] add_a_q;
  logic [31:0] add_b_q;

  // operand registers
  always_ff @(posedge clk) begin
    a_q <= {op_a[31] ^ negate, op_a[30:0]};
    b_q <= op_b;
    c_q <= op_c;
    use_sum_q <= use_sum;
  end

  rsu_fp_mul u_mul (
    .clk(clk),
    .a(a_q),
    .b(b_q),
    .y(product)
  );

  // addend follows the multiplier
  always_ff @(posedge clk) begin
    c_d1 <= c_q;
    c_d2 <= c_d1;
    use_sum_d1 <= use_sum_q;
    use_sum_d2 <= use_sum_d1;
  end

  // adder input register, end of A1
  always_ff @(posedge clk) begin
    add_a_q <= product;
    add_b_q <= use_sum_d2 ? sum_in : c_d2;
  end

  rsu_fp_add u_add (
    .clk(clk),
    .a(add_a_q),
    .b(add_b_q),
    .y(y)
  );

endmodule
