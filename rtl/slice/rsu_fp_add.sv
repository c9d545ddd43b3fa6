module rsu_fp_add (
  input  logic clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam int LATENCY = 3;

  function automatic logic [4:0] leading_zeros(input logic [24:0] value);
    leading_zeros = 5'd25;
    for (int i = 0; i < 25; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(24 - i);
      end
    end
  endfunction

  // input register, with the exponent order and the alignment shift taken a cycle early
  logic [8:0] diff_ab;
  logic [8:0] diff_ba;
  logic [7:0] distance_next;
  logic sign_a;
  logic sign_b;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;
  logic [1:0] a_first_small;
  logic [1:0] a_first_big;
  logic a_first_near;
  logic close;
  logic [1:0][4:0] shift;
  logic kill;

  assign diff_ab = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign diff_ba = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign distance_next = diff_ab[8] ? diff_ba[7:0] : diff_ab[7:0];

  // Every order and shift bit is registered in copies of about a dozen loads each, because synthesis leaves one register driving the whole alignment.
  always_ff @(posedge clk) begin
    sign_a <= a[31];
    sign_b <= b[31];
    exp_a <= a[30:23];
    exp_b <= b[30:23];
    mant_a <= a[30:23] == 8'd0 ? 24'd0 : {1'b1, a[22:0]};
    mant_b <= b[30:23] == 8'd0 ? 24'd0 : {1'b1, b[22:0]};
    inf_a <= a[30:23] == 8'd255 && a[22:0] == 23'd0;
    inf_b <= b[30:23] == 8'd255 && b[22:0] == 23'd0;
    nan_a <= a[30:23] == 8'd255 && a[22:0] != 23'd0;
    nan_b <= b[30:23] == 8'd255 && b[22:0] != 23'd0;
    a_first_small <= {2{!diff_ab[8]}};
    a_first_big <= {2{!diff_ab[8]}};
    a_first_near <= !diff_ab[8];
    close <= diff_ab[8:1] == 8'd0 || diff_ba[8:1] == 8'd0;
    shift <= {2{distance_next[4:0]}};
    kill <= distance_next[7:5] != 3'd0;
  end

  // order by exponent alone, so equal exponents leave the sign of the difference open
  logic [7:0] exp_big;
  logic sign_big;
  logic [23:0] mant_big;
  logic [23:0] mant_small;
  logic subtract;

  assign exp_big = a_first_big[0] ? exp_a : exp_b;
  assign sign_big = a_first_big[0] ? sign_a : sign_b;
  assign mant_big[23:12] = a_first_big[0] ? mant_a[23:12] : mant_b[23:12];
  assign mant_big[11:0] = a_first_big[1] ? mant_a[11:0] : mant_b[11:0];
  assign mant_small[23:12] = a_first_small[0] ? mant_b[23:12] : mant_a[23:12];
  assign mant_small[11:0] = a_first_small[1] ? mant_b[11:0] : mant_a[11:0];
  assign subtract = sign_a ^ sign_b;

  // far path alignment
  // A shift of 26 to 31 clears the 26 bits anyway, so only a distance of 32 or more is killed.
  logic [25:0] shifted;
  logic [25:0] lost;
  logic sticky;
  logic [26:0] aligned;
  logic [27:3] far_x;
  logic [27:0] far_y;

  assign shifted[25:13] = kill ? 13'd0 : 13'({mant_small, 2'b00} >> shift[0] >> 13);
  assign shifted[12:0] = kill ? 13'd0 : 13'({mant_small, 2'b00} >> shift[1]);

  // sticky from the bits shifted out
  assign lost = {mant_small, 2'b00} & ~(26'h3ffffff << shift[1]);
  assign sticky = kill ? mant_small != 24'd0 : lost != 26'd0;
  assign aligned = {shifted, sticky};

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

  assign near = subtract && close;
  assign near_equal = {1'b0, mant_a, 1'b0} - {1'b0, mant_b, 1'b0};
  assign near_equal_reverse = {1'b0, mant_b, 1'b0} - {1'b0, mant_a, 1'b0};
  assign near_a_above = {1'b0, mant_a, 1'b0} - {2'b00, mant_b};
  assign near_b_above = {1'b0, mant_b, 1'b0} - {2'b00, mant_a};

  always_comb begin
    if (exp_a[0] == exp_b[0]) begin
      near_diff = near_equal[25] ? near_equal_reverse[24:0] : near_equal[24:0];
      near_sign = sign_a ^ near_equal[25];
    end else if (a_first_near) begin
      near_diff = near_a_above[24:0];
      near_sign = sign_a;
    end else begin
      near_diff = near_b_above[24:0];
      near_sign = sign_b;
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
    inf_sign_q <= inf_a ? sign_a : sign_b;
    zero_sign_q <= sign_a && sign_b;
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
