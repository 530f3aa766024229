// Miss requests waiting for a credit to the top. The queue has a place for every staging entry, so
// it never fills, and a flush leaves it alone because the staging entries behind its requests stay
// allocated.
module tmu_miss_queue
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [33:0] push_address,
  input  logic [3:0]  push_entry,
  output logic        miss_valid,
  output logic [33:0] miss_addr,
  output logic [3:0]  miss_entry,
  input  logic        miss_credit
);

  localparam int DEPTH = STAGING_ENTRIES;
  localparam int POINTER = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(MISS_CREDITS + 1);

  logic [37:0]        queue [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_after_send;
  logic [CREDIT_BITS-1:0] credits;
  logic               credit_returned;
  logic               send;
  logic               request_clk;

  // queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tmu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [37:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= {push_address, push_entry};
    end

    assign queue[i] = entry;
  end

  // the push arrives late from the tag compare, so it only picks the count
  assign send = count != '0 && credits != '0;
  assign count_after_send = send ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= push ? count_after_send + 1'b1 : count_after_send;
    end
  end

  // request register and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      credit_returned <= 1'b0;
      credits <= CREDIT_BITS'(MISS_CREDITS);
    end else begin
      miss_valid <= send;
      credit_returned <= miss_credit;
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_returned);
    end
  end

  tmu_clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    {miss_addr, miss_entry} <= queue[read_pointer];
  end

endmodule
