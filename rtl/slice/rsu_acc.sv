module rsu_acc #(
  parameter int LANES = 4,
  parameter int UNITS = (LANES + 1) / 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [UNITS-1:0] issue_valid,
  input  logic [UNITS-1:0][1:0] issue_halves,
  input  logic [UNITS-1:0][10:0] issue_addr,
  input  logic issue_drain,
  output logic [LANES-1:0][31:0] sum_out,
  input  logic [LANES-1:0][31:0] lane_y,
  output logic drain_valid,
  output logic [63:0] drain_word,
  output logic clearing,
  output logic active
);

  localparam int BANKS = 8;
  localparam int STAGES = 6;

  typedef struct packed {
    logic valid;
    logic drain;
    logic [1:0] halves;
    logic [10:0] addr;
  } acc_op_t;

  acc_op_t stage [STAGES + 1][UNITS];
  logic [UNITS-1:0][UNITS-1:0] forward_q;

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0][7:0] bank_row;
  logic [BANKS-1:0][UNITS-1:0] bank_wsel;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [BANKS-1:0] bank_read_q;

  logic [BANKS-1:0] next_ce;
  logic [BANKS-1:0] next_we;
  logic [BANKS-1:0][7:0] next_row;
  logic [BANKS-1:0][UNITS-1:0] next_wsel;
  logic [BANKS-1:0][1:0] port_claims;

  logic [8:0] clear_count;
  logic [UNITS-1:0][63:0] word_in;
  logic [63:0] pass_d3 [UNITS];
  logic [UNITS-1:0][63:0] unit_word;

  // operation pipeline, stage k holds the op issued k cycles ago
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (!rst_n) begin
        for (int k = 1; k <= STAGES; k++) begin
          stage[k][u].valid <= 1'b0;
        end
      end else begin
        stage[1][u].valid <= issue_valid[u];
        for (int k = 2; k <= STAGES; k++) begin
          stage[k][u].valid <= stage[k-1][u].valid;
        end
      end
      stage[1][u].drain <= (u == 0) && issue_drain;
      stage[1][u].halves <= issue_halves[u];
      stage[1][u].addr <= issue_addr[u];
      for (int k = 2; k <= STAGES; k++) begin
        stage[k][u].drain <= stage[k-1][u].drain;
        stage[k][u].halves <= stage[k-1][u].halves;
        stage[k][u].addr <= stage[k-1][u].addr;
      end
    end
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      stage[0][u].valid = issue_valid[u];
      stage[0][u].drain = (u == 0) && issue_drain;
      stage[0][u].halves = issue_halves[u];
      stage[0][u].addr = issue_addr[u];
    end
  end

  // clear pass after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
    end else if (!clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clearing = !clear_count[8];

  // bank port claims, the A4 write ahead of the A0 read
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_ce[b] = 1'b0;
      next_we[b] = 1'b0;
      next_row[b] = clear_count[7:0];
      next_wsel[b] = '0;
      port_claims[b] = 2'd0;
      if (clearing) begin
        next_ce[b] = 1'b1;
        next_we[b] = 1'b1;
      end
      for (int u = 0; u < UNITS; u++) begin
        if (stage[1][u].valid && stage[1][u].addr[2:0] == 3'(b)) begin
          next_ce[b] = 1'b1;
          next_row[b] = stage[1][u].addr[10:3];
          port_claims[b] = port_claims[b] + 2'd1;
        end
      end
      for (int u = 0; u < UNITS; u++) begin
        if (stage[5][u].valid && stage[5][u].addr[2:0] == 3'(b)) begin
          next_ce[b] = 1'b1;
          next_we[b] = 1'b1;
          next_row[b] = stage[5][u].addr[10:3];
          next_wsel[b][u] = !stage[5][u].drain;
          port_claims[b] = port_claims[b] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      bank_read_q <= '0;
    end else begin
      bank_ce <= next_ce;
      bank_we <= next_we;
      bank_read_q <= bank_ce & ~bank_we;
    end
  end

  // rows and write selects matter only with a bank enabled, so they load only while a port can be claimed
  logic bank_load;
  logic bank_clk;

  always_comb begin
    bank_load = clearing;
    for (int u = 0; u < UNITS; u++) begin
      bank_load = bank_load | stage[1][u].valid | stage[5][u].valid;
    end
  end

  rsu_clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_load),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_row <= next_row;
    bank_wsel <= next_wsel;
  end

  // write data straight from the A4 registers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wdata[b] = '0;
      for (int u = 0; u < UNITS; u++) begin
        bank_wdata[b] = bank_wdata[b] | (bank_wsel[b][u] ? unit_word[u] : 64'd0);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rsu_sram_256x64 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_row[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // forwarding decided in A0 against the words in A3
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      for (int v = 0; v < UNITS; v++) begin
        forward_q[u][v] <= stage[2][u].valid && stage[5][v].valid && stage[5][v].addr == stage[2][u].addr;
      end
    end
  end

  // A1 select into the adder input
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      if (|forward_q[u]) begin
        word_in[u] = '0;
        for (int v = 0; v < UNITS; v++) begin
          word_in[u] = word_in[u] | (forward_q[u][v] ? unit_word[v] : 64'd0);
        end
      end else begin
        word_in[u] = bank_rdata[stage[3][u].addr[2:0]];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (l % 2 == 1) begin
        sum_out[l] = word_in[l / 2][63:32];
      end else if (l + 1 == LANES) begin
        sum_out[l] = stage[3][l / 2].halves[1] ? word_in[l / 2][63:32] : word_in[l / 2][31:0];
      end else begin
        sum_out[l] = word_in[l / 2][31:0];
      end
    end
  end

  // half not updated rides along with the adder, each stage loading only behind a valid op
  for (genvar u = 0; u < UNITS; u++) begin : g_pass
    logic pass_d1_clk;
    logic pass_d2_clk;
    logic pass_d3_clk;

    rsu_clock_gate u_pass_d1_gate (
      .clk(clk),
      .enable(stage[3][u].valid),
      .scan_en(scan_en),
      .gated_clk(pass_d1_clk)
    );

    rsu_clock_gate u_pass_d2_gate (
      .clk(clk),
      .enable(stage[4][u].valid),
      .scan_en(scan_en),
      .gated_clk(pass_d2_clk)
    );

    rsu_clock_gate u_pass_d3_gate (
      .clk(clk),
      .enable(stage[5][u].valid),
      .scan_en(scan_en),
      .gated_clk(pass_d3_clk)
    );

    logic [63:0] d1;
    logic [63:0] d2;
    logic [63:0] d3;

    always_ff @(posedge pass_d1_clk) begin
      d1 <= word_in[u];
    end

    always_ff @(posedge pass_d2_clk) begin
      d2 <= d1;
    end

    always_ff @(posedge pass_d3_clk) begin
      d3 <= d2;
    end

    assign pass_d3[u] = d3;
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      if (2 * u + 1 < LANES) begin
        unit_word[u][31:0] = stage[6][u].halves[0] ? lane_y[2*u] : pass_d3[u][31:0];
        unit_word[u][63:32] = stage[6][u].halves[1] ? lane_y[2*u+1] : pass_d3[u][63:32];
      end else begin
        unit_word[u][31:0] = stage[6][u].halves[0] ? lane_y[2*u] : pass_d3[u][31:0];
        unit_word[u][63:32] = stage[6][u].halves[1] ? lane_y[2*u] : pass_d3[u][63:32];
      end
    end
  end

  // drained words leave after A1
  logic drain_load;
  logic drain_clk;

  assign drain_load = stage[3][0].valid && stage[3][0].drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_load;
    end
  end

  rsu_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_load),
    .scan_en(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_word <= bank_rdata[stage[3][0].addr[2:0]];
  end

  always_comb begin
    active = clearing;
    for (int u = 0; u < UNITS; u++) begin
      for (int k = 1; k <= STAGES; k++) begin
        active = active | stage[k][u].valid;
      end
    end
  end

`ifndef SYNTHESIS
  // Registers power up at random, so the checks start once a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // port and spacing rules
  for (genvar b = 0; b < BANKS; b++) begin : g_port_rules
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) port_claims[b] <= 2'd1)
      else $error("bank %0d: read and write claimed in one cycle", b);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(clearing && port_claims[b] != 2'd0))
      else $error("bank %0d: access during the clear pass", b);
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_spacing_rules
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(stage[3][u].valid && !(|forward_q[u])) || bank_read_q[stage[3][u].addr[2:0]])
      else $error("unit %0d: bank data used without an enabled read", u);
    for (genvar v = 0; v < UNITS; v++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
          !(stage[0][u].valid && stage[1][v].valid && stage[0][u].addr == stage[1][v].addr))
        else $error("word %0h updated one cycle apart", stage[0][u].addr);
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
          !(stage[0][u].valid && stage[2][v].valid && stage[0][u].addr == stage[2][v].addr))
        else $error("word %0h updated two cycles apart", stage[0][u].addr);
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
          !(stage[0][u].valid && stage[4][v].valid && stage[0][u].addr == stage[4][v].addr))
        else $error("word %0h updated four cycles apart", stage[0][u].addr);
      if (u < v) begin : g_same
        assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
            !(stage[0][u].valid && stage[0][v].valid && stage[0][u].addr[2:0] == stage[0][v].addr[2:0]))
          else $error("two units read bank %0d in one cycle", stage[0][u].addr[2:0]);
      end
    end
  end
`endif

endmodule
