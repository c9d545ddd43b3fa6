module rsu_merge_buffer #(
  parameter int SLICE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic slice_out_valid,
  output logic slice_out_ready,
  input  logic [63:0] slice_out_data,
  input  logic slice_out_last,

  output logic head_valid,
  output logic [255:0] head_data,
  output logic head_last,
  input  logic release_head,
  output logic holding
);

  localparam logic [3:0] SLOTS = 4'd8;

  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_last;
  logic [1:0] ready_delay;
  logic accept;

  logic [1:0][255:0] beats;
  logic [1:0] beats_last;
  logic [1:0] full;
  logic write_select;
  logic [1:0] quarter;
  logic read_select;
  logic [3:0] used;
  logic [3:0] claimed;
  logic packet_head;
  logic [63:0] stored_beat;

  // slice pin registers
  // no reset, because the slice's out_valid register is reset on the same edge
  always_ff @(posedge clk) begin
    beat_valid <= slice_out_valid;
    beat_data <= slice_out_data;
    beat_last <= slice_out_last;
  end

  // the slice moves a beat when its own copy of out_ready is high, which is the spine's
  // out_ready of two cycles before the beat reaches beat_valid here
  assign accept = beat_valid & ready_delay[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[0], slice_out_ready};
    end
  end

  // ready credit
  assign claimed = used + 4'(accept) + 4'(ready_delay[0]) + 4'(slice_out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_out_ready <= 1'b0;
    end else begin
      slice_out_ready <= claimed < SLOTS;
    end
  end

  // the slice leaves the slice-number bits of its headers (251:250) at zero
  always_comb begin
    stored_beat = beat_data;
    if (packet_head & (quarter == 2'd3)) begin
      stored_beat[59:58] = 2'(SLICE);
    end
  end

  // assembly of solver beats
  // a gate for each quarter, so that a slice beat clocks only the 64 flops it writes
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar part = 0; part < 4; part++) begin : g_quarter
      logic quarter_clk;
      logic [63:0] quarter_data;

      rsu_clock_gate u_quarter_gate (
        .clk(clk),
        .enable(accept & (write_select == 1'(entry)) & (quarter == 2'(part))),
        .scan_en(scan_en),
        .gated_clk(quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        quarter_data <= stored_beat;
      end

      assign beats[entry][part * 64 +: 64] = quarter_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (accept & (write_select == 1'(entry))) begin
        beats_last[entry] <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      packet_head <= 1'b1;
      write_select <= 1'b0;
      quarter <= '0;
      read_select <= 1'b0;
      used <= '0;
    end else begin
      if (accept & (quarter == 2'd3)) begin
        packet_head <= beat_last;
        full[write_select] <= 1'b1;
        write_select <= !write_select;
      end
      if (release_head) begin
        full[read_select] <= 1'b0;
        read_select <= !read_select;
      end
      quarter <= quarter + 2'(accept);
      used <= used + 4'(accept) - (release_head ? 4'd4 : 4'd0);
    end
  end

  assign head_valid = full[read_select];
  assign holding = beat_valid | (used != '0);
  assign head_data = beats[read_select];
  assign head_last = beats_last[read_select];

endmodule
