module rsu_fe_bilinear (
  input  logic clk,
  input  logic scan_en,
  input  logic [3:0] stage_enable,
  input  logic signed_values,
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

  logic signed [12:0] left_top;
  logic signed [12:0] left_bottom;
  logic signed [13:0] step_top;
  logic signed [13:0] step_bottom;
  logic [7:0] frac_x_held;
  logic [7:0] frac_y_held;

  logic signed [21:0] top;
  logic signed [21:0] bottom;
  logic [7:0] frac_y_late;

  logic signed [21:0] top_held;
  logic signed [22:0] step_vertical;
  logic [7:0] frac_y_last;
  logic [3:0] stage_clk;

  assign extended0 = {signed_values & value0[11], value0};
  assign extended1 = {signed_values & value1[11], value1};
  assign extended2 = {signed_values & value2[11], value2};
  assign extended3 = {signed_values & value3[11], value3};

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    rsu_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // horizontal differences
  always_ff @(posedge stage_clk[0]) begin
    left_top <= extended0;
    left_bottom <= extended2;
    step_top <= 14'(extended1) - 14'(extended0);
    step_bottom <= 14'(extended3) - 14'(extended2);
    frac_x_held <= frac_x;
    frac_y_held <= frac_y;
  end

  // horizontal pass, exact in 256ths
  always_ff @(posedge stage_clk[1]) begin
    top <= 22'(left_top) * 256 + 22'($signed({1'b0, frac_x_held}) * step_top);
    bottom <= 22'(left_bottom) * 256 + 22'($signed({1'b0, frac_x_held}) * step_bottom);
    frac_y_late <= frac_y_held;
  end

  // vertical difference
  always_ff @(posedge stage_clk[2]) begin
    top_held <= top;
    step_vertical <= 23'(bottom) - 23'(top);
    frac_y_last <= frac_y_late;
  end

  // vertical pass, exact in 65536ths
  always_ff @(posedge stage_clk[3]) begin
    result <= 29'(32'(top_held) * 256 + 32'($signed({1'b0, frac_y_last}) * step_vertical));
  end

endmodule
