// Descriptor table and its cache of decoded descriptors.
// Eight entries in flops serve the four pixels of a quad in one cycle. A descriptor write goes to
// the SRAM and to the cache, in place when its index is cached and otherwise into the round-robin
// victim. For each index the head quad names and the cache lacks, one SRAM read is made, and its
// data is forwarded to the lookup in the next cycle while it is written into the victim entry.
module tmu_descriptor_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lookup_enable,
  input  logic [23:0]  lookup_index,
  output logic [3:0]   lookup_hit,
  output logic [579:0] lookup_descriptor,

  input  logic         write,
  input  logic [5:0]   write_index,
  input  logic [255:0] write_data
);

  localparam int FIELDS = 145;

  // base, pitch, width_m1, height_m1, layer_stride, format, compare, bias from low to high
  function automatic logic [FIELDS-1:0] decode(input logic [255:0] raw);
    return {raw[191:160], raw[134:132], raw[129:128], raw[123:96], raw[94:80], raw[78:64],
            raw[63:48], raw[33:0]};
  endfunction

  logic [7:0]        entry_valid;
  logic [5:0]        entry_index [8];
  logic [FIELDS-1:0] entry_fields [8];
  logic [2:0]        victim;
  logic [7:0]        victim_select;
  logic              fill_pending;
  logic [5:0]        fill_index;
  logic [255:0]      ram_read_data;
  logic [FIELDS-1:0] fill_fields;
  logic [FIELDS-1:0] write_fields;
  logic [7:0]        write_match;
  logic              write_hit;
  logic [7:0]        entry_load;
  logic              allocate;
  logic [3:0]        missing;
  logic              read;
  logic [5:0]        read_index;

  assign fill_fields = decode(ram_read_data);
  assign write_fields = decode(write_data);

  // four lookup ports, with the SRAM data of last cycle's read forwarded
  for (genvar p = 0; p < 4; p++) begin : g_lookup
    logic [5:0]        index;
    logic [7:0]        match;
    logic              bypass;
    logic [FIELDS-1:0] cached_fields;

    assign index = lookup_index[6*p +: 6];
    assign bypass = fill_pending && fill_index == index;

    always_comb begin
      cached_fields = '0;
      for (int e = 0; e < 8; e++) begin
        match[e] = entry_valid[e] && entry_index[e] == index;
        cached_fields = cached_fields | ({FIELDS{match[e]}} & entry_fields[e]);
      end
    end

    assign lookup_hit[p] = (|match) | bypass;
    assign lookup_descriptor[FIELDS*p +: FIELDS] = bypass ? fill_fields : cached_fields;
    assign missing[p] = lookup_enable & !lookup_hit[p];
  end

  // one SRAM read for the first missing index
  assign read = |missing;

  always_comb begin
    read_index = lookup_index[5:0];
    for (int p = 3; p >= 0; p--) begin
      if (missing[p]) begin
        read_index = lookup_index[6*p +: 6];
      end
    end
  end

  tmu_wide_ram u_descriptor_ram (
    .clk(clk),
    .enable(write | read),
    .write(write),
    .address(write ? write_index : read_index),
    .write_data(write_data),
    .read_data(ram_read_data)
  );

  // A write and a fill never meet: a fill follows a read made for the head quad, which is
  // still the head in the fill cycle.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      write_match[e] = entry_valid[e] && entry_index[e] == write_index;
      victim_select[e] = victim == 3'(e);
    end
  end

  assign write_hit = |write_match;
  assign allocate = write ? !write_hit : fill_pending;

  always_comb begin
    if (write && write_hit) begin
      entry_load = write_match;
    end else if (allocate) begin
      entry_load = victim_select;
    end else begin
      entry_load = '0;
    end
  end

  // entries
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic              entry_clk;
    logic [5:0]        index;
    logic [FIELDS-1:0] fields;

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index <= write ? write_index : fill_index;
      fields <= write ? write_fields : fill_fields;
    end

    assign entry_index[e] = index;
    assign entry_fields[e] = fields;
  end

  // valid bits, victim and the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      victim <= '0;
      fill_pending <= 1'b0;
    end else begin
      entry_valid <= entry_valid | entry_load;
      victim <= victim + 3'(allocate);
      fill_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    fill_index <= read_index;
  end

endmodule
