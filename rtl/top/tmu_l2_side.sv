// Back logic on the east column: miss arbiter, L2 ports, staging SRAMs and the fill bus driver.
// The miss queues, L2 request port, staging writes and landed notices reset with the sampler
// domain only; fill requests and lines in flight are flushed by a shader-domain reset too. The L2
// ports close one cycle after running falls, well ahead of the sampler domain's reset.
module tmu_l2_side (
  input  logic         clk_smp,
  input  logic         sampler_rst_n,
  input  logic         shader_rst_n,
  input  logic         running,
  input  logic         scan_en,

  // L2 request and fill ports
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [33:0]  l2_req_addr,
  output logic [5:0]   l2_req_id,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [5:0]   l2_fill_id,
  input  logic [511:0] l2_fill_data,

  // misses from the slices
  input  logic [3:0]   miss_valid,
  input  logic [135:0] miss_addr,
  input  logic [15:0]  miss_entry,
  output logic [3:0]   miss_credit,

  // staged lines to the slices
  output logic [3:0]   fill_landed_valid,
  output logic [3:0]   fill_landed_entry,
  input  logic [3:0]   fill_req_valid,
  input  logic [15:0]  fill_req_entry,
  output logic [3:0]   fill_valid,
  output logic [3:0]   fill_entry,
  output logic [511:0] fill_data
);

  logic ports_open;

  // L2 port enable, a register beside the pins
  always_ff @(posedge clk_smp) begin
    if (!sampler_rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= running;
    end
  end

  tmu_miss_arbiter u_miss_arbiter (
    .clk(clk_smp),
    .rst_n(sampler_rst_n),
    .scan_en(scan_en),
    .port_open(ports_open),
    .miss_valid(miss_valid),
    .miss_addr(miss_addr),
    .miss_entry(miss_entry),
    .miss_credit(miss_credit),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id)
  );

  tmu_fill_staging u_staging (
    .clk(clk_smp),
    .sampler_rst_n(sampler_rst_n),
    .rst_n(sampler_rst_n & shader_rst_n),
    .scan_en(scan_en),
    .port_open(ports_open),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .fill_landed_valid(fill_landed_valid),
    .fill_landed_entry(fill_landed_entry),
    .fill_req_valid(fill_req_valid),
    .fill_req_entry(fill_req_entry),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_data(fill_data)
  );

endmodule
