// ===========================================================================
// rex_class_port.sv
// Class memory port arbiter
// ===========================================================================

module rex_class_port
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [CONTEXTS+1:0]      req,
  input  logic [CONTEXTS+1:0][7:0] req_addr,
  output logic [CONTEXTS+1:0]      gnt,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wd
);

  localparam int READERS = CONTEXTS + 2;

  logic [READERS-1:0] priority_mask;
  logic [READERS-1:0] masked;
  logic [READERS-1:0] candidates;
  logic [READERS-1:0] pick;
  logic [READERS-1:0] above_grant;
  logic [7:0]         read_addr;

  // Round robin, readers above the last grant first
  assign masked     = req & priority_mask;
  assign candidates = (|masked) ? masked : req;

  // Lowest candidate
  assign pick = candidates & (~candidates + 1'b1);

  // Intake writes win
  assign gnt = write ? '0 : pick;

  // Mask for the next round
  always_comb begin
    above_grant = '0;
    for (int reader = 1; reader < READERS; reader++) begin
      above_grant[reader] = above_grant[reader-1] | gnt[reader-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (|gnt) begin
      priority_mask <= above_grant;
    end
  end

  // Granted address
  always_comb begin
    read_addr = '0;
    for (int reader = 0; reader < READERS; reader++) begin
      read_addr |= req_addr[reader] & {8{pick[reader]}};
    end
  end

  // Memory port
  assign ram_ce   = write | (|req);
  assign ram_we   = write;
  assign ram_addr = write ? write_addr : read_addr;
  assign ram_wd   = write_data;

endmodule
