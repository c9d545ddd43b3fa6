`timescale 1ns/100fs

module idle_tb;

  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime PCLK_PERIOD = 5ns;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_LIMIT = 400;

  // The activity window runs from the falling clock edge before cycle IDLE_START (544.491 ns) for
  // a whole number of cycles. The make include gives the simulator that start, so the two must agree.
  localparam int IDLE_START = 600;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire win_ready;
  wire sol_valid;
  wire [255:0] sol_data;
  wire sol_last;
  wire [3:0] smp_req_valid;
  wire [3:0][31:0] smp_req;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [35:0] scan_out;

  rsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_valid(1'b0),
    .win_ready(win_ready),
    .win_data('0),
    .win_last(1'b0),
    .sol_valid(sol_valid),
    .sol_ready(1'b1),
    .sol_data(sol_data),
    .sol_last(sol_last),
    .smp0_req_valid(smp_req_valid[0]),
    .smp0_req(smp_req[0]),
    .smp0_rsp('0),
    .smp1_req_valid(smp_req_valid[1]),
    .smp1_req(smp_req[1]),
    .smp1_rsp('0),
    .smp2_req_valid(smp_req_valid[2]),
    .smp2_req(smp_req[2]),
    .smp2_rsp('0),
    .smp3_req_valid(smp_req_valid[3]),
    .smp3_req(smp_req[3]),
    .smp3_rsp('0),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 4);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int cycles = 0;
  int ready_at = -1;
  int faults = 0;
  int idle_cycles = 4000;

  always @(posedge clk) begin
    cycles++;
    // registers start at random values, so win_ready counts only once the reset has been released
    if (ready_at < 0 && rst_n && win_ready === 1'b1) ready_at = cycles;
    if (cycles > IDLE_START && (win_ready !== 1'b1 || sol_valid !== 1'b0 || smp_req_valid !== 4'b0)) begin
      if (faults == 0) $error("idle: the unit left idle at cycle %0d", cycles);
      faults++;
    end
  end

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    repeat (2) @(posedge pclk);
    presetn <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycles == RESET_CYCLES + CLEAR_LIMIT);
    if (ready_at < 0) $fatal(1, "idle: win_ready still low %0d cycles after reset", CLEAR_LIMIT);
    $display("idle: clear pass ended, win_ready high at cycle %0d", ready_at);
    wait (cycles == IDLE_START);
    $display("idle: window of %0d cycles from %.3f ns", idle_cycles, $realtime - CLK_PERIOD / 2);
    wait (cycles == IDLE_START - 1 + idle_cycles);
    @(negedge clk);
    $display("idle: window ends at %.3f ns, %0d faults", $realtime, faults);
    if (faults) $fatal(1, "idle: %0d cycles out of idle", faults);
    $finish;
  end

endmodule
