// Footprint positions along one axis, clamped to edge. The four positions sit at offsets -1 to
// +2 from the coordinate, and every clamp decision comes from one subtract of the limit, so no
// position needs an add and a compare of its own.
module tmu_footprint_axis (
  input  logic [16:0]     coordinate,
  input  logic [14:0]     limit,
  input  logic            back_one,
  input  logic            wide_tile,
  output logic [3:0][2:0] position_low,
  output logic [3:0]      position_tile,
  output logic            first_below,
  output logic            first_high,
  output logic            borrow,
  output logic [12:0]     first_tile
);

  logic [17:0]      excess;
  logic             ones_from_1;
  logic             ones_from_0;
  logic             excess_zero_from_1;
  logic [3:0]       below;
  logic [3:0]       beyond;
  logic [3:0][3:0]  value;
  logic [3:0]       value_tile;
  logic [12:0]      shifted;
  logic [12:0]      unclamped_tile;
  logic             first_beyond;

  // coordinate minus limit
  tmu_prefix_add #(.WIDTH(18)) u_excess (
    .a({coordinate[16], coordinate}),
    .b(~{3'b000, limit}),
    .carry_in(1'b1),
    .sum(excess)
  );

  // clamp decisions at offset e, index e + 1: below zero, or beyond the limit (excess + e > 0)
  assign ones_from_1 = &coordinate[16:1];
  assign ones_from_0 = ones_from_1 && coordinate[0];
  assign excess_zero_from_1 = excess[16:1] == '0;

  assign below[0] = coordinate[16] || coordinate == '0;
  assign below[1] = coordinate[16];
  assign below[2] = coordinate[16] && !ones_from_0;
  assign below[3] = coordinate[16] && !ones_from_1;

  assign beyond[0] = !excess[17] && !excess_zero_from_1;
  assign beyond[1] = !excess[17] && !(excess_zero_from_1 && !excess[0]);
  assign beyond[2] = !excess[17];
  assign beyond[3] = !excess[17] || &excess;

  // low bits of each clamped offset
  for (genvar e = 0; e < 4; e++) begin : g_offset
    always_comb begin
      if (below[e]) begin
        value[e] = '0;
      end else if (beyond[e]) begin
        value[e] = limit[3:0];
      end else begin
        value[e] = coordinate[3:0] + 4'(e) - 4'd1;
      end
    end

    assign value_tile[e] = wide_tile ? value[e][3] : value[e][2];
  end

  // position k is offset k - 1 in a 4x4 footprint and offset k otherwise; only 4x4 uses position 3
  for (genvar k = 0; k < 4; k++) begin : g_position
    localparam int SHIFTED = k;
    localparam int PLAIN = k < 3 ? k + 1 : 3;

    assign position_low[k] = back_one ? value[SHIFTED][2:0] : value[PLAIN][2:0];
    assign position_tile[k] = back_one ? value_tile[SHIFTED] : value_tile[PLAIN];
  end

  // first position: clamp code and tile index; a clamp of the texel clamps its tile the same way
  assign first_below = back_one ? below[0] : below[1];
  assign first_beyond = back_one ? beyond[0] : beyond[1];
  assign first_high = back_one ? beyond[1] : beyond[2];
  assign borrow = back_one && coordinate[1:0] == 2'b00;

  tmu_prefix_add #(.WIDTH(13)) u_shifted (
    .a(coordinate[14:2]),
    .b({13{borrow}}),
    .carry_in(1'b0),
    .sum(shifted)
  );

  assign unclamped_tile = wide_tile ? {1'b0, shifted[12:1]} : shifted;

  always_comb begin
    if (first_below) begin
      first_tile = '0;
    end else if (first_beyond) begin
      first_tile = wide_tile ? {1'b0, limit[14:3]} : limit[14:2];
    end else begin
      first_tile = unclamped_tile;
    end
  end

endmodule
