// Shader side of the bench: streams a case's packets and checks every response in order
module tmu_shader_agent
  import tmu_tb_pkg::*;
(
  input  logic         clk_shd,
  input  logic         rst_smp_n,
  input  logic         rst_shd_n,
  input  logic         scan_mode,
  input  logic         start,
  input  logic         hold_finish,
  input  logic         hold_write,
  input  logic [5:0]   held_index,

  output logic         shd_req_valid,
  input  logic         shd_req_ready,
  output logic [379:0] shd_req_data,
  input  logic         shd_rsp_valid,
  output logic         shd_rsp_ready,
  input  logic [63:0]  shd_rsp_data,

  output int           epoch,
  output logic         after_phase,
  output logic         invalidate_seen,
  output int           responses_taken,
  output int           response_count,
  output int           writes_accepted,
  output logic [5:0]   last_write_index,
  output logic         done,
  output int           errors
);

  typedef enum logic [2:0] {
    WAIT_START,
    SEND,
    DRAIN,
    FINISH,
    IN_RESET,
    CLEAR,
    DONE
  } state_t;

  localparam int TAIL_CYCLES = 300;
  localparam int STALL_LIMIT = 20000;

  string test;
  string next_name;
  settings_t settings;
  logic [31:0] random_state;

  // case data
  logic [31:0] counts [0:4];
  logic [379:0] requests [0:MAX_PACKETS-1];
  logic [63:0] responses [0:MAX_RESPONSES-1];
  logic [31:0] events [0:MAX_EVENTS-1];
  int request_count;
  int event_count;
  int warmup_count;

  // stream state
  state_t state;
  int packet_index;
  int event_index;
  int quads_sent;
  int gap_left;
  int tail_left;
  int stall_cycles;
  int stall_left;
  longint cycle;
  longint start_cycle;
  longint first_measured_cycle;
  longint last_measured_cycle;

  // drain run: time spans at the response port by missing pixel position
  real smp_period_ns;
  real phase_start_ns;
  real drain_span_ns [4];
  int drain_steps [4];
  real phase_span_ns [4];
  int phase_steps [4];

  // response channel as seen at the previous edge
  logic last_rsp_valid;
  logic last_rsp_ready;
  logic [63:0] last_rsp_data;
  logic last_in_reset;

  // driven values, applied a skew after the edge
  logic req_valid_q;
  logic [379:0] req_data_q;
  logic rsp_ready_q;
  logic req_valid_skewed;
  logic rsp_ready_skewed;
  logic core_running;

  assign #(DRIVE_SKEW_NS) req_valid_skewed = req_valid_q;
  assign #(DRIVE_SKEW_NS) shd_req_data = req_data_q;
  assign #(DRIVE_SKEW_NS) rsp_ready_skewed = rsp_ready_q;

  // the shader core holds both low from the instant its own reset asserts
  assign core_running = rst_shd_n | scan_mode;
  assign shd_req_valid = req_valid_skewed & core_running;
  assign shd_rsp_ready = rsp_ready_skewed & core_running;

  // A sampler reset alone leaves the shader core running, and the ports may still transfer until
  // they drop. The core keeps its stream going until the edge by which the specification has them
  // low, and only then takes the packets it sent as lost. A pulse may end between two edges, so
  // the assertion is caught when it happens.
  logic smp_reset_caught;
  logic shd_reset_caught;
  real smp_reset_at;
  logic sampler_window;
  int core_reset_edges;

  always @(negedge rst_smp_n) begin
    if (!scan_mode) begin
      smp_reset_caught = 1'b1;
      smp_reset_at = $realtime;
    end
  end

  always @(negedge rst_shd_n) begin
    if (!scan_mode) begin
      shd_reset_caught = 1'b1;
    end
  end

  function automatic string case_name();
    if (!after_phase) begin
      return "first";
    end
    return (next_name != "") ? next_name : "after";
  endfunction

  // a case's draws start from +seed=N, else from its name, as in a run of its own
  function automatic logic [31:0] first_random(input string name);
    logic [31:0] seed;
    seed = name_seed(name);
    void'($value$plusargs("seed=%d", seed));
    return next_random(seed ^ 32'h5bd1_e995);
  endfunction

  task automatic report_error(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: shader side: %s", $realtime, message);
  endtask

  task automatic fail_now(input string message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // case loading
  task automatic load_case(input string folder);
    int quads;
    foreach (counts[i]) begin
      counts[i] = 32'd0;
    end
    foreach (events[i]) begin
      events[i] = 32'hFFFF_FFFF;
    end
    if (!file_exists({folder, "/counts.hex"}) || !file_exists({folder, "/requests.hex"})
        || !file_exists({folder, "/responses.hex"}) || !file_exists({folder, "/events.hex"})) begin
      fail_now({"case files missing in ", folder});
    end
    $readmemh({folder, "/counts.hex"}, counts);
    request_count = int'(counts[0]);
    response_count = int'(counts[1]);
    event_count = int'(counts[3]);
    warmup_count = int'(counts[4]);
    if (request_count > MAX_PACKETS || response_count > MAX_RESPONSES || event_count > MAX_EVENTS
        || warmup_count > response_count) begin
      fail_now({"case counts out of range in ", folder});
    end
    if (request_count > 0) begin
      $readmemh({folder, "/requests.hex"}, requests, 0, request_count - 1);
    end
    if (response_count > 0) begin
      $readmemh({folder, "/responses.hex"}, responses, 0, response_count - 1);
    end
    if (event_count > 0) begin
      $readmemh({folder, "/events.hex"}, events, 0, event_count - 1);
    end

    // consistency of the case itself
    quads = 0;
    for (int i = 0; i < request_count; i++) begin
      if (requests[i][379:378] == 2'b00) begin
        quads++;
      end
    end
    if (quads != response_count) begin
      fail_now($sformatf("%s has %0d quads but %0d responses", folder, quads, response_count));
    end
    for (int i = 1; i < event_count; i++) begin
      if (events[i] < events[i-1]) begin
        fail_now({"events not ascending in ", folder});
      end
    end
    $display("case %s: %0d packets, %0d responses, %0d events, %0d warm-up quads",
             folder, request_count, response_count, event_count, warmup_count);
  endtask

  // Events at the very start of a case have nothing to drain.
  task automatic skip_leading_events();
    while (event_index < event_count && events[event_index] == 32'(packet_index) && quads_sent == responses_taken) begin
      event_index++;
      epoch = epoch + 1;
    end
  endtask

  task automatic draw_gap();
    random_state = next_random(random_state);
    if (percent_of(random_state) < int'(settings.gap_pct)) begin
      random_state = next_random(random_state);
      gap_left = 1 + int'(random_state % 32'd4);
    end else begin
      gap_left = 0;
    end
  endtask

  // next offer, once the channel is free
  task automatic advance();
    req_valid_q = 1'b0;
    if (packet_index >= request_count) begin
      state = FINISH;
    end else if (event_index < event_count && events[event_index] == 32'(packet_index)) begin
      state = DRAIN;
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (hold_write && requests[packet_index][379:378] == 2'b01
                 && requests[packet_index][261:256] == held_index) begin
      // the testbench holds this write back until misses wait for L2
    end else begin
      req_valid_q = 1'b1;
      req_data_q = requests[packet_index];
      draw_gap();
    end
  endtask

  // Descriptors that the first case writes only ahead of its first quad. The second case uses them
  // without writing them, and after a sampler reset they are sent again ahead of it, since the
  // shader core must then rewrite every descriptor it uses.
  logic [379:0] kept_writes [$];

  function automatic bit written_elsewhere(input int number);
    for (int i = 0; i < request_count; i++) begin
      if (i != number && requests[i][379:378] == 2'b01 && requests[i][261:256] == requests[number][261:256]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic find_kept_writes();
    bit quad_seen;
    quad_seen = 1'b0;
    kept_writes.delete();
    for (int i = 0; i < request_count; i++) begin
      if (requests[i][379:378] == 2'b00) begin
        quad_seen = 1'b1;
      end
      if (!quad_seen && requests[i][379:378] == 2'b01 && !written_elsewhere(i)) begin
        kept_writes.push_back(requests[i]);
      end
    end
  endtask

  task automatic prepend_kept_writes();
    int count;
    count = kept_writes.size();
    if (request_count + count > MAX_PACKETS) begin
      fail_now("no room for the descriptor rewrites after a sampler reset");
    end
    for (int i = request_count - 1; i >= 0; i--) begin
      requests[i + count] = requests[i];
    end
    for (int i = 0; i < count; i++) begin
      requests[i] = kept_writes[i];
    end
    request_count += count;
    for (int i = 0; i < event_count; i++) begin
      events[i] += 32'(count);
    end
    $display("%0d descriptor writes of the first case sent again ahead of the second", count);
  endtask

  // the before case is abandoned and the after case is offered at once
  task automatic enter_reset(input bit sampler);
    load_case(second_case());
    if (sampler) begin
      prepend_kept_writes();
    end
    after_phase = 1'b1;
    invalidate_seen = 1'b0;
    epoch = 0;
    packet_index = 0;
    event_index = 0;
    quads_sent = 0;
    responses_taken = 0;
    gap_left = 0;
    skip_leading_events();
    req_valid_q = 1'b0;
    if (request_count > 0 && !(event_index < event_count && events[event_index] == 32'd0)) begin
      req_valid_q = 1'b1;
      req_data_q = requests[0];
    end
    state = IN_RESET;
  endtask

  // The next case of a +then run starts behind an invalidate that the bench adds, so that no line
  // of the first case stays in a slice, and the L2 model serves the next case's memory from here.
  task automatic enter_next_case();
    load_case({case_root(), "/", next_name});
    after_phase = 1'b1;
    invalidate_seen = 1'b0;
    epoch = 0;
    packet_index = 0;
    event_index = 0;
    quads_sent = 0;
    responses_taken = 0;
    gap_left = 0;
    random_state = first_random(next_name);
    req_valid_q = 1'b1;
    req_data_q = {2'b10, 378'd0};
    state = CLEAR;
  endtask

  task automatic step_send(input logic accepted);
    if (accepted) begin
      if (req_data_q[379:378] == 2'b00) begin
        quads_sent++;
      end
      if (req_data_q[379:378] == 2'b01) begin
        writes_accepted++;
        last_write_index = req_data_q[261:256];
      end
      if (req_data_q[379:378] == 2'b10) begin
        invalidate_seen = 1'b1;
      end
      packet_index++;
      advance();
    end else if (!req_valid_q) begin
      advance();
    end
  endtask

  // Throughput counts the shader cycles from the first measured response to the last, both included,
  // so a block that returns a quad at every edge scores 100.
  task automatic report_figures();
    longint spent;
    int measured;
    if (settings.measure) begin
      measured = response_count - warmup_count;
      spent = last_measured_cycle - first_measured_cycle + 1;
      if (measured < 2000) begin
        report_error($sformatf("only %0d quads after the warm-up, too few to measure throughput", measured));
      end else begin
        $display("measured %0d quads over %0d shader cycles", measured, spent);
        $display("FIGURE quad_throughput_pct %0.2f", 100.0 * real'(measured) / real'(spent));
        if (100.0 * real'(measured) / real'(spent) < THROUGHPUT_TARGET_PCT) begin
          report_error($sformatf("throughput below %0.1f quads per 100 shader cycles", THROUGHPUT_TARGET_PCT));
        end
      end
    end
    if (settings.measure_drain) begin
      report_drain();
    end
    $display("FIGURE cycles %0d", cycle - start_cycle);
  endtask

  // Each phase starts with a quad whose pixel at position phase mod 4 misses in its slice. While
  // that slice waits for the line, the other three spend their result credits, so their results
  // for the phase's first DRAIN_ROWS quads wait in the collector. The slice that missed still has
  // all its credits and returns its own results for those quads one per sampler cycle, so their
  // rows must be written one per cycle. The faster shader side takes each row as it comes.
  task automatic record_drain(input int number);
    int phase;
    int place;
    phase = (number - warmup_count) / DRAIN_PHASE_QUADS;
    place = (number - warmup_count) % DRAIN_PHASE_QUADS;
    if (place == 0) begin
      phase_start_ns = $realtime;
    end
    if (place == DRAIN_ROWS - 1) begin
      drain_span_ns[phase % 4] += $realtime - phase_start_ns;
      drain_steps[phase % 4] += DRAIN_ROWS - 1;
    end
    if (place == DRAIN_PHASE_QUADS - 1) begin
      phase_span_ns[phase % 4] += $realtime - phase_start_ns;
      phase_steps[phase % 4] += DRAIN_PHASE_QUADS - 1;
    end
  endtask

  task automatic report_drain();
    int measured;
    int steps;
    real span_ns;
    real rate_pct;
    real phase_floor_pct;
    measured = response_count - warmup_count;
    if (measured % DRAIN_PHASE_QUADS != 0 || measured < 16 * DRAIN_PHASE_QUADS) begin
      report_error($sformatf("%0d quads after the warm-up, not whole phases of %0d, or fewer than 16",
                             measured, DRAIN_PHASE_QUADS));
      return;
    end
    steps = 0;
    span_ns = 0.0;
    for (int position = 0; position < 4; position++) begin
      rate_pct = 100.0 * real'(drain_steps[position]) * smp_period_ns / drain_span_ns[position];
      $display("first %0d rows, miss at pixel %0d: %0d row steps over %0.3f ns, %0.2f rows per 100 sampler cycles",
               DRAIN_ROWS, position, drain_steps[position], drain_span_ns[position], rate_pct);
      if (rate_pct < DRAIN_TARGET_PCT) begin
        report_error($sformatf("rows after a miss at pixel %0d came at %0.2f per 100 sampler cycles, below %0.1f",
                               position, rate_pct, DRAIN_TARGET_PCT));
      end
      steps += drain_steps[position];
      span_ns += drain_span_ns[position];
    end
    $display("FIGURE drain_throughput_pct %0.2f", 100.0 * real'(steps) * smp_period_ns / span_ns);

    // The rest of each phase is one-line hits, which must also give a row per sampler cycle. A
    // span can read up to one shader period long, so a phase written at exactly one row per cycle
    // reads no lower than this floor.
    phase_floor_pct = 100.0 * real'(DRAIN_PHASE_QUADS - 1)
                      / (real'(DRAIN_PHASE_QUADS - 1) + shader_period_ns(test) / smp_period_ns);
    $display("whole phases: floor %0.2f rows per 100 sampler cycles, 100 x %0d / (%0d + %0.3f / %0.3f)",
             phase_floor_pct, DRAIN_PHASE_QUADS - 1, DRAIN_PHASE_QUADS - 1, shader_period_ns(test), smp_period_ns);
    steps = 0;
    span_ns = 0.0;
    for (int position = 0; position < 4; position++) begin
      rate_pct = 100.0 * real'(phase_steps[position]) * smp_period_ns / phase_span_ns[position];
      $display("whole phases, miss at pixel %0d: %0d row steps over %0.3f ns, %0.2f rows per 100 sampler cycles",
               position, phase_steps[position], phase_span_ns[position], rate_pct);
      if (rate_pct < phase_floor_pct) begin
        report_error($sformatf("whole phases after a miss at pixel %0d came at %0.2f rows per 100 sampler cycles, below %0.2f",
                               position, rate_pct, phase_floor_pct));
      end
      steps += phase_steps[position];
      span_ns += phase_span_ns[position];
    end
    $display("FIGURE drain_phase_throughput_pct %0.2f", 100.0 * real'(steps) * smp_period_ns / span_ns);
  endtask

  task automatic draw_rsp_ready();
    random_state = next_random(random_state);
    if (settings.rsp_ready_pct >= 8'd100) begin
      rsp_ready_q = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      rsp_ready_q = 1'b0;
    end else if (percent_of(random_state) == 0) begin
      // a long stall now and then fills the reorder buffer
      random_state = next_random(random_state);
      stall_left = 20 + int'(random_state % 32'd100);
      rsp_ready_q = 1'b0;
    end else begin
      random_state = next_random(random_state);
      rsp_ready_q = percent_of(random_state) < int'(settings.rsp_ready_pct);
    end
  endtask

  initial begin
    state = WAIT_START;
    errors = 0;
    epoch = 0;
    after_phase = 1'b0;
    invalidate_seen = 1'b0;
    done = 1'b0;
    responses_taken = 0;
    response_count = 0;
    request_count = 0;
    event_count = 0;
    warmup_count = 0;
    packet_index = 0;
    event_index = 0;
    quads_sent = 0;
    gap_left = 0;
    tail_left = TAIL_CYCLES;
    stall_cycles = 0;
    stall_left = 0;
    cycle = 0;
    start_cycle = 0;
    first_measured_cycle = 0;
    last_measured_cycle = 0;
    smp_period_ns = SMP_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", smp_period_ns));
    phase_start_ns = 0.0;
    foreach (drain_steps[i]) begin
      drain_span_ns[i] = 0.0;
      drain_steps[i] = 0;
      phase_span_ns[i] = 0.0;
      phase_steps[i] = 0;
    end
    last_rsp_valid = 1'b0;
    last_rsp_ready = 1'b0;
    last_rsp_data = '0;
    last_in_reset = 1'b1;
    smp_reset_caught = 1'b0;
    shd_reset_caught = 1'b0;
    smp_reset_at = 0.0;
    sampler_window = 1'b0;
    core_reset_edges = 0;
    writes_accepted = 0;
    last_write_index = '0;
    req_valid_q = 1'b0;
    req_data_q = '0;
    rsp_ready_q = 1'b0;
    test = "";
    void'($value$plusargs("test=%s", test));
    settings = run_settings(test);
    random_state = first_random(test);
    next_name = then_name();
    if (next_name != "" && (run_settings(next_name) != settings || settings.reset_kind != 2'(RESET_NONE))) begin
      fail_now($sformatf("run %s cannot play case %s after its own: their settings differ, or the run has resets",
                         test, next_name));
    end
    if (settings.known) begin
      load_case(first_case(test));
      find_kept_writes();
    end
  end

  always @(posedge clk_shd) begin
    logic core_reset;
    logic sampler_reset;
    logic in_reset;
    logic quiet;
    logic accepted;
    logic taken;
    logic window_ends;

    // under scan_mode the synchronizers hold both resets off
    core_reset = (!rst_shd_n && !scan_mode) || shd_reset_caught;
    shd_reset_caught = 1'b0;
    sampler_reset = !rst_smp_n && !scan_mode;
    if (smp_reset_caught) begin
      smp_reset_caught = 1'b0;
      sampler_window = state != WAIT_START;
    end
    window_ends = sampler_window && $realtime >= smp_reset_at + SHD_DROP_AFTER_SMP_NS;
    in_reset = core_reset || sampler_reset || sampler_window;
    quiet = in_reset || state == IN_RESET;
    cycle++;
    stall_cycles++;

    // response channel
    taken = shd_rsp_valid && shd_rsp_ready;
    if (taken) begin
      stall_cycles = 0;
      if (state == WAIT_START) begin
        report_error("response before any request");
      end else if (responses_taken >= response_count) begin
        report_error($sformatf("response %0d beyond the %0d expected (data %h)", responses_taken, response_count, shd_rsp_data));
      end else if (shd_rsp_data != responses[responses_taken]) begin
        report_error($sformatf("response %0d of the %s case is %h, expected %h", responses_taken, case_name(),
                               shd_rsp_data, responses[responses_taken]));
      end
      if (settings.measure && responses_taken == warmup_count) begin
        first_measured_cycle = cycle;
      end
      if (settings.measure && responses_taken >= warmup_count) begin
        last_measured_cycle = cycle;
      end
      if (settings.measure_drain && responses_taken >= warmup_count) begin
        record_drain(responses_taken);
      end
      responses_taken++;
    end

    // a response offered and not taken stays, unless a reset withdrew it
    if (!quiet && !last_in_reset && last_rsp_valid && !last_rsp_ready) begin
      if (!shd_rsp_valid) begin
        report_error("shd_rsp_valid fell before the response was taken");
      end else if (shd_rsp_data != last_rsp_data) begin
        report_error("shd_rsp_data changed before the response was taken");
      end
    end
    last_rsp_valid = shd_rsp_valid;
    last_rsp_ready = shd_rsp_ready;
    last_rsp_data = shd_rsp_data;
    last_in_reset = quiet;

    // request channel
    accepted = shd_req_valid && shd_req_ready;
    if (accepted) begin
      stall_cycles = 0;
    end

    // both ports low from the specification's edge after each reset, while it lasts
    core_reset_edges = core_reset ? core_reset_edges + 1 : 0;
    if (core_reset_edges > SHD_DROP_EDGE && (shd_req_ready || shd_rsp_valid)) begin
      report_error($sformatf("shd_req_ready %b and shd_rsp_valid %b at the clk_shd edge %0d after rst_shd_n fell",
                             shd_req_ready, shd_rsp_valid, core_reset_edges));
    end
    if (sampler_reset && $realtime >= smp_reset_at + SHD_DROP_AFTER_SMP_NS && (shd_req_ready || shd_rsp_valid)) begin
      report_error($sformatf("shd_req_ready %b and shd_rsp_valid %b while rst_smp_n is asserted",
                             shd_req_ready, shd_rsp_valid));
    end

    // the shader core's own reset ends its stream at once; a sampler reset ends it at the drop
    if (state != WAIT_START && ((core_reset && state != IN_RESET) || window_ends)) begin
      if (settings.reset_kind == 2'(RESET_NONE)) begin
        report_error("reset during a run that has none planned");
      end
      if (window_ends && (shd_req_ready || shd_rsp_valid)) begin
        report_error($sformatf("shd_req_ready %b and shd_rsp_valid %b %0.3f ns after rst_smp_n fell",
                               shd_req_ready, shd_rsp_valid, $realtime - smp_reset_at));
      end
      enter_reset(window_ends);
      sampler_window = 1'b0;
      stall_cycles = 0;
    end else begin
      case (state)
        WAIT_START: begin
          if (start && !in_reset) begin
            start_cycle = cycle;
            skip_leading_events();
            state = SEND;
            advance();
          end
          stall_cycles = 0;
        end
        SEND: begin
          step_send(accepted);
        end
        DRAIN: begin
          if (responses_taken == quads_sent) begin
            event_index++;
            epoch = epoch + 1;
            state = SEND;
            advance();
          end
        end
        FINISH: begin
          if (responses_taken >= response_count) begin
            if (next_name != "" && !after_phase) begin
              enter_next_case();
            end else if (!hold_finish && (settings.reset_kind == 2'(RESET_NONE) || settings.reset_kind == 2'(RESET_SCAN) || after_phase)) begin
              if (tail_left == 0) begin
                state = DONE;
                report_figures();
                done = 1'b1;
              end else begin
                tail_left--;
              end
            end
            stall_cycles = 0;
          end
        end
        IN_RESET: begin
          if (!in_reset) begin
            state = SEND;
            step_send(accepted);
          end
          stall_cycles = 0;
        end
        CLEAR: begin
          if (accepted) begin
            state = SEND;
            skip_leading_events();
            advance();
          end
        end
        default: begin
          stall_cycles = 0;
        end
      endcase
    end

    draw_rsp_ready();

    if (stall_cycles > STALL_LIMIT) begin
      fail_now($sformatf("no progress for %0d shader cycles in the %s case: packet %0d of %0d sent, response %0d of %0d taken",
                         STALL_LIMIT, case_name(), packet_index, request_count, responses_taken, response_count));
    end
  end

endmodule
