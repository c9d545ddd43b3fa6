module rsu_fe_sums (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pixel_load,
  input  logic [14:0] pixel_weight,
  input  logic signed [27:0] pixel_gradient_x,
  input  logic signed [27:0] pixel_gradient_y,
  input  logic signed [41:0] pixel_residual,
  input  logic [7:0] pixel_byte,
  input  logic pixel_last,
  output logic sums_done,
  output logic [14:0][49:0] sums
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

  // phase slot of each sum's update, srr down to sxx, and the slots in use
  localparam logic [14:0][3:0] LANE_PHASE = {4'd12, 4'd7, 4'd9, 4'd11, 4'd10, 4'd2, 4'd9, 4'd10, 4'd6, 4'd8, 4'd5,
                                             4'd7, 4'd9, 4'd8, 4'd7};
  localparam logic [PHASES-1:0] LANE_PHASES = 13'b1_1111_1110_0100;

  logic [PHASES-1:0] phase;
  logic [PHASES-1:0] last_phase;

  logic [14:0] weight_a;
  logic signed [27:0] gradient_x_a;
  logic signed [27:0] gradient_y_a;
  logic signed [41:0] residual_a;
  logic [7:0] byte_a;

  logic signed [27:0] gradient_x_b;
  logic signed [27:0] gradient_y_b;
  logic signed [41:0] residual_b;
  logic [7:0] byte_b;

  logic signed [15:0] scale_a;
  logic signed [41:0] scale_b;
  logic signed [57:0] scale_product;
  logic signed [41:0] weighted_x;
  logic signed [41:0] weighted_y;
  logic signed [43:0] weighted_r;
  logic [22:0] weight_byte;

  logic signed [43:0] main_a;
  logic signed [41:0] main_b;
  logic signed [85:0] main_product;
  logic signed [43:0] byte_lane_a;
  logic signed [8:0] byte_lane_b;
  logic signed [52:0] byte_product;

  logic signed [49:0] accumulator [15];
  logic [14:0] update_last;
  logic signed [49:0] update_value [15];

  logic signed [49:0] main_lane_sum;
  logic signed [49:0] byte_lane_sum;
  logic signed [49:0] trivial_lane_sum;

  logic operand_a_clk;
  logic operand_b_clk;
  logic weighted_x_clk;
  logic weighted_y_clk;
  logic weighted_r_clk;
  logic weight_byte_clk;
  logic [PHASES-1:0] accumulator_clk;
  logic [PHASES-1:0] sums_clk;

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

  rsu_clock_gate u_operand_a_gate (
    .clk(clk),
    .enable(pixel_load),
    .scan_en(scan_en),
    .gated_clk(operand_a_clk)
  );

  always_ff @(posedge operand_a_clk) begin
    weight_a <= pixel_weight;
    gradient_x_a <= pixel_gradient_x;
    gradient_y_a <= pixel_gradient_y;
    residual_a <= pixel_residual;
    byte_a <= pixel_byte;
  end

  rsu_clock_gate u_operand_b_gate (
    .clk(clk),
    .enable(phase[3]),
    .scan_en(scan_en),
    .gated_clk(operand_b_clk)
  );

  always_ff @(posedge operand_b_clk) begin
    gradient_x_b <= gradient_x_a;
    gradient_y_b <= gradient_y_a;
    residual_b <= residual_a;
    byte_b <= byte_a;
  end

  // weighted terms w gx, w gy, w r and w Ih, three cycles through the multiplier; w gx and w gy are
  // exact with 30 fractional bits, and w r is floored from 38 to 30
  assign scale_a = {1'b0, weight_a};

  always_comb begin
    if (phase[0]) begin
      scale_b = 42'(gradient_x_a);
    end else if (phase[1]) begin
      scale_b = 42'(gradient_y_a);
    end else if (phase[2]) begin
      scale_b = residual_a;
    end else begin
      scale_b = {34'd0, byte_a};
    end
  end

  rsu_fe_mul #(
    .A_WIDTH(16),
    .B_WIDTH(42),
    .SLICES(6)
  ) u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(phase[3:0] != '0),
    .a(scale_a),
    .b(scale_b),
    .product(scale_product)
  );

  rsu_clock_gate u_weighted_x_gate (
    .clk(clk),
    .enable(phase[3]),
    .scan_en(scan_en),
    .gated_clk(weighted_x_clk)
  );

  rsu_clock_gate u_weighted_y_gate (
    .clk(clk),
    .enable(phase[4]),
    .scan_en(scan_en),
    .gated_clk(weighted_y_clk)
  );

  rsu_clock_gate u_weighted_r_gate (
    .clk(clk),
    .enable(phase[5]),
    .scan_en(scan_en),
    .gated_clk(weighted_r_clk)
  );

  rsu_clock_gate u_weight_byte_gate (
    .clk(clk),
    .enable(phase[6]),
    .scan_en(scan_en),
    .gated_clk(weight_byte_clk)
  );

  always_ff @(posedge weighted_x_clk) begin
    weighted_x <= 42'(scale_product);
  end

  always_ff @(posedge weighted_y_clk) begin
    weighted_y <= 42'(scale_product);
  end

  always_ff @(posedge weighted_r_clk) begin
    weighted_r <= 44'(scale_product >>> 8);
  end

  always_ff @(posedge weight_byte_clk) begin
    weight_byte <= scale_product[22:0];
  end

  // products of the weighted terms with gx, gy and r, the gradients moved up to the 24 fractional
  // bits of r so that every product has 54
  always_comb begin
    if (phase[4]) begin
      main_a = 44'(weighted_x);
      main_b = 42'(signed'({gradient_x_b, 8'd0}));
    end else if (phase[5]) begin
      main_a = 44'(weighted_x);
      main_b = 42'(signed'({gradient_y_b, 8'd0}));
    end else if (phase[6]) begin
      main_a = 44'(weighted_y);
      main_b = 42'(signed'({gradient_y_b, 8'd0}));
    end else if (phase[7]) begin
      main_a = weighted_r;
      main_b = 42'(signed'({gradient_x_b, 8'd0}));
    end else if (phase[8]) begin
      main_a = weighted_r;
      main_b = 42'(signed'({gradient_y_b, 8'd0}));
    end else begin
      main_a = weighted_r;
      main_b = residual_b;
    end
  end

  rsu_fe_mul #(
    .A_WIDTH(44),
    .B_WIDTH(42),
    .SLICES(6)
  ) u_main (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(phase[9:4] != '0),
    .a(main_a),
    .b(main_b),
    .product(main_product)
  );

  // products with the host byte
  always_comb begin
    if (phase[4]) begin
      byte_lane_a = 44'(weighted_x);
    end else if (phase[5]) begin
      byte_lane_a = 44'(weighted_y);
    end else if (phase[6]) begin
      byte_lane_a = weighted_r;
    end else begin
      byte_lane_a = 44'(weight_byte);
    end
    byte_lane_b = {1'b0, byte_b};
  end

  rsu_fe_mul #(
    .A_WIDTH(44),
    .B_WIDTH(9),
    .SLICES(3)
  ) u_byte (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(phase[7:4] != '0),
    .a(byte_lane_a),
    .b(byte_lane_b),
    .product(byte_product)
  );

  // one adder a lane, each sum fixed to one lane and phase, sixteen fractional bits
  always_comb begin
    if (phase[7]) begin
      main_lane_sum = accumulator[SXX] + 50'(main_product >>> 38);
    end else if (phase[8]) begin
      main_lane_sum = accumulator[SXY] + 50'(main_product >>> 38);
    end else if (phase[9]) begin
      main_lane_sum = accumulator[SYY] + 50'(main_product >>> 38);
    end else if (phase[10]) begin
      main_lane_sum = accumulator[SRX] + 50'(main_product >>> 38);
    end else if (phase[11]) begin
      main_lane_sum = accumulator[SRY] + 50'(main_product >>> 38);
    end else begin
      main_lane_sum = accumulator[SRR] + 50'(main_product >>> 38);
    end

    if (phase[7]) begin
      byte_lane_sum = accumulator[SXA] - 50'(byte_product >>> 10);
    end else if (phase[8]) begin
      byte_lane_sum = accumulator[SYA] - 50'(byte_product >>> 10);
    end else if (phase[9]) begin
      byte_lane_sum = accumulator[SRA] - 50'(byte_product >>> 10);
    end else begin
      byte_lane_sum = accumulator[SAA] + 50'(byte_product) * 1024;
    end

    if (phase[2]) begin
      trivial_lane_sum = accumulator[SBB] + 50'({weight_a, 2'b00});
    end else if (phase[5]) begin
      trivial_lane_sum = accumulator[SXB] - 50'(weighted_x >>> 14);
    end else if (phase[6]) begin
      trivial_lane_sum = accumulator[SYB] - 50'(weighted_y >>> 14);
    end else if (phase[7]) begin
      trivial_lane_sum = accumulator[SRB] - 50'(weighted_r >>> 14);
    end else begin
      trivial_lane_sum = accumulator[SAB] + 50'(weight_byte) * 64;
    end
  end

  always_comb begin
    update_last = '0;
    for (int index = 0; index < 15; index++) begin
      update_value[index] = '0;
    end

    update_last[SXX] = last_phase[7];
    update_value[SXX] = main_lane_sum;
    update_last[SXY] = last_phase[8];
    update_value[SXY] = main_lane_sum;
    update_last[SYY] = last_phase[9];
    update_value[SYY] = main_lane_sum;
    update_last[SRX] = last_phase[10];
    update_value[SRX] = main_lane_sum;
    update_last[SRY] = last_phase[11];
    update_value[SRY] = main_lane_sum;
    update_last[SRR] = last_phase[12];
    update_value[SRR] = main_lane_sum;

    update_last[SXA] = last_phase[7];
    update_value[SXA] = byte_lane_sum;
    update_last[SYA] = last_phase[8];
    update_value[SYA] = byte_lane_sum;
    update_last[SRA] = last_phase[9];
    update_value[SRA] = byte_lane_sum;
    update_last[SAA] = last_phase[10];
    update_value[SAA] = byte_lane_sum;

    update_last[SBB] = last_phase[2];
    update_value[SBB] = trivial_lane_sum;
    update_last[SXB] = last_phase[5];
    update_value[SXB] = trivial_lane_sum;
    update_last[SYB] = last_phase[6];
    update_value[SYB] = trivial_lane_sum;
    update_last[SRB] = last_phase[7];
    update_value[SRB] = trivial_lane_sum;
    update_last[SAB] = last_phase[9];
    update_value[SAB] = trivial_lane_sum;
  end

  // the last pixel of a target writes the snapshot and restarts its sum from zero
  for (genvar slot = 0; slot < PHASES; slot++) begin : g_slot
    if (LANE_PHASES[slot]) begin : g_used
      rsu_clock_gate u_accumulator_gate (
        .clk(clk),
        .enable(phase[slot] | !rst_n),
        .scan_en(scan_en),
        .gated_clk(accumulator_clk[slot])
      );

      rsu_clock_gate u_sums_gate (
        .clk(clk),
        .enable(last_phase[slot]),
        .scan_en(scan_en),
        .gated_clk(sums_clk[slot])
      );
    end else begin : g_unused
      assign accumulator_clk[slot] = 1'b0;
      assign sums_clk[slot] = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 15; lane++) begin : g_lane
    logic signed [49:0] running;
    logic [49:0] total;

    always_ff @(posedge accumulator_clk[LANE_PHASE[lane]]) begin
      if (!rst_n) begin
        running <= '0;
      end else begin
        running <= update_last[lane] ? '0 : update_value[lane];
      end
    end

    always_ff @(posedge sums_clk[LANE_PHASE[lane]]) begin
      total <= update_value[lane];
    end

    assign accumulator[lane] = running;
    assign sums[lane] = total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= last_phase[PHASES-1];
    end
  end

endmodule
