// Request FIFO, shader side.
// Accepted packets are written straight from the port into one of eight entries, and the Gray
// write pointer goes to the sampler side. The sampler side reads an entry through the read mux
// below with its own read address, so only one packet's worth of wires leaves the west column.
// The ready register counts against the synchronized read pointer, which can only lag, so it
// never lets a write overrun an unread entry.
module tmu_request_write (
  input  logic         clk,
  input  logic         shader_rst_n,
  input  logic         sampler_running,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [379:0] req_data,

  output logic [3:0]   write_pointer_gray,
  input  logic [3:0]   read_pointer_gray,
  input  logic [2:0]   read_address,
  output logic [379:0] read_data
);

  logic         rst_n;
  logic         write;
  logic         ready_q;
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   read_pointer_sync_gray;
  logic [3:0]   read_pointer_sync;
  logic [3:0]   occupancy_next;
  logic [379:0] entry [8];

  // Either domain in reset clears this end. The same level gates ready, so that the port is low
  // from the edge at which the reset is first seen.
  assign rst_n = shader_rst_n & sampler_running;

  // ready, an AND of clk_shd flops
  assign req_ready = ready_q & rst_n;
  assign write = req_valid & req_ready;

  // entries
  // An entry's clock runs whenever the write pointer names it and there is room, so that the
  // enable starts from registers only: through req_valid it missed by 250 ps after the tree.
  // A free entry that loads a packet nobody sent is never read, since the sampler side reads
  // only entries below the write pointer.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_clk;
    logic [379:0] packet;

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(ready_q && write_pointer[2:0] == 3'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      packet <= req_data;
    end

    assign entry[e] = packet;
  end

  // read mux, addressed from the sampler side, as an AND-OR of decoded selects
  always_comb begin
    read_data = '0;
    for (int e = 0; e < 8; e++) begin
      read_data = read_data | ({380{read_address == 3'(e)}} & entry[e]);
    end
  end

  // read pointer from the sampler side
  tmu_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(read_pointer_gray),
    .sync_out(read_pointer_sync_gray)
  );

  always_comb begin
    for (int i = 0; i <= 3; i++) begin
      read_pointer_sync[i] = ^(read_pointer_sync_gray >> i);
    end
  end

  // write pointer and ready
  assign write_pointer_next = write_pointer + 4'(write);
  assign occupancy_next = write_pointer_next - read_pointer_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      ready_q <= occupancy_next < 4'd8;
    end
  end

endmodule
