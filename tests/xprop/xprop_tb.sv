`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_PERIOD = 0.909ns;
  localparam realtime PCLK_PERIOD = 5ns;
  localparam int CLK_RESET_CYCLES = 16;
  localparam int PCLK_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 40000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic win_valid = 1'b0;
  wire win_ready;
  logic [127:0] win_data = '0;
  logic win_last = 1'b0;
  wire sol_valid;
  logic sol_ready = 1'b1;
  wire [255:0] sol_data;
  wire sol_last;
  wire [3:0] smp_req_valid;
  wire [3:0][31:0] smp_req;
  logic [143:0] smp_rsp = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [35:0] scan_out;

  rsu dut (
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
    .smp0_req_valid(smp_req_valid[0]),
    .smp0_req(smp_req[0]),
    .smp0_rsp(smp_rsp),
    .smp1_req_valid(smp_req_valid[1]),
    .smp1_req(smp_req[1]),
    .smp1_rsp(smp_rsp),
    .smp2_req_valid(smp_req_valid[2]),
    .smp2_req(smp_req[2]),
    .smp2_rsp(smp_rsp),
    .smp3_req_valid(smp_req_valid[3]),
    .smp3_req(smp_req[3]),
    .smp3_rsp(smp_rsp),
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
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 4);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // unknown outputs
  localparam int SIGNALS = 15;
  localparam string NAMES [SIGNALS] = '{
    "win_ready", "sol_valid", "sol_last", "smp0_req_valid", "smp1_req_valid", "smp2_req_valid",
    "smp3_req_valid", "apb_pready", "apb_pslverr", "sol_data", "smp0_req", "smp1_req", "smp2_req",
    "smp3_req", "apb_prdata"
  };

  int unknown [SIGNALS];
  realtime first_unknown [SIGNALS];
  int clk_edges = 0;
  int sol_beats = 0;
  int sol_packets = 0;
  int requests = 0;

  function automatic void note(int index, logic bad);
    if (bad) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $error("%s is unknown at %0t", NAMES[index], $realtime);
      end
      unknown[index]++;
    end
  endfunction

  // The design's own assertions are held off until the reset has reached every register that they
  // read, since before that their disable condition is itself unknown.
  initial begin
    $assertoff;
    wait (clk_edges == SETTLE_CYCLES);
    $asserton;
  end

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > SETTLE_CYCLES) begin
      note(0, $isunknown(win_ready));
      note(1, $isunknown(sol_valid));
      note(2, $isunknown(sol_last));
      for (int n = 0; n < 4; n++) begin
        note(3 + n, $isunknown(smp_req_valid[n]));
        note(10 + n, smp_req_valid[n] === 1'b1 && $isunknown(smp_req[n]));
        requests += smp_req_valid[n] === 1'b1;
      end
      note(7, $isunknown(apb_pready));
      note(8, $isunknown(apb_pslverr));
      note(9, sol_valid === 1'b1 && $isunknown(sol_data));
      if (sol_valid === 1'b1 && sol_ready) begin
        sol_beats++;
        sol_packets += sol_last === 1'b1;
      end
    end
  end

  always @(posedge pclk) begin
    if (clk_edges > SETTLE_CYCLES) begin
      note(7, $isunknown(apb_pready));
      note(8, $isunknown(apb_pslverr));
      note(14, apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata));
    end
  end

  function automatic int report();
    int failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index]) begin
        $display("xprop: %s unknown at %0d edges, the first at %0t", NAMES[index], unknown[index], first_unknown[index]);
        failed++;
      end
    end
    $display("xprop: %0d clk edges, %0d sample requests, %0d solver beats in %0d packets",
             clk_edges, requests, sol_beats, sol_packets);
    $display("xprop: %0d passed, %0d failed", SIGNALS - failed, failed);
    return failed;
  endfunction

  // The cache answers every request with the same neighbourhood, an intensity of 2048 and small
  // gradients, which is enough to carry known values through the residual and the sums.
  initial begin
    for (int q = 0; q < 4; q++) begin
      smp_rsp[36 * q +: 36] = {12'sd3, 12'sd5, 12'd2048};
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic send_beat(input logic [127:0] data, input logic last);
    win_valid <= 1'b1;
    win_data <= data;
    win_last <= last;
    do begin
      @(posedge clk);
    end while (win_ready !== 1'b1);
    win_valid <= 1'b0;
    win_last <= 1'b0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do begin
      apb_access(1'b0, STATUS, '0, status);
    end while (status[6:0] !== '0);
  endtask

  // pair (host 0, target 1) with an identity warp and unit brightness
  function automatic logic [1023:0] pair_entries();
    logic [1023:0] entries = '0;
    entries[0 * 32 +: 32] = 32'h1000_0000;
    entries[3 * 32 +: 32] = 32'h1000_0000;
    entries[8 * 32 +: 32] = 32'h0001_0000;
    entries[12 * 32 +: 32] = 32'h1000_0000;
    entries[16 * 32 +: 32] = 32'h43fa_0000;
    entries[17 * 32 +: 32] = 32'h43fa_0000;
    entries[18 * 32 +: 32] = 32'h43a0_0000;
    entries[19 * 32 +: 32] = 32'h4370_0000;
    entries[20 * 32 +: 32] = 32'h3b03_126f;
    entries[21 * 32 +: 32] = 32'h3b03_126f;
    return entries;
  endfunction

  initial begin
    logic [31:0] rdata;
    logic [1023:0] entries;

    $timeformat(-9, 3, " ns", 0);

    // both resets, from an unknown state
    fork
      begin
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PCLK_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // clear pass
    while (win_ready !== 1'b1) begin
      @(posedge clk);
    end
    apb_access(1'b0, ID, '0, rdata);

    // one pair and one point seen in it
    @(posedge clk);
    entries = pair_entries();
    send_beat({4'd1, 3'd0, 3'd1, 118'd0}, 1'b0);
    for (int beat = 0; beat < 8; beat++) begin
      send_beat(entries[128 * beat +: 128], beat == 7);
    end
    send_beat({4'd2, 3'd0, 3'd0, 9'd0, 10'd1, 99'd0}, 1'b0);
    send_beat({15'd0, 1'b0, 8'b0000_0010, 12'd100, 12'd100, 16'h1000, {8{8'h80}}}, 1'b1);

    // run, then drain
    apb_access(1'b1, CTRL, 32'h1, rdata);
    wait_idle();
    apb_access(1'b1, CTRL, 32'h2, rdata);
    wait_idle();
    apb_access(1'b0, STATUS, '0, rdata);
    repeat (20) @(posedge clk);

    if (report()) begin
      $fatal(1, "unknown outputs after reset");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    void'(report());
    $fatal(1, "xprop: watchdog expired after %0d clk cycles", WATCHDOG_CYCLES);
  end

endmodule
