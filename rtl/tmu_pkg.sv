// Sizes shared by the top and the slice
package tmu_pkg;

  // credits and buffers of the slice channels
  localparam int PX_CREDITS = 8;
  localparam int RES_CREDITS = 8;
  localparam int MISS_CREDITS = 2;
  localparam int STAGING_ENTRIES = 16;

  // scan chains
  localparam int SLICE_CHAINS = 10;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_CHAINS = 4 * SLICE_CHAINS + TOP_CHAINS;

  // request packet kinds
  localparam logic [1:0] KIND_QUAD = 2'd0;
  localparam logic [1:0] KIND_DESC = 2'd1;
  localparam logic [1:0] KIND_INVAL = 2'd2;

  // footprint modes
  localparam logic [1:0] MODE_PCF2 = 2'd0;
  localparam logic [1:0] MODE_GATHER = 2'd1;
  localparam logic [1:0] MODE_PCF3 = 2'd2;
  localparam logic [1:0] MODE_PCF4 = 2'd3;

  // texel formats
  localparam logic [1:0] FORMAT_D16 = 2'd0;
  localparam logic [1:0] FORMAT_D24 = 2'd1;

endpackage
