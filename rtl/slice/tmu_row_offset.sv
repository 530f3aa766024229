// Tile row times pitch, left in carry-save form so that its final add joins the line-address add
module tmu_row_offset (
  input  logic [12:0] tile_row,
  input  logic [15:0] pitch,
  output logic [28:0] sum,
  output logic [28:0] carry
);

  logic [12:0][28:0] level0;
  logic [8:0][28:0]  level1;
  logic [5:0][28:0]  level2;
  logic [3:0][28:0]  level3;
  logic [2:0][28:0]  level4;
  logic [1:0][28:0]  level5;

  // partial products
  for (genvar k = 0; k < 13; k++) begin : g_partial
    assign level0[k] = tile_row[k] ? (29'(pitch) << k) : '0;
  end

  // 13 rows to 2
  tmu_csa_level #(.ROWS(13), .WIDTH(29)) u_level1 (.in_rows(level0), .out_rows(level1));
  tmu_csa_level #(.ROWS(9), .WIDTH(29)) u_level2 (.in_rows(level1), .out_rows(level2));
  tmu_csa_level #(.ROWS(6), .WIDTH(29)) u_level3 (.in_rows(level2), .out_rows(level3));
  tmu_csa_level #(.ROWS(4), .WIDTH(29)) u_level4 (.in_rows(level3), .out_rows(level4));
  tmu_csa_level #(.ROWS(3), .WIDTH(29)) u_level5 (.in_rows(level4), .out_rows(level5));

  assign sum = level5[0];
  assign carry = level5[1];

endmodule
