module rsu_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic reg_access,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_error,

  input  logic loader_in_packet,
  input  logic loader_idle,
  input  logic loader_error,
  output logic loader_stop,
  input  logic merge_holding,

  output logic [3:0] slice_start,
  output logic [3:0] slice_drain,
  input  logic [3:0] slice_busy,
  output logic [3:0][15:0] slice_cfg_huber,
  output logic [3:0][31:0] slice_cfg_prior,
  output logic [3:0][31:0] slice_cfg_floor,
  output logic [3:0][11:0] slice_cfg_width,
  output logic [3:0][11:0] slice_cfg_height,
  input  logic [3:0] slice_ev_skip,
  input  logic [3:0] slice_ev_flag,
  input  logic [3:0] slice_ev_reject
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HUBER = 12'h00c;
  localparam logic [11:0] ADDR_PRIOR = 12'h010;
  localparam logic [11:0] ADDR_FLOOR = 12'h014;
  localparam logic [11:0] ADDR_IMAGE = 12'h018;
  localparam logic [11:0] ADDR_SKIPPED = 12'h01c;
  localparam logic [11:0] ADDR_FLAGGED = 12'h020;
  localparam logic [11:0] ADDR_REJECTED = 12'h024;
  localparam logic [11:0] ADDR_ERRORS = 12'h028;
  localparam logic [11:0] ADDR_CONFIG = 12'h02c;

  localparam logic [31:0] ID_VALUE = 32'h5253_5501;
  localparam logic [2:0] LANES = 3'(rsu_pkg::SLICE_LANES);
  localparam logic [2:0] LAST_SLICE = 3'd3;
  localparam logic [11:0] WIDTH_RESET = 12'd640;
  localparam logic [11:0] HEIGHT_RESET = 12'd480;

  logic [3:0] busy;
  logic [3:0] skip_event;
  logic [3:0] flag_event;
  logic [3:0] reject_event;
  logic busy_any;

  logic [2:0] skip_count;
  logic [2:0] flag_count;
  logic [2:0] reject_count;
  logic [15:0] skipped;
  logic [15:0] flagged;
  logic [15:0] rejected;
  logic [15:0] window_errors;

  logic [15:0] huber;
  logic [31:0] prior;
  logic [31:0] depth_floor;
  logic [11:0] width;
  logic [11:0] height;

  logic write_access;
  logic command_write;
  logic command_blocked;
  logic issue;
  logic start_pending;
  logic drain_pending;
  logic command_start;
  logic command_drain;
  logic launch;
  logic clearing;
  logic [2:0] settle;
  logic cfg_hold;
  logic cfg_stale;

  logic huber_write;
  logic prior_write;
  logic depth_floor_write;
  logic image_write;
  logic huber_clk;
  logic prior_clk;
  logic depth_floor_clk;
  logic image_clk;
  logic configuration_clk;

  function automatic logic [2:0] count_events(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {14'd0, step};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // slice pin registers, inputs
  // a reset here would put a gate on the boundary path, and the slice resets its outputs on the same edge
  always_ff @(posedge clk) begin
    busy <= slice_busy;
    skip_event <= slice_ev_skip;
    flag_event <= slice_ev_flag;
    reject_event <= slice_ev_reject;
  end

  assign busy_any = |busy;

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_count <= '0;
      flag_count <= '0;
      reject_count <= '0;
      skipped <= '0;
      flagged <= '0;
      rejected <= '0;
      window_errors <= '0;
    end else begin
      skip_count <= count_events(skip_event);
      flag_count <= count_events(flag_event);
      reject_count <= count_events(reject_event);
      skipped <= saturating_add(skipped, skip_count);
      flagged <= saturating_add(flagged, flag_count);
      rejected <= saturating_add(rejected, reject_count);
      window_errors <= saturating_add(window_errors, {2'd0, loader_error});
    end
  end

  // configuration registers
  assign write_access = reg_access & reg_write;

  assign huber_write = write_access & (reg_addr == ADDR_HUBER);
  assign prior_write = write_access & (reg_addr == ADDR_PRIOR);
  assign depth_floor_write = write_access & (reg_addr == ADDR_FLOOR);
  assign image_write = write_access & (reg_addr == ADDR_IMAGE);

  rsu_clock_gate u_huber_gate (
    .clk(clk),
    .enable(huber_write | !rst_n),
    .scan_en(scan_en),
    .gated_clk(huber_clk)
  );

  rsu_clock_gate u_prior_gate (
    .clk(clk),
    .enable(prior_write | !rst_n),
    .scan_en(scan_en),
    .gated_clk(prior_clk)
  );

  rsu_clock_gate u_depth_floor_gate (
    .clk(clk),
    .enable(depth_floor_write | !rst_n),
    .scan_en(scan_en),
    .gated_clk(depth_floor_clk)
  );

  rsu_clock_gate u_image_gate (
    .clk(clk),
    .enable(image_write | !rst_n),
    .scan_en(scan_en),
    .gated_clk(image_clk)
  );

  always_ff @(posedge huber_clk) begin
    if (!rst_n) begin
      huber <= '0;
    end else begin
      huber <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge prior_clk) begin
    if (!rst_n) begin
      prior <= '0;
    end else begin
      prior <= reg_wdata;
    end
  end

  always_ff @(posedge depth_floor_clk) begin
    if (!rst_n) begin
      depth_floor <= '0;
    end else begin
      depth_floor <= reg_wdata;
    end
  end

  always_ff @(posedge image_clk) begin
    if (!rst_n) begin
      width <= WIDTH_RESET;
      height <= HEIGHT_RESET;
    end else begin
      width <= reg_wdata[11:0];
      height <= reg_wdata[27:16];
    end
  end

  // start and drain
  assign command_blocked = busy_any | clearing | launch | start_pending | drain_pending;
  assign command_write = write_access & (reg_addr == ADDR_CTRL) & !command_blocked;
  assign issue = (start_pending | drain_pending) & loader_idle;

  // launch covers the cycles before the slices' busy comes back through both pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      drain_pending <= 1'b0;
      command_start <= 1'b0;
      command_drain <= 1'b0;
      launch <= 1'b0;
    end else begin
      start_pending <= (start_pending & !issue) | (command_write & reg_wdata[0]);
      drain_pending <= (drain_pending & !issue) | (command_write & !reg_wdata[0] & reg_wdata[1]);
      command_start <= issue & start_pending;
      command_drain <= issue & drain_pending;
      launch <= issue | (launch & !busy_any);
    end
  end

  // clear pass after reset
  // settle gives the slices' busy time to arrive before the clear pass can be seen to end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      clearing <= 1'b1;
    end else begin
      if (settle != '1) begin
        settle <= settle + 3'd1;
      end
      clearing <= clearing & !((settle == '1) & !busy_any);
    end
  end

  // loader stop and configuration hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_stop <= 1'b1;
      cfg_hold <= 1'b0;
    end else begin
      loader_stop <= command_blocked | merge_holding;
      cfg_hold <= start_pending | drain_pending | launch | (busy_any & !clearing);
    end
  end

  // slice pin registers, outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_start <= '0;
      slice_drain <= '0;
    end else begin
      slice_start <= {4{command_start}};
      slice_drain <= {4{command_drain}};
    end
  end

  // set by a write or reset until the pins have taken it, so that the configuration gate stays shut at idle
  always_ff @(posedge clk) begin
    cfg_stale <= huber_write | prior_write | depth_floor_write | image_write | !rst_n | (cfg_stale & cfg_hold);
  end

  // configuration pins follow the registers only while no run or drain is pending or under way
  // pin registers behind a gate: their branch of the tree must not arrive earlier than the free one,
  // or the hold budget at the slice's configuration pins shrinks
  rsu_clock_gate u_configuration_gate (
    .clk(clk),
    .enable(cfg_stale & !cfg_hold),
    .scan_en(scan_en),
    .gated_clk(configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    slice_cfg_huber <= {4{huber}};
    slice_cfg_prior <= {4{prior}};
    slice_cfg_floor <= {4{depth_floor}};
    slice_cfg_width <= {4{width}};
    slice_cfg_height <= {4{height}};
  end

  // read and error decode
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_ID: begin
        reg_rdata = ID_VALUE;
        reg_error = reg_write;
      end
      ADDR_CTRL: begin
        reg_rdata = '0;
      end
      ADDR_STATUS: begin
        reg_rdata = {25'd0, start_pending | drain_pending | launch, loader_in_packet, clearing, busy};
        reg_error = reg_write;
      end
      ADDR_HUBER: begin
        reg_rdata = {16'd0, huber};
      end
      ADDR_PRIOR: begin
        reg_rdata = prior;
      end
      ADDR_FLOOR: begin
        reg_rdata = depth_floor;
      end
      ADDR_IMAGE: begin
        reg_rdata = {4'd0, height, 4'd0, width};
      end
      ADDR_SKIPPED: begin
        reg_rdata = {16'd0, skipped};
        reg_error = reg_write;
      end
      ADDR_FLAGGED: begin
        reg_rdata = {16'd0, flagged};
        reg_error = reg_write;
      end
      ADDR_REJECTED: begin
        reg_rdata = {16'd0, rejected};
        reg_error = reg_write;
      end
      ADDR_ERRORS: begin
        reg_rdata = {16'd0, window_errors};
        reg_error = reg_write;
      end
      ADDR_CONFIG: begin
        reg_rdata = {25'd0, LAST_SLICE, 1'b0, LANES};
        reg_error = reg_write;
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
