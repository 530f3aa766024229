// Fill relay for a north slice: one more register on the slice's fill bus and landed notices,
// which the floorplan puts in the band under the slice's pins, so that the wire up over the south
// slice has a cycle of its own. As at the staging, a shader-domain reset drops the line in flight
// but not a landed notice, whose staging entry the slice must still free.
module tmu_fill_relay (
  input  logic         clk,
  input  logic         sampler_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_landed_valid,
  input  logic [3:0]   in_landed_entry,
  input  logic         in_valid,
  input  logic [3:0]   in_entry,
  input  logic [511:0] in_data,
  output logic         out_landed_valid,
  output logic [3:0]   out_landed_entry,
  output logic         out_valid,
  output logic [3:0]   out_entry,
  output logic [511:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!sampler_rst_n) begin
      out_landed_valid <= 1'b0;
    end else begin
      out_landed_valid <= in_landed_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_landed_entry <= in_landed_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  tmu_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_entry <= in_entry;
    out_data <= in_data;
  end

endmodule
