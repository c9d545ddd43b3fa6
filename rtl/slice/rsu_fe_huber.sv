module rsu_fe_huber #(
  parameter int SIDE_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [16:0] in_high,
  input  logic [13:0] in_low,
  input  logic [16:0] in_divisor,
  input  logic in_inlier,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic done,
  output logic [14:0] weight,
  output logic [SIDE_WIDTH-1:0] side
);

  logic active;
  logic [2:0] step_count;
  logic [16:0] remainder;
  logic [16:0] divisor;
  logic [13:0] bits;
  logic inlier;
  logic saturate;

  logic [17:0] first_shifted;
  logic [17:0] first_difference;
  logic [16:0] first_remainder;
  logic first_bit;
  logic [17:0] second_shifted;
  logic [17:0] second_difference;
  logic [16:0] second_remainder;
  logic second_bit;
  logic operand_clk;
  logic step_clk;

  // two restoring steps a cycle, seven cycles for the fourteen weight bits
  assign first_shifted = {remainder, bits[13]};
  assign first_difference = first_shifted - {1'b0, divisor};
  assign first_bit = !first_difference[17];
  assign first_remainder = first_bit ? first_difference[16:0] : first_shifted[16:0];

  assign second_shifted = {first_remainder, bits[12]};
  assign second_difference = second_shifted - {1'b0, divisor};
  assign second_bit = !second_difference[17];
  assign second_remainder = second_bit ? second_difference[16:0] : second_shifted[16:0];

  rsu_clock_gate u_operand_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    divisor <= in_divisor;
    inlier <= in_inlier;
    side <= in_side;
  end

  rsu_clock_gate u_step_gate (
    .clk(clk),
    .enable(start | active),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= in_high;
      bits <= in_low;
    end else begin
      remainder <= second_remainder;
      bits <= {bits[11:0], first_bit, second_bit};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step_count <= '0;
      done <= 1'b0;
    end else begin
      done <= active & (step_count == 3'd6);
      if (start) begin
        active <= 1'b1;
        step_count <= '0;
      end else if (active) begin
        active <= step_count != 3'd6;
        step_count <= step_count + 1'b1;
      end
    end
  end

  // the compare waits for the first step so that it starts from registers
  always_ff @(posedge clk) begin
    if (active & (step_count == 3'd0)) begin
      saturate <= remainder >= divisor;
    end
  end

  // a quotient that would reach one is held just below it
  always_comb begin
    if (inlier) begin
      weight = 15'd16384;
    end else if (saturate) begin
      weight = 15'd16383;
    end else begin
      weight = {1'b0, bits};
    end
  end

endmodule
