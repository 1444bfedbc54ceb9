// ===========================================================================
// rex_xbar.sv
// Lane-to-bank and bank-to-lane crossbar
// ===========================================================================

module rex_xbar
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        phase,

  input  logic [1:0][BANKS-1:0]            own_valid,
  input  logic [1:0][BANKS-1:0][REQ_W-1:0] own_req,

  input  logic [REQUESTERS-1:0]       req_en,
  input  logic [REQUESTERS-1:0][2:0]  req_bank,
  input  logic [REQUESTERS-1:0][7:0]  req_addr,
  output logic [REQUESTERS-1:0][63:0] req_rdata,
  input  logic [1:0]                  tagop_req,
  input  logic [1:0][7:0]             tagop_req_addr,

  input  logic        tbl_write,
  input  logic        tbl_read,
  input  logic [3:0]  tbl_target,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,

  output logic [BANKS-1:0]       bank_ce,
  output logic [BANKS-1:0]       bank_we,
  output logic [BANKS-1:0][7:0]  bank_addr,
  output logic [BANKS-1:0][63:0] bank_wd,
  input  logic [BANKS-1:0][63:0] bank_rd,
  output logic        tagop_ce,
  output logic        tagop_we,
  output logic [7:0]  tagop_addr,
  output logic [63:0] tagop_wd
);

  // ==========================================================================
  // Owners in this parity
  // ==========================================================================

  logic [BANKS-1:0]                  owner_valid;
  logic [BANKS-1:0][REQ_W-1:0]       owner;
  logic [BANKS-1:0][REQUESTERS-1:0]  owner_select;
  logic [BANKS-1:0][REQUESTERS-1:0]  addressed;

  assign owner_valid = own_valid[phase];
  assign owner       = own_req[phase];

  // Rows of the packed 2-D arrays are built and read through locals, because
  // Icarus takes a variable index only in the last dimension.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [REQUESTERS-1:0] selected;
      logic [REQUESTERS-1:0] targeted;
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        selected[requester] = owner_valid[bank] && owner[bank] == REQ_W'(requester);
        targeted[requester] = req_en[requester] && req_bank[requester] == 3'(bank);
      end
      owner_select[bank] = selected;
      addressed[bank]    = targeted;
    end
  end

  // ==========================================================================
  // Lane-to-bank
  // ==========================================================================

  logic              table_access;
  logic [BANKS-1:0]  table_bank;
  logic [BANKS-1:0]  owner_enable;
  logic [BANKS-1:0][7:0] owner_addr;

  assign table_access = tbl_write | tbl_read;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [REQUESTERS-1:0] selected;
      selected           = owner_select[bank];
      table_bank[bank]   = table_access && tbl_target == TBL_BANK0 + 4'(bank);
      owner_enable[bank] = |(owner_select[bank] & addressed[bank]);
      owner_addr[bank]   = '0;
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        owner_addr[bank] |= req_addr[requester] & {8{selected[requester]}};
      end
    end
  end

  // Table port overrides, only used while idle
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank]   = table_bank[bank] | owner_enable[bank];
      bank_we[bank]   = table_bank[bank] & tbl_write;
      bank_addr[bank] = table_bank[bank] ? tbl_addr : owner_addr[bank];
      bank_wd[bank]   = tbl_wdata;
    end
  end

  // ==========================================================================
  // Bank-to-lane
  // ==========================================================================

  logic [REQUESTERS-1:0][2:0] read_bank;

  always_ff @(posedge clk) begin
    read_bank <= req_bank;
  end

  always_comb begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      req_rdata[requester] = bank_rd[read_bank[requester]];
    end
  end

  // ==========================================================================
  // Tag table
  // ==========================================================================

  logic table_tag;

  assign table_tag = table_access && tbl_target == TBL_TAGOP;

  assign tagop_ce   = table_tag | tagop_req[phase];
  assign tagop_we   = table_tag & tbl_write;
  assign tagop_addr = table_tag ? tbl_addr : tagop_req_addr[phase];
  assign tagop_wd   = tbl_wdata;

  // ==========================================================================
  // Ownership check
  // ==========================================================================

  logic [BANKS-1:0]      shared_bank;
  logic [REQUESTERS-1:0] foreign_bank;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      shared_bank[bank] = (addressed[bank] & (addressed[bank] - 1'b1)) != '0;
    end
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      foreign_bank[requester] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [REQUESTERS-1:0] targeted;
        logic [REQUESTERS-1:0] selected;
        targeted = addressed[bank];
        selected = owner_select[bank];
        if (targeted[requester] && !selected[requester]) begin
          foreign_bank[requester] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (shared_bank == '0);
      assert (foreign_bank == '0);
    end
  end

endmodule
