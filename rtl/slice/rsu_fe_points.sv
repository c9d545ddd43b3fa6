module rsu_fe_points import rsu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load_valid,
  input  logic [1:0] load_kind,
  input  logic [8:0] load_addr,
  input  logic [127:0] load_data,
  output logic [511:0] valid_bits,
  input  logic read_enable,
  input  logic [8:0] read_index,
  output logic [112:0] read_record
);

  logic write_record;
  logic clear_host;
  logic [1:0] memory_enable;
  logic [7:0] memory_addr;
  logic [127:0] memory_data [2];
  logic read_upper;
  logic [511:0] host_bits;
  logic host_clk;
  logic valid_clk;

  assign write_record = load_valid & (load_kind == LD_POINT);
  assign clear_host = load_valid & (load_kind == LD_CLEAR);

  // index bit 8 picks the memory; loads and runs never overlap
  assign memory_enable[0] = write_record ? !load_addr[8] : read_enable & !read_index[8];
  assign memory_enable[1] = write_record ? load_addr[8] : read_enable & read_index[8];
  assign memory_addr = write_record ? load_addr[7:0] : read_index[7:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_memory
    rsu_sram_256x128 u_memory (
      .clk(clk),
      .scan_en(scan_en),
      .ce(memory_enable[bank]),
      .we(write_record),
      .addr(memory_addr),
      .wdata(load_data),
      .rdata(memory_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_upper <= read_index[8];
    end
  end

  assign read_record = read_upper ? memory_data[1][112:0] : memory_data[0][112:0];

  // valid and host bits
  rsu_clock_gate u_host_gate (
    .clk(clk),
    .enable(write_record),
    .scan_en(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_bits[load_addr[8:0]] <= load_data[112];
  end

  rsu_clock_gate u_valid_gate (
    .clk(clk),
    .enable(write_record | clear_host | !rst_n),
    .scan_en(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else if (write_record) begin
      valid_bits[load_addr[8:0]] <= 1'b1;
    end else begin
      valid_bits <= valid_bits & (load_addr[0] ? ~host_bits : host_bits);
    end
  end

endmodule
