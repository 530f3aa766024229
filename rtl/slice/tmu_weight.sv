// Pass-bit weighting, pass accumulation and the result register.
//
// Each footprint position takes the pass bit of the bank that holds its texel, so two positions
// clamped onto one texel share a bit. A 2x2 pass returns its weighted sum, a gather pass its
// position bits, and the four passes of a 3x3 or 4x4 footprint are summed in the accumulator and
// returned as a quarter of the total. The weights are known from the issue, so we sum them per bank
// at edge 8 and per set of banks 0 and 1 and of banks 2 and 3 at edge 9. In the last cycle the
// running total and one set of each pair are added for each of the sixteen sets of banks, in carry
// save and one carry-propagate adder, beside the compare, leaving only a select after the pass
// bits. The accumulator is cleared when a pass that starts a pixel moves from edge 8 to edge 9, so
// that the last cycle adds to it with no select in front. That clear takes priority over the load
// of the pass ahead, whose pixel is then complete.
module tmu_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [67:0] stage7_weight,
  input  logic [7:0]  stage7_bank_of,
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

  // weight of each bank, edge 8; the four weights of a pass add up to 65536, so 17 bits hold any sum
  logic [3:0][16:0] bank_weight;
  logic [3:0][16:0] bank_weight_q;
  logic [7:0]       stage8_bank_of;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_weight[b] = ({17{stage7_bank_of[1:0] == 2'(b)}} & stage7_weight[16:0])
                     + ({17{stage7_bank_of[3:2] == 2'(b)}} & stage7_weight[33:17])
                     + ({17{stage7_bank_of[5:4] == 2'(b)}} & stage7_weight[50:34])
                     + ({17{stage7_bank_of[7:6] == 2'(b)}} & stage7_weight[67:51]);
    end
  end

  always_ff @(posedge clk) begin
    bank_weight_q <= bank_weight;
    stage8_bank_of <= stage7_bank_of;
  end

  // weight of each set of banks 0 and 1 (low) and of banks 2 and 3 (high), edge 9
  logic [3:1][16:0] low_weight_q;
  logic [3:1][16:0] high_weight_q;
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
  logic [18:0]       accumulator;
  logic [3:0][18:0]  low_addend;
  logic [3:0][18:0]  high_addend;
  logic [15:0][18:0] total_option;
  logic [15:0][15:0] result_option;

  always_comb begin
    low_addend[0] = 19'd0;
    high_addend[0] = 19'd0;
    for (int k = 1; k < 4; k++) begin
      low_addend[k] = {2'b00, low_weight_q[k]};
      high_addend[k] = {2'b00, high_weight_q[k]};
    end
    for (int m = 0; m < 16; m++) begin
      total_option[m] = accumulator + low_addend[m[1:0]] + high_addend[m[3:2]];
      if (mode == MODE_PCF2) begin
        result_option[m] = |total_option[m][18:16] ? 16'hFFFF : total_option[m][15:0];
      end else begin
        result_option[m] = total_option[m][18] ? 16'hFFFF : total_option[m][17:2];
      end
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

  // a 2x2 or gather pass starts from zero, like the first pass of a pixel
  always_ff @(posedge clk) begin
    if (stage8_valid & restart) begin
      accumulator <= 19'd0;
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
