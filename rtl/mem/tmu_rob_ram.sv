// Reorder buffer: 64 rows of 64 bits, written on one clock and read on another
module tmu_rob_ram (
  input  logic        write_clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_ram (
    .wclk(write_clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
