`timescale 1ns / 1ps

module rsu_tb;

  localparam int WIN_DEPTH = 8192;
  localparam int SOL_DEPTH = 8192;
  localparam int RECORD_WORDS = 16;
  localparam int MAX_RECORDS = 32;
  localparam int IMAGE_WORDS = 73;
  localparam int TILE = 8;
  localparam int TILE_WORDS = 65 * 64;
  localparam int BOUND_DEPTH = 4096;
  localparam int MAX_PACKETS = 2048;
  localparam int MAX_PHASES = 32;
  localparam int RESET_SETTLE = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int SPINE_BEATS = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HUBER = 12'h00C;
  localparam logic [11:0] ADDR_PRIOR = 12'h010;
  localparam logic [11:0] ADDR_FLOOR = 12'h014;
  localparam logic [11:0] ADDR_IMAGE = 12'h018;
  localparam logic [11:0] ADDR_SKIPPED = 12'h01C;
  localparam logic [11:0] ADDR_FLAGGED = 12'h020;
  localparam logic [11:0] ADDR_REJECTED = 12'h024;
  localparam logic [11:0] ADDR_ERRORS = 12'h028;
  localparam logic [11:0] ADDR_CONFIG = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5253_5501;
  localparam logic [31:0] IMAGE_RESET = 32'h01E0_0280;
  localparam logic [31:0] STATUS_ACTIVE = 32'h0000_005F;
  localparam int PENDING_GAPS [5] = '{0, 1, 2, 3, 6};
  localparam int RELEASE_OFFSETS = 13;
  localparam logic [3:0] UNKNOWN_TYPES [13] = '{4'd0, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12,
                                               4'd13, 4'd14, 4'd15};

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real period_ns;
  string test_name;
  longint unsigned cycle;

  // unit ports
  logic source_valid;
  logic win_valid;
  logic win_ready;
  logic [127:0] win_data;
  logic win_last;
  logic sink_ready;
  logic sol_valid;
  logic sol_ready;
  logic [255:0] sol_data;
  logic sol_last;
  logic [3:0] smp_req_valid;
  logic [31:0] smp_req [4];
  logic [143:0] smp_rsp [4];
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // the window source and the solver are reset with the unit
  assign win_valid = source_valid & rst_n;
  assign sol_ready = sink_ready & rst_n;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [131:0] win_mem [WIN_DEPTH];
  logic [264:0] sol_mem [SOL_DEPTH];
  logic [31:0] check_mem [(MAX_RECORDS + 1) * RECORD_WORDS];
  logic [31:0] image_mem [IMAGE_WORDS];
  real sol_tolerance [SOL_DEPTH][8];
  logic [35:0] tile_mem [TILE_WORDS];
  logic [95:0] bound_mem [BOUND_DEPTH];
  bit sol_bounded [SOL_DEPTH][8];
  real sol_low [SOL_DEPTH][8];
  real sol_high [SOL_DEPTH][8];
  int tile_count;
  int win_count;
  int sol_count;
  int record_count;

  // bench state
  int win_next;
  int record_next;
  int phase;
  bit checking;
  bit window_closed;
  bit run_open;
  int sink_mode;
  logic [31:0] image_shadow;
  int reset_age;
  int since_reset;
  int requests [4];
  int requests_base [4];
  int packet_heads [4][MAX_PACKETS];
  int packet_total [4];
  int packet_next [4];
  bit in_packet;
  int packet_beat;
  int packet_index;
  int packet_stop;
  int packet_slice;
  logic [3:0] packet_kind;
  int headers_seen;
  int phase_headers;
  int depth_seen;
  int depth_beats;
  longint unsigned first_cycle;
  int drain_seen;
  longint unsigned depth_time [4][MAX_PACKETS];
  int depth_count [4];
  int phase_end [MAX_PHASES];
  int sol_taken;
  int win_taken;
  bit sink_hold;
  bit segment_done;
  string case_names [$];
  int case_pick;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $finish;
  endtask

  // fp32 words as reals, by hand because the simulator's shortreal conversion is unreliable
  function automatic real fp32(input logic [31:0] word);
    logic [63:0] wide;
    if (word[30:23] == 8'h00) begin
      return 0.0;
    end
    wide = {word[31], word[30], {3{~word[30]}}, word[29:23], word[22:0], 29'd0};
    if (word[30:23] == 8'hFF) begin
      wide[62:52] = 11'h7FF;
    end
    return $bitstoreal(wide);
  endfunction

  function automatic bit finite32(input logic [31:0] word);
    return word[30:23] != 8'hFF;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // sums of a drained block that share one tolerance
  function automatic int drain_block(input int sum);
    if (sum < 308) begin
      return 2 * (sum / 44) + ((sum % 44) < 36 ? 0 : 1);
    end
    return 14 + (sum - 308) / 64;
  endfunction

  // synthetic image of the pyramid cache
  function automatic logic [35:0] pixel(input int slot, input int x, input int y);
    int base;
    int intensity;
    int gx;
    int gy;
    for (int t = 0; t < tile_count; t++) begin
      logic [35:0] head;
      int left;
      int top;
      head = tile_mem[65 * t];
      left = int'(head[11:0]);
      top = int'(head[23:12]);
      if (int'(head[26:24]) == slot && x >= left && x < left + TILE && y >= top && y < top + TILE) begin
        return tile_mem[65 * t + 1 + TILE * (y - top) + (x - left)];
      end
    end
    base = 1 + 9 * slot;
    intensity = image_mem[base] + ((x * image_mem[base + 1] + y * image_mem[base + 2]) >>> 6);
    if (x >= int'(image_mem[0])) begin
      gx = 0;
      gy = 0;
    end else begin
      gx = ((x * image_mem[base + 3] + y * image_mem[base + 4]) >>> 6) - image_mem[base + 5];
      gy = ((x * image_mem[base + 6] + y * image_mem[base + 7]) >>> 6) - image_mem[base + 8];
    end
    return {gy[11:0], gx[11:0], intensity[11:0]};
  endfunction

  function automatic logic [143:0] response(input logic [31:0] request);
    int slot;
    int x;
    int y;
    slot = request[26:24];
    y = request[23:12];
    x = request[11:0];
    return {pixel(slot, x + 1, y + 1), pixel(slot, x, y + 1), pixel(slot, x + 1, y), pixel(slot, x, y)};
  endfunction

  // clocks
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk = 1'b0;
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  // the APB clock starts at an odd offset so that its edges walk across the core clock
  initial begin
    pclk = 1'b0;
    #(1.237);
    forever begin
      pclk = 1'b1;
      #(2.5);
      pclk = 1'b0;
      #(2.5);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sample responders, four cycles after each request
  for (genvar n = 0; n < 4; n++) begin : responder
    logic [32:0] stage [3];
    always @(posedge clk) begin
      stage[0] <= {smp_req_valid[n], smp_req[n]};
      stage[1] <= stage[0];
      stage[2] <= stage[1];
      if (stage[2][32] === 1'b1) begin
        smp_rsp[n] <= response(stage[2][31:0]);
      end else begin
        smp_rsp[n] <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
      end
    end
  end

  // reset timing as seen at the ports
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= reset_age + 1;
      since_reset <= 0;
    end else begin
      reset_age <= 0;
      since_reset <= since_reset + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && win_valid === 1'b1 && win_ready === 1'b1) begin
      win_taken <= win_taken + 1;
    end
  end

  // port rules
  logic held_valid;
  logic [255:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    if (checking) begin
      if (!rst_n && reset_age >= RESET_SETTLE) begin
        if (win_ready !== 1'b0) fail("win_ready high in reset");
        if (sol_valid !== 1'b0) fail("sol_valid high in reset");
        if (smp_req_valid !== 4'b0) fail("sample request valid in reset");
      end
      if (rst_n && since_reset < CLEAR_CYCLES && win_ready !== 1'b0) begin
        fail("win_ready high during the clear pass");
      end
      // A phase can end while a task still holds window_closed, inside an APB read of STATUS, and the
      // window may open as soon as the last packet has left.
      if (rst_n && window_closed && !phase_done(phase) && win_ready !== 1'b0) begin
        fail("win_ready high while the slices are busy");
      end
      if (rst_n && held_valid) begin
        if (sol_valid !== 1'b1 || sol_data !== held_data || sol_last !== held_last) begin
          fail("solver beat changed before it was taken");
        end
      end
      if (rst_n) begin
        if ($isunknown(sol_valid) || $isunknown(win_ready) || $isunknown(smp_req_valid)) begin
          fail("unknown valid or ready");
        end
        for (int n = 0; n < 4; n++) begin
          if (smp_req_valid[n]) begin
            if (!run_open) fail($sformatf("slice %0d sample request outside a run", n));
            if (smp_req[n][31:27] != 5'd0) fail($sformatf("slice %0d request with nonzero upper bits", n));
            if (smp_req[n][11:0] > image_shadow[11:0] - 12'd2
                || smp_req[n][23:12] > image_shadow[27:16] - 12'd2) begin
              fail($sformatf("slice %0d request outside the image: x %0d y %0d", n, smp_req[n][11:0],
                             smp_req[n][23:12]));
            end
            requests[n] <= requests[n] + 1;
          end
        end
      end
    end
    held_valid <= rst_n && sol_valid && !sol_ready;
    held_data <= sol_data;
    held_last <= sol_last;
  end

  // solver sink
  always @(posedge clk) begin
    case (sink_mode)
      0: sink_ready <= 1'b1;
      1: sink_ready <= ($urandom % 4) != 0;
      3: begin
        if (sink_hold || cycle % 2000 < 1400) begin
          sink_ready <= 1'b0;
        end else begin
          sink_ready <= ($urandom % 2) != 0;
        end
      end
      default: begin
        if (cycle % 1500 >= 1200) begin
          sink_ready <= 1'b0;
        end else begin
          sink_ready <= ($urandom % 2) != 0;
        end
      end
    endcase
  end

  // solver stream checker
  task automatic take_header(input logic [255:0] data, input logic last);
    int slice;
    int index;
    slice = int'(data[251:249]) / 2;
    if (data[255:252] != 4'd1 && data[255:252] != 4'd2) begin
      fail($sformatf("solver header of unknown type %0d", data[255:252]));
    end
    if (packet_next[slice] >= packet_total[slice]) begin
      fail($sformatf("unexpected packet from slice %0d: %h", slice, data[255:224]));
    end
    index = packet_heads[slice][packet_next[slice]];
    headers_seen = headers_seen + 1;
    if (data !== sol_mem[index][255:0]) begin
      fail($sformatf("slice %0d header %h, expected %h", slice, data[255:224], sol_mem[index][255:224]));
    end
    if (last !== sol_mem[index][256]) fail("sol_last on a header");
    packet_next[slice] = packet_next[slice] + 1;
    packet_kind = data[255:252];
    packet_index = index + 1;
    packet_stop = last_beat(index);
    packet_slice = slice;
    packet_beat = 1;
    in_packet = 1'b1;
    if (packet_kind == 4'd1) begin
      if (depth_count[slice] < MAX_PACKETS) begin
        depth_time[slice][depth_count[slice]] = cycle;
      end
      depth_count[slice] = depth_count[slice] + 1;
      depth_seen = depth_seen + 1;
    end
  endtask

  task automatic take_data(input logic [255:0] data, input logic last);
    logic [255:0] expected;
    expected = sol_mem[packet_index][255:0];
    for (int w = 0; w < 8; w++) begin
      real got;
      real want;
      if (!finite32(expected[32 * w +: 32])) begin
        if (data[32 * w +: 32] !== expected[32 * w +: 32]) begin
          fail($sformatf("beat %0d word %0d of packet %h: got %h, expected %h", packet_beat, w,
                         sol_mem[packet_index - packet_beat][255:224], data[32 * w +: 32], expected[32 * w +: 32]));
        end
        continue;
      end
      if (!finite32(data[32 * w +: 32])) begin
        fail($sformatf("%s word %0d of beat %0d is not finite: %h", packet_kind == 4'd2 ? "drained" : "depth",
                       w, packet_beat, data[32 * w +: 32]));
      end
      got = fp32(data[32 * w +: 32]);
      want = fp32(expected[32 * w +: 32]);
      if (sol_bounded[packet_index][w]) begin
        if (!(got >= sol_low[packet_index][w] && got <= sol_high[packet_index][w])) begin
          fail($sformatf("beat %0d word %0d of packet %h: got %h (%.9g), expected %h (%.9g), bounds %.9g to %.9g",
                         packet_beat, w, sol_mem[packet_index - packet_beat][255:224], data[32 * w +: 32], got,
                         expected[32 * w +: 32], want, sol_low[packet_index][w], sol_high[packet_index][w]));
        end
        continue;
      end
      if (!(magnitude(got - want) <= sol_tolerance[packet_index][w])) begin
        fail($sformatf("beat %0d word %0d of packet %h: got %h (%g), expected %h (%g), tolerance %g",
                       packet_beat, w, sol_mem[packet_index - packet_beat][255:224], data[32 * w +: 32], got,
                       expected[32 * w +: 32], want, sol_tolerance[packet_index][w]));
      end
    end
    if (last !== sol_mem[packet_index][256]) begin
      fail($sformatf("sol_last %0d on beat %0d, expected %0d", last, packet_beat, sol_mem[packet_index][256]));
    end
    packet_index = packet_index + 1;
    packet_beat = packet_beat + 1;
    if (packet_kind == 4'd2) begin
      drain_seen = drain_seen + 1;
    end else begin
      depth_beats = depth_beats + 1;
    end
    if (last) begin
      in_packet = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      in_packet = 1'b0;
    end else if (checking && sol_valid === 1'b1 && sol_ready) begin
      if ($isunknown(sol_data) || $isunknown(sol_last)) fail("unknown solver beat");
      sol_taken = sol_taken + 1;
      if (!in_packet) begin
        take_header(sol_data, sol_last);
      end else begin
        take_data(sol_data, sol_last);
      end
    end
  end

  // expected data
  function automatic int phase_of(input int index);
    return int'(sol_mem[index][263:259]);
  endfunction

  function automatic int last_beat(input int start);
    int stop;
    stop = start;
    while (!sol_mem[stop][256]) begin
      stop = stop + 1;
    end
    return stop;
  endfunction

  task automatic load_vectors();
    string folder;
    int start;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tb/vectors";
    end
    $readmemh({folder, "/", test_name, "_win.hex"}, win_mem);
    $readmemh({folder, "/", test_name, "_sol.hex"}, sol_mem);
    $readmemh({folder, "/", test_name, "_chk.hex"}, check_mem);
    if (vector_file(folder, "_image")) begin
      $readmemh({folder, "/", test_name, "_image.hex"}, image_mem);
    end else begin
      $readmemh({folder, "/image.hex"}, image_mem);
    end
    // Words that the files leave out keep a value that no header has, because a netlist run fills
    // every variable at random first.
    tile_count = 0;
    if (vector_file(folder, "_tiles")) begin
      foreach (tile_mem[n]) begin
        tile_mem[n] = '1;
      end
      $readmemh({folder, "/", test_name, "_tiles.hex"}, tile_mem);
      while (tile_count < TILE_WORDS / 65 && tile_mem[65 * tile_count][35:27] == '0) begin
        tile_count = tile_count + 1;
      end
    end
    win_count = int'(check_mem[0]);
    sol_count = int'(check_mem[1]);
    record_count = int'(check_mem[2]);
    if ($isunknown(check_mem[0]) || win_count == 0 || win_count > WIN_DEPTH || sol_count > SOL_DEPTH
        || record_count > MAX_RECORDS) begin
      fail({"no usable vectors for test ", test_name});
    end
    if ($isunknown(image_mem[IMAGE_WORDS - 1])) fail("no image coefficients");
    for (int s = 0; s < 4; s++) begin
      packet_total[s] = 0;
      packet_next[s] = 0;
    end
    for (int p = 0; p < MAX_PHASES; p++) begin
      phase_end[p] = 0;
    end
    start = 0;
    while (start < sol_count) begin
      int slice;
      int stop;
      real top;
      real block_top [35];
      if ($isunknown(sol_mem[start])) fail("expected solver data unreadable");
      slice = int'(sol_mem[start][258:257]);
      if (phase_of(start) >= MAX_PHASES) fail("too many phases in the vectors");
      packet_heads[slice][packet_total[slice]] = start;
      packet_total[slice] = packet_total[slice] + 1;
      stop = last_beat(start);
      for (int p = phase_of(start); p < MAX_PHASES; p++) begin
        phase_end[p] = phase_end[p] + stop - start + 1;
      end
      top = 0.0;
      for (int b = 0; b < 35; b++) begin
        block_top[b] = 0.0;
      end
      for (int i = start + 1; i <= stop; i++) begin
        for (int w = 0; w < 8; w++) begin
          real value;
          int sum;
          if (!finite32(sol_mem[i][32 * w +: 32])) continue;
          value = magnitude(fp32(sol_mem[i][32 * w +: 32]));
          sum = 8 * (i - start - 1) + w;
          if (value > top) top = value;
          if (sum < 1652 && value > block_top[drain_block(sum)]) block_top[drain_block(sum)] = value;
        end
      end
      for (int i = start + 1; i <= stop; i++) begin
        for (int w = 0; w < 8; w++) begin
          int sum;
          sum = 8 * (i - start - 1) + w;
          if (sol_mem[start][264]) begin
            sol_tolerance[i][w] = 0.0;
          end else if (sol_mem[start][255:252] == 4'd1) begin
            sol_tolerance[i][w] = top / 1024.0;
          end else if (sum < 1652) begin
            sol_tolerance[i][w] = block_top[drain_block(sum)] / 1024.0;
          end else begin
            sol_tolerance[i][w] = 0.0;
          end
        end
      end
      start = stop + 1;
    end
    foreach (sol_bounded[index, w]) begin
      sol_bounded[index][w] = 1'b0;
    end
    if (vector_file(folder, "_bounds")) begin
      foreach (bound_mem[n]) begin
        bound_mem[n] = '1;
      end
      $readmemh({folder, "/", test_name, "_bounds.hex"}, bound_mem);
      for (int n = 0; n < BOUND_DEPTH && bound_mem[n][95:80] != '1; n++) begin
        int index;
        int w;
        index = int'(bound_mem[n][95:80]);
        w = int'(bound_mem[n][79:64]);
        if (index >= sol_count || w > 7) fail("solver bound outside the vectors");
        sol_bounded[index][w] = 1'b1;
        sol_low[index][w] = fp32(bound_mem[n][63:32]);
        sol_high[index][w] = fp32(bound_mem[n][31:0]);
      end
    end
  endtask

  // optional vector files of a test
  function automatic bit vector_file(input string folder, input string suffix);
    int fd;
    fd = $fopen({folder, "/", test_name, suffix, ".hex"}, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit phase_done(input int upto);
    for (int s = 0; s < 4; s++) begin
      if (packet_next[s] < packet_total[s] && phase_of(packet_heads[s][packet_next[s]]) <= upto) begin
        return 1'b0;
      end
    end
    return !in_packet;
  endfunction

  task automatic skip_to_phase(input int first);
    for (int s = 0; s < 4; s++) begin
      while (packet_next[s] < packet_total[s] && phase_of(packet_heads[s][packet_next[s]]) < first) begin
        packet_next[s] = packet_next[s] + 1;
      end
    end
  endtask

  function automatic int beats_left(input int slice);
    int left;
    left = 0;
    if (in_packet && packet_slice == slice) begin
      left = packet_stop - packet_index + 1;
    end
    for (int p = packet_next[slice]; p < packet_total[slice]; p++) begin
      if (phase_of(packet_heads[slice][p]) > phase) break;
      left = left + last_beat(packet_heads[slice][p]) - packet_heads[slice][p] + 1;
    end
    return left;
  endfunction

  task automatic wait_phase();
    while (!phase_done(phase)) begin
      @(posedge clk);
    end
  endtask

  // window source; the bench drives every input on the falling edge to stay clear of the rising one
  task automatic send_segment(input int gaps, input bit now = 1'b0);
    bit done;
    done = 1'b0;
    while (!done) begin
      if (!now) begin
        @(negedge clk);
      end
      now = 1'b0;
      if (win_next >= win_count) fail("window vectors ran out");
      if (gaps != 0 && ($urandom % 8) < gaps) begin
        source_valid <= 1'b0;
        @(negedge clk);
      end
      source_valid <= 1'b1;
      win_data <= win_mem[win_next][127:0];
      win_last <= win_mem[win_next][128];
      done = win_mem[win_next][129];
      do begin
        @(posedge clk);
      end while (!(win_ready === 1'b1 && rst_n));
      win_next = win_next + 1;
    end
    @(negedge clk);
    source_valid <= 1'b0;
  endtask

  task automatic send_after(input int idle);
    repeat (idle) @(negedge clk);
    send_segment(0, 1'b1);
    segment_done = 1'b1;
  endtask

  // single-beat packets of every unknown type, made here because the vectors would be large
  task automatic flood_window(input int packets);
    for (int n = 0; n < packets; n++) begin
      @(negedge clk);
      source_valid <= 1'b1;
      win_data <= {UNKNOWN_TYPES[n % 13], 124'(n)};
      win_last <= 1'b1;
      do begin
        @(posedge clk);
      end while (!(win_ready === 1'b1 && rst_n));
    end
    @(negedge clk);
    source_valid <= 1'b0;
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable <= 1'b1;
    aborted = !presetn;
    waited = 0;
    while (!aborted) begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
      end else if (apb_pready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > 2000) fail($sformatf("APB access to %h never completed", addr));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (!aborted && (waited < 4 || (waited > 4 && period_ns < 0.92))) begin
      fail($sformatf("APB access to %h took %0d cycles instead of six", addr, waited + 2));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, addr, data, unused, error, aborted);
    if (error !== 1'b0) fail($sformatf("APB write to %h gave pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, 32'd0, data, error, aborted);
    if (error !== 1'b0) fail($sformatf("APB read of %h gave pslverr", addr));
    if ($isunknown(data)) fail($sformatf("APB read of %h returned unknown bits", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", what, data, value));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if ((data & mask) !== value) fail($sformatf("STATUS %h %s", data, what));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(write, addr, 32'hFFFF_FFFF, data, error, aborted);
    if (error !== 1'b1) fail($sformatf("%s of %h gave no pslverr", write ? "write" : "read", addr));
  endtask

  task automatic begin_case(input string name);
    $display("CASE %s at cycle %0d", name, cycle);
  endtask

  // run control
  function automatic logic [31:0] record_word(input int word);
    return check_mem[RECORD_WORDS * (record_next + 1) + word];
  endfunction

  task automatic configure();
    if (record_next >= record_count) fail("no record left for a run");
    apb_write(ADDR_HUBER, record_word(0));
    apb_write(ADDR_PRIOR, record_word(1));
    apb_write(ADDR_FLOOR, record_word(2));
    apb_write(ADDR_IMAGE, record_word(3));
    image_shadow = record_word(3);
    for (int n = 0; n < 4; n++) begin
      requests_base[n] = requests[n];
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do begin
      apb_read(ADDR_STATUS, status);
    end while ((status & STATUS_ACTIVE) != 0);
  endtask

  task automatic check_record();
    expect_reg(ADDR_SKIPPED, record_word(4), "SKIPPED");
    expect_reg(ADDR_FLAGGED, record_word(5), "FLAGGED");
    expect_reg(ADDR_REJECTED, record_word(6), "REJECTED");
    expect_reg(ADDR_ERRORS, record_word(7), "ERRORS");
    for (int n = 0; n < 4; n++) begin
      int made;
      made = requests[n] - requests_base[n];
      if (made < int'(record_word(8 + n)) || made > int'(record_word(12 + n))) begin
        fail($sformatf("slice %0d made %0d sample requests, expected %0d to %0d", n, made,
                       record_word(8 + n), record_word(12 + n)));
      end
    end
    record_next = record_next + 1;
  endtask

  task automatic issue(input logic [31:0] command);
    phase = phase + 1;
    phase_headers = headers_seen;
    run_open = run_open | command[0];
    apb_write(ADDR_CTRL, command);
    repeat (4) @(posedge clk);
    window_closed = 1'b1;
  endtask

  // a slice with more beats to come than the spine can hold has not sent its last beat, so it is busy
  task automatic check_busy();
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    for (int s = 0; s < 4; s++) begin
      if (status[s] !== 1'b1 && beats_left(s) > SPINE_BEATS) begin
        fail($sformatf("STATUS %h with %0d solver beats of slice %0d still to come", status, beats_left(s), s));
      end
    end
  endtask

  task automatic finish_phase();
    while (headers_seen == phase_headers && !phase_done(phase)) begin
      @(posedge clk);
    end
    if (!phase_done(phase)) begin
      check_busy();
    end
    wait_phase();
    window_closed = 1'b0;
    wait_idle();
    run_open = 1'b0;
  endtask

  task automatic run_phase();
    configure();
    issue(32'd1);
    finish_phase();
    check_record();
  endtask

  task automatic drain_phase();
    issue(32'd2);
    finish_phase();
  endtask

  // resets
  task automatic core_reset_start();
    @(negedge clk);
    rst_n <= 1'b0;
    source_valid <= 1'b0;
    window_closed = 1'b0;
    run_open = 1'b0;
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n <= 1'b1;
    skip_to_phase(phase + 1);
    image_shadow = IMAGE_RESET;
  endtask

  task automatic core_reset(input int length);
    core_reset_start();
    repeat (length) @(posedge clk);
    core_reset_end();
  endtask

  task automatic power_on();
    rst_n <= 1'b0;
    presetn <= 1'b0;
    source_valid <= 1'b0;
    win_data <= '0;
    win_last <= 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
    scan_en <= 1'b0;
    scan_in <= '0;
    window_closed = 1'b0;
    run_open = 1'b0;
    in_packet = 1'b0;
    image_shadow = IMAGE_RESET;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn <= 1'b1;
    repeat (16) @(posedge clk);
    checking = 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (16) @(posedge clk);
  endtask

  // tests
  task automatic test_workload();
    logic [31:0] config_word;
    real total;
    int slices;
    configure();
    send_segment(0);
    issue(32'd1);
    finish_phase();
    check_record();
    total = 0.0;
    slices = 0;
    for (int s = 0; s < 4; s++) begin
      if (depth_count[s] >= 6) begin
        total += real'(depth_time[s][depth_count[s] - 1] - depth_time[s][2]) / real'(depth_count[s] - 3);
        slices++;
      end
    end
    if (slices == 0) fail("too few depth packets to measure");
    drain_phase();
    apb_read(ADDR_CONFIG, config_word);
    $display("FIGURE cycles_per_point %0d", int'(total / real'(slices) + 0.5));
    $display("FIGURE lanes %0d", config_word[2:0]);
  endtask

  task automatic test_backpressure();
    configure();
    send_segment(2);
    sink_mode = 2;
    issue(32'd1);
    finish_phase();
    check_record();
    drain_phase();

    // flagged points whose depth packets wait behind the stalled solver
    begin_case("exact_sums");
    sink_mode = 3;
    configure();
    send_segment(0);
    issue(32'd1);
    finish_phase();
    check_record();
    drain_phase();

    begin_case("exact_scale");
    sink_mode = 0;
    send_segment(0);
    run_phase();
    drain_phase();

    // the pixels of the last target stay in the sample buffer through the reset
    core_reset(8);
    send_segment(0);
    run_phase();

    // points of slice 1 with all seven targets, and multiplier ties in slice 3
    begin_case("exact_couplings");
    send_segment(0);
    run_phase();
    drain_phase();
  endtask

  task automatic test_loads();
    sink_mode = 1;
    configure();
    send_segment(1);
    issue(32'd1);
    finish_phase();
    check_record();
    drain_phase();
    send_segment(0);
    run_phase();
    drain_phase();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_SKIPPED, ADDR_FLAGGED, ADDR_REJECTED, ADDR_ERRORS,
                                  ADDR_CONFIG};
    logic [11:0] unmapped [7] = '{12'h030, 12'h034, 12'h0FC, 12'h100, 12'h800, 12'hFFC, 12'h00E};

    // a drain during the clear pass is ignored
    apb_access(1'b1, ADDR_CTRL, 32'd2, data, error, aborted);
    apb_read(ADDR_STATUS, data);
    if (data !== 32'h0000_001F) fail($sformatf("STATUS %h during the clear pass", data));
    wait_idle();
    repeat (200) @(posedge clk);
    if (depth_seen != 0 || drain_seen != 0) fail("drain during the clear pass was taken");

    // reset values and read-only fields
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    apb_read(ADDR_CONFIG, data);
    if (data[31:7] != 0 || data[3] != 0 || data[6:4] != 3'd3 || data[2:0] < 3'd1 || data[2:0] > 3'd5) begin
      fail($sformatf("CONFIG reads %h", data));
    end
    expect_reg(ADDR_CTRL, 32'd0, "CTRL");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS");
    expect_reg(ADDR_HUBER, 32'd0, "HUBER");
    expect_reg(ADDR_PRIOR, 32'd0, "PRIOR");
    expect_reg(ADDR_FLOOR, 32'd0, "FLOOR");
    expect_reg(ADDR_IMAGE, IMAGE_RESET, "IMAGE");
    expect_reg(ADDR_SKIPPED, 32'd0, "SKIPPED");
    expect_reg(ADDR_FLAGGED, 32'd0, "FLAGGED");
    expect_reg(ADDR_REJECTED, 32'd0, "REJECTED");
    expect_reg(ADDR_ERRORS, 32'd0, "ERRORS");

    // read-write registers
    apb_write(ADDR_HUBER, 32'hFFFF_FFFF);
    expect_reg(ADDR_HUBER, 32'h0000_FFFF, "HUBER");
    apb_write(ADDR_HUBER, 32'h0000_5A3C);
    expect_reg(ADDR_HUBER, 32'h0000_5A3C, "HUBER");
    apb_write(ADDR_PRIOR, 32'hFFFF_FFFF);
    expect_reg(ADDR_PRIOR, 32'hFFFF_FFFF, "PRIOR");
    apb_write(ADDR_PRIOR, 32'hA5C3_0F96);
    expect_reg(ADDR_PRIOR, 32'hA5C3_0F96, "PRIOR");
    apb_write(ADDR_FLOOR, 32'hFFFF_FFFF);
    expect_reg(ADDR_FLOOR, 32'hFFFF_FFFF, "FLOOR");
    apb_write(ADDR_FLOOR, 32'h5A3C_F069);
    expect_reg(ADDR_FLOOR, 32'h5A3C_F069, "FLOOR");
    apb_write(ADDR_IMAGE, 32'hFFFF_FFFF);
    expect_reg(ADDR_IMAGE, 32'h0FFF_0FFF, "IMAGE");
    apb_write(ADDR_IMAGE, 32'h0123_0456);
    expect_reg(ADDR_IMAGE, 32'h0123_0456, "IMAGE");

    // writes to read-only registers and unmapped addresses
    foreach (read_only[i]) begin
      apb_read(read_only[i], data);
      expect_error(1'b1, read_only[i]);
      expect_reg(read_only[i], data, $sformatf("register %h after a write", read_only[i]));
    end
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i]);
      expect_error(1'b1, unmapped[i]);
    end
    expect_reg(ADDR_HUBER, 32'h0000_5A3C, "HUBER after unmapped writes");
    expect_reg(ADDR_PRIOR, 32'hA5C3_0F96, "PRIOR after unmapped writes");
    expect_reg(ADDR_FLOOR, 32'h5A3C_F069, "FLOOR after unmapped writes");
    expect_reg(ADDR_IMAGE, 32'h0123_0456, "IMAGE after unmapped writes");

    // a start is held while the loader is inside a packet
    configure();
    send_segment(0);
    phase = phase + 1;
    run_open = 1'b1;
    apb_write(ADDR_CTRL, 32'd1);
    apb_read(ADDR_STATUS, data);
    if (data[6:5] !== 2'b11 || data[3:0] !== 4'd0) fail($sformatf("STATUS %h with a start held back", data));
    send_segment(0);
    repeat (4) @(posedge clk);
    window_closed = 1'b1;
    apb_read(ADDR_STATUS, data);
    if (data[3:0] !== 4'hF) fail($sformatf("STATUS %h during a run", data));

    // start and drain while busy are ignored, and the window waits
    apb_write(ADDR_CTRL, 32'd1);
    apb_write(ADDR_CTRL, 32'd2);
    fork
      send_segment(0);
    join_none
    finish_phase();
    check_record();
    wait (win_next == win_count);
    drain_phase();

    // start and drain together start a run
    configure();
    issue(32'd3);
    finish_phase();
    check_record();
    drain_phase();
    expect_reg(ADDR_STATUS, 32'd0, "STATUS at the end");
  endtask

  task automatic first_cycle_write(input logic [31:0] value);
    @(posedge pclk);
    apb_write(ADDR_HUBER, value);
    expect_reg(ADDR_HUBER, value, "HUBER after a write in the first cycle after reset");
  endtask

  task automatic reset_access();
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(1'b1, ADDR_PRIOR, 32'h3F80_0000, data, error, aborted);
    if (error !== 1'b1) fail("write during a core reset gave no pslverr");
    apb_access(1'b0, ADDR_ID, 32'd0, data, error, aborted);
    if (error !== 1'b1) fail("read during a core reset gave no pslverr");
  endtask

  task automatic test_core_reset();
    int base;

    // mid window packet with accesses during it, then a beat and an access in the first cycles after it
    sink_mode = 1;
    send_segment(0);
    repeat (5) @(posedge clk);
    core_reset_start();
    repeat (10) @(posedge clk);
    reset_access();
    repeat (10) @(posedge clk);
    core_reset_end();
    fork
      first_cycle_write(32'h0000_0321);
      send_segment(0, 1'b1);
    join

    // mid drained block
    run_phase();
    base = drain_seen;
    issue(32'd2);
    wait (drain_seen >= base + 3 && in_packet && packet_kind == 4'd2);
    core_reset(12);

    // the shortest reset, in the middle of a run
    send_segment(0);
    configure();
    base = depth_seen;
    issue(32'd1);
    wait (depth_seen >= base + 6);
    core_reset(8);
    record_next = record_next + 1;

    // a whole window after it
    send_segment(0);
    run_phase();
    drain_phase();

    // a header and a start in the first cycles after a reset wait for the clear pass
    begin_case("window_after_core_reset");
    core_reset(10);
    base = depth_seen;
    fork
      begin
        @(posedge pclk);
        apb_write(ADDR_CTRL, 32'd1);
      end
      send_segment(0, 1'b1);
    join
    wait_idle();
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after a start written in the clear pass");
    if (depth_seen != base) fail("start written in the clear pass was taken");
    run_phase();
    drain_phase();
  endtask

  task automatic presetn_pulse(input int length);
    @(negedge pclk);
    presetn <= 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    presetn <= 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [31:0] after_data;
    bit after_error;
    bit after_aborted;
    configure();
    send_segment(0);
    issue(32'd1);

    // during an access, in mid-traffic
    wait (depth_seen >= 2);
    fork
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
      begin
        repeat (3) @(posedge pclk);
        presetn_pulse(3);
        @(posedge pclk);
        apb_access(1'b0, ADDR_ID, 32'd0, after_data, after_error, after_aborted);
        if (after_error !== 1'b0 || after_data !== ID_VALUE) begin
          fail($sformatf("ID reads %h right after the APB reset", after_data));
        end
      end
    join
    if (!aborted) fail("access was not cut by the APB reset");

    // alone in mid-traffic
    wait (depth_seen >= 6);
    presetn_pulse(2);
    if (phase_done(phase)) fail("run ended before the APB reset was tested");
    @(posedge pclk);
    apb_access(1'b0, ADDR_HUBER, 32'd0, data, error, aborted);
    if (error !== 1'b0 || data !== record_word(0)) fail($sformatf("HUBER reads %h after the APB reset", data));
    finish_phase();
    check_record();

    // during a write, then a read in the first cycle
    fork
      apb_access(1'b1, ADDR_HUBER, 32'h0000_0123, data, error, aborted);
      begin
        repeat (3) @(posedge pclk);
        presetn_pulse(4);
        @(posedge pclk);
        apb_access(1'b0, ADDR_HUBER, 32'd0, after_data, after_error, after_aborted);
        if (after_error !== 1'b0 || (after_data !== 32'h0000_0123 && after_data !== record_word(0))) begin
          fail($sformatf("HUBER reads %h after a write cut by the APB reset", after_data));
        end
      end
    join
    drain_phase();
  endtask

  task automatic test_reject();
    configure();
    send_segment(0);
    issue(32'd1);
    finish_phase();
    check_record();
    drain_phase();
  endtask

  task automatic test_window_pending();
    int base;
    int mark;
    foreach (PENDING_GAPS[n]) begin
      configure();
      send_segment(0);
      if (n == 0) begin_case("start_mid_packet");
      phase = phase + 1;
      run_open = 1'b1;
      apb_write(ADDR_CTRL, 32'd1);
      expect_status(32'h7F, 32'h60, "with a start held inside a packet");
      if (n == 0) begin
        base = depth_seen;
        repeat (200) @(posedge clk);
        expect_status(32'h7F, 32'h60, "while the packet is still open");
        if (depth_seen != base) fail("run started inside a window packet");
      end
      send_segment(n == 0 ? 3 : 0);

      // the next pair packet follows the held one's last beat after a few idle cycles
      if (n == 0) begin_case("start_with_window_pending");
      mark = win_taken;
      segment_done = 1'b0;
      fork
        send_after(PENDING_GAPS[n]);
      join_none
      repeat (4) @(posedge clk);
      window_closed = 1'b1;
      wait_phase();
      if (win_taken - mark > 2) begin
        fail($sformatf("%0d window beats taken after a start was released", win_taken - mark));
      end
      window_closed = 1'b0;
      wait_idle();
      run_open = 1'b0;
      check_record();
      wait (segment_done);
    end

    // a drain waits for the packet's end in the same way
    send_segment(0);
    phase = phase + 1;
    apb_write(ADDR_CTRL, 32'd2);
    expect_status(32'h3F, 32'h20, "with a drain held inside a packet");
    send_segment(0);
    repeat (4) @(posedge clk);
    window_closed = 1'b1;
    finish_phase();
    run_phase();
    drain_phase();
  endtask

  task automatic test_drain_backpressure();
    logic [31:0] data;
    sink_mode = 3;
    configure();
    send_segment(1);
    issue(32'd1);
    finish_phase();
    check_record();

    // the last beats wait in the spine with the slices idle and a header waiting at the window
    begin_case("drain_backpressure");
    issue(32'd2);
    segment_done = 1'b0;
    fork
      send_after(0);
    join_none
    wait (sol_taken >= phase_end[phase] - 3);
    sink_hold = 1'b1;
    repeat (100) @(posedge clk);
    apb_read(ADDR_STATUS, data);
    if (data[3:0] !== 4'd0) fail($sformatf("STATUS %h with only the last drained beats left", data));
    if (phase_done(phase)) fail("drain ended before the solver stall");
    repeat (1500) @(posedge clk);
    sink_hold = 1'b0;
    finish_phase();
    wait (segment_done);
    run_phase();
    drain_phase();
  endtask

  task automatic test_limits();
    sink_mode = 1;
    begin_case("window_corners");
    configure();
    send_segment(0);
    issue(32'd1);
    finish_phase();
    check_record();
    drain_phase();

    begin_case("fp32_specials");
    send_segment(0);
    repeat (4) run_phase();
    drain_phase();

    // every start after the checked one adds 2,048 skipped points
    begin_case("counter_saturation");
    send_segment(0);
    run_phase();
    repeat (31) begin
      issue(32'd1);
      finish_phase();
    end
    expect_reg(ADDR_SKIPPED, 32'h0000_FFFF, "SKIPPED after 65,536 skipped points");
    flood_window(65536);
    repeat (8) @(posedge clk);
    expect_reg(ADDR_ERRORS, 32'h0000_FFFF, "ERRORS after 65,536 unknown packets");
  endtask

  // cases of one run, each selectable with +case; the vectors' head row holds where each case starts
  function automatic int case_start(input int number, input int item);
    return int'(check_mem[3 + 3 * number + item]);
  endfunction

  task automatic pick_case();
    string name;
    int next;
    case_pick = -1;
    if (!$value$plusargs("case=%s", name)) return;
    foreach (case_names[n]) begin
      if (case_names[n] == name) case_pick = n;
    end
    if (case_pick < 0) fail({"unknown case ", name});
    win_next = case_start(case_pick, 0);
    record_next = case_start(case_pick, 1);
    phase = case_start(case_pick, 2) - 1;
    skip_to_phase(phase + 1);
    next = case_pick + 1;
    if (next < case_names.size()) begin
      win_count = case_start(next, 0);
      record_count = case_start(next, 1);
      for (int s = 0; s < 4; s++) begin
        while (packet_total[s] > 0 && phase_of(packet_heads[s][packet_total[s] - 1]) >= case_start(next, 2)) begin
          packet_total[s] = packet_total[s] - 1;
        end
      end
    end
  endtask

  function automatic bit case_wanted(input int number);
    return case_pick < 0 || case_pick == number;
  endfunction

  // every case after the first starts from a core reset, as its vectors do
  task automatic enter_case(input int number);
    if (case_pick < 0 && number > 0) begin
      core_reset(8);
      wait_idle();
    end
    begin_case(case_names[number]);
  endtask

  task automatic status_held_drain();
    configure();
    send_segment(0);
    issue(32'd1);
    finish_phase();
    check_record();

    // the packet waits after its first record
    send_segment(0);
    phase = phase + 1;
    apb_write(ADDR_CTRL, 32'd2);
    expect_reg(ADDR_STATUS, 32'h60, "STATUS with a drain held inside a packet");
    send_segment(0);
    repeat (4) @(posedge clk);
    window_closed = 1'b1;
    finish_phase();
    run_phase();
  endtask

  task automatic status_held_start();
    logic [31:0] status;
    for (int offset = 0; offset < RELEASE_OFFSETS; offset++) begin
      configure();
      send_segment(0);
      phase = phase + 1;
      run_open = 1'b1;
      apb_write(ADDR_CTRL, 32'd1);
      expect_reg(ADDR_STATUS, 32'h60, $sformatf("STATUS with a start held inside a packet (offset %0d)", offset));

      // the last beat comes a given number of cycles after the next read's setup phase
      segment_done = 1'b0;
      fork
        automatic int delay = offset;
        begin
          @(posedge apb_psel);
          repeat (delay) @(negedge clk);
          send_segment(0, 1'b1);
          repeat (4) @(posedge clk);
          window_closed = 1'b1;
          segment_done = 1'b1;
        end
      join_none
      do begin
        apb_read(ADDR_STATUS, status);
        if ((status & 32'h4F) == 0) begin
          for (int s = 0; s < 4; s++) begin
            if (beats_left(s) > SPINE_BEATS) begin
              fail($sformatf("STATUS %h after a held start, offset %0d, with %0d solver beats of slice %0d to come",
                             status, offset, beats_left(s), s));
            end
          end
        end
      end while ((status & STATUS_ACTIVE) != 0);
      wait (segment_done);
      wait_phase();
      window_closed = 1'b0;
      wait_idle();
      run_open = 1'b0;
      check_record();
    end
  endtask

  task automatic pair_low_half();
    configure();
    send_segment(0);
    issue(32'd1);
    finish_phase();
    check_record();
    drain_phase();
  endtask

  task automatic test_packet_edges();
    case_names = '{"status_held_drain", "status_held_start", "pair_low_half"};
    pick_case();
    if (case_wanted(0)) begin
      enter_case(0);
      status_held_drain();
    end
    if (case_wanted(1)) begin
      enter_case(1);
      status_held_start();
    end
    if (case_wanted(2)) begin
      enter_case(2);
      pair_low_half();
    end
  endtask

  // probes whose drained words are the image-space sums, then a scene under the accuracy rule
  task automatic test_precision();
    case_names = '{"sum_probes", "residual_probes", "scene"};
    pick_case();
    for (int n = 0; n < 3; n++) begin
      if (case_wanted(n)) begin
        enter_case(n);
        configure();
        send_segment(0);
        issue(32'd1);
        finish_phase();
        check_record();
        drain_phase();
      end
    end
  endtask

  // watchdog
  initial begin
    longint limit;
    wait (period_ns > 0.0);
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 400000;
    end
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog after %0d cycles", limit));
  end

  initial begin
    checking = 1'b0;
    win_next = 0;
    record_next = 0;
    phase = -1;
    sink_mode = 0;
    depth_seen = 0;
    depth_beats = 0;
    drain_seen = 0;
    sol_taken = 0;
    win_taken = 0;
    headers_seen = 0;
    phase_headers = 0;
    sink_hold = 1'b0;
    case_pick = -1;
    for (int s = 0; s < 4; s++) begin
      depth_count[s] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_vectors();
    power_on();
    first_cycle = cycle;
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "loads": test_loads();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reject": test_reject();
      "window_pending": test_window_pending();
      "drain_backpressure": test_drain_backpressure();
      "limits": test_limits();
      "packet_edges": test_packet_edges();
      "precision": test_precision();
      default: fail({"unknown test ", test_name});
    endcase
    if (win_next != win_count) fail("window vectors left unsent");
    if (!phase_done(phase)) fail("expected solver packets never came");
    if (record_next != record_count) fail("runs left unchecked");
    repeat (20) @(posedge clk);
    $display("checked %0d depth and %0d drained beats, %0d runs, in %0d cycles", depth_beats, drain_seen,
             record_next, cycle - first_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
