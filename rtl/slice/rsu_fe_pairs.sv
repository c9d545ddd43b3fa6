module rsu_fe_pairs import rsu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load_valid,
  input  logic [1:0] load_kind,
  input  logic [6:0] load_addr,
  input  logic [127:0] load_data,
  input  logic [2:0] read_request,
  input  logic [2:0][5:0] read_addr,
  output logic [2:0] read_grant,
  output logic [2:0] read_data_valid,
  output logic [255:0] read_data
);

  logic load_half;
  logic write_entry;
  logic read_entry;
  logic merge_pending;
  logic write_merged;
  logic [127:0] low_half;
  logic [5:0] low_addr;
  logic [5:0] memory_addr;
  logic memory_enable;
  logic memory_write;
  logic [127:0] high_half;
  logic low_clk;

  assign load_half = load_valid & (load_kind == LD_PAIR);
  assign write_entry = load_half & load_addr[0];
  assign read_entry = load_half & !load_addr[0];

  // the memory has no write mask, so a low half is held and its entry read; the next cycle writes the
  // whole entry, with the old high half unless the new one arrives in that cycle, so that a packet which
  // ends after a low half still leaves it written
  rsu_clock_gate u_low_gate (
    .clk(clk),
    .enable(read_entry),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= load_data;
    low_addr <= load_addr[6:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= read_entry;
    end
  end

  assign write_merged = merge_pending & !write_entry;
  assign memory_write = write_entry | write_merged;
  assign high_half = write_entry ? load_data : read_data[255:128];

  // fixed priority, lowest index first, writes above all
  always_comb begin
    read_grant = '0;
    if (!memory_write & !read_entry) begin
      if (read_request[0]) begin
        read_grant[0] = 1'b1;
      end else if (read_request[1]) begin
        read_grant[1] = 1'b1;
      end else if (read_request[2]) begin
        read_grant[2] = 1'b1;
      end
    end
  end

  always_comb begin
    if (write_entry | read_entry) begin
      memory_addr = load_addr[6:1];
    end else if (write_merged) begin
      memory_addr = low_addr;
    end else if (read_grant[0]) begin
      memory_addr = read_addr[0];
    end else if (read_grant[1]) begin
      memory_addr = read_addr[1];
    end else begin
      memory_addr = read_addr[2];
    end
  end

  assign memory_enable = memory_write | read_entry | (read_grant != '0);

  rsu_sram_64x256 u_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_addr),
    .wdata({high_half, low_half}),
    .rdata(read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= '0;
    end else begin
      read_data_valid <= read_grant;
    end
  end

`ifndef SYNTHESIS
  // Registers power up at random, so the check starts once a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the loader sends a header between packets, so no low half follows a low half directly, and the
  // tables are loaded only while no run reads them
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(merge_pending & read_entry))
    else $error("pair low half in the cycle after a low half");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !((load_half | merge_pending) & (read_request != '0)))
    else $error("pair table read during a load");
`endif

endmodule
