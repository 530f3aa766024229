// Tag check of one line per cycle against four tag ways. A miss picks a victim way (an invalid way
// first, else the set's round-robin way, never a way that another line of the same footprint holds),
// allocates a staging entry and sends the line to the miss queue. Its tag is written in the next
// lookup slot, which the address stage leaves free, and the one lookup already in flight compares
// against the write register instead of the way's stale output. The valid bits and round-robin
// pointers are flops and change at the edge that ends the compare.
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
  input  logic [27:0]     lookup_tag,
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

  logic                compare_valid;
  logic                compare_inval;
  logic                compare_first;
  logic                compare_last;
  logic [1:0]          compare_line;
  logic [5:0]          compare_set;
  logic [27:0]         compare_tag;
  sample_t             compare_sample;
  logic                sample_clk;
  logic                write_valid;
  logic [5:0]          write_set;
  logic [1:0]          write_way;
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

  tmu_clock_gate u_sample_gate (
    .clk(clk),
    .enable(lookup_valid && lookup_last && !lookup_inval),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    compare_sample <= lookup_sample;
  end

  // lookup launch: room for a miss and a queue entry beyond the lookup in compare
  assign lookup_ready = !write_valid && (compare_valid ? staging_two_free : staging_one_free);
  assign lookup_ready_last = lookup_ready && ((compare_valid && compare_last) ? queue_room_two : queue_room_one);

  // hit
  logic [3:0] set_valid;
  logic [1:0] set_pointer;
  logic       forward_set;
  logic       forward_match;
  logic [3:0] match;
  logic [3:0] hit_ways;
  logic       hit;
  logic [1:0] hit_way;

  assign set_valid = valid[compare_set];
  assign set_pointer = pointer[compare_set];

  // The write register holds a tag that reaches its way only at the next edge, so the lookup
  // captured with it takes that way's tag from the register.
  assign forward_set = write_valid && write_set == compare_set;
  assign forward_match = write_tag == compare_tag;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < 4; w++) begin
      if (forward_set && write_way == 2'(w)) begin
        match[w] = forward_match;
      end else begin
        match[w] = way_tag[w] == compare_tag;
      end
      hit_ways[w] = set_valid[w] && match[w];
      if (hit_ways[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign hit = |hit_ways;

  // victim
  logic [3:0] claimed;
  logic [3:0] open_ways;
  logic       use_invalid;
  logic [1:0] victim;

  always_comb begin
    claimed = '0;
    for (int k = 0; k < 4; k++) begin
      if (!compare_first && done[k] && lines[k].set == compare_set) begin
        claimed[lines[k].way] = 1'b1;
      end
    end
  end

  assign open_ways = ~claimed & ~set_valid;
  assign use_invalid = |open_ways;

  always_comb begin
    logic [1:0] way;

    way = set_pointer;
    victim = set_pointer;
    if (use_invalid) begin
      for (int w = 3; w >= 0; w--) begin
        if (open_ways[w]) begin
          victim = 2'(w);
        end
      end
    end else begin
      for (int k = 3; k >= 0; k--) begin
        way = set_pointer + 2'(k);
        if (!claimed[way]) begin
          victim = way;
        end
      end
    end
  end

  // miss
  assign allocate = compare_valid && !hit && !flush;
  assign allocate_entry = staging_free_entry;
  assign allocate_address = {compare_tag, compare_set ^ compare_tag[5:0]};

  tmu_clock_gate u_write_gate (
    .clk(clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= compare_set;
    write_way <= victim;
    write_tag <= compare_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= allocate;
    end
  end

  // valid bits and replacement pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush || compare_inval) begin
      valid <= '0;
    end else if (allocate) begin
      valid[compare_set][victim] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (allocate && !use_invalid) begin
      pointer[compare_set] <= victim + 2'd1;
    end
  end

  // lines of the current footprint
  line_t result;

  assign result.way = hit ? hit_way : victim;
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
