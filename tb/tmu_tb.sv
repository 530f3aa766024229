// Oropesa-TMU top-level testbench
module tmu_tb;
  import tmu_tb_pkg::*;

  localparam real RESET_HOLD_NS = 12.0;
  localparam real SHORT_PULSE_NS = 0.300;
  localparam real WATCHDOG_NS = 1_000_000.0;
  localparam int ERROR_LIMIT = 20;

  logic clk_smp;
  logic clk_shd;
  logic rst_smp_n;
  logic rst_shd_n;

  logic shd_req_valid;
  logic shd_req_ready;
  logic [379:0] shd_req_data;
  logic shd_rsp_valid;
  logic shd_rsp_ready;
  logic [63:0] shd_rsp_data;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [33:0] l2_req_addr;
  logic [5:0] l2_req_id;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [5:0] l2_fill_id;
  logic [511:0] l2_fill_data;
  logic [55:0] scan_out;

  logic scan_mode;
  logic start;
  logic hold_finish;
  int epoch;
  logic after_phase;
  logic invalidate_seen;
  logic hold_late_fills;
  int responses_taken;
  int response_count;
  logic shader_done;
  int shader_errors;
  int l2_errors;
  int outstanding_count;
  logic burst_active;
  int l2_requests;
  int l2_fills;
  int l2_late_requests;
  int own_errors;
  int writes_accepted;
  logic [5:0] last_write_index;
  logic hold_requests;
  logic hold_write;

  string test;
  settings_t settings;
  real smp_period_ns;
  real shd_period_ns;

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
    .scan_mode(scan_mode),
    .scan_in(56'd0),
    .scan_out(scan_out)
  );

  tmu_shader_agent u_shader (
    .clk_shd(clk_shd),
    .rst_smp_n(rst_smp_n),
    .rst_shd_n(rst_shd_n),
    .scan_mode(scan_mode),
    .start(start),
    .hold_finish(hold_finish),
    .hold_write(hold_write),
    .held_index(WATCHED_INDEX),
    .shd_req_valid(shd_req_valid),
    .shd_req_ready(shd_req_ready),
    .shd_req_data(shd_req_data),
    .shd_rsp_valid(shd_rsp_valid),
    .shd_rsp_ready(shd_rsp_ready),
    .shd_rsp_data(shd_rsp_data),
    .epoch(epoch),
    .after_phase(after_phase),
    .invalidate_seen(invalidate_seen),
    .responses_taken(responses_taken),
    .response_count(response_count),
    .writes_accepted(writes_accepted),
    .last_write_index(last_write_index),
    .done(shader_done),
    .errors(shader_errors)
  );

  tmu_l2_model u_l2 (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .rst_shd_n(rst_shd_n),
    .scan_mode(scan_mode),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .epoch(epoch),
    .after_phase(after_phase),
    .invalidate_seen(invalidate_seen),
    .hold_late_fills(hold_late_fills),
    .hold_requests(hold_requests),
    .outstanding_count(outstanding_count),
    .burst_active(burst_active),
    .requests_taken(l2_requests),
    .fills_given(l2_fills),
    .late_requests(l2_late_requests),
    .errors(l2_errors)
  );

  task automatic report_error(input string message);
    own_errors = own_errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  initial begin
    clk_smp = 1'b0;
    smp_period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", smp_period_ns));
    #(SMP_OFFSET_NS);
    forever begin
      #(smp_period_ns / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    string run;
    clk_shd = 1'b0;
    run = "";
    void'($value$plusargs("test=%s", run));
    shd_period_ns = shader_period_ns(run);
    #(SHD_OFFSET_NS);
    forever begin
      #(shd_period_ns / 2.0);
      clk_shd = ~clk_shd;
    end
  end

  // Ready and valid outputs come from flops of their own clock, so they change only at its rising
  // edge, in the time step of the edge itself since the RTL has no delays.
  realtime shd_edge_at;
  realtime smp_edge_at;
  logic shd_edge_seen;
  logic smp_edge_seen;

  initial begin
    shd_edge_seen = 1'b0;
    smp_edge_seen = 1'b0;
  end

  always @(posedge clk_shd) begin
    shd_edge_at = $realtime;
    shd_edge_seen = 1'b1;
  end

  always @(posedge clk_smp) begin
    smp_edge_at = $realtime;
    smp_edge_seen = 1'b1;
  end

  always @(shd_req_ready or shd_rsp_valid) begin
    if (shd_edge_seen && $realtime != shd_edge_at) begin
      report_error($sformatf("shd_req_ready or shd_rsp_valid changed %0.3f ns after a clk_shd edge",
                             $realtime - shd_edge_at));
    end
  end

  always @(l2_req_valid or l2_fill_ready) begin
    if (smp_edge_seen && $realtime != smp_edge_at) begin
      report_error($sformatf("l2_req_valid or l2_fill_ready changed %0.3f ns after a clk_smp edge",
                             $realtime - smp_edge_at));
    end
  end

  // distance from t to the nearest edge of a clock
  function automatic real edge_distance(input real t, input real offset, input real half_period);
    real phase;
    phase = t - offset;
    phase = phase - half_period * $floor(phase / half_period);
    return (phase < half_period - phase) ? phase : half_period - phase;
  endfunction

  // waits until an instant at least 80 ps from every edge of both clocks
  task automatic wait_asynchronous_instant();
    real t;
    t = $realtime + 0.137;
    while (edge_distance(t, SMP_OFFSET_NS, smp_period_ns / 2.0) < 0.080
           || edge_distance(t, SHD_OFFSET_NS, shd_period_ns / 2.0) < 0.080) begin
      t = t + 0.013;
    end
    #(t - $realtime);
  endtask

  // waits until the given time before a rising edge of a clock, the first such instant from now
  task automatic wait_before_edge(input real lead, input real offset, input real period);
    real first;
    real edge_at;
    first = offset + period / 2.0;
    edge_at = first + period * $ceil(($realtime + lead + 0.001 - first) / period);
    #(edge_at - lead - $realtime);
  endtask

  // After a release shd_req_ready rises within the specification's limit, counted from the
  // release and, for a sampler reset, from the fall as well, since a short pulse still runs the
  // whole sequence. l2_fill_ready comes earlier. The wait starts once the ports must have dropped.
  task automatic check_rise(input bit sampler, input real asserted_at, input real released_at);
    real limit;
    limit = released_at + (sampler ? SMP_RISE_AFTER_RELEASE_NS : SHD_RISE_AFTER_RELEASE_NS);
    if (sampler) begin
      if (asserted_at + SMP_RISE_AFTER_FALL_NS > limit) begin
        limit = asserted_at + SMP_RISE_AFTER_FALL_NS;
      end
      while ($realtime < asserted_at + SHD_DROP_AFTER_SMP_NS) begin
        #0.001;
      end
    end
    while (!(shd_req_ready && (!sampler || l2_fill_ready)) && $realtime < limit + 0.001) begin
      #0.001;
    end
    if (!shd_req_ready) begin
      report_error($sformatf("shd_req_ready still low %0.3f ns after the reset ended", $realtime - released_at));
    end
    if (sampler && !l2_fill_ready) begin
      report_error($sformatf("l2_fill_ready still low %0.3f ns after rst_smp_n ended", $realtime - released_at));
    end
  endtask

  // waits for an L2 fill to be taken, then some sampler cycles, so that a reset meets a line on its
  // way through staging
  task automatic wait_after_fill(input int cycles);
    int waited;
    waited = 0;
    while (!(l2_fill_valid && l2_fill_ready) && waited < 500) begin
      @(posedge clk_smp);
      waited++;
    end
    repeat (cycles) begin
      @(posedge clk_smp);
    end
  endtask

  // One domain is reset in mid-traffic: in the first case once it has misses in flight, then in the
  // after case, which starts over after each reset, a few cycles after an L2 fill, and last in its
  // closing burst, when every slice has most of its staging entries waiting for L2. At odd-numbered
  // shader resets the fabric also holds its fills until the flush is over. Entries that a reset leaves
  // allocated for good show in the burst that the after case ends with once more, which needs them all.
  //
  // Sampler resets 0 and 1 fall 200 ps before a clk_shd edge, and 0 and 2 are 300 ps pulses, which
  // must still give a whole reset; reset 2 spans a clk_smp edge. Reset 0 is the one that shows a
  // line or quad kept across the reset, since the after case reads new contents and repeats
  // earlier quads.
  //
  // Shader resets 5 to 18 fall 25 ps before a clk_smp edge, 0 to 13 sampler edges after the after
  // case's write of descriptor WATCHED_INDEX is accepted, so that one of them meets the write on
  // its way to the descriptor SRAM. The case drains the sampler just before that write and sends a
  // few quads that miss. The fabric holds l2_req_ready low from the drain to the release, and the
  // write is held back until a miss waits at the L2 port and for some cycles more, so that misses
  // wait in the slices and the arbiter with their staging entries allocated. Descriptor 0 is
  // written once at the start of the first case and never again, so a write that lands on the
  // wrong index shows in every later quad that uses it.
  localparam int BURST_OUTSTANDING = 48;
  localparam int WRITE_RESETS = 14;
  localparam int WRITE_HOLD_CYCLES = 20;
  localparam int WRITE_EPOCH = 1;
  localparam real SMP_EDGE_LEAD_NS = 0.025;
  localparam real SHD_EDGE_LEAD_NS = 0.200;

  task automatic reset_in_traffic(input int kind);
    real asserted_at;
    real released_at;
    int waited;
    int reset_count;
    int writes_before;
    bit near_write;
    bit short_pulse;
    reset_count = kind == RESET_SHD ? 6 + WRITE_RESETS : 6;
    for (int number = 0; number < reset_count; number++) begin
      near_write = kind == RESET_SHD && number >= 5 && number < 5 + WRITE_RESETS;
      short_pulse = kind == RESET_SMP && (number == 0 || number == 2);
      if (number == 0) begin
        wait (responses_taken * 5 >= response_count * 2);
        waited = 0;
        while (outstanding_count == 0 && waited < 400) begin
          @(posedge clk_smp);
          waited++;
        end
      end else if (near_write) begin
        wait (after_phase && epoch == WRITE_EPOCH);
        hold_requests = 1'b1;
        hold_write = 1'b1;
        waited = 0;
        while (!l2_req_valid && waited < 400) begin
          @(posedge clk_smp);
          waited++;
        end
        repeat (WRITE_HOLD_CYCLES) begin
          @(posedge clk_smp);
        end
        writes_before = writes_accepted;
        hold_write = 1'b0;
        wait (writes_accepted != writes_before && last_write_index == WATCHED_INDEX);
        repeat (number - 5) begin
          @(posedge clk_smp);
        end
      end else if (number < reset_count - 1) begin
        wait (responses_taken * 100 >= response_count * (15 * number - 5));
        wait_after_fill(number - 1);
      end else begin
        wait (burst_active);
        waited = 0;
        while (outstanding_count < BURST_OUTSTANDING && waited < 400) begin
          @(posedge clk_smp);
          waited++;
        end
      end

      if (near_write) begin
        wait_before_edge(SMP_EDGE_LEAD_NS, SMP_OFFSET_NS, smp_period_ns);
        if (!l2_req_valid) begin
          report_error("no miss request waits for L2 at the reset, so the case tests nothing");
        end
      end else if (kind == RESET_SMP && number <= 1) begin
        wait_before_edge(SHD_EDGE_LEAD_NS, SHD_OFFSET_NS, shd_period_ns);
      end else if (kind == RESET_SMP && number == 2) begin
        wait_before_edge(SHORT_PULSE_NS / 2.0, SMP_OFFSET_NS, smp_period_ns);
      end else begin
        wait_asynchronous_instant();
      end
      hold_late_fills = kind == RESET_SHD && number % 2 == 1;
      asserted_at = $realtime;
      $display("reset %s asserted at %0.3f ns after %0d of %0d responses, %0d L2 requests outstanding",
               kind == RESET_SMP ? "rst_smp_n" : "rst_shd_n", $realtime, responses_taken, response_count, outstanding_count);
      if (kind == RESET_SMP) begin
        rst_smp_n = 1'b0;
      end else begin
        rst_shd_n = 1'b0;
      end
      if (short_pulse) begin
        #(SHORT_PULSE_NS);
      end else begin
        #(RESET_HOLD_NS);
        wait_asynchronous_instant();
      end
      rst_smp_n = 1'b1;
      rst_shd_n = 1'b1;
      hold_requests = 1'b0;
      released_at = $realtime;
      $display("reset released at %0.3f ns", released_at);
      check_rise(kind == RESET_SMP, asserted_at, released_at);
    end
  endtask

  // Under scan_mode the reset synchronizers hold both domains out of reset, so pulses of either
  // reset in mid-traffic must lose nothing.
  task automatic reset_under_scan_mode();
    wait (responses_taken * 10 >= response_count * 3);
    wait_asynchronous_instant();
    $display("rst_shd_n pulsed under scan_mode at %0.3f ns", $realtime);
    rst_shd_n = 1'b0;
    #(RESET_HOLD_NS);
    wait_asynchronous_instant();
    rst_shd_n = 1'b1;
    wait (responses_taken * 10 >= response_count * 6);
    wait_asynchronous_instant();
    $display("rst_smp_n pulsed under scan_mode at %0.3f ns", $realtime);
    rst_smp_n = 1'b0;
    #(RESET_HOLD_NS);
    wait_asynchronous_instant();
    rst_smp_n = 1'b1;
  endtask

  // the run
  initial begin
    real asserted_at;
    real released_at;
    own_errors = 0;
    hold_late_fills = 1'b0;
    hold_requests = 1'b0;
    hold_write = 1'b0;
    scan_mode = 1'b0;
    start = 1'b0;
    rst_smp_n = 1'b1;
    rst_shd_n = 1'b1;
    test = "";
    void'($value$plusargs("test=%s", test));
    settings = run_settings(test);
    if (!settings.known) begin
      $display("BENCH FAIL: unknown run '%s'", test);
      $finish;
    end
    hold_finish = settings.reset_kind == 2'(RESET_SMP) || settings.reset_kind == 2'(RESET_SHD);
    $display("run %s", test);

    // power-up reset of both domains, released shader side first
    #0.05;
    rst_smp_n = 1'b0;
    rst_shd_n = 1'b0;
    asserted_at = $realtime;
    #20.0;
    wait_asynchronous_instant();
    rst_shd_n = 1'b1;
    #1.7;
    wait_asynchronous_instant();
    rst_smp_n = 1'b1;
    released_at = $realtime;
    start = 1'b1;
    check_rise(1'b1, asserted_at, released_at);
    if (settings.reset_kind == 2'(RESET_SCAN)) begin
      wait_asynchronous_instant();
      scan_mode = 1'b1;
    end

    if (settings.reset_kind == 2'(RESET_SMP) || settings.reset_kind == 2'(RESET_SHD)) begin
      reset_in_traffic(int'(settings.reset_kind));
      hold_finish = 1'b0;
    end else if (settings.reset_kind == 2'(RESET_SCAN)) begin
      reset_under_scan_mode();
    end

    wait (shader_done);
    u_l2.check_burst();
    $display("L2: %0d requests, %0d fills, %0d sent after the shader reset, %0d outstanding at the end",
             l2_requests, l2_fills, l2_late_requests, outstanding_count);
    if (shader_errors + l2_errors + own_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", shader_errors + l2_errors + own_errors);
    end
    $finish;
  end

  // watchdog and error limit
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.0f ns, %0d of %0d responses taken", $realtime, responses_taken, response_count);
    $finish;
  end

  always @(posedge clk_shd) begin
    if (shader_errors + l2_errors + own_errors > ERROR_LIMIT) begin
      $display("BENCH FAIL: more than %0d errors", ERROR_LIMIT);
      $finish;
    end
  end

endmodule
