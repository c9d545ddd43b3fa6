module rsu_fe_record import rsu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic snapshot_full,
  input  logic snapshot_has_target,
  input  logic snapshot_has_end,
  input  logic [8:0] snapshot_point,
  input  logic snapshot_host,
  input  logic [2:0] snapshot_slot,
  input  logic [15:0] snapshot_rho,
  input  logic [19:0] snapshot_xc,
  input  logic [19:0] snapshot_yc,
  input  logic [31:0] snapshot_zinv,
  input  logic [14:0][49:0] snapshot_sums,
  output logic snapshot_take,
  output logic pair_request,
  output logic [5:0] pair_addr,
  input  logic pair_grant,
  input  logic pair_data_valid,
  input  logic [255:0] pair_data,
  output logic tt_valid,
  input  logic tt_ready,
  output logic tt_kind,
  output target_terms_t tt_data,
  output logic idle
);

  localparam int CONVERSIONS = 18;

  typedef enum logic [2:0] {
    A_IDLE,
    A_CONVERT,
    A_COLLECT,
    A_SEND,
    A_END
  } state_t;

  state_t state;
  logic has_end;
  logic host;
  logic [2:0] slot;
  logic [15:0] rho;
  logic [19:0] centre_x;
  logic [19:0] centre_y;
  logic [4:0] feed_index;
  logic [4:0] written;
  logic [1:0] pair_reads;
  logic [1:0] pair_words;
  logic entry_pending;
  logic take_snapshot;

  logic signed [49:0] convert_in;
  logic [31:0] convert_out;
  logic [2:0] convert_valid;
  logic [2:0][4:0] convert_index;

  logic [8:0] point;
  logic [31:0] zinv;
  logic [255:0] intrinsics;
  logic [31:0] kz;
  logic [31:0] converted [CONVERSIONS];
  logic convert_in_clk;
  logic take_clk;
  logic intrinsics_clk;
  logic kz_clk;

  // every field is copied on taking, and the sums are read within fifteen cycles, before a new last pixel can write them
  assign take_snapshot = (state == A_IDLE) & snapshot_full & !tt_valid;
  assign snapshot_take = take_snapshot;
  assign idle = (state == A_IDLE) & !tt_valid;

  // one converter, eighteen values a target
  rsu_clock_gate u_convert_in_gate (
    .clk(clk),
    .enable(feed_index < 5'(CONVERSIONS)),
    .scan_en(scan_en),
    .gated_clk(convert_in_clk)
  );

  always_ff @(posedge convert_in_clk) begin
    case (feed_index)
      5'd15: convert_in <= 50'({rho, 4'd0});
      5'd16: convert_in <= 50'({centre_x, 8'd0});
      5'd17: convert_in <= 50'({centre_y, 8'd0});
      default: convert_in <= snapshot_sums[feed_index[3:0]];
    endcase
  end

  always_ff @(posedge clk) begin
    convert_index <= {convert_index[1:0], feed_index};
  end

  rsu_fix_to_fp #(
    .WIDTH(50),
    .FRAC(16)
  ) u_convert (
    .clk(clk),
    .a(convert_in),
    .y(convert_out)
  );

  // pair words: fx, fy, cx, cy, 1/fx, 1/fy, kx, ky from entry 2, kz from entry 3
  assign pair_request = ((state == A_CONVERT) | (state == A_COLLECT)) & (pair_reads != 2'd2);
  assign pair_addr = {host, slot, 1'b1, pair_reads[0]};

  always_ff @(posedge clk) begin
    if (pair_grant) begin
      entry_pending <= pair_reads[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= A_IDLE;
      feed_index <= 5'(CONVERSIONS);
      written <= '0;
      pair_reads <= '0;
      pair_words <= '0;
      convert_valid <= '0;
      tt_valid <= 1'b0;
      tt_kind <= TT_TARGET;
    end else begin
      convert_valid <= {convert_valid[1:0], feed_index < 5'(CONVERSIONS)};
      if (feed_index < 5'(CONVERSIONS)) begin
        feed_index <= feed_index + 5'd1;
      end
      if (convert_valid[2]) begin
        written <= written + 5'd1;
      end
      if (pair_grant) begin
        pair_reads <= pair_reads + 2'd1;
      end
      if (pair_data_valid) begin
        pair_words <= pair_words + 2'd1;
      end
      case (state)
        A_IDLE: begin
          if (take_snapshot) begin
            has_end <= snapshot_has_end;
            if (snapshot_has_target) begin
              feed_index <= '0;
              written <= '0;
              pair_reads <= '0;
              pair_words <= '0;
              state <= A_CONVERT;
            end else begin
              tt_kind <= TT_POINT_END;
              tt_valid <= 1'b1;
              state <= A_END;
            end
          end
        end
        A_CONVERT: begin
          if (feed_index == 5'(CONVERSIONS - 1)) begin
            state <= A_COLLECT;
          end
        end
        A_COLLECT: begin
          if ((written == 5'(CONVERSIONS)) & (pair_words == 2'd2)) begin
            tt_kind <= TT_TARGET;
            tt_valid <= 1'b1;
            state <= A_SEND;
          end
        end
        A_SEND: begin
          if (tt_ready) begin
            if (has_end) begin
              tt_kind <= TT_POINT_END;
              state <= A_END;
            end else begin
              tt_valid <= 1'b0;
              state <= A_IDLE;
            end
          end
        end
        A_END: begin
          if (tt_ready) begin
            tt_valid <= 1'b0;
            state <= A_IDLE;
          end
        end
        default: begin
          state <= A_IDLE;
        end
      endcase
    end
  end

  // record fields
  rsu_clock_gate u_take_gate (
    .clk(clk),
    .enable(take_snapshot),
    .scan_en(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    host <= snapshot_host;
    slot <= snapshot_slot;
    rho <= snapshot_rho;
    centre_x <= snapshot_xc;
    centre_y <= snapshot_yc;
    point <= snapshot_point;
    zinv <= snapshot_zinv;
  end

  rsu_clock_gate u_intrinsics_gate (
    .clk(clk),
    .enable(pair_data_valid & !entry_pending),
    .scan_en(scan_en),
    .gated_clk(intrinsics_clk)
  );

  always_ff @(posedge intrinsics_clk) begin
    intrinsics <= pair_data;
  end

  rsu_clock_gate u_kz_gate (
    .clk(clk),
    .enable(pair_data_valid & entry_pending),
    .scan_en(scan_en),
    .gated_clk(kz_clk)
  );

  always_ff @(posedge kz_clk) begin
    kz <= pair_data[31:0];
  end

  for (genvar index = 0; index < CONVERSIONS; index++) begin : g_converted
    logic converted_clk;
    logic [31:0] value;

    rsu_clock_gate u_converted_gate (
      .clk(clk),
      .enable(convert_valid[2] & (convert_index[2] == 5'(index))),
      .scan_en(scan_en),
      .gated_clk(converted_clk)
    );

    always_ff @(posedge converted_clk) begin
      value <= convert_out;
    end

    assign converted[index] = value;
  end

  always_comb begin
    tt_data.point = point;
    tt_data.host = host;
    tt_data.slot = slot;
    tt_data.zinv = zinv;
    tt_data.fx = intrinsics[31:0];
    tt_data.fy = intrinsics[63:32];
    tt_data.cx = intrinsics[95:64];
    tt_data.cy = intrinsics[127:96];
    tt_data.fx_inv = intrinsics[159:128];
    tt_data.fy_inv = intrinsics[191:160];
    tt_data.kx = intrinsics[223:192];
    tt_data.ky = intrinsics[255:224];
    tt_data.kz = kz;
    tt_data.sxx = converted[0];
    tt_data.sxy = converted[1];
    tt_data.syy = converted[2];
    tt_data.sxa = converted[3];
    tt_data.sxb = converted[4];
    tt_data.sya = converted[5];
    tt_data.syb = converted[6];
    tt_data.saa = converted[7];
    tt_data.sab = converted[8];
    tt_data.sbb = converted[9];
    tt_data.srx = converted[10];
    tt_data.sry = converted[11];
    tt_data.sra = converted[12];
    tt_data.srb = converted[13];
    tt_data.srr = converted[14];
    tt_data.rho = converted[15];
    tt_data.xc = converted[16];
    tt_data.yc = converted[17];
  end

endmodule
