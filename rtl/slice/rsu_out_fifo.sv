module rsu_out_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [AW-1:0] read_pointer;
  logic [AW-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (AW+1)'(push) - (AW+1)'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_store
    logic store_load;
    logic store_clk;

    assign store_load = push && write_pointer == AW'(entry);

    rsu_clock_gate u_store_gate (
      .clk(clk),
      .enable(store_load),
      .scan_en(scan_en),
      .gated_clk(store_clk)
    );

    logic [WIDTH-1:0] store_word;

    always_ff @(posedge store_clk) begin
      store_word <= push_data;
    end

    assign store[entry] = store_word;
  end

  assign head = store[read_pointer];
  assign empty = count == '0;

`ifndef SYNTHESIS
  // Registers power up at random, so the checks start once a reset has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && count == (AW+1)'(DEPTH)))
    else $error("output fifo overflow");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && empty))
    else $error("output fifo underflow");
`endif

endmodule
