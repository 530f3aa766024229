// Depth compare of a reference against a biased texel, binary32.
//
// The reference arrives with its denormal already flushed and its NaN flag, and the compare
// function arrives decoded into the pass bit for each of the four outcomes (less, equal, greater,
// unordered), so the last cycle holds only the magnitude compare and one select.
module tmu_fp32_compare (
  input  logic [3:0]  pass_when,
  input  logic [31:0] reference,
  input  logic        reference_nan,
  input  logic [31:0] biased,
  output logic        pass
);

  // operand classes
  logic biased_nan;
  logic unordered;
  logic both_zero;

  assign biased_nan = &biased[30:23] & |biased[22:0];
  assign unordered = reference_nan | biased_nan;
  assign both_zero = ~|reference[30:0] & ~|biased[30:0];

  // sign and magnitude order
  logic magnitude_less;
  logic magnitude_equal;
  logic equal;
  logic less;

  assign magnitude_less = reference[30:0] < biased[30:0];
  assign magnitude_equal = reference[30:0] == biased[30:0];
  assign equal = both_zero | (magnitude_equal & (reference[31] == biased[31]));

  always_comb begin
    case ({reference[31], biased[31]})
      2'b00: less = magnitude_less;
      2'b01: less = 1'b0;
      2'b10: less = ~both_zero;
      default: less = ~magnitude_less & ~magnitude_equal;
    endcase
  end

  // outcome select
  always_comb begin
    if (unordered) begin
      pass = pass_when[3];
    end else if (equal) begin
      pass = pass_when[1];
    end else if (less) begin
      pass = pass_when[0];
    end else begin
      pass = pass_when[2];
    end
  end

endmodule
