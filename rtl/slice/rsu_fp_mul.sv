module rsu_fp_mul (
  input  logic clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [22:0] b_copy,
  output logic [31:0] y
);

  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] w, input logic [47:0] z);
    return x ^ w ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] w, input logic [47:0] z);
    return {(x[46:0] & w[46:0]) | (x[46:0] & z[46:0]) | (w[46:0] & z[46:0]), 1'b0};
  endfunction

  // operand classes
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic zero_a;
  logic zero_b;
  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign inf_a = exp_a == 8'd255 && a[22:0] == 23'd0;
  assign inf_b = exp_b == 8'd255 && b[22:0] == 23'd0;
  assign nan_a = exp_a == 8'd255 && a[22:0] != 23'd0;
  assign nan_b = exp_b == 8'd255 && b[22:0] != 23'd0;

  // radix-4 booth rows
  logic [23:0] mant_a;
  logic [1:0][26:0] recode;
  logic [2:0] triplet [2][13];
  logic [1:0][12:0] digit_negative;
  logic [1:0][12:0] digit_one;
  logic [1:0][12:0] digit_two;
  logic [24:0] digit_one_mask;
  logic [24:0] digit_two_mask;
  logic [24:0] digit_negative_mask;
  logic [24:0] field [13];
  logic [47:0] row [13];

  assign mant_a = {1'b1, a[22:0]};
  assign recode[0] = {3'b001, b[22:0], 1'b0};
  assign recode[1] = {3'b001, b_copy, 1'b0};

  // The significand comes twice, one copy recoded for each half of the rows, because one register and one digit gate would each drive about 25 loads.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 13; j++) begin
        triplet[c][j] = recode[c][2 * j +: 3];
        digit_negative[c][j] = triplet[c][j][2] && !(triplet[c][j][1] && triplet[c][j][0]);
        digit_one[c][j] = triplet[c][j][1] ^ triplet[c][j][0];
        digit_two[c][j] = triplet[c][j] == 3'b100 || triplet[c][j] == 3'b011;
      end
    end
    for (int j = 0; j < 13; j++) begin
      digit_one_mask = {{13{digit_one[0][j]}}, {12{digit_one[1][j]}}};
      digit_two_mask = {{13{digit_two[0][j]}}, {12{digit_two[1][j]}}};
      digit_negative_mask = {{13{digit_negative[0][j]}}, {12{digit_negative[1][j]}}};
      field[j] = (digit_one_mask & {1'b0, mant_a}) | (digit_two_mask & {mant_a, 1'b0});
      field[j] = field[j] ^ digit_negative_mask;
    end
  end

  // the sign of each row is folded into a constant prefix, and its two's complement bit rides in the next row
  always_comb begin
    row[0] = {20'd0, !digit_negative[0][0], digit_negative[0][0], digit_negative[0][0], field[0]};
    for (int j = 1; j < 13; j++) begin
      row[j] = 48'({1'b1, !digit_negative[0][j], field[j]}) << (2 * j);
      row[j][2 * j - 2] = digit_negative[1][j - 1];
    end
  end

  // carry-save reduction to two rows
  logic [47:0] sum1 [4];
  logic [47:0] carry1 [4];
  logic [47:0] sum2 [3];
  logic [47:0] carry2 [3];
  logic [47:0] sum3 [2];
  logic [47:0] carry3 [2];
  logic [47:0] sum4;
  logic [47:0] carry4;
  logic [47:0] sum5;
  logic [47:0] carry5;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum1[k] = csa_sum(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
      carry1[k] = csa_carry(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
    end
  end

  assign sum2[0] = csa_sum(sum1[0], carry1[0], sum1[1]);
  assign carry2[0] = csa_carry(sum1[0], carry1[0], sum1[1]);
  assign sum2[1] = csa_sum(carry1[1], sum1[2], carry1[2]);
  assign carry2[1] = csa_carry(carry1[1], sum1[2], carry1[2]);
  assign sum2[2] = csa_sum(sum1[3], carry1[3], row[12]);
  assign carry2[2] = csa_carry(sum1[3], carry1[3], row[12]);

  assign sum3[0] = csa_sum(sum2[0], carry2[0], sum2[1]);
  assign carry3[0] = csa_carry(sum2[0], carry2[0], sum2[1]);
  assign sum3[1] = csa_sum(carry2[1], sum2[2], carry2[2]);
  assign carry3[1] = csa_carry(carry2[1], sum2[2], carry2[2]);

  assign sum4 = csa_sum(sum3[0], carry3[0], sum3[1]);
  assign carry4 = csa_carry(sum3[0], carry3[0], sum3[1]);

  assign sum5 = csa_sum(sum4, carry4, carry3[1]);
  assign carry5 = csa_carry(sum4, carry4, carry3[1]);

  // first stage register
  logic sign_q;
  logic nan_q;
  logic inf_q;
  logic zero_q;
  logic signed [9:0] exponent_q;
  logic [47:0] sum_q;
  logic [47:7] carry_high_q;
  logic carry_five_q;

  always_ff @(posedge clk) begin
    sign_q <= a[31] ^ b[31];
    nan_q <= nan_a || nan_b || (inf_a && zero_b) || (inf_b && zero_a);
    inf_q <= inf_a || inf_b;
    zero_q <= zero_a || zero_b;
    exponent_q <= $signed({2'b00, exp_a}) + $signed({2'b00, exp_b}) - 10'sd127;
    sum_q <= sum5;
    carry_high_q <= carry5[47:7];
    carry_five_q <= carry5[5];
  end

  // carry bits 0 to 4 and 6 are always zero after the tree, so they have no register
  logic [47:0] carry_q;

  assign carry_q = {carry_high_q, 1'b0, carry_five_q, 5'd0};

  // rounding injected for both normalizations
  logic [47:0] round_low;
  logic [47:0] round_high;
  logic carry_up;
  logic tie_low;
  logic tie_high;
  logic [22:0] frac;

  assign round_low = sum_q + carry_q + 48'h00_0000_40_0000;
  assign round_high = sum_q + carry_q + 48'h00_0000_80_0000;
  assign carry_up = round_low[47];
  assign tie_low = round_low[22:0] == 23'd0;
  assign tie_high = round_high[23:0] == 24'd0;

  always_comb begin
    if (carry_up) begin
      frac = {round_high[46:25], round_high[24] && !tie_high};
    end else begin
      frac = {round_low[45:24], round_low[23] && !tie_low};
    end
  end

  // exponent range for both normalizations, so the carry only selects
  logic [7:0] exp_next;
  logic overflow;
  logic underflow;
  logic up_to_normal;

  assign exp_next = exponent_q[7:0] + 8'd1;
  assign overflow = carry_up ? exponent_q >= 10'sd254 : exponent_q >= 10'sd255;
  assign underflow = carry_up ? exponent_q <= -10'sd1 : exponent_q <= 10'sd0;

  // a product that rounds to the smallest normal at subnormal precision is kept, although 24 bits would round it below
  assign up_to_normal = exponent_q == 10'sd0 && round_high[47];

  // pack
  always_ff @(posedge clk) begin
    if (nan_q) begin
      y <= 32'h7fc00000;
    end else if (inf_q || overflow) begin
      y <= {sign_q, 8'hff, 23'd0};
    end else if (zero_q || (underflow && !up_to_normal)) begin
      y <= {sign_q, 31'd0};
    end else if (underflow) begin
      y <= {sign_q, 8'd1, 23'd0};
    end else begin
      y <= {sign_q, carry_up ? exp_next : exponent_q[7:0], frac};
    end
  end

endmodule
