// simulation model: a write overwrites the word, and read data follows the edge of an enabled cycle
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // random start, as the macro has after power-up
  initial begin
    for (int i = 0; i < 256; i++) begin
      for (int b = 0; b < 128; b += 32) begin
        mem[i][b +: 32] = $urandom;
      end
    end
    rd_out = {4{$urandom}};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
