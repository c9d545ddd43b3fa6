module rsu_be_opfile import rsu_pkg::*; #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic scan_en,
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
  logic [31:0] temp [TEMPS];
  logic [31:0] coupling [2][7][8];
  logic [31:0] hdd [2];
  logic [31:0] bd [2];
  logic [31:0] scaled [2][8];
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

  logic record_clk;

  rsu_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_write),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= incoming;
  end

  // fields read after the copy, kept only where the program has a late read
  logic late_clk;

  rsu_clock_gate u_late_gate (
    .clk(clk),
    .enable(issue_copy),
    .scan_en(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      if (late_fields[f]) begin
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

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      coupling_vector[i] = coupling[vector_slot][vector_k][i];
      scaled_rows[0][i] = scaled[0][i];
      scaled_rows[1][i] = scaled[1][i];
    end
  end

  assign depth_vector = bd[vector_slot];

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
  logic [TEMPS-1:0] temp_load;
  logic [TEMPS-1:0][31:0] temp_next;
  logic [1:0][6:0][7:0] coupling_load;
  logic [1:0][6:0][7:0][31:0] coupling_next;
  logic [1:0] hdd_load;
  logic [1:0][31:0] hdd_next;
  logic [1:0] bd_load;
  logic [1:0][31:0] bd_next;
  logic [1:0][7:0] scaled_load;
  logic [1:0][7:0][31:0] scaled_next;

  always_comb begin
    temp_load = '0;
    coupling_load = '0;
    hdd_load = '0;
    bd_load = '0;
    scaled_load = '0;
    for (int t = 0; t < TEMPS; t++) begin
      temp_next[t] = wb_value[0];
    end
    for (int s = 0; s < 2; s++) begin
      hdd_next[s] = wb_value[0];
      bd_next[s] = wb_value[0];
      for (int i = 0; i < 8; i++) begin
        scaled_next[s][i] = wb_value[0];
        for (int k = 0; k < 7; k++) begin
          coupling_next[s][k][i] = wb_value[0];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TEMPS; t++) begin
        if (writes[l][t] && wb_kind[l] == WB_TEMP && wb_index[l] == 5'(t)) begin
          temp_load[t] = 1'b1;
          temp_next[t] = wb_value[l];
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (wb_slot[l] == 1'(s)) begin
          for (int k = 0; k < 7; k++) begin
            for (int i = 0; i < 8; i++) begin
              if (writes[l][32+i] && wb_kind[l] == WB_COUPLING && wb_k[l] == 3'(k) && wb_index[l][2:0] == 3'(i)) begin
                coupling_load[s][k][i] = 1'b1;
                coupling_next[s][k][i] = wb_value[l];
              end
            end
          end
          if (writes[l][40] && wb_kind[l] == WB_HDD) begin
            hdd_load[s] = 1'b1;
            hdd_next[s] = wb_value[l];
          end
          if (writes[l][41] && wb_kind[l] == WB_BD) begin
            bd_load[s] = 1'b1;
            bd_next[s] = wb_value[l];
          end
          for (int i = 0; i < 8; i++) begin
            if (scales(l, i) && wb_kind[l] == WB_SCALED && wb_index[l][2:0] == 3'(i)) begin
              scaled_load[s][i] = 1'b1;
              scaled_next[s][i] = wb_value[l];
            end
          end
        end
      end
    end
  end

  for (genvar t = 0; t < TEMPS; t++) begin : g_temp
    logic temp_clk;
    logic [31:0] temp_word;

    rsu_clock_gate u_temp_gate (
      .clk(clk),
      .enable(temp_load[t]),
      .scan_en(scan_en),
      .gated_clk(temp_clk)
    );

    always_ff @(posedge temp_clk) begin
      temp_word <= temp_next[t];
    end

    assign temp[t] = temp_word;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic hdd_clk;
    logic bd_clk;
    logic [31:0] hdd_word;
    logic [31:0] bd_word;

    rsu_clock_gate u_hdd_gate (
      .clk(clk),
      .enable(hdd_load[s]),
      .scan_en(scan_en),
      .gated_clk(hdd_clk)
    );

    always_ff @(posedge hdd_clk) begin
      hdd_word <= hdd_next[s];
    end

    assign hdd[s] = hdd_word;

    rsu_clock_gate u_bd_gate (
      .clk(clk),
      .enable(bd_load[s]),
      .scan_en(scan_en),
      .gated_clk(bd_clk)
    );

    always_ff @(posedge bd_clk) begin
      bd_word <= bd_next[s];
    end

    assign bd[s] = bd_word;

    for (genvar i = 0; i < 8; i++) begin : g_word
      logic scaled_clk;
      logic [31:0] scaled_word;

      rsu_clock_gate u_scaled_gate (
        .clk(clk),
        .enable(scaled_load[s][i]),
        .scan_en(scan_en),
        .gated_clk(scaled_clk)
      );

      always_ff @(posedge scaled_clk) begin
        scaled_word <= scaled_next[s][i];
      end

      assign scaled[s][i] = scaled_word;

      for (genvar k = 0; k < 7; k++) begin : g_target
        logic coupling_clk;
        logic [31:0] coupling_word;

        rsu_clock_gate u_coupling_gate (
          .clk(clk),
          .enable(coupling_load[s][k][i]),
          .scan_en(scan_en),
          .gated_clk(coupling_clk)
        );

        always_ff @(posedge coupling_clk) begin
          coupling_word <= coupling_next[s][k][i];
        end

        assign coupling[s][k][i] = coupling_word;
      end
    end
  end

endmodule
