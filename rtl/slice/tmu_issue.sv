// Issue stage. The pixel at the head of the pending queue issues one 2x2 pass per cycle once every
// line it missed has been written into the banks and, for its first pass, a result credit is free.
// A missed line is asked for from the top when its staging entry has landed, one at a time, and
// written into all four banks in the cycle after it arrives. The per-bank address registers always
// hold the rows of the head's next pass, so the grant only has to drive the bank enables; a fill
// write takes its rows from the fill row register instead.
module tmu_issue
  import tmu_pkg::*;
  import tmu_slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            scan_en,
  input  logic            pixel_valid,
  input  pending_t        pixel,
  input  logic [3:0][7:0] pixel_rows,
  input  logic            queue_valid,
  input  pending_t        queue_front,
  output logic            queue_push,
  output logic            queue_pop,
  input  logic [15:0]     staging_landed,
  output logic            release_valid,
  output logic [3:0]      release_entry,
  output logic            fill_req_valid,
  output logic [3:0]      fill_req_entry,
  input  logic            fill_valid,
  input  logic [3:0]      fill_entry,
  input  logic [511:0]    fill_data,
  input  logic            res_credit,
  output logic [3:0]      bank_enable,
  output logic            bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [511:0]    bank_write_data,
  output logic            issue_valid,
  output logic            issue_first,
  output logic            issue_last,
  output logic [1:0]      issue_mode,
  output logic [5:0]      issue_row,
  output logic [1:0]      issue_format,
  output logic [2:0]      issue_compare,
  output logic [31:0]     issue_bias,
  output logic [31:0]     issue_ref,
  output logic [11:0]     issue_slot,
  output logic [7:0]      issue_bank_of,
  output logic [75:0]     issue_weight
);

  localparam int CREDIT_BITS = $clog2(RES_CREDITS + 1);

  // bank rows {way, set} of one pass
  function automatic logic [3:0][7:0] pass_rows(input pending_t entry, input logic [1:0] pass);
    logic [1:0] line;

    for (int b = 0; b < 4; b++) begin
      line = entry.sample.passes[pass].bank_line[b];
      pass_rows[b] = {entry.lines[line].way, entry.lines[line].set};
    end
  endfunction

  function automatic logic [3:0] missed_lines(input line_t [3:0] lines);
    for (int k = 0; k < 4; k++) begin
      missed_lines[k] = lines[k].missed;
    end
  endfunction

  logic                   head_valid;
  pending_t               head;
  logic                   head_clk;
  logic [1:0]             head_pass;
  logic                   head_last;
  logic                   head_ready;
  logic [3:0]             head_written;
  logic [3:0]             head_requested;
  logic [3:0][7:0]        bank_row;
  logic                   grant;
  logic                   head_load;
  pending_t               next_head;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] next_credits;
  logic                   credit_available;
  logic                   credit_returned;
  logic                   fill_outstanding;
  logic                   fill_arrived;
  logic [3:0]             fill_arrived_entry;
  logic                   fill_clk;
  logic                   fill_write;
  logic [1:0]             fill_line;
  logic [7:0]             fill_row;
  logic [3:0]             candidates;
  logic                   fill_request;
  logic [1:0]             request_line;

  // issue decision
  assign grant = head_valid && head_ready && (head_pass != 2'd0 || credit_available);
  assign head_load = !head_valid || (grant && head_last);
  assign queue_pop = head_load && queue_valid;
  assign queue_push = pixel_valid && !(head_load && !queue_valid);
  assign next_head = queue_valid ? queue_front : pixel;

  // head
  tmu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= queue_valid || pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pass <= 2'd0;
      head_last <= 1'b0;
      head_ready <= 1'b0;
      head_written <= 4'b0000;
      head_requested <= 4'b0000;
    end else if (head_load) begin
      head_pass <= 2'd0;
      head_last <= !next_head.sample.mode[1];
      head_ready <= missed_lines(next_head.lines) == 4'b0000;
      head_written <= 4'b0000;
      head_requested <= 4'b0000;
    end else begin
      if (grant) begin
        head_pass <= head_pass + 2'd1;
        head_last <= head_pass == 2'd2;
      end
      if (fill_write) begin
        head_written[fill_line] <= 1'b1;
        head_ready <= (missed_lines(head.lines) & ~(head_written | 4'(1 << fill_line))) == 4'b0000;
      end
      if (fill_request) begin
        head_requested[request_line] <= 1'b1;
      end
    end
  end

  // bank rows of the next pass
  always_ff @(posedge clk) begin
    if (head_load) begin
      bank_row <= queue_valid ? pass_rows(queue_front, 2'd0) : pixel_rows;
    end else if (grant) begin
      bank_row <= pass_rows(head, head_pass + 2'd1);
    end
  end

  // result credits, spent by a pixel's first pass
  assign next_credits = credits - CREDIT_BITS'(grant && head_pass == 2'd0) + CREDIT_BITS'(credit_returned);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      credits <= CREDIT_BITS'(RES_CREDITS);
      credit_available <= 1'b1;
      credit_returned <= 1'b0;
    end else begin
      credits <= next_credits;
      credit_available <= next_credits != '0;
      credit_returned <= res_credit;
    end
  end

  // fill request for a landed line of the head
  always_comb begin
    request_line = '0;
    for (int k = 3; k >= 0; k--) begin
      candidates[k] = head.lines[k].missed && !head_requested[k] && staging_landed[head.lines[k].entry];
      if (candidates[k]) begin
        request_line = 2'(k);
      end
    end
  end

  assign fill_request = head_valid && !fill_outstanding && candidates != 4'b0000 && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_req_valid <= 1'b0;
      fill_outstanding <= 1'b0;
    end else begin
      fill_req_valid <= fill_request;
      if (fill_request) begin
        fill_outstanding <= 1'b1;
      end else if (fill_write) begin
        fill_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_entry <= '0;
      fill_line <= '0;
      fill_row <= '0;
    end else if (fill_request) begin
      fill_req_entry <= head.lines[request_line].entry;
      fill_line <= request_line;
      fill_row <= {head.lines[request_line].way, head.lines[request_line].set};
    end
  end

  // fill register; a fill that does not answer the outstanding request is dropped
  tmu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    bank_write_data <= fill_data;
    fill_arrived_entry <= fill_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_arrived <= 1'b0;
    end else begin
      fill_arrived <= fill_valid;
    end
  end

  assign fill_write = fill_arrived && fill_outstanding && fill_arrived_entry == fill_req_entry;
  assign release_valid = fill_write;
  assign release_entry = fill_arrived_entry;

  // banks
  assign bank_write = fill_write;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_enable[b] = grant || fill_write;
    assign bank_address[b] = fill_write ? fill_row : bank_row[b];
  end

  // Weights of the head's pass. A 4x4 pass weighs an inner column (one of the footprint's middle
  // two) with its own 2x2 weight plus twice the other column's, 512 - fx or 256 + fx, and an outer
  // column with its own, and rows the same way. Position k then weighs w[k], plus 2 w[k^1] for an
  // inner column, 2 w[k^2] for an inner row and 4 w[k^3] for both, up to 512 * 512 in 19 bits.
  // The low pass (bit 0 of the pass clear) has its inner column at position column 1. Every other
  // mode keeps the 2x2 weights.
  logic             head_four_by_four;
  logic [1:0]       inner_column;
  logic [1:0]       inner_row;
  logic [3:0][18:0] pass_weight;

  assign head_four_by_four = head.sample.mode == MODE_PCF4;
  assign inner_column[0] = head_four_by_four && head_pass[0];
  assign inner_column[1] = head_four_by_four && !head_pass[0];
  assign inner_row[0] = head_four_by_four && head_pass[1];
  assign inner_row[1] = head_four_by_four && !head_pass[1];

  for (genvar k = 0; k < 4; k++) begin : g_pass_weight
    localparam int COLUMN = k % 2;
    localparam int ROW = k / 2;

    logic [3:0][18:0] rows;
    logic [2:0][18:0] level1;
    logic [1:0][18:0] level2;

    assign rows[0] = 19'(head.sample.weight[17*k +: 17]);
    assign rows[1] = {19{inner_column[COLUMN]}} & 19'({head.sample.weight[17*(k^1) +: 17], 1'b0});
    assign rows[2] = {19{inner_row[ROW]}} & 19'({head.sample.weight[17*(k^2) +: 17], 1'b0});
    assign rows[3] = {19{inner_column[COLUMN] && inner_row[ROW]}}
                     & {head.sample.weight[17*(k^3) +: 17], 2'b00};

    tmu_csa_level #(.ROWS(4), .WIDTH(19)) u_level1 (.in_rows(rows), .out_rows(level1));
    tmu_csa_level #(.ROWS(3), .WIDTH(19)) u_level2 (.in_rows(level1), .out_rows(level2));

    tmu_prefix_add #(.WIDTH(19)) u_add (
      .a(level2[0]),
      .b(level2[1]),
      .carry_in(1'b0),
      .sum(pass_weight[k])
    );
  end

  // back half
  logic issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant;
    end
  end

  tmu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(grant),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_first <= head_pass == 2'd0;
    issue_last <= head_last;
    issue_mode <= head.sample.mode;
    issue_row <= head.sample.row;
    issue_format <= head.sample.format;
    issue_compare <= head.sample.compare;
    issue_bias <= head.sample.bias;
    issue_ref <= head.sample.reference_depth;
    issue_slot <= head.sample.passes[head_pass].slot;
    issue_bank_of <= head.sample.passes[head_pass].bank_of;
    issue_weight <= pass_weight;
  end

endmodule
