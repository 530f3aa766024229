// Address generation. The first stage clamps the footprint's columns and rows to the texture, forms
// the four position weights and the layer base, and leaves the tile-row product in carry-save form.
// The pixel then stays in the second stage for one cycle per distinct line of its footprint, which
// adds that line's address and launches its tag lookup. An invalidate takes one lookup slot without
// reading the tags.
module tmu_address
  import tmu_pkg::*;
  import tmu_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        in_valid,
  input  pixel_t      in_pixel,
  output logic        in_take,
  input  logic        lookup_ready,
  input  logic        lookup_ready_last,
  output logic        lookup_valid,
  output logic        lookup_inval,
  output logic        lookup_first,
  output logic        lookup_last,
  output logic [1:0]  lookup_line,
  output logic [5:0]  lookup_set,
  output logic [27:0] lookup_tag,
  output sample_t     lookup_sample
);

  typedef struct packed {
    logic            inval;
    logic [1:0]      mode;
    logic [1:0]      format;
    logic [33:0]     layer_base;
    logic [28:0]     row_sum;
    logic [28:0]     row_carry;
    logic [15:0]     pitch;
    logic [12:0]     tile_column_low;
    logic [12:0]     tile_column_high;
    logic [3:0][2:0] column_low;
    logic [3:0]      column_high;
    logic [3:0][1:0] row_low;
    logic [3:0]      row_high;
    logic [67:0]     weight;
    logic [2:0]      compare;
    logic [31:0]     bias;
    logic [31:0]     reference_depth;
    logic [5:0]      row;
  } stage_t;

  function automatic logic [14:0] clamp(input logic [17:0] value, input logic [14:0] limit);
    if (value[17]) begin
      return '0;
    end else if (value[16:0] > {2'b00, limit}) begin
      return limit;
    end else begin
      return value[14:0];
    end
  endfunction

  function automatic logic column_tile_bit(input logic [3:2] column, input logic d16);
    return d16 ? column[3] : column[2];
  endfunction

  logic             four_by_four;
  logic             d16;
  logic [1:0]       last_index;
  logic [17:0]      column_start;
  logic [17:0]      row_start;
  logic [3:0][14:0] column;
  logic [3:0][14:0] row;
  logic [7:0]       fraction_x;
  logic [7:0]       fraction_y;
  logic [15:0]      corner;
  logic [28:0]      row_sum;
  logic [28:0]      row_carry;
  logic             two_columns;
  logic             two_rows;
  stage_t           next_stage;
  logic [3:0]       next_lines;
  stage_t           stage;
  logic             stage_clk;
  logic             stage_valid;
  logic [3:0]       remaining;
  logic             first;
  logic [3:0]       current;
  logic             last_line;

  // footprint columns and rows, clamped to edge
  assign four_by_four = in_pixel.mode == MODE_PCF4;
  assign d16 = in_pixel.format == FORMAT_D16;
  assign column_start = {in_pixel.u[24], in_pixel.u[24:8]} - {17'd0, four_by_four};
  assign row_start = {in_pixel.v[24], in_pixel.v[24:8]} - {17'd0, four_by_four};

  for (genvar k = 0; k < 4; k++) begin : g_clamp
    assign column[k] = clamp(column_start + 18'(k), in_pixel.width_m1);
    assign row[k] = clamp(row_start + 18'(k), in_pixel.height_m1);
  end

  // last column and row of the footprint
  always_comb begin
    case (in_pixel.mode)
      MODE_PCF3: last_index = 2'd2;
      MODE_PCF4: last_index = 2'd3;
      default: last_index = 2'd1;
    endcase
  end

  // position weights
  assign fraction_x = in_pixel.u[7:0];
  assign fraction_y = in_pixel.v[7:0];
  assign corner = fraction_x * fraction_y;

  // tile row times pitch
  tmu_row_offset u_row_offset (
    .tile_row(row[0][14:2]),
    .pitch(in_pixel.pitch),
    .sum(row_sum),
    .carry(row_carry)
  );

  // second-stage contents
  assign two_columns = column_tile_bit(column[last_index][3:2], d16) != column_tile_bit(column[0][3:2], d16);
  assign two_rows = row[last_index][2] != row[0][2];

  always_comb begin
    next_stage.inval = in_pixel.inval;
    next_stage.mode = in_pixel.mode;
    next_stage.format = in_pixel.format;
    next_stage.layer_base = in_pixel.base + 34'(in_pixel.layer) * 34'(in_pixel.layer_stride);
    next_stage.row_sum = row_sum;
    next_stage.row_carry = row_carry;
    next_stage.pitch = in_pixel.pitch;
    next_stage.tile_column_low = d16 ? {1'b0, column[0][14:3]} : column[0][14:2];
    next_stage.tile_column_high = d16 ? {1'b0, column[last_index][14:3]} : column[last_index][14:2];

    for (int k = 0; k < 4; k++) begin
      next_stage.column_low[k] = column[k][2:0];
      next_stage.column_high[k] = column_tile_bit(column[k][3:2], d16) != column_tile_bit(column[0][3:2], d16);
      next_stage.row_low[k] = row[k][1:0];
      next_stage.row_high[k] = row[k][2] != row[0][2];
    end

    next_stage.weight[16:0] = 17'h10000 - {1'b0, fraction_x, 8'h00} - {1'b0, fraction_y, 8'h00} + 17'(corner);
    next_stage.weight[33:17] = {1'b0, fraction_x, 8'h00} - 17'(corner);
    next_stage.weight[50:34] = {1'b0, fraction_y, 8'h00} - 17'(corner);
    next_stage.weight[67:51] = 17'(corner);
    next_stage.compare = in_pixel.compare;
    next_stage.bias = in_pixel.bias;
    next_stage.reference_depth = in_pixel.reference_depth;
    next_stage.row = in_pixel.row;
  end

  // lines of the footprint: 0 always, 1 second column, 2 second row, 3 both
  assign next_lines = in_pixel.inval ? 4'b0001 : {two_columns && two_rows, two_rows, two_columns, 1'b1};

  // lookup sequencing
  always_comb begin
    current = 4'b1000;
    for (int k = 2; k >= 0; k--) begin
      if (remaining[k]) begin
        current = 4'(1 << k);
      end
    end
  end

  assign last_line = remaining == current;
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
      remaining <= '0;
      first <= 1'b0;
    end else if (in_take) begin
      stage_valid <= 1'b1;
      remaining <= next_lines;
      first <= 1'b1;
    end else if (lookup_valid) begin
      stage_valid <= !last_line;
      remaining <= remaining & ~current;
      first <= 1'b0;
    end
  end

  // line address of the current line
  logic             row_select;
  logic             column_select;
  logic [4:0][33:0] operand;
  logic [3:0][33:0] reduce1;
  logic [2:0][33:0] reduce2;
  logic [1:0][33:0] reduce3;
  logic [33:0]      line_address;

  assign column_select = current[1] || current[3];
  assign row_select = current[2] || current[3];

  assign operand[0] = stage.layer_base;
  assign operand[1] = 34'(stage.row_sum);
  assign operand[2] = 34'(stage.row_carry);
  assign operand[3] = row_select ? 34'(stage.pitch) : '0;
  assign operand[4] = 34'(column_select ? stage.tile_column_high : stage.tile_column_low);

  tmu_csa_level #(.ROWS(5), .WIDTH(34)) u_reduce1 (.in_rows(operand), .out_rows(reduce1));
  tmu_csa_level #(.ROWS(4), .WIDTH(34)) u_reduce2 (.in_rows(reduce1), .out_rows(reduce2));
  tmu_csa_level #(.ROWS(3), .WIDTH(34)) u_reduce3 (.in_rows(reduce2), .out_rows(reduce3));

  assign line_address = reduce3[0] + reduce3[1];

  assign lookup_inval = stage.inval;
  assign lookup_first = first;
  assign lookup_last = last_line;
  assign lookup_line = {row_select, column_select};
  assign lookup_set = line_address[5:0] ^ line_address[11:6];
  assign lookup_tag = line_address[33:6];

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

  assign lookup_sample.passes = passes;
  assign lookup_sample.weight = stage.weight;
  assign lookup_sample.mode = stage.mode;
  assign lookup_sample.format = stage.format;
  assign lookup_sample.compare = stage.compare;
  assign lookup_sample.bias = stage.bias;
  assign lookup_sample.reference_depth = stage.reference_depth;
  assign lookup_sample.row = stage.row;

endmodule
