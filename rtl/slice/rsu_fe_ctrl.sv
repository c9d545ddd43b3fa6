module rsu_fe_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] slice_index,
  input  logic run_start,
  output logic running,
  input  logic [511:0] valid_bits,
  output logic read_enable,
  output logic [8:0] read_index,
  input  logic [112:0] read_record,
  output logic target_valid,
  input  logic target_ready,
  output logic [8:0] target_point,
  output logic target_host,
  output logic [2:0] target_slot,
  output logic [11:0] target_u,
  output logic [11:0] target_v,
  output logic [15:0] target_rho,
  output logic [63:0] target_bytes,
  output logic target_first,
  output logic target_last,
  output logic skip_event
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    ISSUE,
    CAPTURE,
    TARGETS
  } state_t;

  state_t state;
  logic [9:0] scan_index;
  logic [15:0] window;
  logic [15:0] window_masked;
  logic window_hit;
  logic [3:0] window_first;
  logic [7:0] mask;
  logic [7:0] record_mask;
  logic [7:0] remaining;
  logic [7:0] lowest;
  logic point_clk;
  logic remaining_clk;

  // the host's own slot is never a target
  assign record_mask = read_record[111:104] & ~(8'd1 << {slice_index, read_record[112]});

  // window of sixteen valid bits, entries below the scan index masked off
  assign window = valid_bits[scan_index[8:4] * 16 +: 16];
  assign window_masked = window & ~((16'd1 << scan_index[3:0]) - 16'd1);
  assign window_hit = window_masked != '0;

  always_comb begin
    window_first = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (window_masked[bit_index]) begin
        window_first = 4'(bit_index);
      end
    end
  end

  // lowest remaining target slot
  assign lowest = remaining & (~remaining + 8'd1);

  always_comb begin
    target_slot = '0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (remaining[slot]) begin
        target_slot = 3'(slot);
      end
    end
  end

  assign target_valid = state == TARGETS;
  assign target_first = remaining == mask;
  assign target_last = remaining == lowest;
  assign running = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_index <= '0;
      read_enable <= 1'b0;
      skip_event <= 1'b0;
    end else begin
      read_enable <= 1'b0;
      skip_event <= 1'b0;
      case (state)
        IDLE: begin
          if (run_start) begin
            scan_index <= '0;
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_index[9]) begin
            state <= IDLE;
          end else if (window_hit) begin
            read_enable <= 1'b1;
            scan_index <= {1'b0, scan_index[8:4], window_first} + 10'd1;
            state <= ISSUE;
          end else begin
            scan_index <= {scan_index[9:4] + 6'd1, 4'd0};
          end
        end
        ISSUE: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          if (record_mask == '0) begin
            skip_event <= 1'b1;
            state <= SCAN;
          end else begin
            state <= TARGETS;
          end
        end
        TARGETS: begin
          if (target_ready & target_last) begin
            state <= SCAN;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      read_index <= {scan_index[8:4], window_first};
    end
  end

  // point held while its targets go to the warp
  rsu_clock_gate u_point_gate (
    .clk(clk),
    .enable(state == CAPTURE),
    .scan_en(scan_en),
    .gated_clk(point_clk)
  );

  always_ff @(posedge point_clk) begin
    target_point <= read_index;
    target_host <= read_record[112];
    mask <= record_mask;
    target_u <= read_record[103:92];
    target_v <= read_record[91:80];
    target_rho <= read_record[79:64];
    target_bytes <= read_record[63:0];
  end

  rsu_clock_gate u_remaining_gate (
    .clk(clk),
    .enable((state == CAPTURE) | target_valid & target_ready),
    .scan_en(scan_en),
    .gated_clk(remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (state == CAPTURE) begin
      remaining <= record_mask;
    end else begin
      remaining <= remaining & ~lowest;
    end
  end

endmodule
