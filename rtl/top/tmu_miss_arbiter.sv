// Miss queues and the L2 request port.
// Each slice's misses are written straight from its port into a queue of MISS_CREDITS entries.
// The queues are served round-robin into the L2 request register, which holds its request until
// l2_req_ready takes it; a credit goes back to a slice as its entry leaves. While the port is closed
// the register keeps its request, since the ready that the fabric shows then takes nothing.
module tmu_miss_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic [3:0]   miss_valid,
  input  logic [135:0] miss_addr,
  input  logic [15:0]  miss_entry,
  output logic [3:0]   miss_credit,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [33:0]  l2_req_addr,
  output logic [5:0]   l2_req_id
);

  localparam int DEPTH = tmu_pkg::MISS_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [3:0]  waiting;
  logic [37:0] head [4];
  logic [1:0]  last;
  logic [1:0]  grant;
  logic        advance;
  logic        issue;
  logic [3:0]  pop;
  logic        request_valid;
  logic        request_clk;

  // queues
  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic [37:0]             entry [DEPTH];
    logic [POINTER_BITS-1:0] write_address;
    logic [POINTER_BITS-1:0] read_address;
    logic [POINTER_BITS:0]   count;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [37:0] miss;

      tmu_clock_gate u_gate (
        .clk(clk),
        .enable(miss_valid[s] && write_address == POINTER_BITS'(e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        miss <= {miss_addr[34*s +: 34], miss_entry[4*s +: 4]};
      end

      assign entry[e] = miss;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_address <= '0;
        read_address <= '0;
        count <= '0;
        miss_credit[s] <= 1'b0;
      end else begin
        write_address <= write_address + POINTER_BITS'(miss_valid[s]);
        read_address <= read_address + POINTER_BITS'(pop[s]);
        count <= count + (POINTER_BITS+1)'(miss_valid[s]) - (POINTER_BITS+1)'(pop[s]);
        miss_credit[s] <= pop[s];
      end
    end

    assign waiting[s] = count != 0;
    assign head[s] = entry[read_address];
  end

  // round robin from the slice after the last one served
  always_comb begin
    grant = last;
    for (int k = 4; k >= 1; k--) begin
      if (waiting[2'(last + 2'(k))]) begin
        grant = 2'(last + 2'(k));
      end
    end
  end

  assign advance = !request_valid | (port_open & l2_req_ready);
  assign issue = advance & (|waiting);
  assign pop = issue ? 4'(1) << grant : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      last <= 2'd3;
    end else begin
      request_valid <= issue | !advance;
      if (issue) begin
        last <= grant;
      end
    end
  end

  // L2 request register
  tmu_clock_gate u_request_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_req_addr <= head[grant][37:4];
    l2_req_id <= {grant, head[grant][3:0]};
  end

  // valid, an AND of two clk_smp flops
  assign l2_req_valid = request_valid & port_open;

endmodule
