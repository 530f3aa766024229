// Request FIFO, sampler side.
// The head register takes the oldest entry whenever it is empty or its packet is taken in the
// same cycle. The edge at which a packet enters the head register is edge 0 of the latency budget.
module tmu_request_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   write_pointer_gray,
  output logic [3:0]   read_pointer_gray,
  output logic [2:0]   read_address,
  input  logic [379:0] read_data,

  output logic         head_valid,
  output logic [379:0] head_data,
  input  logic         head_taken
);

  logic       head_clk;
  logic       not_empty;
  logic       load;
  logic [3:0] write_pointer_sync_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;

  // write pointer from the shader side
  tmu_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_pointer_gray),
    .sync_out(write_pointer_sync_gray)
  );

  assign not_empty = write_pointer_sync_gray != read_pointer_gray;
  assign load = not_empty & (!head_valid | head_taken);

  // read pointer
  assign read_pointer_next = read_pointer + 4'(load);
  assign read_address = read_pointer[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      head_valid <= load | (head_valid & !head_taken);
    end
  end

  // head register
  tmu_clock_gate u_head_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= read_data;
  end

endmodule
