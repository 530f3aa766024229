// Pass-bit weighting, pass accumulation and the result register.
//
// Each footprint position takes the pass bit of the bank that holds its texel, so two positions
// clamped onto one texel share a bit. A 2x2 pass returns its weighted sum, a gather pass its
// position bits, and the four passes of a 3x3 or 4x4 footprint are summed in the accumulator and
// returned as a quarter of the total. The weights are known from the issue, so we sum them per bank
// at edge 8 and for every set of banks at edge 9, and in the last cycle the running total is added
// to each of the sixteen sums beside the compare, leaving only a select after the pass bits.
module tmu_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [67:0] stage7_weight,
  input  logic [7:0]  stage7_bank_of,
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

  // weight of each bank, edge 8
  logic [3:0][18:0] bank_weight;
  logic [3:0][18:0] bank_weight_q;
  logic [7:0]       stage8_bank_of;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_weight[b] = ({19{stage7_bank_of[1:0] == 2'(b)}} & {2'b00, stage7_weight[16:0]})
                     + ({19{stage7_bank_of[3:2] == 2'(b)}} & {2'b00, stage7_weight[33:17]})
                     + ({19{stage7_bank_of[5:4] == 2'(b)}} & {2'b00, stage7_weight[50:34]})
                     + ({19{stage7_bank_of[7:6] == 2'(b)}} & {2'b00, stage7_weight[67:51]});
    end
  end

  always_ff @(posedge clk) begin
    bank_weight_q <= bank_weight;
    stage8_bank_of <= stage7_bank_of;
  end

  // weight of every set of passing banks, edge 9; a 2x2 or gather pass starts from zero
  logic [15:0][18:0] set_weight;
  logic [15:0][18:0] set_weight_q;
  logic [7:0]        bank_of;
  logic              restart;
  logic              restart_q;

  assign restart = stage8_first | stage8_mode == MODE_PCF2 | stage8_mode == MODE_GATHER;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      set_weight[m] = ({19{m[0]}} & bank_weight_q[0]) + ({19{m[1]}} & bank_weight_q[1])
                    + ({19{m[2]}} & bank_weight_q[2]) + ({19{m[3]}} & bank_weight_q[3]);
    end
  end

  always_ff @(posedge clk) begin
    set_weight_q <= set_weight;
    bank_of <= stage8_bank_of;
    restart_q <= restart;
  end

  // every total and result the pass bits can choose, formed while the compare runs
  logic [18:0]       previous;
  logic [18:0]       accumulator;
  logic [15:0][18:0] total_option;
  logic [15:0][15:0] result_option;

  assign previous = restart_q ? 19'd0 : accumulator;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      total_option[m] = previous + set_weight_q[m];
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

  always_ff @(posedge clk) begin
    if (valid) begin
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
