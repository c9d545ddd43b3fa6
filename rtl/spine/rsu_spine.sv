module rsu_spine (
  input  logic clk,
  input  logic rst_n,

  input  logic win_valid,
  output logic win_ready,
  input  logic [127:0] win_data,
  input  logic win_last,

  output logic sol_valid,
  input  logic sol_ready,
  output logic [255:0] sol_data,
  output logic sol_last,

  output logic smp0_req_valid,
  output logic [31:0] smp0_req,
  input  logic [143:0] smp0_rsp,
  output logic smp1_req_valid,
  output logic [31:0] smp1_req,
  input  logic [143:0] smp1_rsp,
  output logic smp2_req_valid,
  output logic [31:0] smp2_req,
  input  logic [143:0] smp2_rsp,
  output logic smp3_req_valid,
  output logic [31:0] smp3_req,
  input  logic [143:0] smp3_rsp,

  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  output logic [3:0] slice_rst_n,
  output logic [3:0] slice_ld_valid,
  output logic [3:0][1:0] slice_ld_kind,
  output logic [3:0][9:0] slice_ld_addr,
  output logic [3:0][127:0] slice_ld_data,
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
  input  logic [3:0] slice_ev_reject,
  input  logic [3:0] slice_out_valid,
  output logic [3:0] slice_out_ready,
  input  logic [3:0][63:0] slice_out_data,
  input  logic [3:0] slice_out_last,
  input  logic [3:0] slice_smp_req_valid,
  input  logic [3:0][31:0] slice_smp_req,
  output logic [3:0][143:0] slice_smp_rsp
);

  logic loader_rst_n;
  logic merge_rst_n;
  logic control_rst_n;
  logic relay_rst_n;

  logic request;
  logic [11:0] request_addr;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;

  logic reg_access;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_error;

  logic loader_in_packet;
  logic loader_idle;
  logic loader_error;
  logic loader_stop;
  logic merge_holding;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  rsu_reset_tree u_reset_tree (
    .clk(clk),
    .rst_n(rst_n),
    .slice_rst_n(slice_rst_n),
    .loader_rst_n(loader_rst_n),
    .merge_rst_n(merge_rst_n),
    .control_rst_n(control_rst_n),
    .relay_rst_n(relay_rst_n)
  );

  rsu_apb_slave u_apb_slave (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  rsu_apb_responder u_apb_responder (
    .clk(clk),
    .presetn(presetn),
    .core_rst_n(control_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  rsu_regs u_regs (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .loader_in_packet(loader_in_packet),
    .loader_idle(loader_idle),
    .loader_error(loader_error),
    .loader_stop(loader_stop),
    .merge_holding(merge_holding),
    .slice_start(slice_start),
    .slice_drain(slice_drain),
    .slice_busy(slice_busy),
    .slice_cfg_huber(slice_cfg_huber),
    .slice_cfg_prior(slice_cfg_prior),
    .slice_cfg_floor(slice_cfg_floor),
    .slice_cfg_width(slice_cfg_width),
    .slice_cfg_height(slice_cfg_height),
    .slice_ev_skip(slice_ev_skip),
    .slice_ev_flag(slice_ev_flag),
    .slice_ev_reject(slice_ev_reject)
  );

  rsu_loader u_loader (
    .clk(clk),
    .rst_n(loader_rst_n),
    .scan_en(scan_en),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data),
    .win_last(win_last),
    .stop(loader_stop),
    .in_packet(loader_in_packet),
    .idle(loader_idle),
    .error_event(loader_error),
    .slice_ld_valid(slice_ld_valid),
    .slice_ld_kind(slice_ld_kind),
    .slice_ld_addr(slice_ld_addr),
    .slice_ld_data(slice_ld_data)
  );

  rsu_merge u_merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .scan_en(scan_en),
    .slice_out_valid(slice_out_valid),
    .slice_out_ready(slice_out_ready),
    .slice_out_data(slice_out_data),
    .slice_out_last(slice_out_last),
    .sol_valid(sol_valid),
    .sol_ready(sol_ready),
    .sol_data(sol_data),
    .sol_last(sol_last),
    .holding(merge_holding)
  );

  // sample relays
  // u_relay1 and u_relay2 have their pin registers at mid-height, beside the north slices' sample pins
  rsu_sample_relay u_relay0 (
    .clk(clk),
    .rst_n(relay_rst_n),
    .slice_req_valid(slice_smp_req_valid[0]),
    .slice_req(slice_smp_req[0]),
    .slice_rsp(slice_smp_rsp[0]),
    .port_req_valid(smp0_req_valid),
    .port_req(smp0_req),
    .port_rsp(smp0_rsp)
  );

  rsu_sample_relay u_relay1 (
    .clk(clk),
    .rst_n(relay_rst_n),
    .slice_req_valid(slice_smp_req_valid[1]),
    .slice_req(slice_smp_req[1]),
    .slice_rsp(slice_smp_rsp[1]),
    .port_req_valid(smp1_req_valid),
    .port_req(smp1_req),
    .port_rsp(smp1_rsp)
  );

  rsu_sample_relay u_relay2 (
    .clk(clk),
    .rst_n(relay_rst_n),
    .slice_req_valid(slice_smp_req_valid[2]),
    .slice_req(slice_smp_req[2]),
    .slice_rsp(slice_smp_rsp[2]),
    .port_req_valid(smp2_req_valid),
    .port_req(smp2_req),
    .port_rsp(smp2_rsp)
  );

  rsu_sample_relay u_relay3 (
    .clk(clk),
    .rst_n(relay_rst_n),
    .slice_req_valid(slice_smp_req_valid[3]),
    .slice_req(slice_smp_req[3]),
    .slice_rsp(slice_smp_rsp[3]),
    .port_req_valid(smp3_req_valid),
    .port_req(smp3_req),
    .port_rsp(smp3_rsp)
  );

endmodule
