module fp_tb;

  localparam int ARITH_LATENCY = 2;
  localparam int SWEEP_COUNT = 1 << 23;
  localparam int REPORT_LIMIT = 8;

  typedef struct {
    logic [63:0] a;
    logic [31:0] b;
    logic [31:0] y;
  } vector_t;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // devices under test, inputs registered here as the slice does
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_y;
  logic [31:0] recip_a;
  logic [31:0] recip_y;
  logic signed [47:0] wide_a;
  logic [31:0] wide_y;
  logic signed [45:0] record_a;
  logic [31:0] record_y;
  logic signed [31:0] narrow_a;
  logic [31:0] narrow_y;
  logic signed [19:0] short_a;
  logic [31:0] short_y;

  rsu_fp_mul u_mul (
    .clk(clk),
    .a(mul_a),
    .b(mul_b),
    .b_copy(mul_b[22:0]),
    .y(mul_y)
  );

  rsu_fp_add u_add (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .y(add_y)
  );

  rsu_fp_recip u_recip (
    .clk(clk),
    .a(recip_a),
    .y(recip_y)
  );

  rsu_fix_to_fp #(.WIDTH(48), .FRAC(16)) u_wide (
    .clk(clk),
    .a(wide_a),
    .y(wide_y)
  );

  rsu_fix_to_fp #(.WIDTH(46), .FRAC(12)) u_record (
    .clk(clk),
    .a(record_a),
    .y(record_y)
  );

  rsu_fix_to_fp #(.WIDTH(32), .FRAC(30)) u_narrow (
    .clk(clk),
    .a(narrow_a),
    .y(narrow_y)
  );

  rsu_fix_to_fp #(.WIDTH(20), .FRAC(8)) u_short (
    .clk(clk),
    .a(short_a),
    .y(short_y)
  );

  // vector files
  vector_t mul_vectors [$];
  vector_t add_vectors [$];
  vector_t recip_vectors [$];
  vector_t wide_vectors [$];
  vector_t record_vectors [$];
  vector_t narrow_vectors [$];
  vector_t short_vectors [$];

  function automatic void load(input string path, input int operands, ref vector_t list [$]);
    int handle;
    vector_t entry;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    entry.b = '0;
    forever begin
      if (operands == 2) begin
        if ($fscanf(handle, "%h %h %h\n", entry.a, entry.b, entry.y) != 3) begin
          break;
        end
      end else begin
        if ($fscanf(handle, "%h %h\n", entry.a, entry.y) != 2) begin
          break;
        end
      end
      list.push_back(entry);
    end
    $fclose(handle);
    if (list.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endfunction

  // results
  localparam int UNITS = 7;

  int checked [UNITS];
  int failed [UNITS];
  int recip_worst_ulps;
  string unit_names [UNITS] = '{"rsu_fp_mul", "rsu_fp_add", "rsu_fp_recip", "rsu_fix_to_fp 48.16", "rsu_fix_to_fp 32.30", "rsu_fix_to_fp 20.8", "rsu_fix_to_fp 46.12"};

  function automatic void compare(input int unit, input logic [63:0] a, input logic [31:0] b, input logic [31:0] got, input logic [31:0] want);
    checked[unit]++;
    if (got !== want) begin
      failed[unit]++;
      if (failed[unit] <= REPORT_LIMIT && unit < 2) begin
        $display("FAIL %s a=%h b=%h got %h want %h", unit_names[unit], a[31:0], b, got, want);
      end else if (failed[unit] <= REPORT_LIMIT) begin
        $display("FAIL %s a=%0h got %h want %h", unit_names[unit], a, got, want);
      end
    end
  endfunction

  // within the allowed units in the last place, for finite non-zero results of one sign
  int recip_ulps = 7;

  function automatic void compare_recip(input logic [31:0] a, input logic [31:0] got, input logic [31:0] want);
    int distance;
    logic finite;
    finite = want[30:23] != 8'd0 && want[30:23] != 8'hff && got[30:23] != 8'd0 && got[30:23] != 8'hff;
    distance = got > want ? int'(got - want) : int'(want - got);
    checked[2]++;
    if (got === want) begin
      return;
    end
    if (finite && got[31] == want[31] && distance <= recip_ulps) begin
      if (distance > recip_worst_ulps) begin
        recip_worst_ulps = distance;
      end
      return;
    end
    failed[2]++;
    if (failed[2] <= REPORT_LIMIT) begin
      $display("FAIL rsu_fp_recip a=%h got %h want %h", a, got, want);
    end
  endfunction

  // correctly rounded 1/m for m in [1, 2), from the integer division 2^47 / m
  function automatic logic [31:0] sweep_expected(input logic [22:0] frac);
    longint significand;
    longint quotient;
    if (frac == 23'd0) begin
      return 32'h3f800000;
    end
    significand = 64'h800000 | 64'(frac);
    quotient = ((64'd1 << 48) + significand) / (2 * significand);
    return {1'b0, 8'd126, quotient[22:0]};
  endfunction

  // stream one operand set a cycle and check each result after its latency
  bit sweep;
  string folder;
  int cycle;
  int recip_latency;
  int recip_total;
  int last_cycle;
  int sizes [6];

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    void'($value$plusargs("recip_ulps=%d", recip_ulps));
    sweep = $test$plusargs("sweep");
    load({folder, "/mul.vec"}, 2, mul_vectors);
    load({folder, "/add.vec"}, 2, add_vectors);
    load({folder, "/recip.vec"}, 1, recip_vectors);
    load({folder, "/fix_48_16.vec"}, 1, wide_vectors);
    load({folder, "/fix_32_30.vec"}, 1, narrow_vectors);
    load({folder, "/fix_20_8.vec"}, 1, short_vectors);
    load({folder, "/fix_46_12.vec"}, 1, record_vectors);
    sizes = '{mul_vectors.size(), add_vectors.size(), wide_vectors.size(), narrow_vectors.size(), short_vectors.size(), record_vectors.size()};
    recip_latency = u_recip.LATENCY;
    recip_total = recip_vectors.size() + (sweep ? SWEEP_COUNT : 0);
    last_cycle = recip_total + recip_latency;
    foreach (sizes[i]) begin
      last_cycle = sizes[i] + u_add.LATENCY > last_cycle ? sizes[i] + u_add.LATENCY : last_cycle;
    end
  end

  always @(posedge clk) begin
    int k;
    cycle <= cycle + 1;

    // operands
    if (cycle < mul_vectors.size()) begin
      mul_a <= mul_vectors[cycle].a[31:0];
      mul_b <= mul_vectors[cycle].b;
    end
    if (cycle < add_vectors.size()) begin
      add_a <= add_vectors[cycle].a[31:0];
      add_b <= add_vectors[cycle].b;
    end
    if (cycle < recip_vectors.size()) begin
      recip_a <= recip_vectors[cycle].a[31:0];
    end else if (cycle < recip_total) begin
      recip_a <= {1'b0, 8'd127, 23'(cycle - recip_vectors.size())};
    end
    if (cycle < wide_vectors.size()) begin
      wide_a <= wide_vectors[cycle].a[47:0];
    end
    if (cycle < narrow_vectors.size()) begin
      narrow_a <= narrow_vectors[cycle].a[31:0];
    end
    if (cycle < short_vectors.size()) begin
      short_a <= short_vectors[cycle].a[19:0];
    end
    if (cycle < record_vectors.size()) begin
      record_a <= record_vectors[cycle].a[45:0];
    end

    // results
    k = cycle - ARITH_LATENCY - 1;
    if (k >= 0 && k < mul_vectors.size()) begin
      compare(0, mul_vectors[k].a, mul_vectors[k].b, mul_y, mul_vectors[k].y);
    end
    if (k >= 0 && k < wide_vectors.size()) begin
      compare(3, wide_vectors[k].a, '0, wide_y, wide_vectors[k].y);
    end
    if (k >= 0 && k < narrow_vectors.size()) begin
      compare(4, narrow_vectors[k].a, '0, narrow_y, narrow_vectors[k].y);
    end
    if (k >= 0 && k < short_vectors.size()) begin
      compare(5, short_vectors[k].a, '0, short_y, short_vectors[k].y);
    end
    if (k >= 0 && k < record_vectors.size()) begin
      compare(6, record_vectors[k].a, '0, record_y, record_vectors[k].y);
    end
    k = cycle - u_add.LATENCY - 1;
    if (k >= 0 && k < add_vectors.size()) begin
      compare(1, add_vectors[k].a, add_vectors[k].b, add_y, add_vectors[k].y);
    end
    k = cycle - recip_latency - 1;
    if (k >= 0 && k < recip_vectors.size()) begin
      compare_recip(recip_vectors[k].a[31:0], recip_y, recip_vectors[k].y);
    end else if (k >= 0 && k < recip_total) begin
      compare_recip({1'b0, 8'd127, 23'(k - recip_vectors.size())}, recip_y, sweep_expected(23'(k - recip_vectors.size())));
    end

    if (cycle == last_cycle) begin
      report();
    end
  end

  // summary
  task automatic report();
    int units_failed;
    string sweep_state;
    units_failed = 0;
    sweep_state = sweep ? "run" : "not run";
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("%s: %0d checked, %0d failed", unit_names[unit], checked[unit], failed[unit]);
      if (failed[unit] != 0 || checked[unit] == 0) begin
        units_failed++;
      end
    end
    $display("rsu_fp_recip: worst distance %0d units in the last place (allowed %0d), sweep of every significand %s", recip_worst_ulps, recip_ulps, sweep_state);
    $display("%0d passed, %0d failed", UNITS - units_failed, units_failed);
    if (units_failed != 0) begin
      $fatal(1, "floating-point unit test failed");
    end
    $finish;
  endtask

endmodule
