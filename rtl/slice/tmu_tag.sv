// Tag check of one line per cycle against four tag ways, with the tag in carry-save form. A miss
// picks a victim way (an invalid way first, else the set's round-robin way, never a way that another
// line of the same footprint holds) from registers only, allocates a staging entry and writes its tag
// in the next lookup slot; the lookup already in flight compares against the write register. The
// valid bits and round-robin pointers take the miss from the write register one edge later, and
// that lookup sees the update early.
module tmu_tag
  import tmu_slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            scan_en,
  input  logic            lookup_valid,
  input  logic            lookup_inval,
  input  logic            lookup_first,
  input  logic            lookup_last,
  input  logic [1:0]      lookup_line,
  input  logic [5:0]      lookup_set,
  input  tag_carry_save_t lookup_tag,
  input  sample_t         lookup_sample,
  output logic            lookup_ready,
  output logic            lookup_ready_last,
  input  logic            staging_one_free,
  input  logic            staging_two_free,
  input  logic [3:0]      staging_free_entry,
  input  logic            queue_room_one,
  input  logic            queue_room_two,
  output logic            allocate,
  output logic [3:0]      allocate_entry,
  output logic [33:0]     allocate_address,
  output logic            pixel_valid,
  output pending_t        pixel,
  output logic [3:0][7:0] pixel_rows
);

  // sum + carry + carry_in == value, from the carry-save identity: with k the carries of
  // sum + carry + ~value, the sum bits and k differ in every place exactly when the two are equal
  function automatic logic equal_carry_save(input tag_carry_save_t tag, input logic [27:0] value);
    logic [27:0] half;
    logic [27:0] carries;

    half = tag.sum ^ tag.carry ^ ~value;
    carries[0] = tag.carry_in;
    for (int i = 1; i < 28; i++) begin
      carries[i] = value[i-1] ? (tag.sum[i-1] & tag.carry[i-1]) : (tag.sum[i-1] | tag.carry[i-1]);
    end
    return &(half ^ carries);
  endfunction

  logic                compare_valid;
  logic                compare_inval;
  logic                compare_first;
  logic                compare_last;
  logic [1:0]          compare_line;
  logic [5:0]          compare_set;
  logic [5:0]          state_set;
  logic [5:0]          claim_set;
  tag_carry_save_t     compare_tag;
  logic [27:0]         compare_tag_value;
  sample_t             compare_sample;
  logic                sample_clk;
  logic                write_valid;
  logic [5:0]          write_set;
  logic [1:0]          write_way;
  logic                write_advance;
  logic [27:0]         write_tag;
  logic                write_clk;
  logic [63:0][3:0]    valid;
  logic [63:0][1:0]    pointer;
  line_t [3:0]         lines;
  logic [3:0]          done;
  logic [3:0][27:0]    way_tag;
  logic [3:0]          way_enable;
  logic [5:0]          ram_address;

  // tag ways; a pending tag write takes the port
  assign ram_address = write_valid ? write_set : lookup_set;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_enable[w] = write_valid ? write_way == 2'(w) : lookup_valid && !lookup_inval;

    tmu_tag_ram u_way (
      .clk(clk),
      .enable(way_enable[w]),
      .write(write_valid),
      .address(ram_address),
      .write_data(write_tag),
      .read_data(way_tag[w])
    );
  end

  // compare stage registers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      compare_valid <= 1'b0;
      compare_inval <= 1'b0;
    end else begin
      compare_valid <= lookup_valid && !lookup_inval;
      compare_inval <= lookup_valid && lookup_inval;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      compare_first <= lookup_first;
      compare_last <= lookup_last;
      compare_line <= lookup_line;
      compare_set <= lookup_set;
      compare_tag <= lookup_tag;
    end
  end

  // Copies of the set for the victim's two inputs, each with fewer loads. They load under other
  // conditions than the set itself, which keeps synthesis from merging them with it: the set
  // state is read for every lookup, and the claimed ways only for a footprint's later lines.
  always_ff @(posedge clk) begin
    state_set <= lookup_set;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && !lookup_first) begin
      claim_set <= lookup_set;
    end
  end

  tmu_clock_gate u_sample_gate (
    .clk(clk),
    .enable(lookup_valid && lookup_last && !lookup_inval),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    compare_sample <= lookup_sample;
  end

  tmu_prefix_add #(.WIDTH(28)) u_tag_value (
    .a(compare_tag.sum),
    .b(compare_tag.carry),
    .carry_in(compare_tag.carry_in),
    .sum(compare_tag_value)
  );

  // lookup launch: room for a miss and a queue entry beyond the lookup in compare
  assign lookup_ready = !write_valid && (compare_valid ? staging_two_free : staging_one_free);
  assign lookup_ready_last = lookup_ready && ((compare_valid && compare_last) ? queue_room_two : queue_room_one);

  // set state, with the pending write's update
  logic       forward_set;
  logic [3:0] write_one_hot;
  logic [3:0] set_valid;
  logic [1:0] set_pointer;

  assign forward_set = write_valid && write_set == state_set;
  assign write_one_hot = 4'b0001 << write_way;
  assign set_valid = valid[state_set] | (forward_set ? write_one_hot : 4'b0000);
  assign set_pointer = (forward_set && write_advance) ? write_way + 2'd1 : pointer[state_set];

  // victim, from registers only
  logic [3:0] claimed;
  logic [3:0] open_ways;
  logic       use_invalid;
  logic [3:0] invalid_pick;
  logic [3:0] rotation_pick;
  logic [1:0] victim;

  always_comb begin
    claimed = '0;
    for (int k = 0; k < 4; k++) begin
      if (!compare_first && done[k] && lines[k].set == claim_set) begin
        claimed[lines[k].way] = 1'b1;
      end
    end
  end

  assign open_ways = ~claimed & ~set_valid;
  assign use_invalid = open_ways != 4'b0000;
  assign invalid_pick = open_ways & ~(open_ways << 1) & ~(open_ways << 2) & ~(open_ways << 3);

  // first way not claimed, counting from the set's pointer
  always_comb begin
    logic [7:0] rotated;
    logic [3:0] first;
    logic [7:0] back;

    rotated = {~claimed, ~claimed} >> set_pointer;
    first = rotated[3:0] & ~(rotated[3:0] << 1) & ~(rotated[3:0] << 2) & ~(rotated[3:0] << 3);
    back = {first, first} >> (3'd4 - 3'(set_pointer));
    rotation_pick = back[3:0];
  end

  always_comb begin
    logic [3:0] pick;

    pick = use_invalid ? invalid_pick : rotation_pick;
    victim = {pick[3] | pick[2], pick[3] | pick[1]};
  end

  // hit: a tag in flight to its way is taken from the write register
  logic       forward_match;
  logic [3:0] match;
  logic [3:0] hit_ways;
  logic       hit;
  logic [1:0] hit_way;

  assign forward_match = equal_carry_save(compare_tag, write_tag);

  for (genvar w = 0; w < 4; w++) begin : g_match
    assign match[w] = (forward_set && write_way == 2'(w)) ? forward_match : equal_carry_save(compare_tag, way_tag[w]);
    assign hit_ways[w] = set_valid[w] && match[w];
  end

  // a line sits in one way at most
  assign hit = hit_ways != 4'b0000;
  assign hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};

  // miss
  assign allocate = compare_valid && !hit && !flush;
  assign allocate_entry = staging_free_entry;
  assign allocate_address = {compare_tag_value, compare_set ^ compare_tag_value[5:0]};

  tmu_clock_gate u_write_gate (
    .clk(clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= compare_set;
    write_way <= victim;
    write_advance <= !use_invalid;
    write_tag <= compare_tag_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= allocate;
    end
  end

  // Valid bits and replacement pointers, from the write register. An invalidate that reaches the
  // compare in the cycle after a miss clears the bit that the miss sets at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n || flush || compare_inval) begin
      valid <= '0;
    end else if (write_valid) begin
      valid[write_set][write_way] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (write_valid && write_advance) begin
      pointer[write_set] <= write_way + 2'd1;
    end
  end

  // lines of the current footprint
  line_t result;

  assign result.way = {hit_way[1] | (!hit & victim[1]), hit_way[0] | (!hit & victim[0])};
  assign result.set = compare_set;
  assign result.missed = !hit;
  assign result.entry = staging_free_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done <= '0;
    end else if (compare_valid) begin
      done <= (compare_first ? 4'b0000 : done) | 4'(1 << compare_line);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      lines[compare_line] <= result;
    end
  end

  // pixel to the pending queue or the issue stage
  assign pixel_valid = compare_valid && compare_last && !flush;
  assign pixel.sample = compare_sample;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (compare_line == 2'(k)) begin
        pixel.lines[k] = result;
      end else if (!compare_first && done[k]) begin
        pixel.lines[k] = lines[k];
      end else begin
        pixel.lines[k] = '0;
      end
    end
  end

  // Bank rows of the first pass for a pixel that goes straight to issue. Only the way of the line
  // in compare arrives late, so it is selected last.
  always_comb begin
    logic [1:0] line;

    for (int b = 0; b < 4; b++) begin
      line = compare_sample.passes[0].bank_line[b];
      if (line == compare_line) begin
        pixel_rows[b] = {result.way, compare_set};
      end else begin
        pixel_rows[b] = {lines[line].way, lines[line].set};
      end
    end
  end

endmodule
