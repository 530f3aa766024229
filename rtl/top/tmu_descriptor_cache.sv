// Descriptor table and its cache of decoded descriptors.
// Eight entries in flops serve the four pixels of the quad in the request FIFO's slot, which is
// looked up before it leaves. Each index that it names and the cache lacks costs one SRAM read,
// whose data go into a victim entry in the next cycle and count as a hit there. The entries found
// are registered as the quad leaves and select its fields in the next cycle. A descriptor write
// goes to the SRAM and to the cache, in place when its index is cached.
module tmu_descriptor_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lookup_enable,
  input  logic [23:0]  lookup_index,
  output logic [3:0]   lookup_hit,
  output logic [579:0] head_descriptor,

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
  logic [3:0][7:0]   match;
  logic [7:0]        named;
  logic [2:0]        victim_pointer;
  logic [2:0]        victim;
  logic [7:0]        victim_select;
  logic [2:0]        next_pointer;
  logic [7:0]        next_named;
  logic [2:0]        next_victim;
  logic [2:0]        fill_victim;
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

  // four lookup ports, each also hit by the fill of last cycle's read
  for (genvar p = 0; p < 4; p++) begin : g_lookup
    logic [5:0]        index;
    logic              bypass;
    logic [7:0]        select;
    logic [7:0]        head_select;
    logic [FIELDS-1:0] head_fields;

    assign index = lookup_index[6*p +: 6];
    assign bypass = fill_pending && fill_index == index;

    for (genvar e = 0; e < 8; e++) begin : g_match
      assign match[p][e] = entry_valid[e] && entry_index[e] == index;
    end

    assign lookup_hit[p] = (|match[p]) | bypass;
    assign missing[p] = lookup_enable & !lookup_hit[p];

    // A bypassed pixel selects the victim, which its fill writes at the end of this cycle. The
    // register loads every cycle and is read only in the cycle after a departure.
    assign select = bypass ? victim_select : match[p];

    always_ff @(posedge clk) begin
      head_select <= select;
    end

    // fields of the quad that left at the last edge
    always_comb begin
      head_fields = '0;
      for (int e = 0; e < 8; e++) begin
        head_fields = head_fields | ({FIELDS{head_select[e]}} & entry_fields[e]);
      end
    end

    assign head_descriptor[FIELDS*p +: FIELDS] = head_fields;
  end

  // entries that the slot's quad names are kept
  always_comb begin
    named = '0;
    for (int p = 0; p < 4; p++) begin
      named = named | ({8{lookup_enable}} & match[p]);
    end
  end

  // A fill's victim is chosen in the cycle of its read and registered, so that the entries'
  // gate enables start from registers. It is the first entry from the pointer's next value on
  // that the slot's quad names neither now nor after this cycle's fill, which is the same quad
  // in the fill cycle. A quad names at most four of the eight, so there always is one. A write
  // never meets a fill and comes with no lookup, so its victim is the pointer itself.
  assign victim = fill_pending ? fill_victim : victim_pointer;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      victim_select[e] = victim == 3'(e);
    end
  end

  assign next_pointer = allocate ? victim + 3'd1 : victim_pointer;
  assign next_named = named | ({8{fill_pending}} & victim_select);

  always_comb begin
    next_victim = next_pointer;
    for (int k = 7; k >= 0; k--) begin
      if (!next_named[next_pointer + 3'(k)]) begin
        next_victim = next_pointer + 3'(k);
      end
    end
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

  // A write and a fill never meet: a fill follows a read made for the slot's quad, which cannot
  // leave in the cycle of that read and so still holds the slot in the fill cycle.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      write_match[e] = entry_valid[e] && entry_index[e] == write_index;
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

  // valid bits, victim pointer and the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      victim_pointer <= '0;
      fill_pending <= 1'b0;
    end else begin
      entry_valid <= entry_valid | entry_load;
      victim_pointer <= next_pointer;
      fill_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    fill_index <= read_index;
    fill_victim <= next_victim;
  end

endmodule
