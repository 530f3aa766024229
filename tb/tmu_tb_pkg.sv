// Bench sizes, run settings and the random generator
package tmu_tb_pkg;

  localparam int MAX_PACKETS = 16384;
  localparam int MAX_RESPONSES = 16384;
  localparam int MAX_LINES = 16384;
  localparam int MAX_EVENTS = 1024;

  // Clock edges are placed so that no edge of one clock meets an edge of the other:
  // the half periods differ by a multiple of 4 ps and the offsets by 2 ps modulo 4.
  localparam real SHD_PERIOD_NS = 1.0;
  localparam real SMP_OFFSET_NS = 0.200;
  localparam real SHD_OFFSET_NS = 0.318;

  // inputs change this long after their clock edge
  localparam real DRIVE_SKEW_NS = 0.150;

  // Port timing around a reset, in clock edges counted from the change of the reset input, from
  // the interface specification (section Resets). The zero-delay RTL takes the shorter of its two
  // figures. A port that is low from edge N changes at edge N, so the edge after it is the first
  // that must see it low. The sampler stops at edge STOP_EDGE and the shader side sees the change
  // within one sampler period.
  localparam real SMP_PERIOD_NS = 0.888;
  localparam int STOP_EDGE = 3;
  localparam int L2_DROP_EDGE = 4;
  localparam int SHD_DROP_AFTER_STOP = 2;
  localparam int SHD_DROP_EDGE = 2;
  localparam int RUN_AFTER_RISE_EDGE = 5;
  localparam int RUN_AFTER_FALL_EDGE = 14;
  localparam int SHD_RISE_AFTER_RUN = 3;
  localparam int SHD_RISE_EDGE = 4;

  // the same as times: the shader ports after a sampler reset falls, and both rises
  localparam real SHD_DROP_AFTER_SMP_NS = real'(STOP_EDGE + 1) * SMP_PERIOD_NS
                                          + real'(SHD_DROP_AFTER_STOP + 1) * SHD_PERIOD_NS;
  localparam real SMP_RISE_AFTER_RELEASE_NS = real'(RUN_AFTER_RISE_EDGE + 1) * SMP_PERIOD_NS
                                              + real'(SHD_RISE_AFTER_RUN) * SHD_PERIOD_NS;
  localparam real SMP_RISE_AFTER_FALL_NS = real'(RUN_AFTER_FALL_EDGE + 1) * SMP_PERIOD_NS
                                           + real'(SHD_RISE_AFTER_RUN) * SHD_PERIOD_NS;
  localparam real SHD_RISE_AFTER_RELEASE_NS = real'(SHD_RISE_EDGE) * SHD_PERIOD_NS;

  // the descriptor whose write the shader resets aim at, in the reset runs' second case
  localparam logic [5:0] WATCHED_INDEX = 6'd37;

  // resets in mid-traffic: none, either domain alone, or pulses under scan_mode that must do nothing
  localparam int RESET_NONE = 0;
  localparam int RESET_SMP = 1;
  localparam int RESET_SHD = 2;
  localparam int RESET_SCAN = 3;

  // throughput of the workload run, in quads per 100 shader cycles
  localparam real THROUGHPUT_TARGET_PCT = 99.0;

  // The drain run clocks the shader side faster than the sampler, so that the response port reads
  // rows faster than the collector writes them and the rate it sees is the sampler's. The clocks are
  // asynchronous, so any ratio must work. The half period keeps the edges apart as above.
  localparam real DRAIN_SHD_PERIOD_NS = 0.600;
  // quads per phase of the drain case, as model/gen_cases.py writes them
  localparam int DRAIN_PHASE_QUADS = 32;
  // A phase's first rows, as many as a slice has result credits, must be written one per sampler
  // cycle. The target is in rows per 100 sampler cycles. Each phase's span is seen at the shader
  // side to within one shader period, and these errors average out over the phases.
  localparam int DRAIN_ROWS = 8;
  localparam real DRAIN_TARGET_PCT = 95.0;

  typedef struct packed {
    logic        known;
    logic [7:0]  gap_pct;
    logic [7:0]  rsp_ready_pct;
    logic [7:0]  l2_ready_pct;
    // l2_req_ready held low for stall_length of every stall_every sampler cycles
    logic [15:0] stall_every;
    logic [7:0]  stall_length;
    logic [7:0]  latency_min;
    logic [7:0]  latency_max;
    logic        random_order;
    logic [1:0]  reset_kind;
    logic        measure;
    logic        measure_drain;
  } settings_t;

  function automatic settings_t run_settings(input string test);
    settings_t settings;
    settings = '{known: 1'b1, gap_pct: 8'd0, rsp_ready_pct: 8'd100, l2_ready_pct: 8'd100,
                 stall_every: 16'd0, stall_length: 8'd0,
                 latency_min: 8'd20, latency_max: 8'd20, random_order: 1'b0,
                 reset_kind: 2'(RESET_NONE), measure: 1'b0, measure_drain: 1'b0};
    case (test)
      "workload": begin
        settings.measure = 1'b1;
      end
      "drain": begin
        settings.latency_min = 8'd40;
        settings.latency_max = 8'd40;
        settings.measure_drain = 1'b1;
      end
      "misses": begin
        settings.latency_min = 8'd10;
        settings.latency_max = 8'd60;
        settings.random_order = 1'b1;
        settings.stall_every = 16'd300;
        settings.stall_length = 8'd60;
      end
      "footprints", "mixed": begin
        settings.latency_min = 8'd10;
        settings.latency_max = 8'd60;
        settings.random_order = 1'b1;
      end
      "formats", "clamp": begin
        settings.gap_pct = 8'd10;
        settings.latency_min = 8'd16;
        settings.latency_max = 8'd16;
      end
      "descriptors": begin
        settings.gap_pct = 8'd10;
        settings.latency_min = 8'd10;
        settings.latency_max = 8'd60;
        settings.random_order = 1'b1;
      end
      "backpressure": begin
        settings.gap_pct = 8'd20;
        settings.rsp_ready_pct = 8'd60;
        settings.l2_ready_pct = 8'd70;
        settings.latency_min = 8'd10;
        settings.latency_max = 8'd60;
        settings.random_order = 1'b1;
      end
      "reset_smp": begin
        settings.latency_min = 8'd10;
        settings.latency_max = 8'd60;
        settings.random_order = 1'b1;
        settings.reset_kind = 2'(RESET_SMP);
      end
      "reset_shd": begin
        settings.rsp_ready_pct = 8'd80;
        settings.latency_min = 8'd10;
        settings.latency_max = 8'd60;
        settings.random_order = 1'b1;
        settings.reset_kind = 2'(RESET_SHD);
      end
      "scan_mode": begin
        settings.latency_min = 8'd10;
        settings.latency_max = 8'd60;
        settings.random_order = 1'b1;
        settings.reset_kind = 2'(RESET_SCAN);
      end
      "same_set": begin
        settings.latency_min = 8'd30;
        settings.latency_max = 8'd30;
      end
      "latency": begin
        settings.latency_min = 8'd40;
        settings.latency_max = 8'd40;
      end
      default: begin
        settings.known = 1'b0;
      end
    endcase
    return settings;
  endfunction

  function automatic real shader_period_ns(input string test);
    return (test == "drain") ? DRAIN_SHD_PERIOD_NS : SHD_PERIOD_NS;
  endfunction

  // case folders of a run, the second one for reset runs and +then=NAME; +cases=FOLDER moves
  // their root and +case=NAME picks another first case
  function automatic string case_root();
    string root;
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    return root;
  endfunction

  function automatic string first_case(input string test);
    string name;
    if ($value$plusargs("case=%s", name)) begin
      return {case_root(), "/", name};
    end
    if (test == "backpressure" || test == "scan_mode") begin
      return {case_root(), "/mixed"};
    end
    if (test == "reset_smp" || test == "reset_shd") begin
      return {case_root(), "/reset_before"};
    end
    return {case_root(), "/", test};
  endfunction

  function automatic string second_case();
    return {case_root(), "/reset_after"};
  endfunction

  // +then=NAME plays case NAME after the first one, in the same run and under the same settings
  function automatic string then_name();
    string name;
    name = "";
    void'($value$plusargs("then=%s", name));
    return name;
  endfunction

  // run seed: +seed=N, else one drawn from the test name
  function automatic logic [31:0] name_seed(input string test);
    logic [31:0] seed;
    seed = 32'h2545_f491;
    for (int i = 0; i < test.len(); i++) begin
      seed = (seed ^ 32'(test[i])) * 32'h0100_0193;
    end
    return seed;
  endfunction

  // xorshift32; the state never becomes zero
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int percent_of(input logic [31:0] value);
    return int'(value % 32'd100);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

endpackage
