// Reorder buffer, shader side.
// Rows are read in order once the synchronized write pointer shows them written. The register
// file's output holds when it is not read, so it serves as a pipeline stage ahead of the output
// register and its skid register, and a read is issued only when that stage is empty or moves on.
// A row is free for the sampler side once it has been read.
module tmu_response_read (
  input  logic        clk,
  input  logic        shader_rst_n,
  input  logic        sampler_running,
  input  logic        scan_en,

  input  logic [6:0]  rob_write_pointer_gray,
  output logic [6:0]  rob_read_pointer_gray,
  output logic        rob_read,
  output logic [5:0]  rob_read_address,
  input  logic [63:0] rob_read_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data
);

  logic        rst_n;
  logic [6:0]  write_pointer_sync_gray;
  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic        rows_waiting;
  logic        ram_valid;
  logic        move;
  logic        take;
  logic        out_valid;
  logic        out_load;
  logic        out_clk;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_clk;
  logic [63:0] skid_data;

  // either domain in reset clears this end
  assign rst_n = shader_rst_n & sampler_running;

  // write pointer from the sampler side
  tmu_sync #(
    .WIDTH(7)
  ) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(rob_write_pointer_gray),
    .sync_out(write_pointer_sync_gray)
  );

  assign rows_waiting = write_pointer_sync_gray != rob_read_pointer_gray;

  // read stage
  assign move = ram_valid & !skid_valid;
  assign rob_read = rows_waiting & (!ram_valid | move);
  assign rob_read_address = read_pointer[5:0];
  assign read_pointer_next = read_pointer + 7'(rob_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      rob_read_pointer_gray <= '0;
      ram_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      rob_read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      ram_valid <= rob_read | (ram_valid & !move);
    end
  end

  // response port, an AND of clk_shd flops, low from the edge at which either reset is seen
  assign rsp_valid = out_valid & rst_n;
  assign take = rsp_valid & rsp_ready;

  // output and skid registers
  assign out_load = skid_valid ? take : move & (!out_valid | take);
  assign skid_load = move & out_valid & !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid | move | (out_valid & !take);
      skid_valid <= skid_valid ? !take : skid_load;
    end
  end

  tmu_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    rsp_data <= skid_valid ? skid_data : rob_read_data;
  end

  tmu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= rob_read_data;
  end

endmodule
