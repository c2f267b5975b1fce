// behavioural clock gate for simulation, latch open while the clock is low
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK)
      enable_held = ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
