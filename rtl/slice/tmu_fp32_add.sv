// Binary32 adder for operands with denormals flushed, two pipeline stages with a near and a far path.
//
// The near path takes subtractions whose exponents differ by at most one. Its first stage forms
// both differences and the magnitude compare picks one, and its second stage normalises with a tree
// leading-zero count and rounds only an uncancelled difference, which is then an exact tie. The far
// path takes every other sum: the first stage orders the operands by exponent (equal exponents
// reach it only for an addition) and aligns the smaller significand with guard, round and sticky
// bits, and the second stage adds and forms side by side the three roundings of a total that needs
// at most one bit of normalisation. The larger magnitude is always the minuend, so no result is
// negative. The caller may hand a in two forms, a itself and a_base with a_increment, for a value
// rounded just before the add, so that the magnitude compare starts from a_base.
module tmu_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] a_base,
  input  logic        a_increment,
  input  logic [31:0] b,
  output logic [31:0] sum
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
  function automatic logic [24:0] normalise(input logic [24:0] bits, input logic [4:0] count);
    logic [24:0] moved;
    moved = bits;
    for (int k = 4; k >= 0; k--) begin
      if (count[k]) begin
        moved = moved << (1 << k);
      end
    end
    return moved;
  endfunction

  // operand classes
  logic        a_zero;
  logic        a_special;
  logic        a_nan;
  logic        a_inf;
  logic [23:0] a_significand;
  logic        b_zero;
  logic        b_special;
  logic        b_nan;
  logic        b_inf;
  logic [23:0] b_significand;

  assign a_zero = ~|a[30:23];
  assign a_special = &a[30:23];
  assign a_nan = a_special & |a[22:0];
  assign a_inf = a_special & ~|a[22:0];
  assign a_significand = {~a_zero, a[22:0]};

  assign b_zero = ~|b[30:23];
  assign b_special = &b[30:23];
  assign b_nan = b_special & |b[22:0];
  assign b_inf = b_special & ~|b[22:0];
  assign b_significand = {~b_zero, b[22:0]};

  // magnitude order, for the near path and the sign. Whenever the magnitudes differ, a_base alone
  // gives their order, and a tie with the increment is a_base equal to b less one.
  logic [30:0] b_less_one;
  logic        base_equal;
  logic        base_equal_less_one;
  logic        a_larger;
  logic        magnitudes_equal;
  logic        large_sign;
  logic        subtract;

  assign b_less_one = b[30:0] - 31'd1;
  assign base_equal = a_base[30:0] == b[30:0];
  assign base_equal_less_one = a_base[30:0] == b_less_one;
  assign a_larger = a_base[30:0] >= b[30:0];
  assign magnitudes_equal = a_increment ? base_equal_less_one : base_equal;
  assign large_sign = a_larger ? a[31] : b[31];
  assign subtract = a[31] ^ b[31];

  // exponent distance, taken from whichever difference is not negative
  logic [8:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic       b_above;
  logic [7:0] distance;
  logic [7:0] large_exponent;
  logic       near;

  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = b[30:23] - a[30:23];
  assign b_above = a_minus_b[8];
  assign distance = b_above ? b_minus_a : a_minus_b[7:0];
  assign large_exponent = b_above ? b[30:23] : a[30:23];
  assign near = subtract & ~|distance[7:1];

  // far path: align the significand of the smaller exponent. For a subtraction it is inverted
  // before the shift, which then fills with ones, to keep the inversion off the shift's path.
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [23:0] small_addend;
  logic [4:0]  shift;
  logic [58:0] fill_and_addend;
  logic [26:0] shifted;
  logic [23:0] lost_mask;
  logic        lost;
  logic        sticky;

  assign large_significand = b_above ? b_significand : a_significand;
  assign small_significand = b_above ? a_significand : b_significand;
  assign small_addend = b_above ? a_significand ^ {24{subtract}} : b_significand ^ {24{subtract}};
  assign shift = |distance[7:5] ? 5'd31 : distance[4:0];
  assign fill_and_addend = {{32{subtract}}, small_addend, {3{subtract}}} >> shift;
  assign shifted = fill_and_addend[26:0];

  // bits that fall below the sticky position
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = {24'd0, distance} > 32'(i + 3);
    end
  end

  assign lost = |(small_significand & lost_mask);
  assign sticky = subtract ? shifted[0] & ~lost : shifted[0] | lost;

  // near path: the exponents differ by one exactly when their low bits do
  logic        near_one;
  logic [24:0] a_minus_b_near;
  logic [24:0] b_minus_a_near;
  logic [24:0] near_difference;

  assign near_one = a[23] ^ b[23];
  assign a_minus_b_near = {a_significand, 1'b0}
                        - (near_one ? {1'b0, b_significand} : {b_significand, 1'b0});
  assign b_minus_a_near = {b_significand, 1'b0}
                        - (near_one ? {1'b0, a_significand} : {a_significand, 1'b0});
  assign near_difference = a_larger ? a_minus_b_near : b_minus_a_near;

  // special results
  logic nan_next;
  logic inf_next;
  logic inf_sign_next;
  logic zero_next;
  logic zero_sign_next;

  assign nan_next = a_nan | b_nan | (a_inf & b_inf & subtract);
  assign inf_next = a_inf | b_inf;
  assign inf_sign_next = a_inf ? a[31] : b[31];
  assign zero_next = (a_zero & b_zero) | (subtract & magnitudes_equal);
  assign zero_sign_next = a[31] & b[31];

  // edge 8 register
  logic [23:0] large_q;
  logic [27:0] addend_q;
  logic        subtract_q;
  logic [24:0] near_difference_q;
  logic        near_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;
  logic        zero_q;
  logic        zero_sign_q;

  always_ff @(posedge clk) begin
    large_q <= large_significand;
    addend_q <= {subtract, shifted[26:1], sticky};
    subtract_q <= subtract;
    near_difference_q <= near_difference;
    near_q <= near;
    exponent_q <= large_exponent;
    sign_q <= large_sign;
    nan_q <= nan_next;
    inf_q <= inf_next;
    inf_sign_q <= inf_sign_next;
    zero_q <= zero_next;
    zero_sign_q <= zero_sign_next;
  end

  // exponent options, from one below the larger exponent to two above it, with their limits
  logic [3:0][9:0] exponent_option;
  logic [3:0]      option_underflow;
  logic [3:0]      option_overflow;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      exponent_option[k] = {2'b00, exponent_q} + 10'(k) - 10'd1;
      option_underflow[k] = exponent_option[k][9] | ~|exponent_option[k];
      option_overflow[k] = ~exponent_option[k][9] & (exponent_option[k] >= 10'd255);
    end
  end

  // far path: one adder, whose low bit carries in the one of the two's complement
  logic [28:0] far_sum;
  logic [27:0] total;

  assign far_sum = {1'b0, large_q, 3'b000, 1'b1} + {addend_q, subtract_q};
  assign total = far_sum[28:1];

  // far path: roundings of a total one bit short (0), normal (1) and carried out (2)
  logic [2:0][23:0] far_significand;
  logic [2:0]       far_guard;
  logic [2:0]       far_sticky;
  logic [2:0][24:0] far_rounded;
  logic [2:0][1:0]  far_option;

  assign far_significand[0] = total[25:2];
  assign far_guard[0] = total[1];
  assign far_sticky[0] = total[0];
  assign far_significand[1] = total[26:3];
  assign far_guard[1] = total[2];
  assign far_sticky[1] = |total[1:0];
  assign far_significand[2] = total[27:4];
  assign far_guard[2] = total[3];
  assign far_sticky[2] = |total[2:0];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      far_rounded[k] = {1'b0, far_significand[k]}
                     + {24'd0, far_guard[k] & (far_sticky[k] | far_significand[k][0])};
      far_option[k] = 2'(k) + {1'b0, far_rounded[k][24]};
    end
  end

  logic [1:0] far_case;
  logic [1:0] far_index;

  assign far_case = total[27] ? 2'd2 : (total[26] ? 2'd1 : 2'd0);
  assign far_index = far_option[far_case];

  // near path: normalise; only an uncancelled difference rounds, on a tie
  logic [4:0]  near_shift;
  logic [24:0] near_normal;
  logic [24:0] near_rounded;
  logic [1:0]  near_index;
  logic [9:0]  shifted_exponent;
  logic        shifted_underflow;

  assign near_shift = leading_zeros({near_difference_q, 7'h7F});
  assign near_normal = normalise(near_difference_q, near_shift);
  assign near_rounded = {1'b0, near_difference_q[24:1]}
                      + {24'd0, near_difference_q[0] & near_difference_q[1]};
  assign near_index = {1'b0, near_rounded[24]} + 2'd1;
  assign shifted_exponent = {2'b00, exponent_q} - {5'd0, near_shift};
  assign shifted_underflow = shifted_exponent[9] | ~|shifted_exponent;

  // path select
  logic [7:0]  final_exponent;
  logic [22:0] final_fraction;
  logic        underflow;
  logic        overflow;

  always_comb begin
    if (!near_q) begin
      final_exponent = exponent_option[far_index][7:0];
      final_fraction = far_rounded[far_case][22:0];
      underflow = option_underflow[far_index];
      overflow = option_overflow[far_index];
    end else if (near_difference_q[24]) begin
      final_exponent = exponent_option[near_index][7:0];
      final_fraction = near_rounded[22:0];
      underflow = option_underflow[near_index];
      overflow = option_overflow[near_index];
    end else begin
      final_exponent = shifted_exponent[7:0];
      final_fraction = near_normal[23:1];
      underflow = shifted_underflow;
      overflow = 1'b0;
    end
  end

  // edge 9 register
  always_ff @(posedge clk) begin
    if (nan_q) begin
      sum <= 32'h7FC0_0000;
    end else if (inf_q) begin
      sum <= {inf_sign_q, 8'hFF, 23'd0};
    end else if (zero_q) begin
      sum <= {zero_sign_q, 31'd0};
    end else if (underflow) begin
      sum <= {sign_q, 31'd0};
    end else if (overflow) begin
      sum <= {sign_q, 8'hFF, 23'd0};
    end else begin
      sum <= {sign_q, final_exponent, final_fraction};
    end
  end

endmodule
