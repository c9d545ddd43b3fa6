module rsu_fe_sample #(
  parameter int RESULT_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ring_reserve,
  input  logic ring_write,
  input  logic [2:0] ring_pixel,
  input  logic [50:0] ring_data,
  input  logic ring_commit,
  input  logic ring_release,
  output logic ring_space,
  output logic request_valid,
  output logic [31:0] request,
  input  logic [143:0] response,
  output logic result_valid,
  output logic [28:0] result_intensity,
  output logic signed [27:0] result_gradient_x,
  output logic signed [27:0] result_gradient_y,
  output logic [7:0] result_byte,
  input  logic result_pop,
  output logic idle
);

  // launch of the request pin register to capture in the response pin register
  localparam int SAMPLE_ROUND_TRIP = 9;
  localparam int RESPONSE_DELAY = SAMPLE_ROUND_TRIP + 1;
  localparam int COUNT_WIDTH = $clog2(RESULT_DEPTH + 1);
  localparam int INTERPOLATE_LATENCY = 4;

  logic [50:0] ring [16];
  logic [4:0] read_pointer;
  logic [4:0] commit_pointer;
  logic [4:0] used;
  logic reserved;
  logic [50:0] ring_head;
  logic [COUNT_WIDTH-1:0] outstanding;
  logic [RESPONSE_DELAY-1:0] response_due;
  logic [23:0] track_head;
  logic [COUNT_WIDTH-1:0] track_count;
  logic track_not_empty;
  logic response_valid;
  logic [1:0] spacing;
  logic [95:0] gradients_held;
  logic [23:0] track_held;
  logic [7:0] byte_late;
  logic [1:0] quantity;
  logic [11:0] value0;
  logic [11:0] value1;
  logic [11:0] value2;
  logic [11:0] value3;
  logic [7:0] frac_x;
  logic [7:0] frac_y;
  // every interpolated quantity fits in 28 bits, so the top bit is never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] interpolated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [INTERPOLATE_LATENCY+1:0] interpolate_valid;
  logic [27:0] intensity;
  logic [27:0] result_intensity_held;
  logic signed [27:0] gradient_x;
  logic [COUNT_WIDTH-1:0] result_count;
  logic [3:0] interpolate_enable;
  logic ring_clk;
  logic held_clk;
  logic byte_late_clk;
  logic intensity_clk;
  logic gradient_x_clk;

  // position ring: a reserved target of eight entries sits above the committed ones
  assign used = commit_pointer - read_pointer;
  assign ring_space = !reserved & (used <= 5'd8);
  assign ring_head = ring[read_pointer[3:0]];

  rsu_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_write),
    .scan_en(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring[4'(commit_pointer[3:0] + {1'b0, ring_pixel})] <= ring_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pointer <= '0;
      reserved <= 1'b0;
    end else begin
      if (ring_reserve) begin
        reserved <= 1'b1;
      end else if (ring_commit | ring_release) begin
        reserved <= 1'b0;
      end
      if (ring_commit) begin
        commit_pointer <= commit_pointer + 5'd8;
      end
    end
  end

  // a request issues only with a result entry free for its response, and three cycles after the last,
  // so that one interpolator serves the intensity and both gradients of every response
  assign request_valid = (used != '0) & (outstanding < COUNT_WIDTH'(RESULT_DEPTH)) & (spacing == '0);
  assign request = {5'd0, ring_head[50:48], ring_head[39:28], ring_head[19:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      outstanding <= '0;
      response_due <= '0;
      spacing <= '0;
    end else begin
      spacing <= request_valid ? 2'd2 : spacing - 2'(spacing != '0);
      read_pointer <= read_pointer + 5'(request_valid);
      outstanding <= outstanding + COUNT_WIDTH'(request_valid) - COUNT_WIDTH'(result_pop);
      response_due <= {response_due[RESPONSE_DELAY-2:0], request_valid};
    end
  end

  assign response_valid = response_due[RESPONSE_DELAY-1];

  // fractions and host byte of each request in flight
  rsu_fe_fifo #(
    .WIDTH(24),
    .DEPTH(RESULT_DEPTH),
    .GATED(1'b0)
  ) u_track (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(request_valid),
    .push_data({ring_head[47:40], ring_head[27:20], ring_head[7:0]}),
    .pop(response_valid),
    .head(track_head),
    .not_empty(track_not_empty),
    .count(track_count)
  );

  // interpolation: intensity in the response cycle, then the gradients from a held copy
  rsu_clock_gate u_held_gate (
    .clk(clk),
    .enable(response_valid),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    gradients_held <= {response[143:132], response[107:96], response[71:60], response[35:24],
                       response[131:120], response[95:84], response[59:48], response[23:12]};
    track_held <= track_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quantity <= '0;
    end else begin
      quantity <= {quantity[0], response_valid};
    end
  end

  always_comb begin
    if (quantity[0]) begin
      value0 = gradients_held[11:0];
      value1 = gradients_held[23:12];
      value2 = gradients_held[35:24];
      value3 = gradients_held[47:36];
    end else if (quantity[1]) begin
      value0 = gradients_held[59:48];
      value1 = gradients_held[71:60];
      value2 = gradients_held[83:72];
      value3 = gradients_held[95:84];
    end else begin
      value0 = response[11:0];
      value1 = response[47:36];
      value2 = response[83:72];
      value3 = response[119:108];
    end
    frac_x = response_valid ? track_head[7:0] : track_held[7:0];
    frac_y = response_valid ? track_head[15:8] : track_held[15:8];
  end

  // each stage of the interpolator runs for the three quantities of a response
  assign interpolate_enable[0] = response_valid | (interpolate_valid[1:0] != '0);
  assign interpolate_enable[1] = interpolate_valid[2:0] != '0;
  assign interpolate_enable[2] = interpolate_valid[3:1] != '0;
  assign interpolate_enable[3] = interpolate_valid[4:2] != '0;

  rsu_fe_bilinear u_interpolate (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(interpolate_enable),
    .signed_values(!response_valid),
    .value0(value0),
    .value1(value1),
    .value2(value2),
    .value3(value3),
    .frac_x(frac_x),
    .frac_y(frac_y),
    .result(interpolated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interpolate_valid <= '0;
    end else begin
      interpolate_valid <= {interpolate_valid[INTERPOLATE_LATENCY:0], response_valid};
    end
  end

  // results gather over three cycles, each with sixteen fractional bits
  rsu_clock_gate u_byte_late_gate (
    .clk(clk),
    .enable(interpolate_valid[2]),
    .scan_en(scan_en),
    .gated_clk(byte_late_clk)
  );

  rsu_clock_gate u_intensity_gate (
    .clk(clk),
    .enable(interpolate_valid[INTERPOLATE_LATENCY-1]),
    .scan_en(scan_en),
    .gated_clk(intensity_clk)
  );

  rsu_clock_gate u_gradient_x_gate (
    .clk(clk),
    .enable(interpolate_valid[INTERPOLATE_LATENCY]),
    .scan_en(scan_en),
    .gated_clk(gradient_x_clk)
  );

  always_ff @(posedge byte_late_clk) begin
    byte_late <= track_held[23:16];
  end

  always_ff @(posedge intensity_clk) begin
    intensity <= interpolated[27:0];
  end

  always_ff @(posedge gradient_x_clk) begin
    gradient_x <= interpolated[27:0];
  end

  rsu_fe_fifo #(
    .WIDTH(92),
    .DEPTH(RESULT_DEPTH)
  ) u_results (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(interpolate_valid[INTERPOLATE_LATENCY+1]),
    .push_data({byte_late, interpolated[27:0], gradient_x, intensity}),
    .pop(result_pop),
    .head({result_byte, result_gradient_y, result_gradient_x, result_intensity_held}),
    .not_empty(result_valid),
    .count(result_count)
  );

  assign result_intensity = {1'b0, result_intensity_held};

  assign idle = (used == '0) & (outstanding == '0) & !reserved;

`ifndef SYNTHESIS
  // Registers power up at random, so the checks start once a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a response always finds its tracking entry and a free result entry
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !response_valid | track_not_empty)
    else $error("sample response without a request in flight");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !interpolate_valid[INTERPOLATE_LATENCY+1] | (result_count < COUNT_WIDTH'(RESULT_DEPTH)) | result_pop)
    else $error("sample result buffer overrun");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) track_count <= COUNT_WIDTH'(RESULT_DEPTH))
    else $error("sample tracking overrun");
`endif

endmodule
