// Pixel input register and input buffer. A pixel goes straight from the input register to address
// generation when the buffer is empty and the address stage takes it, and waits in the buffer
// otherwise. A credit returns to the top for every pixel or invalidate that leaves for the address
// stage, whether it passed through the buffer or not.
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

  localparam int DEPTH = PX_CREDITS;
  localparam int POINTER = $clog2(DEPTH);

  logic               input_valid;
  pixel_t             input_pixel;
  logic               input_clk;
  pixel_t             buffer [DEPTH];
  logic [DEPTH-1:0]   buffer_clk;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   count;
  logic               buffer_empty;
  logic               push;
  logic               pop;

  // input register
  tmu_clock_gate u_input_gate (
    .clk(clk),
    .enable(px_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_pixel <= px_pixel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= px_valid;
    end
  end

  // buffer or bypass
  assign buffer_empty = count == '0;
  assign out_valid = !buffer_empty || input_valid;
  assign out_pixel = buffer_empty ? input_pixel : buffer[read_pointer];
  assign pop = out_take && !buffer_empty;
  assign push = input_valid && !(buffer_empty && out_take);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tmu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER'(i)),
      .test_enable(scan_en),
      .gated_clk(buffer_clk[i])
    );

    pixel_t entry;

    always_ff @(posedge buffer_clk[i]) begin
      entry <= input_pixel;
    end

    assign buffer[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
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
