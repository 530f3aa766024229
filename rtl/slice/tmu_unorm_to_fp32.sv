// D16 or D24 unorm texel to binary32, rounded to nearest.
//
// A texel t of n bits stands for t / (2**n - 1), whose binary expansion repeats the n bits of t
// without end. The texel comes in top-aligned in 24 bits (a D16 texel over eight zeros). We
// normalise it with a tree leading-zero count and read the significand and the next bit from the
// repeated pattern. The expansion never ends, so the next bit alone decides the rounding. When the
// top bit is set the increment works on the texel itself, beside the count. Otherwise only a D16
// texel rounds, and its increment is left to the next stage as round_up, because the shifted value
// ends in zeros and the carry stops within the low nine bits.
module tmu_unorm_to_fp32 (
  input  logic        is_d16,
  input  logic [23:0] aligned,
  output logic [31:0] value,
  output logic        round_up
);

  function automatic logic [4:0] leading_zeros(input logic [31:0] bits);
    logic [15:0]      zero1;
    logic [15:0]      count1;
    logic [7:0]       zero2;
    logic [7:0][1:0]  count2;
    logic [3:0]       zero3;
    logic [3:0][2:0]  count3;
    logic [1:0]       zero4;
    logic [1:0][3:0]  count4;
    for (int g = 0; g < 16; g++) begin
      zero1[g] = ~(bits[2*g+1] | bits[2*g]);
      count1[g] = ~bits[2*g+1];
    end
    for (int g = 0; g < 8; g++) begin
      zero2[g] = zero1[2*g+1] & zero1[2*g];
      count2[g] = zero1[2*g+1] ? {1'b1, count1[2*g]} : {1'b0, count1[2*g+1]};
    end
    for (int g = 0; g < 4; g++) begin
      zero3[g] = zero2[2*g+1] & zero2[2*g];
      count3[g] = zero2[2*g+1] ? {1'b1, count2[2*g]} : {1'b0, count2[2*g+1]};
    end
    for (int g = 0; g < 2; g++) begin
      zero4[g] = zero3[2*g+1] & zero3[2*g];
      count4[g] = zero3[2*g+1] ? {1'b1, count3[2*g]} : {1'b0, count3[2*g+1]};
    end
    return zero4[1] ? {1'b1, count4[0]} : {1'b0, count4[1]};
  endfunction

  // left shift by the count's high bits first, which the tree gives earliest
  function automatic logic [23:0] normalise(input logic [23:0] bits, input logic [4:0] count);
    logic [23:0] moved;
    moved = bits;
    for (int k = 4; k >= 0; k--) begin
      if (count[k]) begin
        moved = moved << (1 << k);
      end
    end
    return moved;
  endfunction

  logic [4:0]  shift;
  logic [23:0] normal;
  logic        is_zero;
  logic        is_max;
  logic        top_set;
  logic [24:0] d16_top_sum;
  logic [23:0] d24_top_sum;
  logic [22:0] fraction;
  logic [7:0]  exponent;

  // normalise
  assign shift = leading_zeros({aligned, 8'hFF});
  assign normal = normalise(aligned, shift);

  // special codes
  assign is_zero = ~|aligned[23:8] & (is_d16 | ~|aligned[7:0]);
  assign is_max = &aligned[23:8] & (is_d16 | &aligned[7:0]);
  assign top_set = aligned[23];

  // top bit set: round on the texel itself
  assign d16_top_sum = {1'b0, aligned[23:8], aligned[23:16]} + {24'd0, aligned[15]};
  assign d24_top_sum = aligned + 24'd1;

  // top bit clear: a D16 texel rounds in the next stage
  assign round_up = is_d16 & ~top_set & normal[15];

  always_comb begin
    if (is_d16) begin
      if (top_set) begin
        fraction = d16_top_sum[22:0];
      end else begin
        fraction = {normal[22:9], 1'b0, normal[23:16]};
      end
    end else begin
      if (top_set) begin
        fraction = d24_top_sum[22:0];
      end else begin
        fraction = {normal[22:1], 1'b1};
      end
    end
  end

  assign exponent = 8'd126 - {3'd0, shift};

  // result
  always_comb begin
    if (is_zero) begin
      value = 32'h0000_0000;
    end else if (is_max) begin
      value = 32'h3F80_0000;
    end else begin
      value = {1'b0, exponent, fraction};
    end
  end

endmodule
