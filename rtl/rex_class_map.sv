// ===========================================================================
// rex_class_map.sv
// Byte class map in flops, four lookup ports
// ===========================================================================

module rex_class_map
(
  input  logic            clk,
  input  logic            scan_en,
  input  logic            write,
  input  logic [4:0]      index,
  input  logic [31:0]     wdata,
  output logic [31:0]     rdata,
  input  logic [3:0][7:0] lookup_byte,
  output logic [3:0][3:0] lookup_class
);

  localparam int WORDS = 32;

  logic [WORDS-1:0][31:0] map_word;
  logic [WORDS-1:0]       word_clk;

  // Word storage
  // The map has no reset because it is kept over a core reset.
  genvar word;

  for (word = 0; word < WORDS; word++) begin : g_word
    logic [31:0] classes;

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && index == word),
      .test_enable (scan_en),
      .gclk        (word_clk[word])
    );

    always_ff @(posedge word_clk[word]) begin
      classes <= wdata;
    end

    assign map_word[word] = classes;
  end

  // Read-back
  assign rdata = map_word[index];

  // Lookup ports
  for (genvar port = 0; port < 4; port++) begin : g_lookup
    logic [31:0] lookup_word;

    assign lookup_word        = map_word[lookup_byte[port][7:3]];
    assign lookup_class[port] = lookup_word[4*lookup_byte[port][2:0] +: 4];
  end

endmodule
