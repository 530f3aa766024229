// Shader side of the request FIFO and of the reorder buffer, placed in the west column.
// The sampler domain is seen only through its running flag. While that or this side's own reset
// is low, both ports are held low and the crossing pointers are cleared.
module tmu_shader_side (
  input  logic         clk_shd,
  input  logic         rst_shd_n,
  input  logic         running,
  input  logic         scan_mode,
  input  logic         scan_en,

  // shader request channel
  input  logic         shd_req_valid,
  output logic         shd_req_ready,
  input  logic [379:0] shd_req_data,

  // shader response channel
  output logic         shd_rsp_valid,
  input  logic         shd_rsp_ready,
  output logic [63:0]  shd_rsp_data,

  // request FIFO crossing
  output logic [3:0]   request_write_pointer_gray,
  input  logic [3:0]   request_read_pointer_gray,
  input  logic [2:0]   request_read_address,
  output logic [379:0] request_read_data,

  // reorder buffer crossing
  input  logic [6:0]   rob_write_pointer_gray,
  output logic [6:0]   rob_read_pointer_gray,
  output logic         rob_read,
  output logic [5:0]   rob_read_address,
  input  logic [63:0]  rob_read_data
);

  logic shader_rst_n;
  logic sampler_running;

  // Own reset, at least four cycles long, so that the sampler side's pointers are already clear
  // when the synchronizers here sample them again.
  tmu_reset_sync #(
    .MIN_CYCLES(4)
  ) u_reset_shader (
    .clk(clk_shd),
    .async_rst_n(rst_shd_n),
    .scan_mode(scan_mode),
    .sync_rst_n(shader_rst_n)
  );

  // The running flag is a level, so its synchronizer needs no reset: it follows the flag two
  // edges after power-up.
  tmu_sync #(
    .WIDTH(1)
  ) u_running_sync (
    .clk(clk_shd),
    .rst_n(1'b1),
    .async_in(running),
    .sync_out(sampler_running)
  );

  tmu_request_write u_request_write (
    .clk(clk_shd),
    .shader_rst_n(shader_rst_n),
    .sampler_running(sampler_running),
    .scan_en(scan_en),
    .req_valid(shd_req_valid),
    .req_ready(shd_req_ready),
    .req_data(shd_req_data),
    .write_pointer_gray(request_write_pointer_gray),
    .read_pointer_gray(request_read_pointer_gray),
    .read_address(request_read_address),
    .read_data(request_read_data)
  );

  tmu_response_read u_response_read (
    .clk(clk_shd),
    .shader_rst_n(shader_rst_n),
    .sampler_running(sampler_running),
    .scan_en(scan_en),
    .rob_write_pointer_gray(rob_write_pointer_gray),
    .rob_read_pointer_gray(rob_read_pointer_gray),
    .rob_read(rob_read),
    .rob_read_address(rob_read_address),
    .rob_read_data(rob_read_data),
    .rsp_valid(shd_rsp_valid),
    .rsp_ready(shd_rsp_ready),
    .rsp_data(shd_rsp_data)
  );

endmodule
