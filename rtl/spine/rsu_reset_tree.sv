module rsu_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic [3:0] slice_rst_n,
  output logic loader_rst_n,
  output logic merge_rst_n,
  output logic control_rst_n,
  output logic relay_rst_n
);

  logic synced_rst_n;
  logic trunk_rst_n;
  logic spine_rst_n;

  rsu_sync2 u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(synced_rst_n)
  );

  // the slice's own pin register is the last stage of its branch, so the spine branch has one stage more
  always_ff @(posedge clk) begin
    trunk_rst_n <= synced_rst_n;
    slice_rst_n <= {4{trunk_rst_n}};
    spine_rst_n <= trunk_rst_n;
    loader_rst_n <= spine_rst_n;
    merge_rst_n <= spine_rst_n;
    control_rst_n <= spine_rst_n;
    relay_rst_n <= spine_rst_n;
  end

endmodule
