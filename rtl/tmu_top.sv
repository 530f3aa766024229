// Oropesa-TMU top level: four slices, the shader-side crossings, the sampler front and the L2 side.
// Pixel i of every quad goes to slice i. rst_smp_n reaches the sampler domain through a reset
// sequence that stops the ports before the domain's reset asserts, and rst_shd_n is synchronized
// once into each domain: as the shader side's own reset and as the sampler domain's flush.
module tmu_top (
  input  logic                             clk_smp,
  input  logic                             clk_shd,
  input  logic                             rst_smp_n,
  input  logic                             rst_shd_n,

  // shader channel
  input  logic                             shd_req_valid,
  output logic                             shd_req_ready,
  input  logic [379:0]                     shd_req_data,
  output logic                             shd_rsp_valid,
  input  logic                             shd_rsp_ready,
  output logic [63:0]                      shd_rsp_data,

  // L2 ports
  output logic                             l2_req_valid,
  input  logic                             l2_req_ready,
  output logic [33:0]                      l2_req_addr,
  output logic [5:0]                       l2_req_id,
  input  logic                             l2_fill_valid,
  output logic                             l2_fill_ready,
  input  logic [5:0]                       l2_fill_id,
  input  logic [511:0]                     l2_fill_data,

  // scan and test
  input  logic                             scan_en,
  input  logic                             scan_mode,
  input  logic [tmu_pkg::SCAN_CHAINS-1:0]  scan_in,
  output logic [tmu_pkg::SCAN_CHAINS-1:0]  scan_out
);

  logic         sampler_request_n;
  logic         sampler_rst_n;
  logic         sampler_running;
  logic         sampler_shader_rst_n;

  logic [3:0]   request_write_pointer_gray;
  logic [3:0]   request_read_pointer_gray;
  logic [2:0]   request_read_address;
  logic [379:0] request_read_data;
  logic [6:0]   rob_write_pointer_gray;
  logic [6:0]   rob_read_pointer_gray;
  logic         rob_read;
  logic [5:0]   rob_read_address;
  logic [63:0]  rob_read_data;

  logic [3:0]   px_credit;
  logic [3:0]   px_valid;
  logic [3:0]   px_inval;
  logic [3:0]   px_flush;
  logic [7:0]   px_mode;
  logic [99:0]  px_u;
  logic [99:0]  px_v;
  logic [31:0]  px_layer;
  logic [127:0] px_ref;
  logic [579:0] px_descriptor;
  logic [23:0]  px_row;
  logic [3:0]   res_valid;
  logic [63:0]  res_data;
  logic [23:0]  res_row;
  logic [3:0]   res_credit;
  logic [3:0]   miss_valid;
  logic [135:0] miss_addr;
  logic [15:0]  miss_entry;
  logic [3:0]   miss_credit;
  logic [3:0]   fill_landed_valid;
  logic [3:0]   fill_landed_entry;
  logic [3:0]   fill_req_valid;
  logic [15:0]  fill_req_entry;
  logic [3:0]   fill_valid;
  logic [3:0]   fill_entry;
  logic [511:0] fill_data;
  logic [3:2]   relay_landed_valid;
  logic [7:0]   relay_landed_entry;
  logic [3:2]   relay_fill_valid;
  logic [7:0]   relay_fill_entry;
  logic [1023:0] relay_fill_data;

  // Sampler-domain resets, in the south band. Nothing else in the sampler domain sees either reset
  // port: sampler_rst_n resets it and sampler_shader_rst_n flushes it.
  tmu_reset_sync u_reset_sampler (
    .clk(clk_smp),
    .async_rst_n(rst_smp_n),
    .scan_mode(scan_mode),
    .sync_rst_n(sampler_request_n)
  );

  tmu_reset_sequence #(
    .HOLD_OFF(8)
  ) u_reset_sequence (
    .clk(clk_smp),
    .request_n(sampler_request_n),
    .running(sampler_running),
    .rst_n(sampler_rst_n)
  );

  // The flush lasts at least eight cycles, so that the shader side's pointers are already clear
  // when the pointer synchronizers of this domain sample them again.
  tmu_reset_sync #(
    .MIN_CYCLES(8)
  ) u_reset_shader_in_sampler (
    .clk(clk_smp),
    .async_rst_n(rst_shd_n),
    .scan_mode(scan_mode),
    .sync_rst_n(sampler_shader_rst_n)
  );

  // west column
  tmu_shader_side u_shader_side (
    .clk_shd(clk_shd),
    .rst_shd_n(rst_shd_n),
    .running(sampler_running),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .shd_req_valid(shd_req_valid),
    .shd_req_ready(shd_req_ready),
    .shd_req_data(shd_req_data),
    .shd_rsp_valid(shd_rsp_valid),
    .shd_rsp_ready(shd_rsp_ready),
    .shd_rsp_data(shd_rsp_data),
    .request_write_pointer_gray(request_write_pointer_gray),
    .request_read_pointer_gray(request_read_pointer_gray),
    .request_read_address(request_read_address),
    .request_read_data(request_read_data),
    .rob_write_pointer_gray(rob_write_pointer_gray),
    .rob_read_pointer_gray(rob_read_pointer_gray),
    .rob_read(rob_read),
    .rob_read_address(rob_read_address),
    .rob_read_data(rob_read_data)
  );

  // south band
  tmu_front u_front (
    .clk_smp(clk_smp),
    .sampler_rst_n(sampler_rst_n),
    .shader_rst_n(sampler_shader_rst_n),
    .running(sampler_running),
    .scan_en(scan_en),
    .request_write_pointer_gray(request_write_pointer_gray),
    .request_read_pointer_gray(request_read_pointer_gray),
    .request_read_address(request_read_address),
    .request_read_data(request_read_data),
    .rob_write_pointer_gray(rob_write_pointer_gray),
    .rob_read_pointer_gray(rob_read_pointer_gray),
    .rob_read_clk(clk_shd),
    .rob_read(rob_read),
    .rob_read_address(rob_read_address),
    .rob_read_data(rob_read_data),
    .px_credit(px_credit),
    .px_valid(px_valid),
    .px_inval(px_inval),
    .px_flush(px_flush),
    .px_mode(px_mode),
    .px_u(px_u),
    .px_v(px_v),
    .px_layer(px_layer),
    .px_ref(px_ref),
    .px_descriptor(px_descriptor),
    .px_row(px_row),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_row(res_row),
    .res_credit(res_credit)
  );

  // east column
  tmu_l2_side u_l2_side (
    .clk_smp(clk_smp),
    .sampler_rst_n(sampler_rst_n),
    .shader_rst_n(sampler_shader_rst_n),
    .running(sampler_running),
    .scan_en(scan_en),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .miss_valid(miss_valid),
    .miss_addr(miss_addr),
    .miss_entry(miss_entry),
    .miss_credit(miss_credit),
    .fill_landed_valid(fill_landed_valid),
    .fill_landed_entry(fill_landed_entry),
    .fill_req_valid(fill_req_valid),
    .fill_req_entry(fill_req_entry),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_data(fill_data)
  );

  // Slices. Pixel s's descriptor fields sit at [145s+144:145s], from base up to bias.
  tmu_slice u_slice0 (
    .clk_smp(clk_smp),
    .rst_smp_n(sampler_rst_n),
    .px_valid(px_valid[0]),
    .px_inval(px_inval[0]),
    .px_flush(px_flush[0]),
    .px_mode(px_mode[1:0]),
    .px_u(px_u[24:0]),
    .px_v(px_v[24:0]),
    .px_layer(px_layer[7:0]),
    .px_ref(px_ref[31:0]),
    .px_base(px_descriptor[33:0]),
    .px_pitch(px_descriptor[49:34]),
    .px_width_m1(px_descriptor[64:50]),
    .px_height_m1(px_descriptor[79:65]),
    .px_layer_stride(px_descriptor[107:80]),
    .px_format(px_descriptor[109:108]),
    .px_compare(px_descriptor[112:110]),
    .px_bias(px_descriptor[144:113]),
    .px_row(px_row[5:0]),
    .px_credit(px_credit[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[15:0]),
    .res_row(res_row[5:0]),
    .res_credit(res_credit[0]),
    .miss_valid(miss_valid[0]),
    .miss_addr(miss_addr[33:0]),
    .miss_entry(miss_entry[3:0]),
    .miss_credit(miss_credit[0]),
    .fill_landed_valid(fill_landed_valid[0]),
    .fill_landed_entry(fill_landed_entry),
    .fill_req_valid(fill_req_valid[0]),
    .fill_req_entry(fill_req_entry[3:0]),
    .fill_valid(fill_valid[0]),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .scan_en(scan_en),
    .scan_in(scan_in[9:0]),
    .scan_out(scan_out[9:0])
  );

  tmu_slice u_slice1 (
    .clk_smp(clk_smp),
    .rst_smp_n(sampler_rst_n),
    .px_valid(px_valid[1]),
    .px_inval(px_inval[1]),
    .px_flush(px_flush[1]),
    .px_mode(px_mode[3:2]),
    .px_u(px_u[49:25]),
    .px_v(px_v[49:25]),
    .px_layer(px_layer[15:8]),
    .px_ref(px_ref[63:32]),
    .px_base(px_descriptor[178:145]),
    .px_pitch(px_descriptor[194:179]),
    .px_width_m1(px_descriptor[209:195]),
    .px_height_m1(px_descriptor[224:210]),
    .px_layer_stride(px_descriptor[252:225]),
    .px_format(px_descriptor[254:253]),
    .px_compare(px_descriptor[257:255]),
    .px_bias(px_descriptor[289:258]),
    .px_row(px_row[11:6]),
    .px_credit(px_credit[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[31:16]),
    .res_row(res_row[11:6]),
    .res_credit(res_credit[1]),
    .miss_valid(miss_valid[1]),
    .miss_addr(miss_addr[67:34]),
    .miss_entry(miss_entry[7:4]),
    .miss_credit(miss_credit[1]),
    .fill_landed_valid(fill_landed_valid[1]),
    .fill_landed_entry(fill_landed_entry),
    .fill_req_valid(fill_req_valid[1]),
    .fill_req_entry(fill_req_entry[7:4]),
    .fill_valid(fill_valid[1]),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .scan_en(scan_en),
    .scan_in(scan_in[19:10]),
    .scan_out(scan_out[19:10])
  );

  // North slices take the fill bus and the landed notices through a relay each
  tmu_fill_relay u_fill_relay2 (
    .clk(clk_smp),
    .sampler_rst_n(sampler_rst_n),
    .rst_n(sampler_rst_n & sampler_shader_rst_n),
    .scan_en(scan_en),
    .in_landed_valid(fill_landed_valid[2]),
    .in_landed_entry(fill_landed_entry),
    .in_valid(fill_valid[2]),
    .in_entry(fill_entry),
    .in_data(fill_data),
    .out_landed_valid(relay_landed_valid[2]),
    .out_landed_entry(relay_landed_entry[3:0]),
    .out_valid(relay_fill_valid[2]),
    .out_entry(relay_fill_entry[3:0]),
    .out_data(relay_fill_data[511:0])
  );

  tmu_fill_relay u_fill_relay3 (
    .clk(clk_smp),
    .sampler_rst_n(sampler_rst_n),
    .rst_n(sampler_rst_n & sampler_shader_rst_n),
    .scan_en(scan_en),
    .in_landed_valid(fill_landed_valid[3]),
    .in_landed_entry(fill_landed_entry),
    .in_valid(fill_valid[3]),
    .in_entry(fill_entry),
    .in_data(fill_data),
    .out_landed_valid(relay_landed_valid[3]),
    .out_landed_entry(relay_landed_entry[7:4]),
    .out_valid(relay_fill_valid[3]),
    .out_entry(relay_fill_entry[7:4]),
    .out_data(relay_fill_data[1023:512])
  );

  tmu_slice u_slice2 (
    .clk_smp(clk_smp),
    .rst_smp_n(sampler_rst_n),
    .px_valid(px_valid[2]),
    .px_inval(px_inval[2]),
    .px_flush(px_flush[2]),
    .px_mode(px_mode[5:4]),
    .px_u(px_u[74:50]),
    .px_v(px_v[74:50]),
    .px_layer(px_layer[23:16]),
    .px_ref(px_ref[95:64]),
    .px_base(px_descriptor[323:290]),
    .px_pitch(px_descriptor[339:324]),
    .px_width_m1(px_descriptor[354:340]),
    .px_height_m1(px_descriptor[369:355]),
    .px_layer_stride(px_descriptor[397:370]),
    .px_format(px_descriptor[399:398]),
    .px_compare(px_descriptor[402:400]),
    .px_bias(px_descriptor[434:403]),
    .px_row(px_row[17:12]),
    .px_credit(px_credit[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[47:32]),
    .res_row(res_row[17:12]),
    .res_credit(res_credit[2]),
    .miss_valid(miss_valid[2]),
    .miss_addr(miss_addr[101:68]),
    .miss_entry(miss_entry[11:8]),
    .miss_credit(miss_credit[2]),
    .fill_landed_valid(relay_landed_valid[2]),
    .fill_landed_entry(relay_landed_entry[3:0]),
    .fill_req_valid(fill_req_valid[2]),
    .fill_req_entry(fill_req_entry[11:8]),
    .fill_valid(relay_fill_valid[2]),
    .fill_entry(relay_fill_entry[3:0]),
    .fill_data(relay_fill_data[511:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[29:20]),
    .scan_out(scan_out[29:20])
  );

  tmu_slice u_slice3 (
    .clk_smp(clk_smp),
    .rst_smp_n(sampler_rst_n),
    .px_valid(px_valid[3]),
    .px_inval(px_inval[3]),
    .px_flush(px_flush[3]),
    .px_mode(px_mode[7:6]),
    .px_u(px_u[99:75]),
    .px_v(px_v[99:75]),
    .px_layer(px_layer[31:24]),
    .px_ref(px_ref[127:96]),
    .px_base(px_descriptor[468:435]),
    .px_pitch(px_descriptor[484:469]),
    .px_width_m1(px_descriptor[499:485]),
    .px_height_m1(px_descriptor[514:500]),
    .px_layer_stride(px_descriptor[542:515]),
    .px_format(px_descriptor[544:543]),
    .px_compare(px_descriptor[547:545]),
    .px_bias(px_descriptor[579:548]),
    .px_row(px_row[23:18]),
    .px_credit(px_credit[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[63:48]),
    .res_row(res_row[23:18]),
    .res_credit(res_credit[3]),
    .miss_valid(miss_valid[3]),
    .miss_addr(miss_addr[135:102]),
    .miss_entry(miss_entry[15:12]),
    .miss_credit(miss_credit[3]),
    .fill_landed_valid(relay_landed_valid[3]),
    .fill_landed_entry(relay_landed_entry[7:4]),
    .fill_req_valid(fill_req_valid[3]),
    .fill_req_entry(fill_req_entry[15:12]),
    .fill_valid(relay_fill_valid[3]),
    .fill_entry(relay_fill_entry[7:4]),
    .fill_data(relay_fill_data[1023:512]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:30]),
    .scan_out(scan_out[39:30])
  );

  // the top's own chains, tied low until scan is inserted
  assign scan_out[tmu_pkg::SCAN_CHAINS-1:4*tmu_pkg::SLICE_CHAINS] = '0;

endmodule
