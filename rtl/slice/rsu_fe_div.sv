module rsu_fe_div #(
  parameter int TAG_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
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

  assign valid[0] = in_valid;
  assign remainder[0] = in_remainder;
  assign divisor[0] = in_divisor;
  assign bits[0] = {in_low, 8'd0};
  assign tag[0] = in_tag;

  // two restoring steps a stage; dividend bits shift out of bits as quotient bits shift in
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [26:0] first_shifted;
    logic [26:0] first_difference;
    logic [25:0] first_remainder;
    logic first_bit;
    logic [26:0] second_shifted;
    logic [26:0] second_difference;
    logic [25:0] second_remainder;
    logic second_bit;

    assign first_shifted = {remainder[stage], bits[stage][19]};
    assign first_difference = first_shifted - {1'b0, divisor[stage]};
    assign first_bit = !first_difference[26];
    assign first_remainder = first_bit ? first_difference[25:0] : first_shifted[25:0];

    assign second_shifted = {first_remainder, bits[stage][18]};
    assign second_difference = second_shifted - {1'b0, divisor[stage]};
    assign second_bit = !second_difference[26];
    assign second_remainder = second_bit ? second_difference[25:0] : second_shifted[25:0];

    always_ff @(posedge clk) begin
      remainder[stage+1] <= second_remainder;
      divisor[stage+1] <= divisor[stage];
      bits[stage+1] <= {bits[stage][17:0], first_bit, second_bit};
      tag[stage+1] <= tag[stage];
    end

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
