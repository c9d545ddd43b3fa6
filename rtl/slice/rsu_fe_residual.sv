module rsu_fe_residual (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] cfg_huber,
  input  logic desc_push,
  input  logic desc_has_target,
  input  logic desc_has_end,
  input  logic [8:0] desc_point,
  input  logic desc_host,
  input  logic [2:0] desc_slot,
  input  logic [15:0] desc_rho,
  input  logic [19:0] desc_xc,
  input  logic [19:0] desc_yc,
  input  logic [31:0] desc_zinv,
  output logic desc_space,
  input  logic result_valid,
  input  logic [28:0] result_intensity,
  input  logic signed [27:0] result_gradient_x,
  input  logic signed [27:0] result_gradient_y,
  input  logic [7:0] result_byte,
  output logic result_pop,
  output logic pair_request,
  output logic [5:0] pair_addr,
  input  logic pair_grant,
  input  logic pair_data_valid,
  input  logic [63:0] pair_data,
  output logic snapshot_full,
  output logic snapshot_has_target,
  output logic snapshot_has_end,
  output logic [8:0] snapshot_point,
  output logic snapshot_host,
  output logic [2:0] snapshot_slot,
  output logic [15:0] snapshot_rho,
  output logic [19:0] snapshot_xc,
  output logic [19:0] snapshot_yc,
  output logic [31:0] snapshot_zinv,
  output logic [14:0][49:0] snapshot_sums,
  input  logic snapshot_take,
  output logic idle
);

  localparam int DESC_DEPTH = 4;
  localparam int DESC_WIDTH = 103;

  typedef enum logic [1:0] {
    R_IDLE,
    R_READ,
    R_WAIT,
    R_RUN
  } state_t;

  state_t state;

  logic [DESC_WIDTH-1:0] desc_head;
  logic desc_not_empty;
  logic [2:0] desc_count;
  logic desc_pop;
  logic head_has_target;

  logic [DESC_WIDTH-1:0] current_desc;
  logic signed [31:0] brightness_a;
  logic signed [31:0] brightness_b;
  logic [2:0] pixel_count;
  logic [2:0] pace;
  logic snapshot_claimed;
  logic pixel_start;
  logic [4:0] stage_valid;
  logic unit_select;

  logic [28:0] intensity_0;
  logic signed [27:0] gradient_x_0;
  logic signed [27:0] gradient_y_0;
  logic [7:0] byte_0;
  logic last_0;

  logic signed [36:0] prediction_low_1;
  logic signed [36:0] prediction_high_1;
  logic signed [31:0] offset_1;
  logic [28:0] intensity_1;
  logic signed [27:0] gradient_x_1;
  logic signed [27:0] gradient_y_1;
  logic [7:0] byte_1;
  logic last_1;

  logic signed [42:0] difference_2;
  logic signed [34:0] residual_2;
  logic [7:0] residual_low_2;
  logic signed [27:0] gradient_x_2;
  logic signed [27:0] gradient_y_2;
  logic [7:0] byte_2;
  logic last_2;

  logic [33:0] magnitude_3;
  logic signed [41:0] residual_3;
  logic signed [27:0] gradient_x_3;
  logic signed [27:0] gradient_y_3;
  logic [7:0] byte_3;
  logic last_3;

  logic [33:0] magnitude_4;
  logic inlier_4;
  logic [5:0] top_bit_4;
  logic [5:0] top_bit;
  logic signed [41:0] residual_4;
  logic signed [27:0] gradient_x_4;
  logic signed [27:0] gradient_y_4;
  logic [7:0] byte_4;
  logic last_4;

  logic [27:0] threshold;
  logic [16:0] divisor;
  logic [30:0] dividend;
  logic [106:0] huber_side;
  logic [1:0] huber_start;
  logic [1:0] huber_done;
  logic [1:0][14:0] huber_weight;
  logic [1:0][106:0] huber_side_out;
  logic [106:0] weighted_side;
  logic [14:0] weight;
  logic sums_done;
  logic pixel_load;
  logic snapshot_last;
  logic snapshot_end;
  logic current_clk;
  logic snapshot_clk;
  logic r0_clk;
  logic r1_clk;
  logic r2_clk;
  logic r3_clk;
  logic r4_clk;

  // descriptors in target order
  rsu_fe_fifo #(
    .WIDTH(DESC_WIDTH),
    .DEPTH(DESC_DEPTH)
  ) u_desc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(desc_push),
    .push_data({desc_has_target, desc_has_end, desc_point, desc_host, desc_slot, desc_rho, desc_xc, desc_yc, desc_zinv}),
    .pop(desc_pop),
    .head(desc_head),
    .not_empty(desc_not_empty),
    .count(desc_count)
  );

  // a push in flight counts against the space
  assign desc_space = (32'(desc_count) + 32'(desc_push)) < DESC_DEPTH;
  assign head_has_target = desc_head[102];

  // a and b of the pair, entry 1 words 4 and 5
  assign pair_request = state == R_READ;
  assign pair_addr = {desc_head[91], desc_head[90:88], 2'd1};

  assign desc_pop = (state == R_WAIT) & pair_data_valid | (state == R_IDLE) & desc_not_empty & !head_has_target & !snapshot_claimed;

  // the last pixel claims the snapshot, so a target never overwrites one that is still being read
  assign pixel_start = (state == R_RUN) & result_valid & (pace == 3'd0) & ((pixel_count != 3'd7) | !snapshot_claimed);
  assign result_pop = pixel_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= R_IDLE;
      pixel_count <= '0;
      pace <= '0;
    end else begin
      if (pace != 3'd0) begin
        pace <= pace - 3'd1;
      end
      case (state)
        R_IDLE: begin
          if (desc_not_empty & head_has_target) begin
            state <= R_READ;
          end
        end
        R_READ: begin
          if (pair_grant) begin
            state <= R_WAIT;
          end
        end
        R_WAIT: begin
          if (pair_data_valid) begin
            pixel_count <= '0;
            state <= R_RUN;
          end
        end
        R_RUN: begin
          if (pixel_start) begin
            pixel_count <= pixel_count + 3'd1;
            pace <= 3'd5;
            if (pixel_count == 3'd7) begin
              state <= R_IDLE;
            end
          end
        end
        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  rsu_clock_gate u_current_gate (
    .clk(clk),
    .enable((state == R_WAIT) & pair_data_valid),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_desc <= desc_head;
    brightness_a <= pair_data[31:0];
    brightness_b <= pair_data[63:32];
  end

  // snapshot ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_claimed <= 1'b0;
      snapshot_full <= 1'b0;
    end else begin
      if (pixel_start & (pixel_count == 3'd7)) begin
        snapshot_claimed <= 1'b1;
      end else if ((state == R_IDLE) & desc_not_empty & !head_has_target & !snapshot_claimed) begin
        snapshot_claimed <= 1'b1;
        snapshot_full <= 1'b1;
      end else if (sums_done) begin
        snapshot_full <= 1'b1;
      end else if (snapshot_take) begin
        snapshot_claimed <= 1'b0;
        snapshot_full <= 1'b0;
      end
    end
  end

  assign snapshot_last = pixel_start & (pixel_count == 3'd7);
  assign snapshot_end = (state == R_IDLE) & desc_not_empty & !head_has_target & !snapshot_claimed;

  rsu_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_last | snapshot_end),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_last) begin
      {snapshot_has_target, snapshot_has_end, snapshot_point, snapshot_host, snapshot_slot, snapshot_rho, snapshot_xc, snapshot_yc, snapshot_zinv} <= current_desc;
    end else begin
      {snapshot_has_target, snapshot_has_end, snapshot_point, snapshot_host, snapshot_slot, snapshot_rho, snapshot_xc, snapshot_yc, snapshot_zinv} <= desc_head;
    end
  end

  // r0: pixel taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], pixel_start};
    end
  end

  rsu_clock_gate u_r0_gate (
    .clk(clk),
    .enable(pixel_start),
    .scan_en(scan_en),
    .gated_clk(r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    intensity_0 <= result_intensity;
    gradient_x_0 <= result_gradient_x;
    gradient_y_0 <= result_gradient_y;
    byte_0 <= result_byte;
    last_0 <= pixel_count == 3'd7;
  end

  // r1: a Ih, with Ih = 16 x byte, as two partial products of four byte bits
  rsu_clock_gate u_r1_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .scan_en(scan_en),
    .gated_clk(r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    prediction_low_1 <= brightness_a * $signed({1'b0, byte_0[3:0]});
    prediction_high_1 <= brightness_a * $signed({1'b0, byte_0[7:4]});
    offset_1 <= brightness_b;
    intensity_1 <= intensity_0;
    gradient_x_1 <= gradient_x_0;
    gradient_y_1 <= gradient_y_0;
    byte_1 <= byte_0;
    last_1 <= last_0;
  end

  // r2: r = I - (a Ih + b), sixteen fractional bits
  // The 255 turns the floor of the prediction's shift into the floor of the whole difference, so the
  // partial products go into one adder with I and b.
  assign difference_2 = 43'(signed'({1'b0, intensity_1})) * 256 - 43'(offset_1) * 256 - 43'(prediction_high_1) * 16
                        - 43'(prediction_low_1) + 43'd255;

  rsu_clock_gate u_r2_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .scan_en(scan_en),
    .gated_clk(r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    residual_2 <= 35'(difference_2 >>> 8);
    residual_low_2 <= difference_2[7:0];
    gradient_x_2 <= gradient_x_1;
    gradient_y_2 <= gradient_y_1;
    byte_2 <= byte_1;
    last_2 <= last_1;
  end

  // r3: magnitude, and for the sums the exact r with 24 fractional bits, the 255 taken back
  rsu_clock_gate u_r3_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .scan_en(scan_en),
    .gated_clk(r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    magnitude_3 <= residual_2[34] ? 34'(-residual_2) : 34'(residual_2);
    residual_3 <= 42'({residual_2, residual_low_2} - 43'd255);
    gradient_x_3 <= gradient_x_2;
    gradient_y_3 <= gradient_y_2;
    byte_3 <= byte_2;
    last_3 <= last_2;
  end

  // r4: threshold test and leading one
  assign threshold = {cfg_huber, 12'd0};

  always_comb begin
    top_bit = '0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (magnitude_3[bit_index]) begin
        top_bit = 6'(bit_index);
      end
    end
  end

  rsu_clock_gate u_r4_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .scan_en(scan_en),
    .gated_clk(r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    magnitude_4 <= magnitude_3;
    inlier_4 <= magnitude_3 <= 34'(threshold);
    top_bit_4 <= top_bit;
    residual_4 <= residual_3;
    gradient_x_4 <= gradient_x_3;
    gradient_y_4 <= gradient_y_3;
    byte_4 <= byte_3;
    last_4 <= last_3;
  end

  // r5: w = h / |r| with both sides scaled by the leading one of |r|
  assign divisor = 17'((magnitude_4 << (6'd33 - top_bit_4)) >> 17);
  assign dividend = 31'({threshold, 30'd0} >> top_bit_4);
  assign huber_side = {last_4, byte_4, residual_4, gradient_y_4, gradient_x_4};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_select <= 1'b0;
    end else if (stage_valid[4]) begin
      unit_select <= !unit_select;
    end
  end

  assign huber_start[0] = stage_valid[4] & !unit_select;
  assign huber_start[1] = stage_valid[4] & unit_select;

  for (genvar unit = 0; unit < 2; unit++) begin : g_huber
    rsu_fe_huber #(
      .SIDE_WIDTH(107)
    ) u_huber (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(huber_start[unit]),
      .in_high(dividend[30:14]),
      .in_low(dividend[13:0]),
      .in_divisor(divisor),
      .in_inlier(inlier_4),
      .in_side(huber_side),
      .done(huber_done[unit]),
      .weight(huber_weight[unit]),
      .side(huber_side_out[unit])
    );
  end

  assign pixel_load = huber_done != '0;
  assign weight = huber_done[1] ? huber_weight[1] : huber_weight[0];
  assign weighted_side = huber_done[1] ? huber_side_out[1] : huber_side_out[0];

  rsu_fe_sums u_sums (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pixel_load(pixel_load),
    .pixel_weight(weight),
    .pixel_gradient_x(weighted_side[27:0]),
    .pixel_gradient_y(weighted_side[55:28]),
    .pixel_residual(weighted_side[97:56]),
    .pixel_byte(weighted_side[105:98]),
    .pixel_last(weighted_side[106]),
    .sums_done(sums_done),
    .sums(snapshot_sums)
  );

  assign idle = (state == R_IDLE) & !desc_not_empty & !snapshot_claimed;

endmodule
