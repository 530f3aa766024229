// Kogge-Stone adder for paths that must stay short
module tmu_prefix_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   generate_in;
  logic [WIDTH:0]   propagate_in;

  // bit generate and propagate, carry in as bit -1
  assign half_sum = a ^ b;
  assign generate_in = {a & b, carry_in};
  assign propagate_in = {a | b, 1'b0};

  // The group signals of every level are kept. Synthesis maps against a delay target that it
  // cannot meet elsewhere in the slice, and its area recovery otherwise folds the tree back
  // into a ripple chain.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    (* keep *) logic [WIDTH:0] group_generate;
    (* keep *) logic [WIDTH:0] group_propagate;
    logic [WIDTH:0] generate_out;
    logic [WIDTH:0] propagate_out;

    if (level == 0) begin : g_first
      assign generate_out = generate_in;
      assign propagate_out = propagate_in;
    end else begin : g_next
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
        if (i >= SPAN) begin : g_combine
          assign generate_out[i] = g_level[level-1].generate_out[i]
                                   | (g_level[level-1].propagate_out[i] & g_level[level-1].generate_out[i-SPAN]);
          assign propagate_out[i] = g_level[level-1].propagate_out[i] & g_level[level-1].propagate_out[i-SPAN];
        end else begin : g_pass
          assign generate_out[i] = g_level[level-1].generate_out[i];
          assign propagate_out[i] = g_level[level-1].propagate_out[i];
        end
      end
    end

    assign group_generate = generate_out;
    assign group_propagate = propagate_out;
  end

  // carry into bit i is the group generate of bits i-1 down to the carry in
  assign sum = half_sum ^ g_level[LEVELS].generate_out[WIDTH-1:0];

endmodule
