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
  logic [127:0] low_half;
  logic [5:0] memory_addr;
  logic memory_enable;
  logic low_clk;

  assign load_half = load_valid & (load_kind == LD_PAIR);
  assign write_entry = load_half & load_addr[0];

  // the memory has no write mask, so the low half waits here for its high half
  rsu_clock_gate u_low_gate (
    .clk(clk),
    .enable(load_half & !load_addr[0]),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= load_data;
  end

  // fixed priority, lowest index first, writes above all
  always_comb begin
    read_grant = '0;
    if (!write_entry) begin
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
    if (write_entry) begin
      memory_addr = load_addr[6:1];
    end else if (read_grant[0]) begin
      memory_addr = read_addr[0];
    end else if (read_grant[1]) begin
      memory_addr = read_addr[1];
    end else begin
      memory_addr = read_addr[2];
    end
  end

  assign memory_enable = write_entry | (read_grant != '0);

  rsu_sram_64x256 u_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(memory_enable),
    .we(write_entry),
    .addr(memory_addr),
    .wdata({load_data, low_half}),
    .rdata(read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= '0;
    end else begin
      read_data_valid <= read_grant;
    end
  end

endmodule
