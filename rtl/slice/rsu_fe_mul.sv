module rsu_fe_mul #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 16,
  parameter int SLICES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICE = (B_WIDTH + SLICES - 1) / SLICES;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH-1:0] a_held;
  logic signed [SLICES*SLICE-1:0] b_held;
  logic signed [A_WIDTH+SLICE:0] partial [SLICES];
  logic signed [PRODUCT_WIDTH-1:0] total;
  logic operand_valid;
  logic partial_valid;
  logic operand_clk;
  logic partial_clk;
  logic product_clk;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
    end
  end

  // operands are registered so that the callers' selects stay out of the product cycle
  rsu_clock_gate u_operand_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_held <= a;
    b_held <= (SLICES*SLICE)'(b);
  end

  rsu_clock_gate u_partial_gate (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  // b splits into unsigned low slices and a signed top slice, one partial product each
  for (genvar part = 0; part < SLICES; part++) begin : g_part
    logic signed [SLICE:0] b_part;

    if (part == SLICES - 1) begin : g_top
      assign b_part = (SLICE+1)'(signed'(b_held[SLICES*SLICE-1 -: SLICE]));
    end else begin : g_low
      assign b_part = $signed({1'b0, b_held[part*SLICE +: SLICE]});
    end

    always_ff @(posedge partial_clk) begin
      partial[part] <= a_held * b_part;
    end
  end

  always_comb begin
    total = '0;
    for (int part = 0; part < SLICES; part++) begin
      total = total + (PRODUCT_WIDTH'(partial[part]) <<< (part * SLICE));
    end
  end

  rsu_clock_gate u_product_gate (
    .clk(clk),
    .enable(partial_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= total;
  end

endmodule
