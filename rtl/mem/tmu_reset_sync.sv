// Reset synchronizer: asserts at once, releases after two edges of clk.
// scan_mode holds the reset inactive so that the domain can shift.
module tmu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic release_n;
  logic stage1;

  assign release_n = async_rst_n | scan_mode;

  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      stage1 <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      sync_rst_n <= stage1;
    end
  end

endmodule
