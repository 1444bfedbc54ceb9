// ===========================================================================
// rex_reset_sync.sv
// Reset synchronizer, assertion and release on the clock
// ===========================================================================

module rex_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic meta_n;
  logic sync_n;

  // Assertion is synchronized too, so that neighbours never see a stream
  // output fall between clock edges.
  always_ff @(posedge clk) begin
    meta_n <= rst_n_in;
    sync_n <= meta_n;
  end

  // Scan tests drive the domain reset from the pin
  assign rst_out = test_mode ? ~rst_n_in : ~sync_n;

endmodule
