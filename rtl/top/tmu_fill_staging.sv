// Fill staging and the fill bus.
// An L2 fill lands in the input register and is written into the two staging SRAMs at the row of
// its ID in the next cycle, when the owning slice is told that it has landed. Each slice may have
// one fill request outstanding; requests are served round-robin by a staging read whenever no fill
// write takes the SRAM port, and the line goes out on the fill bus through one pipeline register.
// A shader-domain reset flushes the requests and the lines in flight but not the fill writes.
module tmu_fill_staging (
  input  logic         clk,
  input  logic         sampler_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [5:0]   l2_fill_id,
  input  logic [511:0] l2_fill_data,

  output logic [3:0]   fill_landed_valid,
  output logic [3:0]   fill_landed_entry,

  input  logic [3:0]   fill_req_valid,
  input  logic [15:0]  fill_req_entry,

  output logic [3:0]   fill_valid,
  output logic [3:0]   fill_entry,
  output logic [511:0] fill_data
);

  logic         fill_in_valid;
  logic         fill_in_clk;
  logic [5:0]   fill_in_id;
  logic [511:0] fill_in_data;
  logic [3:0]   request_pending;
  logic [3:0]   request_entry [4];
  logic [1:0]   last;
  logic [1:0]   grant;
  logic         read;
  logic [5:0]   read_row;
  logic [5:0]   address;
  logic         read_valid;
  logic [1:0]   read_slice;
  logic [3:0]   read_entry;
  logic [511:0] ram_read_data;
  logic         bus_clk;

  // L2 fill input register, ready whenever the port is open
  assign l2_fill_ready = port_open;

  always_ff @(posedge clk) begin
    if (!sampler_rst_n) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= l2_fill_valid & l2_fill_ready;
    end
  end

  tmu_clock_gate u_fill_in_gate (
    .clk(clk),
    .enable(l2_fill_valid & l2_fill_ready),
    .test_enable(scan_en),
    .gated_clk(fill_in_clk)
  );

  always_ff @(posedge fill_in_clk) begin
    fill_in_id <= l2_fill_id;
    fill_in_data <= l2_fill_data;
  end

  // landed notice to the owning slice, at the edge of the SRAM write
  always_ff @(posedge clk) begin
    if (!sampler_rst_n) begin
      fill_landed_valid <= '0;
    end else begin
      fill_landed_valid <= fill_in_valid ? 4'(1) << fill_in_id[5:4] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    fill_landed_entry <= fill_in_id[3:0];
  end

  // fill requests, at most one per slice
  for (genvar s = 0; s < 4; s++) begin : g_request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_pending[s] <= 1'b0;
      end else begin
        request_pending[s] <= fill_req_valid[s] | (request_pending[s] & !(read && grant == 2'(s)));
      end
    end

    always_ff @(posedge clk) begin
      if (fill_req_valid[s]) begin
        request_entry[s] <= fill_req_entry[4*s +: 4];
      end
    end
  end

  // round robin from the slice after the last one served
  always_comb begin
    grant = last;
    for (int k = 4; k >= 1; k--) begin
      if (request_pending[2'(last + 2'(k))]) begin
        grant = 2'(last + 2'(k));
      end
    end
  end

  // a fill write takes the port and the staging read waits
  assign read = !fill_in_valid & (|request_pending);
  assign read_row = {grant, request_entry[grant]};
  assign address = fill_in_valid ? fill_in_id : read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
      if (read) begin
        last <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_slice <= grant;
    read_entry <= request_entry[grant];
  end

  // staging SRAMs, low and high halves of the line
  tmu_wide_ram u_staging_low (
    .clk(clk),
    .enable(fill_in_valid | read),
    .write(fill_in_valid),
    .address(address),
    .write_data(fill_in_data[255:0]),
    .read_data(ram_read_data[255:0])
  );

  tmu_wide_ram u_staging_high (
    .clk(clk),
    .enable(fill_in_valid | read),
    .write(fill_in_valid),
    .address(address),
    .write_data(fill_in_data[511:256]),
    .read_data(ram_read_data[511:256])
  );

  // fill bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= read_valid ? 4'(1) << read_slice : 4'd0;
    end
  end

  tmu_clock_gate u_bus_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    fill_entry <= read_entry;
    fill_data <= ram_read_data;
  end

endmodule
