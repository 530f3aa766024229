// Staging entries: free, waiting for L2, landed in the top's staging SRAMs, or waiting but already
// flushed. An entry leaves the landed state when its line is written into the banks. A flush frees
// every landed entry at once, and a waiting entry only when its fill lands, so that a late fill
// never reaches an entry that was handed out again.
module tmu_staging
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        allocate,
  input  logic [3:0]  allocate_entry,
  input  logic        fill_landed_valid,
  input  logic [3:0]  fill_landed_entry,
  input  logic        release_valid,
  input  logic [3:0]  release_entry,
  output logic [15:0] landed,
  output logic [3:0]  free_entry,
  output logic        one_free,
  output logic        two_free
);

  localparam int ENTRIES = STAGING_ENTRIES;

  typedef enum logic [1:0] {
    FREE = 2'd0,
    WAIT = 2'd1,
    LANDED = 2'd2,
    DROP = 2'd3
  } state_t;

  state_t [ENTRIES-1:0] state;
  state_t [ENTRIES-1:0] settled;
  logic                 landed_valid;
  logic [3:0]           landed_entry;
  logic [ENTRIES-1:0]   free;
  logic [ENTRIES-1:0]   available;
  logic [2:0]           available_at_least;

  // landing notice register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= fill_landed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_landed_valid) begin
      landed_entry <= fill_landed_entry;
    end
  end

  // every change but an allocation
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      settled[i] = state[i];
      if (landed_valid && landed_entry == 4'(i)) begin
        if (state[i] == DROP) begin
          settled[i] = FREE;
        end else if (state[i] == WAIT) begin
          settled[i] = LANDED;
        end
      end
      if (release_valid && release_entry == 4'(i) && state[i] == LANDED) begin
        settled[i] = FREE;
      end
      if (flush) begin
        if (settled[i] == LANDED) begin
          settled[i] = FREE;
        end else if (settled[i] == WAIT) begin
          settled[i] = DROP;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else if (allocate && allocate_entry == 4'(i)) begin
        state[i] <= WAIT;
      end else begin
        state[i] <= settled[i];
      end
    end
  end

  // first free entry
  always_comb begin
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      free[i] = state[i] == FREE;
      landed[i] = state[i] == LANDED;
      if (free[i]) begin
        free_entry = 4'(i);
      end
    end
  end

  // Free count flags after this edge: at least one, two and three free entries, merged pairwise
  // so that no adder sits on the path. The allocation arrives late and only picks between them.
  function automatic logic [2:0] merge(input logic [2:0] left, input logic [2:0] right);
    merge[0] = left[0] | right[0];
    merge[1] = left[1] | right[1] | (left[0] & right[0]);
    merge[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
  endfunction

  always_comb begin
    logic [ENTRIES-1:0][2:0] count;

    for (int i = 0; i < ENTRIES; i++) begin
      available[i] = settled[i] == FREE;
      count[i] = {2'b00, available[i]};
    end
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int i = 0; i < ENTRIES; i = i + 2 * span) begin
        count[i] = merge(count[i], count[i+span]);
      end
    end
    available_at_least = count[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_free <= 1'b1;
      two_free <= 1'b1;
    end else if (allocate) begin
      one_free <= available_at_least[1];
      two_free <= available_at_least[2];
    end else begin
      one_free <= available_at_least[0];
      two_free <= available_at_least[1];
    end
  end

endmodule
