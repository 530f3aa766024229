// Reset synchronizer for both edges: a pulse catcher and two plain stages.
// The catcher is cleared at once by the reset and set again by the first edge after the release,
// so even a pulse shorter than a clock period is held until sync_stage1 samples it. The output
// asserts and releases only at edges of clk, and once asserted it stays so for at least
// MIN_CYCLES cycles. The catcher is the one flop with an asynchronous clear and the only one that
// is not a scan flop. scan_mode holds its clear inactive.
module tmu_reset_sync #(
  parameter int MIN_CYCLES = 1
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic clear_n;
  logic catcher;
  logic sync_stage1;
  logic sync_stage2;

  assign clear_n = async_rst_n | scan_mode;

  // pulse catcher
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      catcher <= 1'b0;
    end else begin
      catcher <= 1'b1;
    end
  end

  // two stages without reset
  always_ff @(posedge clk) begin
    sync_stage1 <= catcher;
    sync_stage2 <= sync_stage1;
  end

  // Minimum length. Bit k of asserted is set once the output has been low at k + 1 edges in a row,
  // and the output is held low until the last bit is set.
  if (MIN_CYCLES > 1) begin : g_stretch
    logic [MIN_CYCLES-1:0] asserted;

    always_ff @(posedge clk) begin
      asserted[0] <= !sync_rst_n;
      for (int k = 1; k < MIN_CYCLES; k++) begin
        asserted[k] <= asserted[k-1] & !sync_rst_n;
      end
    end

    assign sync_rst_n = sync_stage2 & !(asserted[0] & !asserted[MIN_CYCLES-1]);
  end else begin : g_plain
    assign sync_rst_n = sync_stage2;
  end

endmodule
