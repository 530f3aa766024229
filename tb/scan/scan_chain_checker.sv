// Shift clock and scan inputs of every chain, and each output checked against its input
`timescale 1ns / 1ps
module scan_chain_checker #(
  parameter int CHAINS = 10,
  parameter int PERIOD_NS = 10,
  parameter int WINDOW = 96
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 4096;

  int       length [CHAINS];
  bit       driven [CHAINS][MAX_CYCLES];
  int       compared [CHAINS];
  int       wrong [CHAINS];
  int       first_wrong [CHAINS];
  int       seen_changes [CHAINS];
  bit [31:0] state [CHAINS];
  int       cycles;
  int       failed;

  // chain lengths, one "index length" line a chain
  task automatic read_lengths();
    string path;
    int    file;
    int    index;
    int    value;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN_SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    while ($fscanf(file, "%d %d", index, value) == 2) begin
      if (index < 0 || index >= CHAINS || value <= 0) begin
        $display("SCAN_SHIFT FAIL: bad line %0d %0d in %s", index, value, path);
        $finish;
      end
      length[index] = value;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $display("SCAN_SHIFT FAIL: chain %0d has no length in %s", i, path);
        $finish;
      end
    end
  endtask

  // Each chain's input changes in one cycle of eight on average (xorshift32). Every change
  // moves with any error of length, and fewer changes keep the netlist's activity down.
  function automatic bit changes(int chain);
    bit [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[2:0] == 3'd0;
  endfunction

  initial begin
    read_lengths();
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9e3779b9 ^ (i * 32'h01000193);
      compared[i] = 0;
      wrong[i] = 0;
      first_wrong[i] = -1;
      seen_changes[i] = 0;
      if (length[i] + WINDOW > cycles) begin
        cycles = length[i] + WINDOW;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // The input changes while the clock is low; edge n captures the bit driven in cycle n.
    // After edge n + L - 1 a chain of L flops shows that bit, inverted once a flop.
    clk = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i]) begin
          compared[i]++;
          if (n > length[i] && driven[i][n - length[i]] != driven[i][n - length[i] - 1]) begin
            seen_changes[i]++;
          end
          if (scan_out[i] !== (driven[i][n - length[i]] ^ length[i][0])) begin
            wrong[i]++;
            if (first_wrong[i] < 0) begin
              first_wrong[i] = n;
            end
          end
        end
        driven[i][n] = (n > 0 ? driven[i][n - 1] : 1'b0) ^ changes(i);
        scan_in[i] = driven[i][n];
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end

    // report
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (wrong[i] > 0 || compared[i] < WINDOW || seen_changes[i] < 4) begin
        failed++;
        $display("chain %0d length %0d: FAIL, %0d of %0d bits wrong (first in cycle %0d), %0d changes", i,
                 length[i], wrong[i], compared[i], first_wrong[i], seen_changes[i]);
      end else begin
        $display("chain %0d length %0d: %0d bits in order, %0d changes", i, length[i], compared[i],
                 seen_changes[i]);
      end
    end
    $display("SCAN_SHIFT %s: %0d chains, %0d failed, %0d shift cycles", failed == 0 ? "PASS" : "FAIL", CHAINS,
             failed, cycles);
    $finish;
  end

endmodule
