module rsu_fp_recip (
  input  logic clk,
  input  logic [31:0] a,
  output logic [31:0] y
);

  // cycles from a to y
  localparam int LATENCY = 6;

  // result classes
  localparam logic [1:0] KIND_FINITE = 2'd0;
  localparam logic [1:0] KIND_INF = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  typedef logic [16:0] intercept_table_t [64];
  typedef logic [11:0] slope_table_t [64];

  // chord of 1/m over each of 64 segments of [1, 2), intercept in Q1.16 and slope in Q0.12
  function automatic intercept_table_t intercept_table();
    intercept_table_t entries;
    for (int i = 0; i < 64; i++) begin
      entries[i] = 17'((2 ** 23 + 64 + i) / (128 + 2 * i));
    end
    return entries;
  endfunction

  function automatic slope_table_t slope_table();
    slope_table_t entries;
    for (int i = 0; i < 64; i++) begin
      entries[i] = 12'((2 ** 25 + (64 + i) * (65 + i)) / (2 * (64 + i) * (65 + i)));
    end
    return entries;
  endfunction

  localparam intercept_table_t INTERCEPT = intercept_table();
  localparam slope_table_t SLOPE = slope_table();

  // operand class and result exponent
  logic [7:0] exp_a;
  logic [22:0] frac_a;
  logic frac_zero;
  logic [1:0] kind;
  logic [8:0] exp_result;

  assign exp_a = a[30:23];
  assign frac_a = a[22:0];
  assign frac_zero = frac_a == 23'd0;

  always_comb begin
    if (exp_a == 8'd0) begin
      kind = KIND_INF;
    end else if (exp_a == 8'd255) begin
      kind = frac_zero ? KIND_ZERO : KIND_NAN;
    end else begin
      kind = KIND_FINITE;
    end
  end

  // a power of two inverts exactly, any other significand gives a quotient below one
  assign exp_result = (frac_zero ? 9'd254 : 9'd253) - {1'b0, exp_a};

  // stage 0, segment lookup
  logic [16:0] intercept_0;
  logic [11:0] slope_0;
  logic sign_0;
  logic [1:0] kind_0;
  logic exact_0;
  logic [8:0] exp_0;
  logic [22:0] frac_0;

  always_ff @(posedge clk) begin
    sign_0 <= a[31];
    kind_0 <= kind;
    exact_0 <= frac_zero;
    exp_0 <= exp_result;
    frac_0 <= frac_a;
    intercept_0 <= INTERCEPT[frac_a[22:17]];
    slope_0 <= SLOPE[frac_a[22:17]];
  end

  // stage 1, chord estimate y0
  logic [21:0] chord_drop;
  logic sign_1;
  logic [1:0] kind_1;
  logic exact_1;
  logic [8:0] exp_1;
  logic [22:0] frac_1;
  logic [16:0] estimate_1;

  // ten bits of the offset are enough for the slope term, since the newton step absorbs the error
  assign chord_drop = slope_0 * frac_0[16:7];

  always_ff @(posedge clk) begin
    sign_1 <= sign_0;
    kind_1 <= kind_0;
    exact_1 <= exact_0;
    exp_1 <= exp_0;
    frac_1 <= frac_0;
    estimate_1 <= intercept_0 - 17'(chord_drop[21:12]);
  end

  // stage 2, error 1 - m y0
  logic [26:0] product_low;
  logic sign_2;
  logic [1:0] kind_2;
  logic exact_2;
  logic [8:0] exp_2;
  logic [22:0] frac_2;
  logic [16:0] estimate_2;
  logic signed [16:0] error_2;

  assign product_low = {1'b1, frac_1} * estimate_1;

  // the complement stands in for the negation, and the missing 2^-39 is far below the error budget
  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    kind_2 <= kind_1;
    exact_2 <= exact_1;
    exp_2 <= exp_1;
    frac_2 <= frac_1;
    estimate_2 <= estimate_1;
    error_2 <= ~product_low[26:10];
  end

  // stage 3, newton step y0 + y0 e
  logic signed [32:0] correction;
  logic [29:0] refined;
  logic sign_3;
  logic [1:0] kind_3;
  logic exact_3;
  logic [8:0] exp_3;
  logic [22:0] frac_3;
  logic [23:0] quotient_3;

  // y0 is cut to 15 bits in the product, since e is below 2^-13
  assign correction = $signed({1'b0, estimate_2[16:2]}) * error_2;
  assign refined = {estimate_2, 13'd0} + 30'(correction >>> 14);

  always_ff @(posedge clk) begin
    sign_3 <= sign_2;
    kind_3 <= kind_2;
    exact_3 <= exact_2;
    exp_3 <= exp_2;
    frac_3 <= frac_2;
    quotient_3 <= refined[28:5];
  end

  // stage 4, the truncated quotient q is within one unit, so the sign of 2 - m (q + 1/2) picks q or q + 1
  logic [26:0] midpoint_check;
  logic [22:0] frac_result;

  logic sign_4;
  logic [1:0] kind_4;
  logic exact_4;
  logic [8:0] exp_4;
  logic round_up_4;
  logic [22:0] quotient_4;
  logic [22:0] quotient_up_4;

  assign midpoint_check = {1'b1, frac_3} * {quotient_3, 1'b1};

  always_ff @(posedge clk) begin
    sign_4 <= sign_3;
    kind_4 <= kind_3;
    exact_4 <= exact_3;
    exp_4 <= exp_3;
    round_up_4 <= midpoint_check[26];
    quotient_4 <= quotient_3[22:0];
    quotient_up_4 <= quotient_3[22:0] + 23'd1;
  end

  // stage 5, pack
  assign frac_result = round_up_4 ? quotient_up_4 : quotient_4;

  always_ff @(posedge clk) begin
    case (kind_4)
      KIND_INF: y <= {sign_4, 8'hff, 23'd0};
      KIND_ZERO: y <= {sign_4, 31'd0};
      KIND_NAN: y <= 32'h7fc00000;
      default: begin
        if (exp_4[8] || exp_4 == 9'd0) begin
          y <= {sign_4, 31'd0};
        end else if (exact_4) begin
          y <= {sign_4, exp_4[7:0], 23'd0};
        end else begin
          y <= {sign_4, exp_4[7:0], frac_result};
        end
      end
    endcase
  end

endmodule
