// Behavioural model of the 64x256 single-port SRAM macro
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];

  // A write returns the old word, as the macro does; a disabled cycle holds the output.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
