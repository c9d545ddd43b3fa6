`timescale 1ns / 1ps

module tb_backend;
  import rsu_pkg::*;

  parameter int LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tt_valid = 1'b0;
  logic tt_ready;
  logic tt_kind = 1'b0;
  target_terms_t tt_data = '0;
  logic drain = 1'b0;
  logic idle;
  logic clearing;
  logic ev_flag;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic out_last;

  string stim_path;
  string expect_path;
  int backpressure = 0;
  int errors = 0;
  longint cycle = 0;
  int clear_cycles = 0;
  int flags_seen = 0;
  int flags_expected = 0;
  int points_checked = 0;
  int drains_checked = 0;
  longint header_cycle [$];
  bit driving_done = 1'b0;
  bit checking_done = 1'b0;

  always #0.4545 clk = !clk;

  rsu_backend #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tt_valid(tt_valid),
    .tt_ready(tt_ready),
    .tt_kind(tt_kind),
    .tt_data(tt_data),
    .drain(drain),
    .idle(idle),
    .clearing(clearing),
    .cfg_prior(32'h3f800000),
    .cfg_floor(32'h40000000),
    .ev_flag(ev_flag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .slice_index(2'd1)
  );

  function automatic real to_real(logic [31:0] x);
    logic [63:0] d;
    if (x[30:23] == 8'd0) return 0.0;
    d = {x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'd0};
    if (x[30:23] == 8'hff) d[62:52] = 11'h7ff;
    return $bitstoreal(d);
  endfunction

  function automatic real magnitude(real x);
    return x < 0.0 ? -x : x;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && clearing) clear_cycles <= clear_cycles + 1;
    if (rst_n && ev_flag) flags_seen <= flags_seen + 1;
    if (backpressure != 0) out_ready <= ($urandom % 4) != 0 && !(($urandom % 64) == 0);
  end

  // record stream and drains
  initial begin : drive
    int fd;
    string kind;
    int point;
    int host;
    int slot;
    logic [31:0] field [27];
    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "no +stim");
    void'($value$plusargs("backpressure=%d", backpressure));
    fd = $fopen(stim_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", stim_path);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!clearing) begin
      $display("ERROR clear pass not running after reset");
      errors++;
    end
    forever begin
      void'($fscanf(fd, "%s", kind));
      if (kind == "Q") break;
      if (kind == "D") begin
        do @(negedge clk); while (!idle);
        drain = 1'b1;
        @(negedge clk);
        drain = 1'b0;
        do @(negedge clk); while (!idle);
      end else begin
        target_terms_t data;
        data = '0;
        if (kind == "T") begin
          void'($fscanf(fd, "%d %d %d", point, host, slot));
          for (int f = 0; f < 27; f++) void'($fscanf(fd, "%h", field[f]));
          {data.rho, data.xc, data.yc, data.zinv, data.fx, data.fy, data.cx, data.cy,
           data.fx_inv, data.fy_inv, data.kx, data.ky, data.kz, data.sxx, data.sxy,
           data.syy, data.sxa, data.sxb, data.sya, data.syb, data.saa, data.sab,
           data.sbb, data.srx, data.sry, data.sra, data.srb} =
            {field[0], field[1], field[2], field[3], field[4], field[5], field[6],
             field[7], field[8], field[9], field[10], field[11], field[12], field[13],
             field[14], field[15], field[16], field[17], field[18], field[19],
             field[20], field[21], field[22], field[23], field[24], field[25], field[26]};
          data.slot = 3'(slot);
        end else begin
          void'($fscanf(fd, "%d %d", point, host));
        end
        @(negedge clk);
        data.point = 9'(point);
        data.host = host[0];
        tt_kind = (kind == "T") ? TT_TARGET : TT_POINT_END;
        tt_data = data;
        tt_valid = 1'b1;
        while (!tt_ready) @(negedge clk);
        @(posedge clk);
        #0.1;
        tt_valid = 1'b0;
      end
    end
    driving_done = 1'b1;
  end

  // slice beats gathered into solver beats
  logic [255:0] solver_beat;
  int slice_beat = 0;
  logic last_seen;
  mailbox #(logic [256:0]) beats = new();

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      solver_beat[64*slice_beat +: 64] = out_data;
      if (out_last && slice_beat != 3) begin
        $display("ERROR out_last on slice beat %0d of a solver beat", slice_beat);
        errors++;
      end
      if (slice_beat == 3) begin
        void'(beats.try_put({out_last, solver_beat}));
        slice_beat = 0;
      end else begin
        slice_beat++;
      end
    end
  end

  task automatic next_beat(output logic [255:0] beat, output logic last);
    logic [256:0] entry;
    beats.get(entry);
    beat = entry[255:0];
    last = entry[256];
  endtask

  // packets against the expected list
  initial begin : check
    int fd;
    string kind;
    logic [255:0] beat;
    logic last;
    if (!$value$plusargs("expect=%s", expect_path)) $fatal(1, "no +expect");
    fd = $fopen(expect_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", expect_path);
    forever begin
      void'($fscanf(fd, "%s", kind));
      if (kind == "Q") break;
      if (kind == "P") begin
        int point;
        int host;
        int mask;
        int flag;
        int count;
        real values [$];
        real tol;
        void'($fscanf(fd, "%d %d %d %d %d", point, host, mask, flag, count));
        values.delete();
        for (int v = 0; v < 2 + 8 * count; v++) begin
          real x;
          void'($fscanf(fd, "%f", x));
          values.push_back(x);
        end
        void'($fscanf(fd, "%f", tol));
        if (flag != 0) flags_expected++;
        next_beat(beat, last);
        header_cycle.push_back(cycle);
        if (beat[255:252] != SOL_DEPTH || beat[251:250] != 2'b00 || beat[249] != host[0] ||
            beat[248:240] != 9'(point) || beat[239:232] != 8'(mask) || beat[231] != flag[0] ||
            beat[230:0] != '0 || last) begin
          $display("ERROR depth header %h, expected point %0d host %0d mask %h flag %0d",
                   beat, point, host, mask, flag);
          errors++;
        end
        for (int b = 0; b <= count; b++) begin
          next_beat(beat, last);
          if (last != (b == count)) begin
            $display("ERROR point %0d: last marker on beat %0d", point, b);
            errors++;
          end
          for (int w = 0; w < 8; w++) begin
            real expected;
            real got;
            if (b == 0) expected = (w < 2) ? values[w] : 0.0;
            else expected = values[2 + 8 * (b - 1) + w];
            got = to_real(beat[32*w +: 32]);
            if (magnitude(got - expected) > tol || (b == 0 && w >= 2 && beat[32*w +: 32] != 0)) begin
              $display("ERROR point %0d beat %0d word %0d: %g, expected %g (tolerance %g)",
                       point, b, w, got, expected, tol);
              errors++;
            end
          end
        end
        points_checked++;
      end else if (kind == "B") begin
        int host;
        real expected [1652];
        real tol [1652];
        int bad;
        bad = 0;
        void'($fscanf(fd, "%d", host));
        for (int n = 0; n < 1652; n++) void'($fscanf(fd, "%f %f", expected[n], tol[n]));
        next_beat(beat, last);
        if (beat[255:252] != SOL_DRAIN || beat[251:250] != 2'b00 || beat[249] != host[0] ||
            beat[248:0] != '0 || last) begin
          $display("ERROR drain header %h, expected host %0d", beat, host);
          errors++;
        end
        for (int b = 0; b < 207; b++) begin
          next_beat(beat, last);
          if (last != (b == 206)) begin
            $display("ERROR drain host %0d: last marker on beat %0d", host, b);
            errors++;
          end
          for (int w = 0; w < 8; w++) begin
            int n;
            real got;
            n = 8 * b + w;
            got = to_real(beat[32*w +: 32]);
            if (n >= 1652) begin
              if (beat[32*w +: 32] != 0) bad++;
            end else if (magnitude(got - expected[n]) > tol[n]) begin
              if (bad < 8) $display("ERROR host %0d sum %0d: %g, expected %g (tolerance %g)",
                                    host, n, got, expected[n], tol[n]);
              bad++;
            end
          end
        end
        errors += bad;
        drains_checked++;
      end
    end
    checking_done = 1'b1;
  end

  // end of test
  initial begin : finish
    longint limit;
    limit = 400000;
    while (!(driving_done && checking_done) && cycle < limit) @(posedge clk);
    repeat (20) @(posedge clk);
    if (cycle >= limit) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      errors++;
    end
    if (clear_cycles != 256) begin
      $display("ERROR clear pass took %0d cycles", clear_cycles);
      errors++;
    end
    if (flags_seen != flags_expected) begin
      $display("ERROR %0d below-floor events, expected %0d", flags_seen, flags_expected);
      errors++;
    end
    if (beats.num() != 0) begin
      $display("ERROR %0d solver beats left over", beats.num());
      errors++;
    end
    if (header_cycle.size() >= 30) begin
      int first;
      first = 10;
      $display("FIGURE cycles_per_point %0.1f",
               real'(header_cycle[header_cycle.size() - 1] - header_cycle[first]) /
               real'(header_cycle.size() - 1 - first));
      $display("FIGURE lanes %0d", LANES);
    end
    $display("checked %0d depth packets and %0d drained blocks", points_checked, drains_checked);
    if (errors != 0) begin
      $display("TEST FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
