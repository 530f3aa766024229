// Types passed between the slice's pipeline stages
package tmu_slice_pkg;

  // pixel as dispatched, or an invalidate
  typedef struct packed {
    logic        inval;
    logic [1:0]  mode;
    logic [24:0] u;
    logic [24:0] v;
    logic [7:0]  layer;
    logic [31:0] reference_depth;
    logic [33:0] base;
    logic [15:0] pitch;
    logic [14:0] width_m1;
    logic [14:0] height_m1;
    logic [27:0] layer_stride;
    logic [1:0]  format;
    logic [2:0]  compare;
    logic [31:0] bias;
    logic [5:0]  row;
  } pixel_t;

  // line tag bits [33:6] in carry-save form: sum + carry + carry_in
  typedef struct packed {
    logic [27:0] sum;
    logic [27:0] carry;
    logic        carry_in;
  } tag_carry_save_t;

  // one 2x2 pass: line and slot read by each bank, bank of each position
  typedef struct packed {
    logic [3:0][1:0] bank_line;
    logic [11:0]     slot;
    logic [7:0]      bank_of;
  } pass_t;

  // everything the back half needs for all passes of a pixel
  typedef struct packed {
    pass_t [3:0] passes;
    logic [67:0] weight;
    logic [1:0]  mode;
    logic [1:0]  format;
    logic [2:0]  compare;
    logic [31:0] bias;
    logic [31:0] reference_depth;
    logic [5:0]  row;
  } sample_t;

  // one line of a footprint after its tag check; a line that is not used reads as a hit
  typedef struct packed {
    logic [1:0] way;
    logic [5:0] set;
    logic       missed;
    logic [3:0] entry;
  } line_t;

  // pending-queue entry, indexed by line = column select + 2 * row select
  typedef struct packed {
    sample_t     sample;
    line_t [3:0] lines;
  } pending_t;

endpackage
