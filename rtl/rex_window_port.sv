// ===========================================================================
// rex_window_port.sv
// Window memory port arbiter
// ===========================================================================

module rex_window_port
(
  // The arbiter is combinational and uses neither clock nor reset.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         clk,
  input  logic         rst,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         bt_req,
  input  logic [7:0]   bt_addr,
  output logic         bt_gnt,
  input  logic         tbl_read,
  input  logic [7:0]   tbl_addr,
  output logic         tbl_gnt,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wd
);

  // Priority: intake write, table read, backtracking read
  assign tbl_gnt = tbl_read && !write;
  assign bt_gnt  = bt_req && !write && !tbl_read;

  // Memory port
  assign ram_ce = write || tbl_read || bt_req;
  assign ram_we = write;
  assign ram_wd = write_data;

  always_comb begin
    if (write) begin
      ram_addr = write_addr;
    end else if (tbl_read) begin
      ram_addr = tbl_addr;
    end else begin
      ram_addr = bt_addr;
    end
  end

endmodule
