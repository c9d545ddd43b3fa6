module front_tb;
  import rsu_pkg::*;

  localparam int WORDS = 28;
  localparam int RECORD_LINES = 1 + 2 * WORDS;
  localparam int WATCHDOG = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ld_valid = 1'b0;
  logic [1:0] ld_kind = '0;
  logic [9:0] ld_addr = '0;
  logic [127:0] ld_data = '0;
  logic start = 1'b0;
  logic drain = 1'b0;
  logic busy;
  logic out_ready = 1'b1;
  logic out_ready_seen = 1'b0;
  bit paced = 1'b0;
  logic [15:0] cfg_huber;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic ev_skip;
  logic ev_flag;
  logic ev_reject;
  logic out_valid;
  logic [63:0] out_data;
  logic out_last;
  logic smp_req_valid;
  logic [31:0] smp_req;
  logic [143:0] smp_rsp;
  logic [7:0] scan_out;

  logic [159:0] commands [4096];
  logic [31:0] records [65536];
  logic [31:0] requests [16384];
  logic [31:0] counts [16];
  string vectors;

  longint cycle = 0;
  int errors = 0;
  int record_index = 0;
  int request_index = 0;
  int skips = 0;
  int rejects = 0;
  logic [143:0] scheduled [longint];

  always #0.5 clk = !clk;

  rsu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ld_valid(ld_valid),
    .ld_kind(ld_kind),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .start(start),
    .drain(drain),
    .busy(busy),
    .cfg_huber(cfg_huber),
    .cfg_prior(32'd0),
    .cfg_floor(32'd0),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .ev_skip(ev_skip),
    .ev_flag(ev_flag),
    .ev_reject(ev_reject),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .smp_req_valid(smp_req_valid),
    .smp_req(smp_req),
    .smp_rsp(smp_rsp)
  );

  // same integer image as the generator
  function automatic logic [35:0] neighbour(int slot, int x, int y);
    int dx;
    int dy;
    int intensity;
    int gradient_x;
    int gradient_y;
    dx = x - 320;
    dy = y - 240;
    intensity = 500 + slot * 40 + ((x * 3) >>> 2) + ((y * 3) >>> 2) + ((x * y) >>> 10) + ((dx * dx + dy * dy) >>> 8);
    gradient_x = (dx >>> 3) + ((y * 3) >>> 5) - 30 + slot;
    gradient_y = (dy >>> 3) - (x >>> 6) + 2 * slot;
    return {gradient_y[11:0], gradient_x[11:0], intensity[11:0]};
  endfunction

  function automatic real fp32_value(logic [31:0] bits);
    real magnitude;
    int exponent;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    magnitude = 1.0 + real'(bits[22:0]) / 8388608.0;
    exponent = int'(bits[30:23]) - 127;
    while (exponent > 0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    while (exponent < 0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    return bits[31] ? -magnitude : magnitude;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // sample responder: the response is captured by the slice nine edges after the request launches
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_req_valid === 1'b1) begin
      int slot;
      int x;
      int y;
      slot = int'(smp_req[26:24]);
      y = int'(smp_req[23:12]);
      x = int'(smp_req[11:0]);
      if (request_index >= int'(counts[2]) || smp_req !== requests[request_index]) begin
        fail($sformatf("request %0d is %08h, expected %08h", request_index, smp_req, requests[request_index]));
      end
      request_index++;
      scheduled[cycle + 7] = {neighbour(slot, x + 1, y + 1), neighbour(slot, x, y + 1), neighbour(slot, x + 1, y), neighbour(slot, x, y)};
    end
    if (scheduled.exists(cycle)) begin
      smp_rsp <= scheduled[cycle];
      scheduled.delete(cycle);
    end else begin
      smp_rsp <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // events
  always @(posedge clk) begin
    if (rst_n) begin
      skips <= skips + int'(ev_skip);
      rejects <= rejects + int'(ev_reject);
      if (ev_flag !== 1'b0) begin
        fail("ev_flag raised by the front end test");
      end
    end
  end

  // busy until the last beat has left
  always @(posedge clk) begin
    if (rst_n && out_valid === 1'b1 && busy !== 1'b1) begin
      fail("busy low while a packet beat waits at out_valid");
    end
    out_ready_seen <= out_ready;
  end

  // during a drain out_ready is high one cycle in eight, so the drain's last beat waits at out_valid
  always @(negedge clk) begin
    out_ready <= !paced || (cycle % 8 == 0);
  end

  // records at the back end's port
  always @(posedge clk) begin
    if (dut.tt_valid === 1'b1 && dut.tt_ready === 1'b1) begin
      check_record();
    end
  end

  task automatic check_record();
    int base;
    logic [31:0] header;
    logic [31:0] got_word;
    real got;
    real expected;
    real tolerance;
    if (record_index >= int'(counts[1])) begin
      fail("more records than expected");
      return;
    end
    base = record_index * RECORD_LINES;
    header = records[base];
    if (dut.tt_kind !== header[28] || dut.tt_data.point !== header[8:0] || dut.tt_data.host !== header[24]) begin
      fail($sformatf("record %0d: kind %0d point %0d host %0d, expected kind %0d point %0d host %0d", record_index,
                     dut.tt_kind, dut.tt_data.point, dut.tt_data.host, header[28], header[8:0], header[24]));
    end else if (header[28] == TT_TARGET) begin
      if (dut.tt_data.slot !== header[18:16]) begin
        fail($sformatf("record %0d: slot %0d, expected %0d", record_index, dut.tt_data.slot, header[18:16]));
      end
      for (int word = 0; word < WORDS; word++) begin
        got_word = dut.tt_data[(WORDS - 1 - word) * 32 +: 32];
        got = fp32_value(got_word);
        expected = fp32_value(records[base + 1 + word]);
        tolerance = fp32_value(records[base + 1 + WORDS + word]);
        if (tolerance == 0.0) begin
          if (got_word !== records[base + 1 + word]) begin
            fail($sformatf("record %0d point %0d slot %0d word %0d: %08h, expected %08h", record_index, header[8:0],
                           header[18:16], word, got_word, records[base + 1 + word]));
          end
        end else if (!(got - expected <= tolerance && expected - got <= tolerance)) begin
          fail($sformatf("record %0d point %0d slot %0d word %0d: %g, expected %g within %g", record_index, header[8:0],
                         header[18:16], word, got, expected, tolerance));
        end
      end
    end
    record_index++;
  endtask

  task automatic run_once(int run, int target_count);
    longint started;
    int skips_before;
    int rejects_before;
    int records_before;
    while (busy !== 1'b0) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    skips_before = skips;
    rejects_before = rejects;
    records_before = record_index;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    started = cycle;
    @(posedge clk);
    @(posedge clk);
    if (busy !== 1'b1) begin
      fail("busy did not rise in the cycle after start reached the pin register");
    end
    while (busy === 1'b1 && cycle - started < WATCHDOG) begin
      @(posedge clk);
    end
    if (busy !== 1'b0) begin
      fail($sformatf("run %0d did not finish", run));
    end
    repeat (2) @(posedge clk);
    $display("run %0d: %0d cycles, %0d records, %0d skipped, %0d rejected", run, cycle - started,
             record_index - records_before, skips - skips_before, rejects - rejects_before);
    if (target_count > 0) begin
      $display("FIGURE cycles_per_target %0.1f", real'(cycle - started) / real'(target_count));
    end
    if (skips - skips_before != int'(counts[3 + 2 * run])) begin
      fail($sformatf("run %0d: %0d skip pulses, expected %0d", run, skips - skips_before, counts[3 + 2 * run]));
    end
    if (rejects - rejects_before != int'(counts[4 + 2 * run])) begin
      fail($sformatf("run %0d: %0d reject pulses, expected %0d", run, rejects - rejects_before, counts[4 + 2 * run]));
    end
  endtask

  task automatic drain_once();
    longint started;
    int packets;
    while (busy !== 1'b0) begin
      @(posedge clk);
    end
    @(negedge clk);
    drain = 1'b1;
    paced = 1'b1;
    @(negedge clk);
    drain = 1'b0;
    started = cycle;
    packets = 0;
    @(posedge clk);
    @(posedge clk);
    if (busy !== 1'b1) begin
      fail("busy did not rise in the cycle after drain reached the pin register");
    end
    while (busy === 1'b1 && cycle - started < WATCHDOG) begin
      @(posedge clk);
      packets += int'(out_valid === 1'b1 && out_last === 1'b1 && out_ready_seen === 1'b1);
    end
    paced = 1'b0;
    if (busy !== 1'b0) begin
      fail("drain did not finish");
    end
    if (packets != 2) begin
      fail($sformatf("drain gave %0d packets, expected 2", packets));
    end
    $display("drain: %0d cycles, %0d packets", cycle - started, packets);
  endtask

  initial begin
    int run;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/front/vectors";
    end
    $readmemh({vectors, "/commands.hex"}, commands);
    $readmemh({vectors, "/records.hex"}, records);
    $readmemh({vectors, "/requests.hex"}, requests);
    $readmemh({vectors, "/counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0) begin
      $fatal(1, "FRONT FAIL: no vectors in %s", vectors);
    end
    cfg_huber = counts[7][15:0];
    cfg_width = counts[8][11:0];
    cfg_height = counts[9][11:0];

    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    run = 0;
    for (int index = 0; index < int'(counts[0]); index++) begin
      logic [15:0] kind;
      kind = commands[index][159:144];
      if (kind == 16'd4) begin
        run_once(run, int'(counts[10 + run]));
        run++;
      end else if (kind == 16'd5) begin
        drain_once();
      end else begin
        @(negedge clk);
        ld_valid = 1'b1;
        ld_kind = kind[1:0];
        ld_addr = commands[index][137:128];
        ld_data = commands[index][127:0];
        @(negedge clk);
        ld_valid = 1'b0;
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
    end

    repeat (20) @(posedge clk);
    if (record_index != int'(counts[1])) begin
      fail($sformatf("%0d records, expected %0d", record_index, counts[1]));
    end
    if (request_index != int'(counts[2])) begin
      fail($sformatf("%0d requests, expected %0d", request_index, counts[2]));
    end
    if (errors == 0) begin
      $display("FRONT PASS: %0d records, %0d requests", record_index, request_index);
      $finish;
    end else begin
      $fatal(1, "FRONT FAIL: %0d errors", errors);
    end
  end

endmodule
