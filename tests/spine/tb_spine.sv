`timescale 1ps/1ps

module tb_spine;

  localparam int CLEAR_CYCLES = 256;
  localparam int RUN_CYCLES = 200;
  localparam int DRAIN_CYCLES = 24;
  localparam int ROUND_TRIP = 9;
  localparam logic [31:0] ID_VALUE = 32'h5253_5501;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0030 | 32'(rsu_pkg::SLICE_LANES);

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

  typedef struct packed {
    logic [1:0] kind;
    logic [9:0] addr;
    logic [127:0] data;
  } load_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int cycle = 0;
  int errors = 0;
  bit monitor_on = 1'b0;
  logic [15:0] lfsr = 16'hace1;

  logic win_valid = 1'b0;
  logic win_ready;
  logic [127:0] win_data = '0;
  logic win_last = 1'b0;
  logic sol_valid;
  logic sol_ready = 1'b0;
  logic [255:0] sol_data;
  logic sol_last;
  bit sol_backpressure = 1'b0;

  logic [3:0] smp_req_valid;
  logic [3:0][31:0] smp_req;
  logic [3:0][143:0] smp_rsp;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [3:0] scan_out;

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

  logic [3:0] model_rst_n;
  logic [3:0][2:0] event_drive = '0;
  logic [3:0] out_enable = '0;
  logic [3:0] request_trigger = '0;
  logic [3:0][31:0] request_value = '0;

  load_t load_log [4][$];
  load_t load_expected [4][$];
  logic [64:0] out_queue [4][$];
  int packet_expected [4][$];
  int length_expected [4][$];
  int latency_log [4][$];
  logic [256:0] sol_log [$];
  int start_pulses [4];
  int drain_pulses [4];
  int runs_taken [4];
  int last_load_cycle [4];
  int last_start_cycle [4];

  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #2500 pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rsu_spine u_dut (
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
    .smp0_rsp(smp_rsp[0]),
    .smp1_req_valid(smp_req_valid[1]),
    .smp1_req(smp_req[1]),
    .smp1_rsp(smp_rsp[1]),
    .smp2_req_valid(smp_req_valid[2]),
    .smp2_req(smp_req[2]),
    .smp2_rsp(smp_rsp[2]),
    .smp3_req_valid(smp_req_valid[3]),
    .smp3_req(smp_req[3]),
    .smp3_rsp(smp_rsp[3]),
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
    .scan_in(4'd0),
    .scan_out(scan_out),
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

  for (genvar i = 0; i < 4; i++) begin : g_cache
    spine_cache_model u_cache (
      .clk(clk),
      .req_valid(smp_req_valid[i]),
      .req(smp_req[i]),
      .rsp(smp_rsp[i])
    );
  end

  function automatic logic [143:0] cache_answer(input logic [31:0] request);
    return {request, ~request, request, ~request, 16'ha5a5};
  endfunction

  // slice side of every slice pin, with the slice's own pin registers
  for (genvar i = 0; i < 4; i++) begin : g_slice
    logic rst_q;
    logic ld_valid_q;
    logic start_q;
    logic drain_q;
    logic out_ready_q;
    logic [143:0] rsp_q;
    logic busy_reg;
    logic in_run;
    int remaining;
    logic [2:0] event_reg;
    logic out_valid_reg;
    logic [63:0] out_data_reg;
    logic out_last_reg;
    logic req_valid_reg;
    logic [31:0] req_reg;
    logic [103:0] cfg_run;
    logic [31:0] request_pending [$];
    int launch_pending [$];

    assign model_rst_n[i] = rst_q;
    assign slice_busy[i] = busy_reg;
    assign slice_ev_skip[i] = event_reg[0];
    assign slice_ev_flag[i] = event_reg[1];
    assign slice_ev_reject[i] = event_reg[2];
    assign slice_out_valid[i] = out_valid_reg;
    assign slice_out_data[i] = out_data_reg;
    assign slice_out_last[i] = out_last_reg;
    assign slice_smp_req_valid[i] = req_valid_reg;
    assign slice_smp_req[i] = req_reg;

    always @(posedge clk) begin
      rst_q <= slice_rst_n[i];
      ld_valid_q <= slice_ld_valid[i];
      start_q <= slice_start[i];
      drain_q <= slice_drain[i];
      out_ready_q <= slice_out_ready[i];
      rsp_q <= slice_smp_rsp[i];
    end

    // loads, logged as they reach the slice's pin registers
    always @(posedge clk) begin
      if (slice_ld_valid[i]) begin
        load_log[i].push_back({slice_ld_kind[i], slice_ld_addr[i], slice_ld_data[i]});
        last_load_cycle[i] = cycle;
        if (busy_reg && monitor_on) begin
          $error("slice %0d: load beat while busy", i);
          errors++;
        end
      end
      if (slice_start[i]) begin
        start_pulses[i]++;
        last_start_cycle[i] = cycle;
      end
      if (slice_drain[i]) begin
        drain_pulses[i]++;
      end
    end

    // busy follows the clear pass, a run or a drain
    always @(posedge clk) begin
      if (!rst_q) begin
        remaining <= CLEAR_CYCLES;
        busy_reg <= 1'b0;
        in_run <= 1'b0;
      end else if (!busy_reg && (start_q || drain_q)) begin
        remaining <= start_q ? RUN_CYCLES : DRAIN_CYCLES;
        busy_reg <= 1'b1;
        in_run <= 1'b1;
        cfg_run <= {slice_cfg_huber[i], slice_cfg_prior[i], slice_cfg_floor[i], slice_cfg_width[i], slice_cfg_height[i]};
        runs_taken[i]++;
      end else begin
        if (remaining != 0) begin
          remaining <= remaining - 1;
        end
        busy_reg <= remaining > 1;
        if (remaining <= 1) begin
          in_run <= 1'b0;
        end
      end
    end

    always @(posedge clk) begin
      if (in_run && cfg_run != {slice_cfg_huber[i], slice_cfg_prior[i], slice_cfg_floor[i], slice_cfg_width[i], slice_cfg_height[i]}) begin
        $error("slice %0d: configuration pins changed during a run", i);
        errors++;
      end
    end

    // packet output, moving a beat when out_valid and the registered out_ready are both high
    always @(posedge clk) begin
      logic [64:0] beat;
      if (!rst_q) begin
        out_valid_reg <= 1'b0;
        event_reg <= '0;
        req_valid_reg <= 1'b0;
      end else begin
        if (!out_valid_reg || out_ready_q) begin
          if (out_enable[i] && out_queue[i].size() > 0) begin
            beat = out_queue[i].pop_front();
            out_valid_reg <= 1'b1;
            out_last_reg <= beat[64];
            out_data_reg <= beat[63:0];
          end else begin
            out_valid_reg <= 1'b0;
          end
        end
        event_reg <= event_drive[i];
        req_valid_reg <= request_trigger[i];
        if (request_trigger[i]) begin
          req_reg <= request_value[i];
          request_pending.push_back(request_value[i]);
          launch_pending.push_back(cycle);
        end
      end
    end

    // round trip from the request launch to the response capture, both in slice pin registers
    always @(posedge clk) begin
      if (request_pending.size() > 0 && slice_smp_rsp[i] == cache_answer(request_pending[0])) begin
        latency_log[i].push_back(cycle - launch_pending[0]);
        void'(request_pending.pop_front());
        void'(launch_pending.pop_front());
      end
    end
  end

  // solver sink
  logic stall_seen = 1'b0;
  logic [256:0] stall_beat;

  always @(negedge clk) begin
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    sol_ready = !sol_backpressure | lfsr[0] | lfsr[3];
    if (monitor_on && stall_seen && (!sol_valid || {sol_last, sol_data} != stall_beat)) begin
      $error("solver beat changed before it was taken");
      errors++;
    end
    stall_seen = sol_valid & !sol_ready;
    stall_beat = {sol_last, sol_data};
    if (sol_valid && sol_ready) begin
      sol_log.push_back({sol_last, sol_data});
    end
    if (monitor_on && (|slice_busy) && win_ready) begin
      $error("win_ready high while a slice is busy");
      errors++;
    end
  end

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // APB master, driving on the falling edge of pclk
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic error, output int cycles);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    cycles = 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles++;
    while (!apb_pready) begin
      @(negedge pclk);
      cycles++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (cycles < 6) begin
      fail($sformatf("APB access to 0x%03h took %0d cycles", addr, cycles));
    end
  endtask

  task automatic apb_check(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [31:0] expected, input logic expected_error);
    logic [31:0] rdata;
    logic error;
    int cycles;
    @(negedge pclk);
    apb_transfer(write, addr, wdata, rdata, error, cycles);
    if (error !== expected_error) begin
      fail($sformatf("APB access 0x%03h, write %0b: pslverr %0b, expected %0b", addr, write, error, expected_error));
    end
    if (!write && !expected_error && rdata !== expected) begin
      fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h", addr, rdata, expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    int cycles;
    @(negedge pclk);
    apb_transfer(1'b0, addr, '0, rdata, error, cycles);
    if (error) begin
      fail($sformatf("APB read 0x%03h: unexpected pslverr", addr));
    end
  endtask

  task automatic wait_status_clear(input logic [31:0] mask);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while ((status & mask) != 0 && polls < 200);
    if ((status & mask) != 0) begin
      fail($sformatf("STATUS 0x%08h did not clear 0x%08h", status, mask));
    end
  endtask

  // window source, driving on the falling edge of clk
  task automatic window_beat(input logic [127:0] data, input logic last);
    win_valid = 1'b1;
    win_data = data;
    win_last = last;
    while (!win_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    win_valid = 1'b0;
  endtask

  function automatic logic [127:0] header(input logic [3:0] kind, input logic [2:0] host, input logic [2:0] target, input logic [8:0] first, input logic [9:0] count);
    return {kind, host, target, first, count, 99'd0};
  endfunction

  function automatic logic [127:0] record_data(input int seed, input int r);
    return {32'(seed), 32'(r) ^ 32'h5a5a_0000, 32'hc0de_0000 | 32'(r), 32'(seed * 7 + r)};
  endfunction

  task automatic send_packet(input logic [127:0] head, input int seed, input int records);
    @(negedge clk);
    window_beat(head, records == 0);
    for (int r = 0; r < records; r++) begin
      window_beat(record_data(seed, r), r == records - 1);
    end
  endtask

  task automatic expect_pair(input int host, input int target, input int seed, input int records);
    for (int r = 0; r < records && r < 8; r++) begin
      load_expected[host / 2].push_back({rsu_pkg::LD_PAIR, 3'd0, 1'(host), 3'(target), 3'(r), record_data(seed, r)});
    end
  endtask

  task automatic expect_points(input int host, input int first, input int count, input int seed, input int records);
    logic [127:0] data;
    for (int r = 0; r < records && r < count; r++) begin
      data = record_data(seed, r);
      data[112] = 1'(host);
      load_expected[host / 2].push_back({rsu_pkg::LD_POINT, 1'b0, 9'(first + r), data});
    end
  endtask

  task automatic expect_clear(input int host);
    load_expected[host / 2].push_back({rsu_pkg::LD_CLEAR, 9'd0, 1'(host), 128'd0});
  endtask

  task automatic check_loads(input string phase);
    for (int s = 0; s < 4; s++) begin
      if (load_log[s].size() != load_expected[s].size()) begin
        fail($sformatf("%s: slice %0d took %0d load beats, expected %0d", phase, s, load_log[s].size(), load_expected[s].size()));
      end else begin
        for (int n = 0; n < load_log[s].size(); n++) begin
          // a host clear carries no data
          if (load_log[s][n].kind == rsu_pkg::LD_CLEAR && load_expected[s][n].kind == rsu_pkg::LD_CLEAR) begin
            if (load_log[s][n].addr != load_expected[s][n].addr) begin
              fail($sformatf("%s: slice %0d clear %0d addr 0x%03h", phase, s, n, load_log[s][n].addr));
            end
          end else if (load_log[s][n] != load_expected[s][n]) begin
            fail($sformatf("%s: slice %0d beat %0d kind %0d addr 0x%03h, expected kind %0d addr 0x%03h", phase, s, n, load_log[s][n].kind, load_log[s][n].addr, load_expected[s][n].kind, load_expected[s][n].addr));
          end
        end
      end
      load_log[s] = {};
      load_expected[s] = {};
    end
  endtask

  // slice packets toward the merge
  function automatic logic [63:0] slice_beat(input int slice, input int packet, input int beat);
    return {8'(slice), 8'ha0, 16'(packet), 16'(beat), 16'(slice * 4096 + packet * 64 + beat)};
  endfunction

  // the merge writes the slice number into header bits 251:250
  function automatic logic [63:0] expected_beat(input int slice, input int packet, input int n, input int m);
    logic [63:0] beat;
    beat = slice_beat(slice, packet, 4 * n + m);
    if (n == 0 && m == 3) begin
      beat[59:58] = 2'(slice);
    end
    return beat;
  endfunction

  task automatic queue_packet(input int slice, input int packet, input int beats);
    for (int b = 0; b < beats; b++) begin
      out_queue[slice].push_back({b == beats - 1, slice_beat(slice, packet, b)});
    end
    packet_expected[slice].push_back(packet);
    length_expected[slice].push_back(beats);
  endtask

  task automatic wait_solver(input int words);
    int guard;
    guard = 0;
    while (sol_log.size() < words && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    repeat (20) @(negedge clk);
    if (sol_log.size() != words) begin
      fail($sformatf("solver took %0d beats, expected %0d", sol_log.size(), words));
    end
  endtask

  task automatic check_solver(output int order[$]);
    int position;
    int slice;
    int packet;
    int beats;
    logic [256:0] word;
    position = 0;
    order = {};
    while (position < sol_log.size()) begin
      word = sol_log[position];
      slice = int'(word[63:56]);
      packet = int'(word[47:32]);
      if (slice > 3 || packet_expected[slice].size() == 0) begin
        fail($sformatf("solver beat %0d starts no expected packet", position));
        break;
      end
      if (packet != packet_expected[slice][0]) begin
        fail($sformatf("slice %0d sent packet %0d, expected %0d", slice, packet, packet_expected[slice][0]));
      end
      beats = length_expected[slice][0];
      void'(packet_expected[slice].pop_front());
      void'(length_expected[slice].pop_front());
      for (int n = 0; n < beats / 4; n++) begin
        if (position + n >= sol_log.size()) begin
          fail($sformatf("slice %0d packet %0d cut short", slice, packet));
          break;
        end
        word = sol_log[position + n];
        for (int m = 0; m < 4; m++) begin
          if (word[64 * m +: 64] != expected_beat(slice, packet, n, m)) begin
            fail($sformatf("slice %0d packet %0d solver beat %0d word %0d wrong or interleaved", slice, packet, n, m));
          end
        end
        if (word[256] != (n == beats / 4 - 1)) begin
          fail($sformatf("slice %0d packet %0d solver beat %0d sol_last %0b", slice, packet, n, word[256]));
        end
      end
      position += beats / 4;
      order.push_back(slice * 256 + packet);
    end
    for (int s = 0; s < 4; s++) begin
      if (packet_expected[s].size() != 0) begin
        fail($sformatf("slice %0d has %0d packets missing at the solver", s, packet_expected[s].size()));
      end
    end
    sol_log = {};
  endtask

  task automatic clear_pass_done();
    wait_status_clear(32'h0000_001f);
  endtask

  task automatic check_run_command(input int expected_starts, input int expected_drains, input string phase);
    for (int s = 0; s < 4; s++) begin
      if (start_pulses[s] != expected_starts || drain_pulses[s] != expected_drains) begin
        fail($sformatf("%s: slice %0d saw %0d starts and %0d drains, expected %0d and %0d", phase, s, start_pulses[s], drain_pulses[s], expected_starts, expected_drains));
      end
    end
  endtask

  initial begin
    int order[$];
    int expected_order[$];
    int words;
    int packets;
    logic [31:0] value;
    logic error;
    int cycles;

    // power-up with both resets, after which no control output may be unknown
    repeat (12) @(negedge clk);
    @(negedge pclk);
    if ($isunknown({win_ready, sol_valid, sol_last, smp_req_valid, apb_pready, apb_pslverr, apb_prdata, scan_out})) begin
      fail("unknown unit output in reset");
    end
    if ($isunknown({slice_rst_n, slice_ld_valid, slice_start, slice_drain, slice_out_ready})) begin
      fail("unknown slice control pin in reset");
    end
    presetn = 1'b1;

    // APB during a core reset, then in the first cycle after it ends
    apb_check(1'b0, ADDR_ID, '0, ID_VALUE, 1'b1);
    apb_check(1'b1, ADDR_HUBER, 32'h0000_0777, '0, 1'b1);
    apb_check(1'b1, ADDR_CTRL, 32'h1, '0, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    apb_transfer(1'b0, ADDR_ID, '0, value, error, cycles);
    if (error || value != ID_VALUE) begin
      fail("first access after the core reset");
    end
    $display("APB access after core reset: %0d pclk cycles", cycles);
    monitor_on = 1'b1;

    // clear pass
    apb_read(ADDR_STATUS, value);
    if (value[4:0] != 5'h1f) begin
      fail($sformatf("STATUS 0x%08h during the clear pass", value));
    end
    apb_check(1'b1, ADDR_CTRL, 32'h1, '0, 1'b0);
    clear_pass_done();
    check_run_command(0, 0, "clear pass");

    // registers
    apb_check(1'b0, ADDR_ID, '0, ID_VALUE, 1'b0);
    apb_check(1'b0, ADDR_CONFIG, '0, CONFIG_VALUE, 1'b0);
    apb_check(1'b0, ADDR_IMAGE, '0, 32'h01e0_0280, 1'b0);
    apb_check(1'b0, ADDR_HUBER, '0, 32'h0, 1'b0);
    apb_check(1'b0, ADDR_CTRL, '0, 32'h0, 1'b0);
    apb_check(1'b1, ADDR_HUBER, 32'hffff_1234, '0, 1'b0);
    apb_check(1'b1, ADDR_PRIOR, 32'h3f80_0000, '0, 1'b0);
    apb_check(1'b1, ADDR_FLOOR, 32'h3a83_126f, '0, 1'b0);
    apb_check(1'b1, ADDR_IMAGE, 32'hf2d0_f500, '0, 1'b0);
    apb_check(1'b0, ADDR_HUBER, '0, 32'h0000_1234, 1'b0);
    apb_check(1'b0, ADDR_PRIOR, '0, 32'h3f80_0000, 1'b0);
    apb_check(1'b0, ADDR_FLOOR, '0, 32'h3a83_126f, 1'b0);
    apb_check(1'b0, ADDR_IMAGE, '0, 32'h02d0_0500, 1'b0);
    apb_check(1'b1, ADDR_ID, 32'h1, '0, 1'b1);
    apb_check(1'b1, ADDR_STATUS, 32'h1, '0, 1'b1);
    apb_check(1'b1, ADDR_CONFIG, 32'h1, '0, 1'b1);
    apb_check(1'b0, 12'h030, '0, '0, 1'b1);
    apb_check(1'b0, 12'h002, '0, '0, 1'b1);
    apb_check(1'b1, 12'hffc, 32'h1, '0, 1'b1);
    apb_check(1'b0, ADDR_ERRORS, '0, 32'h0, 1'b0);
    for (int s = 0; s < 4; s++) begin
      if (slice_cfg_huber[s] != 16'h1234 || slice_cfg_prior[s] != 32'h3f80_0000 || slice_cfg_floor[s] != 32'h3a83_126f || slice_cfg_width[s] != 12'h500 || slice_cfg_height[s] != 12'h2d0) begin
        fail($sformatf("slice %0d configuration pins differ from the registers", s));
      end
    end

    // loader decode
    send_packet(header(rsu_pkg::WIN_PAIR, 3'd3, 3'd5, 9'd0, 10'd0), 32'h1_0001, 9);
    expect_pair(3, 5, 32'h1_0001, 9);
    send_packet(header(rsu_pkg::WIN_POINTS, 3'd4, 3'd0, 9'd510, 10'd3), 32'h1_0002, 4);
    expect_points(4, 510, 3, 32'h1_0002, 4);
    send_packet(header(rsu_pkg::WIN_POINTS, 3'd1, 3'd0, 9'd7, 10'd5), 32'h0_0003, 2);
    expect_points(1, 7, 5, 32'h0_0003, 2);
    send_packet(header(rsu_pkg::WIN_CLEAR, 3'd6, 3'd0, 9'd0, 10'd0), 4, 0);
    expect_clear(6);
    send_packet(header(rsu_pkg::WIN_CLEAR, 3'd7, 3'd0, 9'd0, 10'd0), 5, 1);
    expect_clear(7);
    send_packet(header(4'd0, 3'd2, 3'd1, 9'd0, 10'd2), 6, 2);
    send_packet(header(4'd9, 3'd2, 3'd1, 9'd0, 10'd2), 7, 0);
    send_packet(header(rsu_pkg::WIN_PAIR, 3'd0, 3'd2, 9'd0, 10'd0), 8, 3);
    expect_pair(0, 2, 8, 3);
    send_packet(header(rsu_pkg::WIN_POINTS, 3'd2, 3'd0, 9'd100, 10'd512), 32'h1_0009, 6);
    expect_points(2, 100, 512, 32'h1_0009, 6);
    repeat (10) @(negedge clk);
    check_loads("loader decode");
    apb_check(1'b0, ADDR_ERRORS, '0, 32'h2, 1'b0);

    // start held back while the loader is in a packet
    @(negedge clk);
    window_beat(header(rsu_pkg::WIN_POINTS, 3'd5, 3'd0, 9'd20, 10'd4), 1'b0);
    window_beat(record_data(32'h10, 0), 1'b0);
    window_beat(record_data(32'h10, 1), 1'b0);
    apb_check(1'b1, ADDR_CTRL, 32'h1, '0, 1'b0);
    apb_read(ADDR_STATUS, value);
    if (value[6:5] != 2'b11 || value[3:0] != 4'h0) begin
      fail($sformatf("STATUS 0x%08h with a start pending in a packet", value));
    end
    check_run_command(0, 0, "start pending");
    @(negedge clk);
    window_beat(record_data(32'h10, 2), 1'b0);
    window_beat(record_data(32'h10, 3), 1'b1);
    expect_points(5, 20, 4, 32'h10, 4);
    fork
      send_packet(header(rsu_pkg::WIN_CLEAR, 3'd0, 3'd0, 9'd0, 10'd0), 0, 0);
      begin
        repeat (12) @(negedge clk);
        apb_check(1'b1, ADDR_CTRL, 32'h1, '0, 1'b0);
        apb_check(1'b1, ADDR_CTRL, 32'h2, '0, 1'b0);
      end
    join
    expect_clear(0);
    check_run_command(1, 0, "start during a run");
    if (last_start_cycle[2] <= last_load_cycle[2]) begin
      fail("start reached slice 2 before its last record");
    end
    wait_status_clear(32'h0000_004f);
    repeat (10) @(negedge clk);
    check_loads("start held back");
    for (int s = 0; s < 4; s++) begin
      if (runs_taken[s] != 1) begin
        fail($sformatf("slice %0d took %0d runs", s, runs_taken[s]));
      end
    end

    // both command bits start a run, then a drain
    apb_check(1'b1, ADDR_CTRL, 32'h3, '0, 1'b0);
    wait_status_clear(32'h0000_004f);
    check_run_command(2, 0, "start and drain together");
    apb_check(1'b1, ADDR_CTRL, 32'h2, '0, 1'b0);
    wait_status_clear(32'h0000_004f);
    check_run_command(2, 1, "drain");

    // merge order with back-pressure on both sides of the buffers
    queue_packet(0, 1, 8);
    queue_packet(0, 2, 4);
    queue_packet(1, 3, 12);
    queue_packet(3, 4, 4);
    queue_packet(3, 5, 8);
    sol_backpressure = 1'b1;
    @(negedge clk);
    out_enable = 4'hf;
    wait_solver(9);
    check_solver(order);
    expected_order = {0 * 256 + 1, 1 * 256 + 3, 3 * 256 + 4, 0 * 256 + 2, 3 * 256 + 5};
    if (order.size() != expected_order.size()) begin
      fail($sformatf("%0d packets merged, expected %0d", order.size(), expected_order.size()));
    end else begin
      for (int n = 0; n < order.size(); n++) begin
        if (order[n] != expected_order[n]) begin
          fail($sformatf("merge packet %0d came from slice %0d packet %0d", n, order[n] / 256, order[n] % 256));
        end
      end
    end

    // random packets, gaps and back-pressure
    words = 0;
    packets = 0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 6; p++) begin
        queue_packet(s, 16 + p, 4 * (1 + (s + 3 * p) % 4));
        words += 1 + (s + 3 * p) % 4;
        packets++;
      end
    end
    fork
      begin
        for (int n = 0; n < 1500; n++) begin
          @(negedge clk);
          out_enable = lfsr[7:4] | lfsr[11:8];
        end
      end
      wait_solver(words);
    join
    out_enable = 4'hf;
    check_solver(order);
    if (order.size() != packets) begin
      fail($sformatf("%0d packets merged, expected %0d", order.size(), packets));
    end

    // sample round trip in every slice
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 4; s++) begin
        @(negedge clk);
        request_trigger[s] = 1'b1;
        request_value[s] = {5'd0, 3'(s), 12'(100 + k), 12'(200 + 16 * s + k)};
        @(negedge clk);
        request_trigger[s] = 1'b0;
      end
    end
    repeat (20) @(negedge clk);
    for (int s = 0; s < 4; s++) begin
      if (latency_log[s].size() != 3) begin
        fail($sformatf("slice %0d got %0d of 3 responses", s, latency_log[s].size()));
      end
      for (int n = 0; n < latency_log[s].size(); n++) begin
        if (latency_log[s][n] != ROUND_TRIP) begin
          fail($sformatf("slice %0d round trip %0d cycles", s, latency_log[s][n]));
        end
        $display("slice %0d sample round trip: %0d cycles", s, latency_log[s][n]);
      end
      latency_log[s] = {};
    end

    // event counters, then saturation
    @(negedge clk);
    for (int n = 0; n < 100; n++) begin
      event_drive[0] = 3'b001;
      event_drive[1] = n < 50 ? 3'b011 : 3'b001;
      event_drive[2] = n < 7 ? 3'b101 : 3'b001;
      event_drive[3] = n < 50 ? 3'b011 : 3'b001;
      @(negedge clk);
    end
    event_drive = '0;
    repeat (8) @(negedge clk);
    apb_check(1'b0, ADDR_SKIPPED, '0, 32'd400, 1'b0);
    apb_check(1'b0, ADDR_FLAGGED, '0, 32'd100, 1'b0);
    apb_check(1'b0, ADDR_REJECTED, '0, 32'd7, 1'b0);
    event_drive = {4{3'b001}};
    repeat (16400) @(negedge clk);
    event_drive = '0;
    repeat (8) @(negedge clk);
    apb_check(1'b0, ADDR_SKIPPED, '0, 32'h0000_ffff, 1'b0);

    // APB reset alone, with traffic on the core
    queue_packet(2, 40, 16);
    queue_packet(1, 41, 8);
    fork
      begin
        send_packet(header(rsu_pkg::WIN_POINTS, 3'd6, 3'd0, 9'd300, 10'd40), 32'h2_0000, 40);
        expect_points(6, 300, 40, 32'h2_0000, 40);
      end
      begin
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = ADDR_HUBER;
        apb_pwdata = 32'h0000_4321;
        @(negedge pclk);
        apb_penable = 1'b1;
        repeat (3) @(negedge pclk);
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (2) @(negedge pclk);
        if (apb_pready) begin
          fail("pready during the APB reset");
        end
        presetn = 1'b1;
        apb_transfer(1'b0, ADDR_HUBER, '0, value, error, cycles);
        if (error || value != 32'h0000_4321) begin
          fail($sformatf("HUBER 0x%08h after the APB reset, error %0b", value, error));
        end
      end
    join
    wait_solver(6);
    check_solver(order);
    repeat (10) @(negedge clk);
    check_loads("APB reset");

    // core reset alone, in mid-packet on both streams and with an APB access under way
    queue_packet(0, 50, 64);
    fork
      begin
        @(negedge clk);
        window_beat(header(rsu_pkg::WIN_PAIR, 3'd1, 3'd4, 9'd0, 10'd0), 1'b0);
        window_beat(record_data(60, 0), 1'b0);
        window_beat(record_data(60, 1), 1'b0);
      end
      begin
        repeat (30) @(negedge clk);
      end
    join
    expect_pair(1, 4, 60, 2);
    monitor_on = 1'b0;
    rst_n = 1'b0;
    // edge 1 samples rst_n low, and every reset net is low four cycles later
    for (int k = 1; k <= 6; k++) begin
      @(negedge clk);
      if (k == 4 && (model_rst_n != 4'hf || !u_dut.loader_rst_n || !u_dut.merge_rst_n || !u_dut.control_rst_n || !u_dut.relay_rst_n)) begin
        fail("reset arrived before the fifth edge");
      end
      if (k == 5 && (model_rst_n != 4'h0 || u_dut.loader_rst_n || u_dut.merge_rst_n || u_dut.control_rst_n || u_dut.relay_rst_n)) begin
        fail("reset missing at the fifth edge");
      end
    end
    for (int s = 0; s < 4; s++) begin
      out_queue[s] = {};
      packet_expected[s] = {};
      length_expected[s] = {};
    end
    request_trigger = 4'hf;
    @(negedge clk);
    request_trigger = 4'h0;
    apb_check(1'b0, ADDR_HUBER, '0, '0, 1'b1);
    apb_check(1'b1, ADDR_HUBER, 32'h0000_0999, '0, 1'b1);
    if (win_ready || sol_valid || smp_req_valid != 4'h0) begin
      fail("win_ready, sol_valid or a sample request valid during the core reset");
    end
    check_loads("core reset");
    sol_log = {};
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    apb_transfer(1'b0, ADDR_HUBER, '0, value, error, cycles);
    if (error || value != 32'h0) begin
      fail($sformatf("HUBER 0x%08h after the core reset, error %0b", value, error));
    end
    monitor_on = 1'b1;
    for (int s = 0; s < 4; s++) begin
      latency_log[s] = {};
    end
    clear_pass_done();
    check_run_command(2, 1, "core reset");
    send_packet(header(rsu_pkg::WIN_PAIR, 3'd2, 3'd7, 9'd0, 10'd0), 70, 8);
    expect_pair(2, 7, 70, 8);
    queue_packet(3, 80, 8);
    queue_packet(0, 81, 4);
    wait_solver(3);
    check_solver(order);
    repeat (10) @(negedge clk);
    check_loads("after the core reset");
    apb_check(1'b0, ADDR_HUBER, '0, '0, 1'b0);
    apb_check(1'b0, ADDR_SKIPPED, '0, '0, 1'b0);

    if (errors != 0) begin
      $fatal(1, "spine test: %0d errors", errors);
    end
    $display("spine test passed");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "spine test: timeout");
  end

endmodule
