module rsu_seq_schur #(
  parameter int LANES = 4,
  parameter int UNITS = (LANES + 1) / 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic job_valid,
  input  logic job_slot,
  input  logic [2:0] job_count,
  input  logic job_host,
  input  logic [6:0][2:0] job_index,
  input  logic [31:0] job_scale,
  output logic job_take,
  output logic job_done,
  output logic busy,
  input  logic [LANES-1:0] ahead_lane_busy,
  input  logic [5:1][UNITS-1:0] ahead_word_valid,
  input  logic [5:1][UNITS-1:0][10:0] ahead_word_addr,
  input  logic [UNITS-1:0] issued_word_valid,
  input  logic [UNITS-1:0][10:0] issued_word_addr,
  output logic vector_slot,
  output logic [2:0] vector_k,
  input  logic [7:0][31:0] coupling_vector,
  output logic [2:0] scaled_k,
  input  logic [7:0][31:0] scaled_vector,
  input  logic [31:0] scaled_depth,
  output logic [LANES-1:0] scale_valid,
  output logic [LANES-1:0] scale_depth,
  output logic [LANES-1:0][2:0] scale_k,
  output logic [LANES-1:0][2:0] scale_i,
  output logic scale_slot,
  output logic [31:0] scale_factor,
  output logic [UNITS-1:0] word_valid,
  output logic [UNITS-1:0][10:0] word_addr,
  output logic [LANES-1:0][31:0] word_a,
  output logic [LANES-1:0][31:0] word_b
);

  localparam int BANKS = 8;
  localparam int READY_DELAY = 8;

  // row and column of each diagonal-region sum, gradient sums flagged by row 8
  function automatic logic [43:0][3:0] diag_rows();
    logic [43:0][3:0] rows;
    int n;
    n = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        rows[n] = 4'(i);
        n++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      rows[36+i] = 4'd8;
    end
    return rows;
  endfunction

  function automatic logic [43:0][2:0] diag_cols();
    logic [43:0][2:0] cols;
    int n;
    n = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        cols[n] = 3'(j);
        n++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      cols[36+i] = 3'(i);
    end
    return cols;
  endfunction

  localparam logic [43:0][3:0] DIAG_ROW = diag_rows();
  localparam logic [43:0][2:0] DIAG_COL = diag_cols();

  typedef struct packed {
    logic entry;
    logic [2:0] row;
    logic [2:0] col;
    logic gradient;
  } half_pick_t;

  logic active;
  logic slot;
  logic [2:0] count;
  logic host;
  logic [6:0][2:0] index;
  logic [31:0] scale;

  logic [5:0] scale_next;
  logic [5:0] scale_total;
  logic [6:0] target_ready;
  logic depth_ready;
  logic [READY_DELAY-1:0] ready_depth_pipe;
  logic [READY_DELAY-1:0] ready_target_pipe;
  logic [READY_DELAY-1:0][2:0] ready_k_pipe;

  logic [2:0] block_a;
  logic [2:0] block_b;
  logic blocks_left;
  logic [1:0] entry_valid;
  logic [1:0] entry_diag;
  logic [1:0][10:0] entry_base;
  logic [1:0][7:0][31:0] entry_u;
  logic [1:0][7:0][31:0] entry_v;
  logic [1:0][31:0] entry_depth;

  logic [BANKS-1:0][1:0] cursor_entry;
  logic [BANKS-1:0][1:0] cursor_word;
  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0][10:0] candidate_addr;
  logic [BANKS-1:0] blocked;
  logic [2:0] rotate;

  logic [3:1][UNITS-1:0] history_valid;
  logic [3:1][UNITS-1:0][10:0] history_addr;

  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] pick_scale;
  logic [LANES-1:0][5:0] pick_scale_index;
  logic [5:0] scale_taken;
  logic [UNITS-1:0] pick_word;
  logic [UNITS-1:0][2:0] pick_bank;
  logic [BANKS-1:0] bank_taken;
  logic retire;
  logic load;
  logic load_entry;
  logic next_diag;
  logic [10:0] next_base;
  logic [4:0] pair_index;

  logic [UNITS-1:0] word_valid_q;
  logic [UNITS-1:0][10:0] word_addr_q;
  half_pick_t [UNITS-1:0] low_q;
  half_pick_t [UNITS-1:0] high_q;

  assign busy = active || entry_valid != 2'b00;
  assign job_take = job_valid && !active;
  assign scale_total = {count, 3'd0} + 6'd1;
  assign blocks_left = block_a < count;

  // job registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (job_take) begin
      active <= 1'b1;
    end else if (job_done) begin
      active <= 1'b0;
    end
    if (job_take) begin
      slot <= job_slot;
      count <= job_count;
      host <= job_host;
      index <= job_index;
      scale <= job_scale;
    end
  end

  // the slot is free once every block is in the window, so the next job scales while the last blocks drain
  assign job_done = active && !blocks_left && scale_next == scale_total;

  // scaled vectors first, on every free lane
  always_comb begin
    scale_taken = 6'd0;
    for (int l = 0; l < LANES; l++) begin
      lane_free[l] = !ahead_lane_busy[l];
      pick_scale_index[l] = scale_next + scale_taken;
      pick_scale[l] = active && lane_free[l] && (scale_next + scale_taken < scale_total);
      if (pick_scale[l]) begin
        scale_taken = scale_taken + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_take) begin
      scale_next <= 6'd0;
    end else begin
      scale_next <= scale_next + scale_taken;
    end
  end

  // vectors become readable eight cycles after their last scaling pick
  always_ff @(posedge clk) begin
    if (!rst_n || job_take) begin
      ready_depth_pipe <= '0;
      ready_target_pipe <= '0;
      target_ready <= '0;
      depth_ready <= 1'b0;
    end else begin
      ready_depth_pipe <= {ready_depth_pipe[READY_DELAY-2:0], 1'b0};
      ready_target_pipe <= {ready_target_pipe[READY_DELAY-2:0], 1'b0};
      ready_k_pipe <= {ready_k_pipe[READY_DELAY-2:0], 3'd0};
      for (int l = 0; l < LANES; l++) begin
        if (pick_scale[l] && pick_scale_index[l] == 6'd0) begin
          ready_depth_pipe[0] <= 1'b1;
        end
        if (pick_scale[l] && pick_scale_index[l] != 6'd0 && pick_scale_index[l][2:0] == 3'd0) begin
          ready_target_pipe[0] <= 1'b1;
          ready_k_pipe[0] <= 3'(pick_scale_index[l][5:3] - 3'd1);
        end
      end
      if (ready_depth_pipe[READY_DELAY-1]) begin
        depth_ready <= 1'b1;
      end
      if (ready_target_pipe[READY_DELAY-1]) begin
        target_ready[ready_k_pipe[READY_DELAY-1]] <= 1'b1;
      end
    end
  end

  // block window of two entries
  function automatic logic [4:0] pair_of(input logic [2:0] row, input logic [2:0] col);
    logic [4:0] base;
    base = 5'd0;
    for (int r = 0; r < 7; r++) begin
      if (r < int'(row)) begin
        base = base + 5'(6 - r);
      end
    end
    return base + 5'(col) - 5'(row) - 5'd1;
  endfunction

  assign next_diag = block_a == block_b;
  assign pair_index = pair_of(index[block_a], index[block_b]);
  assign next_base = (host ? 11'd840 : 11'd0) + (next_diag ? 11'(index[block_a]) * 11'd24 : 11'd168 + 11'(pair_index) * 11'd32);
  assign vector_slot = slot;
  assign vector_k = block_a;
  assign scaled_k = block_b;

  always_comb begin
    retire = entry_valid[0];
    for (int b = 0; b < BANKS; b++) begin
      if (cursor_entry[b] == 2'd0) begin
        retire = 1'b0;
      end
    end
  end

  assign load_entry = entry_valid[0];
  assign load = active && !retire && blocks_left && !entry_valid[1] && target_ready[block_b] && (!next_diag || depth_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || job_take) begin
      block_a <= 3'd0;
      block_b <= 3'd0;
    end else if (load) begin
      if (block_b + 3'd1 < count) begin
        block_b <= block_b + 3'd1;
      end else begin
        block_a <= block_a + 3'd1;
        block_b <= block_a + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else if (retire) begin
      entry_valid <= {1'b0, entry_valid[1]};
    end else if (load) begin
      entry_valid[load_entry] <= 1'b1;
    end
    if (retire) begin
      entry_diag[0] <= entry_diag[1];
      entry_base[0] <= entry_base[1];
      entry_u[0] <= entry_u[1];
      entry_v[0] <= entry_v[1];
      entry_depth[0] <= entry_depth[1];
    end else if (load) begin
      entry_diag[load_entry] <= next_diag;
      entry_base[load_entry] <= next_base;
      entry_u[load_entry] <= coupling_vector;
      entry_v[load_entry] <= scaled_vector;
      entry_depth[load_entry] <= scaled_depth;
    end
  end

  // issued word history for the spacing rules
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid[1] <= issued_word_valid;
      history_valid[2] <= history_valid[1];
      history_valid[3] <= history_valid[2];
    end
    history_addr[1] <= issued_word_addr;
    history_addr[2] <= history_addr[1];
    history_addr[3] <= history_addr[2];
  end

  // candidates, one word a bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] e;
      logic [2:0] words;
      e = cursor_entry[b];
      words = (entry_diag[e[0]] && b >= 6) ? 3'd2 : (entry_diag[e[0]] ? 3'd3 : 3'd4);
      candidate_addr[b] = entry_base[e[0]] + 11'(b) + {6'd0, cursor_word[b], 3'd0};
      candidate[b] = e != 2'd2 && entry_valid[e[0]] && 3'(cursor_word[b]) < words;
      blocked[b] = 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        if (ahead_word_valid[1][u] && ahead_word_addr[1][u][2:0] == 3'(b)) blocked[b] = 1'b1;
        if (ahead_word_valid[5][u] && ahead_word_addr[5][u][2:0] == 3'(b)) blocked[b] = 1'b1;
        if (history_valid[3][u] && history_addr[3][u][2:0] == 3'(b)) blocked[b] = 1'b1;
        if (ahead_word_valid[2][u] && ahead_word_addr[2][u] == candidate_addr[b]) blocked[b] = 1'b1;
        if (ahead_word_valid[3][u] && ahead_word_addr[3][u] == candidate_addr[b]) blocked[b] = 1'b1;
        if (issued_word_valid[u] && issued_word_addr[u] == candidate_addr[b]) blocked[b] = 1'b1;
        if (history_valid[1][u] && history_addr[1][u] == candidate_addr[b]) blocked[b] = 1'b1;
      end
    end
  end

  // each free lane pair takes the first open bank after the rotating start
  always_comb begin
    bank_taken = '0;
    for (int u = 0; u < UNITS; u++) begin
      pick_word[u] = 1'b0;
      pick_bank[u] = 3'd0;
      if (2 * u + 1 < LANES && lane_free[2*u] && lane_free[2*u+1] && !pick_scale[2*u] && !pick_scale[2*u+1]) begin
        for (int step = BANKS - 1; step >= 0; step--) begin
          if (candidate[rotate + 3'(step)] && !blocked[rotate + 3'(step)] && !bank_taken[rotate + 3'(step)]) begin
            pick_word[u] = 1'b1;
            pick_bank[u] = rotate + 3'(step);
          end
        end
        if (pick_word[u]) begin
          bank_taken[pick_bank[u]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        cursor_entry[b] <= 2'd0;
        cursor_word[b] <= 2'd0;
      end
      rotate <= 3'd0;
    end else begin
      rotate <= rotate + 3'd1;
      for (int b = 0; b < BANKS; b++) begin
        logic [1:0] e;
        logic [1:0] m;
        logic [2:0] words;
        e = cursor_entry[b];
        m = cursor_word[b];
        words = (entry_diag[e[0]] && b >= 6) ? 3'd2 : (entry_diag[e[0]] ? 3'd3 : 3'd4);
        if (bank_taken[b]) begin
          if (3'(m) + 3'd1 == words) begin
            e = e + 2'd1;
            m = 2'd0;
          end else begin
            m = m + 2'd1;
          end
        end
        if (retire) begin
          e = e - 2'd1;
        end
        cursor_entry[b] <= e;
        cursor_word[b] <= m;
      end
    end
  end

  // picks registered for issue in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= '0;
      scale_valid <= '0;
    end else begin
      word_valid_q <= pick_word;
      scale_valid <= pick_scale;
    end
    for (int u = 0; u < UNITS; u++) begin
      logic [2:0] b;
      logic [1:0] e;
      logic [4:0] w;
      b = pick_bank[u];
      e = cursor_entry[b];
      w = {cursor_word[b], b};
      word_addr_q[u] <= candidate_addr[b];
      low_q[u].entry <= e[0] ^ retire;
      high_q[u].entry <= e[0] ^ retire;
      if (entry_diag[e[0]]) begin
        low_q[u].row <= DIAG_ROW[2*w][2:0];
        low_q[u].gradient <= DIAG_ROW[2*w][3];
        low_q[u].col <= DIAG_COL[2*w];
        high_q[u].row <= DIAG_ROW[2*w+1][2:0];
        high_q[u].gradient <= DIAG_ROW[2*w+1][3];
        high_q[u].col <= DIAG_COL[2*w+1];
      end else begin
        low_q[u].row <= w[4:2];
        low_q[u].gradient <= 1'b0;
        low_q[u].col <= {w[1:0], 1'b0};
        high_q[u].row <= w[4:2];
        high_q[u].gradient <= 1'b0;
        high_q[u].col <= {w[1:0], 1'b1};
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] n;
      n = pick_scale_index[l] - 6'd1;
      scale_depth[l] <= pick_scale_index[l] == 6'd0;
      scale_k[l] <= n[5:3];
      scale_i[l] <= n[2:0];
    end
  end

  assign word_valid = word_valid_q;
  assign word_addr = word_addr_q;
  assign scale_slot = slot;
  assign scale_factor = scale;

  // operands of the registered picks
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      half_pick_t h;
      h = (l % 2 == 1) ? high_q[l/2] : low_q[l/2];
      if (h.gradient) begin
        word_a[l] = entry_u[h.entry][h.col];
        word_b[l] = entry_depth[h.entry];
      end else begin
        word_a[l] = entry_u[h.entry][h.row];
        word_b[l] = entry_v[h.entry][h.col];
      end
    end
  end

endmodule
