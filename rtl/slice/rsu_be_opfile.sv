module rsu_be_opfile import rsu_pkg::*; #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic record_write,
  input  target_terms_t record_data,
  input  logic [31:0] cfg_prior,
  input  logic issue_copy,
  input  logic issue_late,
  input  logic [26:0] late_fields,
  input  logic issue_slot,
  input  logic issue_first,
  input  logic [LANES-1:0][6:0] src_a,
  input  logic [LANES-1:0][6:0] src_b,
  input  logic [LANES-1:0][6:0] src_c,
  input  logic [LANES-1:0][63:0] reads_a,
  input  logic [LANES-1:0][63:0] reads_b,
  input  logic [LANES-1:0][63:0] reads_c,
  input  logic [LANES-1:0][63:0] writes,
  output logic [LANES-1:0][31:0] value_a,
  output logic [LANES-1:0][31:0] value_b,
  output logic [LANES-1:0][31:0] value_c,
  input  logic scale_slot,
  input  logic [LANES-1:0][2:0] scale_k,
  input  logic [LANES-1:0][2:0] scale_i,
  output logic [LANES-1:0][31:0] scale_value,
  input  logic vector_slot,
  input  logic [2:0] vector_k,
  output logic [7:0][31:0] coupling_vector,
  output logic [31:0] depth_vector,
  output logic [1:0][7:0][31:0] scaled_rows,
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

  logic [FIELDS-1:0][31:0] record;
  logic [FIELDS-1:0][31:0] late;
  logic [TEMPS-1:0][31:0] temp;
  logic [1:0][6:0][7:0][31:0] coupling;
  logic [1:0][31:0] hdd;
  logic [1:0][31:0] bd;
  logic [1:0][7:0][31:0] scaled;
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
      record <= incoming;
    end
  end

  // fields read after the copy, kept only where the program has a late read
  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      if (issue_copy && late_fields[f]) begin
        late[f] <= record[f];
      end
    end
  end

  // program operands, each lane port wired only to the sources its program reads
  logic [63:0][31:0] source;
  logic [FIELDS-1:0][31:0] fields;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      fields[f] = (issue_late && late_fields[f]) ? late[f] : record[f];
    end
  end

  always_comb begin
    source = '0;
    source[1] = 32'h3f800000;
    source[2] = issue_first ? cfg_prior : hdd[issue_slot];
    source[3] = issue_first ? 32'd0 : bd[issue_slot];
    for (int f = 0; f < FIELDS; f++) begin
      source[4+f] = fields[f];
    end
    for (int t = 0; t < TEMPS; t++) begin
      source[32+t] = temp[t];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      value_a[l] = '0;
      value_b[l] = '0;
      value_c[l] = '0;
      for (int code = 1; code < 64; code++) begin
        if (reads_a[l][code] && src_a[l] == 7'(code)) begin
          value_a[l] = value_a[l] | source[code];
        end
        if (reads_b[l][code] && src_b[l] == 7'(code)) begin
          value_b[l] = value_b[l] | source[code];
        end
        if (reads_c[l][code] && src_c[l] == 7'(code)) begin
          value_c[l] = value_c[l] | source[code];
        end
      end
    end
  end

  // scaling reads, lane l scaling the words whose index is l modulo the lane count
  function automatic logic scales(input int lane, input int word);
    return (8 % LANES != 0) || (word % LANES == lane);
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scale_value[l] = '0;
      for (int i = 0; i < 8; i++) begin
        if (scales(l, i) && scale_i[l] == 3'(i)) begin
          scale_value[l] = scale_value[l] | coupling[scale_slot][scale_k[l]][i];
        end
      end
    end
  end

  assign coupling_vector = coupling[vector_slot][vector_k];
  assign depth_vector = bd[vector_slot];
  assign scaled_rows = scaled;

  // depth packet words
  always_comb begin
    if (packet_terms) begin
      packet_word = {coupling[packet_slot][packet_k][2*packet_pair+1], coupling[packet_slot][packet_k][2*packet_pair]};
    end else begin
      packet_word = {bd[packet_slot], hdd[packet_slot]};
    end
  end

  assign finish_hdd = hdd[finish_slot];

  // write-back, each register from the lanes whose program writes it
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TEMPS; t++) begin
        if (writes[l][t] && wb_kind[l] == WB_TEMP && wb_index[l] == 5'(t)) begin
          temp[t] <= wb_value[l];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (writes[l][32+i] && wb_kind[l] == WB_COUPLING && wb_index[l][2:0] == 3'(i)) begin
          coupling[wb_slot[l]][wb_k[l]][i] <= wb_value[l];
        end
      end
      if (writes[l][40] && wb_kind[l] == WB_HDD) begin
        hdd[wb_slot[l]] <= wb_value[l];
      end
      if (writes[l][41] && wb_kind[l] == WB_BD) begin
        bd[wb_slot[l]] <= wb_value[l];
      end
      for (int i = 0; i < 8; i++) begin
        if (scales(l, i) && wb_kind[l] == WB_SCALED && wb_index[l][2:0] == 3'(i)) begin
          scaled[wb_slot[l]][i] <= wb_value[l];
        end
      end
    end
  end

endmodule
