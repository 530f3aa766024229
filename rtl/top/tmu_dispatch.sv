// Decode and lockstep dispatch.
// The packet in the request FIFO's slot leaves when dispatch takes it: a quad once all four of its
// descriptors are found, every slice has a pixel credit and its reorder-buffer row has been read
// by the shader side, an invalidate once the credits are there. Descriptor writes execute from the
// slot and leave at once, as do reserved packets. A quad or invalidate that left at edge 0 has its
// coordinates moved and enters the dispatch register at edge 1, and nothing stops it in between.
module tmu_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sampler_rst_n,
  input  logic         shader_rst_n,
  input  logic         scan_en,

  input  logic         slot_valid,
  input  logic [379:0] slot_data,
  output logic         slot_taken,

  input  logic         head_valid,
  input  logic [379:0] head_data,

  output logic         lookup_enable,
  output logic [23:0]  lookup_index,
  input  logic [3:0]   lookup_hit,
  input  logic [579:0] head_descriptor,

  output logic         descriptor_write,
  output logic [5:0]   descriptor_write_index,
  output logic [255:0] descriptor_write_data,

  input  logic [6:0]   rob_read_pointer_gray,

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
  output logic [23:0]  px_row
);

  logic [1:0]  kind;
  logic        is_quad;
  logic        is_inval;
  logic        credit_ok;
  logic        quad_send;
  logic        send;
  logic [3:0]  credit_return;
  logic [3:0]  credit_count [4];
  logic [6:0]  sequence_number;
  logic [6:0]  rob_read_pointer_sync_gray;
  logic [6:0]  rob_read_pointer;
  logic [6:0]  rows_used;
  logic        row_free;
  logic [1:0]  head_kind;
  logic [1:0]  head_mode;
  logic        head_send;
  logic [5:0]  head_row;
  logic [24:0] offset;

  // slot packet kind
  assign kind = slot_data[379:378];
  assign is_quad = slot_valid && kind == tmu_pkg::KIND_QUAD;
  assign is_inval = slot_valid && kind == tmu_pkg::KIND_INVAL;

  // descriptor lookups
  assign lookup_enable = is_quad;

  for (genvar p = 0; p < 4; p++) begin : g_index
    assign lookup_index[6*p +: 6] = slot_data[94*p+88 +: 6];
  end

  // descriptor write, executed as it leaves the slot
  assign descriptor_write = slot_valid && kind == tmu_pkg::KIND_DESC;
  assign descriptor_write_index = slot_data[261:256];
  assign descriptor_write_data = slot_data[255:0];

  // send and take
  assign credit_ok = credit_count[0] != 0 && credit_count[1] != 0 && credit_count[2] != 0
                     && credit_count[3] != 0;
  assign quad_send = is_quad & (&lookup_hit) & credit_ok & row_free;
  assign send = quad_send | (is_inval & credit_ok);

  // descriptor writes and reserved packets both have kind[0] set
  assign slot_taken = send | (slot_valid & kind[0]);

  // pixel credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= px_credit;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[s] <= 4'(tmu_pkg::PX_CREDITS);
      end else begin
        credit_count[s] <= credit_count[s] - 4'(send) + 4'(credit_return[s]);
      end
    end
  end

  // reorder-buffer rows read by the shader side
  tmu_sync #(
    .WIDTH(7)
  ) u_rob_read_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(rob_read_pointer_gray),
    .sync_out(rob_read_pointer_sync_gray)
  );

  always_comb begin
    for (int i = 0; i <= 6; i++) begin
      rob_read_pointer[i] = ^(rob_read_pointer_sync_gray >> i);
    end
  end

  // Row free is registered one cycle ahead against a read pointer that can only lag, so it is
  // never optimistic. Both compares are made before the send is known, which then picks one.
  assign rows_used = sequence_number - rob_read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
      row_free <= 1'b1;
    end else begin
      sequence_number <= sequence_number + 7'(quad_send);
      row_free <= quad_send ? rows_used < 7'd63 : rows_used < 7'd64;
    end
  end

  // row of the quad in the head register
  always_ff @(posedge clk) begin
    head_row <= sequence_number[5:0];
  end

  // head packet, sent at edge 1
  assign head_kind = head_data[379:378];
  assign head_mode = head_data[377:376];
  assign head_send = head_valid & !head_kind[0];

  // 3x3 moves by a whole texel, every other mode by half a texel
  assign offset = head_mode == tmu_pkg::MODE_PCF3 ? 25'd256 : 25'd128;

  // dispatch registers, one per slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        register_clk;
    logic [23:0] u;
    logic [23:0] v;

    assign u = head_data[94*s +: 24];
    assign v = head_data[94*s+24 +: 24];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        px_valid[s] <= 1'b0;
      end else begin
        px_valid[s] <= head_send;
      end
    end

    always_ff @(posedge clk) begin
      if (!sampler_rst_n) begin
        px_flush[s] <= 1'b1;
      end else begin
        px_flush[s] <= !shader_rst_n;
      end
    end

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(head_send),
      .test_enable(scan_en),
      .gated_clk(register_clk)
    );

    // offset subtract in s16.8, without overflow
    always_ff @(posedge register_clk) begin
      px_inval[s] <= head_kind[1];
      px_mode[2*s +: 2] <= head_mode;
      px_u[25*s +: 25] <= {u[23], u} - offset;
      px_v[25*s +: 25] <= {v[23], v} - offset;
      px_layer[8*s +: 8] <= head_data[94*s+48 +: 8];
      px_ref[32*s +: 32] <= head_data[94*s+56 +: 32];
      px_descriptor[145*s +: 145] <= head_descriptor[145*s +: 145];
      px_row[6*s +: 6] <= head_row;
    end
  end

endmodule
