module rsu_fe_sums (
  input  logic clk,
  input  logic rst_n,
  input  logic pixel_load,
  input  logic [14:0] pixel_weight,
  input  logic signed [21:0] pixel_gradient_x,
  input  logic signed [21:0] pixel_gradient_y,
  input  logic signed [27:0] pixel_residual,
  input  logic [7:0] pixel_byte,
  input  logic pixel_last,
  output logic sums_done,
  output logic [14:0][45:0] sums
);

  localparam int SXX = 0;
  localparam int SXY = 1;
  localparam int SYY = 2;
  localparam int SXA = 3;
  localparam int SXB = 4;
  localparam int SYA = 5;
  localparam int SYB = 6;
  localparam int SAA = 7;
  localparam int SAB = 8;
  localparam int SBB = 9;
  localparam int SRX = 10;
  localparam int SRY = 11;
  localparam int SRA = 12;
  localparam int SRB = 13;
  localparam int SRR = 14;
  localparam int PHASES = 13;

  logic [PHASES-1:0] phase;
  logic [PHASES-1:0] last_phase;

  logic [14:0] weight_a;
  logic signed [21:0] gradient_x_a;
  logic signed [21:0] gradient_y_a;
  logic signed [27:0] residual_a;
  logic [7:0] byte_a;

  logic signed [21:0] gradient_x_b;
  logic signed [21:0] gradient_y_b;
  logic signed [27:0] residual_b;
  logic [7:0] byte_b;

  logic signed [15:0] scale_a;
  logic signed [27:0] scale_b;
  logic signed [43:0] scale_product;
  logic signed [26:0] weighted_x;
  logic signed [26:0] weighted_y;
  logic signed [26:0] weighted_r;
  logic [22:0] weight_byte;

  logic signed [26:0] main_a;
  logic signed [27:0] main_b;
  logic signed [54:0] main_product;
  logic signed [26:0] byte_lane_a;
  logic signed [8:0] byte_lane_b;
  logic signed [35:0] byte_product;

  logic signed [45:0] accumulator [15];
  logic [14:0] update;
  logic [14:0] update_last;
  logic signed [45:0] update_value [15];

  logic signed [45:0] main_lane_sum;
  logic signed [45:0] byte_lane_sum;
  logic signed [45:0] trivial_lane_sum;

  // phase of the pixel in flight; pixels are at least six cycles apart, and every lane and operand
  // select below uses each phase slot modulo six once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      last_phase <= '0;
    end else begin
      phase <= {phase[PHASES-2:0], pixel_load};
      last_phase <= {last_phase[PHASES-2:0], pixel_load & pixel_last};
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_load) begin
      weight_a <= pixel_weight;
      gradient_x_a <= pixel_gradient_x;
      gradient_y_a <= pixel_gradient_y;
      residual_a <= pixel_residual;
      byte_a <= pixel_byte;
    end
    if (phase[3]) begin
      gradient_x_b <= gradient_x_a;
      gradient_y_b <= gradient_y_a;
      residual_b <= residual_a;
      byte_b <= byte_a;
    end
  end

  // weighted terms w gx, w gy, w r and w Ih, three cycles through the multiplier
  assign scale_a = {1'b0, weight_a};

  always_comb begin
    if (phase[0]) begin
      scale_b = 28'(gradient_x_a);
    end else if (phase[1]) begin
      scale_b = 28'(gradient_y_a);
    end else if (phase[2]) begin
      scale_b = residual_a;
    end else begin
      scale_b = {20'd0, byte_a};
    end
  end

  rsu_fe_mul #(
    .A_WIDTH(16),
    .B_WIDTH(28),
    .SLICES(4)
  ) u_scale (
    .clk(clk),
    .a(scale_a),
    .b(scale_b),
    .product(scale_product)
  );

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      weighted_x <= 27'(scale_product >>> 12);
    end
    if (phase[4]) begin
      weighted_y <= 27'(scale_product >>> 12);
    end
    if (phase[5]) begin
      weighted_r <= 27'(scale_product >>> 12);
    end
    if (phase[6]) begin
      weight_byte <= scale_product[22:0];
    end
  end

  // products of the weighted terms with gx, gy and r
  always_comb begin
    if (phase[4]) begin
      main_a = weighted_x;
      main_b = 28'(gradient_x_b);
    end else if (phase[5]) begin
      main_a = weighted_x;
      main_b = 28'(gradient_y_b);
    end else if (phase[6]) begin
      main_a = weighted_y;
      main_b = 28'(gradient_y_b);
    end else if (phase[7]) begin
      main_a = weighted_r;
      main_b = 28'(gradient_x_b);
    end else if (phase[8]) begin
      main_a = weighted_r;
      main_b = 28'(gradient_y_b);
    end else begin
      main_a = weighted_r;
      main_b = residual_b;
    end
  end

  rsu_fe_mul #(
    .A_WIDTH(27),
    .B_WIDTH(28),
    .SLICES(4)
  ) u_main (
    .clk(clk),
    .a(main_a),
    .b(main_b),
    .product(main_product)
  );

  // products with the host byte
  always_comb begin
    if (phase[4]) begin
      byte_lane_a = weighted_x;
    end else if (phase[5]) begin
      byte_lane_a = weighted_y;
    end else if (phase[6]) begin
      byte_lane_a = weighted_r;
    end else begin
      byte_lane_a = 27'(weight_byte);
    end
    byte_lane_b = {1'b0, byte_b};
  end

  rsu_fe_mul #(
    .A_WIDTH(27),
    .B_WIDTH(9),
    .SLICES(3)
  ) u_byte (
    .clk(clk),
    .a(byte_lane_a),
    .b(byte_lane_b),
    .product(byte_product)
  );

  // one adder a lane, each sum fixed to one lane and phase, twelve fractional bits
  always_comb begin
    if (phase[7]) begin
      main_lane_sum = accumulator[SXX] + 46'(main_product >>> 10);
    end else if (phase[8]) begin
      main_lane_sum = accumulator[SXY] + 46'(main_product >>> 10);
    end else if (phase[9]) begin
      main_lane_sum = accumulator[SYY] + 46'(main_product >>> 10);
    end else if (phase[10]) begin
      main_lane_sum = accumulator[SRX] + 46'(main_product >>> 10);
    end else if (phase[11]) begin
      main_lane_sum = accumulator[SRY] + 46'(main_product >>> 10);
    end else begin
      main_lane_sum = accumulator[SRR] + 46'(main_product >>> 10);
    end

    if (phase[7]) begin
      byte_lane_sum = accumulator[SXA] - 46'(byte_product) * 16;
    end else if (phase[8]) begin
      byte_lane_sum = accumulator[SYA] - 46'(byte_product) * 16;
    end else if (phase[9]) begin
      byte_lane_sum = accumulator[SRA] - 46'(byte_product) * 16;
    end else begin
      byte_lane_sum = accumulator[SAA] + 46'(byte_product) * 64;
    end

    if (phase[2]) begin
      trivial_lane_sum = accumulator[SBB] + 46'(weight_a[14:2]);
    end else if (phase[5]) begin
      trivial_lane_sum = accumulator[SXB] - 46'(weighted_x);
    end else if (phase[6]) begin
      trivial_lane_sum = accumulator[SYB] - 46'(weighted_y);
    end else if (phase[7]) begin
      trivial_lane_sum = accumulator[SRB] - 46'(weighted_r);
    end else begin
      trivial_lane_sum = accumulator[SAB] + 46'({weight_byte, 2'b00});
    end
  end

  always_comb begin
    update = '0;
    update_last = '0;
    for (int index = 0; index < 15; index++) begin
      update_value[index] = '0;
    end

    update[SXX] = phase[7];
    update_last[SXX] = last_phase[7];
    update_value[SXX] = main_lane_sum;
    update[SXY] = phase[8];
    update_last[SXY] = last_phase[8];
    update_value[SXY] = main_lane_sum;
    update[SYY] = phase[9];
    update_last[SYY] = last_phase[9];
    update_value[SYY] = main_lane_sum;
    update[SRX] = phase[10];
    update_last[SRX] = last_phase[10];
    update_value[SRX] = main_lane_sum;
    update[SRY] = phase[11];
    update_last[SRY] = last_phase[11];
    update_value[SRY] = main_lane_sum;
    update[SRR] = phase[12];
    update_last[SRR] = last_phase[12];
    update_value[SRR] = main_lane_sum;

    update[SXA] = phase[7];
    update_last[SXA] = last_phase[7];
    update_value[SXA] = byte_lane_sum;
    update[SYA] = phase[8];
    update_last[SYA] = last_phase[8];
    update_value[SYA] = byte_lane_sum;
    update[SRA] = phase[9];
    update_last[SRA] = last_phase[9];
    update_value[SRA] = byte_lane_sum;
    update[SAA] = phase[10];
    update_last[SAA] = last_phase[10];
    update_value[SAA] = byte_lane_sum;

    update[SBB] = phase[2];
    update_last[SBB] = last_phase[2];
    update_value[SBB] = trivial_lane_sum;
    update[SXB] = phase[5];
    update_last[SXB] = last_phase[5];
    update_value[SXB] = trivial_lane_sum;
    update[SYB] = phase[6];
    update_last[SYB] = last_phase[6];
    update_value[SYB] = trivial_lane_sum;
    update[SRB] = phase[7];
    update_last[SRB] = last_phase[7];
    update_value[SRB] = trivial_lane_sum;
    update[SAB] = phase[9];
    update_last[SAB] = last_phase[9];
    update_value[SAB] = trivial_lane_sum;
  end

  // the last pixel of a target writes the snapshot and restarts its sum from zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 15; index++) begin
        accumulator[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 15; index++) begin
        if (update[index]) begin
          accumulator[index] <= update_last[index] ? '0 : update_value[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 15; index++) begin
      if (update[index] & update_last[index]) begin
        sums[index] <= update_value[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= last_phase[PHASES-1];
    end
  end

endmodule
