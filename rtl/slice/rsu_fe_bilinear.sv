module rsu_fe_bilinear #(
  parameter bit SIGNED = 1'b1
) (
  input  logic clk,
  input  logic [11:0] value0,
  input  logic [11:0] value1,
  input  logic [11:0] value2,
  input  logic [11:0] value3,
  input  logic [7:0] frac_x,
  input  logic [7:0] frac_y,
  output logic signed [28:0] result
);

  logic signed [12:0] extended0;
  logic signed [12:0] extended1;
  logic signed [12:0] extended2;
  logic signed [12:0] extended3;
  logic signed [8:0] weight_x;
  logic signed [8:0] weight_y;
  logic signed [21:0] top;
  logic signed [21:0] bottom;
  logic [7:0] frac_y_held;
  logic signed [22:0] vertical_difference;

  assign extended0 = {SIGNED & value0[11], value0};
  assign extended1 = {SIGNED & value1[11], value1};
  assign extended2 = {SIGNED & value2[11], value2};
  assign extended3 = {SIGNED & value3[11], value3};
  assign weight_x = $signed({1'b0, frac_x});
  assign weight_y = $signed({1'b0, frac_y_held});

  // horizontal pass, exact in 256ths
  always_ff @(posedge clk) begin
    top <= 22'(extended0) * 256 + 22'(weight_x * (22'(extended1) - 22'(extended0)));
    bottom <= 22'(extended2) * 256 + 22'(weight_x * (22'(extended3) - 22'(extended2)));
    frac_y_held <= frac_y;
  end

  // vertical pass, exact in 65536ths
  assign vertical_difference = 23'(bottom) - 23'(top);

  always_ff @(posedge clk) begin
    result <= 29'(32'(top) * 256 + 32'(weight_y * vertical_difference));
  end

endmodule
