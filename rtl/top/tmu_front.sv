// Sampler front: request FIFO read side, descriptors, dispatch, collector and reorder buffer,
// placed in the south band. A shader-domain reset flushes all of it.
module tmu_front (
  input  logic         clk_smp,
  input  logic         sampler_rst_n,
  input  logic         shader_rst_n,
  input  logic         running,
  input  logic         scan_en,

  // request FIFO crossing
  input  logic [3:0]   request_write_pointer_gray,
  output logic [3:0]   request_read_pointer_gray,
  output logic [2:0]   request_read_address,
  input  logic [379:0] request_read_data,

  // reorder buffer crossing
  output logic [6:0]   rob_write_pointer_gray,
  input  logic [6:0]   rob_read_pointer_gray,
  input  logic         rob_read_clk,
  input  logic         rob_read,
  input  logic [5:0]   rob_read_address,
  output logic [63:0]  rob_read_data,

  // pixels to the slices
  input  logic [3:0]   px_credit,
  output logic [3:0]   px_valid,
  output logic [3:0]   px_inval,
  output logic [3:0]   px_flush,
  output logic [7:0]   px_mode,
  output logic [99:0]  px_u,
  output logic [99:0]  px_v,
  output logic [31:0]  px_layer,
  output logic [127:0] px_ref,
  output logic [579:0] px_descriptor,
  output logic [23:0]  px_row,

  // results from the slices
  input  logic [3:0]   res_valid,
  input  logic [63:0]  res_data,
  input  logic [23:0]  res_row,
  output logic [3:0]   res_credit
);

  logic         rst_n;
  logic         slot_valid;
  logic [379:0] slot_data;
  logic         slot_taken;
  logic         head_valid;
  logic [379:0] head_data;
  logic         lookup_enable;
  logic [23:0]  lookup_index;
  logic [3:0]   lookup_hit;
  logic [579:0] head_descriptor;
  logic         descriptor_write;
  logic [5:0]   descriptor_write_index;
  logic [255:0] descriptor_write_data;

  // flushed by either domain's reset
  assign rst_n = sampler_rst_n & shader_rst_n;

  tmu_request_read u_request_read (
    .clk(clk_smp),
    .rst_n(rst_n),
    .running(running),
    .scan_en(scan_en),
    .write_pointer_gray(request_write_pointer_gray),
    .read_pointer_gray(request_read_pointer_gray),
    .read_address(request_read_address),
    .read_data(request_read_data),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_taken(slot_taken),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  tmu_descriptor_cache u_descriptor_cache (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_enable(lookup_enable),
    .lookup_index(lookup_index),
    .lookup_hit(lookup_hit),
    .head_descriptor(head_descriptor),
    .write(descriptor_write),
    .write_index(descriptor_write_index),
    .write_data(descriptor_write_data)
  );

  tmu_dispatch u_dispatch (
    .clk(clk_smp),
    .rst_n(rst_n),
    .sampler_rst_n(sampler_rst_n),
    .shader_rst_n(shader_rst_n),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_taken(slot_taken),
    .head_valid(head_valid),
    .head_data(head_data),
    .lookup_enable(lookup_enable),
    .lookup_index(lookup_index),
    .lookup_hit(lookup_hit),
    .head_descriptor(head_descriptor),
    .descriptor_write(descriptor_write),
    .descriptor_write_index(descriptor_write_index),
    .descriptor_write_data(descriptor_write_data),
    .rob_read_pointer_gray(rob_read_pointer_gray),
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
    .px_row(px_row)
  );

  tmu_collector u_collector (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_row(res_row),
    .res_credit(res_credit),
    .rob_write_pointer_gray(rob_write_pointer_gray),
    .rob_read_clk(rob_read_clk),
    .rob_read(rob_read),
    .rob_read_address(rob_read_address),
    .rob_read_data(rob_read_data)
  );

endmodule
