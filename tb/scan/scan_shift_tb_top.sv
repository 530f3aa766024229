// Scan shift of the top netlist with its four slices
module scan_shift_tb_top;

  localparam int CHAINS = tmu_pkg::SCAN_CHAINS;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_chain_checker #(
    .CHAINS(CHAINS)
  ) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clock ports on the shift clock, test inputs high, resets released
  tmu_top dut (
    .clk_smp(clk),
    .clk_shd(clk),
    .rst_smp_n(1'b1),
    .rst_shd_n(1'b1),
    .shd_req_valid(1'b0),
    .shd_req_ready(),
    .shd_req_data(380'b0),
    .shd_rsp_valid(),
    .shd_rsp_ready(1'b0),
    .shd_rsp_data(),
    .l2_req_valid(),
    .l2_req_ready(1'b0),
    .l2_req_addr(),
    .l2_req_id(),
    .l2_fill_valid(1'b0),
    .l2_fill_ready(),
    .l2_fill_id(6'b0),
    .l2_fill_data(512'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
