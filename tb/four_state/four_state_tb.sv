// Four-state run of tmu_top from power-up through reset, idle and a little traffic
`timescale 1ns / 1ps
module four_state_tb;

  localparam real SMP_PERIOD = 0.888;
  localparam real SHD_PERIOD = 1.0;
  localparam int RESET_CYCLES = 20;
  // Edges after the reset's fall, counted from 1, from which the specification has the ports
  // low. Before them a port may still show its power-up state.
  localparam int SMP_PORTS_LOW_EDGE = 5;
  localparam int SHD_PORTS_LOW_EDGE = 3;
  localparam int IDLE_CYCLES = 60;
  localparam int FILL_LATENCY = 12;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_PACKETS = 256;
  localparam int MAX_LINES = 1024;
  localparam int MAX_REPORTS = 10;

  logic         clk_smp;
  logic         clk_shd;
  logic         rst_smp_n;
  logic         rst_shd_n;
  logic         shd_req_valid;
  logic         shd_req_ready;
  logic [379:0] shd_req_data;
  logic         shd_rsp_valid;
  logic         shd_rsp_ready;
  logic [63:0]  shd_rsp_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [33:0]  l2_req_addr;
  logic [5:0]   l2_req_id;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [5:0]   l2_fill_id;
  logic [511:0] l2_fill_data;
  logic [55:0]  scan_out;

  logic [31:0]  counts [5];
  logic [379:0] packets [MAX_PACKETS];
  logic [551:0] lines [MAX_LINES];
  int           packet_count;
  int           quad_count;
  int           line_count;

  logic         reset_seen;
  int           smp_edges;
  int           shd_edges;
  logic         traffic;
  int           checks;
  int           unknowns;
  int           in_reset_high;
  int           sent;
  int           responses;
  int           requests;
  int           fills;
  int           missing_lines;
  int           smp_cycle;
  int           fill_due [64];
  logic [33:0]  fill_address [64];
  logic [63:0]  fill_pending;

  tmu_top dut (
    .clk_smp(clk_smp),
    .clk_shd(clk_shd),
    .rst_smp_n(rst_smp_n),
    .rst_shd_n(rst_shd_n),
    .shd_req_valid(shd_req_valid),
    .shd_req_ready(shd_req_ready),
    .shd_req_data(shd_req_data),
    .shd_rsp_valid(shd_rsp_valid),
    .shd_rsp_ready(shd_rsp_ready),
    .shd_rsp_data(shd_rsp_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(56'd0),
    .scan_out(scan_out)
  );

  // clocks, apart in phase
  initial begin
    clk_smp = 1'b0;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  initial begin
    clk_shd = 1'b0;
    #0.31;
    forever #(SHD_PERIOD / 2) clk_shd = ~clk_shd;
  end

  // One check of a port group: unknown is an error once the reset has reached the port, and so
  // is a ready or valid that is high while a reset behind it is asserted.
  task automatic check(input string name, input logic [63:0] value, input bit known_needed,
                       input bit low_needed);
    checks++;
    if (known_needed && $isunknown(value)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $display("%0.3f ns: %s is unknown (%b)", $realtime, name, value);
      end
    end else if (low_needed && value != 0) begin
      in_reset_high++;
      if (in_reset_high <= MAX_REPORTS) begin
        $display("%0.3f ns: %s is high in reset", $realtime, name);
      end
    end
  endtask

  // shader side ports at each shader edge
  always @(posedge clk_shd) begin
    shd_edges += reset_seen;
    if (shd_edges >= SHD_PORTS_LOW_EDGE) begin
      check("shd_req_ready", 64'(shd_req_ready), 1'b1, !rst_smp_n || !rst_shd_n);
      check("shd_rsp_valid", 64'(shd_rsp_valid), 1'b1, !rst_smp_n || !rst_shd_n);
      check("scan_out[55:50]", 64'(scan_out[55:50]), 1'b1, 1'b0);
      if (shd_rsp_valid === 1'b1) begin
        check("shd_rsp_data", shd_rsp_data, 1'b1, 1'b0);
      end
    end
  end

  // sampler side ports at each sampler edge
  always @(posedge clk_smp) begin
    smp_edges += reset_seen;
    if (smp_edges >= SMP_PORTS_LOW_EDGE) begin
      check("l2_req_valid", 64'(l2_req_valid), 1'b1, !rst_smp_n);
      check("l2_fill_ready", 64'(l2_fill_ready), 1'b1, !rst_smp_n);
      check("scan_out[49:0]", 64'(scan_out[49:0]), 1'b1, 1'b0);
      if (l2_req_valid === 1'b1) begin
        check("l2_req_addr", 64'(l2_req_addr), 1'b1, 1'b0);
        check("l2_req_id", 64'(l2_req_id), 1'b1, 1'b0);
      end
    end
  end

  // shader channel: packets in order, responses taken on most cycles
  always @(posedge clk_shd) begin
    if (shd_req_valid && shd_req_ready === 1'b1) begin
      sent++;
    end
    if (shd_rsp_valid === 1'b1 && shd_rsp_ready) begin
      responses++;
    end
    shd_req_valid <= traffic && sent < packet_count;
    shd_req_data <= sent < packet_count ? packets[sent] : '0;
    shd_rsp_ready <= $urandom_range(3) != 0;
  end

  // L2: every request taken, its fill returned after a fixed latency from the case's lines
  always @(posedge clk_smp) begin
    smp_cycle++;
    if (l2_req_valid === 1'b1) begin
      requests++;
      fill_pending[l2_req_id] <= 1'b1;
      fill_address[l2_req_id] <= l2_req_addr;
      fill_due[l2_req_id] <= smp_cycle + FILL_LATENCY;
    end
    if (l2_fill_valid && l2_fill_ready === 1'b1) begin
      fills++;
      fill_pending[l2_fill_id] <= 1'b0;
      l2_fill_valid <= 1'b0;
    end else if (!l2_fill_valid) begin
      for (int id = 0; id < 64; id++) begin
        if (fill_pending[id] && fill_due[id] <= smp_cycle) begin
          l2_fill_valid <= 1'b1;
          l2_fill_id <= 6'(id);
          l2_fill_data <= line_data(fill_address[id]);
          break;
        end
      end
    end
  end

  function automatic logic [511:0] line_data(input logic [33:0] address);
    for (int i = 0; i < line_count; i++) begin
      if (lines[i][547:512] == {2'b0, address} && lines[i][551:548] == 4'd0) begin
        return lines[i][511:0];
      end
    end
    missing_lines++;
    return '0;
  endfunction

  // case files
  task automatic load_case();
    string folder;
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FOUR_STATE FAIL: no +case=FOLDER");
      $finish;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    packet_count = counts[0];
    quad_count = counts[1];
    line_count = counts[2];
    if ($isunknown(counts[0]) || packet_count > MAX_PACKETS || line_count > MAX_LINES || counts[3] != 0) begin
      $display("FOUR_STATE FAIL: case %s is unreadable, too large or has events", folder);
      $finish;
    end
    $readmemh({folder, "/requests.hex"}, packets, 0, packet_count - 1);
    $readmemh({folder, "/lines.hex"}, lines, 0, line_count - 1);
  endtask

  task automatic wait_shader_cycles(input int count);
    repeat (count) @(posedge clk_shd);
  endtask

  initial begin
    load_case();
    reset_seen = 1'b0;
    smp_edges = 0;
    shd_edges = 0;
    traffic = 1'b0;
    checks = 0;
    unknowns = 0;
    in_reset_high = 0;
    sent = 0;
    responses = 0;
    requests = 0;
    fills = 0;
    missing_lines = 0;
    smp_cycle = 0;
    fill_pending = '0;
    shd_req_valid = 1'b0;
    shd_req_data = '0;
    shd_rsp_ready = 1'b0;
    l2_req_ready = 1'b1;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;

    // Both resets start high and are asserted between clock edges, so that every register
    // begins unknown. They are held longer than the specification's power-up minimum and
    // released apart, each between the edges of both clocks.
    rst_smp_n = 1'b1;
    rst_shd_n = 1'b1;
    #0.2;
    rst_smp_n = 1'b0;
    rst_shd_n = 1'b0;
    reset_seen = 1'b1;
    wait_shader_cycles(RESET_CYCLES);
    #0.13;
    rst_shd_n = 1'b1;
    wait_shader_cycles(3);
    #0.41;
    rst_smp_n = 1'b1;

    // idle, a little traffic, idle again
    wait_shader_cycles(IDLE_CYCLES);
    traffic = 1'b1;
    for (int cycle = 0; cycle < WATCHDOG_CYCLES && responses < quad_count; cycle++) begin
      @(posedge clk_shd);
    end
    traffic = 1'b0;
    wait_shader_cycles(IDLE_CYCLES);

    $display("%0d packets sent, %0d of %0d responses, %0d line requests, %0d fills", sent, responses,
             quad_count, requests, fills);
    if (unknowns == 0 && in_reset_high == 0 && missing_lines == 0 && sent == packet_count
        && responses == quad_count && quad_count > 0) begin
      $display("FOUR_STATE PASS: %0d port checks", checks);
    end else begin
      $display("FOUR_STATE FAIL: %0d port checks, %0d unknown, %0d high in reset, %0d lines missing", checks,
               unknowns, in_reset_high, missing_lines);
    end
    $finish;
  end

endmodule
