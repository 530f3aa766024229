// Pass-bit weighting, pass accumulation and the result register.
//
// Each footprint position takes the pass bit of the bank that holds its texel, so two positions
// clamped onto one texel share a bit. The weights are known from the issue, so we sum them per bank
// at edge 8 and per pair of banks at edge 9. In the last cycle the low pair of pass bits picks one
// of four sums formed beside the compare (running total plus the low banks' weights) and the high
// pair picks the high banks' weight, leaving one addition after the pass bits. A 2x2 pass returns
// its weighted sum, a gather pass its position bits, and the four passes of a 3x3 or 4x4 footprint
// are summed in the accumulator and returned as a quarter of the total.
module tmu_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [67:0] stage7_weight,
  input  logic [7:0]  stage7_bank_of,
  input  logic        valid,
  input  logic        first,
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
      bank_weight[b] = 19'd0;
      for (int p = 0; p < 4; p++) begin
        if (stage7_bank_of[2*p +: 2] == 2'(b)) begin
          bank_weight[b] = bank_weight[b] + {2'b00, stage7_weight[17*p +: 17]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_weight_q <= bank_weight;
    stage8_bank_of <= stage7_bank_of;
  end

  // weight options of the two bank pairs, edge 9
  logic [3:0][18:0] low_weight;
  logic [3:0][18:0] high_weight;
  logic [7:0]       bank_of;

  always_ff @(posedge clk) begin
    low_weight[0] <= 19'd0;
    low_weight[1] <= bank_weight_q[0];
    low_weight[2] <= bank_weight_q[1];
    low_weight[3] <= bank_weight_q[0] + bank_weight_q[1];
    high_weight[0] <= 19'd0;
    high_weight[1] <= bank_weight_q[2];
    high_weight[2] <= bank_weight_q[3];
    high_weight[3] <= bank_weight_q[2] + bank_weight_q[3];
    bank_of <= stage8_bank_of;
  end

  // running total plus each low option, formed while the compare runs
  logic [18:0]      previous;
  logic [18:0]      accumulator;
  logic [3:0][18:0] low_total;

  assign previous = (first | mode == MODE_PCF2 | mode == MODE_GATHER) ? 19'd0 : accumulator;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      low_total[m] = previous + low_weight[m];
    end
  end

  // pass bits select, then one addition
  logic [18:0] total;
  logic [3:0]  position_pass;

  assign total = low_total[bank_pass[1:0]] + high_weight[bank_pass[3:2]];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      position_pass[p] = bank_pass[bank_of[2*p +: 2]];
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      accumulator <= total;
    end
  end

  // result encoding; a 2x2 or gather pass starts from zero, so its total is its own sum
  logic [15:0] result;

  always_comb begin
    case (mode)
      MODE_PCF2: result = |total[18:16] ? 16'hFFFF : total[15:0];
      MODE_GATHER: result = {12'd0, position_pass};
      default: result = total[18] ? 16'hFFFF : total[17:2];
    endcase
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
