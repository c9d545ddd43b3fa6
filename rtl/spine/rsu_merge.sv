module rsu_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] slice_out_valid,
  output logic [3:0] slice_out_ready,
  input  logic [3:0][63:0] slice_out_data,
  input  logic [3:0] slice_out_last,

  output logic sol_valid,
  input  logic sol_ready,
  output logic [255:0] sol_data,
  output logic sol_last,
  output logic holding
);

  logic [3:0] head_valid;
  logic [3:0][255:0] head_data;
  logic [3:0] head_last;
  logic [3:0] release_head;
  logic [3:0] buffer_holding;

  logic [1:0] owner;
  logic locked;
  logic [1:0] pick;
  logic available;
  logic load;
  logic send;
  logic solver_clk;

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    rsu_merge_buffer #(
      .SLICE(i)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .slice_out_valid(slice_out_valid[i]),
      .slice_out_ready(slice_out_ready[i]),
      .slice_out_data(slice_out_data[i]),
      .slice_out_last(slice_out_last[i]),
      .head_valid(head_valid[i]),
      .head_data(head_data[i]),
      .head_last(head_last[i]),
      .release_head(release_head[i]),
      .holding(buffer_holding[i])
    );
  end

  // packet round robin
  always_comb begin
    pick = owner;
    available = head_valid[owner];
    if (!locked) begin
      available = 1'b0;
      for (int step = 4; step >= 1; step--) begin
        if (head_valid[owner + 2'(step)]) begin
          pick = owner + 2'(step);
          available = 1'b1;
        end
      end
    end
  end

  // sol_ready reaches only the enables, and the data comes from registered heads
  assign load = !sol_valid | sol_ready;
  assign send = load & available;
  assign release_head = send ? (4'b0001 << pick) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 2'd3;
      locked <= 1'b0;
    end else if (send) begin
      owner <= pick;
      locked <= !head_last[pick];
    end
  end

  // a run's output is still in the unit
  assign holding = (|buffer_holding) | sol_valid;

  // solver port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol_valid <= 1'b0;
      sol_last <= 1'b0;
    end else if (load) begin
      sol_valid <= available;
      sol_last <= available & head_last[pick];
    end
  end

  // send carries sol_ready from its port, so this enable is timed from the port's budget
  rsu_clock_gate u_solver_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(solver_clk)
  );

  always_ff @(posedge solver_clk) begin
    sol_data <= head_data[pick];
  end

endmodule
