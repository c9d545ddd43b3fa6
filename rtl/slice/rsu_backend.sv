module rsu_backend import rsu_pkg::*; #(
  parameter int LANES = SLICE_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tt_valid,
  output logic tt_ready,
  input  logic tt_kind,
  input  target_terms_t tt_data,
  input  logic drain,
  output logic idle,
  output logic clearing,
  input  logic [31:0] cfg_prior,
  input  logic [31:0] cfg_floor,
  output logic ev_flag,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic out_last,
  input  logic [1:0] slice_index
);

  localparam int UNITS = (LANES + 1) / 2;
  localparam int WB_DELAY = 6;

  if (LANES < 1 || LANES > 5) begin : g_lane_range
    $error("rsu_backend: LANES must be 1 to 5");
  end

  localparam logic [2:0] WB_NONE = 3'd0;
  localparam logic [2:0] WB_TEMP = 3'd1;
  localparam logic [2:0] WB_COUPLING = 3'd2;
  localparam logic [2:0] WB_HDD = 3'd3;
  localparam logic [2:0] WB_BD = 3'd4;
  localparam logic [2:0] WB_SCALED = 3'd5;

  typedef struct packed {
    logic [2:0] kind;
    logic slot;
    logic [2:0] k;
    logic [4:0] index;
  } tag_t;

  // expansion program
  logic record_write;
  logic [26:0] late_fields;
  logic [1:0] slot_free;
  logic point_open;
  logic open_slot;
  logic [8:0] open_point;
  logic open_host;
  logic target_start;
  logic target_slot;
  logic [2:0] target_count;
  logic [2:0] target_index;
  logic [2:0] target_bit;
  logic point_close;
  logic close_slot;
  logic [LANES-1:0][1:0] rom_kind;
  logic [LANES-1:0] rom_negate;
  logic [LANES-1:0][6:0] rom_src_a;
  logic [LANES-1:0][6:0] rom_src_b;
  logic [LANES-1:0][6:0] rom_src_c;
  logic [LANES-1:0][5:0] rom_dst;
  logic rom_copy;
  logic rom_late;
  logic rom_slot;
  logic [2:0] rom_k;
  logic rom_first;
  logic [UNITS-1:0] rom_word_valid;
  logic [UNITS-1:0][1:0] rom_word_halves;
  logic [UNITS-1:0][10:0] rom_word_addr;
  logic [5:1][UNITS-1:0] ahead_word_valid;
  logic [5:1][UNITS-1:0][10:0] ahead_word_addr;
  logic [UNITS-1:0] fetch_word_valid;
  logic [UNITS-1:0][10:0] fetch_word_addr;
  logic [LANES-1:0] ahead_lane_busy;
  logic [LANES-1:0][63:0] reads_a;
  logic [LANES-1:0][63:0] reads_b;
  logic [LANES-1:0][63:0] reads_c;
  logic [LANES-1:0][63:0] writes;
  logic expand_active;
  logic tt_ready_raw;

  // schur engine
  logic job_valid;
  logic job_slot;
  logic [2:0] job_count;
  logic job_host;
  logic [6:0][2:0] job_index;
  logic [31:0] job_scale;
  logic job_take;
  logic job_done;
  logic schur_busy;
  logic vector_slot;
  logic [2:0] vector_k;
  logic [7:0][31:0] coupling_vector;
  logic [31:0] depth_vector;
  logic [1:0][7:0][31:0] scaled_rows;
  logic [LANES-1:0] scale_valid;
  logic [LANES-1:0][2:0] scale_k;
  logic [LANES-1:0] scale_buffer;
  logic [LANES-1:0][2:0] scale_i;
  logic scale_slot;
  logic [31:0] scale_factor;
  logic [LANES-1:0][31:0] scale_value;
  logic [UNITS-1:0] word_valid;
  logic [UNITS-1:0][10:0] word_addr;
  logic [UNITS-1:0][1:0] word_halves;
  logic [LANES-1:0][31:0] word_a;
  logic [LANES-1:0][31:0] word_b;

  // points and packets
  logic finish_slot;
  logic [31:0] finish_hdd;
  logic packet_valid;
  logic packet_slot;
  logic [8:0] packet_point;
  logic packet_host;
  logic [7:0] packet_mask;
  logic packet_flag;
  logic [2:0] packet_count;
  logic packet_done;
  logic read_slot;
  logic [2:0] read_k;
  logic [1:0] read_pair;
  logic read_terms;
  logic [63:0] read_word;
  logic point_active;
  logic drain_start;
  logic drain_issue;
  logic [10:0] drain_addr;
  logic drain_valid;
  logic [63:0] drain_word;
  logic out_active;

  // lanes and accumulator
  logic [LANES-1:0][31:0] value_a;
  logic [LANES-1:0][31:0] value_b;
  logic [LANES-1:0][31:0] value_c;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_c;
  logic [LANES-1:0] lane_negate;
  logic [LANES-1:0] lane_use_sum;
  logic [LANES-1:0][31:0] lane_sum;
  logic [LANES-1:0][31:0] lane_y;
  tag_t [LANES-1:0] issue_tag;
  tag_t [WB_DELAY-1:0][LANES-1:0] tag_pipe;
  logic [LANES-1:0][2:0] wb_kind;
  logic [LANES-1:0] wb_slot;
  logic [LANES-1:0][2:0] wb_k;
  logic [LANES-1:0][4:0] wb_index;
  logic [UNITS-1:0] acc_valid;
  logic [UNITS-1:0][1:0] acc_halves;
  logic [UNITS-1:0][10:0] acc_addr;
  logic acc_active;

  rsu_seq_expand #(.LANES(LANES)) u_expand (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_index(slice_index),
    .tt_valid(tt_valid && !clearing),
    .tt_ready(tt_ready_raw),
    .tt_kind(tt_kind),
    .tt_data(tt_data),
    .record_write(record_write),
    .slot_free(slot_free),
    .point_open(point_open),
    .open_slot(open_slot),
    .open_point(open_point),
    .open_host(open_host),
    .target_start(target_start),
    .target_slot(target_slot),
    .target_count(target_count),
    .target_index(target_index),
    .target_bit(target_bit),
    .point_close(point_close),
    .close_slot(close_slot),
    .issue_kind(rom_kind),
    .issue_negate(rom_negate),
    .issue_src_a(rom_src_a),
    .issue_src_b(rom_src_b),
    .issue_src_c(rom_src_c),
    .issue_dst(rom_dst),
    .issue_copy(rom_copy),
    .issue_late(rom_late),
    .late_fields(late_fields),
    .issue_slot(rom_slot),
    .issue_k(rom_k),
    .issue_first(rom_first),
    .issue_word_valid(rom_word_valid),
    .issue_word_halves(rom_word_halves),
    .issue_word_addr(rom_word_addr),
    .ahead_word_valid(ahead_word_valid),
    .ahead_word_addr(ahead_word_addr),
    .fetch_word_valid(fetch_word_valid),
    .fetch_word_addr(fetch_word_addr),
    .ahead_lane_busy(ahead_lane_busy),
    .reads_a(reads_a),
    .reads_b(reads_b),
    .reads_c(reads_c),
    .writes(writes),
    .active(expand_active)
  );

  assign tt_ready = tt_ready_raw && !clearing;

  rsu_be_point u_point (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_floor(cfg_floor),
    .point_open(point_open),
    .open_slot(open_slot),
    .open_point(open_point),
    .open_host(open_host),
    .target_start(target_start),
    .target_slot(target_slot),
    .target_count(target_count),
    .target_index(target_index),
    .target_bit(target_bit),
    .point_close(point_close),
    .close_slot(close_slot),
    .finish_slot(finish_slot),
    .finish_hdd(finish_hdd),
    .job_valid(job_valid),
    .job_slot(job_slot),
    .job_count(job_count),
    .job_host(job_host),
    .job_index(job_index),
    .job_scale(job_scale),
    .job_take(job_take),
    .job_done(job_done),
    .packet_valid(packet_valid),
    .packet_slot(packet_slot),
    .packet_point(packet_point),
    .packet_host(packet_host),
    .packet_mask(packet_mask),
    .packet_flag(packet_flag),
    .packet_count(packet_count),
    .packet_done(packet_done),
    .slot_free(slot_free),
    .ev_flag(ev_flag),
    .active(point_active)
  );

  rsu_seq_schur #(.LANES(LANES)) u_schur (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_slot(job_slot),
    .job_count(job_count),
    .job_host(job_host),
    .job_index(job_index),
    .job_scale(job_scale),
    .job_take(job_take),
    .job_done(job_done),
    .busy(schur_busy),
    .ahead_lane_busy(ahead_lane_busy),
    .ahead_word_valid(ahead_word_valid),
    .ahead_word_addr(ahead_word_addr),
    .fetch_word_valid(fetch_word_valid),
    .fetch_word_addr(fetch_word_addr),
    .issued_word_valid(acc_valid),
    .issued_word_addr(acc_addr),
    .vector_slot(vector_slot),
    .vector_k(vector_k),
    .coupling_vector(coupling_vector),
    .depth_vector(depth_vector),
    .scaled_rows(scaled_rows),
    .scale_valid(scale_valid),
    .scale_k(scale_k),
    .scale_buffer(scale_buffer),
    .scale_i(scale_i),
    .scale_slot(scale_slot),
    .scale_factor(scale_factor),
    .word_valid(word_valid),
    .word_addr(word_addr),
    .word_halves(word_halves),
    .word_a(word_a),
    .word_b(word_b)
  );

  rsu_be_opfile #(.LANES(LANES)) u_file (
    .clk(clk),
    .scan_en(scan_en),
    .record_write(record_write),
    .record_data(tt_data),
    .cfg_prior(cfg_prior),
    .issue_copy(rom_copy),
    .issue_late(rom_late),
    .late_fields(late_fields),
    .issue_slot(rom_slot),
    .issue_first(rom_first),
    .src_a(rom_src_a),
    .src_b(rom_src_b),
    .src_c(rom_src_c),
    .reads_a(reads_a),
    .reads_b(reads_b),
    .reads_c(reads_c),
    .writes(writes),
    .value_a(value_a),
    .value_b(value_b),
    .value_c(value_c),
    .scale_slot(scale_slot),
    .scale_k(scale_k),
    .scale_i(scale_i),
    .scale_value(scale_value),
    .vector_slot(vector_slot),
    .vector_k(vector_k),
    .coupling_vector(coupling_vector),
    .depth_vector(depth_vector),
    .scaled_rows(scaled_rows),
    .packet_slot(read_slot),
    .packet_k(read_k),
    .packet_pair(read_pair),
    .packet_terms(read_terms),
    .packet_word(read_word),
    .finish_slot(finish_slot),
    .finish_hdd(finish_hdd),
    .wb_kind(wb_kind),
    .wb_slot(wb_slot),
    .wb_k(wb_k),
    .wb_index(wb_index),
    .wb_value(lane_y)
  );

  // issue priority, program then scaling then words
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_a[l] = 32'd0;
      lane_b[l] = 32'd0;
      lane_c[l] = 32'd0;
      lane_negate[l] = 1'b0;
      lane_use_sum[l] = 1'b0;
      issue_tag[l] = '0;
      if (rom_kind[l] != 2'd0) begin
        lane_a[l] = value_a[l];
        lane_b[l] = value_b[l];
        lane_c[l] = value_c[l];
        lane_negate[l] = rom_negate[l];
        lane_use_sum[l] = rom_kind[l] == 2'd2;
        if (rom_kind[l] == 2'd1) begin
          issue_tag[l].slot = rom_slot;
          issue_tag[l].k = rom_k;
          if (rom_dst[l] < 6'd32) begin
            issue_tag[l].kind = WB_TEMP;
            issue_tag[l].index = rom_dst[l][4:0];
          end else if (rom_dst[l] < 6'd40) begin
            issue_tag[l].kind = WB_COUPLING;
            issue_tag[l].index = {2'b00, rom_dst[l][2:0]};
          end else if (rom_dst[l] == 6'd40) begin
            issue_tag[l].kind = WB_HDD;
          end else begin
            issue_tag[l].kind = WB_BD;
          end
        end
      end else if (scale_valid[l]) begin
        lane_a[l] = scale_value[l];
        lane_b[l] = scale_factor;
        issue_tag[l].kind = WB_SCALED;
        issue_tag[l].slot = scale_buffer[l];
        issue_tag[l].k = scale_k[l];
        issue_tag[l].index = {2'b00, scale_i[l]};
      end else if (word_valid[l/2]) begin
        lane_a[l] = word_a[l];
        lane_b[l] = word_b[l];
        lane_negate[l] = 1'b1;
        lane_use_sum[l] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      acc_valid[u] = rom_word_valid[u] || word_valid[u];
      acc_halves[u] = rom_word_valid[u] ? rom_word_halves[u] : word_halves[u];
      acc_addr[u] = rom_word_valid[u] ? rom_word_addr[u] : word_addr[u];
    end
    if (drain_issue) begin
      acc_valid[0] = 1'b1;
      acc_halves[0] = 2'b00;
      acc_addr[0] = drain_addr;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rsu_lane u_lane (
      .clk(clk),
      .op_a(lane_a[l]),
      .op_b(lane_b[l]),
      .op_c(lane_c[l]),
      .negate(lane_negate[l]),
      .use_sum(lane_use_sum[l]),
      .sum_in(lane_sum[l]),
      .y(lane_y[l])
    );
  end

  rsu_acc #(.LANES(LANES)) u_acc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(acc_valid),
    .issue_halves(acc_halves),
    .issue_addr(acc_addr),
    .issue_drain(drain_issue),
    .sum_out(lane_sum),
    .lane_y(lane_y),
    .drain_valid(drain_valid),
    .drain_word(drain_word),
    .clearing(clearing),
    .active(acc_active)
  );

  // write-back tags ride with the lane result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe[0] <= issue_tag;
      for (int d = 1; d < WB_DELAY; d++) begin
        tag_pipe[d] <= tag_pipe[d-1];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wb_kind[l] = tag_pipe[WB_DELAY-1][l].kind;
      wb_slot[l] = tag_pipe[WB_DELAY-1][l].slot;
      wb_k[l] = tag_pipe[WB_DELAY-1][l].k;
      wb_index[l] = tag_pipe[WB_DELAY-1][l].index;
    end
  end

  rsu_out_packet u_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .packet_valid(packet_valid),
    .packet_slot(packet_slot),
    .packet_point(packet_point),
    .packet_host(packet_host),
    .packet_mask(packet_mask),
    .packet_flag(packet_flag),
    .packet_count(packet_count),
    .packet_done(packet_done),
    .read_slot(read_slot),
    .read_k(read_k),
    .read_pair(read_pair),
    .read_terms(read_terms),
    .read_word(read_word),
    .drain_start(drain_start),
    .drain_issue(drain_issue),
    .drain_addr(drain_addr),
    .drain_valid(drain_valid),
    .drain_word(drain_word),
    .active(out_active),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last)
  );

  assign idle = !clearing && !expand_active && !schur_busy && !point_active && !out_active && !acc_active;
  assign drain_start = drain && idle;

`ifndef SYNTHESIS
  // Registers power up at random, so the checks start once a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_issue_rules
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(rom_word_valid[u] && word_valid[u]))
      else $error("unit %0d: program and schur word issued together", u);
  end
  for (genvar l = 0; l < LANES; l++) begin : g_lane_rules
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(rom_kind[l] != 2'd0 && (scale_valid[l] || word_valid[l/2])))
      else $error("lane %0d: program and schur op issued together", l);
  end
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(drain_issue && (acc_valid[0] && (rom_word_valid[0] || word_valid[0]))))
    else $error("drain read during a run");
`endif

endmodule
