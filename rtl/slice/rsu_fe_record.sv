module rsu_fe_record import rsu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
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
  input  logic [14:0][45:0] snapshot_sums,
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

  logic signed [45:0] convert_in;
  logic [31:0] convert_out;
  logic [2:0] convert_valid;
  logic [2:0][4:0] convert_index;

  // every field is copied on taking, and the sums are read within fifteen cycles, before a new last pixel can write them
  assign take_snapshot = (state == A_IDLE) & snapshot_full & !tt_valid;
  assign snapshot_take = take_snapshot;
  assign idle = (state == A_IDLE) & !tt_valid;

  // one converter, eighteen values a target
  always_ff @(posedge clk) begin
    if (feed_index < 5'(CONVERSIONS)) begin
      case (feed_index)
        5'd15: convert_in <= 46'({rho});
        5'd16: convert_in <= 46'({centre_x, 4'd0});
        5'd17: convert_in <= 46'({centre_y, 4'd0});
        default: convert_in <= snapshot_sums[feed_index[3:0]];
      endcase
    end
    convert_index <= {convert_index[1:0], feed_index};
  end

  rsu_fix_to_fp #(
    .WIDTH(46),
    .FRAC(12)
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
  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      host <= snapshot_host;
      slot <= snapshot_slot;
      rho <= snapshot_rho;
      centre_x <= snapshot_xc;
      centre_y <= snapshot_yc;
      tt_data.point <= snapshot_point;
      tt_data.host <= snapshot_host;
      tt_data.slot <= snapshot_slot;
      tt_data.zinv <= snapshot_zinv;
    end
    if (pair_data_valid & !entry_pending) begin
      tt_data.fx <= pair_data[31:0];
      tt_data.fy <= pair_data[63:32];
      tt_data.cx <= pair_data[95:64];
      tt_data.cy <= pair_data[127:96];
      tt_data.fx_inv <= pair_data[159:128];
      tt_data.fy_inv <= pair_data[191:160];
      tt_data.kx <= pair_data[223:192];
      tt_data.ky <= pair_data[255:224];
    end
    if (pair_data_valid & entry_pending) begin
      tt_data.kz <= pair_data[31:0];
    end
    if (convert_valid[2]) begin
      case (convert_index[2])
        5'd0: tt_data.sxx <= convert_out;
        5'd1: tt_data.sxy <= convert_out;
        5'd2: tt_data.syy <= convert_out;
        5'd3: tt_data.sxa <= convert_out;
        5'd4: tt_data.sxb <= convert_out;
        5'd5: tt_data.sya <= convert_out;
        5'd6: tt_data.syb <= convert_out;
        5'd7: tt_data.saa <= convert_out;
        5'd8: tt_data.sab <= convert_out;
        5'd9: tt_data.sbb <= convert_out;
        5'd10: tt_data.srx <= convert_out;
        5'd11: tt_data.sry <= convert_out;
        5'd12: tt_data.sra <= convert_out;
        5'd13: tt_data.srb <= convert_out;
        5'd14: tt_data.srr <= convert_out;
        5'd15: tt_data.rho <= convert_out;
        5'd16: tt_data.xc <= convert_out;
        default: tt_data.yc <= convert_out;
      endcase
    end
  end

endmodule
