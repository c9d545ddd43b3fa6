// simulation model: a write overwrites the word, and read data follows the edge of an enabled cycle
module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

  // random start, as the macro has after power-up
  initial begin
    for (int i = 0; i < 64; i++) begin
      for (int b = 0; b < 256; b += 32) begin
        mem[i][b +: 32] = $urandom;
      end
    end
    rd_out = {8{$urandom}};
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
