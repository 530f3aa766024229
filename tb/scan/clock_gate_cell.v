// Clock-gate cell model for netlist simulation; the platform's Liberty gives no function for it
module clock_gate_cell (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
