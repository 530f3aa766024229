// L2 fabric model: serves line requests from the case's memory after a set or random latency
module tmu_l2_model
  import tmu_tb_pkg::*;
(
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         rst_shd_n,
  input  logic         scan_mode,

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [33:0]  l2_req_addr,
  input  logic [5:0]   l2_req_id,
  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [5:0]   l2_fill_id,
  output logic [511:0] l2_fill_data,

  input  int           epoch,
  input  logic         after_phase,
  input  logic         invalidate_seen,
  input  logic         hold_late_fills,
  input  logic         hold_requests,
  output int           outstanding_count,
  output logic         burst_active,
  output int           requests_taken,
  output int           fills_given,
  output int           late_requests,
  output int           errors
);

  // requests made before a shader reset may still be sent for this long after it
  localparam int LATE_REQUEST_CYCLES = 64;
  // The last epoch of a reset run's second case is a burst that needs more lines in every slice than
  // it has staging entries. Its fills come back this late, so every slice must reach all 16 of its IDs
  // outstanding at once, which fails if a reset left an entry allocated for good.
  localparam int BURST_LATENCY = 200;
  localparam int SLICE_IDS = 16;
  // with hold_late_fills, no fill is offered during a shader reset and for this long after it, so
  // that every staging entry that the reset finds waiting gets its fill after the flush
  localparam int LATE_FILL_CYCLES = 24;

  string test;
  settings_t settings;
  string next_name;
  logic last_after_phase;
  int fixed_latency;
  int stall_every;
  int stall_length;
  logic [31:0] random_state;

  // memories of the first and second case, keyed by {epoch, line address}
  logic [511:0] first_memory [logic [37:0]];
  logic [511:0] second_memory [logic [37:0]];
  logic [551:0] line_words [0:MAX_LINES-1];
  logic [31:0] counts [0:4];

  // last line requested by each slice in each set, for the refetch check
  logic [33:0] last_line [0:3][0:63];
  logic last_known [0:3][0:63];

  // outstanding requests by staging ID
  logic pending [0:63];
  logic [511:0] pending_data [0:63];
  longint pending_due [0:63];
  longint pending_order [0:63];

  longint cycle;
  int shd_quiet_cycles;
  int stall_left;
  int before_epoch;
  int second_events;
  int burst_peak [0:3];

  // request channel as seen at the previous edge
  logic last_req_valid;
  logic last_req_ready;
  logic [33:0] last_req_addr;
  logic [5:0] last_req_id;
  logic last_in_reset;

  // driven values, applied a skew after the edge
  logic req_ready_q;
  logic fill_valid_q;
  logic [5:0] fill_id_q;
  logic [511:0] fill_data_q;
  logic req_ready_skewed;
  logic fill_valid_skewed;

  assign #(DRIVE_SKEW_NS) req_ready_skewed = req_ready_q;
  assign #(DRIVE_SKEW_NS) fill_valid_skewed = fill_valid_q;
  assign #(DRIVE_SKEW_NS) l2_fill_id = fill_id_q;
  assign #(DRIVE_SKEW_NS) l2_fill_data = fill_data_q;

  // The fabric shares rst_smp_n and stops at once. It stays stopped until the block's L2 ports
  // have dropped, because after a short pulse the block may still offer transfers for a few edges
  // and then forget them in its own reset.
  logic fabric_reset;
  int fall_edges;
  int rise_edges;

  assign l2_req_ready = req_ready_skewed & !fabric_reset;
  assign l2_fill_valid = fill_valid_skewed & !fabric_reset;

  always @(negedge rst_smp_n) begin
    if (!scan_mode) begin
      fabric_reset = 1'b1;
      fall_edges = 0;
    end
  end

  always @(posedge rst_smp_n) begin
    rise_edges = 0;
  end

  task automatic report_error(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: L2 side: %s", $realtime, message);
  endtask

  task automatic fail_now(input string message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  task automatic load_lines(input string folder, input bit second);
    int line_count;
    logic [37:0] key;
    foreach (counts[i]) begin
      counts[i] = 32'd0;
    end
    if (!file_exists({folder, "/counts.hex"}) || !file_exists({folder, "/lines.hex"})) begin
      fail_now({"case files missing in ", folder});
    end
    $readmemh({folder, "/counts.hex"}, counts);
    line_count = int'(counts[2]);
    if (second) begin
      second_events = int'(counts[3]);
    end
    if (line_count > MAX_LINES) begin
      fail_now({"too many lines in ", folder});
    end
    if (line_count > 0) begin
      $readmemh({folder, "/lines.hex"}, line_words, 0, line_count - 1);
    end
    for (int i = 0; i < line_count; i++) begin
      key = {line_words[i][551:548], line_words[i][545:512]};
      if (second) begin
        second_memory[key] = line_words[i][511:0];
      end else begin
        first_memory[key] = line_words[i][511:0];
      end
    end
  endtask

  // the entry with the greatest epoch not above the given one
  function automatic bit find_line(input bit second, input logic [33:0] address, input int at_epoch, output logic [511:0] line);
    logic [37:0] key;
    line = '0;
    // line entries carry 4-bit epochs, so a later epoch reads as 15
    for (int e = (at_epoch > 15) ? 15 : at_epoch; e >= 0; e--) begin
      key = {4'(e), address};
      if (second && second_memory.exists(key)) begin
        line = second_memory[key];
        return 1'b1;
      end
      if (!second && first_memory.exists(key)) begin
        line = first_memory[key];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic take_request(input logic [33:0] address, input logic [5:0] id);
    logic [511:0] line;
    bit found;
    int latency;
    if (pending[id]) begin
      report_error($sformatf("ID %0d requested again (line %h) while its fill is outstanding", id, address));
    end
    check_refetch(address, id);
    found = find_line(after_phase, address, epoch, line);
    if (!found && after_phase && settings.reset_kind == 2'(RESET_SHD) && shd_quiet_cycles < LATE_REQUEST_CYCLES) begin
      // a miss made before the shader reset and sent after it
      found = find_line(1'b0, address, before_epoch, line);
      late_requests++;
    end
    if (!found) begin
      report_error($sformatf("request for line %h (ID %0d), which the case does not list", address, id));
    end
    random_state = next_random(random_state);
    latency = int'(settings.latency_min);
    if (settings.latency_max > settings.latency_min) begin
      latency += int'(random_state % (32'(settings.latency_max) - 32'(settings.latency_min) + 32'd1));
    end
    if (in_burst()) begin
      latency = BURST_LATENCY;
    end
    pending[id] = 1'b1;
    pending_data[id] = line;
    pending_due[id] = cycle + longint'(latency);
    pending_order[id] = requests_taken;
    requests_taken++;
  endtask

  // A line is evicted only by a miss in its own set, so a slice that asks for the line it asked for
  // last in that set lost a resident line, or missed it twice. Misses of one slice reach the port in
  // pixel order. Invalidates and resets clear lines at instants the bench cannot see, so the check
  // stops at the first invalidate and starts afresh after a reset.
  task automatic check_refetch(input logic [33:0] address, input logic [5:0] id);
    int slice_index;
    int set_index;
    slice_index = int'(id[5:4]);
    set_index = int'(address[5:0] ^ address[11:6]);
    if (invalidate_seen || shd_quiet_cycles < LATE_REQUEST_CYCLES) begin
      return;
    end
    if (last_known[slice_index][set_index] && last_line[slice_index][set_index] == address) begin
      report_error($sformatf("slice %0d requested line %h again with no other miss in its set %0d in between",
                             slice_index, address, set_index));
    end
    last_line[slice_index][set_index] = address;
    last_known[slice_index][set_index] = 1'b1;
  endtask

  task automatic forget_lines();
    for (int s = 0; s < 4; s++) begin
      for (int set_index = 0; set_index < 64; set_index++) begin
        last_known[s][set_index] = 1'b0;
        last_line[s][set_index] = '0;
      end
    end
  endtask

  // next fill: the oldest due request, or a random due one
  task automatic choose_fill();
    int due [0:63];
    int due_count;
    int pick;
    due_count = 0;
    for (int id = 0; id < 64; id++) begin
      due[id] = 0;
      if (pending[id] && pending_due[id] <= cycle) begin
        due[due_count] = id;
        due_count++;
      end
    end
    if (due_count == 0) begin
      return;
    end
    pick = due[0];
    if (settings.random_order) begin
      random_state = next_random(random_state);
      pick = due[random_state % 32'(due_count)];
    end else begin
      for (int i = 1; i < due_count; i++) begin
        if (pending_order[due[i]] < pending_order[pick]) begin
          pick = due[i];
        end
      end
    end
    fill_valid_q = 1'b1;
    fill_id_q = 6'(pick);
    fill_data_q = pending_data[pick];
  endtask

  task automatic drop_outstanding();
    for (int id = 0; id < 64; id++) begin
      pending[id] = 1'b0;
    end
    fill_valid_q = 1'b0;
  endtask

  // random back-pressure, with a long stall now and then that backs the miss queues up
  task automatic draw_req_ready();
    random_state = next_random(random_state);
    if (hold_requests || (settings.stall_every != 16'd0
                          && cycle % longint'(settings.stall_every) < longint'(settings.stall_length))) begin
      req_ready_q = 1'b0;
    end else if (settings.l2_ready_pct >= 8'd100) begin
      req_ready_q = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      req_ready_q = 1'b0;
    end else if (percent_of(random_state) == 0) begin
      random_state = next_random(random_state);
      stall_left = 30 + int'(random_state % 32'd100);
      req_ready_q = 1'b0;
    end else begin
      random_state = next_random(random_state);
      req_ready_q = percent_of(random_state) < int'(settings.l2_ready_pct);
    end
  endtask

  function automatic bit reset_run();
    return settings.reset_kind == 2'(RESET_SMP) || settings.reset_kind == 2'(RESET_SHD);
  endfunction

  function automatic bit in_burst();
    return reset_run() && after_phase && second_events > 0 && epoch >= second_events;
  endfunction

  // peak of outstanding IDs of each slice in the burst after the last reset
  task automatic track_burst();
    int count;
    if (!rst_smp_n || !rst_shd_n) begin
      foreach (burst_peak[s]) begin
        burst_peak[s] = 0;
      end
    end
    if (!in_burst()) begin
      return;
    end
    for (int s = 0; s < 4; s++) begin
      count = 0;
      for (int entry = 0; entry < SLICE_IDS; entry++) begin
        count += int'(pending[SLICE_IDS * s + entry]);
      end
      if (count > burst_peak[s]) begin
        burst_peak[s] = count;
      end
    end
  endtask

  task automatic check_burst();
    if (!reset_run()) begin
      return;
    end
    if (second_events == 0) begin
      report_error("the second case has no burst after its last event");
      return;
    end
    $display("burst: peak outstanding IDs by slice %0d %0d %0d %0d", burst_peak[0], burst_peak[1], burst_peak[2], burst_peak[3]);
    for (int s = 0; s < 4; s++) begin
      if (burst_peak[s] < SLICE_IDS) begin
        report_error($sformatf("slice %0d had at most %0d of its %0d staging IDs outstanding in the burst", s, burst_peak[s], SLICE_IDS));
      end
    end
  endtask

  function automatic int count_outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 64; id++) begin
      count += int'(pending[id]);
    end
    return count;
  endfunction

  initial begin
    errors = 0;
    fabric_reset = 1'b0;
    fall_edges = RUN_AFTER_FALL_EDGE + 2;
    rise_edges = RUN_AFTER_RISE_EDGE + 2;
    fixed_latency = 0;
    outstanding_count = 0;
    burst_active = 1'b0;
    cycle = 0;
    requests_taken = 0;
    fills_given = 0;
    late_requests = 0;
    shd_quiet_cycles = 0;
    stall_left = 0;
    before_epoch = 0;
    second_events = 0;
    foreach (burst_peak[s]) begin
      burst_peak[s] = 0;
    end
    forget_lines();
    last_req_valid = 1'b0;
    last_req_ready = 1'b0;
    last_req_addr = '0;
    last_req_id = '0;
    last_in_reset = 1'b1;
    req_ready_q = 1'b0;
    fill_valid_q = 1'b0;
    fill_id_q = '0;
    fill_data_q = '0;
    for (int id = 0; id < 64; id++) begin
      pending[id] = 1'b0;
      pending_data[id] = '0;
      pending_due[id] = 0;
      pending_order[id] = 0;
    end
    test = "";
    void'($value$plusargs("test=%s", test));
    settings = run_settings(test);
    if ($value$plusargs("latency=%d", fixed_latency)) begin
      settings.latency_min = 8'(fixed_latency);
      settings.latency_max = 8'(fixed_latency);
    end
    if ($value$plusargs("stall_every=%d", stall_every)) begin
      settings.stall_every = 16'(stall_every);
    end
    if ($value$plusargs("stall_length=%d", stall_length)) begin
      settings.stall_length = 8'(stall_length);
    end
    random_state = name_seed(test);
    void'($value$plusargs("seed=%d", random_state));
    random_state = next_random(random_state ^ 32'hc2b2_ae35);
    next_name = then_name();
    last_after_phase = 1'b0;
    if (settings.known) begin
      load_lines(first_case(test), 1'b0);
      if (settings.reset_kind != 2'(RESET_NONE)) begin
        load_lines(second_case(), 1'b1);
      end else if (next_name != "") begin
        load_lines({case_root(), "/", next_name}, 1'b1);
      end
    end
  end

  always @(posedge clk_smp) begin
    logic request_ready;
    logic fill_valid;
    request_ready = l2_req_ready;
    fill_valid = l2_fill_valid;
    cycle++;
    if (!after_phase) begin
      before_epoch = epoch;
    end

    // Every line request of the first case was served before the next case starts, and every one
    // of the next case comes after the bench's invalidate, so the refetch check starts afresh.
    if (after_phase && !last_after_phase && next_name != "") begin
      forget_lines();
    end
    last_after_phase = after_phase;

    // The block's ports are low from the specification's edge after rst_smp_n falls and while it
    // stays asserted. l2_fill_ready is high again one edge after the sampler runs again.
    if (fall_edges <= RUN_AFTER_FALL_EDGE + 1) begin
      fall_edges++;
    end
    if (rise_edges <= RUN_AFTER_RISE_EDGE + 1) begin
      rise_edges++;
    end
    if (!scan_mode && (fall_edges == L2_DROP_EDGE + 1 || (!rst_smp_n && fall_edges > L2_DROP_EDGE))) begin
      if (l2_req_valid) begin
        report_error($sformatf("l2_req_valid high at clk_smp edge %0d after rst_smp_n fell", fall_edges));
      end
      if (l2_fill_ready) begin
        report_error($sformatf("l2_fill_ready high at clk_smp edge %0d after rst_smp_n fell", fall_edges));
      end
    end
    if (fabric_reset && rst_smp_n && !l2_req_valid && !l2_fill_ready) begin
      fabric_reset = 1'b0;
    end

    if (fabric_reset) begin
      drop_outstanding();
      forget_lines();
      last_in_reset = 1'b1;
    end else begin
      // request channel
      if (l2_req_valid && request_ready) begin
        take_request(l2_req_addr, l2_req_id);
      end
      if (!last_in_reset && last_req_valid && !last_req_ready) begin
        if (!l2_req_valid) begin
          report_error("l2_req_valid fell before the request was taken");
        end else if (l2_req_addr != last_req_addr || l2_req_id != last_req_id) begin
          report_error("l2_req_addr or l2_req_id changed before the request was taken");
        end
      end
      last_req_valid = l2_req_valid;
      last_req_ready = request_ready;
      last_req_addr = l2_req_addr;
      last_req_id = l2_req_id;
      last_in_reset = 1'b0;

      // fill channel
      if (!l2_fill_ready && !scan_mode && rise_edges > RUN_AFTER_RISE_EDGE + 1
          && fall_edges > RUN_AFTER_FALL_EDGE + 1) begin
        report_error("l2_fill_ready low outside a sampler reset");
      end
      if (fill_valid && l2_fill_ready) begin
        pending[fill_id_q] = 1'b0;
        fill_valid_q = 1'b0;
        fills_given++;
      end
      if (!fill_valid_q && !(hold_late_fills && shd_quiet_cycles < LATE_FILL_CYCLES)) begin
        choose_fill();
      end

      draw_req_ready();
    end
    track_burst();

    if (!rst_shd_n && !scan_mode) begin
      shd_quiet_cycles = 0;
      forget_lines();
    end else begin
      shd_quiet_cycles++;
    end
    outstanding_count <= count_outstanding();
    burst_active <= in_burst();
  end

endmodule
