// Decode and lockstep dispatch of the head packet.
// A quad leaves when all four of its descriptors are found, every slice has a pixel credit and its
// reorder-buffer row has been read by the shader side; an invalidate needs only the credits.
// Descriptor writes and reserved packets are taken at once. The dispatch register loads at edge 1
// with one pixel and its descriptor fields for each slice, and the row is the quad's sequence
// number modulo 64.
module tmu_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sampler_rst_n,
  input  logic         shader_rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [379:0] head_data,
  output logic         head_taken,

  output logic         lookup_enable,
  output logic [23:0]  lookup_index,
  input  logic [3:0]   lookup_hit,
  input  logic [579:0] lookup_descriptor,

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

  logic [1:0] kind;
  logic       is_quad;
  logic       is_inval;
  logic       credit_ok;
  logic       quad_send;
  logic       send;
  logic [3:0] credit_return;
  logic [3:0] credit_count [4];
  logic [6:0] sequence_number;
  logic [6:0] sequence_next;
  logic [6:0] rob_read_pointer_sync_gray;
  logic [6:0] rob_read_pointer;
  logic [6:0] rows_used_next;
  logic       row_free;

  // packet kind
  assign kind = head_data[379:378];
  assign is_quad = head_valid && kind == tmu_pkg::KIND_QUAD;
  assign is_inval = head_valid && kind == tmu_pkg::KIND_INVAL;

  // descriptor lookups
  assign lookup_enable = is_quad;

  for (genvar p = 0; p < 4; p++) begin : g_index
    assign lookup_index[6*p +: 6] = head_data[94*p+88 +: 6];
  end

  // descriptor write, executed as it leaves the head
  assign descriptor_write = head_valid && kind == tmu_pkg::KIND_DESC;
  assign descriptor_write_index = head_data[261:256];
  assign descriptor_write_data = head_data[255:0];

  // send and take
  assign credit_ok = credit_count[0] != 0 && credit_count[1] != 0 && credit_count[2] != 0
                     && credit_count[3] != 0;
  assign quad_send = is_quad & (&lookup_hit) & credit_ok & row_free;
  assign send = quad_send | (is_inval & credit_ok);

  // descriptor writes and reserved packets both have kind[0] set
  assign head_taken = send | (head_valid & kind[0]);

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
  // never optimistic and keeps the row compare off the send path.
  assign sequence_next = sequence_number + 7'(quad_send);
  assign rows_used_next = sequence_next - rob_read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
      row_free <= 1'b1;
    end else begin
      sequence_number <= sequence_next;
      row_free <= rows_used_next < 7'd64;
    end
  end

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
        px_valid[s] <= send;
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
      .enable(send),
      .test_enable(scan_en),
      .gated_clk(register_clk)
    );

    // half-texel subtract, u' = u - 0.5 in s16.8
    always_ff @(posedge register_clk) begin
      px_inval[s] <= kind[1];
      px_mode[2*s +: 2] <= head_data[377:376];
      px_u[25*s +: 25] <= {u[23], u} - 25'd128;
      px_v[25*s +: 25] <= {v[23], v} - 25'd128;
      px_layer[8*s +: 8] <= head_data[94*s+48 +: 8];
      px_ref[32*s +: 32] <= head_data[94*s+56 +: 32];
      px_descriptor[145*s +: 145] <= lookup_descriptor[145*s +: 145];
      px_row[6*s +: 6] <= sequence_number[5:0];
    end
  end

endmodule
