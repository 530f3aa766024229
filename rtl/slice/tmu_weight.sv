// Pass-bit weighting, pass accumulation and the result register.
//
// The issue brings the pass's own position weights, and at edge 7 we scale them so that a whole
// pixel weighs 2^20 in every mode and the result is bits 19 to 4 of the total whatever the mode.
// The weights are summed per bank at edge 8 and per set of banks 0 and 1 and of banks 2 and 3 at
// edge 9. The last cycle adds the running total and one set of each pair for all sixteen sets of
// banks beside the compare, in carry save and one add, so the pass bits only select.
module tmu_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [1:0]  issue_mode,
  input  logic [75:0] issue_weight,
  input  logic [7:0]  issue_bank_of,
  input  logic        stage8_valid,
  input  logic        stage8_first,
  input  logic [1:0]  stage8_mode,
  input  logic        valid,
  input  logic        last,
  input  logic [1:0]  mode,
  input  logic [5:0]  row,
  input  logic [3:0]  bank_pass,
  output logic        res_valid,
  output logic [15:0] res_data,
  output logic [5:0]  res_row
);

  import tmu_pkg::*;

  // three rows to a sum row and a carry row
  function automatic logic [1:0][20:0] carry_save(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic [20:0] c
  );
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b0};
  endfunction

  // Weights scaled to 2^20 a pixel, 16 times for a single pass and 4 times for 3x3. Any pass
  // other than 4x4 has 2x2 weights, which fit in 17 bits.
  logic [3:0][20:0] scaled_weight;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (issue_mode)
        MODE_PCF4: scaled_weight[k] = 21'(issue_weight[19*k +: 19]);
        MODE_PCF3: scaled_weight[k] = {2'b00, issue_weight[19*k +: 17], 2'b00};
        default: scaled_weight[k] = {issue_weight[19*k +: 17], 4'b0000};
      endcase
    end
  end

  // edge 7
  logic [3:0][20:0] stage7_weight;
  logic [7:0]       stage7_bank_of;

  always_ff @(posedge clk) begin
    stage7_weight <= scaled_weight;
    stage7_bank_of <= issue_bank_of;
  end

  // Weight of each bank, edge 8. Two positions clamped onto one texel share its bank's pass bit,
  // and no pass weighs more than 2^20, so 21 bits hold any sum.
  logic [3:0][20:0] bank_weight;
  logic [3:0][20:0] bank_weight_q;
  logic [7:0]       stage8_bank_of;

  always_comb begin
    logic [3:0][20:0] rows;
    logic [1:0][20:0] level1;
    logic [1:0][20:0] level2;

    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        rows[k] = {21{stage7_bank_of[2*k +: 2] == 2'(b)}} & stage7_weight[k];
      end
      level1 = carry_save(rows[0], rows[1], rows[2]);
      level2 = carry_save(level1[0], level1[1], rows[3]);
      bank_weight[b] = level2[0] + level2[1];
    end
  end

  always_ff @(posedge clk) begin
    bank_weight_q <= bank_weight;
    stage8_bank_of <= stage7_bank_of;
  end

  // weight of each set of banks 0 and 1 (low) and of banks 2 and 3 (high), edge 9
  logic [3:1][20:0] low_weight_q;
  logic [3:1][20:0] high_weight_q;
  logic [7:0]       bank_of;
  logic             restart;

  assign restart = stage8_first | stage8_mode == MODE_PCF2 | stage8_mode == MODE_GATHER;

  always_ff @(posedge clk) begin
    low_weight_q[1] <= bank_weight_q[0];
    low_weight_q[2] <= bank_weight_q[1];
    low_weight_q[3] <= bank_weight_q[0] + bank_weight_q[1];
    high_weight_q[1] <= bank_weight_q[2];
    high_weight_q[2] <= bank_weight_q[3];
    high_weight_q[3] <= bank_weight_q[2] + bank_weight_q[3];
    bank_of <= stage8_bank_of;
  end

  // every total and result the pass bits can choose, formed while the compare runs
  logic [20:0]            accumulator;
  logic [3:0][20:0]       low_addend;
  logic [3:0][20:0]       high_addend;
  logic [15:0][1:0][20:0] option_rows;
  logic [15:0][20:0]      total_option;
  logic [15:0][15:0]      result_option;

  always_comb begin
    low_addend[0] = 21'd0;
    high_addend[0] = 21'd0;
    for (int k = 1; k < 4; k++) begin
      low_addend[k] = low_weight_q[k];
      high_addend[k] = high_weight_q[k];
    end
    for (int m = 0; m < 16; m++) begin
      option_rows[m] = carry_save(accumulator, low_addend[m[1:0]], high_addend[m[3:2]]);
      total_option[m] = option_rows[m][0] + option_rows[m][1];
      result_option[m] = total_option[m][20] ? 16'hFFFF : total_option[m][19:4];
    end
  end

  // pass bits select
  logic [3:0]  position_pass;
  logic [15:0] result;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      position_pass[p] = bank_pass[bank_of[2*p +: 2]];
    end
  end

  assign result = mode == MODE_GATHER ? {12'd0, position_pass} : result_option[bank_pass];

  // The accumulator is cleared as a pixel's first pass moves from edge 8 to edge 9, so that the last
  // cycle adds to it with no select in front. The clear wins over the load of the pass ahead, whose
  // pixel is then complete. A 2x2 or gather pass starts from zero like a first pass.
  always_ff @(posedge clk) begin
    if (stage8_valid & restart) begin
      accumulator <= 21'd0;
    end else if (valid) begin
      accumulator <= total_option[bank_pass];
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid & last & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= result;
    res_row <= row;
  end

endmodule
