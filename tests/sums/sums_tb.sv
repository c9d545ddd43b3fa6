module sums_tb;

  localparam int MAX_TARGETS = 4096;
  localparam int PIXELS = 8;
  localparam int SUMS = 15;
  localparam int WATCHDOG = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] cfg_huber = '0;
  logic desc_push = 1'b0;
  logic desc_space;
  logic result_valid;
  logic [28:0] result_intensity;
  logic signed [27:0] result_gradient_x;
  logic signed [27:0] result_gradient_y;
  logic [7:0] result_byte;
  logic result_pop;
  logic pair_request;
  logic [5:0] pair_addr;
  logic pair_grant;
  logic pair_data_valid = 1'b0;
  logic [31:0] brightness_a = '0;
  logic [31:0] brightness_b = '0;
  logic snapshot_full;
  logic snapshot_has_target;
  logic snapshot_has_end;
  logic [8:0] snapshot_point;
  logic snapshot_host;
  logic [2:0] snapshot_slot;
  logic [15:0] snapshot_rho;
  logic [19:0] snapshot_xc;
  logic [19:0] snapshot_yc;
  logic [31:0] snapshot_zinv;
  logic [14:0][49:0] snapshot_sums;
  logic snapshot_take = 1'b0;
  logic idle;

  logic [31:0] counts [1];
  logic [79:0] targets [MAX_TARGETS];
  logic [95:0] pixels [MAX_TARGETS * PIXELS];
  int target_count;
  int pixel_index = 0;
  int pixel_limit = 0;
  int weight_index = 0;
  logic popped = 1'b0;
  logic granted = 1'b0;
  int results;
  string vectors;
  string results_path;

  always #0.5 clk = !clk;

  rsu_fe_residual dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_huber(cfg_huber),
    .desc_push(desc_push),
    .desc_has_target(1'b1),
    .desc_has_end(1'b0),
    .desc_point(9'd0),
    .desc_host(1'b0),
    .desc_slot(3'd1),
    .desc_rho(16'd0),
    .desc_xc(20'd0),
    .desc_yc(20'd0),
    .desc_zinv(32'd0),
    .desc_space(desc_space),
    .result_valid(result_valid),
    .result_intensity(result_intensity),
    .result_gradient_x(result_gradient_x),
    .result_gradient_y(result_gradient_y),
    .result_byte(result_byte),
    .result_pop(result_pop),
    .pair_request(pair_request),
    .pair_addr(pair_addr),
    .pair_grant(pair_grant),
    .pair_data_valid(pair_data_valid),
    .pair_data({brightness_b, brightness_a}),
    .snapshot_full(snapshot_full),
    .snapshot_has_target(snapshot_has_target),
    .snapshot_has_end(snapshot_has_end),
    .snapshot_point(snapshot_point),
    .snapshot_host(snapshot_host),
    .snapshot_slot(snapshot_slot),
    .snapshot_rho(snapshot_rho),
    .snapshot_xc(snapshot_xc),
    .snapshot_yc(snapshot_yc),
    .snapshot_zinv(snapshot_zinv),
    .snapshot_sums(snapshot_sums),
    .snapshot_take(snapshot_take),
    .idle(idle)
  );

  // pixel source and pair memory
  // Inputs change only on falling edges, away from the unit's gated clocks, so a pop or a grant seen
  // at a rising edge takes effect at the falling edge after it.
  assign result_valid = pixel_index < pixel_limit;
  assign {result_intensity, result_gradient_x, result_gradient_y, result_byte} = pixels[pixel_index][92:0];
  assign pair_grant = pair_request;

  always @(posedge clk) begin
    popped <= result_pop;
    granted <= pair_request;
  end

  always @(negedge clk) begin
    pair_data_valid <= granted;
    if (popped) begin
      pixel_index <= pixel_index + 1;
    end
  end

  // weights
  // The weight is read inside the unit because the divider's rounding of h/|r| is its own, so the
  // exact sums are formed from the weight the sums were given, and the checker holds it to 2^-14.
  always @(negedge clk) begin
    if (rst_n && dut.pixel_load) begin
      $fdisplay(results, "weight %0d %0d %0d", weight_index / PIXELS, weight_index % PIXELS, dut.weight);
      weight_index++;
    end
  end

  task automatic run_target(int target);
    int waited;
    {cfg_huber, brightness_a, brightness_b} = targets[target];
    pixel_limit = PIXELS * (target + 1);
    desc_push = 1'b1;
    @(negedge clk);
    desc_push = 1'b0;

    waited = 0;
    while (snapshot_full !== 1'b1) begin
      if (waited == WATCHDOG) begin
        $fatal(1, "SUMS FAIL: no snapshot for target %0d after %0d cycles", target, WATCHDOG);
      end
      @(negedge clk);
      waited++;
    end
    if (pixel_index != pixel_limit) begin
      $fatal(1, "SUMS FAIL: target %0d took %0d pixels, expected %0d", target,
             pixel_index - PIXELS * target, PIXELS);
    end

    for (int index = 0; index < SUMS; index++) begin
      $fdisplay(results, "sum %0d %0d %013h", target, index, snapshot_sums[index]);
    end
    snapshot_take = 1'b1;
    @(negedge clk);
    snapshot_take = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("results=%s", results_path)) begin
      $fatal(1, "SUMS FAIL: +vectors and +results are required");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/targets.hex"}, targets);
    $readmemh({vectors, "/pixels.hex"}, pixels);
    target_count = int'(counts[0]);
    if ($isunknown(counts[0]) || target_count == 0 || target_count > MAX_TARGETS) begin
      $fatal(1, "SUMS FAIL: no usable target count in %s", vectors);
    end
    results = $fopen(results_path, "w");
    if (results == 0) begin
      $fatal(1, "SUMS FAIL: cannot write %s", results_path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int target = 0; target < target_count; target++) begin
      run_target(target);
    end

    repeat (20) @(negedge clk);
    $fdisplay(results, "end %0d %0d", target_count, weight_index);
    $fclose(results);
    $display("sums bench: %0d targets, %0d weights", target_count, weight_index);
    $finish;
  end

endmodule
