module rsu_fe_warp (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic target_valid,
  output logic target_ready,
  input  logic [8:0] target_point,
  input  logic target_host,
  input  logic [2:0] target_slot,
  input  logic [11:0] target_u,
  input  logic [11:0] target_v,
  input  logic [15:0] target_rho,
  input  logic [63:0] target_bytes,
  input  logic target_first,
  input  logic target_last,
  output logic pair_request,
  output logic [5:0] pair_addr,
  input  logic pair_grant,
  input  logic pair_data_valid,
  input  logic [255:0] pair_data,
  input  logic ring_space,
  output logic ring_reserve,
  output logic ring_write,
  output logic [2:0] ring_pixel,
  output logic [50:0] ring_data,
  output logic ring_commit,
  output logic ring_release,
  input  logic desc_space,
  output logic desc_push,
  output logic desc_has_target,
  output logic desc_has_end,
  output logic [8:0] desc_point,
  output logic desc_host,
  output logic [2:0] desc_slot,
  output logic [15:0] desc_rho,
  output logic [19:0] desc_xc,
  output logic [19:0] desc_yc,
  output logic [31:0] desc_zinv,
  output logic reject_event,
  output logic skip_event,
  output logic idle
);

  typedef enum logic [2:0] {
    W_IDLE,
    W_READ0,
    W_READ1,
    W_LOAD,
    W_BASE,
    W_READY,
    W_PIXELS
  } state_t;

  localparam logic [1:0] KIND_X = 2'd0;
  localparam logic [1:0] KIND_Y = 2'd1;
  localparam logic [1:0] KIND_Z = 2'd2;

  state_t state;

  logic [8:0] current_point;
  logic current_host;
  logic [2:0] current_slot;
  logic [11:0] current_u;
  logic [11:0] current_v;
  logic [15:0] current_rho;
  logic [63:0] current_bytes;
  logic current_first;
  logic current_last;

  logic entry_pending;
  logic signed [31:0] m00;
  logic signed [31:0] m01;
  logic signed [31:0] m10;
  logic signed [31:0] m11;
  logic signed [31:0] m20;
  logic signed [31:0] m21;
  logic signed [31:0] kx;
  logic signed [31:0] ky;
  logic signed [31:0] kz;
  logic signed [49:0] base_x;
  logic signed [49:0] base_y;
  logic signed [49:0] base_z;

  logic [3:0] base_count;
  logic [2:0] product_valid;
  logic [2:0][1:0] product_row;
  logic signed [31:0] multiplier_a;
  logic signed [16:0] multiplier_b;
  logic signed [48:0] product;

  logic [2:0] pixel;
  logic [1:0] pace;
  logic signed [2:0] offset_u;
  logic signed [2:0] offset_v;

  logic p0_valid;
  logic [2:0] p0_pixel;
  logic signed [49:0] p0_x;
  logic signed [49:0] p0_y;
  logic signed [49:0] p0_z;

  logic p1_valid;
  logic [2:0] p1_pixel;
  logic [47:0] p1_x;
  logic [47:0] p1_y;
  logic [47:0] p1_z;
  logic [4:0] p1_shift;
  logic p1_z_ok;
  logic p1_x_ok;
  logic p1_y_ok;
  logic [4:0] leading_zeros;

  logic [53:0] x_shifted;
  logic [53:0] y_shifted;
  logic [25:0] divisor;

  logic p2_valid;
  logic [2:0] p2_pixel;
  logic [25:0] p2_divisor;
  logic [25:0] p2_x_high;
  logic [11:0] p2_x_low;
  logic [25:0] p2_y_high;
  logic [11:0] p2_y_low;
  logic p2_x_ok;
  logic p2_y_ok;

  logic p3_valid;
  logic [2:0] p3_pixel;
  logic [25:0] p3_divisor;
  logic [25:0] p3_y_high;
  logic [11:0] p3_y_low;
  logic p3_y_ok;

  logic p4_valid;
  logic [25:0] p4_divisor;
  logic [4:0] centre_shift;

  logic divide_valid;
  logic [25:0] divide_remainder;
  logic [11:0] divide_low;
  logic [25:0] divide_divisor;
  logic [5:0] divide_tag;
  logic quotient_valid;
  logic [19:0] quotient;
  logic [5:0] quotient_tag;
  logic [1:0] quotient_kind;
  logic [2:0] quotient_pixel;
  logic quotient_ok;

  logic tail_busy;
  logic [8:0] tail_point;
  logic tail_host;
  logic [2:0] tail_slot;
  logic [15:0] tail_rho;
  logic [63:0] tail_bytes;
  logic tail_first;
  logic tail_last;
  logic [19:0] x_held;
  logic x_held_ok;
  logic reject_seen;
  logic point_used;
  logic [19:0] centre_x;
  logic [19:0] centre_y;
  logic [31:0] centre_zinv;

  logic y_ok;
  logic pixel_ok;
  logic complete;
  logic rejected;
  logic used_before;

  logic current_clk;
  logic matrix_clk;
  logic translation_clk;
  logic base_x_clk;
  logic base_y_clk;
  logic base_z_clk;
  logic p0_clk;
  logic p1_clk;
  logic p2_clk;
  logic p3_clk;
  logic p4_clk;
  logic x_held_clk;
  logic centre_clk;
  logic zinv_clk;
  logic desc_clk;

  assign target_ready = state == W_IDLE;
  assign idle = (state == W_IDLE) & !tail_busy;

  // target intake and pair reads
  assign pair_request = (state == W_READ0) | (state == W_READ1);
  assign pair_addr = {current_host, current_slot, 1'b0, state == W_READ1};

  rsu_clock_gate u_current_gate (
    .clk(clk),
    .enable(target_valid & target_ready),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_point <= target_point;
    current_host <= target_host;
    current_slot <= target_slot;
    current_u <= target_u;
    current_v <= target_v;
    current_rho <= target_rho;
    current_bytes <= target_bytes;
    current_first <= target_first;
    current_last <= target_last;
  end

  always_ff @(posedge clk) begin
    if (pair_grant) begin
      entry_pending <= state == W_READ1;
    end
  end

  // entry 0 holds the M columns and the translations of rows x and y, entry 1 the rest
  rsu_clock_gate u_matrix_gate (
    .clk(clk),
    .enable(pair_data_valid & !entry_pending),
    .scan_en(scan_en),
    .gated_clk(matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    m00 <= pair_data[31:0];
    m01 <= pair_data[63:32];
    m10 <= pair_data[95:64];
    m11 <= pair_data[127:96];
    m20 <= pair_data[159:128];
    m21 <= pair_data[191:160];
  end

  rsu_clock_gate u_translation_gate (
    .clk(clk),
    .enable(pair_data_valid & entry_pending),
    .scan_en(scan_en),
    .gated_clk(translation_clk)
  );

  always_ff @(posedge translation_clk) begin
    kx <= pair_data[63:32];
    ky <= pair_data[95:64];
    kz <= pair_data[127:96];
  end

  // base projection of the point itself, nine products through one multiplier
  always_comb begin
    case (base_count)
      4'd0: multiplier_a = m00;
      4'd1: multiplier_a = m01;
      4'd2: multiplier_a = kx;
      4'd3: multiplier_a = m10;
      4'd4: multiplier_a = m11;
      4'd5: multiplier_a = ky;
      4'd6: multiplier_a = m20;
      4'd7: multiplier_a = m21;
      default: multiplier_a = kz;
    endcase
    case (base_count)
      4'd0, 4'd3, 4'd6: multiplier_b = {5'd0, current_u};
      4'd1, 4'd4, 4'd7: multiplier_b = {5'd0, current_v};
      default: multiplier_b = {1'b0, current_rho};
    endcase
  end

  rsu_fe_mul #(
    .A_WIDTH(32),
    .B_WIDTH(17),
    .SLICES(3)
  ) u_base_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid((state == W_BASE) & (base_count < 4'd9)),
    .a(multiplier_a),
    .b(multiplier_b),
    .product(product)
  );

  always_ff @(posedge clk) begin
    product_valid <= {product_valid[1:0], (state == W_BASE) & (base_count < 4'd9)};
    product_row <= {product_row[1:0], base_count < 4'd3 ? 2'd0 : base_count < 4'd6 ? 2'd1 : 2'd2};
  end

  rsu_clock_gate u_base_x_gate (
    .clk(clk),
    .enable(pair_data_valid & !entry_pending | product_valid[2] & (product_row[2] == 2'd0)),
    .scan_en(scan_en),
    .gated_clk(base_x_clk)
  );

  always_ff @(posedge base_x_clk) begin
    if (pair_data_valid & !entry_pending) begin
      base_x <= 50'(signed'(pair_data[223:192])) * 4096;
    end else begin
      base_x <= base_x + 50'(product);
    end
  end

  rsu_clock_gate u_base_y_gate (
    .clk(clk),
    .enable(pair_data_valid & !entry_pending | product_valid[2] & (product_row[2] == 2'd1)),
    .scan_en(scan_en),
    .gated_clk(base_y_clk)
  );

  always_ff @(posedge base_y_clk) begin
    if (product_valid[2] & (product_row[2] == 2'd1)) begin
      base_y <= base_y + 50'(product);
    end else begin
      base_y <= 50'(signed'(pair_data[255:224])) * 4096;
    end
  end

  rsu_clock_gate u_base_z_gate (
    .clk(clk),
    .enable(pair_data_valid & entry_pending | product_valid[2] & (product_row[2] == 2'd2)),
    .scan_en(scan_en),
    .gated_clk(base_z_clk)
  );

  always_ff @(posedge base_z_clk) begin
    if (pair_data_valid & entry_pending) begin
      base_z <= 50'(signed'(pair_data[31:0])) * 4096;
    end else begin
      base_z <= base_z + 50'(product);
    end
  end

  // pattern offsets of pixel k
  always_comb begin
    case (pixel)
      3'd0: begin offset_u = 3'sd0; offset_v = -3'sd2; end
      3'd1: begin offset_u = -3'sd1; offset_v = -3'sd1; end
      3'd2: begin offset_u = 3'sd1; offset_v = -3'sd1; end
      3'd3: begin offset_u = -3'sd2; offset_v = 3'sd0; end
      3'd4: begin offset_u = 3'sd0; offset_v = 3'sd0; end
      3'd5: begin offset_u = 3'sd2; offset_v = 3'sd0; end
      3'd6: begin offset_u = -3'sd1; offset_v = 3'sd1; end
      default: begin offset_u = 3'sd0; offset_v = 3'sd2; end
    endcase
  end

  function automatic logic signed [49:0] scaled(input logic signed [2:0] offset, input logic signed [31:0] coefficient);
    logic signed [49:0] wide;
    wide = 50'(coefficient);
    case (offset)
      3'sd1: scaled = wide;
      3'sd2: scaled = wide * 2;
      -3'sd1: scaled = -wide;
      -3'sd2: scaled = -(wide * 2);
      default: scaled = '0;
    endcase
  endfunction

  // warp sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= W_IDLE;
      base_count <= '0;
      pixel <= '0;
      pace <= '0;
      ring_reserve <= 1'b0;
      p0_valid <= 1'b0;
    end else begin
      ring_reserve <= 1'b0;
      p0_valid <= 1'b0;
      case (state)
        W_IDLE: begin
          if (target_valid) begin
            state <= W_READ0;
          end
        end
        W_READ0: begin
          if (pair_grant) begin
            state <= W_READ1;
          end
        end
        W_READ1: begin
          if (pair_grant) begin
            state <= W_LOAD;
          end
        end
        W_LOAD: begin
          base_count <= '0;
          state <= W_BASE;
        end
        W_BASE: begin
          base_count <= base_count + 4'd1;
          if (base_count == 4'd11) begin
            state <= W_READY;
          end
        end
        W_READY: begin
          if (!tail_busy & ring_space & desc_space) begin
            ring_reserve <= 1'b1;
            pixel <= '0;
            pace <= '0;
            state <= W_PIXELS;
          end
        end
        W_PIXELS: begin
          if (pace == 2'd0) begin
            p0_valid <= 1'b1;
            pixel <= pixel + 3'd1;
            pace <= (pixel == 3'd4) ? 2'd2 : 2'd1;
            if (pixel == 3'd7) begin
              state <= W_IDLE;
            end
          end else begin
            pace <= pace - 2'd1;
          end
        end
        default: begin
          state <= W_IDLE;
        end
      endcase
    end
  end

  // p0: projection of the pattern pixel
  rsu_clock_gate u_p0_gate (
    .clk(clk),
    .enable((state == W_PIXELS) & (pace == 2'd0)),
    .scan_en(scan_en),
    .gated_clk(p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_pixel <= pixel;
    p0_x <= base_x + scaled(offset_u, m00) + scaled(offset_v, m01);
    p0_y <= base_y + scaled(offset_u, m10) + scaled(offset_v, m11);
    p0_z <= base_z + scaled(offset_u, m20) + scaled(offset_v, m21);
  end

  // p1: sign and depth checks, normalising shift of pz
  always_comb begin
    leading_zeros = '0;
    for (int bit_index = 20; bit_index < 48; bit_index++) begin
      if (p0_z[bit_index]) begin
        leading_zeros = 5'(47 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  rsu_clock_gate u_p1_gate (
    .clk(clk),
    .enable(p0_valid),
    .scan_en(scan_en),
    .gated_clk(p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_pixel <= p0_pixel;
    p1_x <= p0_x[47:0];
    p1_y <= p0_y[47:0];
    p1_z <= p0_z[47:0];
    p1_shift <= leading_zeros;
    p1_z_ok <= (p0_z[49:48] == 2'b00) & (p0_z[47:20] != '0);
    p1_x_ok <= p0_x[49:48] == 2'b00;
    p1_y_ok <= p0_y[49:48] == 2'b00;
  end

  // p2: pz normalised to 26 bits, px and py shifted alike and range checked
  assign divisor = 26'((p1_z << p1_shift) >> 22);
  assign x_shifted = 54'(({28'd0, p1_x} << p1_shift) >> 22);
  assign y_shifted = 54'(({28'd0, p1_y} << p1_shift) >> 22);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid & (p3_pixel == 3'd4);
    end
  end

  rsu_clock_gate u_p2_gate (
    .clk(clk),
    .enable(p1_valid),
    .scan_en(scan_en),
    .gated_clk(p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_pixel <= p1_pixel;
    p2_divisor <= divisor;
    p2_x_high <= x_shifted[37:12];
    p2_x_low <= x_shifted[11:0];
    p2_y_high <= y_shifted[37:12];
    p2_y_low <= y_shifted[11:0];
    p2_x_ok <= p1_z_ok & p1_x_ok & (x_shifted[53:38] == '0);
    p2_y_ok <= p1_z_ok & p1_y_ok & (y_shifted[53:38] == '0);
  end

  rsu_clock_gate u_p3_gate (
    .clk(clk),
    .enable(p2_valid),
    .scan_en(scan_en),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_pixel <= p2_pixel;
    p3_divisor <= p2_divisor;
    p3_y_high <= p2_y_high;
    p3_y_low <= p2_y_low;
    p3_y_ok <= p2_y_ok;
  end

  rsu_clock_gate u_p4_gate (
    .clk(clk),
    .enable(p3_valid),
    .scan_en(scan_en),
    .gated_clk(p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_divisor <= p3_divisor;
  end

  always_ff @(posedge clk) begin
    if (p1_valid & (p1_pixel == 3'd4)) begin
      centre_shift <= p1_shift;
    end
  end

  // divider issue: x, then y a cycle later, then 1/pz for the centre pixel; the quotient must stay
  // below 2^12, which is checked here from registers rather than behind the shifters
  always_comb begin
    divide_valid = p2_valid | p3_valid | p4_valid;
    if (p2_valid) begin
      divide_remainder = p2_x_high;
      divide_low = p2_x_low;
      divide_divisor = p2_divisor;
      divide_tag = {KIND_X, p2_pixel, p2_x_ok & (p2_x_high < p2_divisor)};
    end else if (p3_valid) begin
      divide_remainder = p3_y_high;
      divide_low = p3_y_low;
      divide_divisor = p3_divisor;
      divide_tag = {KIND_Y, p3_pixel, p3_y_ok & (p3_y_high < p3_divisor)};
    end else begin
      divide_remainder = 26'h1000000;
      divide_low = '0;
      divide_divisor = p4_divisor;
      divide_tag = {KIND_Z, 3'd4, 1'b1};
    end
  end

  rsu_fe_div #(
    .TAG_WIDTH(6)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(divide_valid),
    .in_remainder(divide_remainder),
    .in_low(divide_low),
    .in_divisor(divide_divisor),
    .in_tag(divide_tag),
    .out_valid(quotient_valid),
    .out_quotient(quotient),
    .out_tag(quotient_tag)
  );

  assign quotient_kind = quotient_tag[5:4];
  assign quotient_pixel = quotient_tag[3:1];
  assign quotient_ok = quotient_tag[0];

  // quotient checks against the image
  assign y_ok = quotient_ok & ((13'(quotient[19:8]) + 13'd2) <= 13'(cfg_height));
  assign pixel_ok = x_held_ok & y_ok;
  assign complete = quotient_valid & (quotient_kind == KIND_Y) & (quotient_pixel == 3'd7);
  assign rejected = reject_seen | !pixel_ok;
  assign used_before = !tail_first & point_used;

  assign ring_write = quotient_valid & (quotient_kind == KIND_Y);
  assign ring_pixel = quotient_pixel;
  assign ring_data = {tail_slot, tail_bytes[quotient_pixel * 8 +: 8], quotient, x_held};

  rsu_clock_gate u_x_held_gate (
    .clk(clk),
    .enable(quotient_valid & (quotient_kind == KIND_X)),
    .scan_en(scan_en),
    .gated_clk(x_held_clk)
  );

  always_ff @(posedge x_held_clk) begin
    x_held <= quotient;
    x_held_ok <= quotient_ok & ((13'(quotient[19:8]) + 13'd2) <= 13'(cfg_width));
  end

  rsu_clock_gate u_centre_gate (
    .clk(clk),
    .enable(quotient_valid & (quotient_kind == KIND_Y) & (quotient_pixel == 3'd4)),
    .scan_en(scan_en),
    .gated_clk(centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_x <= x_held;
    centre_y <= quotient;
  end

  rsu_clock_gate u_zinv_gate (
    .clk(clk),
    .enable(quotient_valid & (quotient_kind == KIND_Z)),
    .scan_en(scan_en),
    .gated_clk(zinv_clk)
  );

  always_ff @(posedge zinv_clk) begin
    if (quotient[19]) begin
      centre_zinv <= {1'b0, 8'(centre_shift) + 8'd108, 23'd0};
    end else begin
      centre_zinv <= {1'b0, 8'(centre_shift) + 8'd107, quotient[17:0], 5'd0};
    end
  end

  // target tail: from the reservation to the last quotient
  always_ff @(posedge clk) begin
    if ((state == W_READY) & !tail_busy & ring_space & desc_space) begin
      tail_point <= current_point;
      tail_host <= current_host;
      tail_slot <= current_slot;
      tail_rho <= current_rho;
      tail_bytes <= current_bytes;
      tail_first <= current_first;
      tail_last <= current_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_busy <= 1'b0;
      reject_seen <= 1'b0;
      point_used <= 1'b0;
      ring_commit <= 1'b0;
      ring_release <= 1'b0;
      desc_push <= 1'b0;
      reject_event <= 1'b0;
      skip_event <= 1'b0;
    end else begin
      ring_commit <= 1'b0;
      ring_release <= 1'b0;
      desc_push <= 1'b0;
      reject_event <= 1'b0;
      skip_event <= 1'b0;
      if ((state == W_READY) & !tail_busy & ring_space & desc_space) begin
        tail_busy <= 1'b1;
        reject_seen <= 1'b0;
      end else if (ring_write & !pixel_ok) begin
        reject_seen <= 1'b1;
      end
      if (complete) begin
        tail_busy <= 1'b0;
        ring_commit <= !rejected;
        ring_release <= rejected;
        reject_event <= rejected;
        desc_push <= !rejected | (tail_last & used_before);
        skip_event <= tail_last & rejected & !used_before;
        point_used <= used_before | !rejected;
      end
    end
  end

  rsu_clock_gate u_desc_gate (
    .clk(clk),
    .enable(complete),
    .scan_en(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_has_target <= !rejected;
    desc_has_end <= tail_last;
    desc_point <= tail_point;
    desc_host <= tail_host;
    desc_slot <= tail_slot;
    desc_rho <= tail_rho;
    desc_xc <= centre_x;
    desc_yc <= centre_y;
    desc_zinv <= centre_zinv;
  end

endmodule
