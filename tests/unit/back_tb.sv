// Unit testbench of tmu_back, driven from back_vectors.hex one cycle per record
`timescale 1ns / 1ps

module back_tb;

  localparam int RECORD_BITS = 640;
  localparam int MAX_RECORDS = 65536;
  localparam int LATENCY = 4;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // stimulus
  logic         flush;
  logic         issue_valid;
  logic         issue_first;
  logic         issue_last;
  logic [1:0]   issue_mode;
  logic [5:0]   issue_row;
  logic [1:0]   issue_format;
  logic [2:0]   issue_compare;
  logic [31:0]  issue_bias;
  logic [31:0]  issue_ref;
  logic [11:0]  issue_slot;
  logic [7:0]   issue_bank_of;
  logic [75:0]  issue_weight;
  logic [511:0] bank_data;
  logic         res_valid;
  logic [15:0]  res_data;
  logic [5:0]   res_row;

  tmu_back dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_mode(issue_mode),
    .issue_row(issue_row),
    .issue_format(issue_format),
    .issue_compare(issue_compare),
    .issue_bias(issue_bias),
    .issue_ref(issue_ref),
    .issue_slot(issue_slot),
    .issue_bank_of(issue_bank_of),
    .issue_weight(issue_weight),
    .bank_data(bank_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_row(res_row)
  );

  // lane registers observed at edges 7 and 9; the edge 7 texel is the register plus its round bit
  logic [3:0][31:0] texel_seen;
  logic [3:0][31:0] biased_seen;

  assign texel_seen[0] = dut.g_lane[0].u_lane.texel_q + 32'(dut.g_lane[0].u_lane.texel_round_q);
  assign texel_seen[1] = dut.g_lane[1].u_lane.texel_q + 32'(dut.g_lane[1].u_lane.texel_round_q);
  assign texel_seen[2] = dut.g_lane[2].u_lane.texel_q + 32'(dut.g_lane[2].u_lane.texel_round_q);
  assign texel_seen[3] = dut.g_lane[3].u_lane.texel_q + 32'(dut.g_lane[3].u_lane.texel_round_q);
  assign biased_seen[0] = dut.g_lane[0].u_lane.biased;
  assign biased_seen[1] = dut.g_lane[1].u_lane.biased;
  assign biased_seen[2] = dut.g_lane[2].u_lane.biased;
  assign biased_seen[3] = dut.g_lane[3].u_lane.biased;

  // record fields
  logic [RECORD_BITS-1:0] vectors [MAX_RECORDS];
  int record_count;

  function automatic logic valid_of(int index);
    if (index < 0 || index >= record_count) begin
      return 1'b0;
    end
    return vectors[index][303];
  endfunction

  function automatic logic expect_result_of(int index);
    if (index < 0 || index >= record_count) begin
      return 1'b0;
    end
    return vectors[index][305];
  endfunction

  function automatic logic is_nan(logic [31:0] value);
    return &value[30:23] & |value[22:0];
  endfunction

  function automatic logic same_value(logic [31:0] seen, logic [31:0] expected);
    if (is_nan(expected)) begin
      return is_nan(seen);
    end
    return seen == expected;
  endfunction

  // drive one record, or an idle cycle past the end
  task automatic drive(int index);
    logic [RECORD_BITS-1:0] record;
    logic [127:0] word;
    logic [2:0] slot;
    if (index < record_count) begin
      record = vectors[index];
    end else begin
      record = '0;
    end
    issue_bias = record[159:128];
    issue_ref = record[191:160];
    issue_slot = record[203:192];
    issue_bank_of = record[211:204];
    issue_weight = record[287:212];
    issue_row = record[293:288];
    issue_mode = record[295:294];
    issue_format = record[297:296];
    issue_compare = record[300:298];
    issue_first = record[301];
    issue_last = record[302];
    issue_valid = record[303];
    flush = record[304];

    // each bank word holds the texel in its slot and noise elsewhere
    for (int b = 0; b < 4; b++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      slot = record[192 + 3*b +: 3];
      if (record[297:296] == 2'd0) begin
        word[16*slot +: 16] = record[32*b +: 16];
      end else begin
        word[32*slot[1:0] +: 32] = record[32*b +: 32];
      end
      bank_data[128*b +: 128] = word;
    end
  endtask

  int errors = 0;
  int results_checked = 0;
  int values_checked = 0;

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("back_tb: %s", message);
    end
  endtask

  // checks after edge m: texel of record m-1, biased of m-3, result of m-4
  task automatic check(int m);
    int index;
    logic [RECORD_BITS-1:0] record;

    index = m - 1;
    if (valid_of(index)) begin
      record = vectors[index];
      for (int b = 0; b < 4; b++) begin
        values_checked++;
        if (texel_seen[b] !== record[384 + 32*b +: 32]) begin
          report_error($sformatf("record %0d lane %0d texel %08h, expected %08h (raw %08h format %0d)",
                                 index, b, texel_seen[b], record[384 + 32*b +: 32], record[32*b +: 32],
                                 record[297:296]));
        end
      end
    end

    index = m - 3;
    if (valid_of(index)) begin
      record = vectors[index];
      for (int b = 0; b < 4; b++) begin
        values_checked++;
        if (!same_value(biased_seen[b], record[512 + 32*b +: 32]) || $isunknown(biased_seen[b])) begin
          report_error($sformatf("record %0d lane %0d biased %08h, expected %08h (texel %08h bias %08h)",
                                 index, b, biased_seen[b], record[512 + 32*b +: 32],
                                 record[384 + 32*b +: 32], record[159:128]));
        end
      end
    end

    index = m - LATENCY;
    if (res_valid !== expect_result_of(index)) begin
      report_error($sformatf("edge %0d res_valid %b, expected %b for record %0d", m, res_valid,
                             expect_result_of(index), index));
    end else if (res_valid) begin
      record = vectors[index];
      results_checked++;
      if (res_data !== record[321:306] || res_row !== record[293:288]) begin
        report_error($sformatf("record %0d result %04h row %0d, expected %04h row %0d", index, res_data,
                               res_row, record[321:306], record[293:288]));
      end
    end
  endtask

  // D16 conversion model: t / 65535 correctly rounded, from the quotient and its remainder
  function automatic logic [31:0] d16_value(int code);
    int shift;
    longint numerator;
    longint quotient;
    longint remainder;
    if (code == 0) begin
      return 32'h0000_0000;
    end
    if (code == 65535) begin
      return 32'h3F80_0000;
    end
    shift = 0;
    while (code < (32768 >> shift)) begin
      shift++;
    end
    numerator = longint'(code) << (24 + shift);
    quotient = numerator / 65535;
    remainder = numerator % 65535;
    if (2 * remainder > 65535) begin
      quotient++;
    end
    return {1'b0, 8'(126 - shift), quotient[22:0]};
  endfunction

  // every D16 code through the edge 7 register, four a cycle, with no result expected
  int sweep_checked = 0;

  task automatic d16_sweep();
    logic [3:0][15:0] codes;
    logic [127:0] word;
    logic [2:0] slot;
    for (int step = 0; step < 16384; step++) begin
      drive(MAX_RECORDS);
      issue_valid = 1'b1;
      issue_last = 1'b0;
      issue_format = 2'd0;
      for (int b = 0; b < 4; b++) begin
        codes[b] = 16'(4 * step + b);
        word = {$urandom, $urandom, $urandom, $urandom};
        slot = 3'($urandom);
        word[16*slot +: 16] = codes[b];
        issue_slot[3*b +: 3] = slot;
        bank_data[128*b +: 128] = word;
      end
      @(posedge clk);
      #0.1;
      for (int b = 0; b < 4; b++) begin
        sweep_checked++;
        if (texel_seen[b] !== d16_value(int'(codes[b]))) begin
          report_error($sformatf("D16 code %04h lane %0d texel %08h, expected %08h", codes[b], b, texel_seen[b],
                                 d16_value(int'(codes[b]))));
        end
      end
      if (res_valid !== 1'b0) begin
        report_error($sformatf("res_valid high in the D16 sweep, step %0d", step));
      end
    end
  endtask

  initial begin
    string path;
    rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/unit/back_vectors.hex";
    end

    // records end at the first all-ones word, which no record can be
    for (int i = 0; i < MAX_RECORDS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    record_count = 0;
    while (record_count < MAX_RECORDS && vectors[record_count] !== '1) begin
      record_count++;
    end
    if (record_count == 0) begin
      $fatal(1, "back_tb FAIL: no vectors read");
    end

    // reset with noise on the inputs
    for (int i = 0; i < 4; i++) begin
      drive(MAX_RECORDS);
      issue_valid = 1'b1;
      issue_last = 1'b1;
      @(posedge clk);
      #0.1;
      if (res_valid !== 1'b0) begin
        report_error("res_valid high in reset");
      end
    end
    drive(MAX_RECORDS);
    rst_n = 1'b1;

    // one record per cycle
    for (int m = 0; m < record_count + LATENCY + 2; m++) begin
      @(posedge clk);
      #0.1;
      check(m);
      drive(m);
    end

    // exhaustive D16 conversion after the vectors
    d16_sweep();

    if (results_checked == 0 || values_checked == 0 || sweep_checked != 65536) begin
      report_error("nothing was checked");
    end
    if (errors != 0) begin
      $display("back_tb FAIL: %0d errors in %0d records", errors, record_count);
      $fatal(1, "back_tb FAIL");
    end
    $display("back_tb PASS: %0d records, %0d results, %0d lane values and %0d D16 codes checked",
             record_count, results_checked, values_checked, sweep_checked);
    $finish;
  end

endmodule
