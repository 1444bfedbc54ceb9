// ============================================================================
// reset_x_tb.sv
// Four-state check of control outputs after each reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================
  reg         core_clk   = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         hclk       = 1'b0;
  reg         hresetn    = 1'b1;
  reg         core_run   = 1'b1;

  wire        job_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        res_last;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [7:0]  scan_out;

  rex_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .job_valid     (1'b0),
    .job_ready     (job_ready),
    .job_first     (1'b0),
    .job_data      (64'h0),
    .job_last      (1'b0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .res_last      (res_last),
    .ahb_hsel      (1'b0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_haddr     (16'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #0.625 if (core_run || core_clk) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  integer errors = 0;
  integer checks = 0;

  task check_core(input [8*40-1:0] when);
    begin
      checks = checks + 1;
      if (^{job_ready, res_valid, res_last, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("RESET_X FAIL %0s: job_ready %b res_valid %b res_last %b scan_out %b at %0t",
                   when, job_ready, res_valid, res_last, scan_out, $realtime);
      end
    end
  endtask

  task check_hclk(input [8*40-1:0] when);
    begin
      checks = checks + 1;
      if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("RESET_X FAIL %0s: ahb_hreadyout %b ahb_hresp %b at %0t",
                   when, ahb_hreadyout, ahb_hresp, $realtime);
      end
    end
  endtask

  // Values held while a domain is in reset. An idle AHB-Lite slave must keep
  // HREADYOUT high during its reset.
  task check_core_in_reset(input [8*40-1:0] when);
    begin
      checks = checks + 1;
      if (job_ready !== 1'b0 || res_valid !== 1'b0) begin
        errors = errors + 1;
        $display("RESET_X FAIL %0s: job_ready %b res_valid %b in reset at %0t",
                 when, job_ready, res_valid, $realtime);
      end
    end
  endtask

  task check_hclk_in_reset(input [8*40-1:0] when);
    begin
      checks = checks + 1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        errors = errors + 1;
        $display("RESET_X FAIL %0s: ahb_hreadyout %b ahb_hresp %b in reset at %0t",
                 when, ahb_hreadyout, ahb_hresp, $realtime);
      end
    end
  endtask

  // Watch both domains for a number of their own cycles
  task watch(input [8*40-1:0] when, input core_side, input hclk_side, input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        @(posedge core_clk);
        #0.1;
        if (core_side) check_core(when);
        if (hclk_side) check_hclk(when);
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A pin is held low for eight cycles of its clock and changes between
  // edges. The gated core outputs must be low from the third edge on.
  task core_reset;
    begin
      @(posedge core_clk);
      #0.3 core_rst_n = 1'b0;
      repeat (3) @(posedge core_clk);
      #0.1 check_core_in_reset("core reset");
      repeat (5) @(posedge core_clk);
      #0.3 core_rst_n = 1'b1;
    end
  endtask

  task hclk_reset;
    begin
      @(posedge hclk);
      #0.4 hresetn = 1'b0;
      repeat (8) @(posedge hclk);
      #0.1 check_hclk_in_reset("hclk reset");
      #0.3 hresetn = 1'b1;
    end
  endtask

  task both_reset;
    begin
      @(posedge hclk);
      #0.4;
      hresetn = 1'b0;
      core_rst_n = 1'b0;
      repeat (16) @(posedge core_clk);
      #0.1;
      check_core_in_reset("both resets");
      check_hclk_in_reset("both resets");
      #0.2 hresetn = 1'b1;
      repeat (3) @(posedge core_clk);
      #0.2 core_rst_n = 1'b1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +first=core or +first=hclk starts from power-up with that reset alone,
  // where only the reset domain's outputs are judged.
  reg [8*8-1:0] first;

  initial begin
    if (!$value$plusargs("first=%s", first)) first = "both";
    if (first != "both" && first != "core" && first != "hclk") begin
      $display("RESET_X FAIL unknown +first=%0s", first);
      $finish;
    end
    #5;

    if (first == "core") begin
      core_reset;
      watch("power-up, core reset alone", 1'b1, 1'b0, 40);
    end else if (first == "hclk") begin
      hclk_reset;
      watch("power-up, hclk reset alone", 1'b0, 1'b1, 40);
    end

    both_reset;
    watch("after both resets", 1'b1, 1'b1, 60);

    core_reset;
    watch("after a core reset alone", 1'b1, 1'b1, 60);

    hclk_reset;
    watch("after an hclk reset alone", 1'b1, 1'b1, 60);

    // A core reset with core_clk stopped for part of it
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    core_run = 1'b0;
    #20;
    if (^{job_ready, res_valid, res_last} === 1'bx || job_ready !== 1'b0 || res_valid !== 1'b0) begin
      errors = errors + 1;
      $display("RESET_X FAIL core_clk stopped in reset: job_ready %b res_valid %b res_last %b", job_ready, res_valid, res_last);
    end
    core_run = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    watch("after a core reset with core_clk stopped", 1'b1, 1'b1, 60);

    if (errors == 0 && checks > 0) $display("RESET_X PASS first=%0s checks %0d", first, checks);
    else $display("RESET_X FAIL first=%0s errors %0d checks %0d", first, errors, checks);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET_X FAIL watchdog");
    $finish;
  end

endmodule
