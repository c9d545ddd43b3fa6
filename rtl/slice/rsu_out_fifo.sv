module rsu_out_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int AW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] store;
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
    if (push) begin
      store[write_pointer] <= push_data;
    end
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
