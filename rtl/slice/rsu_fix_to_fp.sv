module rsu_fix_to_fp #(
  parameter int WIDTH = 48,
  parameter int FRAC = 16
) (
  input  logic clk,
  input  logic signed [WIDTH-1:0] a,
  output logic [31:0] y
);

  // the format must stay inside the normal range, so no overflow or underflow check is built
  if (WIDTH < 2 || WIDTH - 1 - FRAC > 127 || FRAC > 126) begin : g_format_check
    $fatal(1, "rsu_fix_to_fp: WIDTH %0d and FRAC %0d leave the FP32 normal range", WIDTH, FRAC);
  end

  localparam int SPAN = WIDTH < 25 ? 25 : WIDTH;
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  function automatic logic [COUNT_BITS-1:0] leading_zeros(input logic [WIDTH-1:0] value);
    leading_zeros = COUNT_BITS'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        leading_zeros = COUNT_BITS'(WIDTH - 1 - i);
      end
    end
  endfunction

  // magnitude and its leading zeros
  logic [WIDTH-1:0] magnitude;

  assign magnitude = a[WIDTH-1] ? WIDTH'(-a) : WIDTH'(a);

  // first stage register, without the top bit, which the shift always pushes out
  logic sign_q;
  logic [WIDTH-2:0] magnitude_q;
  logic [COUNT_BITS-1:0] zeros_q;

  always_ff @(posedge clk) begin
    sign_q <= a[WIDTH-1];
    magnitude_q <= magnitude[WIDTH-2:0];
    zeros_q <= leading_zeros(magnitude);
  end

  // normalize and round
  logic [SPAN-2:0] normalized;
  logic [22:0] frac;
  logic guard;
  logic sticky;
  logic round_up;
  logic [7:0] exponent;
  logic [30:0] rounded;

  assign normalized = ((SPAN - 1)'(magnitude_q) << (SPAN - WIDTH)) << zeros_q;
  assign frac = normalized[SPAN-2 -: 23];
  assign guard = normalized[SPAN-25];
  assign sticky = SPAN > 25 && (normalized & ~({(SPAN - 1){1'b1}} << (SPAN - 25))) != '0;
  assign round_up = guard && (sticky || frac[0]);
  assign exponent = 8'(127 + WIDTH - 1 - FRAC) - 8'(zeros_q);
  assign rounded = {exponent, frac} + 31'(round_up);

  // pack
  always_ff @(posedge clk) begin
    if (zeros_q == COUNT_BITS'(WIDTH)) begin
      y <= 32'd0;
    end else begin
      y <= {sign_q, rounded};
    end
  end

endmodule
