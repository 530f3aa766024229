// Pixel input: a head register that address generation reads directly, and a buffer behind it.
// A pixel from the top loads the head at once when the buffer is empty and the head is free,
// and waits in the buffer otherwise, so the head always holds the oldest pixel. A credit returns
// to the top for every pixel or invalidate that leaves the head for the address stage.
module tmu_slice_input
  import tmu_pkg::*;
  import tmu_slice_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   flush,
  input  logic   scan_en,
  input  logic   px_valid,
  input  pixel_t px_pixel,
  output logic   px_credit,
  output logic   out_valid,
  output pixel_t out_pixel,
  input  logic   out_take
);

  // the head holds one of the pixels that the credits allow
  localparam int DEPTH = PX_CREDITS - 1;
  localparam int POINTER = $clog2(DEPTH);

  pixel_t             buffer [DEPTH];
  logic [DEPTH-1:0]   buffer_clk;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   count;
  logic               buffer_empty;
  logic               head_valid;
  logic               head_free;
  logic               head_clk;
  logic               head_load;
  logic               push;
  logic               pop;
  logic               buffer_full;

  // head or buffer
  // The clock-gate enables leave px_valid out: a free head and the free entry at the write
  // pointer load every cycle, and only the valid bit and the pointers follow px_valid. From the
  // port through two gates into an enable missed the slice's input budget by 34 ps.
  assign head_free = !head_valid || out_take;
  assign pop = head_free && !buffer_empty;
  assign head_load = head_free;
  assign push = px_valid && !(head_free && buffer_empty);
  assign buffer_full = count == (POINTER+1)'(DEPTH);

  // head register
  tmu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_pixel <= buffer_empty ? px_pixel : buffer[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !buffer_empty || px_valid;
    end
  end

  assign out_valid = head_valid;

  // buffer
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tmu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(!buffer_full && write_pointer == POINTER'(i)),
      .test_enable(scan_en),
      .gated_clk(buffer_clk[i])
    );

    pixel_t entry;

    always_ff @(posedge buffer_clk[i]) begin
      entry <= px_pixel;
    end

    assign buffer[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      buffer_empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
      buffer_empty <= count + (POINTER+1)'(push) - (POINTER+1)'(pop) == '0;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      px_credit <= 1'b0;
    end else begin
      px_credit <= out_take;
    end
  end

endmodule
