module rsu_fe_div #(
  parameter int TAG_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [25:0] in_remainder,
  input  logic [11:0] in_low,
  input  logic [25:0] in_divisor,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic [19:0] out_quotient,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 10;

  logic [STAGES:0] valid;
  logic [25:0] remainder [STAGES+1];
  logic [25:0] divisor [STAGES+1];
  logic [19:0] bits [STAGES+1];
  logic [TAG_WIDTH-1:0] tag [STAGES+1];
  logic input_clk;

  // inputs registered, so that the caller's select stays out of the first stage
  rsu_clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    remainder[0] <= in_remainder;
    divisor[0] <= in_divisor;
    bits[0] <= {in_low, 8'd0};
    tag[0] <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  // two restoring steps a stage, taken at once: the shifted remainder is compared with d, 2d and 3d
  // in parallel, so that no subtraction waits for another; dividend bits shift out of bits as
  // quotient bits shift in
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [27:0] shifted;
    logic [28:0] less_one;
    logic [28:0] less_two;
    logic [28:0] less_three;
    logic [1:0] digit;
    logic [25:0] next_remainder;
    logic stage_clk;
    logic [25:0] stage_remainder;
    logic [25:0] stage_divisor;
    logic [19:0] stage_bits;
    logic [TAG_WIDTH-1:0] stage_tag;

    assign shifted = {remainder[stage], bits[stage][19:18]};
    assign less_one = {1'b0, shifted} - {3'd0, divisor[stage]};
    assign less_two = {1'b0, shifted} - {2'd0, divisor[stage], 1'b0};
    assign less_three = {1'b0, shifted} - {3'd0, divisor[stage]} - {2'd0, divisor[stage], 1'b0};

    always_comb begin
      if (!less_three[28]) begin
        digit = 2'd3;
        next_remainder = less_three[25:0];
      end else if (!less_two[28]) begin
        digit = 2'd2;
        next_remainder = less_two[25:0];
      end else if (!less_one[28]) begin
        digit = 2'd1;
        next_remainder = less_one[25:0];
      end else begin
        digit = 2'd0;
        next_remainder = shifted[25:0];
      end
    end

    rsu_clock_gate u_stage_gate (
      .clk(clk),
      .enable(valid[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_remainder <= next_remainder;
      stage_divisor <= divisor[stage];
      stage_bits <= {bits[stage][17:0], digit};
      stage_tag <= tag[stage];
    end

    assign remainder[stage+1] = stage_remainder;
    assign divisor[stage+1] = stage_divisor;
    assign bits[stage+1] = stage_bits;
    assign tag[stage+1] = stage_tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[stage+1] <= 1'b0;
      end else begin
        valid[stage+1] <= valid[stage];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_quotient = bits[STAGES];
  assign out_tag = tag[STAGES];

endmodule
