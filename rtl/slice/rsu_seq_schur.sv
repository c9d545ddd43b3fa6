module rsu_seq_schur #(
  parameter int LANES = 4,
  parameter int UNITS = (LANES + 1) / 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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
  input  logic [UNITS-1:0] fetch_word_valid,
  input  logic [UNITS-1:0][10:0] fetch_word_addr,
  input  logic [UNITS-1:0] issued_word_valid,
  input  logic [UNITS-1:0][10:0] issued_word_addr,
  output logic vector_slot,
  output logic [2:0] vector_k,
  input  logic [7:0][31:0] coupling_vector,
  input  logic [31:0] depth_vector,
  input  logic [1:0][7:0][31:0] scaled_rows,
  output logic [LANES-1:0] scale_valid,
  output logic [LANES-1:0][2:0] scale_k,
  output logic [LANES-1:0] scale_buffer,
  output logic [LANES-1:0][2:0] scale_i,
  output logic scale_slot,
  output logic [31:0] scale_factor,
  output logic [UNITS-1:0] word_valid,
  output logic [UNITS-1:0][10:0] word_addr,
  output logic [UNITS-1:0][1:0] word_halves,
  output logic [LANES-1:0][31:0] word_a,
  output logic [LANES-1:0][31:0] word_b
);

  localparam int BANKS = 8;
  localparam int READY_DELAY = 6;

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
    logic buffer;
    logic [2:0] u_index;
    logic [2:0] v_index;
    logic gradient;
  } half_pick_t;

  logic active;
  logic slot;
  logic [2:0] count;
  logic host;
  logic [6:0][2:0] index;
  logic [31:0] scale;
  logic buffer_base;

  logic [LANES-1:0][5:0] scale_next;
  logic [LANES-1:0][5:0] scale_after;
  logic [5:0] scale_floor;
  logic scale_done;
  logic [5:0] scale_total;
  logic [1:0] buffer_busy;
  logic [6:0] target_ready;
  logic [READY_DELAY-1:0][5:0] floor_pipe;

  logic [2:0] block_a;
  logic [2:0] block_b;
  logic blocks_left;
  logic [1:0] entry_valid;
  logic entry_diag [2];
  logic entry_buffer [2];
  logic [10:0] entry_base [2];
  logic [7:0][31:0] entry_v [2];
  logic [31:0] entry_depth [2];

  logic [BANKS-1:0][1:0] cursor_entry;
  logic [BANKS-1:0][1:0] cursor_word;
  logic [BANKS-1:0] cursor_high;
  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0][10:0] candidate_addr;
  half_pick_t [BANKS-1:0] candidate_low;
  half_pick_t [BANKS-1:0] candidate_high;
  logic [BANKS-1:0] next_candidate;
  logic [BANKS-1:0] next_blocked;
  logic [BANKS-1:0][10:0] next_addr;
  logic [BANKS-1:0] next_entry;
  half_pick_t [BANKS-1:0] next_low;
  half_pick_t [BANKS-1:0] next_high;
  logic [2:0] rotate;

  logic [2:1][UNITS-1:0] history_valid;
  logic [2:1][UNITS-1:0][10:0] history_addr;

  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] pick_scale;
  logic [LANES-1:0][5:0] pick_scale_index;
  logic [UNITS-1:0] pick_word;
  logic [UNITS-1:0][2:0] pick_bank;
  logic [BANKS-1:0] bank_taken;
  logic retire;
  logic head;
  logic load;
  logic load_q;
  logic load_entry;
  logic next_diag;
  logic next_buffer;
  logic [10:0] next_base;
  logic [4:0] pair_index;

  logic [UNITS-1:0] word_valid_q;
  logic [UNITS-1:0][10:0] word_addr_q;
  half_pick_t [UNITS-1:0] low_q;
  half_pick_t [UNITS-1:0] high_q;
  logic [UNITS-1:0] lone_high_q;

  assign busy = active || entry_valid != 2'b00;
  assign job_take = job_valid && !active;
  assign scale_total = {count, 3'd0};
  assign blocks_left = block_a < count;

  // job registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 3'd0;
      buffer_base <= 1'b0;
    end else if (job_take) begin
      active <= 1'b1;
      count <= job_count;
      buffer_base <= buffer_base ^ count[0];
    end else if (job_done) begin
      active <= 1'b0;
    end
  end

  logic job_clk;

  rsu_clock_gate u_job_gate (
    .clk(clk),
    .enable(job_take),
    .scan_en(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    slot <= job_slot;
    host <= job_host;
    index <= job_index;
    scale <= job_scale;
  end

  // the slot is free once every block is in the window, so the next job scales while the last blocks drain
  assign job_done = active && !blocks_left && scale_done;

  // a row buffer is busy while a window entry reads it
  always_comb begin
    buffer_busy = 2'b00;
    for (int e = 0; e < 2; e++) begin
      if (entry_valid[e]) begin
        buffer_busy[entry_buffer[head ^ 1'(e)]] = 1'b1;
      end
    end
  end

  // each row scaled into the buffer its row before last has left, lane l taking the indices l, l + LANES and so on
  always_comb begin
    scale_done = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] row;
      row = scale_next[l][5:3];
      lane_free[l] = !ahead_lane_busy[l];
      pick_scale_index[l] = scale_next[l];
      if (scale_next[l] < scale_total) begin
        scale_done = 1'b0;
      end
      pick_scale[l] = active && lane_free[l] && scale_next[l] < scale_total
        && (row < 3'd2 || block_a >= row - 3'd1) && !buffer_busy[buffer_base ^ row[0]];
      scale_after[l] = pick_scale[l] ? scale_next[l] + 6'(LANES) : scale_next[l];
    end
  end

  // scaling state moves only during a job, so it is clocked while a job runs or starts
  logic scaling_load;
  logic scaling_clk;

  assign scaling_load = active || job_take || !rst_n;

  rsu_clock_gate u_scaling_gate (
    .clk(clk),
    .enable(scaling_load),
    .scan_en(scan_en),
    .gated_clk(scaling_clk)
  );

  always_ff @(posedge scaling_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n || job_take) begin
        scale_next[l] <= 6'(l);
      end else begin
        scale_next[l] <= scale_after[l];
      end
    end
  end

  // every index below the floor was picked before this cycle, and its result is written six cycles later
  always_comb begin
    scale_floor = scale_next[0];
    for (int l = 1; l < LANES; l++) begin
      if (scale_next[l] < scale_floor) begin
        scale_floor = scale_next[l];
      end
    end
  end

  always_ff @(posedge scaling_clk) begin
    if (!rst_n || job_take) begin
      floor_pipe <= '0;
      target_ready <= '0;
    end else begin
      floor_pipe <= {floor_pipe[READY_DELAY-2:0], scale_floor};
      for (int k = 0; k < 7; k++) begin
        target_ready[k] <= floor_pipe[READY_DELAY-1] > 6'(8 * k + 7);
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

  // the next block's fields follow the block registers a cycle late, so no load follows a load or a job start
  assign pair_index = pair_of(index[block_a], index[block_b]);

  always_ff @(posedge clk) begin
    next_diag <= block_a == block_b;
    next_buffer <= buffer_base ^ block_a[0];
    next_base <= (host ? 11'd840 : 11'd0) + (block_a == block_b ? 11'(index[block_a]) * 11'd24 : 11'd168 + 11'(pair_index) * 11'd32);
  end

  assign vector_slot = slot;
  assign vector_k = block_b;

  always_comb begin
    retire = entry_valid[0];
    for (int b = 0; b < BANKS; b++) begin
      if (cursor_entry[b] == 2'd0) begin
        retire = 1'b0;
      end
    end
  end

  assign load_entry = entry_valid[0];
  assign load = active && blocks_left && !entry_valid[1] && target_ready[block_a] && !load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_a <= 3'd0;
      block_b <= 3'd0;
      load_q <= 1'b0;
    end else begin
      load_q <= load;
      if (job_take) begin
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
  end

  // the window is a ring of two, so a retire moves the head and no data
  always_ff @(posedge clk) begin
    logic [1:0] valid_next;
    valid_next = entry_valid;
    if (load) begin
      valid_next[load_entry] = 1'b1;
    end
    if (retire) begin
      valid_next = {1'b0, valid_next[1]};
    end
    if (!rst_n) begin
      entry_valid <= 2'b00;
      head <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      head <= head ^ retire;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = load && (head ^ load_entry) == 1'(e);

    rsu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic diag;
    logic buffer;
    logic [10:0] base;
    logic [7:0][31:0] vector;
    logic [31:0] depth;

    always_ff @(posedge entry_clk) begin
      diag <= next_diag;
      buffer <= next_buffer;
      base <= next_base;
      vector <= coupling_vector;
      depth <= depth_vector;
    end

    assign entry_diag[e] = diag;
    assign entry_buffer[e] = buffer;
    assign entry_base[e] = base;
    assign entry_v[e] = vector;
    assign entry_depth[e] = depth;
  end

  // issued word history for the spacing rules
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid[1] <= issued_word_valid;
      history_valid[2] <= history_valid[1];
    end
    history_addr[1] <= issued_word_addr;
    history_addr[2] <= history_addr[1];
  end

  // candidates for the next cycle, one word a bank, from the window as it will stand before any pick
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] e;
      logic [1:0] m;
      logic [4:0] w;
      logic source_valid;
      logic source_diag;
      logic source_buffer;
      logic [10:0] source_base;
      logic [2:0] words;
      e = cursor_entry[b];
      m = cursor_word[b];
      w = {m, 3'(b)};
      if (load && e == {1'b0, load_entry}) begin
        source_valid = 1'b1;
        source_diag = next_diag;
        source_buffer = next_buffer;
        source_base = next_base;
        next_entry[b] = head ^ load_entry;
      end else begin
        source_valid = e != 2'd2 && entry_valid[e[0]];
        source_diag = entry_diag[head ^ e[0]];
        source_buffer = entry_buffer[head ^ e[0]];
        source_base = entry_base[head ^ e[0]];
        next_entry[b] = head ^ e[0];
      end
      words = (source_diag && b >= 6) ? 3'd2 : (source_diag ? 3'd3 : 3'd4);
      next_addr[b] = {source_base[10:3] + 8'(m), 3'(b)};
      next_candidate[b] = source_valid && 3'(m) < words && !bank_taken[b];
      if (source_diag) begin
        next_low[b].gradient = DIAG_ROW[2*w][3];
        next_low[b].u_index = DIAG_ROW[2*w][3] ? DIAG_COL[2*w] : DIAG_ROW[2*w][2:0];
        next_low[b].v_index = DIAG_COL[2*w];
        next_high[b].gradient = DIAG_ROW[2*w+1][3];
        next_high[b].u_index = DIAG_ROW[2*w+1][3] ? DIAG_COL[2*w+1] : DIAG_ROW[2*w+1][2:0];
        next_high[b].v_index = DIAG_COL[2*w+1];
      end else begin
        next_low[b].gradient = 1'b0;
        next_low[b].u_index = w[4:2];
        next_low[b].v_index = {w[1:0], 1'b0};
        next_high[b].gradient = 1'b0;
        next_high[b].u_index = w[4:2];
        next_high[b].v_index = {w[1:0], 1'b1};
      end
      next_low[b].entry = next_entry[b];
      next_high[b].entry = next_entry[b];
      next_low[b].buffer = source_buffer;
      next_high[b].buffer = source_buffer;
    end
  end

  // port and spacing rules against the words around the next cycle's issue
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_blocked[b] = 1'b0;
      for (int u = 0; u < UNITS; u++) begin
        if (ahead_word_valid[2][u] && ahead_word_addr[2][u][2:0] == 3'(b)) next_blocked[b] = 1'b1;
        if (fetch_word_valid[u] && fetch_word_addr[u][2:0] == 3'(b)) next_blocked[b] = 1'b1;
        if (history_valid[2][u] && history_addr[2][u][2:0] == 3'(b)) next_blocked[b] = 1'b1;
        if (ahead_word_valid[3][u] && ahead_word_addr[3][u] == next_addr[b]) next_blocked[b] = 1'b1;
        if (ahead_word_valid[4][u] && ahead_word_addr[4][u] == next_addr[b]) next_blocked[b] = 1'b1;
        if (ahead_word_valid[1][u] && ahead_word_addr[1][u] == next_addr[b]) next_blocked[b] = 1'b1;
        if (issued_word_valid[u] && issued_word_addr[u] == next_addr[b]) next_blocked[b] = 1'b1;
      end
    end
  end

  // a bank picked in this cycle sits out the next one, so no pick waits on its own cursor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= next_candidate & ~next_blocked;
    end
  end

  // candidate and pick fields are read only behind their valid bits, which all need a job, an entry or a candidate
  logic pick_load;
  logic pick_clk;

  assign pick_load = busy || candidate != '0;

  rsu_clock_gate u_pick_gate (
    .clk(clk),
    .enable(pick_load),
    .scan_en(scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    candidate_addr <= next_addr;
    candidate_low <= next_low;
    candidate_high <= next_high;
  end

  // Each free lane pair takes the first open bank after the rotating start. A single lane has no
  // partner, so it updates the low half of a word and then, on a later pick, its high half.
  always_comb begin
    bank_taken = '0;
    for (int u = 0; u < UNITS; u++) begin
      logic unit_free;
      if (LANES == 1) begin
        unit_free = lane_free[0] && !pick_scale[0];
      end else begin
        unit_free = 2 * u + 1 < LANES && lane_free[2*u] && lane_free[2*u+1] && !pick_scale[2*u] && !pick_scale[2*u+1];
      end
      pick_word[u] = 1'b0;
      pick_bank[u] = 3'd0;
      if (unit_free) begin
        for (int step = BANKS - 1; step >= 0; step--) begin
          if (candidate[rotate + 3'(step)] && !bank_taken[rotate + 3'(step)]) begin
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
        cursor_high[b] <= 1'b0;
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
        words = (entry_diag[head ^ e[0]] && b >= 6) ? 3'd2 : (entry_diag[head ^ e[0]] ? 3'd3 : 3'd4);
        if (bank_taken[b] && LANES == 1 && !cursor_high[b]) begin
          cursor_high[b] <= 1'b1;
        end else if (bank_taken[b]) begin
          cursor_high[b] <= 1'b0;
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
  end

  always_ff @(posedge pick_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      word_addr_q[u] <= candidate_addr[pick_bank[u]];
      low_q[u] <= candidate_low[pick_bank[u]];
      high_q[u] <= candidate_high[pick_bank[u]];
      lone_high_q[u] <= cursor_high[pick_bank[u]];
    end
    for (int l = 0; l < LANES; l++) begin
      scale_k[l] <= pick_scale_index[l][5:3];
      scale_i[l] <= pick_scale_index[l][2:0];
      scale_buffer[l] <= buffer_base ^ pick_scale_index[l][3];
    end
  end

  assign word_valid = word_valid_q;
  assign word_addr = word_addr_q;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      word_halves[u] = LANES == 1 ? {lone_high_q[u], !lone_high_q[u]} : 2'b11;
    end
  end
  assign scale_slot = slot;
  assign scale_factor = scale;

  // operands of the registered picks
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      half_pick_t h;
      if (LANES == 1) begin
        h = lone_high_q[0] ? high_q[0] : low_q[0];
      end else begin
        h = (l % 2 == 1) ? high_q[l/2] : low_q[l/2];
      end
      word_a[l] = scaled_rows[h.buffer][h.u_index];
      word_b[l] = h.gradient ? entry_depth[h.entry] : entry_v[h.entry][h.v_index];
    end
  end

endmodule
