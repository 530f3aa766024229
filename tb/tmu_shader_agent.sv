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
  output logic         done,
  output int           errors
);

  typedef enum logic [2:0] {
    WAIT_START,
    SEND,
    DRAIN,
    FINISH,
    IN_RESET,
    DONE
  } state_t;

  localparam int TAIL_CYCLES = 300;
  localparam int STALL_LIMIT = 20000;

  string test;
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

  // response channel as seen at the previous edge
  logic last_rsp_valid;
  logic last_rsp_ready;
  logic [63:0] last_rsp_data;
  logic last_in_reset;

  // driven values, applied a skew after the edge
  logic req_valid_q;
  logic [379:0] req_data_q;
  logic rsp_ready_q;

  assign #(DRIVE_SKEW_NS) shd_req_valid = req_valid_q;
  assign #(DRIVE_SKEW_NS) shd_req_data = req_data_q;
  assign #(DRIVE_SKEW_NS) shd_rsp_ready = rsp_ready_q;

  function automatic string case_name();
    return after_phase ? "after" : "first";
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
    end else begin
      req_valid_q = 1'b1;
      req_data_q = requests[packet_index];
      draw_gap();
    end
  endtask

  // the before case is abandoned and the after case is offered at once
  task automatic enter_reset();
    load_case(second_case());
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

  task automatic step_send(input logic accepted);
    if (accepted) begin
      if (req_data_q[379:378] == 2'b00) begin
        quads_sent++;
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
    $display("FIGURE cycles %0d", cycle - start_cycle);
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
    last_rsp_valid = 1'b0;
    last_rsp_ready = 1'b0;
    last_rsp_data = '0;
    last_in_reset = 1'b1;
    req_valid_q = 1'b0;
    req_data_q = '0;
    rsp_ready_q = 1'b0;
    test = "";
    void'($value$plusargs("test=%s", test));
    settings = run_settings(test);
    random_state = name_seed(test);
    void'($value$plusargs("seed=%d", random_state));
    random_state = next_random(random_state ^ 32'h5bd1_e995);
    if (settings.known) begin
      load_case(first_case(test));
    end
  end

  always @(posedge clk_shd) begin
    logic in_reset;
    logic accepted;

    // under scan_mode the synchronizers hold both resets off
    in_reset = (!rst_smp_n || !rst_shd_n) && !scan_mode;
    cycle++;
    stall_cycles++;

    // response channel
    if (in_reset && shd_rsp_valid) begin
      report_error("shd_rsp_valid high while a reset is asserted");
    end else if (shd_rsp_valid && rsp_ready_q) begin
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
      responses_taken++;
    end

    // a response offered and not taken stays, unless a reset withdrew it
    if (!in_reset && !last_in_reset && last_rsp_valid && !last_rsp_ready) begin
      if (!shd_rsp_valid) begin
        report_error("shd_rsp_valid fell before the response was taken");
      end else if (shd_rsp_data != last_rsp_data) begin
        report_error("shd_rsp_data changed before the response was taken");
      end
    end
    last_rsp_valid = shd_rsp_valid;
    last_rsp_ready = rsp_ready_q;
    last_rsp_data = shd_rsp_data;
    last_in_reset = in_reset;

    // request channel
    accepted = req_valid_q && shd_req_ready;
    if (in_reset && shd_req_ready) begin
      report_error("shd_req_ready high while a reset is asserted");
    end
    if (accepted) begin
      stall_cycles = 0;
    end

    if (in_reset && state != WAIT_START && state != IN_RESET) begin
      if (settings.reset_kind == 2'(RESET_NONE)) begin
        report_error("reset during a run that has none planned");
      end
      enter_reset();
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
            if (!hold_finish && (settings.reset_kind == 2'(RESET_NONE) || settings.reset_kind == 2'(RESET_SCAN) || after_phase)) begin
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
