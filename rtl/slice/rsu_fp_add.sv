module rsu_fp_add (
  input  logic clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  function automatic logic [4:0] leading_zeros(input logic [24:0] value);
    leading_zeros = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(24 - i);
      end
    end
  endfunction

  function automatic logic [4:0] trailing_zeros(input logic [25:0] value);
    trailing_zeros = 5'd26;
    for (int i = 25; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros = 5'(i);
      end
    end
  endfunction

  // operand classes
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign inf_a = exp_a == 8'd255 && a[22:0] == 23'd0;
  assign inf_b = exp_b == 8'd255 && b[22:0] == 23'd0;
  assign nan_a = exp_a == 8'd255 && a[22:0] != 23'd0;
  assign nan_b = exp_b == 8'd255 && b[22:0] != 23'd0;
  assign mant_a = exp_a == 8'd0 ? 24'd0 : {1'b1, a[22:0]};
  assign mant_b = exp_b == 8'd0 ? 24'd0 : {1'b1, b[22:0]};

  // order by exponent alone, so equal exponents leave the sign of the difference open
  logic [8:0] diff_ab;
  logic [8:0] diff_ba;
  logic a_first;
  logic [7:0] distance;
  logic [7:0] exp_big;
  logic sign_big;
  logic [23:0] mant_big;
  logic subtract;

  assign diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
  assign diff_ba = {1'b0, exp_b} - {1'b0, exp_a};
  assign a_first = !diff_ab[8];
  assign distance = a_first ? diff_ab[7:0] : diff_ba[7:0];
  assign exp_big = a_first ? exp_a : exp_b;
  assign sign_big = a_first ? a[31] : b[31];
  assign mant_big = a_first ? mant_a : mant_b;
  assign subtract = a[31] ^ b[31];

  // far path alignment, both ways at once so the exponent order only picks the result
  logic [4:0] shift_ab;
  logic [4:0] shift_ba;
  logic [25:0] shifted_a;
  logic [25:0] shifted_b;
  logic [4:0] zeros_a;
  logic [4:0] zeros_b;
  logic sticky_a;
  logic sticky_b;
  logic [26:0] aligned;
  logic [27:3] far_x;
  logic [27:0] far_y;

  assign shift_ab = diff_ab[7:0] > 8'd26 ? 5'd26 : diff_ab[4:0];
  assign shift_ba = diff_ba[7:0] > 8'd26 ? 5'd26 : diff_ba[4:0];
  assign shifted_b = {mant_b, 2'b00} >> shift_ab;
  assign shifted_a = {mant_a, 2'b00} >> shift_ba;

  // a bit is lost when the shift passes the trailing zeros
  assign zeros_a = trailing_zeros({mant_a, 2'b00});
  assign zeros_b = trailing_zeros({mant_b, 2'b00});
  assign sticky_b = mant_b != 24'd0 && diff_ab[7:0] > 8'(zeros_b);
  assign sticky_a = mant_a != 24'd0 && diff_ba[7:0] > 8'(zeros_a);
  assign aligned = a_first ? {shifted_b, sticky_b} : {shifted_a, sticky_a};

  // a subtraction is doubled so both operations normalize into the same two binades
  assign far_x = subtract ? {mant_big, 1'b0} : {1'b0, mant_big};
  assign far_y = subtract ? {~aligned, 1'b1} : {1'b0, aligned};

  // near path, one difference for each order that can cancel
  // The exponents' low bits pick the difference, which is right because the near result is taken only at distance 0 or 1.
  logic near;
  logic [25:0] near_equal;
  logic [25:0] near_equal_reverse;
  logic [25:0] near_a_above;
  logic [25:0] near_b_above;
  logic [24:0] near_diff;
  logic near_sign;

  assign near = subtract && distance <= 8'd1;
  assign near_equal = {1'b0, mant_a, 1'b0} - {1'b0, mant_b, 1'b0};
  assign near_equal_reverse = {1'b0, mant_b, 1'b0} - {1'b0, mant_a, 1'b0};
  assign near_a_above = {1'b0, mant_a, 1'b0} - {2'b00, mant_b};
  assign near_b_above = {1'b0, mant_b, 1'b0} - {2'b00, mant_a};

  always_comb begin
    if (exp_a[0] == exp_b[0]) begin
      near_diff = near_equal[25] ? near_equal_reverse[24:0] : near_equal[24:0];
      near_sign = a[31] ^ near_equal[25];
    end else if (a_first) begin
      near_diff = near_a_above[24:0];
      near_sign = a[31];
    end else begin
      near_diff = near_b_above[24:0];
      near_sign = b[31];
    end
  end

  // first stage register
  logic nan_q;
  logic inf_q;
  logic inf_sign_q;
  logic zero_sign_q;
  logic subtract_q;
  logic near_q;
  logic sign_big_q;
  logic [7:0] exp_big_q;
  logic [27:3] far_x_q;
  logic [27:0] far_y_q;
  logic [24:0] near_diff_q;
  logic near_sign_q;

  always_ff @(posedge clk) begin
    nan_q <= nan_a || nan_b || (inf_a && inf_b && subtract);
    inf_q <= inf_a || inf_b;
    inf_sign_q <= inf_a ? a[31] : b[31];
    zero_sign_q <= a[31] && b[31];
    subtract_q <= subtract;
    near_q <= near;
    sign_big_q <= sign_big;
    exp_big_q <= exp_big;
    far_x_q <= far_x;
    far_y_q <= far_y;
    near_diff_q <= near_diff;
    near_sign_q <= near_sign;
  end

  // far path rounded sums
  logic [27:0] far_low;
  logic [27:0] far_high;
  logic far_up;
  logic [22:0] far_frac;
  logic [8:0] far_exp;

  assign far_low = {far_x_q, 3'd0} + far_y_q + (subtract_q ? 28'd5 : 28'd4);
  assign far_high = {far_x_q, 3'd0} + far_y_q + (subtract_q ? 28'd9 : 28'd8);
  assign far_up = far_low[27];

  always_comb begin
    if (far_up) begin
      far_frac = {far_high[26:5], far_high[4] && far_high[3:0] != 4'd0};
    end else begin
      far_frac = {far_low[25:4], far_low[3] && far_low[2:0] != 3'd0};
    end
  end

  assign far_exp = {1'b0, exp_big_q} + 9'(far_up) - 9'(subtract_q);

  // near path normalization
  logic [4:0] near_shift;
  logic [24:0] near_norm;
  logic [8:0] near_exp;
  logic near_zero;
  logic near_tiny;

  assign near_shift = leading_zeros(near_diff_q);
  assign near_norm = near_diff_q << near_shift;
  assign near_exp = {1'b0, exp_big_q} - {4'd0, near_shift};
  assign near_zero = near_diff_q == 25'd0;
  assign near_tiny = near_exp[8] || near_exp == 9'd0;

  // the near result is taken only after a cancellation, otherwise the far path has the rounding
  logic take_near;

  assign take_near = near_q && !near_diff_q[24];

  // pack
  always_ff @(posedge clk) begin
    if (nan_q) begin
      y <= 32'h7fc00000;
    end else if (inf_q) begin
      y <= {inf_sign_q, 8'hff, 23'd0};
    end else if (take_near) begin
      if (near_zero) begin
        y <= {zero_sign_q, 31'd0};
      end else if (near_tiny) begin
        y <= {near_sign_q, 31'd0};
      end else begin
        y <= {near_sign_q, near_exp[7:0], near_norm[23:1]};
      end
    end else if (far_exp == 9'd0) begin
      y <= {zero_sign_q, 31'd0};
    end else if (far_exp == 9'd255) begin
      y <= {sign_big_q, 8'hff, 23'd0};
    end else begin
      y <= {sign_big_q, far_exp[7:0], far_frac};
    end
  end

endmodule
