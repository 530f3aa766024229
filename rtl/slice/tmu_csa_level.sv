// One level of carry-save reduction: every group of three rows becomes a sum row and a carry row
module tmu_csa_level #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  localparam int OUT_ROWS = 2 * (ROWS / 3) + ROWS % 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     in_rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows
);

  localparam int GROUPS = ROWS / 3;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-2:0] majority;

    assign a = in_rows[3*g];
    assign b = in_rows[3*g+1];
    assign c = in_rows[3*g+2];
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

    assign out_rows[2*g] = a ^ b ^ c;
    assign out_rows[2*g+1] = {majority, 1'b0};
  end

  for (genvar r = 0; r < ROWS % 3; r++) begin : g_through
    assign out_rows[2*GROUPS+r] = in_rows[3*GROUPS+r];
  end

endmodule
