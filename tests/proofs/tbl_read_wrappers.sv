// ===========================================================================
// tbl_read_wrappers.sv
// Table read flag of rex_cfg against its stuck mutant
// ===========================================================================

// A plain gate stands in for the kit cell, alike on both sides
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule

// Ports of rex_cfg, with tbl_read replaced by the flag that its users see
// as tbl_read | tbl_write
`define CFG_WRAPPER(NAME, CFG, FLAG)                                      \
module NAME                                                               \
  import rex_pkg::*;                                                      \
(                                                                         \
  input  logic        clk,                                                \
  input  logic        rst,                                                \
  input  logic        scan_en,                                            \
  input  logic        req_valid,                                          \
  input  logic        req_write,                                          \
  input  logic [15:0] req_addr,                                           \
  input  logic [2:0]  req_size,                                           \
  input  logic [31:0] req_wdata,                                          \
  output logic        rsp_valid,                                          \
  output logic        rsp_error,                                          \
  output logic [31:0] rsp_rdata,                                          \
  output logic        run,                                                \
  output logic [15:0] step_limit,                                         \
  output logic [3:0]  age_limit,                                          \
  output logic [63:0] rule_enable,                                        \
  input  logic [5:0]  rule_index,                                         \
  output rule_t       rule_desc,                                          \
  input  logic        intake_idle,                                        \
  input  logic        result_idle,                                        \
  input  logic [LANES-1:0] lane_step,                                     \
  input  logic        record_sent,                                        \
  input  logic        error_sent,                                         \
  output logic        class_map_write,                                    \
  output logic [4:0]  class_map_index,                                    \
  output logic [31:0] class_map_wdata,                                    \
  input  logic [31:0] class_map_rdata,                                    \
  output logic        tbl_write,                                          \
  output logic        tbl_flag,                                           \
  output logic [3:0]  tbl_target,                                         \
  output logic [7:0]  tbl_addr,                                           \
  output logic [63:0] tbl_wdata,                                          \
  input  logic        tbl_window_gnt,                                     \
  input  logic [BANKS-1:0][63:0] bank_rd,                                 \
  input  logic [63:0] tagop_rd,                                           \
  input  logic [31:0] prog_rd,                                            \
  input  logic [127:0] win_rd                                             \
);                                                                        \
  logic tbl_read;                                                         \
  CFG u_cfg (.tbl_read (tbl_read), .*);                                   \
  assign tbl_flag = FLAG;                                                 \
endmodule

`CFG_WRAPPER(cfg_gold, rex_cfg, tbl_read | tbl_write)
`CFG_WRAPPER(cfg_gate, rex_cfg_mutant, tbl_read)

// The AHB slave feeds rex_cfg. bad is high when a table write is under way
// to the window region.
module cfg_env
  import rex_pkg::*;
(
  input  logic        hclk,
  input  logic        hclk_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  input  logic [5:0]  rule_index,
  input  logic        intake_idle,
  input  logic        result_idle,
  input  logic [LANES-1:0] lane_step,
  input  logic        record_sent,
  input  logic        error_sent,
  input  logic [31:0] class_map_rdata,
  input  logic        tbl_window_gnt,
  input  logic [BANKS-1:0][63:0] bank_rd,
  input  logic [63:0] tagop_rd,
  input  logic [31:0] prog_rd,
  input  logic [127:0] win_rd,
  output logic        bad,
  output logic        lemma_flags,
  output logic        lemma_busy
);
  logic        clk;
  logic        rst;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [2:0]  req_size;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        run;
  logic [15:0] step_limit;
  logic [3:0]  age_limit;
  logic [63:0] rule_enable;
  rule_t       rule_desc;
  logic        class_map_write;
  logic [4:0]  class_map_index;
  logic [31:0] class_map_wdata;
  logic        tbl_write;
  logic        tbl_read;
  logic [3:0]  tbl_target;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_wdata;

  assign clk = core_clk;
  assign rst = core_rst;

  rex_ahb_slave u_slave (.*);
  rex_cfg       u_cfg (.*);

  assign bad = tbl_write && tbl_target == TBL_WINDOW;

  // Invariants that the induction proves along with bad: the table flags
  // are up only in S_TABLE, and rex_cfg holds a request only while the
  // slave's core side is busy, so the held address cannot change under it
  assign lemma_flags = (u_cfg.tbl_write || u_cfg.tbl_read) && u_cfg.state != 2'd2;
  assign lemma_busy  = (u_slave.req_valid || u_cfg.state != 2'd0 || u_cfg.rule_access) && !u_slave.busy;
endmodule
