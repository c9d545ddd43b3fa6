module rsu_be_point (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] cfg_floor,
  input  logic point_open,
  input  logic open_slot,
  input  logic [8:0] open_point,
  input  logic open_host,
  input  logic target_start,
  input  logic target_slot,
  input  logic [2:0] target_count,
  input  logic [2:0] target_index,
  input  logic [2:0] target_bit,
  input  logic point_close,
  input  logic close_slot,
  output logic finish_slot,
  input  logic [31:0] finish_hdd,
  output logic job_valid,
  output logic job_slot,
  output logic [2:0] job_count,
  output logic job_host,
  output logic [6:0][2:0] job_index,
  output logic [31:0] job_scale,
  input  logic job_take,
  input  logic job_done,
  output logic packet_valid,
  output logic packet_slot,
  output logic [8:0] packet_point,
  output logic packet_host,
  output logic [7:0] packet_mask,
  output logic packet_flag,
  output logic [2:0] packet_count,
  input  logic packet_done,
  output logic [1:0] slot_free,
  output logic ev_flag,
  output logic active
);

  // the reciprocal's latency, with its input held until the result is taken
  localparam int RECIP_LATENCY = 6;
  localparam int RECIP_WAIT = RECIP_LATENCY + 2;

  logic [1:0] used;
  logic [1:0][8:0] point;
  logic [1:0] host;
  logic [1:0][7:0] mask;
  logic [1:0][2:0] count;
  logic [1:0][6:0][2:0] index;
  logic [1:0] flag;
  logic [31:0] scale [2];
  logic [1:0] schur_pending;
  logic [1:0] schur_skip;
  logic [1:0] schur_running;
  logic [1:0] schur_finished;
  logic [1:0] packet_pending;
  logic [1:0] packet_finished;
  logic schur_turn;
  logic packet_turn;

  logic finishing;
  logic [4:0] finish_timer;
  logic finish_compare;
  logic [31:0] recip_in;
  logic [31:0] recip_out;
  logic below;
  logic [31:0] floor_key;
  logic recip_check;
  logic [31:0] recip_sample;

  // ordering key of an FP32 value, subnormals taken as zero
  function automatic logic [31:0] order_key(input logic [31:0] x);
    logic [31:0] v;
    v = (x[30:23] == 8'd0) ? 32'd0 : x;
    return v[31] ? ~v : {1'b1, v[30:0]};
  endfunction

  // the floor is static during a run, so its key is registered to keep the input off the compare
  always_ff @(posedge clk) begin
    floor_key <= order_key(cfg_floor);
  end

  assign below = (order_key(finish_hdd) < floor_key) || finish_hdd[30:23] == 8'hff;

  // point records per slot
  always_ff @(posedge clk) begin
    if (point_open) begin
      point[open_slot] <= open_point;
      host[open_slot] <= open_host;
      mask[open_slot] <= 8'd0;
    end
    if (target_start) begin
      mask[target_slot][target_bit] <= 1'b1;
      count[target_slot] <= target_count + 3'd1;
      index[target_slot][target_count] <= target_index;
    end
  end

  // floor test and reciprocal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finish_timer <= 5'd0;
      finish_compare <= 1'b0;
    end else begin
      finish_compare <= point_close;
      if (point_close) begin
        finishing <= 1'b1;
        finish_timer <= 5'(RECIP_WAIT);
      end else if (finish_timer != 5'd0) begin
        finish_timer <= finish_timer - 5'd1;
      end else begin
        finishing <= 1'b0;
      end
    end
    if (point_close) begin
      finish_slot <= close_slot;
    end
  end

  logic recip_in_clk;

  rsu_clock_gate u_recip_in_gate (
    .clk(clk),
    .enable(finish_compare),
    .scan_en(scan_en),
    .gated_clk(recip_in_clk)
  );

  always_ff @(posedge recip_in_clk) begin
    recip_in <= finish_hdd;
  end

  // the reciprocal runs only while a point finishes, long enough to flush its pipeline with the held input
  logic recip_clk;

  rsu_clock_gate u_recip_gate (
    .clk(clk),
    .enable(finishing),
    .scan_en(scan_en),
    .gated_clk(recip_clk)
  );

  rsu_fp_recip u_recip (
    .clk(recip_clk),
    .a(recip_in),
    .y(recip_out)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 2'b00;
      flag <= 2'b00;
      schur_pending <= 2'b00;
      schur_skip <= 2'b00;
      schur_running <= 2'b00;
      schur_finished <= 2'b00;
      packet_pending <= 2'b00;
      packet_finished <= 2'b00;
      schur_turn <= 1'b0;
      packet_turn <= 1'b0;
      ev_flag <= 1'b0;
    end else begin
      ev_flag <= 1'b0;
      if (point_open) begin
        used[open_slot] <= 1'b1;
        schur_finished[open_slot] <= 1'b0;
        packet_finished[open_slot] <= 1'b0;
      end
      if (finish_compare) begin
        flag[finish_slot] <= below;
        packet_pending[finish_slot] <= 1'b1;
        ev_flag <= below;
        schur_skip[finish_slot] <= below;
      end
      if (finishing && finish_timer == 5'd1 && !flag[finish_slot]) begin
        schur_pending[finish_slot] <= 1'b1;
      end
      if (schur_skip[schur_turn]) begin
        schur_skip[schur_turn] <= 1'b0;
        schur_finished[schur_turn] <= 1'b1;
        schur_turn <= !schur_turn;
      end
      if (job_take) begin
        schur_pending[schur_turn] <= 1'b0;
        schur_running[schur_turn] <= 1'b1;
        schur_turn <= !schur_turn;
      end
      if (job_done) begin
        for (int s = 0; s < 2; s++) begin
          if (schur_running[s]) begin
            schur_running[s] <= 1'b0;
            schur_finished[s] <= 1'b1;
          end
        end
      end
      if (packet_done) begin
        packet_pending[packet_turn] <= 1'b0;
        packet_finished[packet_turn] <= 1'b1;
        packet_turn <= !packet_turn;
      end
      for (int s = 0; s < 2; s++) begin
        if (used[s] && schur_finished[s] && packet_finished[s]) begin
          used[s] <= 1'b0;
          schur_finished[s] <= 1'b0;
          packet_finished[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_scale
    logic scale_load;
    logic scale_clk;

    assign scale_load = finishing && finish_timer == 5'd1 && finish_slot == 1'(slot);

    rsu_clock_gate u_scale_gate (
      .clk(clk),
      .enable(scale_load),
      .scan_en(scan_en),
      .gated_clk(scale_clk)
    );

    logic [31:0] scale_word;

    always_ff @(posedge scale_clk) begin
      scale_word <= recip_out;
    end

    assign scale[slot] = scale_word;
  end

  assign slot_free = ~used;
  assign job_valid = schur_pending[schur_turn];
  assign job_slot = schur_turn;
  assign job_count = count[schur_turn];
  assign job_host = host[schur_turn];
  assign job_index = index[schur_turn];
  assign job_scale = scale[schur_turn];
  assign packet_valid = packet_pending[packet_turn];
  assign packet_slot = packet_turn;
  assign packet_point = point[packet_turn];
  assign packet_host = host[packet_turn];
  assign packet_mask = mask[packet_turn];
  assign packet_flag = flag[packet_turn];
  assign packet_count = count[packet_turn];

  // the result must hold until the input changes, or it was taken too early
  always_ff @(posedge clk) begin
    if (!rst_n || finish_compare) begin
      recip_check <= 1'b0;
    end else if (finishing && finish_timer == 5'd1) begin
      recip_check <= 1'b1;
    end
    if (finishing && finish_timer == 5'd1) begin
      recip_sample <= recip_out;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(recip_check && recip_out != recip_sample))
    else $error("reciprocal still settling when sampled");
`endif

  assign active = finishing || finish_compare || used != 2'b00;

endmodule
