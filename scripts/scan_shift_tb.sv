// Scan shift of one chain of the placed port partition, on its own clock alone
`timescale 1ns/1ps
module scan_shift_tb;

  logic       pclk = 1'b0;
  logic       core_clk = 1'b0;
  logic [1:0] scan_in = '0;
  wire  [1:0] scan_out;

  port_partition dut (
    .pclk,
    .core_clk,
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in,
    .scan_out
  );

  // Shift clock at 100 MHz
  task automatic shift_edge(input string clock);
    #5;
    if (clock == "pclk") begin
      pclk = 1'b1;
    end else if (clock == "core_clk") begin
      core_clk = 1'b1;
    end else begin
      $fatal(1, "no clock named %s", clock);
    end
    #5;
    pclk = 1'b0;
    core_clk = 1'b0;
  endtask

  string table_path;
  string clock;
  logic [255:0] clock_text;
  int    chain;
  int    in_bit;
  int    out_bit;
  int    length;
  int    file;
  bit    pattern[];
  bit    expected;
  logic  observed;
  bit [30:0] prbs;

  initial begin
    // Chain table line
    if (!$value$plusargs("chains=%s", table_path) || !$value$plusargs("chain=%d", chain)) begin
      $fatal(1, "usage: +chains=FILE +chain=N");
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", table_path);
    end
    for (int line = 0; line <= chain; line++) begin
      if ($fscanf(file, "%d %d %s %d", in_bit, out_bit, clock_text, length) != 4) begin
        $fatal(1, "chain %0d missing from %s", chain, table_path);
      end
    end
    clock = $sformatf("%0s", clock_text);

    // Pattern: a one among 31 zeros, then PRBS31, longer than the chain
    pattern = new[length + 64];
    pattern[0] = 1'b1;
    prbs = 31'h2b3c_4d5e;
    for (int bit_index = 32; bit_index < pattern.size(); bit_index++) begin
      prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
      pattern[bit_index] = prbs[0];
    end

    // Every flop inverts, so the chain inverts when its length is odd
    for (int cycle = 0; cycle < length + pattern.size(); cycle++) begin
      if (cycle >= length) begin
        expected = pattern[cycle - length] ^ length[0];
        observed = scan_out[out_bit];
        if (observed !== expected) begin
          $display("chain %0d scan_in[%0d] -> scan_out[%0d] on %s: %0d flops, FAIL at cycle %0d (expected %b, got %b)",
                   chain, in_bit, out_bit, clock, length, cycle, expected, observed);
          $fatal(1, "scan shift mismatch");
        end
      end
      scan_in[in_bit] = cycle < pattern.size() ? pattern[cycle] : 1'b0;
      shift_edge(clock);
    end
    $display("chain %0d scan_in[%0d] -> scan_out[%0d] on %s: %0d flops, %0d bits, PASS",
             chain, in_bit, out_bit, clock, length, pattern.size());
    $finish;
  end

endmodule
