module rsu_fe_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // one gate an entry; a push whose enable would be deep leaves the entries on the free clock
  if (GATED) begin : g_gated
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_clk;
      logic [WIDTH-1:0] value;

      rsu_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push & (write_pointer == POINTER_WIDTH'(entry))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end

      assign entries[entry] = value;
    end
  end else begin : g_free
    /* verilator lint_off UNUSEDSIGNAL */
    logic scan_unused;
    assign scan_unused = scan_en;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      if (push) begin
        entries[write_pointer] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(pop);
    end
  end

  assign head = entries[read_pointer];
  assign not_empty = count != '0;

endmodule
