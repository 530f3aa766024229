// Latency and queue-occupancy probes, read by scripts/latency.py
module tmu_latency_tb;
  import tmu_tb_pkg::*;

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

  logic start;
  int epoch;
  logic after_phase;
  logic invalidate_seen;
  int responses_taken;
  int response_count;
  logic shader_done;
  int shader_errors;
  int l2_errors;
  int outstanding_count;
  int l2_requests;
  int l2_fills;
  int l2_late_requests;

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

  tmu_shader_agent u_shader (
    .clk_shd(clk_shd),
    .rst_smp_n(rst_smp_n),
    .rst_shd_n(rst_shd_n),
    .scan_mode(1'b0),
    .start(start),
    .hold_finish(1'b0),
    .hold_write(1'b0),
    .held_index(6'd0),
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
    .writes_accepted(),
    .last_write_index(),
    .done(shader_done),
    .errors(shader_errors)
  );

  tmu_l2_model u_l2 (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .rst_shd_n(rst_shd_n),
    .scan_mode(1'b0),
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
    .hold_late_fills(1'b0),
    .hold_requests(1'b0),
    .outstanding_count(outstanding_count),
    .requests_taken(l2_requests),
    .fills_given(l2_fills),
    .late_requests(l2_late_requests),
    .errors(l2_errors)
  );

  // clocks
  initial begin
    clk_smp = 1'b0;
    #(SMP_OFFSET_NS);
    forever begin
      #0.444;
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    clk_shd = 1'b0;
    #(SHD_OFFSET_NS);
    forever begin
      #(SHD_PERIOD_NS / 2.0);
      clk_shd = ~clk_shd;
    end
  end

  // probes, sampled at each sampler edge before it acts
  longint cycle;
  int peak [0:3];
  int occupancy [0:3];
  longint full_cycles [0:3];
  longint busy_cycles [0:3];
  logic [3:0] bank_write;

  assign occupancy[0] = int'(dut.u_slice0.u_pending_queue.count);
  assign occupancy[1] = int'(dut.u_slice1.u_pending_queue.count);
  assign occupancy[2] = int'(dut.u_slice2.u_pending_queue.count);
  assign occupancy[3] = int'(dut.u_slice3.u_pending_queue.count);
  assign bank_write[0] = dut.u_slice0.bank_write && dut.u_slice0.bank_enable != '0;
  assign bank_write[1] = dut.u_slice1.bank_write && dut.u_slice1.bank_enable != '0;
  assign bank_write[2] = dut.u_slice2.bank_write && dut.u_slice2.bank_enable != '0;
  assign bank_write[3] = dut.u_slice3.bank_write && dut.u_slice3.bank_enable != '0;

  always @(posedge clk_smp) begin
    cycle++;
    if (dut.u_front.u_request_read.load) begin
      $display("PROBE pop %0d", cycle);
    end
    if (dut.u_front.u_collector.u_rob_ram.write) begin
      $display("PROBE rob %0d %0d", cycle, dut.u_front.u_collector.u_rob_ram.write_address);
    end
    if (dut.u_l2_side.u_staging.read) begin
      $display("PROBE stage %0d %0d", cycle, dut.u_l2_side.u_staging.read_row);
    end
    for (int s = 0; s < 4; s++) begin
      if (bank_write[s]) begin
        $display("PROBE bank %0d %0d", cycle, s);
      end
      if (occupancy[s] > peak[s]) begin
        peak[s] = occupancy[s];
      end
      if (occupancy[s] != 0) begin
        busy_cycles[s]++;
      end
      if (occupancy[s] == dut.u_slice0.u_pending_queue.DEPTH) begin
        full_cycles[s]++;
      end
    end
  end

  initial begin
    cycle = 0;
    for (int s = 0; s < 4; s++) begin
      peak[s] = 0;
      full_cycles[s] = 0;
      busy_cycles[s] = 0;
    end
    start = 1'b0;
    rst_smp_n = 1'b1;
    rst_shd_n = 1'b1;
    #0.05;
    rst_smp_n = 1'b0;
    rst_shd_n = 1'b0;
    #20.137;
    rst_smp_n = 1'b1;
    rst_shd_n = 1'b1;
    start = 1'b1;
    wait (shader_done);
    for (int s = 0; s < 4; s++) begin
      $display("PROBE peak %0d %0d %0d %0d", s, peak[s], full_cycles[s], busy_cycles[s]);
    end
    $display("PROBE pending_depth %0d", dut.u_slice0.u_pending_queue.DEPTH);
    $display("PROBE cycles %0d", cycle);
    $display("PROBE errors %0d", shader_errors + l2_errors);
    $display("PROBE l2 %0d %0d", l2_requests, l2_fills);
    $finish;
  end

  initial begin
    #500_000.0;
    $display("PROBE timeout");
    $finish;
  end

endmodule
