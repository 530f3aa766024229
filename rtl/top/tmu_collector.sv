// Result collector and the reorder buffer's write side.
// Each slice's results enter an input register at edge 11 and then a small in-order FIFO. When
// the heads of all four queues, the input register standing in for an empty FIFO, hold the results
// of the oldest quad, its row is written into the reorder buffer at edge 12 and a credit goes back
// to every slice. The write pointer goes to the shader side in Gray code.
// Whether a queue's head belongs to the oldest quad is kept in a register per slice, worked out a
// cycle ahead for both outcomes of the row write, so that the row write is only an AND of four
// flops. Decided from the heads themselves, it was a loop through the head mux and the row compare
// across the band and missed setup by 363 ps (run 20).
// The same look-ahead returns the credits at the edge that writes the row. A cycle later, the
// slice's round trip took nine cycles against its eight credits, and each slice gave eight results
// in nine cycles. A slice's next result reaches the input register at least five cycles after it
// sees the credit, long after the row write has freed the entry.
module tmu_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  res_valid,
  input  logic [63:0] res_data,
  input  logic [23:0] res_row,
  output logic [3:0]  res_credit,

  output logic [6:0]  rob_write_pointer_gray,
  input  logic        rob_read_clk,
  input  logic        rob_read,
  input  logic [5:0]  rob_read_address,
  output logic [63:0] rob_read_data
);

  localparam int DEPTH = tmu_pkg::RES_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [3:0]  head_ready;
  logic [3:0]  head_ready_next;
  logic        write_next;
  logic [63:0] head_data;
  logic        write;
  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic [5:0]  write_row_after;

  // per-slice input register and result FIFO
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic                    in_valid;
    logic [15:0]             in_data;
    logic [5:0]              in_row;
    logic [21:0]             entry [DEPTH];
    logic [POINTER_BITS-1:0] write_address;
    logic [POINTER_BITS-1:0] read_address;
    logic [POINTER_BITS:0]   count;
    logic                    empty;
    logic                    push;
    logic                    pop;
    logic [21:0]             head;
    logic [21:0]             after_head;
    logic [5:0]              row_if_held;
    logic                    valid_if_held;
    logic [5:0]              row_if_written;
    logic                    valid_if_written;
    logic                    several;
    logic                    input_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= res_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      in_data <= res_data[16*s +: 16];
      in_row <= res_row[6*s +: 6];
    end

    // the input register is the head while the FIFO is empty
    assign empty = count == 0;
    assign head = empty ? {in_row, in_data} : entry[read_address];
    assign head_data[16*s +: 16] = head[15:0];

    // next cycle's head when no row is written
    assign row_if_held = (!empty || in_valid) ? head[21:16] : res_row[6*s +: 6];
    assign valid_if_held = !empty || in_valid || res_valid[s];

    // next cycle's head when this cycle's row is written, which pops the head
    assign after_head = entry[read_address + POINTER_BITS'(1)];

    assign several = count > (POINTER_BITS+1)'(1);
    assign input_next = !empty && in_valid;
    assign row_if_written = several ? after_head[21:16] : input_next ? in_row : res_row[6*s +: 6];
    assign valid_if_written = several || input_next || res_valid[s];

    assign head_ready_next[s] = write ? valid_if_written && row_if_written == write_row_after
                                      : valid_if_held && row_if_held == write_pointer[5:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_ready[s] <= 1'b0;
      end else begin
        head_ready[s] <= head_ready_next[s];
      end
    end

    assign pop = write & !empty;
    assign push = in_valid & !(write & empty);

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [21:0] result;

      tmu_clock_gate u_gate (
        .clk(clk),
        .enable(push && write_address == POINTER_BITS'(e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        result <= {in_row, in_data};
      end

      assign entry[e] = result;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_address <= '0;
        read_address <= '0;
        count <= '0;
        res_credit[s] <= 1'b0;
      end else begin
        write_address <= write_address + POINTER_BITS'(push);
        read_address <= read_address + POINTER_BITS'(pop);
        count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
        res_credit[s] <= write_next;
      end
    end
  end

  // row write once all four results of the oldest quad are in
  assign write = &head_ready;
  assign write_next = &head_ready_next;
  assign write_pointer_next = write_pointer + 7'(write);
  assign write_row_after = write_pointer[5:0] + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      rob_write_pointer_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      rob_write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  tmu_rob_ram u_rob_ram (
    .write_clk(clk),
    .write(write),
    .write_address(write_pointer[5:0]),
    .write_data(head_data),
    .read_clk(rob_read_clk),
    .read(rob_read),
    .read_address(rob_read_address),
    .read_data(rob_read_data)
  );

endmodule
