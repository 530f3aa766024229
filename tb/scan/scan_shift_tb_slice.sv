// Scan shift of the slice netlist
module scan_shift_tb_slice;

  logic       clk;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  scan_chain_checker #(
    .CHAINS(10)
  ) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_en high, reset released, functional inputs low
  tmu_slice dut (
    .clk_smp(clk),
    .rst_smp_n(1'b1),
    .px_valid(1'b0),
    .px_inval(1'b0),
    .px_flush(1'b0),
    .px_mode(2'b0),
    .px_u(25'b0),
    .px_v(25'b0),
    .px_layer(8'b0),
    .px_ref(32'b0),
    .px_base(34'b0),
    .px_pitch(16'b0),
    .px_width_m1(15'b0),
    .px_height_m1(15'b0),
    .px_layer_stride(28'b0),
    .px_format(2'b0),
    .px_compare(3'b0),
    .px_bias(32'b0),
    .px_row(6'b0),
    .px_credit(),
    .res_valid(),
    .res_data(),
    .res_row(),
    .res_credit(1'b0),
    .miss_valid(),
    .miss_addr(),
    .miss_entry(),
    .miss_credit(1'b0),
    .fill_landed_valid(1'b0),
    .fill_landed_entry(4'b0),
    .fill_req_valid(),
    .fill_req_entry(),
    .fill_valid(1'b0),
    .fill_entry(4'b0),
    .fill_data(512'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
