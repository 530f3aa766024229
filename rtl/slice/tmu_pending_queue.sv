// Pending pixels behind the issue stage, in order
module tmu_pending_queue
  import tmu_slice_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic     clk,
  input  logic     rst_n,
  input  logic     flush,
  input  logic     scan_en,
  input  logic     push,
  input  pending_t push_entry,
  input  logic     pop,
  output logic     front_valid,
  output pending_t front,
  output logic     room_one,
  output logic     room_two
);

  localparam int POINTER = $clog2(DEPTH);

  pending_t           queue [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tmu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    pending_t entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_entry;
    end

    assign queue[i] = entry;
  end

  assign front_valid = count != '0;
  assign front = queue[read_pointer];
  assign room_one = count <= (POINTER+1)'(DEPTH - 1);
  assign room_two = count <= (POINTER+1)'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

endmodule
