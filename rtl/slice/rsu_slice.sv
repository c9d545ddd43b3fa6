module rsu_slice import rsu_pkg::*; #(
  parameter int LANES = rsu_pkg::SLICE_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] slice_index,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic ld_valid,
  input  logic [1:0] ld_kind,
  input  logic [9:0] ld_addr,
  input  logic [127:0] ld_data,
  input  logic start,
  input  logic drain,
  output logic busy,
  input  logic [15:0] cfg_huber,
  input  logic [31:0] cfg_prior,
  input  logic [31:0] cfg_floor,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  output logic ev_skip,
  output logic ev_flag,
  output logic ev_reject,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic out_last,
  output logic smp_req_valid,
  output logic [31:0] smp_req,
  input  logic [143:0] smp_rsp
);

  logic reset_n;
  logic [1:0] slice_number;
  logic load_valid;
  logic [1:0] load_kind;
  logic [8:0] load_addr;
  logic [127:0] load_data;
  logic start_pin;
  logic drain_pin;
  logic [15:0] huber;
  logic [31:0] prior;
  logic [31:0] floor_value;
  logic [11:0] width;
  logic [11:0] height;
  logic out_ready_pin;
  logic [143:0] response;

  logic start_accept;
  logic drain_accept;
  logic run_active;
  logic drain_active;
  logic clear_wait;
  logic [1:0] settle;
  logic front_idle;
  logic [2:0] skip_pending;
  logic [2:0] skip_total;

  logic [511:0] valid_bits;
  logic point_read;
  logic [8:0] point_index;
  logic [112:0] point_record;
  logic ctrl_running;
  logic ctrl_skip;

  logic target_valid;
  logic target_ready;
  logic [8:0] target_point;
  logic target_host;
  logic [2:0] target_slot;
  logic [11:0] target_u;
  logic [11:0] target_v;
  logic [15:0] target_rho;
  logic [63:0] target_bytes;
  logic target_first;
  logic target_last;

  logic [2:0] pair_request;
  logic [2:0][5:0] pair_addr;
  logic [2:0] pair_grant;
  logic [2:0] pair_data_valid;
  logic [255:0] pair_data;

  logic ring_space;
  logic ring_reserve;
  logic ring_write;
  logic [2:0] ring_pixel;
  logic [50:0] ring_data;
  logic ring_commit;
  logic ring_release;

  logic desc_space;
  logic desc_push;
  logic desc_has_target;
  logic desc_has_end;
  logic [8:0] desc_point;
  logic desc_host;
  logic [2:0] desc_slot;
  logic [15:0] desc_rho;
  logic [19:0] desc_xc;
  logic [19:0] desc_yc;
  logic [31:0] desc_zinv;
  logic warp_reject;
  logic warp_skip;
  logic warp_idle;

  logic request_valid;
  logic [31:0] request;
  logic result_valid;
  logic [28:0] result_intensity;
  logic signed [27:0] result_gradient_x;
  logic signed [27:0] result_gradient_y;
  logic [7:0] result_byte;
  logic result_pop;
  logic sample_idle;

  logic snapshot_full;
  logic snapshot_has_target;
  logic snapshot_has_end;
  logic [8:0] snapshot_point;
  logic snapshot_host;
  logic [2:0] snapshot_slot;
  logic [15:0] snapshot_rho;
  logic [19:0] snapshot_xc;
  logic [19:0] snapshot_yc;
  logic [31:0] snapshot_zinv;
  logic [14:0][49:0] snapshot_sums;
  logic snapshot_take;
  logic residual_idle;
  logic record_idle;

  logic tt_valid;
  logic tt_ready;
  logic tt_kind;
  target_terms_t tt_data;

  logic backend_idle;
  logic backend_clearing;
  logic backend_flag;
  logic backend_out_valid;
  logic backend_out_ready;
  logic [63:0] backend_out_data;
  logic backend_out_last;

  // scan is stitched by the flow; ld_addr bit 9 carries nothing in any load kind
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic pins_unused;
  assign pins_unused = (^scan_in) ^ ld_addr[9];
  /* verilator lint_on UNUSEDSIGNAL */

  // input pin registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    slice_number <= slice_index;
    load_kind <= ld_kind;
    load_addr <= ld_addr[8:0];
    load_data <= ld_data;
    huber <= cfg_huber;
    prior <= cfg_prior;
    floor_value <= cfg_floor;
    width <= cfg_width;
    height <= cfg_height;
    response <= smp_rsp;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
      start_pin <= 1'b0;
      drain_pin <= 1'b0;
      out_ready_pin <= 1'b0;
    end else begin
      load_valid <= ld_valid;
      start_pin <= start;
      drain_pin <= drain;
      out_ready_pin <= out_ready;
    end
  end

  // run, drain and clear pass
  assign start_accept = start_pin & !busy;
  assign drain_accept = drain_pin & !busy & !start_pin;
  assign front_idle = !ctrl_running & warp_idle & sample_idle & residual_idle & record_idle & (skip_pending == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_active <= 1'b0;
      drain_active <= 1'b0;
      clear_wait <= 1'b1;
      settle <= '0;
    end else begin
      if (backend_clearing) begin
        clear_wait <= 1'b0;
      end
      if (start_accept | drain_accept | (tt_valid & tt_ready)) begin
        settle <= 2'd3;
      end else if (settle != '0) begin
        settle <= settle - 2'd1;
      end
      if (start_accept) begin
        run_active <= 1'b1;
      end else if (front_idle & backend_idle & !out_valid & (settle == '0)) begin
        run_active <= 1'b0;
      end
      if (drain_accept) begin
        drain_active <= 1'b1;
      end else if (backend_idle & !out_valid & (settle == '0)) begin
        drain_active <= 1'b0;
      end
    end
  end

  // a skip from run control and one from the warp can meet in one cycle
  assign skip_total = skip_pending + 3'(ctrl_skip) + 3'(warp_skip);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skip_pending <= '0;
    end else begin
      skip_pending <= skip_total - 3'(skip_total != '0);
    end
  end

  // output pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      ev_skip <= 1'b0;
      ev_flag <= 1'b0;
      ev_reject <= 1'b0;
      smp_req_valid <= 1'b0;
    end else begin
      busy <= clear_wait | backend_clearing | run_active | drain_active | start_accept | drain_accept;
      ev_skip <= skip_total != '0;
      ev_flag <= backend_flag;
      ev_reject <= warp_reject;
      smp_req_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_req <= request;
  end

  // the out pin register moves a beat when its copy of out_ready is high
  assign backend_out_ready = !out_valid | out_ready_pin;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (backend_out_ready) begin
      out_valid <= backend_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (backend_out_ready) begin
      out_data <= backend_out_data;
      out_last <= backend_out_last;
    end
  end

  // front end
  rsu_fe_points u_points (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_kind(load_kind),
    .load_addr(load_addr[8:0]),
    .load_data(load_data),
    .valid_bits(valid_bits),
    .read_enable(point_read),
    .read_index(point_index),
    .read_record(point_record)
  );

  rsu_fe_pairs u_pairs (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_kind(load_kind),
    .load_addr(load_addr[6:0]),
    .load_data(load_data),
    .read_request(pair_request),
    .read_addr(pair_addr),
    .read_grant(pair_grant),
    .read_data_valid(pair_data_valid),
    .read_data(pair_data)
  );

  rsu_fe_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .slice_index(slice_number),
    .run_start(start_accept),
    .running(ctrl_running),
    .valid_bits(valid_bits),
    .read_enable(point_read),
    .read_index(point_index),
    .read_record(point_record),
    .target_valid(target_valid),
    .target_ready(target_ready),
    .target_point(target_point),
    .target_host(target_host),
    .target_slot(target_slot),
    .target_u(target_u),
    .target_v(target_v),
    .target_rho(target_rho),
    .target_bytes(target_bytes),
    .target_first(target_first),
    .target_last(target_last),
    .skip_event(ctrl_skip)
  );

  rsu_fe_warp u_warp (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_width(width),
    .cfg_height(height),
    .target_valid(target_valid),
    .target_ready(target_ready),
    .target_point(target_point),
    .target_host(target_host),
    .target_slot(target_slot),
    .target_u(target_u),
    .target_v(target_v),
    .target_rho(target_rho),
    .target_bytes(target_bytes),
    .target_first(target_first),
    .target_last(target_last),
    .pair_request(pair_request[2]),
    .pair_addr(pair_addr[2]),
    .pair_grant(pair_grant[2]),
    .pair_data_valid(pair_data_valid[2]),
    .pair_data(pair_data),
    .ring_space(ring_space),
    .ring_reserve(ring_reserve),
    .ring_write(ring_write),
    .ring_pixel(ring_pixel),
    .ring_data(ring_data),
    .ring_commit(ring_commit),
    .ring_release(ring_release),
    .desc_space(desc_space),
    .desc_push(desc_push),
    .desc_has_target(desc_has_target),
    .desc_has_end(desc_has_end),
    .desc_point(desc_point),
    .desc_host(desc_host),
    .desc_slot(desc_slot),
    .desc_rho(desc_rho),
    .desc_xc(desc_xc),
    .desc_yc(desc_yc),
    .desc_zinv(desc_zinv),
    .reject_event(warp_reject),
    .skip_event(warp_skip),
    .idle(warp_idle)
  );

  rsu_fe_sample u_sample (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ring_reserve(ring_reserve),
    .ring_write(ring_write),
    .ring_pixel(ring_pixel),
    .ring_data(ring_data),
    .ring_commit(ring_commit),
    .ring_release(ring_release),
    .ring_space(ring_space),
    .request_valid(request_valid),
    .request(request),
    .response(response),
    .result_valid(result_valid),
    .result_intensity(result_intensity),
    .result_gradient_x(result_gradient_x),
    .result_gradient_y(result_gradient_y),
    .result_byte(result_byte),
    .result_pop(result_pop),
    .idle(sample_idle)
  );

  rsu_fe_residual u_residual (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_huber(huber),
    .desc_push(desc_push),
    .desc_has_target(desc_has_target),
    .desc_has_end(desc_has_end),
    .desc_point(desc_point),
    .desc_host(desc_host),
    .desc_slot(desc_slot),
    .desc_rho(desc_rho),
    .desc_xc(desc_xc),
    .desc_yc(desc_yc),
    .desc_zinv(desc_zinv),
    .desc_space(desc_space),
    .result_valid(result_valid),
    .result_intensity(result_intensity),
    .result_gradient_x(result_gradient_x),
    .result_gradient_y(result_gradient_y),
    .result_byte(result_byte),
    .result_pop(result_pop),
    .pair_request(pair_request[1]),
    .pair_addr(pair_addr[1]),
    .pair_grant(pair_grant[1]),
    .pair_data_valid(pair_data_valid[1]),
    .pair_data(pair_data[191:128]),
    .snapshot_full(snapshot_full),
    .snapshot_has_target(snapshot_has_target),
    .snapshot_has_end(snapshot_has_end),
    .snapshot_point(snapshot_point),
    .snapshot_host(snapshot_host),
    .snapshot_slot(snapshot_slot),
    .snapshot_rho(snapshot_rho),
    .snapshot_xc(snapshot_xc),
    .snapshot_yc(snapshot_yc),
    .snapshot_zinv(snapshot_zinv),
    .snapshot_sums(snapshot_sums),
    .snapshot_take(snapshot_take),
    .idle(residual_idle)
  );

  rsu_fe_record u_record (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .snapshot_full(snapshot_full),
    .snapshot_has_target(snapshot_has_target),
    .snapshot_has_end(snapshot_has_end),
    .snapshot_point(snapshot_point),
    .snapshot_host(snapshot_host),
    .snapshot_slot(snapshot_slot),
    .snapshot_rho(snapshot_rho),
    .snapshot_xc(snapshot_xc),
    .snapshot_yc(snapshot_yc),
    .snapshot_zinv(snapshot_zinv),
    .snapshot_sums(snapshot_sums),
    .snapshot_take(snapshot_take),
    .pair_request(pair_request[0]),
    .pair_addr(pair_addr[0]),
    .pair_grant(pair_grant[0]),
    .pair_data_valid(pair_data_valid[0]),
    .pair_data(pair_data),
    .tt_valid(tt_valid),
    .tt_ready(tt_ready),
    .tt_kind(tt_kind),
    .tt_data(tt_data),
    .idle(record_idle)
  );

  // back end
  // the slice pins carry no instance number, so every instance numbers its own slots as slice 0 does
  rsu_backend #(
    .LANES(LANES)
  ) u_backend (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .tt_valid(tt_valid),
    .tt_ready(tt_ready),
    .tt_kind(tt_kind),
    .tt_data(tt_data),
    .drain(drain_accept),
    .idle(backend_idle),
    .clearing(backend_clearing),
    .cfg_prior(prior),
    .cfg_floor(floor_value),
    .ev_flag(backend_flag),
    .out_valid(backend_out_valid),
    .out_ready(backend_out_ready),
    .out_data(backend_out_data),
    .out_last(backend_out_last),
    .slice_index(slice_number)
  );

endmodule
