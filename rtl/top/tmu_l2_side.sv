// Back logic on the east column: miss arbiter, L2 ports, staging SRAMs and the fill bus driver.
// The miss queues, L2 request port, staging writes and landed notices reset with the sampler
// domain only; fill requests and lines in flight are flushed by a shader-domain reset too.
module tmu_l2_side (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         rst_shd_n,
  input  logic         scan_mode,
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

  logic sampler_rst_n;
  logic shader_rst_n;

  // Synchronizers beside the L2 pins, so that the gated ready and valid outputs stay short
  tmu_reset_sync u_reset_sampler (
    .clk(clk_smp),
    .async_rst_n(rst_smp_n),
    .scan_mode(scan_mode),
    .sync_rst_n(sampler_rst_n)
  );

  tmu_reset_sync u_reset_shader_in_sampler (
    .clk(clk_smp),
    .async_rst_n(rst_shd_n),
    .scan_mode(scan_mode),
    .sync_rst_n(shader_rst_n)
  );

  tmu_miss_arbiter u_miss_arbiter (
    .clk(clk_smp),
    .rst_n(sampler_rst_n),
    .scan_en(scan_en),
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
