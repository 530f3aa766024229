// Request FIFO, sampler side.
// The slot register holds a copy of the entry at the read pointer, so it is the FIFO's last entry
// and the descriptor lookup of its packet starts from a register. The packet leaves when dispatch
// takes it: the read pointer moves past it and the head register loads it at the same edge, which
// is edge 0 of the latency budget. The fetch pointer runs one ahead of the read pointer while the
// slot is full, so the slot can refill at the edge at which its packet leaves.
module tmu_request_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic         scan_en,

  input  logic [3:0]   write_pointer_gray,
  output logic [3:0]   read_pointer_gray,
  output logic [2:0]   read_address,
  input  logic [379:0] read_data,

  output logic         slot_valid,
  output logic [379:0] slot_data,
  input  logic         slot_taken,

  output logic         head_valid,
  output logic [379:0] head_data
);

  logic       slot_clk;
  logic       head_clk;
  logic       available;
  logic       fetch;
  logic       load;
  logic [3:0] write_pointer_sync_gray;
  logic [3:0] write_pointer_sync;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] fetch_pointer;

  // write pointer from the shader side
  tmu_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_pointer_gray),
    .sync_out(write_pointer_sync_gray)
  );

  always_comb begin
    for (int i = 0; i <= 3; i++) begin
      write_pointer_sync[i] = ^(write_pointer_sync_gray >> i);
    end
  end

  // slot refill and departure
  // No fetch while the sampler is stopped: the shader side clears its write pointer then, and the
  // entries that the pointer seems to pass are old.
  assign available = running & (write_pointer_sync != fetch_pointer);
  assign load = slot_valid & slot_taken;
  assign fetch = available & (!slot_valid | load);
  assign read_address = fetch_pointer[2:0];

  // pointers
  assign read_pointer_next = read_pointer + 4'(load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      fetch_pointer <= '0;
      slot_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      fetch_pointer <= fetch_pointer + 4'(fetch);
      slot_valid <= fetch | (slot_valid & !load);
      head_valid <= load;
    end
  end

  // slot register
  tmu_clock_gate u_slot_gate (
    .clk(clk),
    .enable(fetch),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= read_data;
  end

  // head register
  tmu_clock_gate u_head_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= slot_data;
  end

endmodule
