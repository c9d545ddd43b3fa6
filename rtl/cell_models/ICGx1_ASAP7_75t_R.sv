// RTL simulation model of the kit's integrated clock gate; netlist simulation uses the kit's own
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_state;

  always_latch begin
    if (!CLK) begin
      open_state = ENA | SE;
    end
  end

  assign GCLK = CLK & open_state;

endmodule
