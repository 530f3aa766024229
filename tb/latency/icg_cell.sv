// Functional model of the ASAP7 clock-gate cell, for simulations outside sign-off
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
