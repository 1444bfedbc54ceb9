// ===========================================================================
// rex_engine.sv
// Regex verification engine, top level
// ===========================================================================

module rex_engine
  import rex_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_first,
  input  logic [63:0] job_data,
  input  logic        job_last,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic hclk_rst;

  rex_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  // The fabric releases hresetn on an hclk edge and a master may start a
  // transfer in the next cycle, so the bus side takes it as a synchronous
  // reset with no release delay of its own.
  assign hclk_rst = ~hresetn;

  // Chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Cycle parity
  logic phase;

  // AHB request in the core domain
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [15:0] cfg_req_addr;
  logic [2:0]  cfg_req_size;
  logic [31:0] cfg_req_wdata;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_error;
  logic [31:0] cfg_rsp_rdata;

  // Configuration
  logic        run;
  logic [15:0] step_limit;
  logic [3:0]  age_limit;
  logic [63:0] rule_enable;
  logic [5:0]  rule_index;
  rule_t       rule_desc;
  logic        intake_idle;
  logic        result_idle;
  logic [LANES-1:0] lane_step;
  logic        record_sent;
  logic        error_sent;

  // Table port
  logic        tbl_write;
  logic        tbl_read;
  logic [3:0]  tbl_target;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic        tbl_window_gnt;

  // Class map
  logic        class_map_write;
  logic [4:0]  class_map_index;
  logic [31:0] class_map_wdata;
  logic [31:0] class_map_rdata;
  logic [3:0][7:0] lookup_byte;
  logic [3:0][3:0] lookup_class;

  // Job table, indexed by slot
  logic [SLOTS-1:0][SLOT_W-1:0]   job_second;
  logic [SLOTS-1:0][OFFSET_W-1:0] job_length;
  logic [SLOTS-1:0][5:0]          job_rule;
  logic [SLOTS-1:0][31:0]         job_flow;
  logic [SLOTS-1:0][15:0]         job_number;
  logic [SLOTS-1:0][OFFSET_W-1:0] job_avail;
  logic [SLOTS-1:0]               job_closed;
  logic [SLOTS-1:0]               job_short;
  logic [SLOTS-1:0]               job_long;

  // New jobs and freed slots
  logic              new_job_valid;
  logic [SLOT_W-1:0] new_job_slot;
  logic [5:0]        new_job_rule;
  logic              free_valid;
  logic [SLOT_W-1:0] free_slot;

  // Malformed header records
  logic        bad_valid;
  logic        bad_ready;
  logic [3:0]  bad_status;
  logic [5:0]  bad_rule;
  logic [31:0] bad_flow;
  logic [15:0] bad_number;

  // Window memory
  logic         win_write;
  logic [7:0]   win_write_addr;
  logic [127:0] win_write_data;
  logic         bt_win_req;
  logic [7:0]   bt_win_addr;
  logic         bt_win_gnt;
  logic         win_ce;
  logic         win_we;
  logic [7:0]   win_addr;
  logic [127:0] win_wd;
  logic [127:0] win_rd;

  // Class memory
  logic        cls_write;
  logic [7:0]  cls_write_addr;
  logic [63:0] cls_write_data;
  logic [CONTEXTS+1:0]      cls_req;
  logic [CONTEXTS+1:0][7:0] cls_req_addr;
  logic [CONTEXTS+1:0]      cls_gnt;
  logic        cls_ce;
  logic        cls_we;
  logic [7:0]  cls_addr;
  logic [63:0] cls_wd;
  logic [63:0] cls_rd;

  // Dispatch to lanes, capture and backtracking
  start_t                cmd;
  logic [CONTEXTS-1:0]   lane_start;
  logic [CONTEXTS-1:0]   lane_done;
  logic [CONTEXTS-1:0]   lane_matched;
  logic [CONTEXTS-1:0][OFFSET_W-1:0] lane_match_start;
  logic [CONTEXTS-1:0][OFFSET_W-1:0] lane_match_end;
  logic [CONTEXTS-1:0]   lane_ack;
  logic [1:0]            cap_start;
  logic [1:0]            cap_done;
  logic [1:0]            cap_ack;
  logic [1:0]            cap_release;
  logic [1:0][TAGS-1:0][OFFSET_W-1:0] cap_tags;
  logic                  bt_start;
  logic                  bt_done;
  logic [3:0]            bt_status;
  logic [OFFSET_W-1:0]   bt_match_start;
  logic [OFFSET_W-1:0]   bt_match_end;
  logic                  bt_ack;
  logic                  bt_release;
  logic [CAPS-1:0][OFFSET_W-1:0] bt_caps;

  // Completions to result
  logic        cmp_valid;
  completion_t cmp;

  // Bank reservations, per parity and bank
  logic [1:0][BANKS-1:0]            own_valid;
  logic [1:0][BANKS-1:0][REQ_W-1:0] own_req;

  // Requesters to the crossbar
  logic [REQUESTERS-1:0]            req_en;
  logic [REQUESTERS-1:0][2:0]       req_bank;
  logic [REQUESTERS-1:0][7:0]       req_addr;
  logic [REQUESTERS-1:0][63:0]      req_rdata;
  logic [1:0]                       tagop_req;
  logic [1:0][7:0]                  tagop_req_addr;

  // Banks and tag table
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][63:0]  bank_wd;
  logic [BANKS-1:0][63:0]  bank_rd;
  logic        tagop_ce;
  logic        tagop_we;
  logic [7:0]  tagop_addr;
  logic [63:0] tagop_wd;
  logic [63:0] tagop_rd;

  // Program and stack
  logic        prog_ce;
  logic        prog_we;
  logic [7:0]  prog_addr;
  logic [31:0] prog_wd;
  logic [31:0] prog_rd;
  logic        stack_ce;
  logic        stack_we;
  logic [7:0]  stack_addr;
  logic [31:0] stack_wd;
  logic [31:0] stack_rd;

  // Result stream before the reset gate
  logic res_valid_q;
  logic job_ready_q;

  // ==========================================================================
  // Stream gates
  // ==========================================================================

  // Both handshake outputs fall at the edge that puts the domain in reset
  assign job_ready = job_ready_q & ~core_rst;
  assign res_valid = res_valid_q & ~core_rst;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  rex_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hclk_rst      (hclk_rst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req_valid     (cfg_req_valid),
    .req_write     (cfg_req_write),
    .req_addr      (cfg_req_addr),
    .req_size      (cfg_req_size),
    .req_wdata     (cfg_req_wdata),
    .rsp_valid     (cfg_rsp_valid),
    .rsp_error     (cfg_rsp_error),
    .rsp_rdata     (cfg_rsp_rdata)
  );

  rex_cfg u_cfg (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .req_valid       (cfg_req_valid),
    .req_write       (cfg_req_write),
    .req_addr        (cfg_req_addr),
    .req_size        (cfg_req_size),
    .req_wdata       (cfg_req_wdata),
    .rsp_valid       (cfg_rsp_valid),
    .rsp_error       (cfg_rsp_error),
    .rsp_rdata       (cfg_rsp_rdata),
    .run             (run),
    .step_limit      (step_limit),
    .age_limit       (age_limit),
    .rule_enable     (rule_enable),
    .rule_index      (rule_index),
    .rule_desc       (rule_desc),
    .intake_idle     (intake_idle),
    .result_idle     (result_idle),
    .lane_step       (lane_step),
    .record_sent     (record_sent),
    .error_sent      (error_sent),
    .class_map_write (class_map_write),
    .class_map_index (class_map_index),
    .class_map_wdata (class_map_wdata),
    .class_map_rdata (class_map_rdata),
    .tbl_write       (tbl_write),
    .tbl_read        (tbl_read),
    .tbl_target      (tbl_target),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_window_gnt  (tbl_window_gnt),
    .bank_rd         (bank_rd),
    .tagop_rd        (tagop_rd),
    .prog_rd         (prog_rd),
    .win_rd          (win_rd)
  );

  rex_class_map u_class_map (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write        (class_map_write),
    .index        (class_map_index),
    .wdata        (class_map_wdata),
    .rdata        (class_map_rdata),
    .lookup_byte  (lookup_byte),
    .lookup_class (lookup_class)
  );

  // ==========================================================================
  // Intake
  // ==========================================================================

  rex_intake u_intake (
    .clk            (core_clk),
    .rst            (core_rst),
    .run            (run),
    .job_valid      (job_valid),
    .job_ready      (job_ready_q),
    .job_first      (job_first),
    .job_data       (job_data),
    .job_last       (job_last),
    .rule_enable    (rule_enable),
    .lookup_byte    (lookup_byte),
    .lookup_class   (lookup_class),
    .win_write      (win_write),
    .win_write_addr (win_write_addr),
    .win_write_data (win_write_data),
    .cls_write      (cls_write),
    .cls_write_addr (cls_write_addr),
    .cls_write_data (cls_write_data),
    .job_second     (job_second),
    .job_length     (job_length),
    .job_rule       (job_rule),
    .job_flow       (job_flow),
    .job_number     (job_number),
    .job_avail      (job_avail),
    .job_closed     (job_closed),
    .job_short      (job_short),
    .job_long       (job_long),
    .new_job_valid  (new_job_valid),
    .new_job_slot   (new_job_slot),
    .new_job_rule   (new_job_rule),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .bad_valid      (bad_valid),
    .bad_ready      (bad_ready),
    .bad_status     (bad_status),
    .bad_rule       (bad_rule),
    .bad_flow       (bad_flow),
    .bad_number     (bad_number),
    .idle           (intake_idle)
  );

  rex_window_port u_window_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .write      (win_write),
    .write_addr (win_write_addr),
    .write_data (win_write_data),
    .bt_req     (bt_win_req),
    .bt_addr    (bt_win_addr),
    .bt_gnt     (bt_win_gnt),
    .tbl_read   (tbl_read && tbl_target == TBL_WINDOW),
    .tbl_addr   (tbl_addr),
    .tbl_gnt    (tbl_window_gnt),
    .ram_ce     (win_ce),
    .ram_we     (win_we),
    .ram_addr   (win_addr),
    .ram_wd     (win_wd)
  );

  rex_class_port u_class_port (
    .clk        (core_clk),
    .rst        (core_rst),
    .write      (cls_write),
    .write_addr (cls_write_addr),
    .write_data (cls_write_data),
    .req        (cls_req),
    .req_addr   (cls_req_addr),
    .gnt        (cls_gnt),
    .ram_ce     (cls_ce),
    .ram_we     (cls_we),
    .ram_addr   (cls_addr),
    .ram_wd     (cls_wd)
  );

  // ==========================================================================
  // Dispatch, lanes and crossbar
  // ==========================================================================

  rex_dispatch u_dispatch (
    .clk              (core_clk),
    .rst              (core_rst),
    .age_limit        (age_limit),
    .phase            (phase),
    .rule_index       (rule_index),
    .rule_desc        (rule_desc),
    .job_second       (job_second),
    .job_length       (job_length),
    .job_avail        (job_avail),
    .job_closed       (job_closed),
    .new_job_valid    (new_job_valid),
    .new_job_slot     (new_job_slot),
    .new_job_rule     (new_job_rule),
    .cmd              (cmd),
    .lane_start       (lane_start),
    .lane_done        (lane_done),
    .lane_matched     (lane_matched),
    .lane_match_start (lane_match_start),
    .lane_match_end   (lane_match_end),
    .lane_ack         (lane_ack),
    .cap_start        (cap_start),
    .cap_done         (cap_done),
    .cap_ack          (cap_ack),
    .bt_start         (bt_start),
    .bt_done          (bt_done),
    .bt_status        (bt_status),
    .bt_match_start   (bt_match_start),
    .bt_match_end     (bt_match_end),
    .bt_ack           (bt_ack),
    .own_valid        (own_valid),
    .own_req          (own_req),
    .cmp_valid        (cmp_valid),
    .cmp              (cmp)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rex_lane u_lane (
      .clk          (core_clk),
      .rst          (core_rst),
      .phase        (phase),
      .cmd          (cmd),
      .start        (lane_start[2*lane +: 2]),
      .done         (lane_done[2*lane +: 2]),
      .matched      (lane_matched[2*lane +: 2]),
      .match_start  (lane_match_start[2*lane +: 2]),
      .match_end    (lane_match_end[2*lane +: 2]),
      .ack          (lane_ack[2*lane +: 2]),
      .job_avail    (job_avail),
      .job_closed   (job_closed),
      .cls_req      (cls_req[2*lane +: 2]),
      .cls_req_addr (cls_req_addr[2*lane +: 2]),
      .cls_gnt      (cls_gnt[2*lane +: 2]),
      .cls_rdata    (cls_rd),
      .bank_en      (req_en[lane]),
      .bank_sel     (req_bank[lane]),
      .bank_addr    (req_addr[lane]),
      .bank_rdata   (req_rdata[lane]),
      .step         (lane_step[lane])
    );
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_capture
    rex_capture #(
      .PARITY (unit)
    ) u_capture (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .phase        (phase),
      .cmd          (cmd),
      .start        (cap_start[unit]),
      .done         (cap_done[unit]),
      .ack          (cap_ack[unit]),
      .release_tags (cap_release[unit]),
      .tags         (cap_tags[unit]),
      .cls_req      (cls_req[CONTEXTS + unit]),
      .cls_req_addr (cls_req_addr[CONTEXTS + unit]),
      .cls_gnt      (cls_gnt[CONTEXTS + unit]),
      .cls_rdata    (cls_rd),
      .bank_en      (req_en[LANES + unit]),
      .bank_sel     (req_bank[LANES + unit]),
      .bank_addr    (req_addr[LANES + unit]),
      .bank_rdata   (req_rdata[LANES + unit]),
      .tagop_req    (tagop_req[unit]),
      .tagop_addr   (tagop_req_addr[unit]),
      .tagop_rdata  (tagop_rd)
    );
  end

  rex_xbar u_xbar (
    .clk        (core_clk),
    .rst        (core_rst),
    .phase      (phase),
    .own_valid  (own_valid),
    .own_req    (own_req),
    .req_en     (req_en),
    .req_bank   (req_bank),
    .req_addr   (req_addr),
    .req_rdata  (req_rdata),
    .tagop_req  (tagop_req),
    .tagop_req_addr (tagop_req_addr),
    .tbl_write  (tbl_write),
    .tbl_read   (tbl_read),
    .tbl_target (tbl_target),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wd    (bank_wd),
    .bank_rd    (bank_rd),
    .tagop_ce   (tagop_ce),
    .tagop_we   (tagop_we),
    .tagop_addr (tagop_addr),
    .tagop_wd   (tagop_wd)
  );

  // ==========================================================================
  // Backtracking and result
  // ==========================================================================

  rex_backtrack u_backtrack (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .step_limit   (step_limit),
    .cmd          (cmd),
    .start        (bt_start),
    .done         (bt_done),
    .status       (bt_status),
    .match_start  (bt_match_start),
    .match_end    (bt_match_end),
    .ack          (bt_ack),
    .release_caps (bt_release),
    .caps         (bt_caps),
    .win_req      (bt_win_req),
    .win_addr     (bt_win_addr),
    .win_gnt      (bt_win_gnt),
    .win_rdata    (win_rd),
    .tbl_write    (tbl_write && tbl_target == TBL_PROG),
    .tbl_read     (tbl_read && tbl_target == TBL_PROG),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata[31:0]),
    .prog_ce      (prog_ce),
    .prog_we      (prog_we),
    .prog_addr    (prog_addr),
    .prog_wd      (prog_wd),
    .prog_rd      (prog_rd),
    .stack_ce     (stack_ce),
    .stack_we     (stack_we),
    .stack_addr   (stack_addr),
    .stack_wd     (stack_wd),
    .stack_rd     (stack_rd)
  );

  rex_result u_result (
    .clk          (core_clk),
    .rst          (core_rst),
    .cmp_valid    (cmp_valid),
    .cmp          (cmp),
    .bad_valid    (bad_valid),
    .bad_ready    (bad_ready),
    .bad_status   (bad_status),
    .bad_rule     (bad_rule),
    .bad_flow     (bad_flow),
    .bad_number   (bad_number),
    .job_rule     (job_rule),
    .job_flow     (job_flow),
    .job_number   (job_number),
    .job_closed   (job_closed),
    .job_short    (job_short),
    .job_long     (job_long),
    .cap_tags     (cap_tags),
    .cap_release  (cap_release),
    .bt_caps      (bt_caps),
    .bt_release   (bt_release),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .res_valid    (res_valid_q),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .record_sent  (record_sent),
    .error_sent   (error_sent),
    .idle         (result_idle)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  rex_sram_256x128 u_window_ram (
    .clk  (core_clk),
    .ce   (win_ce),
    .we   (win_we),
    .addr (win_addr),
    .wd   (win_wd),
    .rd   (win_rd)
  );

  rex_sram_256x64 u_class_ram (
    .clk  (core_clk),
    .ce   (cls_ce),
    .we   (cls_we),
    .addr (cls_addr),
    .wd   (cls_wd),
    .rd   (cls_rd)
  );

  rex_sram_256x64 u_bank0 (
    .clk  (core_clk),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wd   (bank_wd[0]),
    .rd   (bank_rd[0])
  );

  rex_sram_256x64 u_bank1 (
    .clk  (core_clk),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wd   (bank_wd[1]),
    .rd   (bank_rd[1])
  );

  rex_sram_256x64 u_bank2 (
    .clk  (core_clk),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wd   (bank_wd[2]),
    .rd   (bank_rd[2])
  );

  rex_sram_256x64 u_bank3 (
    .clk  (core_clk),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wd   (bank_wd[3]),
    .rd   (bank_rd[3])
  );

  rex_sram_256x64 u_bank4 (
    .clk  (core_clk),
    .ce   (bank_ce[4]),
    .we   (bank_we[4]),
    .addr (bank_addr[4]),
    .wd   (bank_wd[4]),
    .rd   (bank_rd[4])
  );

  rex_sram_256x64 u_bank5 (
    .clk  (core_clk),
    .ce   (bank_ce[5]),
    .we   (bank_we[5]),
    .addr (bank_addr[5]),
    .wd   (bank_wd[5]),
    .rd   (bank_rd[5])
  );

  rex_sram_256x64 u_bank6 (
    .clk  (core_clk),
    .ce   (bank_ce[6]),
    .we   (bank_we[6]),
    .addr (bank_addr[6]),
    .wd   (bank_wd[6]),
    .rd   (bank_rd[6])
  );

  rex_sram_256x64 u_bank7 (
    .clk  (core_clk),
    .ce   (bank_ce[7]),
    .we   (bank_we[7]),
    .addr (bank_addr[7]),
    .wd   (bank_wd[7]),
    .rd   (bank_rd[7])
  );

  rex_sram_256x64 u_tagop_ram (
    .clk  (core_clk),
    .ce   (tagop_ce),
    .we   (tagop_we),
    .addr (tagop_addr),
    .wd   (tagop_wd),
    .rd   (tagop_rd)
  );

  rex_sram_256x32 u_prog_ram (
    .clk  (core_clk),
    .ce   (prog_ce),
    .we   (prog_we),
    .addr (prog_addr),
    .wd   (prog_wd),
    .rd   (prog_rd)
  );

  rex_sram_256x32 u_stack_ram (
    .clk  (core_clk),
    .ce   (stack_ce),
    .we   (stack_we),
    .addr (stack_addr),
    .wd   (stack_wd),
    .rd   (stack_rd)
  );

endmodule
