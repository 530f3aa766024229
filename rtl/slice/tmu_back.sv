// The slice's back half: four bank lanes and the weight stage.
//
// A pass issued at edge 6 reads one texel from each bank. Each lane selects its texel, converts it
// to binary32 (edge 7), adds the bias (edges 8 and 9) and compares it with the reference, and the
// weight stage sums the weights of the passing positions into the result register at edge 10.
// Nothing here stalls. Registers are named by the edge that loads them, and only their valid bits
// are reset and flushed. The lanes flush the bias at edge 7, and the reference and the compare
// function are decoded at edge 8, so that the lanes start their stages from ready operands.
module tmu_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         issue_valid,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic [1:0]   issue_mode,
  input  logic [5:0]   issue_row,
  input  logic [1:0]   issue_format,
  input  logic [2:0]   issue_compare,
  input  logic [31:0]  issue_bias,
  input  logic [31:0]  issue_ref,
  input  logic [11:0]  issue_slot,
  input  logic [7:0]   issue_bank_of,
  input  logic [75:0]  issue_weight,
  input  logic [511:0] bank_data,
  output logic         res_valid,
  output logic [15:0]  res_data,
  output logic [5:0]   res_row
);

  // valid bits
  logic stage7_valid;
  logic stage8_valid;
  logic stage9_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
    end else begin
      stage7_valid <= issue_valid & ~flush;
      stage8_valid <= stage7_valid & ~flush;
      stage9_valid <= stage8_valid & ~flush;
    end
  end

  // pass fields
  logic        stage7_first;
  logic        stage7_last;
  logic [1:0]  stage7_mode;
  logic [5:0]  stage7_row;
  logic [2:0]  stage7_compare;
  logic [31:0] stage7_ref;

  logic        stage8_first;
  logic        stage8_last;
  logic [1:0]  stage8_mode;
  logic [5:0]  stage8_row;

  logic        stage9_last;
  logic [1:0]  stage9_mode;
  logic [5:0]  stage9_row;

  always_ff @(posedge clk) begin
    stage7_first <= issue_first;
    stage7_last <= issue_last;
    stage7_mode <= issue_mode;
    stage7_row <= issue_row;
    stage7_compare <= issue_compare;
    stage7_ref <= issue_ref;

    stage8_first <= stage7_first;
    stage8_last <= stage7_last;
    stage8_mode <= stage7_mode;
    stage8_row <= stage7_row;

    stage9_last <= stage8_last;
    stage9_mode <= stage8_mode;
    stage9_row <= stage8_row;
  end

  // reference with a denormal taken as zero of its sign
  logic        ref_nan;
  logic [31:0] ref_flushed;

  assign ref_nan = &stage7_ref[30:23] & |stage7_ref[22:0];
  assign ref_flushed = ~|stage7_ref[30:23] ? {stage7_ref[31], 31'd0} : stage7_ref;

  // compare function as the pass bit of less, equal, greater and unordered
  logic [3:0] pass_when;

  always_comb begin
    case (stage7_compare)
      3'd0: pass_when = 4'b0000;
      3'd1: pass_when = 4'b0001;
      3'd2: pass_when = 4'b0010;
      3'd3: pass_when = 4'b0011;
      3'd4: pass_when = 4'b0100;
      3'd5: pass_when = 4'b1101;
      3'd6: pass_when = 4'b0110;
      default: pass_when = 4'b1111;
    endcase
  end

  // compare operands, edge 8; each lane registers its own copy at edge 9
  logic        stage8_ref_nan;
  logic [31:0] stage8_ref;
  logic [3:0]  stage8_pass_when;

  always_ff @(posedge clk) begin
    stage8_ref_nan <= ref_nan;
    stage8_ref <= ref_flushed;
    stage8_pass_when <= pass_when;
  end

  // bank lanes
  logic [3:0] bank_pass;

  for (genvar b = 0; b < 4; b++) begin : g_lane
    tmu_lane u_lane (
      .clk(clk),
      .word(bank_data[128*b +: 128]),
      .slot(issue_slot[3*b +: 3]),
      .format(issue_format),
      .issue_bias(issue_bias),
      .stage8_pass_when(stage8_pass_when),
      .stage8_reference(stage8_ref),
      .stage8_reference_nan(stage8_ref_nan),
      .pass(bank_pass[b])
    );
  end

  // weights and result
  tmu_weight u_weight (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .issue_mode(issue_mode),
    .issue_weight(issue_weight),
    .issue_bank_of(issue_bank_of),
    .stage8_valid(stage8_valid),
    .stage8_first(stage8_first),
    .stage8_mode(stage8_mode),
    .valid(stage9_valid),
    .last(stage9_last),
    .mode(stage9_mode),
    .row(stage9_row),
    .bank_pass(bank_pass),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_row(res_row)
  );

endmodule
