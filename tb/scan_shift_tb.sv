// =============================================================================
// scan_shift_tb.sv : scan shift testbench for a stitched netlist
// =============================================================================

`timescale 1ns / 1ps

`ifndef DUT
`define DUT rex_engine
`endif

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam time HALF   = 5ns;

  logic              core_clk   = 1'b0;
  logic              hclk       = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              hresetn    = 1'b1;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  `DUT dut (
    .core_clk   (core_clk),
    .hclk       (hclk),
    .core_rst_n (core_rst_n),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // -----------------------------------------------------------------------------
  // Chain table
  // -----------------------------------------------------------------------------

  bit used     [CHAINS];
  int domain   [CHAINS];
  int length   [CHAINS];
  bit parity   [CHAINS];
  int checked  [CHAINS];
  int errors   [CHAINS];
  int longest;
  int extra;

  task automatic read_chains();
    string path;
    int    file, chain, clock, size, inverting;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains file");
    if (!$value$plusargs("extra=%d", extra))
      extra = 64;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", chain, clock, size, inverting) == 4) begin
      if (chain < 0 || chain >= CHAINS || size <= 0)
        $fatal(1, "bad chain entry %0d %0d %0d", chain, clock, size);
      used[chain]   = 1'b1;
      domain[chain] = clock;
      length[chain] = size;
      parity[chain] = inverting[0];
      if (size > longest)
        longest = size;
    end
    $fclose(file);
    if (longest == 0)
      $fatal(1, "no chain in %s", path);
  endtask

  // -----------------------------------------------------------------------------
  // Pattern
  // -----------------------------------------------------------------------------

  // Bit n of chain c comes from a hash of both, so no pattern repeats within
  // a chain and a chain of the wrong length cannot match it.
  function automatic bit pattern(int chain, int n);
    logic [31:0] x;
    x = n * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[0] ^ x[11] ^ x[23];
  endfunction

  // -----------------------------------------------------------------------------
  // Shift
  // -----------------------------------------------------------------------------

  // The chains of one clock shift while the other clock is held low. Their
  // inputs keep toggling, so a flop on the wrong clock changes its scan_out.
  task automatic shift(int clock);
    int               cycles = longest + extra;
    logic [CHAINS-1:0] held;
    bit               expected;

    held = scan_out;
    for (int n = 0; n <= cycles; n++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern(used[c] && domain[c] == clock ? c : c + CHAINS, n);
      #HALF;

      for (int c = 0; c < CHAINS; c++) begin
        if (!used[c])
          continue;
        if (domain[c] != clock) begin
          if (scan_out[c] !== held[c]) begin
            if (errors[c] < 4)
              $display("chain %0d: scan_out changed at cycle %0d while its clock was stopped", c, n);
            errors[c]++;
            held[c] = scan_out[c];
          end
        end else if (n >= length[c]) begin
          expected = pattern(c, n - length[c]) ^ parity[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", c, n, scan_out[c], expected);
            errors[c]++;
          end
        end
      end

      if (n == cycles)
        break;
      if (clock == 0) core_clk = 1'b1; else hclk = 1'b1;
      #HALF;
      if (clock == 0) core_clk = 1'b0; else hclk = 1'b0;
    end
  endtask

  // -----------------------------------------------------------------------------
  // Run
  // -----------------------------------------------------------------------------

  initial begin
    int passed = 0;
    int failed = 0;

    read_chains();
    #(4 * HALF);
    shift(0);
    shift(1);

    for (int c = 0; c < CHAINS; c++) begin
      string clock_name;
      if (!used[c])
        continue;
      if (domain[c] == 0)
        clock_name = "core_clk";
      else
        clock_name = "hclk";
      $display("chain %0d: %s, %0d flops, %0d bits checked, %0d errors",
               c, clock_name, length[c], checked[c], errors[c]);
      if (errors[c] == 0 && checked[c] > extra)
        passed++;
      else
        failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
