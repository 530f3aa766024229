// Slice partition: one pixel at a time from the top through address generation, tag check, pending
// queue and issue to the four texel banks and the back half, which returns the filtered result.
// Misses go to the top as line requests, and their lines come back on the fill bus when the pixel
// that missed them reaches the issue stage.
module tmu_slice
  import tmu_slice_pkg::*;
#(
  parameter int PENDING_DEPTH = 16
) (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         px_valid,
  input  logic         px_inval,
  input  logic         px_flush,
  input  logic [1:0]   px_mode,
  input  logic [24:0]  px_u,
  input  logic [24:0]  px_v,
  input  logic [7:0]   px_layer,
  input  logic [31:0]  px_ref,
  input  logic [33:0]  px_base,
  input  logic [15:0]  px_pitch,
  input  logic [14:0]  px_width_m1,
  input  logic [14:0]  px_height_m1,
  input  logic [27:0]  px_layer_stride,
  input  logic [1:0]   px_format,
  input  logic [2:0]   px_compare,
  input  logic [31:0]  px_bias,
  input  logic [5:0]   px_row,
  output logic         px_credit,
  output logic         res_valid,
  output logic [15:0]  res_data,
  output logic [5:0]   res_row,
  input  logic         res_credit,
  output logic         miss_valid,
  output logic [33:0]  miss_addr,
  output logic [3:0]   miss_entry,
  input  logic         miss_credit,
  input  logic         fill_landed_valid,
  input  logic [3:0]   fill_landed_entry,
  output logic         fill_req_valid,
  output logic [3:0]   fill_req_entry,
  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,
  input  logic [511:0] fill_data,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic            flush;
  pixel_t          px_pixel;
  logic            address_valid;
  pixel_t          address_pixel;
  logic            address_take;
  logic            lookup_ready;
  logic            lookup_ready_last;
  logic            lookup_valid;
  logic            lookup_inval;
  logic            lookup_first;
  logic            lookup_last;
  logic [1:0]      lookup_line;
  logic [5:0]      lookup_set;
  tag_carry_save_t lookup_tag;
  sample_t         lookup_sample;
  logic            staging_one_free;
  logic            staging_two_free;
  logic [3:0]      staging_free_entry;
  logic [15:0]     staging_landed;
  logic            queue_room_one;
  logic            queue_room_two;
  logic            allocate;
  logic [3:0]      allocate_entry;
  logic [33:0]     allocate_address;
  logic            pixel_valid;
  pending_t        pixel;
  logic [3:0][7:0] pixel_rows;
  logic            queue_push;
  logic            queue_pop;
  logic            queue_valid;
  pending_t        queue_front;
  logic            release_valid;
  logic [3:0]      release_entry;
  logic [3:0]      bank_enable;
  logic            bank_write;
  logic [3:0][7:0] bank_address;
  logic [511:0]    bank_write_data;
  logic [511:0]    bank_data;
  logic            issue_valid;
  logic            issue_first;
  logic            issue_last;
  logic [1:0]      issue_mode;
  logic [5:0]      issue_row;
  logic [1:0]      issue_format;
  logic [2:0]      issue_compare;
  logic [31:0]     issue_bias;
  logic [31:0]     issue_ref;
  logic [11:0]     issue_slot;
  logic [7:0]      issue_bank_of;
  logic [75:0]     issue_weight;

  // flush register
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      flush <= 1'b0;
    end else begin
      flush <= px_flush;
    end
  end

  // pixel input
  assign px_pixel.inval = px_inval;
  assign px_pixel.mode = px_mode;
  assign px_pixel.u = px_u;
  assign px_pixel.v = px_v;
  assign px_pixel.layer = px_layer;
  assign px_pixel.reference_depth = px_ref;
  assign px_pixel.base = px_base;
  assign px_pixel.pitch = px_pitch;
  assign px_pixel.width_m1 = px_width_m1;
  assign px_pixel.height_m1 = px_height_m1;
  assign px_pixel.layer_stride = px_layer_stride;
  assign px_pixel.format = px_format;
  assign px_pixel.compare = px_compare;
  assign px_pixel.bias = px_bias;
  assign px_pixel.row = px_row;

  tmu_slice_input u_input (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .flush(flush),
    .scan_en(scan_en),
    .px_valid(px_valid),
    .px_pixel(px_pixel),
    .px_credit(px_credit),
    .out_valid(address_valid),
    .out_pixel(address_pixel),
    .out_take(address_take)
  );

  // address generation
  tmu_address u_address (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .flush(flush),
    .scan_en(scan_en),
    .in_valid(address_valid),
    .in_pixel(address_pixel),
    .in_take(address_take),
    .lookup_ready(lookup_ready),
    .lookup_ready_last(lookup_ready_last),
    .lookup_valid(lookup_valid),
    .lookup_inval(lookup_inval),
    .lookup_first(lookup_first),
    .lookup_last(lookup_last),
    .lookup_line(lookup_line),
    .lookup_set(lookup_set),
    .lookup_tag(lookup_tag),
    .lookup_sample(lookup_sample)
  );

  // tag check
  tmu_tag u_tag (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .flush(flush),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_inval(lookup_inval),
    .lookup_first(lookup_first),
    .lookup_last(lookup_last),
    .lookup_line(lookup_line),
    .lookup_set(lookup_set),
    .lookup_tag(lookup_tag),
    .lookup_sample(lookup_sample),
    .lookup_ready(lookup_ready),
    .lookup_ready_last(lookup_ready_last),
    .staging_one_free(staging_one_free),
    .staging_two_free(staging_two_free),
    .staging_free_entry(staging_free_entry),
    .queue_room_one(queue_room_one),
    .queue_room_two(queue_room_two),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .allocate_address(allocate_address),
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .pixel_rows(pixel_rows)
  );

  // staging entries and miss requests
  tmu_staging u_staging (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .flush(flush),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .fill_landed_valid(fill_landed_valid),
    .fill_landed_entry(fill_landed_entry),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .landed(staging_landed),
    .free_entry(staging_free_entry),
    .one_free(staging_one_free),
    .two_free(staging_two_free)
  );

  tmu_miss_queue u_miss_queue (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .scan_en(scan_en),
    .push(allocate),
    .push_address(allocate_address),
    .push_entry(allocate_entry),
    .miss_valid(miss_valid),
    .miss_addr(miss_addr),
    .miss_entry(miss_entry),
    .miss_credit(miss_credit)
  );

  // pending queue and issue
  tmu_pending_queue #(
    .DEPTH(PENDING_DEPTH)
  ) u_pending_queue (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .flush(flush),
    .scan_en(scan_en),
    .push(queue_push),
    .push_entry(pixel),
    .pop(queue_pop),
    .front_valid(queue_valid),
    .front(queue_front),
    .room_one(queue_room_one),
    .room_two(queue_room_two)
  );

  tmu_issue u_issue (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .flush(flush),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel(pixel),
    .pixel_rows(pixel_rows),
    .queue_valid(queue_valid),
    .queue_front(queue_front),
    .queue_push(queue_push),
    .queue_pop(queue_pop),
    .staging_landed(staging_landed),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .fill_req_valid(fill_req_valid),
    .fill_req_entry(fill_req_entry),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .res_credit(res_credit),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_mode(issue_mode),
    .issue_row(issue_row),
    .issue_format(issue_format),
    .issue_compare(issue_compare),
    .issue_bias(issue_bias),
    .issue_ref(issue_ref),
    .issue_slot(issue_slot),
    .issue_bank_of(issue_bank_of),
    .issue_weight(issue_weight)
  );

  // texel banks, quarter b of every line in bank b
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tmu_bank_ram u_bank (
      .clk(clk_smp),
      .enable(bank_enable[b]),
      .write(bank_write),
      .address(bank_address[b]),
      .write_data(bank_write_data[128*b +: 128]),
      .read_data(bank_data[128*b +: 128])
    );
  end

  // back half
  tmu_back u_back (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .flush(flush),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_mode(issue_mode),
    .issue_row(issue_row),
    .issue_format(issue_format),
    .issue_compare(issue_compare),
    .issue_bias(issue_bias),
    .issue_ref(issue_ref),
    .issue_slot(issue_slot),
    .issue_bank_of(issue_bank_of),
    .issue_weight(issue_weight),
    .bank_data(bank_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_row(res_row)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
