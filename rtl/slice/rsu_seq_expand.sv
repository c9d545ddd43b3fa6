module rsu_seq_expand import rsu_pkg::*; #(
  parameter int LANES = 4,
  parameter int UNITS = (LANES + 1) / 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] slice_index,
  input  logic tt_valid,
  output logic tt_ready,
  input  logic tt_kind,
  input  target_terms_t tt_data,
  output logic record_write,
  input  logic [1:0] slot_free,
  output logic point_open,
  output logic open_slot,
  output logic [8:0] open_point,
  output logic open_host,
  output logic target_start,
  output logic target_slot,
  output logic [2:0] target_count,
  output logic [2:0] target_index,
  output logic [2:0] target_bit,
  output logic point_close,
  output logic close_slot,
  output logic [LANES-1:0][1:0] issue_kind,
  output logic [LANES-1:0] issue_negate,
  output logic [LANES-1:0][6:0] issue_src_a,
  output logic [LANES-1:0][6:0] issue_src_b,
  output logic [LANES-1:0][6:0] issue_src_c,
  output logic [LANES-1:0][5:0] issue_dst,
  output logic issue_copy,
  output logic issue_late,
  output logic [26:0] late_fields,
  output logic issue_slot,
  output logic [2:0] issue_k,
  output logic issue_first,
  output logic [UNITS-1:0] issue_word_valid,
  output logic [UNITS-1:0][1:0] issue_word_halves,
  output logic [UNITS-1:0][10:0] issue_word_addr,
  output logic [5:1][UNITS-1:0] ahead_word_valid,
  output logic [5:1][UNITS-1:0][10:0] ahead_word_addr,
  output logic [UNITS-1:0] fetch_word_valid,
  output logic [UNITS-1:0][10:0] fetch_word_addr,
  output logic [LANES-1:0] ahead_lane_busy,
  output logic [LANES-1:0][63:0] reads_a,
  output logic [LANES-1:0][63:0] reads_b,
  output logic [LANES-1:0][63:0] reads_c,
  output logic [LANES-1:0][63:0] writes,
  output logic active
);

  localparam int AHEAD = 6;

  typedef struct packed {
    logic valid;
    logic last;
    logic entry;
    logic copy;
    logic late;
    logic slot;
    logic [2:0] k;
    logic first;
    logic [LANES-1:0][1:0] kind;
    logic [LANES-1:0] negate;
    logic [LANES-1:0][6:0] src_a;
    logic [LANES-1:0][6:0] src_b;
    logic [LANES-1:0][6:0] src_c;
    logic [LANES-1:0][5:0] dst;
    logic [UNITS-1:0] word_valid;
    logic [UNITS-1:0][1:0] word_halves;
    logic [UNITS-1:0][10:0] word_addr;
  } micro_op_t;

  logic [1:0] held;
  logic [1:0] consumed;
  logic record_free;
  logic held_write;
  logic [1:0] held_kind;
  logic [1:0][8:0] held_point;
  logic [1:0] held_host;
  logic [1:0][2:0] held_slot;
  logic write_pointer;
  logic start_pointer;

  logic running;
  logic [6:0] pc;
  logic run_entry;
  logic run_slot;
  logic [2:0] run_k;
  logic run_first;
  logic run_host;
  logic [2:0] run_index;

  logic in_point;
  logic point_slot;
  logic [2:0] point_count;
  logic [4:0] close_timer;
  logic close_pending_slot;

  logic [6:0] last_pc;
  logic [4:0] settle;
  logic [6:0] copy_pc;
  logic [LANES-1:0][1:0] rom_kind;
  logic [LANES-1:0] rom_negate;
  logic [LANES-1:0] rom_half;
  logic [LANES-1:0][6:0] rom_src_a;
  logic [LANES-1:0][6:0] rom_src_b;
  logic [LANES-1:0][6:0] rom_src_c;
  logic [LANES-1:0][5:0] rom_dst;
  logic [UNITS-1:0][4:0] rom_word;

  micro_op_t queue [AHEAD];
  micro_op_t queue_data [AHEAD];
  micro_op_t queue_next [AHEAD];
  logic [AHEAD-1:0] queue_valid;
  logic [AHEAD-1:0][LANES-1:0][1:0] queue_kind;
  logic [AHEAD-1:0][UNITS-1:0] queue_word_valid;
  logic [AHEAD-1:0] queue_load;
  micro_op_t fetched;

  logic next_valid;
  logic next_is_end;
  logic can_start;
  logic start_target;
  logic take_end;
  logic [2:0] host_slot;
  logic [2:0] next_target_slot;
  logic [2:0] next_index;
  logic [10:0] region_base;

  // record queue, two entries of control and one of data, the data entry freed once the program has copied its late fields
  // A point end waits for the data entry too, so that the ready never depends on the record's kind.
  assign tt_ready = rst_n && !held[write_pointer] && record_free;
  assign held_write = tt_valid && tt_ready;
  assign record_write = held_write && tt_kind == TT_TARGET;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_free <= 1'b1;
    end else if (record_write) begin
      record_free <= 1'b0;
    end else if (queue[0].valid && queue[0].copy) begin
      record_free <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'b00;
      consumed <= 2'b00;
      write_pointer <= 1'b0;
    end else begin
      if (start_target) begin
        consumed[start_pointer] <= 1'b1;
      end
      if (held_write) begin
        held[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (queue[0].valid && queue[0].last) begin
        held[queue[0].entry] <= 1'b0;
        consumed[queue[0].entry] <= 1'b0;
      end
      if (take_end) begin
        held[start_pointer] <= 1'b0;
      end
    end
    if (held_write) begin
      held_kind[write_pointer] <= tt_kind;
      held_point[write_pointer] <= tt_data.point;
      held_host[write_pointer] <= tt_data.host;
      held_slot[write_pointer] <= tt_data.slot;
    end
  end

  // target index among the host's seven targets
  assign host_slot = {slice_index, held_host[start_pointer]};
  assign next_target_slot = held_slot[start_pointer];
  assign next_index = (next_target_slot > host_slot) ? next_target_slot - 3'd1 : next_target_slot;

  // program start, one program after the other
  assign next_valid = held[start_pointer] && !consumed[start_pointer];
  assign next_is_end = held_kind[start_pointer] == TT_POINT_END;
  assign can_start = !running || pc == last_pc;
  assign start_target = can_start && next_valid && !next_is_end && (in_point || slot_free[point_slot]);
  assign take_end = can_start && next_valid && next_is_end && in_point && close_timer == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= 7'd0;
      start_pointer <= 1'b0;
      in_point <= 1'b0;
      point_slot <= 1'b0;
      point_count <= 3'd0;
      close_timer <= 5'd0;
    end else begin
      if (running && pc == last_pc) begin
        running <= 1'b0;
      end else if (running) begin
        pc <= pc + 7'd1;
      end
      if (start_target) begin
        running <= 1'b1;
        pc <= 7'd0;
        start_pointer <= !start_pointer;
        in_point <= 1'b1;
        point_count <= in_point ? point_count + 3'd1 : 3'd1;
      end
      if (take_end) begin
        start_pointer <= !start_pointer;
        in_point <= 1'b0;
        point_slot <= !point_slot;
        close_timer <= settle;
      end else if (close_timer != 5'd0) begin
        close_timer <= close_timer - 5'd1;
      end
    end
    if (start_target) begin
      run_entry <= start_pointer;
      run_slot <= point_slot;
      run_k <= in_point ? point_count : 3'd0;
      run_first <= !in_point;
      run_host <= held_host[start_pointer];
      run_index <= next_index;
    end
    if (take_end) begin
      close_pending_slot <= point_slot;
    end
  end

  assign point_open = start_target && !in_point;
  assign open_slot = point_slot;
  assign open_point = held_point[start_pointer];
  assign open_host = held_host[start_pointer];
  assign target_start = start_target;
  assign target_slot = point_slot;
  assign target_count = in_point ? point_count : 3'd0;
  assign target_index = next_index;
  assign target_bit = next_target_slot;
  assign point_close = close_timer == 5'd1;
  assign close_slot = close_pending_slot;

  rsu_seq_rom #(.LANES(LANES)) u_rom (
    .pc(pc),
    .last_pc(last_pc),
    .settle(settle),
    .copy_pc(copy_pc),
    .late_fields(late_fields),
    .kind(rom_kind),
    .negate(rom_negate),
    .half(rom_half),
    .src_a(rom_src_a),
    .src_b(rom_src_b),
    .src_c(rom_src_c),
    .dst(rom_dst),
    .word(rom_word),
    .reads_a(reads_a),
    .reads_b(reads_b),
    .reads_c(reads_c),
    .writes(writes)
  );

  // diagonal region base, 24 words a target and 840 a host
  assign region_base = (run_host ? 11'd840 : 11'd0) + 11'(run_index) * 11'd24;

  always_comb begin
    fetched = '0;
    fetched.valid = running;
    fetched.last = running && pc == last_pc;
    fetched.entry = run_entry;
    fetched.copy = running && pc == copy_pc;
    fetched.late = pc > copy_pc;
    fetched.slot = run_slot;
    fetched.k = run_k;
    fetched.first = run_first;
    fetched.kind = running ? rom_kind : '0;
    fetched.negate = rom_negate;
    fetched.src_a = rom_src_a;
    fetched.src_b = rom_src_b;
    fetched.src_c = rom_src_c;
    fetched.dst = rom_dst;
    for (int u = 0; u < UNITS; u++) begin
      fetched.word_addr[u] = region_base + 11'(rom_word[u]);
      fetched.word_halves[u] = 2'b00;
      if (2 * u + 1 < LANES) begin
        fetched.word_halves[u][0] = rom_kind[2*u] == 2'd2;
        fetched.word_halves[u][1] = rom_kind[2*u+1] == 2'd2;
      end else if (rom_kind[2*u] == 2'd2) begin
        fetched.word_halves[u] = rom_half[2*u] ? 2'b10 : 2'b01;
      end
      fetched.word_valid[u] = running && (fetched.word_halves[u] != 2'b00);
    end
  end

  assign fetch_word_valid = fetched.word_valid;
  assign fetch_word_addr = fetched.word_addr;

  // lookahead queue, entry d issues in d cycles
  always_comb begin
    for (int d = 0; d < AHEAD - 1; d++) begin
      queue_next[d] = queue[d+1];
    end
    queue_next[AHEAD-1] = fetched;
    for (int d = 0; d < AHEAD; d++) begin
      queue_load[d] = queue_next[d].valid || !rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_kind <= '0;
      queue_word_valid <= '0;
    end else begin
      for (int d = 0; d < AHEAD; d++) begin
        queue_valid[d] <= queue_next[d].valid;
        queue_kind[d] <= queue_next[d].kind;
        queue_word_valid[d] <= queue_next[d].word_valid;
      end
    end
  end

  // the other fields are read only behind the valid, kind or word valid bits, so they load only with a valid op
  for (genvar d = 0; d < AHEAD; d++) begin : g_queue
    logic queue_clk;

    rsu_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_load[d]),
      .scan_en(scan_en),
      .gated_clk(queue_clk)
    );

    micro_op_t queue_op;

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        queue_op <= '0;
      end else begin
        queue_op <= queue_next[d];
      end
    end

    assign queue_data[d] = queue_op;
  end

  always_comb begin
    for (int d = 0; d < AHEAD; d++) begin
      queue[d] = queue_data[d];
      queue[d].valid = queue_valid[d];
      queue[d].kind = queue_kind[d];
      queue[d].word_valid = queue_word_valid[d];
    end
  end

  always_comb begin
    issue_kind = queue[0].kind;
    issue_negate = queue[0].negate;
    issue_src_a = queue[0].src_a;
    issue_src_b = queue[0].src_b;
    issue_src_c = queue[0].src_c;
    issue_dst = queue[0].dst;
    issue_copy = queue[0].valid && queue[0].copy;
    issue_late = queue[0].late;
    issue_slot = queue[0].slot;
    issue_k = queue[0].k;
    issue_first = queue[0].first;
    issue_word_valid = queue[0].word_valid;
    issue_word_halves = queue[0].word_halves;
    issue_word_addr = queue[0].word_addr;
    for (int d = 1; d < AHEAD; d++) begin
      ahead_word_valid[d] = queue[d].word_valid;
      ahead_word_addr[d] = queue[d].word_addr;
    end
    for (int l = 0; l < LANES; l++) begin
      ahead_lane_busy[l] = queue[1].kind[l] != 2'd0;
    end
  end

  always_comb begin
    active = running || held != 2'b00 || close_timer != 5'd0;
    for (int d = 0; d < AHEAD; d++) begin
      active = active | queue[d].valid;
    end
  end

`ifndef SYNTHESIS
  // Registers power up at random, so the checks start once a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !start_target || held_slot[start_pointer] != host_slot)
    else $error("target slot equals the host slot");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(start_target && in_point && point_count == 3'd7))
    else $error("more than seven targets in one point");
`endif

endmodule
