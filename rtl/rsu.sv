module rsu (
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
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  logic [3:0] slice_rst_n;
  logic [3:0] slice_ld_valid;
  logic [3:0][1:0] slice_ld_kind;
  logic [3:0][9:0] slice_ld_addr;
  logic [3:0][127:0] slice_ld_data;
  logic [3:0] slice_start;
  logic [3:0] slice_drain;
  logic [3:0] slice_busy;
  logic [3:0][15:0] slice_cfg_huber;
  logic [3:0][31:0] slice_cfg_prior;
  logic [3:0][31:0] slice_cfg_floor;
  logic [3:0][11:0] slice_cfg_width;
  logic [3:0][11:0] slice_cfg_height;
  logic [3:0] slice_ev_skip;
  logic [3:0] slice_ev_flag;
  logic [3:0] slice_ev_reject;
  logic [3:0] slice_out_valid;
  logic [3:0] slice_out_ready;
  logic [3:0][63:0] slice_out_data;
  logic [3:0] slice_out_last;
  logic [3:0] slice_smp_req_valid;
  logic [3:0][31:0] slice_smp_req;
  logic [3:0][143:0] slice_smp_rsp;

  rsu_spine u_spine (
    .clk(clk),
    .rst_n(rst_n),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data),
    .win_last(win_last),
    .sol_valid(sol_valid),
    .sol_ready(sol_ready),
    .sol_data(sol_data),
    .sol_last(sol_last),
    .smp0_req_valid(smp0_req_valid),
    .smp0_req(smp0_req),
    .smp0_rsp(smp0_rsp),
    .smp1_req_valid(smp1_req_valid),
    .smp1_req(smp1_req),
    .smp1_rsp(smp1_rsp),
    .smp2_req_valid(smp2_req_valid),
    .smp2_req(smp2_req),
    .smp2_rsp(smp2_rsp),
    .smp3_req_valid(smp3_req_valid),
    .smp3_req(smp3_req),
    .smp3_rsp(smp3_rsp),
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
    .scan_en(scan_en),
    .scan_in(scan_in[35:32]),
    .scan_out(scan_out[35:32]),
    .slice_rst_n(slice_rst_n),
    .slice_ld_valid(slice_ld_valid),
    .slice_ld_kind(slice_ld_kind),
    .slice_ld_addr(slice_ld_addr),
    .slice_ld_data(slice_ld_data),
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
    .slice_ev_reject(slice_ev_reject),
    .slice_out_valid(slice_out_valid),
    .slice_out_ready(slice_out_ready),
    .slice_out_data(slice_out_data),
    .slice_out_last(slice_out_last),
    .slice_smp_req_valid(slice_smp_req_valid),
    .slice_smp_req(slice_smp_req),
    .slice_smp_rsp(slice_smp_rsp)
  );

  rsu_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .slice_index(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .ld_valid(slice_ld_valid[0]),
    .ld_kind(slice_ld_kind[0]),
    .ld_addr(slice_ld_addr[0]),
    .ld_data(slice_ld_data[0]),
    .start(slice_start[0]),
    .drain(slice_drain[0]),
    .busy(slice_busy[0]),
    .cfg_huber(slice_cfg_huber[0]),
    .cfg_prior(slice_cfg_prior[0]),
    .cfg_floor(slice_cfg_floor[0]),
    .cfg_width(slice_cfg_width[0]),
    .cfg_height(slice_cfg_height[0]),
    .ev_skip(slice_ev_skip[0]),
    .ev_flag(slice_ev_flag[0]),
    .ev_reject(slice_ev_reject[0]),
    .out_valid(slice_out_valid[0]),
    .out_ready(slice_out_ready[0]),
    .out_data(slice_out_data[0]),
    .out_last(slice_out_last[0]),
    .smp_req_valid(slice_smp_req_valid[0]),
    .smp_req(slice_smp_req[0]),
    .smp_rsp(slice_smp_rsp[0])
  );

  rsu_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .slice_index(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .ld_valid(slice_ld_valid[1]),
    .ld_kind(slice_ld_kind[1]),
    .ld_addr(slice_ld_addr[1]),
    .ld_data(slice_ld_data[1]),
    .start(slice_start[1]),
    .drain(slice_drain[1]),
    .busy(slice_busy[1]),
    .cfg_huber(slice_cfg_huber[1]),
    .cfg_prior(slice_cfg_prior[1]),
    .cfg_floor(slice_cfg_floor[1]),
    .cfg_width(slice_cfg_width[1]),
    .cfg_height(slice_cfg_height[1]),
    .ev_skip(slice_ev_skip[1]),
    .ev_flag(slice_ev_flag[1]),
    .ev_reject(slice_ev_reject[1]),
    .out_valid(slice_out_valid[1]),
    .out_ready(slice_out_ready[1]),
    .out_data(slice_out_data[1]),
    .out_last(slice_out_last[1]),
    .smp_req_valid(slice_smp_req_valid[1]),
    .smp_req(slice_smp_req[1]),
    .smp_rsp(slice_smp_rsp[1])
  );

  rsu_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .slice_index(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .ld_valid(slice_ld_valid[2]),
    .ld_kind(slice_ld_kind[2]),
    .ld_addr(slice_ld_addr[2]),
    .ld_data(slice_ld_data[2]),
    .start(slice_start[2]),
    .drain(slice_drain[2]),
    .busy(slice_busy[2]),
    .cfg_huber(slice_cfg_huber[2]),
    .cfg_prior(slice_cfg_prior[2]),
    .cfg_floor(slice_cfg_floor[2]),
    .cfg_width(slice_cfg_width[2]),
    .cfg_height(slice_cfg_height[2]),
    .ev_skip(slice_ev_skip[2]),
    .ev_flag(slice_ev_flag[2]),
    .ev_reject(slice_ev_reject[2]),
    .out_valid(slice_out_valid[2]),
    .out_ready(slice_out_ready[2]),
    .out_data(slice_out_data[2]),
    .out_last(slice_out_last[2]),
    .smp_req_valid(slice_smp_req_valid[2]),
    .smp_req(slice_smp_req[2]),
    .smp_rsp(slice_smp_rsp[2])
  );

  rsu_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .slice_index(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .ld_valid(slice_ld_valid[3]),
    .ld_kind(slice_ld_kind[3]),
    .ld_addr(slice_ld_addr[3]),
    .ld_data(slice_ld_data[3]),
    .start(slice_start[3]),
    .drain(slice_drain[3]),
    .busy(slice_busy[3]),
    .cfg_huber(slice_cfg_huber[3]),
    .cfg_prior(slice_cfg_prior[3]),
    .cfg_floor(slice_cfg_floor[3]),
    .cfg_width(slice_cfg_width[3]),
    .cfg_height(slice_cfg_height[3]),
    .ev_skip(slice_ev_skip[3]),
    .ev_flag(slice_ev_flag[3]),
    .ev_reject(slice_ev_reject[3]),
    .out_valid(slice_out_valid[3]),
    .out_ready(slice_out_ready[3]),
    .out_data(slice_out_data[3]),
    .out_last(slice_out_last[3]),
    .smp_req_valid(slice_smp_req_valid[3]),
    .smp_req(slice_smp_req[3]),
    .smp_rsp(slice_smp_rsp[3])
  );

endmodule
