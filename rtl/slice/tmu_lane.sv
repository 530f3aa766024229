// One bank's lane: texel select, conversion to binary32, bias add and compare.
//
// The bank's read data arrive late in the cycle after edge 6, so only the slot select and the unorm
// conversion sit in front of the edge 7 register, and the D16 rounding increment waits until after
// it. The bias add takes edges 8 and 9, and the compare leaves a pass bit for the weight stage in
// the cycle after edge 9. The edge 7 texel and the bias both come with their denormals flushed,
// which the bias add takes as zero anyway. Each lane keeps its own copy of the bias and the
// reference, to keep their fanout off the add and compare paths.
module tmu_lane (
  input  logic         clk,
  input  logic [127:0] word,
  input  logic [2:0]   slot,
  input  logic [1:0]   format,
  input  logic [31:0]  issue_bias,
  input  logic [3:0]   stage8_pass_when,
  input  logic [31:0]  stage8_reference,
  input  logic         stage8_reference_nan,
  output logic         pass
);

  import tmu_pkg::*;

  // texel select, as one-hot picks decoded from the early slot and format
  logic        is_d16;
  logic [7:0]  half_pick;
  logic [3:0]  word_pick;
  logic [3:0]  d24_pick;
  logic [31:0] selected_word;
  logic [23:0] aligned;

  assign is_d16 = format == FORMAT_D16;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      half_pick[h] = is_d16 & (slot == 3'(h));
    end
    for (int w = 0; w < 4; w++) begin
      word_pick[w] = slot[1:0] == 2'(w);
      d24_pick[w] = ~is_d16 & word_pick[w];
    end
  end

  always_comb begin
    selected_word = 32'd0;
    aligned = 24'd0;
    for (int w = 0; w < 4; w++) begin
      selected_word = selected_word | ({32{word_pick[w]}} & word[32*w +: 32]);
      aligned = aligned | ({24{d24_pick[w]}} & word[32*w +: 24]);
    end
    for (int h = 0; h < 8; h++) begin
      aligned[23:8] = aligned[23:8] | ({16{half_pick[h]}} & word[16*h +: 16]);
    end
  end

  // conversion; a D32F denormal is flushed here, beside the conversion
  logic [31:0] unorm_value;
  logic        unorm_round_up;
  logic [31:0] float_value;
  logic [31:0] texel;

  tmu_unorm_to_fp32 u_unorm (
    .is_d16(is_d16),
    .aligned(aligned),
    .value(unorm_value),
    .round_up(unorm_round_up)
  );

  assign float_value = ~|selected_word[30:23] ? {selected_word[31], 31'd0} : selected_word;
  assign texel = format[1] ? float_value : unorm_value;

  // edge 7 registers
  logic [31:0] texel_q;
  logic        texel_round_q;
  logic [31:0] bias_q;

  always_ff @(posedge clk) begin
    texel_q <= texel;
    texel_round_q <= ~format[1] & unorm_round_up;
    bias_q <= ~|issue_bias[30:23] ? {issue_bias[31], 31'd0} : issue_bias;
  end

  // D16 rounding; bit 8 is clear whenever the round bit is set
  logic [31:0] texel_rounded;

  assign texel_rounded = {texel_q[31:9], texel_q[8:0] + {8'd0, texel_round_q}};

  // bias add, edges 8 and 9
  logic [31:0] biased;

  tmu_fp32_add u_add (
    .clk(clk),
    .a(texel_rounded),
    .a_base(texel_q),
    .a_increment(texel_round_q),
    .b(bias_q),
    .sum(biased)
  );

  // compare operands, edge 9
  logic [3:0]  pass_when_q;
  logic [31:0] reference_q;
  logic        reference_nan_q;

  always_ff @(posedge clk) begin
    pass_when_q <= stage8_pass_when;
    reference_q <= stage8_reference;
    reference_nan_q <= stage8_reference_nan;
  end

  // compare
  tmu_fp32_compare u_compare (
    .pass_when(pass_when_q),
    .reference(reference_q),
    .reference_nan(reference_nan_q),
    .biased(biased),
    .pass(pass)
  );

endmodule
