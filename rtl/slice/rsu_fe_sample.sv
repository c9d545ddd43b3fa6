module rsu_fe_sample #(
  parameter int RESULT_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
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
  output logic [28:0] result_gradient_x,
  output logic [28:0] result_gradient_y,
  output logic [7:0] result_byte,
  input  logic result_pop,
  output logic idle
);

  // launch of the request pin register to capture in the response pin register
  localparam int SAMPLE_ROUND_TRIP = 9;
  localparam int RESPONSE_DELAY = SAMPLE_ROUND_TRIP + 1;
  localparam int COUNT_WIDTH = $clog2(RESULT_DEPTH + 1);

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
  logic [1:0] interpolate_valid;
  logic [7:0] byte_stage1;
  logic [7:0] byte_stage2;
  logic signed [28:0] intensity;
  logic signed [28:0] gradient_x;
  logic signed [28:0] gradient_y;
  logic [COUNT_WIDTH-1:0] result_count;

  // position ring: a reserved target of eight entries sits above the committed ones
  assign used = commit_pointer - read_pointer;
  assign ring_space = !reserved & (used <= 5'd8);
  assign ring_head = ring[read_pointer[3:0]];

  always_ff @(posedge clk) begin
    if (ring_write) begin
      ring[4'(commit_pointer[3:0] + {1'b0, ring_pixel})] <= ring_data;
    end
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

  // a request issues only with a result entry free for its response
  assign request_valid = (used != '0) & (outstanding < COUNT_WIDTH'(RESULT_DEPTH));
  assign request = {5'd0, ring_head[50:48], ring_head[39:28], ring_head[19:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      outstanding <= '0;
      response_due <= '0;
    end else begin
      read_pointer <= read_pointer + 5'(request_valid);
      outstanding <= outstanding + COUNT_WIDTH'(request_valid) - COUNT_WIDTH'(result_pop);
      response_due <= {response_due[RESPONSE_DELAY-2:0], request_valid};
    end
  end

  assign response_valid = response_due[RESPONSE_DELAY-1];

  // fractions and host byte of each request in flight
  rsu_fe_fifo #(
    .WIDTH(24),
    .DEPTH(RESULT_DEPTH)
  ) u_track (
    .clk(clk),
    .rst_n(rst_n),
    .push(request_valid),
    .push_data({ring_head[47:40], ring_head[27:20], ring_head[7:0]}),
    .pop(response_valid),
    .head(track_head),
    .not_empty(track_not_empty),
    .count(track_count)
  );

  // interpolation of the four neighbours
  rsu_fe_bilinear #(
    .SIGNED(1'b0)
  ) u_intensity (
    .clk(clk),
    .value0(response[11:0]),
    .value1(response[47:36]),
    .value2(response[83:72]),
    .value3(response[119:108]),
    .frac_x(track_head[7:0]),
    .frac_y(track_head[15:8]),
    .result(intensity)
  );

  rsu_fe_bilinear #(
    .SIGNED(1'b1)
  ) u_gradient_x (
    .clk(clk),
    .value0(response[23:12]),
    .value1(response[59:48]),
    .value2(response[95:84]),
    .value3(response[131:120]),
    .frac_x(track_head[7:0]),
    .frac_y(track_head[15:8]),
    .result(gradient_x)
  );

  rsu_fe_bilinear #(
    .SIGNED(1'b1)
  ) u_gradient_y (
    .clk(clk),
    .value0(response[35:24]),
    .value1(response[71:60]),
    .value2(response[107:96]),
    .value3(response[143:132]),
    .frac_x(track_head[7:0]),
    .frac_y(track_head[15:8]),
    .result(gradient_y)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interpolate_valid <= '0;
    end else begin
      interpolate_valid <= {interpolate_valid[0], response_valid};
    end
  end

  always_ff @(posedge clk) begin
    byte_stage1 <= track_head[23:16];
    byte_stage2 <= byte_stage1;
  end

  rsu_fe_fifo #(
    .WIDTH(95),
    .DEPTH(RESULT_DEPTH)
  ) u_results (
    .clk(clk),
    .rst_n(rst_n),
    .push(interpolate_valid[1]),
    .push_data({byte_stage2, gradient_y, gradient_x, intensity}),
    .pop(result_pop),
    .head({result_byte, result_gradient_y, result_gradient_x, result_intensity}),
    .not_empty(result_valid),
    .count(result_count)
  );

  assign idle = (used == '0) & (outstanding == '0) & !reserved;

  // a response always finds its tracking entry and a free result entry
  assert property (@(posedge clk) disable iff (!rst_n) !response_valid | track_not_empty)
    else $error("sample response without a request in flight");
  assert property (@(posedge clk) disable iff (!rst_n) !interpolate_valid[1] | (result_count < COUNT_WIDTH'(RESULT_DEPTH)) | result_pop)
    else $error("sample result buffer overrun");
  assert property (@(posedge clk) disable iff (!rst_n) track_count <= COUNT_WIDTH'(RESULT_DEPTH))
    else $error("sample tracking overrun");

endmodule
