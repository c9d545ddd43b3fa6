`timescale 1ps/1ps

module tb_configuration_pins;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_HUBER = 12'h00c;
  localparam logic [11:0] ADDR_PRIOR = 12'h010;
  localparam logic [11:0] ADDR_FLOOR = 12'h014;
  localparam logic [11:0] ADDR_IMAGE = 12'h018;
  localparam logic [11:0] ADDR_SKIPPED = 12'h01c;
  localparam logic [11:0] ADDR_CONFIG = 12'h02c;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_DRAIN = 32'h2;
  localparam int CLEAR_CYCLES = 40;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_LIMIT = 5000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int cycles_compared = 0;
  bit compare_on = 1'b0;
  string scenario = "power-up";
  int unsigned seed = 1;
  int unsigned random_state;
  int random_cycles = 20000;
  int run_cycles = 60;
  int drain_cycles = 20;
  int slice_skew = 1;

  logic reg_access = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic loader_in_packet = 1'b0;
  logic loader_idle = 1'b1;
  logic loader_error = 1'b0;
  logic merge_holding = 1'b0;
  logic [3:0] slice_busy;
  logic [3:0] slice_ev_skip = '0;
  logic [3:0] slice_ev_flag = '0;
  logic [3:0] slice_ev_reject = '0;

  logic [31:0] base_rdata;
  logic base_error;
  logic base_loader_stop;
  logic [3:0] base_start;
  logic [3:0] base_drain;
  logic [3:0][15:0] base_huber;
  logic [3:0][31:0] base_prior;
  logic [3:0][31:0] base_floor;
  logic [3:0][11:0] base_width;
  logic [3:0][11:0] base_height;

  logic [31:0] patched_rdata;
  logic patched_error;
  logic patched_loader_stop;
  logic [3:0] patched_start;
  logic [3:0] patched_drain;
  logic [3:0][15:0] patched_huber;
  logic [3:0][31:0] patched_prior;
  logic [3:0][31:0] patched_floor;
  logic [3:0][11:0] patched_width;
  logic [3:0][11:0] patched_height;

  logic [15:0] huber_written;
  logic [31:0] prior_written;
  logic [31:0] floor_written;
  logic [11:0] width_written;
  logic [11:0] height_written;

  logic hold_previous = 1'b0;
  bit hit_last_held;
  bit hit_first_open;

  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hold_previous <= u_base.cfg_hold;
  end

  rsu_regs_base u_base (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(base_rdata),
    .reg_error(base_error),
    .loader_in_packet(loader_in_packet),
    .loader_idle(loader_idle),
    .loader_error(loader_error),
    .loader_stop(base_loader_stop),
    .merge_holding(merge_holding),
    .slice_start(base_start),
    .slice_drain(base_drain),
    .slice_busy(slice_busy),
    .slice_cfg_huber(base_huber),
    .slice_cfg_prior(base_prior),
    .slice_cfg_floor(base_floor),
    .slice_cfg_width(base_width),
    .slice_cfg_height(base_height),
    .slice_ev_skip(slice_ev_skip),
    .slice_ev_flag(slice_ev_flag),
    .slice_ev_reject(slice_ev_reject)
  );

  rsu_regs u_patched (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(patched_rdata),
    .reg_error(patched_error),
    .loader_in_packet(loader_in_packet),
    .loader_idle(loader_idle),
    .loader_error(loader_error),
    .loader_stop(patched_loader_stop),
    .merge_holding(merge_holding),
    .slice_start(patched_start),
    .slice_drain(patched_drain),
    .slice_busy(slice_busy),
    .slice_cfg_huber(patched_huber),
    .slice_cfg_prior(patched_prior),
    .slice_cfg_floor(patched_floor),
    .slice_cfg_width(patched_width),
    .slice_cfg_height(patched_height),
    .slice_ev_skip(slice_ev_skip),
    .slice_ev_flag(slice_ev_flag),
    .slice_ev_reject(slice_ev_reject)
  );

  // slice side, busy through the clear pass, a run or a drain
  // the unpatched copy's commands drive every slice, so both copies see the same busy
  for (genvar i = 0; i < 4; i++) begin : g_slice
    logic start_pin;
    logic drain_pin;
    logic busy_reg;
    int remaining;

    assign slice_busy[i] = busy_reg;

    always @(posedge clk) begin
      start_pin <= base_start[i];
      drain_pin <= base_drain[i];
      if (!rst_n) begin
        remaining <= CLEAR_CYCLES + i;
        busy_reg <= 1'b0;
      end else if (!busy_reg && (start_pin || drain_pin)) begin
        remaining <= (start_pin ? run_cycles : drain_cycles) + i * slice_skew;
        busy_reg <= 1'b1;
      end else begin
        if (remaining != 0) begin
          remaining <= remaining - 1;
        end
        busy_reg <= remaining > 1;
      end
    end
  end

  // register values as written, which the pins must show once no run holds them
  always @(posedge clk) begin
    if (!rst_n) begin
      huber_written <= '0;
      prior_written <= '0;
      floor_written <= '0;
      width_written <= 12'd640;
      height_written <= 12'd480;
    end else if (reg_access && reg_write) begin
      case (reg_addr)
        ADDR_HUBER: huber_written <= reg_wdata[15:0];
        ADDR_PRIOR: prior_written <= reg_wdata;
        ADDR_FLOOR: floor_written <= reg_wdata;
        ADDR_IMAGE: begin
          width_written <= reg_wdata[11:0];
          height_written <= reg_wdata[27:16];
        end
        default: ;
      endcase
    end
  end

  // cycle by cycle comparison of the two copies, the configuration pins first
  task automatic compare_pin(input string name, input int slice, input logic [31:0] base_value, input logic [31:0] patched_value);
    if (base_value != patched_value) begin
      $fatal(1, "pin mismatch in %s: cycle %0d, slice %0d %s 0x%0h, unpatched 0x%0h", scenario, cycle, slice, name, patched_value, base_value);
    end
  endtask

  task automatic compare_output(input string name, input logic [31:0] base_value, input logic [31:0] patched_value);
    if (base_value != patched_value) begin
      $fatal(1, "output mismatch in %s: cycle %0d, %s 0x%0h, unpatched 0x%0h", scenario, cycle, name, patched_value, base_value);
    end
  endtask

  always @(negedge clk) begin
    if (compare_on) begin
      for (int s = 0; s < 4; s++) begin
        compare_pin("slice_cfg_huber", s, 32'(base_huber[s]), 32'(patched_huber[s]));
        compare_pin("slice_cfg_prior", s, base_prior[s], patched_prior[s]);
        compare_pin("slice_cfg_floor", s, base_floor[s], patched_floor[s]);
        compare_pin("slice_cfg_width", s, 32'(base_width[s]), 32'(patched_width[s]));
        compare_pin("slice_cfg_height", s, 32'(base_height[s]), 32'(patched_height[s]));
      end
      compare_output("reg_rdata", base_rdata, patched_rdata);
      compare_output("reg_error", 32'(base_error), 32'(patched_error));
      compare_output("loader_stop", 32'(base_loader_stop), 32'(patched_loader_stop));
      compare_output("slice_start", 32'(base_start), 32'(patched_start));
      compare_output("slice_drain", 32'(base_drain), 32'(patched_drain));
      cycles_compared++;
    end
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [11:0] register_address(input int register);
    case (register % 4)
      0: return ADDR_HUBER;
      1: return ADDR_PRIOR;
      2: return ADDR_FLOOR;
      default: return ADDR_IMAGE;
    endcase
  endfunction

  function automatic string follow_name(input int follow);
    case (follow)
      0: return "a read";
      1: return "a write to the next register";
      default: return "a second write";
    endcase
  endfunction

  // one access as the responder presents it: a single strobe, with the holding registers kept afterwards
  // called on a falling edge, and returns on the next one
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    logic held_before;
    logic held;
    held_before = hold_previous;
    held = u_base.cfg_hold;
    reg_access = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_access = 1'b0;
    if (write && held && !u_base.cfg_hold) begin
      hit_last_held = 1'b1;
    end
    if (write && held_before && !held) begin
      hit_first_open = 1'b1;
    end
  endtask

  // a configuration write, then another access in the very next cycle
  task automatic write_then_access(input int register, input int follow);
    access(1'b1, register_address(register), next_random());
    case (follow)
      0: access(1'b0, register_address(register), '0);
      1: access(1'b1, register_address(register + 1), next_random());
      default: access(1'b1, register_address(register), next_random());
    endcase
  endtask

  task automatic wait_idle();
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < 3) begin
      @(negedge clk);
      quiet = (u_base.cfg_hold || u_base.clearing || slice_busy != 0) ? 0 : quiet + 1;
      guard++;
      if (guard > IDLE_LIMIT) begin
        $fatal(1, "%s: no idle within %0d cycles", scenario, IDLE_LIMIT);
      end
    end
  endtask

  // the pins of every slice must show the written values, so that two stuck copies cannot pass
  task automatic check_written();
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      if (patched_huber[s] != huber_written || patched_prior[s] != prior_written || patched_floor[s] != floor_written
          || patched_width[s] != width_written || patched_height[s] != height_written) begin
        $fatal(1, "%s: cycle %0d, slice %0d pins %04h %08h %08h %03h %03h, written %04h %08h %08h %03h %03h", scenario, cycle, s,
               patched_huber[s], patched_prior[s], patched_floor[s], patched_width[s], patched_height[s],
               huber_written, prior_written, floor_written, width_written, height_written);
      end
    end
  endtask

  task automatic wait_busy();
    int guard;
    guard = 0;
    while (slice_busy == 0) begin
      @(negedge clk);
      guard++;
      if (guard > IDLE_LIMIT) begin
        $fatal(1, "%s: the slices never went busy", scenario);
      end
    end
  endtask

  // cycles from a command write to the first cycle with the hold released
  task automatic measure_hold(input logic [31:0] command, output int cycles);
    bit seen;
    seen = 1'b0;
    access(1'b1, ADDR_CTRL, command);
    cycles = 1;
    while (!seen || u_base.cfg_hold) begin
      seen = seen | u_base.cfg_hold;
      @(negedge clk);
      cycles++;
      if (cycles > IDLE_LIMIT) begin
        $fatal(1, "%s: the hold never ended", scenario);
      end
    end
  endtask

  task automatic core_reset_around(input int offset, input int register);
    fork
      begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES + offset) @(negedge clk);
        write_then_access(register, 1);
      end
    join
  endtask

  task automatic random_phase();
    int reset_left;
    int choice;
    reset_left = 0;
    for (int n = 0; n < random_cycles; n++) begin
      if (reset_left > 0) begin
        reset_left--;
        rst_n = reset_left == 0;
      end else if (next_random() % 1500 == 0) begin
        reset_left = RESET_CYCLES + int'(next_random() % 8);
        rst_n = 1'b0;
      end
      if (next_random() % 40 == 0) begin
        loader_idle = !loader_idle;
      end
      merge_holding = next_random() % 5 == 0;
      loader_in_packet = next_random() % 3 == 0;
      loader_error = next_random() % 50 == 0;
      slice_ev_skip = 4'(next_random());
      if (slice_busy == 0) begin
        run_cycles = 4 + int'(next_random() % 80);
        drain_cycles = 4 + int'(next_random() % 30);
        slice_skew = int'(next_random() % 4);
      end
      choice = int'(next_random() % 32);
      if (choice < 4) begin
        access(1'b1, register_address(int'(next_random())), next_random());
      end else if (choice == 4) begin
        access(1'b1, ADDR_CTRL, 32'(next_random() % 4));
      end else if (choice == 5) begin
        access(1'b0, 12'(next_random() % 64) & 12'hffc, '0);
      end else if (choice == 6) begin
        access(1'b1, (next_random() % 2 == 0) ? ADDR_SKIPPED : ADDR_CONFIG, next_random());
      end else begin
        @(negedge clk);
      end
    end
    rst_n = 1'b1;
    loader_idle = 1'b1;
    merge_holding = 1'b0;
    loader_in_packet = 1'b0;
    loader_error = 1'b0;
    slice_ev_skip = '0;
  endtask

  initial begin
    int hold_cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0003);
    if (random_state == 0) begin
      random_state = 1;
    end

    // power-up, comparing from the first cycle after both copies have taken their reset values
    repeat (3) @(negedge clk);
    compare_on = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    scenario = "reset values";
    check_written();

    // idle writes, each followed by a read, a write to the next register and a write to the same one
    for (int register = 0; register < 4; register++) begin
      for (int follow = 0; follow < 3; follow++) begin
        scenario = $sformatf("idle write to 0x%03h, then %s", register_address(register), follow_name(follow));
        write_then_access(register, follow);
        check_written();
      end
    end

    // writes during a run
    scenario = "write during a run";
    run_cycles = 60;
    access(1'b1, ADDR_CTRL, COMMAND_START);
    wait_busy();
    repeat (10) @(negedge clk);
    write_then_access(0, 1);
    repeat (5) @(negedge clk);
    write_then_access(2, 2);
    check_written();

    scenario = "write while a start is held back";
    loader_idle = 1'b0;
    access(1'b1, ADDR_CTRL, COMMAND_START);
    repeat (3) @(negedge clk);
    write_then_access(3, 0);
    repeat (5) @(negedge clk);
    loader_idle = 1'b1;
    check_written();

    for (int offset = 0; offset < 5; offset++) begin
      scenario = $sformatf("write %0d cycles after a start", offset);
      access(1'b1, ADDR_CTRL, COMMAND_START);
      repeat (offset) @(negedge clk);
      write_then_access(offset, 1);
      check_written();
    end

    // writes during a drain
    scenario = "write during a drain";
    drain_cycles = 20;
    access(1'b1, ADDR_CTRL, COMMAND_DRAIN);
    wait_busy();
    repeat (4) @(negedge clk);
    write_then_access(1, 1);
    write_then_access(3, 2);
    check_written();

    // writes swept across the cycle in which the hold ends
    hit_last_held = 1'b0;
    hit_first_open = 1'b0;
    for (int command = 1; command <= 2; command++) begin
      scenario = $sformatf("hold end after command %0d", command);
      measure_hold(32'(command), hold_cycles);
      wait_idle();
      for (int offset = -3; offset <= 3; offset++) begin
        scenario = $sformatf("write %0d cycles from the hold end after command %0d", offset, command);
        access(1'b1, ADDR_CTRL, 32'(command));
        repeat (hold_cycles + offset - 1) @(negedge clk);
        write_then_access(offset + 3, 1);
        check_written();
      end
    end
    if (!hit_last_held || !hit_first_open) begin
      $fatal(1, "hold end sweep missed a case: last held cycle %0b, first open cycle %0b", hit_last_held, hit_first_open);
    end

    // writes around a core reset
    scenario = "writes just before and during a core reset";
    write_then_access(0, 1);
    rst_n = 1'b0;
    access(1'b1, ADDR_FLOOR, next_random());
    repeat (RESET_CYCLES - 2) @(negedge clk);
    access(1'b1, ADDR_IMAGE, next_random());
    rst_n = 1'b1;
    scenario = "writes in the first cycles after a core reset";
    write_then_access(2, 1);
    check_written();

    for (int offset = -2; offset <= 2; offset++) begin
      scenario = $sformatf("write %0d cycles from the core reset release", offset);
      core_reset_around(offset, offset + 2);
      check_written();
    end

    scenario = "core reset during a run after a write";
    access(1'b1, ADDR_CTRL, COMMAND_START);
    wait_busy();
    write_then_access(1, 1);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    write_then_access(3, 1);
    check_written();

    // an APB reset alone reaches the registers only through the responder: an access that its clk half
    // had seen still strobes once, a later one never does, and the holding registers keep what the slave captured
    scenario = "APB reset at idle";
    write_then_access(2, 1);
    reg_write = 1'b1;
    reg_addr = ADDR_HUBER;
    reg_wdata = next_random();
    repeat (12) @(negedge clk);
    write_then_access(1, 0);
    check_written();

    scenario = "APB reset during a run";
    access(1'b1, ADDR_CTRL, COMMAND_START);
    wait_busy();
    access(1'b1, ADDR_PRIOR, next_random());
    reg_addr = ADDR_FLOOR;
    reg_wdata = next_random();
    repeat (12) @(negedge clk);
    write_then_access(3, 2);
    check_written();

    // random accesses, commands, loader states and core resets
    scenario = $sformatf("random phase, seed %0d", seed);
    random_phase();
    check_written();

    $display("configuration pins test passed: %0d cycles compared, seed %0d", cycles_compared, seed);
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "configuration pins test: timeout");
  end

endmodule
