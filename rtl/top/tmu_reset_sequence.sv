// Sampler-domain reset sequence.
// A request from the rst_smp_n synchronizer first drops running, which closes the L2 ports and,
// through the shader side's synchronizer, the shader ports. HOLD_OFF cycles after running falls the
// domain's reset asserts. It stays asserted for at least two cycles and for as long as the request
// does, so a pulse of any length gives a whole reset, and running rises one cycle after it ends.
module tmu_reset_sequence #(
  parameter int HOLD_OFF = 8
) (
  input  logic clk,
  input  logic request_n,
  output logic running,
  output logic rst_n
);

  logic                pending;
  logic [HOLD_OFF-2:0] stopped;
  logic                held;
  logic                done;

  // two cycles of reset, and no request left
  assign done = !rst_n & held & request_n;

  // request kept until its reset is done
  always_ff @(posedge clk) begin
    pending <= !request_n | (pending & !done);
    running <= request_n & !pending;
  end

  // Bit k is set once running has been low at k + 1 edges in a row. A long request fills this from
  // any power-up state, so none of these flops needs a reset.
  always_ff @(posedge clk) begin
    stopped[0] <= !running;
    for (int k = 1; k < HOLD_OFF - 1; k++) begin
      stopped[k] <= stopped[k-1] & !running;
    end
  end

  // domain reset
  always_ff @(posedge clk) begin
    rst_n <= !(pending & stopped[HOLD_OFF-2] & !done);
    held <= !rst_n;
  end

endmodule
