module rsu_loader (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic win_valid,
  output logic win_ready,
  input  logic [127:0] win_data,
  input  logic win_last,

  input  logic stop,
  output logic in_packet,
  output logic idle,
  output logic error_event,

  output logic [3:0] slice_ld_valid,
  output logic [3:0][1:0] slice_ld_kind,
  output logic [3:0][9:0] slice_ld_addr,
  output logic [3:0][127:0] slice_ld_data
);

  localparam logic [1:0] MODE_DROP = 2'd0;
  localparam logic [1:0] MODE_PAIR = 2'd1;
  localparam logic [1:0] MODE_POINTS = 2'd2;

  logic [1:0][127:0] entry_data;
  logic [1:0] entry_last;
  logic [1:0] count;
  logic write_pointer;
  logic read_pointer;
  logic push;
  logic take;
  logic [2:0] committed;

  logic [127:0] head_data;
  logic head_last;
  logic [3:0] header_type;
  logic [2:0] header_host;
  logic [2:0] header_target;
  logic [8:0] header_first;
  logic [9:0] header_count;

  logic between;
  logic [1:0] mode;
  logic [2:0] host;
  logic [2:0] target;
  logic [8:0] index;
  logic [9:0] remaining;
  logic [3:0] record;

  logic emit;
  logic [1:0] emit_slice;
  logic [1:0] emit_kind;
  logic [9:0] emit_addr;
  logic [127:0] emit_data;
  logic unknown;

  logic [3:0] load_valid;
  logic [1:0] load_kind;
  logic [9:0] load_addr;
  logic [127:0] load_data;

  logic record_clk;
  logic beat_clk;

  // port registers, two entries deep
  // win_ready is registered, so it drops one cycle late and the second entry takes the beat already on its way
  assign push = win_valid & win_ready;
  assign take = (count != 2'd0) & !(between & stop);
  assign committed = 3'(count) + 3'(win_ready) - 3'(take);

  // push carries win_valid from its port, so these enables are timed from the port's budget
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;
    logic [127:0] stored_data;
    logic stored_last;

    rsu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == 1'(entry))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= win_data;
      stored_last <= win_last;
    end

    assign entry_data[entry] = stored_data;
    assign entry_last[entry] = stored_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      win_ready <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(take);
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ take;
      win_ready <= (committed <= 3'd1) & !(between & stop);
    end
  end

  // header decode
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign header_type = head_data[127:124];
  assign header_host = head_data[123:121];
  assign header_target = head_data[120:118];
  assign header_first = head_data[117:109];
  assign header_count = head_data[108:99];

  always_comb begin
    emit = 1'b0;
    emit_slice = host[2:1];
    emit_kind = rsu_pkg::LD_POINT;
    emit_addr = {1'b0, index};
    emit_data = head_data;
    unknown = 1'b0;
    if (between) begin
      emit = header_type == rsu_pkg::WIN_CLEAR;
      emit_slice = header_host[2:1];
      emit_kind = rsu_pkg::LD_CLEAR;
      emit_addr = {9'd0, header_host[0]};
      unknown = (header_type != rsu_pkg::WIN_PAIR) & (header_type != rsu_pkg::WIN_POINTS) & (header_type != rsu_pkg::WIN_CLEAR);
    end else if (mode == MODE_PAIR) begin
      emit = !record[3];
      emit_kind = rsu_pkg::LD_PAIR;
      emit_addr = {3'd0, host[0], target, record[2:0]};
    end else if (mode == MODE_POINTS) begin
      emit = remaining != 10'd0;
      emit_data[112] = host[0];
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between <= 1'b1;
      mode <= MODE_DROP;
    end else if (take) begin
      between <= head_last;
      if (between) begin
        if (header_type == rsu_pkg::WIN_PAIR) begin
          mode <= MODE_PAIR;
        end else if (header_type == rsu_pkg::WIN_POINTS) begin
          mode <= MODE_POINTS;
        end else begin
          mode <= MODE_DROP;
        end
      end
    end
  end

  // record position, loaded by every header before use
  rsu_clock_gate u_record_gate (
    .clk(clk),
    .enable(take & (between | emit)),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (between) begin
      host <= header_host;
      target <= header_target;
      index <= header_first;
      remaining <= header_count;
      record <= '0;
    end else begin
      index <= index + 9'd1;
      remaining <= remaining - 10'd1;
      record <= record + 4'd1;
    end
  end

  // decoded beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
      error_event <= 1'b0;
    end else begin
      load_valid <= (take & emit) ? (4'b0001 << emit_slice) : 4'b0000;
      error_event <= take & between & unknown;
    end
  end

  rsu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(take & emit),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    load_kind <= emit_kind;
    load_addr <= emit_addr;
    load_data <= emit_data;
  end

  // slice pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ld_valid <= '0;
    end else begin
      slice_ld_valid <= load_valid;
    end
  end

  // each slice's bus changes only for its own beats, so the other three stay quiet
  // pin registers behind a gate: their branch of the tree must not arrive earlier than the free one,
  // or the hold budget at the slice's load pins shrinks
  for (genvar i = 0; i < 4; i++) begin : g_pin
    logic pin_clk;
    logic [1:0] pin_kind;
    logic [9:0] pin_addr;
    logic [127:0] pin_data;

    rsu_clock_gate u_pin_gate (
      .clk(clk),
      .enable(load_valid[i]),
      .scan_en(scan_en),
      .gated_clk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_kind <= load_kind;
      pin_addr <= load_addr;
      pin_data <= load_data;
    end

    assign slice_ld_kind[i] = pin_kind;
    assign slice_ld_addr[i] = pin_addr;
    assign slice_ld_data[i] = pin_data;
  end

  assign in_packet = !between;
  assign idle = between & (load_valid == 4'b0000) & (slice_ld_valid == 4'b0000);

endmodule
