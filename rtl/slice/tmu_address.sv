// Address generation. The first stage clamps the footprint's columns and rows to the texture and
// leaves every product in carry-save form: the layer base with the first tile column, the tile-row
// product (both the unclamped row's and the last row's, chosen by the clamp) and the weights'
// corner product. The pixel then stays in the second stage for one cycle per distinct line of its
// footprint, which reduces that line's rows and adds only the low bits for the set index; the tag
// leaves in carry-save form. An invalidate takes one lookup slot without reading the tags.
module tmu_address
  import tmu_pkg::*;
  import tmu_slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            scan_en,
  input  logic            in_valid,
  input  pixel_t          in_pixel,
  output logic            in_take,
  input  logic            lookup_ready,
  input  logic            lookup_ready_last,
  output logic            lookup_valid,
  output logic            lookup_inval,
  output logic            lookup_first,
  output logic            lookup_last,
  output logic [1:0]      lookup_line,
  output logic [5:0]      lookup_set,
  output tag_carry_save_t lookup_tag,
  output sample_t         lookup_sample
);

  typedef struct packed {
    logic            inval;
    logic [1:0]      mode;
    logic [1:0]      format;
    logic [33:0]     base_sum;
    logic [33:0]     base_carry;
    logic [28:0]     row_sum;
    logic [28:0]     row_carry;
    logic            row_borrow;
    logic [15:0]     pitch;
    logic [3:0][2:0] column_low;
    logic [3:0]      column_high;
    logic [3:0][1:0] row_low;
    logic [3:0]      row_high;
    logic [7:0]      fraction_x;
    logic [7:0]      fraction_y;
    logic [15:0]     corner_sum;
    logic [15:0]     corner_carry;
    logic [2:0]      compare;
    logic [31:0]     bias;
    logic [31:0]     reference_depth;
    logic [5:0]      row;
  } stage_t;

  logic             four_by_four;
  logic             d16;
  logic [1:0]       last_index;
  logic [3:0][2:0]  column_low;
  logic [3:0]       column_tile;
  logic [12:0]      first_column_tile;
  logic [3:0][2:0]  row_low;
  logic [3:0]       row_tile;
  logic             row_below;
  logic             row_at_limit;
  logic             row_borrow;
  logic             two_columns;
  logic             two_rows;
  stage_t           next_stage;
  logic [3:0]       next_lines;
  stage_t           stage;
  logic             stage_clk;
  logic             stage_valid;
  logic [1:0]       line;
  logic [3:0]       later;
  logic             last_line;
  logic             first;
  logic [1:0]       next_line;
  logic [3:0]       next_later;

  assign four_by_four = in_pixel.mode == MODE_PCF4;
  assign d16 = in_pixel.format == FORMAT_D16;

  always_comb begin
    case (in_pixel.mode)
      MODE_PCF3: last_index = 2'd2;
      MODE_PCF4: last_index = 2'd3;
      default: last_index = 2'd1;
    endcase
  end

  // footprint columns and rows, clamped to edge
  tmu_footprint_axis u_columns (
    .coordinate(in_pixel.u[24:8]),
    .limit(in_pixel.width_m1),
    .back_one(four_by_four),
    .wide_tile(d16),
    .position_low(column_low),
    .position_tile(column_tile),
    .first_below(),
    .first_high(),
    .borrow(),
    .first_tile(first_column_tile)
  );

  tmu_footprint_axis u_rows (
    .coordinate(in_pixel.v[24:8]),
    .limit(in_pixel.height_m1),
    .back_one(four_by_four),
    .wide_tile(1'b0),
    .position_low(row_low),
    .position_tile(row_tile),
    .first_below(row_below),
    .first_high(row_at_limit),
    .borrow(row_borrow),
    .first_tile()
  );

  assign two_columns = column_tile[last_index] != column_tile[0];
  assign two_rows = row_tile[last_index] != row_tile[0];

  // layer base and first tile column: base, eight layer partial products, then the column
  logic [8:0][33:0] base_rows;
  logic [5:0][33:0] base_level1;
  logic [3:0][33:0] base_level2;
  logic [2:0][33:0] base_level3;
  logic [3:0][33:0] base_level4_in;
  logic [2:0][33:0] base_level4;
  logic [1:0][33:0] base_level5;

  assign base_rows[0] = in_pixel.base;

  for (genvar k = 0; k < 8; k++) begin : g_layer
    assign base_rows[k+1] = in_pixel.layer[k] ? 34'(in_pixel.layer_stride) << k : '0;
  end

  tmu_csa_level #(.ROWS(9), .WIDTH(34)) u_base1 (.in_rows(base_rows), .out_rows(base_level1));
  tmu_csa_level #(.ROWS(6), .WIDTH(34)) u_base2 (.in_rows(base_level1), .out_rows(base_level2));
  tmu_csa_level #(.ROWS(4), .WIDTH(34)) u_base3 (.in_rows(base_level2), .out_rows(base_level3));

  assign base_level4_in = {34'(first_column_tile), base_level3};

  tmu_csa_level #(.ROWS(4), .WIDTH(34)) u_base4 (.in_rows(base_level4_in), .out_rows(base_level4));
  tmu_csa_level #(.ROWS(3), .WIDTH(34)) u_base5 (.in_rows(base_level4), .out_rows(base_level5));

  // Tile row times pitch. The row's clamp is known only late, so both the unclamped tile row's
  // product and the last tile row's are formed and the clamp picks one. The unclamped row is the
  // coordinate's tile row, which fits in 13 bits below the limit; a 4x4 footprint that starts one
  // row earlier can be one tile row lower, and that pitch is taken off in the second stage.
  logic [28:0] unclamped_sum;
  logic [28:0] unclamped_carry;
  logic [28:0] last_sum;
  logic [28:0] last_carry;

  tmu_row_offset u_unclamped_row (
    .tile_row(in_pixel.v[22:10]),
    .pitch(in_pixel.pitch),
    .sum(unclamped_sum),
    .carry(unclamped_carry)
  );

  tmu_row_offset u_last_row (
    .tile_row(in_pixel.height_m1[14:2]),
    .pitch(in_pixel.pitch),
    .sum(last_sum),
    .carry(last_carry)
  );

  // weights' corner product fx * fy
  logic [7:0][15:0] corner_rows;
  logic [5:0][15:0] corner_level1;
  logic [3:0][15:0] corner_level2;
  logic [2:0][15:0] corner_level3;
  logic [1:0][15:0] corner_level4;

  for (genvar k = 0; k < 8; k++) begin : g_corner
    assign corner_rows[k] = in_pixel.v[k] ? 16'(in_pixel.u[7:0]) << k : '0;
  end

  tmu_csa_level #(.ROWS(8), .WIDTH(16)) u_corner1 (.in_rows(corner_rows), .out_rows(corner_level1));
  tmu_csa_level #(.ROWS(6), .WIDTH(16)) u_corner2 (.in_rows(corner_level1), .out_rows(corner_level2));
  tmu_csa_level #(.ROWS(4), .WIDTH(16)) u_corner3 (.in_rows(corner_level2), .out_rows(corner_level3));
  tmu_csa_level #(.ROWS(3), .WIDTH(16)) u_corner4 (.in_rows(corner_level3), .out_rows(corner_level4));

  // second-stage contents
  always_comb begin
    next_stage.inval = in_pixel.inval;
    next_stage.mode = in_pixel.mode;
    next_stage.format = in_pixel.format;
    next_stage.base_sum = base_level5[0];
    next_stage.base_carry = base_level5[1];

    if (row_below) begin
      next_stage.row_sum = '0;
      next_stage.row_carry = '0;
    end else if (row_at_limit) begin
      next_stage.row_sum = last_sum;
      next_stage.row_carry = last_carry;
    end else begin
      next_stage.row_sum = unclamped_sum;
      next_stage.row_carry = unclamped_carry;
    end

    next_stage.row_borrow = row_borrow && !row_below && !row_at_limit;
    next_stage.pitch = in_pixel.pitch;

    for (int k = 0; k < 4; k++) begin
      next_stage.column_low[k] = column_low[k];
      next_stage.column_high[k] = column_tile[k] != column_tile[0];
      next_stage.row_low[k] = row_low[k][1:0];
      next_stage.row_high[k] = row_tile[k] != row_tile[0];
    end

    next_stage.fraction_x = in_pixel.u[7:0];
    next_stage.fraction_y = in_pixel.v[7:0];
    next_stage.corner_sum = corner_level4[0];
    next_stage.corner_carry = corner_level4[1];
    next_stage.compare = in_pixel.compare;
    next_stage.bias = in_pixel.bias;
    next_stage.reference_depth = in_pixel.reference_depth;
    next_stage.row = in_pixel.row;
  end

  // lines of the footprint: 0 always, 1 second column, 2 second row, 3 both
  assign next_lines = in_pixel.inval ? 4'b0001 : {two_columns && two_rows, two_rows, two_columns, 1'b1};

  // lookup sequencing: the line in the stage and the lines after it
  always_comb begin
    next_line = 2'd3;
    for (int k = 2; k >= 1; k--) begin
      if (later[k]) begin
        next_line = 2'(k);
      end
    end
    next_later = later & ~(4'b0001 << next_line);
  end

  assign lookup_valid = stage_valid && !flush
                        && (stage.inval || (last_line ? lookup_ready_last : lookup_ready));
  assign in_take = in_valid && !flush && (!stage_valid || (lookup_valid && last_line));

  tmu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(in_take),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= next_stage;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
      first <= 1'b0;
      line <= '0;
      later <= '0;
      last_line <= 1'b0;
    end else if (in_take) begin
      stage_valid <= 1'b1;
      first <= 1'b1;
      line <= '0;
      later <= {next_lines[3:1], 1'b0};
      last_line <= next_lines[3:1] == 3'b000;
    end else if (lookup_valid) begin
      stage_valid <= !last_line;
      first <= 1'b0;
      line <= next_line;
      later <= next_later;
      last_line <= next_later == 4'b0000;
    end
  end

  // Line address of the current line in carry-save form. The second tile row adds the pitch, and
  // a 4x4 row borrow takes one off; the second tile column adds one through the final carry in.
  logic             row_select;
  logic             column_select;
  logic [33:0]      row_adjust;
  logic             adjust_carry;
  logic [4:0][33:0] operand;
  logic [3:0][33:0] reduce1;
  logic [2:0][33:0] reduce2;
  logic [1:0][33:0] reduce3;
  logic [33:0]      line_carry;
  logic [11:0]      low_address;

  assign column_select = line[0];
  assign row_select = line[1];

  always_comb begin
    row_adjust = '0;
    adjust_carry = 1'b0;
    if (row_select && !stage.row_borrow) begin
      row_adjust = 34'(stage.pitch);
    end else if (!row_select && stage.row_borrow) begin
      row_adjust = ~34'(stage.pitch);
      adjust_carry = 1'b1;
    end
  end

  assign operand[0] = stage.base_sum;
  assign operand[1] = stage.base_carry;
  assign operand[2] = 34'(stage.row_sum);
  assign operand[3] = 34'(stage.row_carry);
  assign operand[4] = row_adjust;

  tmu_csa_level #(.ROWS(5), .WIDTH(34)) u_reduce1 (.in_rows(operand), .out_rows(reduce1));
  tmu_csa_level #(.ROWS(4), .WIDTH(34)) u_reduce2 (.in_rows(reduce1), .out_rows(reduce2));
  tmu_csa_level #(.ROWS(3), .WIDTH(34)) u_reduce3 (.in_rows(reduce2), .out_rows(reduce3));

  assign line_carry = {reduce3[1][33:1], adjust_carry};

  tmu_prefix_add #(.WIDTH(12)) u_low_address (
    .a(reduce3[0][11:0]),
    .b(line_carry[11:0]),
    .carry_in(column_select),
    .sum(low_address)
  );

  assign lookup_inval = stage.inval;
  assign lookup_first = first;
  assign lookup_last = last_line;
  assign lookup_line = line;
  assign lookup_set = low_address[5:0] ^ low_address[11:6];
  assign lookup_tag.sum = reduce3[0][33:6];
  assign lookup_tag.carry = line_carry[33:6];
  assign lookup_tag.carry_in = low_address[6] ^ reduce3[0][6] ^ line_carry[6];

  // passes: per bank the position of matching parity, per position its bank
  logic        stage_four_by_four;
  logic        stage_d16;
  pass_t [3:0] passes;

  assign stage_four_by_four = stage.mode == MODE_PCF4;
  assign stage_d16 = stage.format == FORMAT_D16;

  always_comb begin
    logic [1:0] column_offset;
    logic [1:0] row_offset;
    logic [1:0] column_index;
    logic [1:0] row_index;

    for (int p = 0; p < 4; p++) begin
      column_offset = p[0] ? (stage_four_by_four ? 2'd2 : 2'd1) : 2'd0;
      row_offset = p[1] ? (stage_four_by_four ? 2'd2 : 2'd1) : 2'd0;

      for (int b = 0; b < 4; b++) begin
        column_index = column_offset + 2'(stage.column_low[column_offset][0] ^ b[0]);
        row_index = row_offset + 2'(stage.row_low[row_offset][0] ^ b[1]);
        passes[p].bank_line[b] = {stage.row_high[row_index], stage.column_high[column_index]};
        if (stage_d16) begin
          passes[p].slot[3*b +: 3] = {stage.row_low[row_index][1], stage.column_low[column_index][2:1]};
        end else begin
          passes[p].slot[3*b +: 3] = {1'b0, stage.row_low[row_index][1], stage.column_low[column_index][1]};
        end
      end

      for (int position = 0; position < 4; position++) begin
        column_index = column_offset + 2'(position % 2);
        row_index = row_offset + 2'(position / 2);
        passes[p].bank_of[2*position +: 2] = {stage.row_low[row_index][0], stage.column_low[column_index][0]};
      end
    end
  end

  // Position weights wx(i) * wy(j) from the corner product c = fx * fy: (1, 1) is c, (1, 0) is
  // 256 fx - c, (0, 1) is 256 fy - c and (0, 0) is 65536 - 256 fx - 256 fy + c, all modulo 2^17.
  // A subtracted carry-save pair is added inverted, and its two ones go in as carries.
  logic [16:0]      corner_low;
  logic [16:0]      corner_high;
  logic [16:0]      inverted_low;
  logic [16:0]      inverted_high;
  logic [2:0][16:0] right_rows;
  logic [1:0][16:0] right_sum;
  logic [2:0][16:0] up_rows;
  logic [1:0][16:0] up_sum;
  logic [2:0][16:0] far_rows;
  logic [1:0][16:0] far_partial;
  logic [2:0][16:0] far_rows2;
  logic [1:0][16:0] far_sum;
  logic [3:0][16:0] weight;

  assign corner_low = 17'(stage.corner_sum);
  assign corner_high = 17'(stage.corner_carry);
  assign inverted_low = ~corner_low;
  assign inverted_high = ~corner_high;

  tmu_prefix_add #(.WIDTH(17)) u_corner_weight (
    .a(corner_low),
    .b(corner_high),
    .carry_in(1'b0),
    .sum(weight[3])
  );

  assign right_rows = {{1'b0, stage.fraction_x, 8'h00}, inverted_high, inverted_low};

  tmu_csa_level #(.ROWS(3), .WIDTH(17)) u_right (.in_rows(right_rows), .out_rows(right_sum));

  tmu_prefix_add #(.WIDTH(17)) u_right_weight (
    .a(right_sum[0]),
    .b({right_sum[1][16:1], 1'b1}),
    .carry_in(1'b1),
    .sum(weight[1])
  );

  assign up_rows = {{1'b0, stage.fraction_y, 8'h00}, inverted_high, inverted_low};

  tmu_csa_level #(.ROWS(3), .WIDTH(17)) u_up (.in_rows(up_rows), .out_rows(up_sum));

  tmu_prefix_add #(.WIDTH(17)) u_up_weight (
    .a(up_sum[0]),
    .b({up_sum[1][16:1], 1'b1}),
    .carry_in(1'b1),
    .sum(weight[2])
  );

  assign far_rows = {~{1'b0, stage.fraction_x, 8'h00}, ~{1'b0, stage.fraction_y, 8'h00}, corner_low};

  tmu_csa_level #(.ROWS(3), .WIDTH(17)) u_far1 (.in_rows(far_rows), .out_rows(far_partial));

  assign far_rows2 = {corner_high, far_partial};

  tmu_csa_level #(.ROWS(3), .WIDTH(17)) u_far2 (.in_rows(far_rows2), .out_rows(far_sum));

  // plus 65536 + 2: bit 16 toggles, and the two ones go in as carries
  tmu_prefix_add #(.WIDTH(17)) u_far_weight (
    .a(far_sum[0] ^ 17'h10000),
    .b({far_sum[1][16:1], 1'b1}),
    .carry_in(1'b1),
    .sum(weight[0])
  );

  assign lookup_sample.passes = passes;
  assign lookup_sample.weight = weight;
  assign lookup_sample.mode = stage.mode;
  assign lookup_sample.format = stage.format;
  assign lookup_sample.compare = stage.compare;
  assign lookup_sample.bias = stage.bias;
  assign lookup_sample.reference_depth = stage.reference_depth;
  assign lookup_sample.row = stage.row;

endmodule
