module rsu_be_opfile import rsu_pkg::*; #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic record_write,
  input  logic record_entry,
  input  target_terms_t record_data,
  input  logic [31:0] cfg_prior,
  input  logic issue_entry,
  input  logic issue_slot,
  input  logic issue_first,
  input  logic [LANES-1:0][6:0] src_a,
  input  logic [LANES-1:0][6:0] src_b,
  input  logic [LANES-1:0][6:0] src_c,
  output logic [LANES-1:0][31:0] value_a,
  output logic [LANES-1:0][31:0] value_b,
  output logic [LANES-1:0][31:0] value_c,
  input  logic scale_slot,
  input  logic [LANES-1:0] scale_depth,
  input  logic [LANES-1:0][2:0] scale_k,
  input  logic [LANES-1:0][2:0] scale_i,
  output logic [LANES-1:0][31:0] scale_value,
  input  logic vector_slot,
  input  logic [2:0] vector_k,
  output logic [7:0][31:0] coupling_vector,
  input  logic [2:0] scaled_k,
  output logic [7:0][31:0] scaled_vector,
  output logic [31:0] scaled_depth,
  input  logic packet_slot,
  input  logic [2:0] packet_k,
  input  logic [1:0] packet_pair,
  input  logic packet_terms,
  output logic [63:0] packet_word,
  input  logic finish_slot,
  output logic [31:0] finish_hdd,
  input  logic [LANES-1:0][2:0] wb_kind,
  input  logic [LANES-1:0] wb_slot,
  input  logic [LANES-1:0][2:0] wb_k,
  input  logic [LANES-1:0][4:0] wb_index,
  input  logic [LANES-1:0][31:0] wb_value
);

  localparam int FIELDS = 27;
  localparam int TEMPS = 28;

  localparam logic [2:0] WB_TEMP = 3'd1;
  localparam logic [2:0] WB_COUPLING = 3'd2;
  localparam logic [2:0] WB_HDD = 3'd3;
  localparam logic [2:0] WB_BD = 3'd4;
  localparam logic [2:0] WB_SCALED = 3'd5;
  localparam logic [2:0] WB_SCALED_DEPTH = 3'd6;

  logic [1:0][FIELDS-1:0][31:0] record;
  logic [TEMPS-1:0][31:0] temp;
  logic [1:0][6:0][7:0][31:0] coupling;
  logic [1:0][31:0] hdd;
  logic [1:0][31:0] bd;
  logic [6:0][7:0][31:0] scaled;
  logic [31:0] scaled_bd;
  logic [FIELDS-1:0][31:0] incoming;

  assign incoming = {
    record_data.srb, record_data.sra, record_data.sry, record_data.srx,
    record_data.sbb, record_data.sab, record_data.saa, record_data.syb,
    record_data.sya, record_data.sxb, record_data.sxa, record_data.syy,
    record_data.sxy, record_data.sxx, record_data.kz, record_data.ky,
    record_data.kx, record_data.fy_inv, record_data.fx_inv, record_data.cy,
    record_data.cx, record_data.fy, record_data.fx, record_data.zinv,
    record_data.yc, record_data.xc, record_data.rho
  };

  always_ff @(posedge clk) begin
    if (record_write) begin
      record[record_entry] <= incoming;
    end
  end

  // program operands
  function automatic logic [31:0] source(input logic [6:0] code);
    logic [31:0] value;
    value = 32'd0;
    if (code == 7'd1) begin
      value = 32'h3f800000;
    end else if (code == 7'd2) begin
      value = issue_first ? cfg_prior : hdd[issue_slot];
    end else if (code == 7'd3) begin
      value = issue_first ? 32'd0 : bd[issue_slot];
    end else if (code >= 7'd4 && code < 7'(4 + FIELDS)) begin
      value = record[issue_entry][code - 7'd4];
    end else if (code >= 7'd32 && code < 7'(32 + TEMPS)) begin
      value = temp[code - 7'd32];
    end
    return value;
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      value_a[l] = source(src_a[l]);
      value_b[l] = source(src_b[l]);
      value_c[l] = source(src_c[l]);
    end
  end

  // scaling reads
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scale_value[l] = scale_depth[l] ? bd[scale_slot] : coupling[scale_slot][scale_k[l]][scale_i[l]];
    end
  end

  assign coupling_vector = coupling[vector_slot][vector_k];
  assign scaled_vector = scaled[scaled_k];
  assign scaled_depth = scaled_bd;

  // depth packet words
  always_comb begin
    if (packet_terms) begin
      packet_word = {coupling[packet_slot][packet_k][2*packet_pair+1], coupling[packet_slot][packet_k][2*packet_pair]};
    end else begin
      packet_word = {bd[packet_slot], hdd[packet_slot]};
    end
  end

  assign finish_hdd = hdd[finish_slot];

  // write-back
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      case (wb_kind[l])
        WB_TEMP: temp[wb_index[l]] <= wb_value[l];
        WB_COUPLING: coupling[wb_slot[l]][wb_k[l]][wb_index[l][2:0]] <= wb_value[l];
        WB_HDD: hdd[wb_slot[l]] <= wb_value[l];
        WB_BD: bd[wb_slot[l]] <= wb_value[l];
        WB_SCALED: scaled[wb_k[l]][wb_index[l][2:0]] <= wb_value[l];
        WB_SCALED_DEPTH: scaled_bd <= wb_value[l];
        default: begin
        end
      endcase
    end
  end


endmodule
