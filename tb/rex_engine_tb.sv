// ============================================================================
// rex_engine_tb.sv
// Self-checking top-level testbench of rex_engine
// ============================================================================
`timescale 1ns/1ps

module rex_engine_tb;

  // ==========================================================================
  // Sizes and address map
  // ==========================================================================
  localparam int MAX_BEATS  = 1 << 18;
  localparam int MAX_EXPECT = 1 << 18;
  localparam int MAX_TABLE  = 1 << 15;
  localparam int JOBS       = 65536;
  localparam int OPS        = 65536;

  localparam logic [15:0] A_CTRL       = 16'h0000;
  localparam logic [15:0] A_STATUS     = 16'h0004;
  localparam logic [15:0] A_STEP_LIMIT = 16'h0008;
  localparam logic [15:0] A_AGE_LIMIT  = 16'h000C;
  localparam logic [15:0] A_JOB_COUNT  = 16'h0010;
  localparam logic [15:0] A_SCAN_STEPS = 16'h0014;
  localparam logic [15:0] A_CONFIG     = 16'h0018;
  localparam logic [15:0] A_ERR_COUNT  = 16'h001C;
  localparam logic [15:0] A_RULE       = 16'h0200;
  localparam logic [15:0] A_CLASS      = 16'h0400;
  localparam logic [15:0] A_PROG       = 16'h0800;
  localparam logic [15:0] A_TAG        = 16'h1000;
  localparam logic [15:0] A_WINDOW     = 16'h2000;
  localparam logic [15:0] A_BANK       = 16'h4000;

  localparam logic [31:0] STEP_LIMIT_RESET = 32'h0000_1000;
  localparam logic [31:0] AGE_LIMIT_RESET  = 32'h0000_0004;

  // Required rates, per 1,000 core cycles
  localparam int SCAN_STEPS_PER_LANE = 950;
  localparam int INTAKE_BYTES        = 3800;

  localparam int ST_NO_MATCH       = 0;
  localparam int ST_MATCH          = 1;
  localparam int ST_BAD_LENGTH     = 2;
  localparam int ST_BAD_RULE       = 3;
  localparam int ST_SHORT          = 4;
  localparam int ST_LONG           = 5;
  localparam int ST_STACK_OVERFLOW = 6;
  localparam int ST_STEP_LIMIT     = 7;

  // Scoreboard states of a job number
  localparam byte SB_FREE    = 0;
  localparam byte SB_QUEUED  = 1;
  localparam byte SB_HEAD    = 2;
  localparam byte SB_LAST    = 3;
  localparam byte SB_DONE    = 4;
  localparam byte SB_DROPPED = 5;

  // Bus watch limits in hclk cycles and core cycles
  localparam int AHB_WAIT_MAX  = 100;
  localparam int STALL_LIMIT   = 40000;
  localparam int RETRY_MAX     = 64;
  localparam int RACE_WAIT_MAX = 40;
  localparam int RACE_TRIES    = 16;

  // Writes raced against a core reset
  localparam int RACE_REGISTER = 0;
  localparam int RACE_RUN      = 1;
  localparam int RACE_BANK     = 2;

  localparam logic [31:0] RACE_OLD_LOW  = 32'h0111_0222;
  localparam logic [31:0] RACE_OLD_HIGH = 32'h0555_0666;
  localparam logic [31:0] RACE_STAGED   = 32'haaaa_aaaa;
  localparam logic [31:0] RACE_HIGH     = 32'h3333_3333;

  // Back-to-back core resets, write address phase in hclk edges after the
  // first rise
  localparam int RACE_LEAD_FIRST = 4;
  localparam int RACE_LEAD_LAST  = 7;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b0;

  logic        job_valid;
  logic        job_ready;
  logic        job_first;
  logic [63:0] job_data;
  logic        job_last;

  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;

  logic        ahb_hsel   = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic        ahb_hready;
  logic [15:0] ahb_haddr  = 16'h0;
  logic [31:0] ahb_hwdata = 32'h0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;

  rex_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_first     (job_first),
    .job_data      (job_data),
    .job_last      (job_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name   = "";
  int unsigned rng         = 32'h2545_f491;
  bit          failed      = 1'b0;
  bit          judging     = 1'b0;
  int          lanes       = 0;
  realtime     deadline    = 3.0e6;
  real         core_period = 1.25;
  real         hclk_period = 2.5;
  real         hclk_phase  = 0.37;
  bit          core_clk_run = 1'b1;

  int          cycle       = 0;
  int          last_progress = 0;

  // Core reset race, counts of one sweep
  logic [15:0] race_word   = 16'h0;
  int          race_errors = 0;
  int          race_okays  = 0;
  int          race_kept   = 0;

  // ==========================================================================
  // Failure and counts
  // ==========================================================================
  int n_headers   = 0;
  int n_beats_in  = 0;
  int n_strays    = 0;
  int n_records   = 0;
  int n_rec_epoch = 0;
  int n_err_epoch = 0;
  int n_cut       = 0;
  int n_ahb       = 0;
  int n_ahb_err   = 0;

  // Records of the epoch by the edge that took their last beat, and every
  // status seen in the run
  realtime rec_time [$];
  int      rec_status [$];
  int      n_status_seen [8] = '{default: 0};

  // Counter reads made while records were being sent
  int n_live_reads  = 0;
  int n_live_moving = 0;

  // Both counters less the records received, after a preset
  logic [31:0] count_shift = 32'h0;
  logic [31:0] preset_err  = 32'h0;
  logic [31:0] preset_job  = 32'h0;
  bit          preset_go   = 1'b0;

  // A failure is reported by one process, so every check stays small
  string fail_reason = "";

  // ==========================================================================
  // Case files
  // ==========================================================================
  // Unfilled lines keep a pattern no valid line can have, so a missing end
  // marker or a short file is caught.
  logic [67:0] job_mem   [MAX_BEATS];
  logic [67:0] exp_mem   [MAX_EXPECT];
  logic [51:0] tab_mem   [MAX_TABLE];
  logic [35:0] cfg_mem   [2];
  logic [35:0] steps_mem [1];

  int          n_job_lines = 0;
  int          n_exp_lines = 0;
  int          n_tab_lines = 0;
  int          exp_top     = 0;
  logic [31:0] cfg_step_limit = 32'h0;
  logic [31:0] cfg_age_limit  = 32'h0;
  logic [31:0] case_steps     = 32'h0;
  string       case_name      = "";

  // Items of jobs.hex in send order: a job or a stray beat
  int          n_items   = 0;
  int          item_start [JOBS];
  int          item_beats [JOBS];
  int          item_job   [JOBS];

  // Jobs of the case
  int          n_case_jobs = 0;
  int          cj_item   [JOBS];
  int          cj_num    [JOBS];
  int          cj_len    [JOBS];
  int          cj_rule   [JOBS];
  int          cj_status [JOBS];
  int          cj_beats  [JOBS];
  int          case_exp  [JOBS];
  int          case_exp_len [JOBS];
  bit          num_used  [JOBS];
  int          next_free_num = JOBS - 1;

  // Table image as loaded, keyed by byte address
  logic [31:0] image [int];
  logic [31:0] image_stage = 32'h0;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  byte sb_state  [JOBS];
  int  sb_exp    [JOBS];
  int  sb_len    [JOBS];
  int  sb_epoch  [JOBS];
  int  sb_t_head [JOBS];
  int  sb_t_done [JOBS];
  int  sb_t_first [JOBS];
  int  sb_ahead  [JOBS];
  bit  sb_case   [JOBS];
  int  sb_open   = 0;
  int  n_case_done = 0;
  int  sb_inflight = 0;
  int  epoch     = 0;

  // ==========================================================================
  // Job stream driver
  // ==========================================================================
  typedef struct {
    logic        first;
    logic        last;
    logic [63:0] data;
    int          gap;
  } beat_t;

  beat_t       send_q[$];
  bit          idle_junk  = 1'b0;
  logic        drv_valid  = 1'b0;
  logic        drv_first  = 1'b0;
  logic        drv_last   = 1'b0;
  logic [63:0] drv_data   = 64'h0;
  logic        probe_on   = 1'b0;
  logic        probe_first = 1'b0;
  logic        probe_last  = 1'b0;
  logic [63:0] probe_data  = 64'h0;
  logic        drv_res_ready = 1'b1;
  logic        probe_res     = 1'b0;

  assign job_valid = drv_valid | probe_on;
  assign job_first = probe_on ? probe_first : drv_first;
  assign job_last  = probe_on ? probe_last  : drv_last;
  assign job_data  = probe_on ? probe_data  : drv_data;
  assign res_ready = drv_res_ready ^ probe_res;

  // Intake framing as the engine sees it
  bit          frame_header = 1'b1;
  int          frame_job    = 0;
  int          frame_left   = 0;
  int          frame_payload = 0;
  int          first_header_cycle = -1;
  int          last_beat_cycle    = 0;
  longint      payload_bytes      = 0;

  // Gap policy for pushed jobs
  int          gap_pct = 0;
  int          gap_max = 0;

  // ==========================================================================
  // Result stream collector
  // ==========================================================================
  logic [63:0] rec_beat [8];
  int          rec_n       = 0;
  bit          rec_open    = 1'b0;
  int          rec_first_cycle = 0;

  // Lone job under test
  logic [7:0]  lone_bytes [512];
  bit          lone_hit     = 1'b0;
  int          lone_start   = 0;
  int          lone_end     = 0;
  int          lone_forward = 0;
  int          lone_reverse = 0;
  longint      lone_steps   = 0;
  int          ahead_job    = 0;
  int          lone_scan_bound   = 0;
  int          lone_intake_bound = 0;
  bit          lone_parity_seen [2] = '{1'b0, 1'b0};
  bit          lone_end_seen [3]    = '{1'b0, 1'b0, 1'b0};
  int          lone_rule    = -1;

  // ==========================================================================
  // Core domain protocol checks
  // ==========================================================================
  // A two-flop synchronizer puts the domain in reset after the second edge
  // following the fall of core_rst_n, and takes it out after the second edge
  // following the rise. The gated outputs are judged from the third edge on
  // and up to the second edge after the rise.
  int          core_fall_edges = 99;
  int          core_rise_edges = 99;
  int          core_release_cycle = 0;
  realtime     core_release_time  = 0.0;
  bit          stall_prev      = 1'b0;
  logic [63:0] stall_data      = 64'h0;
  logic        stall_last      = 1'b0;

  // Outputs must settle at the edge. Inputs change between edges and the
  // outputs are compared before and after, which shows any combinational
  // path from job_valid, job_data or res_ready.
  bit          probe_enable    = 1'b0;

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  localparam int K_NONE    = 0;
  localparam int K_XFER    = 1;
  localparam int K_SELIDLE = 2;
  localparam int K_OTHER   = 3;

  // Checks applied when a transfer completes
  localparam int CHK_NONE  = 0;
  localparam int CHK_OKAY  = 1;
  localparam int CHK_ERROR = 2;

  typedef struct {
    int          id;
    int          kind;
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          waits;
    bit          glued;
  } ahb_op_t;

  ahb_op_t     ahb_q[$];
  ahb_op_t     ap;
  int          ap_left      = 0;
  int          dp_kind      = K_NONE;
  int          dp_id        = 0;
  int          other_cnt    = 0;
  int          bus_kind     = K_NONE;
  int          bus_other    = 0;
  int          ahb_next_id  = 0;
  int          ahb_last_id  = -1;
  int          ahb_noise    = 0;
  int          ahb_wait_cnt = 0;
  bit          ahb_err_first = 1'b0;

  logic [31:0] op_rdata [OPS];
  bit          op_err   [OPS];
  bit          op_done  [OPS];
  bit          op_abort [OPS];
  bit          op_taken [OPS];
  bit          op_write [OPS];
  logic [15:0] op_addr  [OPS];
  int          op_chk   [OPS];
  logic [31:0] op_exp   [OPS];
  logic [31:0] op_mask  [OPS];
  string       op_what  [OPS];
  realtime     op_t_addr [OPS];
  realtime     op_t_resp [OPS];
  int          op_waits  [OPS];

  // hresetn comes from a flop of the fabric clocked by hclk, so it changes
  // just after an edge. The bench sets the flop's input between edges.
  logic        fabric_rst_n = 1'b0;
  realtime     h_rise_time  = 0.0;

  // By default the master leaves reset through its own two-flop
  // synchronizer, two edges after hresetn rises. master_release picks one
  // edge (1), none (2), or the fabric's reset request (3). The request leads
  // hresetn by one edge, so in mode 3 the master's bus is idle exactly while
  // hresetn is low and its first address phase falls in the first cycle of
  // hresetn high.
  logic        m_sync1 = 1'b0;
  logic        m_rst_n = 1'b0;
  int          master_release = 0;
  int          h_fall_edges = 99;

  // core_clk stops when ahb_hreadyout next rises, with the acknowledge of
  // the access just completed still high
  bit          stop_at_response = 1'b0;

  // The master works on its own copies of the phase state and hands them to
  // the hready mux through nonblocking copies, so the slave never sees a
  // change in the edge at which it samples.
  assign ahb_hready = (bus_kind == K_XFER || bus_kind == K_SELIDLE) ? ahb_hreadyout :
                      (bus_kind == K_OTHER) ? (bus_other == 0) : 1'b1;

  // ==========================================================================
  // Run control
  // ==========================================================================
  bit measured      = 1'b0;
  bit stall_done    = 1'b0;
  bit stall_stopped = 1'b0;
  int next_job      = 0;
  bit feeding       = 1'b0;
  bit test_reset_go = 1'b0;
  bit fed           = 1'b0;
  int feed_jobs[$];

  // ==========================================================================
  // Bench procedures
  // ==========================================================================
  class bench;

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    static function int unsigned rnd();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
      return rng;
    endfunction

    static function int rnd_range(int lo, int hi);
      return lo + int'(rnd() % (hi - lo + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Failure and counts
    // ------------------------------------------------------------------------

    static function void print_counts();
      $display("COUNTS test %s jobs %0d beats %0d strays %0d records %0d cut %0d ahb %0d ahb_error %0d cycles %0d",
               test_name, n_headers, n_beats_in, n_strays, n_records, n_cut, n_ahb, n_ahb_err, cycle);
    endfunction

    static function void fail(string why);
      if (!failed) begin
        failed = 1'b1;
        fail_reason = why;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    static function bit is_wide(logic [15:0] addr);
      return (addr >= A_TAG && addr < 16'h1800) || (addr >= A_BANK && addr < 16'h8000);
    endfunction

    static function void image_write(logic [15:0] addr, logic [31:0] data);
      if (is_wide(addr)) begin
        if (addr[2] == 1'b0) image_stage = data;
        else begin
          image[int'({addr[15:3], 3'b000})] = image_stage;
          image[int'(addr)] = data;
        end
      end else begin
        image[int'(addr)] = data;
      end
    endfunction

    static task load_case(string name);
      string dir;
      int    ptr;
      bit    in_header;
      int    start;

      case_name = name;
      dir = {"tests/cases/", name, "/"};
      for (int i = 0; i < MAX_BEATS; i++)  job_mem[i] = {4'h8, 64'h0};
      for (int i = 0; i < MAX_EXPECT; i++) exp_mem[i] = {4'h8, 64'h0};
      for (int i = 0; i < MAX_TABLE; i++)  tab_mem[i] = {4'h8, 48'h0};
      cfg_mem[0] = 36'h8_0000_0000;
      cfg_mem[1] = 36'h8_0000_0000;
      steps_mem[0] = 36'h8_0000_0000;
      $readmemh({dir, "tables.hex"}, tab_mem);
      $readmemh({dir, "config.hex"}, cfg_mem);
      $readmemh({dir, "jobs.hex"},   job_mem);
      $readmemh({dir, "expect.hex"}, exp_mem);
      $readmemh({dir, "steps.hex"},  steps_mem);

      // tables.hex
      n_tab_lines = -1;
      for (int i = 0; i < MAX_TABLE; i++) begin
        if (tab_mem[i][51:48] != 4'h0) break;
        if (tab_mem[i][47:0] == 48'hffff_ffff_ffff) begin
          n_tab_lines = i;
          break;
        end
      end
      if (n_tab_lines < 0) begin
        fail({"tables.hex of case ", name, " is missing or has no end line"});
        return;
      end

      // config.hex and steps.hex
      if (cfg_mem[0][35:32] != 0 || cfg_mem[1][35:32] != 0 || steps_mem[0][35:32] != 0)
        fail({"config.hex or steps.hex of case ", name, " is incomplete"});
      cfg_step_limit = cfg_mem[0][31:0];
      cfg_age_limit  = cfg_mem[1][31:0];
      case_steps     = steps_mem[0][31:0];
      if (cfg_step_limit > 32'hffff || cfg_age_limit > 32'hf)
        fail({"config.hex of case ", name, " holds a value wider than its field"});

      // jobs.hex, split into jobs and stray beats as intake frames them
      n_job_lines = -1;
      for (int i = 0; i < MAX_BEATS; i++) begin
        if (job_mem[i] == 68'hc_0000_0000_0000_0000) begin
          n_job_lines = i;
          break;
        end
        if (job_mem[i][67:66] != 2'b00) break;
      end
      if (n_job_lines < 0) begin
        fail({"jobs.hex of case ", name, " is missing or has no end line"});
        return;
      end
      n_items = 0;
      n_case_jobs = 0;
      for (int i = 0; i < JOBS; i++) num_used[i] = 1'b0;
      in_header = 1'b1;
      start = 0;
      for (int i = 0; i < n_job_lines; i++) begin
        if (in_header) begin
          if (job_mem[i][65]) begin
            start = i;
            if (job_mem[i][64]) add_job_item(start, 1);
            else in_header = 1'b0;
          end else begin
            item_start[n_items] = i;
            item_beats[n_items] = 1;
            item_job[n_items]   = -1;
            n_items++;
          end
        end else if (job_mem[i][64]) begin
          add_job_item(start, i - start + 1);
          in_header = 1'b1;
        end
      end
      if (!in_header) fail({"jobs.hex of case ", name, " ends inside a job"});

      // expect.hex, records keyed by job number
      for (int i = 0; i < JOBS; i++) begin
        case_exp[i] = -1;
        case_exp_len[i] = 0;
      end
      n_exp_lines = -1;
      for (int i = 0; i < MAX_EXPECT; i++) begin
        if (exp_mem[i] == 68'hc_0000_0000_0000_0000) begin
          n_exp_lines = i;
          break;
        end
        if (exp_mem[i][67:65] != 3'b000) break;
      end
      if (n_exp_lines < 0) begin
        fail({"expect.hex of case ", name, " is missing or has no end line"});
        return;
      end
      ptr = 0;
      while (ptr < n_exp_lines) begin
        int num;
        int len;
        if (!exp_mem[ptr][63]) begin
          fail($sformatf("expect.hex of case %s: line %0d does not start a record", name, ptr));
          return;
        end
        num = int'(exp_mem[ptr][15:0]);
        len = 1;
        while (!exp_mem[ptr + len - 1][64]) begin
          len++;
          if (ptr + len > n_exp_lines) begin
            fail({"expect.hex of case ", name, " ends inside a record"});
            return;
          end
        end
        if (len < 2 || len > 6) fail($sformatf("expect.hex of case %s: record of job %0d has %0d beats", name, num, len));
        if (case_exp[num] >= 0) fail($sformatf("expect.hex of case %s: two records for job %0d", name, num));
        case_exp[num] = ptr;
        case_exp_len[num] = len;
        ptr += len;
      end
      exp_top = n_exp_lines + 1;

      // Every job has exactly one record
      begin
        int records;
        records = 0;
        for (int i = 0; i < JOBS; i++) if (case_exp[i] >= 0) records++;
        if (records != n_case_jobs)
          fail($sformatf("case %s: %0d jobs but %0d expected records", name, n_case_jobs, records));
        for (int j = 0; j < n_case_jobs; j++) begin
          if (case_exp[cj_num[j]] < 0) fail($sformatf("case %s: no expected record for job %0d", name, cj_num[j]));
          cj_status[j] = int'(exp_mem[case_exp[cj_num[j]]][57:54]);
        end
      end

      // Run time limit from the case's size, far above any healthy run
      begin
        longint bytes;
        bytes = 0;
        for (int j = 0; j < n_case_jobs; j++) bytes += cj_len[j];
        deadline = $realtime + core_period * real'(300000 + 16 * bytes);
      end

      image.delete();
      $display("CASE %s jobs %0d stray beats %0d beats %0d table writes %0d steps %0d step_limit %0h age_limit %0h",
               name, n_case_jobs, n_items - n_case_jobs, n_job_lines, n_tab_lines, case_steps,
               cfg_step_limit, cfg_age_limit);
    endtask

    static function void add_job_item(int start, int beats);
      int num;
      num = int'(job_mem[start][63:48]);
      if (num_used[num]) fail($sformatf("case %s: job number %0d used twice", case_name, num));
      num_used[num] = 1'b1;
      item_start[n_items] = start;
      item_beats[n_items] = beats;
      item_job[n_items]   = n_case_jobs;
      cj_item[n_case_jobs]  = n_items;
      cj_num[n_case_jobs]   = num;
      cj_len[n_case_jobs]   = int'(job_mem[start][15:6]);
      cj_rule[n_case_jobs]  = int'(job_mem[start][5:0]);
      cj_beats[n_case_jobs] = beats;
      n_case_jobs++;
      n_items++;
    endfunction

    static function int alloc_num();
      while (next_free_num > 0 && num_used[next_free_num]) next_free_num--;
      if (next_free_num <= 0) fail("no free job number left");
      num_used[next_free_num] = 1'b1;
      return next_free_num;
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    static function void sb_init();
      for (int i = 0; i < JOBS; i++) begin
        sb_state[i] = SB_FREE;
        sb_exp[i]   = -1;
        sb_len[i]   = 0;
        sb_epoch[i] = 0;
        sb_t_head[i] = 0;
        sb_case[i]   = 1'b0;
        sb_t_done[i] = 0;
        sb_t_first[i] = 0;
        sb_ahead[i]  = 0;
      end
    endfunction

    static function void sb_expect(int num, int exp_line, int len);
      if (sb_state[num] != SB_FREE) fail($sformatf("job number %0d queued twice", num));
      sb_state[num] = SB_QUEUED;
      sb_exp[num]   = exp_line;
      sb_len[num]   = len;
      sb_open++;
    endfunction

    static function void sb_header(int num);
      if (sb_state[num] != SB_QUEUED)
        fail($sformatf("header of job %0d accepted, but no such job is waiting to be sent", num));
      sb_state[num]  = SB_HEAD;
      sb_epoch[num]  = epoch;
      sb_t_head[num] = cycle;
      sb_ahead[num]  = sb_inflight;
      sb_inflight++;
    endfunction

    static function void sb_job_last(int num);
      sb_state[num] = SB_LAST;
    endfunction

    // Jobs of an old epoch give no record after a core reset
    static function void sb_reset_epoch();
      for (int i = 0; i < JOBS; i++) begin
        if (sb_state[i] == SB_HEAD || sb_state[i] == SB_LAST) begin
          sb_state[i] = SB_DROPPED;
          sb_open--;
        end
      end
      sb_inflight = 0;
      epoch++;
    endfunction

    // ------------------------------------------------------------------------
    // Job stream driver
    // ------------------------------------------------------------------------

    static function void take_beat(beat_t b);
      n_beats_in++;
      last_progress = cycle;
      last_beat_cycle = cycle;
      if (frame_header) begin
        if (b.first) begin
          int len;
          n_headers++;
          if (first_header_cycle < 0) first_header_cycle = cycle;
          frame_job = int'(b.data[63:48]);
          len = int'(b.data[15:6]);
          frame_left = (len >= 1 && len <= 512) ? len : 0;
          frame_payload = 0;
          sb_header(frame_job);
          if (b.last) sb_job_last(frame_job);
          else frame_header = 1'b0;
        end else begin
          n_strays++;
        end
      end else begin
        int bytes;
        bytes = frame_left > 8 ? 8 : frame_left;
        payload_bytes += bytes;
        frame_left -= bytes;
        frame_payload++;
        if (b.last) begin
          sb_job_last(frame_job);
          frame_header = 1'b1;
        end
      end
    endfunction

    static function int pick_gap();
      if (gap_pct == 0) return 0;
      if (int'(rnd() % 100) >= gap_pct) return 0;
      if (rnd() % 16 == 0) return rnd_range(20, 200);
      return rnd_range(1, gap_max);
    endfunction

    static function void push_beats(int start, int beats, int num, bit renumber);
      for (int b = 0; b < beats; b++) begin
        beat_t bt;
        bt.first = job_mem[start + b][65];
        bt.last  = job_mem[start + b][64];
        bt.data  = job_mem[start + b][63:0];
        bt.gap   = (b == 0) ? pick_gap() : ((gap_pct > 0 && rnd() % 8 == 0) ? rnd_range(1, 3) : 0);
        if (b == 0 && renumber) bt.data[63:48] = 16'(num);
        send_q.push_back(bt);
      end
    endfunction

    // Case job j under its own number, or renumbered with a copy of its record
    static function int push_job(int j, bit renumber);
      int num;
      int line;
      int orig;
      orig = cj_num[j];
      line = case_exp[orig];
      if (renumber) begin
        num = alloc_num();
        for (int k = 0; k < case_exp_len[orig]; k++) exp_mem[exp_top + k] = exp_mem[line + k];
        exp_mem[exp_top][15:0] = 16'(num);
        line = exp_top;
        exp_top += case_exp_len[orig];
      end else begin
        num = orig;
      end
      sb_expect(num, line, case_exp_len[orig]);
      sb_case[num] = !renumber;
      push_beats(item_start[cj_item[j]], item_beats[cj_item[j]], num, renumber);
      return num;
    endfunction

    // Every item of jobs.hex in file order
    static function void push_case();
      for (int i = 0; i < n_items; i++) begin
        if (item_job[i] >= 0) void'(push_job(item_job[i], 1'b0));
        else push_beats(item_start[i], 1, 0, 1'b0);
      end
    endfunction

    // A copy of case job j under a new number whose rule is disabled
    static function int push_bad_rule(int j);
      int num;
      logic [63:0] head;
      num = alloc_num();
      head = job_mem[item_start[cj_item[j]]][63:0];
      exp_mem[exp_top]     = {3'b000, 1'b0, 1'b1, 5'b0, 4'(ST_BAD_RULE), head[5:0], head[47:16], 16'(num)};
      exp_mem[exp_top + 1] = {3'b000, 1'b1, 64'h0};
      sb_expect(num, exp_top, 2);
      exp_top += 2;
      push_beats(item_start[cj_item[j]], item_beats[cj_item[j]], num, 1'b1);
      return num;
    endfunction

    static function void push_stray(logic last, logic [63:0] data);
      beat_t bt;
      bt.first = 1'b0;
      bt.last  = last;
      bt.data  = data;
      bt.gap   = 0;
      send_q.push_back(bt);
    endfunction

    // ------------------------------------------------------------------------
    // Result stream collector
    // ------------------------------------------------------------------------

    static function void finish_record();
      int num;
      int line;
      num = int'(rec_beat[0][15:0]);
      case (sb_state[num])
        SB_LAST: ;
        SB_HEAD:    fail($sformatf("record of job %0d sent before its job_last", num));
        SB_DONE:    fail($sformatf("second record of job %0d", num));
        SB_DROPPED: fail($sformatf("record of job %0d that a core reset dropped", num));
        default:    fail($sformatf("record of job %0d, which was never accepted", num));
      endcase
      if (sb_state[num] != SB_LAST) return;
      if (sb_epoch[num] != epoch) fail($sformatf("record of job %0d from before a core reset", num));
      line = sb_exp[num];
      if (rec_n != sb_len[num])
        fail($sformatf("record of job %0d has %0d beats, expected %0d (first beat %h, expected %h)",
                       num, rec_n, sb_len[num], rec_beat[0], exp_mem[line][63:0]));
      for (int k = 0; k < rec_n; k++) begin
        if (rec_beat[k] !== exp_mem[line + k][63:0])
          fail($sformatf("record of job %0d beat %0d is %h, expected %h", num, k, rec_beat[k], exp_mem[line + k][63:0]));
      end
      sb_state[num]  = SB_DONE;
      sb_t_done[num] = cycle;
      sb_t_first[num] = rec_first_cycle;
      if (sb_case[num]) n_case_done++;
      sb_open--;
      sb_inflight--;
      n_records++;
      n_rec_epoch++;

      // Status as received, for the counting registers
      rec_time.push_back($realtime);
      rec_status.push_back(int'(rec_beat[0][57:54]));
      n_status_seen[rec_beat[0][57:54]]++;
      if (is_error(int'(rec_beat[0][57:54]))) n_err_epoch++;
    endfunction

    static function bit is_error(int status);
      return status >= ST_BAD_LENGTH && status <= ST_STEP_LIMIT;
    endfunction

    // ------------------------------------------------------------------------
    // Core domain protocol checks
    // ------------------------------------------------------------------------

    static function bit core_in_reset_window();
      return (!core_rst_n && core_fall_edges >= 3) || (core_rst_n && core_rise_edges <= 2);
    endfunction

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    static function ahb_op_t idle_op();
      ahb_op_t op;
      op.id    = -1;
      op.kind  = K_NONE;
      op.sel   = 1'b0;
      op.trans = 2'b00;
      op.write = 1'b0;
      op.size  = 3'd2;
      op.addr  = 16'h0;
      op.wdata = 32'h0;
      op.waits = 0;
      op.glued = 1'b0;
      return op;
    endfunction

    // IDLE and BUSY cycles, and transfers to another slave with wait states
    static function ahb_op_t noise_op();
      ahb_op_t op;
      op = idle_op();
      op.addr  = 16'(rnd());
      op.write = rnd() % 2 == 0;
      op.size  = 3'(rnd() % 3);
      op.wdata = rnd();
      case (rnd() % 4)
        0: begin op.kind = K_NONE; op.waits = rnd_range(1, 3); end
        1: begin op.kind = K_SELIDLE; op.sel = 1'b1; end
        2: begin op.kind = K_SELIDLE; op.sel = 1'b1; op.trans = 2'b01; end
        default: begin op.kind = K_OTHER; op.trans = 2'b10; op.waits = rnd_range(0, 4); end
      endcase
      return op;
    endfunction

    static function void drive_ap(ahb_op_t op);
      ap = op;
      ap_left = (op.kind == K_NONE && op.waits > 0) ? op.waits : 1;
    endfunction

    static function void ahb_abort_all();
      if (dp_kind == K_XFER) begin
        op_abort[dp_id] = 1'b1;
        op_done[dp_id]  = 1'b1;
      end
      if (ap.kind == K_XFER) begin
        op_abort[ap.id] = 1'b1;
        op_done[ap.id]  = 1'b1;
      end
      dp_kind = K_NONE;
      other_cnt = 0;
      ahb_wait_cnt = 0;
      ahb_err_first = 1'b0;
      ap = idle_op();
      ap_left = 1;
    endfunction

    static function void check_op(int id);
      string access;
      access = $sformatf("%s of %h", op_write[id] ? "write" : "read", op_addr[id]);
      if (!op_err[id] && !op_write[id] && $isunknown(op_rdata[id])) fail({access, " returned unknown bits"});
      case (op_chk[id])
        CHK_OKAY: begin
          if (op_err[id]) fail({op_what[id], ": ", access, " got ERROR"});
          else if (!op_write[id] && ((op_rdata[id] ^ op_exp[id]) & op_mask[id]) != 0)
            fail($sformatf("%s: %s gave %h, expected %h", op_what[id], access, op_rdata[id], op_exp[id]));
        end
        CHK_ERROR: if (!op_err[id]) fail({op_what[id], ": ", access, " answered OKAY, expected ERROR"});
        default: ;
      endcase
    endfunction

    // Queued accesses, checked by the master when they complete
    static function int ahb_push(logic write, logic [15:0] addr, logic [2:0] size, logic [31:0] wdata,
                                    int chk, logic [31:0] expected, string what);
      ahb_op_t op;
      int id;
      id = ahb_next_id;
      ahb_next_id = (ahb_next_id + 1) % OPS;
      ahb_last_id = id;
      op.id    = id;
      op.kind  = K_XFER;
      op.sel   = 1'b1;
      op.trans = 2'b10;
      op.write = write;
      op.size  = size;
      op.addr  = addr;
      op.wdata = wdata;
      op.waits = 0;
      op.glued = 1'b0;
      op_done[id]  = 1'b0;
      op_abort[id] = 1'b0;
      op_taken[id] = 1'b0;
      op_waits[id] = 0;
      op_err[id]   = 1'b0;
      op_write[id] = write;
      op_addr[id]  = addr;
      op_chk[id]   = chk;
      op_exp[id]   = expected;
      op_mask[id]  = 32'hffff_ffff;
      op_what[id]  = what;
      ahb_q.push_back(op);
      return id;
    endfunction

    static function void wr(logic [15:0] addr, logic [31:0] data);
      void'(ahb_push(1'b1, addr, 3'd2, data, CHK_OKAY, 32'h0, "write"));
      if (addr >= A_RULE) image_write(addr, data);
    endfunction

    static function void rd_expect(logic [15:0] addr, logic [31:0] expected, string what);
      void'(ahb_push(1'b0, addr, 3'd2, 32'h0, CHK_OKAY, expected, what));
    endfunction

    static function void rd_sized(logic [15:0] addr, logic [2:0] size, logic [31:0] expected, string what);
      void'(ahb_push(1'b0, addr, size, 32'h0, CHK_OKAY, expected, what));
    endfunction

    static function void rd_error(logic [15:0] addr, logic [2:0] size, string what);
      void'(ahb_push(1'b0, addr, size, 32'h0, CHK_ERROR, 32'h0, what));
    endfunction

    static function void wr_error(logic [15:0] addr, logic [2:0] size, logic [31:0] data, string what);
      void'(ahb_push(1'b1, addr, size, data, CHK_ERROR, 32'h0, what));
    endfunction

    static function void rd_image(logic [15:0] addr, string what);
      rd_expect(addr, image.exists(int'(addr)) ? image[int'(addr)] : 32'h0, what);
    endfunction

    static function void set_run(bit run);
      wr(A_CTRL, {31'b0, run});
    endfunction

    static function void write_config();
      wr(A_STEP_LIMIT, cfg_step_limit);
      wr(A_AGE_LIMIT,  cfg_age_limit);
    endfunction

    // Waits for every queued access
    static task ahb_sync();
      if (ahb_last_id >= 0) while (!op_done[ahb_last_id]) @(posedge hclk);
    endtask

    static task ahb_wait(int id);
      while (!op_done[id]) @(posedge hclk);
    endtask

    // One read whose value the run needs
    static task reg_read(logic [15:0] addr, output logic [31:0] data);
      int id;
      id = ahb_push(1'b0, addr, 3'd2, 32'h0, CHK_OKAY, 32'h0, "read");
      op_mask[id] = 32'h0;
      ahb_wait(id);
      data = op_rdata[id];
    endtask

    // An access that may meet a core domain still in reset is repeated while
    // it gets ERROR, within a bound
    static task retry_access(logic write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] data);
      int id;
      int tries;
      tries = 0;
      do begin
        id = ahb_push(write, addr, 3'd2, wdata, CHK_NONE, 32'h0, "retried access");
        ahb_wait(id);
        tries++;
        if (tries > RETRY_MAX) fail($sformatf("access to %h still ERROR after %0d tries", addr, RETRY_MAX));
      end while (op_err[id] && !failed);
      data = op_rdata[id];
    endtask

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------

    static task core_cycles(int n);
      repeat (n) @(posedge core_clk);
    endtask

    static task hclk_cycles(int n);
      repeat (n) @(posedge hclk);
    endtask

    static task power_on();
      core_rst_n   = 1'b0;
      fabric_rst_n = 1'b0;
      core_fall_edges = 0;
      core_cycles(12);
      #(0.3);
      fabric_rst_n = 1'b1;
      core_cycles(3);
      #(0.41);
      core_rst_n = 1'b1;
      core_rise_edges = 0;
      core_cycles(6);
      hclk_cycles(4);
      judging = 1'b1;
    endtask

    static task read_lanes();
      logic [31:0] cfg;
      reg_read(A_CONFIG, cfg);
      lanes = int'(cfg[3:0]);
      if (cfg[31:4] != 0 || lanes < 3 || lanes > 6) fail($sformatf("CONFIG reads %h, LANES must be 3 to 6", cfg));
    endtask

    // Writes of tables.hex, kept a bounded distance ahead of completion
    static task load_tables();
      int ids[$];
      for (int i = 0; i < n_tab_lines; i++) begin
        ids.push_back(ahb_push(1'b1, tab_mem[i][47:32], 3'd2, tab_mem[i][31:0], CHK_OKAY, 32'h0, "table load"));
        image_write(tab_mem[i][47:32], tab_mem[i][31:0]);
        if (ids.size() > 32) ahb_wait(ids.pop_front());
      end
      ahb_sync();
    endtask

    static task wait_idle(string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(A_STATUS, status);
        polls++;
        if (polls > 4000) fail({what, ": STATUS.IDLE never set"});
      end while (!status[1] && !failed);
    endtask

    static task wait_jobs_done(string what);
      while ((send_q.size() > 0 || sb_open > 0) && !failed) @(posedge core_clk);
      core_cycles(4);
      if (rec_open) fail({what, ": a record is still open"});
    endtask

    // Registers after a reset, engine idle and stopped
    static function void check_reset_values(string what);
      rd_expect(A_CTRL,       32'h0,            {what, ": CTRL"});
      rd_expect(A_STATUS,     32'h2,            {what, ": STATUS"});
      rd_expect(A_STEP_LIMIT, STEP_LIMIT_RESET, {what, ": STEP_LIMIT"});
      rd_expect(A_AGE_LIMIT,  AGE_LIMIT_RESET,  {what, ": AGE_LIMIT"});
      rd_expect(A_JOB_COUNT,  32'h0,            {what, ": JOB_COUNT"});
      rd_expect(A_SCAN_STEPS, 32'h0,            {what, ": SCAN_STEPS"});
      rd_expect(A_CONFIG,     32'(lanes),       {what, ": CONFIG"});
      rd_expect(A_ERR_COUNT,  32'h0,            {what, ": ERR_COUNT"});
    endfunction

    // End of a run in which every queued job has been sent
    static task end_checks(bit steps_valid, string what);
      wait_jobs_done(what);
      wait_idle(what);
      rd_expect(A_JOB_COUNT, 32'(n_rec_epoch) + count_shift, {what, ": JOB_COUNT against records received"});
      rd_expect(A_ERR_COUNT, 32'(n_err_epoch) + count_shift, {what, ": ERR_COUNT against error records received"});
      if (steps_valid) rd_expect(A_SCAN_STEPS, case_steps, {what, ": SCAN_STEPS against the case's steps"});
      ahb_sync();
    endtask

    static task start_case(string name);
      load_case(name);
      power_on();
      read_lanes();
      load_tables();
      write_config();
      set_run(1'b1);
      ahb_sync();
    endtask

    // ------------------------------------------------------------------------
    // Rate figures
    // ------------------------------------------------------------------------

    static task measure_scan(string figure, int per_lane_min);
      int          n20;
      int          n80;
      logic [31:0] steps_a;
      logic [31:0] steps_b;
      int          cycle_a;
      int          cycle_b;
      longint      rate;
      n20 = (n_case_jobs * 2 + 9) / 10;
      n80 = (n_case_jobs * 8) / 10;
      if (n80 <= n20) fail("case too small to measure a rate");
      while (n_records < n20) @(posedge core_clk);
      reg_read(A_SCAN_STEPS, steps_a);
      cycle_a = cycle;

      // Jobs are in the engine between the samples, so IDLE is clear
      if (sb_inflight > 2) rd_expect(A_STATUS, 32'h1, "STATUS while jobs are in the engine");
      while (n_records < n80) @(posedge core_clk);
      reg_read(A_SCAN_STEPS, steps_b);
      cycle_b = cycle;
      if (cycle_b <= cycle_a) fail("no cycles between the rate samples");
      rate = longint'(steps_b - steps_a) * 1000 / longint'(cycle_b - cycle_a);
      $display("RATE steps %0d cycles %0d from record %0d to %0d", steps_b - steps_a, cycle_b - cycle_a, n20, n80);
      $display("FIGURE %s %0d", figure, rate);
      if (per_lane_min > 0) begin
        $display("RATE required %0d steps per 1000 cycles, %0d per lane with %0d lanes",
                 per_lane_min * lanes, per_lane_min, lanes);
        if (rate < longint'(per_lane_min * lanes))
          fail($sformatf("%s: %0d DFA steps per 1000 cycles, below the required %0d", figure, rate, per_lane_min * lanes));
      end
      measured = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Runs on one case
    // ------------------------------------------------------------------------

    static task run_rate(string name, string figure, bit print_lanes, int per_lane_min);
      start_case(name);
      push_case();
      measured = 1'b0;
      fork
        measure_scan(figure, per_lane_min);
      join_none
      end_checks(1'b1, name);
      while (!measured && !failed) @(posedge core_clk);
      if (print_lanes) $display("FIGURE lanes %0d", lanes);
    endtask

    static task run_intake();
      longint rate;
      int     cycles;
      start_case("intake");
      push_case();
      end_checks(1'b1, "intake");
      cycles = last_beat_cycle - first_header_cycle + 1;
      rate = payload_bytes * 1000 / longint'(cycles);
      $display("RATE payload bytes %0d cycles %0d", payload_bytes, cycles);
      $display("FIGURE intake_bytes_per_kcycle %0d", rate);
      $display("RATE required %0d payload bytes per 1000 cycles", INTAKE_BYTES);
      if (rate < INTAKE_BYTES)
        fail($sformatf("intake: %0d payload bytes per 1000 cycles, below the required %0d", rate, INTAKE_BYTES));
    endtask

    static task run_plain(string name);
      start_case(name);
      push_case();
      end_checks(1'b1, name);
    endtask

    static task stall_results();
      while (!stall_done) begin
        int mode;
        mode = int'(rnd() % 10);
        if (mode < 2) begin
          drv_res_ready <= 1'b0;
          core_cycles(rnd_range(100, 600));
        end else if (mode < 6) begin
          repeat (rnd_range(20, 200)) begin
            @(posedge core_clk);
            drv_res_ready <= rnd() % 2 == 0;
          end
        end else begin
          drv_res_ready <= 1'b1;
          core_cycles(rnd_range(10, 200));
        end
      end
      drv_res_ready <= 1'b1;
      stall_stopped = 1'b1;
    endtask

    static task run_backpressure();
      start_case("backpressure");
      gap_pct = 30;
      gap_max = 6;
      idle_junk = 1'b1;
      probe_enable = 1'b1;
      push_case();
      stall_done = 1'b0;
      stall_stopped = 1'b0;
      fork
        stall_results();
      join_none
      wait_jobs_done("backpressure");
      stall_done = 1'b1;
      while (!stall_stopped) @(posedge core_clk);
      probe_enable = 1'b0;
      end_checks(1'b1, "backpressure");
    endtask

    // Malformed jobs, then stray beats and a good job to show recovery
    static task run_malformed();
      int good;
      int strays;
      start_case("malformed");
      gap_pct = 10;
      gap_max = 3;
      push_case();
      end_checks(1'b1, "malformed");
      good = -1;
      for (int j = 0; j < n_case_jobs; j++)
        if ((cj_status[j] == ST_MATCH || cj_status[j] == ST_NO_MATCH) && (good < 0 || cj_len[j] > cj_len[good])) good = j;
      if (good < 0) fail("malformed: the case has no well-formed job");
      strays = n_strays;
      push_stray(1'b0, 64'hffff_0000_0000_4041);
      push_stray(1'b1, 64'h8000_1234_5678_0081);
      push_stray(1'b0, 64'h0000_0000_0000_0000);
      void'(push_job(good, 1'b1));
      end_checks(1'b0, "malformed, after stray beats");
      if (n_strays != strays + 3) fail("malformed: stray beats were not taken as stray");
    endtask

    // ------------------------------------------------------------------------
    // Starvation bound
    // ------------------------------------------------------------------------

    // A lane context spends two cycles a byte on each pass, so a job holds its
    // context and banks for at most 4 * length cycles, and a capture unit for
    // at most 2 * length more. Call the largest such time hold_max. While a
    // job waits, no span of hold_max passes without a start, because with no
    // start every bank and context frees and the oldest waiting job starts.
    // Starts before the job's own are those of older jobs still waiting and,
    // for each of them and the job itself as the oldest, at most AGE_LIMIT
    // younger ones. With ahead the jobs still in the engine when its header
    // was taken, the job's record is therefore complete within
    //   (ahead + 1) * (AGE_LIMIT + 1) * hold_max + 6 * length + 64
    // cycles of its header. The bound is loose, so one-bank traffic goes on
    // after the case until every case job is done, and a starved job then
    // overruns it.
    static task run_starvation(string name);
      int     hold_max;
      longint bound;
      longint worst;
      int     worst_job;
      longint latency;
      int     cap;

      start_case(name);
      push_case();
      hold_max = 0;
      for (int j = 0; j < n_case_jobs; j++) if (6 * cj_len[j] + 32 > hold_max) hold_max = 6 * cj_len[j] + 32;
      cap = cycle + 17 * int'(cfg_age_limit + 1) * hold_max + 10000;

      // One-bank traffic until the case is done
      feed_jobs.delete();
      for (int j = 0; j < n_case_jobs; j++) begin
        logic [15:0] rule_low;
        rule_low = A_RULE + 16'(8 * cj_rule[j]);
        if (image.exists(int'(rule_low)) && image[int'(rule_low)][29:27] == 3'd0) feed_jobs.push_back(j);
      end
      if (feed_jobs.size() == 0) fail({name, ": the case has no one-bank job"});
      feeding = 1'b1;
      fed = 1'b0;
      fork
        feed_engine();
      join_none
      while (n_case_done < n_case_jobs && cycle < cap && !failed) @(posedge core_clk);
      feeding = 1'b0;
      while (!fed && !failed) @(posedge core_clk);
      end_checks(1'b0, name);

      worst = 0;
      worst_job = 0;
      for (int j = 0; j < n_case_jobs; j++) begin
        int num;
        num = cj_num[j];
        latency = longint'(sb_t_done[num] - sb_t_head[num]);
        bound = longint'(sb_ahead[num] + 1) * longint'(cfg_age_limit + 1) * longint'(hold_max) + longint'(6 * cj_len[j] + 64);
        if (latency > bound)
          fail($sformatf("%s: job %0d took %0d cycles from its header to its record, bound %0d", name, num, latency, bound));
        if (latency > worst) begin
          worst = latency;
          worst_job = num;
        end
      end
      $display("STARVATION case %s worst job %0d took %0d cycles, hold_max %0d, age_limit %0d, jobs after the case %0d",
               name, worst_job, worst, hold_max, cfg_age_limit, n_headers - n_case_jobs);
    endtask

    // Bank sharing. A stray beat of the case ends a group of jobs, and the
    // next group is sent only once every record of the last one is in, so
    // each group meets the bank reservations it was built for.
    static task run_banks();
      start_case("banks");
      for (int i = 0; i < n_items; i++) begin
        if (item_job[i] >= 0) begin
          void'(push_job(item_job[i], 1'b0));
        end else begin
          push_beats(item_start[i], 1, 0, 1'b0);
          wait_jobs_done("banks, group");
        end
      end
      end_checks(1'b1, "banks");
    endtask

    // ------------------------------------------------------------------------
    // Age limit against the order of completions
    // ------------------------------------------------------------------------

    // Case job of an untagged DFA rule with the given span field. With
    // one_copy the rule has exactly one copy, outside the banks of avoid, and
    // the copy lowest or highest in bank order is taken.
    static function int job_on_rule(int span, bit one_copy, logic [7:0] avoid, bit highest);
      int found;
      found = -1;
      for (int j = 0; j < n_case_jobs; j++) begin
        logic [31:0] low;
        logic [31:0] high;
        low  = image_word(int'(A_RULE) + 8 * cj_rule[j]);
        high = image_word(int'(A_RULE) + 8 * cj_rule[j] + 4);
        if (!low[31] || low[30] || int'(low[29:27]) != span || high[12:8] != 5'd0 || high[7:0] == 8'h0) continue;
        if (one_copy && ($countones(high[7:0]) != 1 || (high[7:0] & avoid) != 8'h0)) continue;
        if (cj_status[j] > ST_MATCH) continue;
        if (found < 0 || (highest ? copies_of(j) > copies_of(found) : copies_of(j) < copies_of(found))) found = j;
      end
      return found;
    endfunction

    static function logic [7:0] copies_of(int j);
      logic [31:0] high;
      high = image_word(int'(A_RULE) + 8 * cj_rule[j] + 4);
      return high[7:0];
    endfunction

    // A window of one repeated byte that the rule steps to its end with no
    // match, so the job holds its context for the whole window
    static function bit fill_window(int j, int len);
      logic [7:0] fills [4];
      fills = '{8'h80, 8'h20, 8'h7a, 8'h30};
      foreach (fills[f]) begin
        for (int p = 0; p < 512; p++) lone_bytes[p] = p < len ? fills[f] : 8'h0;
        dfa_passes(cj_rule[j], len);
        if (lone_forward == len && !lone_hit) return 1'b1;
      end
      return 1'b0;
    endfunction

    // SCAN_STEPS holds still once every lane has finished
    static task wait_scans_settled();
      logic [31:0] previous;
      logic [31:0] steps;
      reg_read(A_SCAN_STEPS, steps);
      do begin
        previous = steps;
        core_cycles(200);
        reg_read(A_SCAN_STEPS, steps);
      end while (steps != previous && !failed);
    endtask

    // Two long jobs hold one bank in each parity, so the job of eight banks
    // behind them is the oldest waiting job until the first of them ends.
    // Short jobs on another bank follow. Exactly AGE_LIMIT of them may start
    // before the oldest one, and all of them are done before the first long
    // job, so the order of the records shows the count. Records are held
    // until every lane is done, so no half-window is freed and given out
    // twice. The first held records take the lowest half-windows while the
    // long jobs arrive, and leave before the short jobs come, which then take
    // those half-windows first.
    static task age_round(int held, int limit, int long_job, int old_job, int young_job);
      int    long_num [2];
      int    old_num;
      int    young_num [$];
      int    first_long;
      int    ahead;
      int    records;
      int    young;
      string what;

      what = $sformatf("age limit %0d, %0d half-windows held first", limit, held);
      wait_jobs_done(what);
      wr(A_AGE_LIMIT, 32'(limit));
      ahb_sync();
      drv_res_ready = 1'b0;

      records = n_records;
      for (int k = 0; k < held; k++) begin
        window_of(young_job, k, 8);
        void'(push_window(young_job, 8, 0));
      end
      core_cycles(100);

      for (int k = 0; k < 2; k++) begin
        if (!fill_window(long_job, 256)) fail({what, ": no window keeps the long rule stepping"});
        long_num[k] = push_window(long_job, 256, 0);
      end
      window_of(old_job, 0, 16);
      old_num = push_window(old_job, 16, 0);
      while (sb_state[old_num] == SB_QUEUED && !failed) @(posedge core_clk);

      if (held > 0) begin
        drv_res_ready = 1'b1;
        while (n_records < records + held && !failed) @(posedge core_clk);
        #(core_period * 0.3);
        drv_res_ready = 1'b0;
      end

      young = 13;
      for (int k = 0; k < young; k++) begin
        window_of(young_job, k, 8);
        young_num.push_back(push_window(young_job, 8, 0));
      end
      while (send_q.size() > 0 && !failed) @(posedge core_clk);
      wait_scans_settled();
      drv_res_ready = 1'b1;
      wait_jobs_done(what);

      first_long = sb_t_done[long_num[0]] < sb_t_done[long_num[1]] ? sb_t_done[long_num[0]] : sb_t_done[long_num[1]];
      ahead = 0;
      foreach (young_num[k]) if (sb_t_done[young_num[k]] < first_long) ahead++;
      $display("AGE %s: %0d of %0d short jobs completed before the first long job", what, ahead, young);
      if (ahead != limit)
        fail($sformatf("%s: %0d short jobs started ahead of the oldest waiting job", what, ahead));
    endtask

    static task run_age_order();
      int long_job;
      int old_job;
      int young_job;
      long_job  = job_on_rule(0, 1'b1, 8'h00, 1'b0);
      young_job = long_job < 0 ? -1 : job_on_rule(0, 1'b1, copies_of(long_job), 1'b1);
      old_job   = job_on_rule(7, 1'b0, 8'h00, 1'b0);
      if (long_job < 0 || young_job < 0 || old_job < 0) begin
        fail("age order: the case lacks a one-bank rule of one copy, a second on another bank, or a rule of eight banks");
        return;
      end
      for (int held = 0; held <= 6; held += 3) age_round(held, 3, long_job, old_job, young_job);
      age_round(5, 3, long_job, old_job, young_job);
      wr(A_AGE_LIMIT, cfg_age_limit);
      end_checks(1'b0, "age order");
    endtask

    // Lone jobs on every rule of one bank and one copy, at both header
    // parities, after the banks case has used every bank in both parities.
    // The window is that of a case job on another rule.
    static task run_bank_latency();
      int         window_job;
      logic [7:0] seen;
      window_job = job_on_rule(0, 1'b1, 8'h00, 1'b0);
      seen = 8'h0;
      for (int r = 0; r < 64 && window_job >= 0; r++) begin
        logic [31:0] low;
        logic [31:0] high;
        low  = image_word(int'(A_RULE) + 8 * r);
        high = image_word(int'(A_RULE) + 8 * r + 4);
        if (!low[31] || low[30] || low[29:27] != 3'd0 || high[12:8] != 5'd0) continue;
        if ($countones(high[7:0]) != 1 || (high[7:0] & seen) != 8'h0) continue;
        seen = seen | high[7:0];
        lone_rule = r;
        send_lone(window_job, 0, cj_len[window_job], 0, 0);
        send_lone(window_job, 0, cj_len[window_job], 1, 0);
      end
      lone_rule = -1;
      if (seen != 8'hff) fail($sformatf("bank latency: rules of one copy cover only banks %b", seen));
      end_checks(1'b0, "bank latency");
    endtask

    // ------------------------------------------------------------------------
    // Backtracking order and programs
    // ------------------------------------------------------------------------

    static function bit backtrack_rule(int j);
      logic [31:0] low;
      low = image_word(int'(A_RULE) + 8 * cj_rule[j]);
      return low[31] && low[30];
    endfunction

    // After a long job and a queue of backtracking jobs fill half-windows 0
    // to 13, a quick scan takes 14 and a backtracking job 15. Once the scan
    // has left, the next backtracking job takes 14, so two jobs that wait
    // together have the younger one in the lower half-window.
    static task run_backtrack_order();
      int long_job;
      int scan_job;
      int jobs [$];
      int used;
      int quick;
      long_job = -1;
      scan_job = -1;
      for (int j = 0; j < n_case_jobs; j++) begin
        if (backtrack_rule(j) && cj_status[j] == ST_STEP_LIMIT) long_job = j;
        if (!backtrack_rule(j) && cj_status[j] <= ST_MATCH && cj_len[j] <= 16 && copies_of(j) != 8'h0) scan_job = j;
        if (backtrack_rule(j) && cj_status[j] <= ST_MATCH && cj_len[j] <= 256) jobs.push_back(j);
      end
      if (long_job < 0 || scan_job < 0 || jobs.size() < 2) begin
        fail("backtracking order: the case lacks a STEP_LIMIT job, a short DFA job or backtracking jobs");
        return;
      end
      wait_jobs_done("backtracking order");
      used = cj_len[long_job] > 256 ? 2 : 1;
      void'(push_job(long_job, 1'b1));
      for (int k = 0; used < 14; k++) begin
        void'(push_job(jobs[k % jobs.size()], 1'b1));
        used++;
      end
      quick = push_job(scan_job, 1'b1);
      void'(push_job(jobs[0], 1'b1));
      while (sb_state[quick] != SB_DONE && !failed) @(posedge core_clk);
      void'(push_job(jobs[1], 1'b1));
      end_checks(1'b0, "backtracking order");
    endtask

    // Job of len bytes of lone_bytes on a rule of no tags, with its record
    static function int push_rule_window(int rule, int len, int status, int start, int end_offset);
      int          num;
      logic [63:0] head;
      beat_t       bt;
      num  = alloc_num();
      head = {16'(num), 32'h6a09_e667 ^ 32'(num), 10'(len), 6'(rule)};
      exp_mem[exp_top]     = {3'b000, 1'b0, 1'b1, 5'b0, 4'(status), head[5:0], head[47:16], 16'(num)};
      exp_mem[exp_top + 1] = {3'b000, 1'b1, 38'd0, 10'(end_offset), 6'd0, 10'(start)};
      sb_expect(num, exp_top, 2);
      exp_top += 2;
      for (int b = 0; b <= (len + 7) / 8; b++) begin
        bt.first = b == 0;
        bt.last  = b == (len + 7) / 8;
        bt.data  = head;
        bt.gap   = 0;
        if (b > 0) for (int k = 0; k < 8; k++) bt.data[8 * k +: 8] = lone_bytes[8 * (b - 1) + k];
        send_q.push_back(bt);
      end
      return num;
    endfunction

    // Two programs at the stack's limits, in program words and rules that
    // the case leaves free. A SAVE loop fills the stack with restore entries
    // and overflows on its 257th SAVE after 513 steps. A greedy loop over
    // "aab" and 200 bytes of "a" pushes 204 alternatives, then pops them down
    // to depth 2, where "b" matches at 0 to 3 after 814 steps.
    static task run_programs();
      int          base;
      int          rules [$];
      logic [31:0] words [7];

      base = -1;
      for (int w = 249; w >= 0 && base < 0; w--) begin
        bit clear;
        clear = 1'b1;
        for (int k = 0; k < 7; k++) if (image.exists(int'(A_PROG) + 4 * (w + k))) clear = 1'b0;
        if (clear) base = w;
      end
      for (int r = 63; r >= 0 && rules.size() < 2; r--) begin
        logic [31:0] low;
        low = image_word(int'(A_RULE) + 8 * r);
        if (!low[31]) rules.push_back(r);
      end
      if (base < 0 || rules.size() < 2 || cfg_step_limit < 32'd1000) begin
        fail("programs: no free program words or rules, or STEP_LIMIT below 1000");
        return;
      end

      words[0] = {4'd5, 25'd0, 3'd0};
      words[1] = {4'd4, 20'd0, 8'(base)};
      words[2] = {4'd3, 12'd0, 8'(base + 5), 8'(base + 3)};
      words[3] = {4'd2, 12'd0, 16'hff00};
      words[4] = {4'd4, 20'd0, 8'(base + 2)};
      words[5] = {4'd1, 20'd0, 8'h62};
      words[6] = {4'd7, 28'd0};

      set_run(1'b0);
      wait_idle("programs");
      foreach (words[k]) wr(A_PROG + 16'(4 * (base + k)), words[k]);
      wr(A_RULE + 16'(8 * rules[0]),     32'hc000_0000);
      wr(A_RULE + 16'(8 * rules[0] + 4), 32'(base) << 21);
      wr(A_RULE + 16'(8 * rules[1]),     32'hc000_0000);
      wr(A_RULE + 16'(8 * rules[1] + 4), 32'(base + 2) << 21);
      set_run(1'b1);
      ahb_sync();

      for (int p = 0; p < 512; p++) lone_bytes[p] = p == 2 ? 8'h62 : 8'h61;
      void'(push_rule_window(rules[0], 8, ST_STACK_OVERFLOW, 0, 0));
      void'(push_rule_window(rules[1], 203, ST_MATCH, 0, 3));
      end_checks(1'b0, "programs");
    endtask

    // ------------------------------------------------------------------------
    // Capture with result stalls
    // ------------------------------------------------------------------------

    // Records wait in the queue while capture units finish and take new
    // jobs, so a unit must hold its tags until its own record is sent.
    static task run_capture_stalls();
      for (int j = 0; j < n_case_jobs; j++) void'(push_job(j, 1'b1));
      stall_done = 1'b0;
      stall_stopped = 1'b0;
      fork
        stall_results();
      join_none
      wait_jobs_done("capture, results stalled");
      stall_done = 1'b1;
      while (!stall_stopped) @(posedge core_clk);
      end_checks(1'b0, "capture, results stalled");
    endtask

    // ------------------------------------------------------------------------
    // Lone job latency
    // ------------------------------------------------------------------------

    static function logic [31:0] image_word(int addr);
      return image.exists(addr) ? image[addr] : 32'h0;
    endfunction

    static function logic [3:0] class_of(logic [7:0] value);
      logic [31:0] word;
      word = image_word(int'(A_CLASS) + 4 * (int'(value) / 8));
      return word[4 * (int'(value) % 8) +: 4];
    endfunction

    // Entry of a state and a byte class, by the bank base rule
    static function logic [15:0] dfa_entry(int base, logic [8:0] state, logic [3:0] byte_class);
      int          bank;
      int          addr;
      logic [63:0] word;
      bank = (base + int'(state[8:6])) % 8;
      addr = int'(A_BANK) + 'h800 * bank + 8 * int'({state[5:0], byte_class[3:2]});
      word = {image_word(addr + 4), image_word(addr)};
      return word[16 * int'(byte_class[1:0]) +: 16];
    endfunction

    // Forward and reverse pass of a DFA rule over lone_bytes
    static function void dfa_passes(int rule, int len);
      logic [31:0] low;
      logic [31:0] high;
      logic [8:0]  state;
      logic [15:0] entry;
      int          base;
      low  = image_word(int'(A_RULE) + 8 * rule);
      high = image_word(int'(A_RULE) + 8 * rule + 4);

      // Every copy holds the same image
      base = 0;
      while (base < 7 && !high[base]) base++;

      lone_hit = 1'b0;
      lone_start = 0;
      lone_end = 0;
      lone_forward = 0;
      lone_reverse = 0;
      state = low[8:0];
      for (int p = 0; p < len; p++) begin
        entry = dfa_entry(base, state, class_of(lone_bytes[p]));
        state = entry[8:0];
        lone_forward++;
        if (entry[9]) begin
          lone_hit = 1'b1;
          lone_end = p + 1;
        end
        if (entry[10]) break;
      end
      if (!lone_hit) return;

      state = low[17:9];
      lone_start = lone_end;
      for (int p = lone_end - 1; p >= 0; p--) begin
        entry = dfa_entry(base, state, class_of(lone_bytes[p]));
        state = entry[8:0];
        lone_reverse++;
        if (entry[9]) lone_start = p;
        if (entry[10]) break;
      end
    endfunction

    // Header edge to the edge that presents the first record beat
    static function int lone_latency(int len, int forward, int reverse, bit hit, int parity);
      int start;
      int scan;
      int intake;
      if (len <= 8) start = 12;
      else if (len <= 12) start = 13;
      else if (len >= 21 && len <= 24) start = 15;
      else start = 14;

      // The first step waits for an even edge
      if ((parity + start) % 2 != 0) start++;

      scan   = start + 2 * (forward + reverse + int'(hit));
      intake = (len + 3) / 4 + 4;
      return scan > intake ? scan : intake;
    endfunction

    // Payload of case job j from byte shift on, repeated or cut to len bytes
    static function void window_of(int j, int shift, int len);
      int line;
      line = item_start[cj_item[j]];
      for (int p = 0; p < 512; p++) lone_bytes[p] = 8'h0;
      for (int p = 0; p < len; p++) begin
        int q;
        q = (p + shift) % cj_len[j];
        lone_bytes[p] = job_mem[line + 1 + q / 8][8 * (q % 8) +: 8];
      end
    endfunction

    // A job on the rule of case job j over lone_bytes, with the record the
    // passes give
    static function int push_window(int j, int len, int gap);
      int          num;
      int          rule;
      logic [63:0] head;
      beat_t       bt;

      rule = lone_rule >= 0 ? lone_rule : cj_rule[j];
      dfa_passes(rule, len);
      lone_steps += lone_forward + lone_reverse;
      num = alloc_num();
      head = job_mem[item_start[cj_item[j]]][63:0];
      head[63:48] = 16'(num);
      head[15:6]  = 10'(len);
      head[5:0]   = 6'(rule);
      exp_mem[exp_top]     = {3'b000, 1'b0, 1'b1, 5'b0, 4'(lone_hit ? ST_MATCH : ST_NO_MATCH), head[5:0], head[47:16], 16'(num)};
      exp_mem[exp_top + 1] = {3'b000, 1'b1, 38'd0, 10'(lone_end), 6'd0, 10'(lone_start)};
      sb_expect(num, exp_top, 2);
      exp_top += 2;
      for (int b = 0; b <= (len + 7) / 8; b++) begin
        bt.first = b == 0;
        bt.last  = b == (len + 7) / 8;
        bt.data  = head;
        bt.gap   = b == 0 ? gap : 0;
        if (b > 0) for (int k = 0; k < 8; k++) bt.data[8 * k +: 8] = lone_bytes[8 * (b - 1) + k];
        send_q.push_back(bt);
      end
      return num;
    endfunction

    // Case job j's window sent on an idle engine with its header on an edge
    // of the given parity. Each of the ahead jobs before it is a short job
    // on a rule of other banks, still scanning when it starts.
    static task send_lone(int j, int shift, int len, int parity, int ahead);
      int    num;
      int    ahead_num;
      int    gap;
      int    header_parity;
      int    measured;
      int    expected;
      string outcome;
      string header_edge;

      wait_jobs_done("latency, before a lone job");
      core_cycles(8);
      #(core_period * 0.25);
      gap = ((cycle + 1 - core_release_cycle) % 2 == parity) ? 0 : 1;
      ahead_num = -1;
      for (int k = 0; k < ahead; k++) begin
        window_of(ahead_job, 0, 4);
        ahead_num = push_window(ahead_job, 4, k == 0 ? gap : 0);
      end
      window_of(j, shift, len);
      num = push_window(j, len, ahead == 0 ? gap : 0);
      wait_jobs_done("latency, lone job");

      // res_ready is high, so the first beat is taken one edge after it is
      // presented. A record held behind one of the jobs ahead would be
      // presented on the edge that takes the last beat of that one.
      header_parity = (sb_t_head[num] - core_release_cycle) % 2;
      measured = sb_t_first[num] - 1 - sb_t_head[num];
      if (ahead_num >= 0 && sb_t_done[ahead_num] >= sb_t_first[num] - 1)
        fail($sformatf("latency: the record of job %0d may have waited for the record of job %0d", num, ahead_num));
      expected = lone_latency(len, lone_forward, lone_reverse, lone_hit, header_parity);
      if (expected == (len + 3) / 4 + 4) lone_intake_bound++;
      else lone_scan_bound++;
      lone_parity_seen[header_parity] = 1'b1;
      if (lone_hit && lone_end == len) lone_end_seen[ahead] = 1'b1;
      outcome = lone_hit ? "MATCH" : "NO_MATCH";
      header_edge = header_parity != 0 ? "odd" : "even";
      $display("LATENCY job %0d rule %0d length %0d %s %0d to %0d forward %0d reverse %0d %s edge ahead %0d cycles %0d expected %0d",
               num, lone_rule >= 0 ? lone_rule : cj_rule[j], len, outcome, lone_start, lone_end, lone_forward, lone_reverse, header_edge, ahead, measured, expected);
      if (measured != expected)
        fail($sformatf("latency: job %0d of %0d bytes presented its record %0d cycles after its header, expected %0d",
                       num, len, measured, expected));
    endtask

    // Jobs of the workload's untagged DFA rules on an idle engine
    static task run_latency();
      int         plain[$];
      int         longest;
      int         lengths[$];
      int         count;
      logic [7:0] matched_banks;

      start_case("workload");
      for (int j = 0; j < n_case_jobs; j++) begin
        logic [31:0] low;
        logic [31:0] high;
        low  = image_word(int'(A_RULE) + 8 * cj_rule[j]);
        high = image_word(int'(A_RULE) + 8 * cj_rule[j] + 4);
        if (low[31] && !low[30] && high[12:8] == 5'd0 && cj_status[j] <= ST_MATCH) plain.push_back(j);
      end
      if (plain.size() == 0) begin
        fail("latency: the workload case has no untagged DFA job");
        return;
      end
      longest = plain[0];
      foreach (plain[i]) if (cj_len[plain[i]] > cj_len[longest]) longest = plain[i];

      // Short jobs ahead run on a rule with two copies in banks that no
      // matching job's rule uses
      matched_banks = 8'h0;
      foreach (plain[i])
        if (cj_status[plain[i]] == ST_MATCH) matched_banks |= image_word(int'(A_RULE) + 8 * cj_rule[plain[i]] + 4);
      ahead_job = -1;
      foreach (plain[i]) begin
        logic [7:0] copies;
        copies = image_word(int'(A_RULE) + 8 * cj_rule[plain[i]] + 4);
        if ((copies & matched_banks) == 8'h0 && $countones(copies) >= 2) ahead_job = plain[i];
      end
      if (ahead_job < 0) begin
        fail("latency: no rule of the workload case keeps clear of the matching rules' banks");
        return;
      end

      // Lengths at the bounds of the start term, each at both parities
      lone_steps = 0;
      lengths = '{1, 8, 9, 12, 13, 20, 21, 24, 25, 64, 256, 257, 512};
      foreach (lengths[i]) begin
        send_lone(longest, 0, lengths[i], 0, 0);
        send_lone(longest, 0, lengths[i], 1, 0);
      end

      // Each matching job whole, cut at its match end, and from its match
      // start on over 512 bytes and over the match alone. The jobs that end
      // on their match also run on lanes 1 and 2.
      count = 0;
      foreach (plain[i]) begin
        logic [63:0] offsets;
        int          first;
        int          last;
        if (cj_status[plain[i]] != ST_MATCH) continue;
        offsets = exp_mem[case_exp[cj_num[plain[i]]] + 1][63:0];
        first = int'(offsets[9:0]);
        last  = int'(offsets[25:16]);
        send_lone(plain[i], 0, cj_len[plain[i]], count % 2, 0);
        send_lone(plain[i], 0, last, 1 - count % 2, 0);
        send_lone(plain[i], first, 512, count % 2, 0);
        send_lone(plain[i], first, last - first, count % 2, 1);
        send_lone(plain[i], 0, last, 1 - count % 2, 2);
        count++;
      end

      end_checks(1'b0, "latency");
      rd_expect(A_SCAN_STEPS, 32'(lone_steps), "latency: SCAN_STEPS against the passes of the lone jobs");
      ahb_sync();
      $display("LATENCY jobs %0d bound by the scan %0d by intake %0d",
               lone_scan_bound + lone_intake_bound, lone_scan_bound, lone_intake_bound);
      if (lone_intake_bound == 0 || lone_scan_bound == 0 || !lone_parity_seen[0] || !lone_parity_seen[1] ||
          !lone_end_seen[0] || !lone_end_seen[1] || !lone_end_seen[2])
        fail("latency: the jobs sent miss a bound, a parity or a match at the window end on some lane");
    endtask

    // Bench state back to power-on, for a second case in one run
    static task next_case();
      sb_init();
      sb_open       = 0;
      sb_inflight   = 0;
      n_case_done   = 0;
      n_headers     = 0;
      n_beats_in    = 0;
      n_strays      = 0;
      n_records     = 0;
      n_rec_epoch   = 0;
      n_err_epoch   = 0;
      count_shift   = 32'h0;
      rec_time.delete();
      rec_status.delete();
      next_free_num = JOBS - 1;
      image_stage   = 32'h0;
      feed_jobs.delete();
    endtask

    // ------------------------------------------------------------------------
    // AHB run
    // ------------------------------------------------------------------------

    static function logic [31:0] pattern(logic [15:0] addr, int salt);
      logic [31:0] x;
      x = {addr, ~addr} ^ (32'h9e37_79b9 * 32'(salt + 1));
      x = x ^ (x >> 15);
      x = x * 32'h2c1b_3c6d;
      return x ^ (x >> 12);
    endfunction

    // Values that fit the fields the specification defines
    static function logic [31:0] legal(logic [15:0] addr, logic [31:0] value);
      if (addr >= A_RULE && addr < A_CLASS && addr[2]) return value & 32'h1fff_ffff;
      if (addr >= A_TAG && addr < 16'h1800) return value & 32'hffe0_ffe0;
      if (addr >= A_BANK) return value & 32'h0fff_0fff;
      return value;
    endfunction

    static function void table_round(logic [15:0] addrs[$], int salt, bit invert, string what);
      for (int i = 0; i < addrs.size(); i++) begin
        wr(addrs[i], legal(addrs[i], pattern(addrs[i], salt) ^ {32{invert}}));
        if (is_wide(addrs[i])) wr(addrs[i] + 4, legal(addrs[i] + 4, pattern(addrs[i] + 4, salt) ^ {32{invert}}));
      end
      for (int i = 0; i < addrs.size(); i++) begin
        rd_image(addrs[i], what);
        if (is_wide(addrs[i])) rd_image(addrs[i] + 4, what);
      end
    endfunction

    static function void ahb_tables_test();
      logic [15:0] addrs[$];
      int          words[$];

      // Rule table and class map in full, each bit written both ways
      for (int r = 0; r < 128; r++) addrs.push_back(A_RULE + 16'(4 * r));
      for (int w = 0; w < 32; w++) addrs.push_back(A_CLASS + 16'(4 * w));
      table_round(addrs, 1, 1'b0, "rule table and class map read back");
      table_round(addrs, 1, 1'b1, "rule table and class map read back inverted");

      // Again from the top down, so a write that also lands on a word
      // written earlier in the round shows
      addrs.reverse();
      table_round(addrs, 3, 1'b0, "rule table and class map written from the top down");

      // Program, tag table and banks on words that toggle every address bit
      words.push_back(0);
      for (int b = 0; b < 8; b++) words.push_back(1 << b);
      for (int b = 0; b < 8; b++) words.push_back(255 ^ (1 << b));
      words.push_back(255);
      addrs.delete();
      foreach (words[i]) addrs.push_back(A_PROG + 16'(4 * words[i]));
      foreach (words[i]) addrs.push_back(A_TAG + 16'(8 * words[i]));
      for (int b = 0; b < 8; b++)
        foreach (words[i]) addrs.push_back(A_BANK + 16'(16'h800 * b) + 16'(8 * words[i]));
      table_round(addrs, 2, 1'b0, "program, tag table and banks read back");
    endfunction

    static function void ahb_staging_test();
      logic [15:0] bank_a;
      logic [15:0] bank_b;
      logic [15:0] tag_a;
      bank_a = A_BANK + 16'h0800 * 3 + 16'h0128;
      bank_b = A_BANK + 16'h0800 * 6 + 16'h07f8;
      tag_a  = A_TAG + 16'h0230;

      wr(bank_a,     32'h0123_0456);
      wr(bank_a + 4, 32'h0789_0abc);
      rd_expect(bank_a,     32'h0123_0456, "bank word after both halves");
      rd_expect(bank_a + 4, 32'h0789_0abc, "bank word after both halves");

      // A low half alone stays in the staging register
      wr(bank_a, 32'h0fed_0cba);
      rd_expect(bank_a,     32'h0123_0456, "bank low half before its high half");
      rd_expect(bank_a + 4, 32'h0789_0abc, "bank high half before its high half");

      // Reads and writes to other regions leave the staging register alone,
      // and it is shared by the 64-bit regions
      rd_image(bank_b, "bank word read between the halves");
      wr(A_CLASS + 16'h0010, image[int'(A_CLASS + 16'h0010)]);
      wr(A_RULE + 16'h0044, image[int'(A_RULE + 16'h0044)]);
      wr(A_PROG + 16'h0020, image[int'(A_PROG + 16'h0020)]);
      wr(A_AGE_LIMIT, AGE_LIMIT_RESET);
      wr(tag_a + 4, 32'h4321_8760);
      rd_expect(tag_a,     32'h0fed_0cba, "tag low half from the shared staging register");
      rd_expect(tag_a + 4, 32'h4321_8760, "tag high half");

      // A second high write uses the same staged low half
      wr(bank_b + 4, 32'h0aaa_0555);
      rd_expect(bank_b,     32'h0fed_0cba, "second high write reuses the staging register");
      rd_expect(bank_b + 4, 32'h0aaa_0555, "second high write");

      // A low write that gets ERROR leaves the staging register alone
      wr(bank_a, 32'h0111_0222);
      set_run(1'b1);
      wr_error(bank_b, 3'd2, 32'h0333_0444, "bank low half while RUN is 1");
      set_run(1'b0);
      wr(bank_b + 4, 32'h0555_0666);
      rd_expect(bank_b,     32'h0111_0222, "staging register after a refused low write");
      rd_expect(bank_b + 4, 32'h0555_0666, "high half after a refused low write");

      // A refused high write stores nothing
      wr_error(bank_b + 4, 3'd0, 32'h0777_0888, "bank high half of byte size");
      rd_expect(bank_b,     32'h0111_0222, "bank word after a refused high write");
      rd_expect(bank_b + 4, 32'h0555_0666, "bank word after a refused high write");
    endfunction

    static function void ahb_size_test();
      logic [15:0] rule_w;
      logic [31:0] word;

      // Reads of every size and offset return the whole word
      rule_w = A_RULE + 16'h0058;
      word = 32'h1bcd_e5f7;
      wr(rule_w, word);
      wr(A_STEP_LIMIT, 32'h0000_c35a);
      for (int off = 0; off < 4; off++) begin
        for (int size = 0; size < 3; size++) begin
          rd_sized(rule_w + 16'(off), 3'(size), word, $sformatf("read of size %0d at offset %0d of a rule word", size, off));
          rd_sized(A_STEP_LIMIT + 16'(off), 3'(size), 32'h0000_c35a, $sformatf("read of size %0d at offset %0d of STEP_LIMIT", size, off));
        end
      end

      // Writes of any size but a word, or unaligned, are refused
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        wr_error(rule_w, 3'(size), 32'hffff_ffff, $sformatf("write of size %0d to the rule table", size));
        wr_error(A_STEP_LIMIT, 3'(size), 32'h0000_1111, $sformatf("write of size %0d to STEP_LIMIT", size));
        wr_error(A_CTRL, 3'(size), 32'h0000_0001, $sformatf("write of size %0d to CTRL", size));
      end
      for (int off = 1; off < 4; off++) begin
        wr_error(rule_w + 16'(off), 3'd2, 32'h0000_0000, "unaligned word write to the rule table");
        wr_error(A_STEP_LIMIT + 16'(off), 3'd2, 32'h0000_2222, "unaligned word write to STEP_LIMIT");
        wr_error(A_CTRL + 16'(off), 3'd0, 32'hffff_ffff, "byte write to CTRL");
      end
      wr_error(A_CLASS + 16'h0002, 3'd1, 32'hffff_ffff, "halfword write to the class map");
      rd_expect(rule_w, word, "rule word after refused writes");
      rd_expect(A_STEP_LIMIT, 32'h0000_c35a, "STEP_LIMIT after refused writes");
      rd_expect(A_CTRL, 32'h0, "CTRL after refused writes");
      rd_image(A_CLASS, "class map word after a refused halfword write");
      wr(A_STEP_LIMIT, STEP_LIMIT_RESET);
    endfunction

    // Each hole aliases a mapped word under a decode that drops address bits
    static function void ahb_map_test();
      logic [15:0] holes[$];
      logic [15:0] alias_of[$];
      holes    = '{16'h0100, 16'h01fc, 16'h0480, 16'h05a4, 16'h07fc, 16'h0c00, 16'h0ffc,
                   16'h1800, 16'h1ff8, 16'h3000, 16'h3ffc, 16'h8000, 16'h8008, 16'hc400, 16'hfffc};
      alias_of = '{16'h0000, 16'h00fc, 16'h0400, 16'h0424, 16'h047c, 16'h0800, 16'h0bfc,
                   16'h1000, 16'h17f8, 16'h2000, 16'h2ffc, 16'h0000, 16'h0008, 16'h4400, 16'h7ffc};
      foreach (holes[i]) begin
        rd_error(holes[i], 3'd2, "read outside the map");
        wr_error(holes[i], 3'd2, 32'h0000_0001 ^ legal(alias_of[i], pattern(holes[i], 7)), "write outside the map");
      end
      foreach (alias_of[i]) begin
        if (alias_of[i] < 16'h0100 && alias_of[i] > A_CONFIG) continue;
        if (alias_of[i] >= A_WINDOW && alias_of[i] < A_BANK) continue;
        if (alias_of[i] == A_CTRL) rd_expect(A_CTRL, 32'h0, "CTRL after refused writes outside the map");
        else if (alias_of[i] == A_STEP_LIMIT) rd_expect(A_STEP_LIMIT, STEP_LIMIT_RESET, "STEP_LIMIT after refused writes outside the map");
        else rd_image(alias_of[i], "table word aliased by a refused write outside the map");
      end
    endfunction

    static function void ahb_register_test();
      // Access types and unused bits
      wr(A_CTRL, 32'hffff_fffe);
      rd_expect(A_CTRL, 32'h0, "CTRL unused bits");
      wr(A_STEP_LIMIT, 32'hffff_5a3c);
      rd_expect(A_STEP_LIMIT, 32'h0000_5a3c, "STEP_LIMIT unused bits");
      wr(A_AGE_LIMIT, 32'hffff_fff9);
      rd_expect(A_AGE_LIMIT, 32'h0000_0009, "AGE_LIMIT unused bits");
      wr_error(A_STATUS,     3'd2, 32'hffff_ffff, "write to STATUS");
      wr_error(A_JOB_COUNT,  3'd2, 32'hffff_ffff, "write to JOB_COUNT");
      wr_error(A_SCAN_STEPS, 3'd2, 32'hffff_ffff, "write to SCAN_STEPS");
      wr_error(A_CONFIG,     3'd2, 32'hffff_fff0, "write to CONFIG");
      wr_error(A_ERR_COUNT,  3'd2, 32'hffff_ffff, "write to ERR_COUNT");
      rd_expect(A_STATUS,     32'h2, "STATUS after a refused write");
      rd_expect(A_JOB_COUNT,  32'h0, "JOB_COUNT after a refused write");
      rd_expect(A_SCAN_STEPS, 32'h0, "SCAN_STEPS after a refused write");
      rd_expect(A_CONFIG,     32'(lanes), "CONFIG after a refused write");
      rd_expect(A_ERR_COUNT,  32'h0, "ERR_COUNT after a refused write");

      // RUN is reported in STATUS
      set_run(1'b1);
      rd_expect(A_STATUS, 32'h3, "STATUS with RUN set and no job");
      set_run(1'b0);
      rd_expect(A_STATUS, 32'h2, "STATUS stopped");
      wr(A_STEP_LIMIT, STEP_LIMIT_RESET);
      wr(A_AGE_LIMIT, AGE_LIMIT_RESET);
    endfunction

    // Two register reads as an incrementing burst with BUSY between the beats
    static function void ahb_burst_test();
      ahb_op_t op;
      wr(A_STEP_LIMIT, 32'h0000_7e81);
      wr(A_AGE_LIMIT,  32'h0000_0006);
      rd_expect(A_STEP_LIMIT, 32'h0000_7e81, "first beat of a burst");
      op = idle_op();
      op.kind  = K_SELIDLE;
      op.sel   = 1'b1;
      op.trans = 2'b01;
      op.addr  = A_AGE_LIMIT;
      op.glued = 1'b1;
      ahb_q.push_back(op);
      ahb_q.push_back(op);
      rd_expect(A_AGE_LIMIT, 32'h0000_0006, "SEQ beat of a burst after BUSY");
      ahb_q[ahb_q.size() - 1].trans = 2'b11;
      ahb_q[ahb_q.size() - 1].glued = 1'b1;
      wr(A_STEP_LIMIT, STEP_LIMIT_RESET);
      wr(A_AGE_LIMIT, AGE_LIMIT_RESET);
    endfunction

    static function void ahb_running_test();
      logic [15:0] words[$];
      words = '{A_RULE + 16'h0010, A_RULE + 16'h0014, A_CLASS + 16'h0020, A_PROG + 16'h0100,
                A_TAG + 16'h0040, A_TAG + 16'h0044, A_WINDOW + 16'h0010, A_BANK + 16'h1808};
      set_run(1'b1);
      foreach (words[i]) begin
        rd_error(words[i], 3'd2, "table read while RUN is 1");
        wr_error(words[i], 3'd2, 32'h0, "table write while RUN is 1");
      end
      rd_expect(A_CTRL, 32'h1, "CTRL while running");
      set_run(1'b0);
      foreach (words[i])
        if (words[i] < A_WINDOW || words[i] >= A_BANK) rd_image(words[i], "table word after writes refused while RUN is 1");
    endfunction

    // Finds the raw bytes of case job j in the window memory
    static task window_check(int j);
      int          len;
      int          start;
      logic [7:0]  bytes [512];
      logic [31:0] first_words [16];
      len = cj_len[j];
      start = item_start[cj_item[j]];
      for (int p = 0; p < 512; p++) bytes[p] = 8'h0;
      for (int p = 0; p < len; p++) bytes[p] = job_mem[start + 1 + p / 8][8 * (p % 8) +: 8];
      for (int half = 0; half < (len > 256 ? 2 : 1); half++) begin
        int words;
        int found;
        words = ((len - 256 * half) + 15) / 16;
        if (words > 16) words = 16;
        found = -1;
        for (int h = 0; h < 16; h++) begin
          int ids[$];
          bit match;
          for (int w = 0; w < words; w++)
            for (int k = 0; k < 4; k++)
              ids.push_back(ahb_push(1'b0, A_WINDOW + 16'(16 * (16 * h + w) + 4 * k), 3'd2, 32'h0, CHK_OKAY, 32'h0, "window read"));
          foreach (ids[i]) op_mask[ids[i]] = 32'h0;
          ahb_sync();
          match = 1'b1;
          foreach (ids[i]) begin
            int p;
            p = 256 * half + 4 * i;
            if (op_rdata[ids[i]] !== {bytes[p + 3], bytes[p + 2], bytes[p + 1], bytes[p]}) match = 1'b0;
          end
          if (match && found < 0) found = h;
        end
        if (found < 0) fail($sformatf("window memory holds no copy of bytes %0d up of job %0d", 256 * half, cj_num[j]));
      end
    endtask

    static task run_ahb();
      int          first_jobs;
      int          split;
      int          pick;
      logic [31:0] status;
      logic [15:0] stage_word;

      load_case("ahb_tables");
      ahb_noise = 35;
      power_on();
      read_lanes();
      check_reset_values("after power-on");

      ahb_register_test();
      ahb_burst_test();
      ahb_tables_test();
      ahb_size_test();
      ahb_map_test();
      wr_error(A_WINDOW, 3'd2, 32'h0, "write to the window");
      wr_error(A_WINDOW + 16'h0ffc, 3'd2, 32'h0, "write to the window");
      ahb_staging_test();
      ahb_running_test();

      // Clear every descriptor, then load the case
      for (int r = 0; r < 128; r++) wr(A_RULE + 16'(4 * r), 32'h0);
      ahb_sync();
      load_tables();
      write_config();

      // Jobs held in the engine by a stalled result stream
      set_run(1'b1);
      ahb_sync();
      drv_res_ready <= 1'b0;
      first_jobs = n_case_jobs < 4 ? n_case_jobs : 4;
      split = first_jobs < n_case_jobs ? cj_item[first_jobs] : n_items;
      for (int i = 0; i < split; i++) begin
        if (item_job[i] >= 0) void'(push_job(item_job[i], 1'b0));
        else push_beats(item_start[i], 1, 0, 1'b0);
      end
      while (!(res_valid && send_q.size() == 0) && !failed) @(posedge core_clk);
      set_run(1'b0);
      rd_expect(A_STATUS, 32'h0, "STATUS with RUN clear and a record waiting");
      rd_error(A_RULE + 16'h0004, 3'd2, "rule table read while a job is in the engine");
      rd_error(A_WINDOW, 3'd2, "window read while a job is in the engine");
      wr_error(A_CLASS + 16'h0004, 3'd2, 32'h0, "class map write while a job is in the engine");

      // A refused low half is the last access while the engine turns idle,
      // in a bank word that the case does not use
      stage_word = A_BANK + 16'h07f8;
      while (image.exists(int'(stage_word)) && stage_word > A_BANK) stage_word -= 16'h0008;
      wr_error(stage_word, 3'd2, (image_stage ^ 32'h0a5a_05a5) & 32'h0fff_0fff, "bank low half while a job is in the engine");
      ahb_sync();
      drv_res_ready <= 1'b1;
      wait_jobs_done("ahb, first jobs");
      core_cycles(16);
      wait_idle("ahb, first jobs");
      rd_image(A_CLASS + 16'h0004, "class map word after a write refused with jobs in the engine");
      wr(stage_word + 4, 32'h0321_0654);
      rd_image(stage_word, "bank low half from the staging register after a low half refused with jobs in the engine");
      rd_image(stage_word + 4, "bank high half after a low half refused with jobs in the engine");

      // The rest of the case
      set_run(1'b1);
      for (int i = split; i < n_items; i++) begin
        if (item_job[i] >= 0) void'(push_job(item_job[i], 1'b0));
        else push_beats(item_start[i], 1, 0, 1'b0);
      end
      end_checks(1'b1, "ahb_tables");

      // Window memory holds the raw bytes of a scanned job
      pick = -1;
      for (int j = 0; j < n_case_jobs; j++)
        if ((cj_status[j] == ST_MATCH || cj_status[j] == ST_NO_MATCH) && (pick < 0 || cj_len[j] > cj_len[pick])) pick = j;
      if (pick < 0) fail("ahb_tables has no scanned job");
      void'(push_job(pick, 1'b1));
      wait_jobs_done("ahb, window job");
      set_run(1'b0);
      wait_idle("ahb, window job");
      window_check(pick);

      // A last word of one to four bytes, whose unused bytes read zero
      pick = -1;
      for (int j = 0; j < n_case_jobs; j++)
        if ((cj_status[j] == ST_MATCH || cj_status[j] == ST_NO_MATCH) && cj_len[j] > 16 && cj_len[j] <= 256 &&
            cj_len[j] % 16 >= 1 && cj_len[j] % 16 <= 4 && (pick < 0 || cj_len[j] > cj_len[pick])) pick = j;
      if (pick < 0) fail("ahb_tables has no scanned job whose last window word is partial");
      set_run(1'b1);
      void'(push_job(pick, 1'b1));
      wait_jobs_done("ahb, partial word job");
      set_run(1'b0);
      wait_idle("ahb, partial word job");
      window_check(pick);
    endtask

    // ------------------------------------------------------------------------
    // Core reset run
    // ------------------------------------------------------------------------

    static function int take_job();
      int j;
      if (next_job < n_case_jobs) begin
        j = next_job;
        next_job++;
        return push_job(j, 1'b0);
      end
      j = int'(rnd() % n_case_jobs);
      return push_job(j, 1'b1);
    endfunction

    static function void take_jobs(int n);
      for (int k = 0; k < n; k++) void'(take_job());
    endfunction

    // core_rst_n changes between edges
    static task core_reset_fall();
      #(core_period * 0.3);
      core_reset_assert();
    endtask

    static task core_reset_rise();
      #(core_period * 0.3);
      core_reset_release();
    endtask

    static function void core_reset_assert();
      core_rst_n = 1'b0;
      core_fall_edges = 0;
    endfunction

    static function void core_reset_release();
      core_rst_n = 1'b1;
      core_rise_edges = 0;
      sb_reset_epoch();
      frame_header = 1'b1;
      image_stage = 32'h0;
      if (rec_open) n_cut++;
      rec_open = 1'b0;
      n_rec_epoch = 0;
      n_err_epoch = 0;
      count_shift = 32'h0;
      rec_time.delete();
      rec_status.delete();
    endfunction

    // Registers and tables after a core reset: rules disabled, the rest kept
    static function void check_after_core_reset(string what);
      int seen;
      check_reset_values(what);
      for (int r = 0; r < 128; r++) begin
        logic [15:0] addr;
        logic [31:0] expected;
        addr = A_RULE + 16'(4 * r);
        expected = image.exists(int'(addr)) ? image[int'(addr)] : 32'h0;
        if (!addr[2]) expected[31] = 1'b0;
        if (image.exists(int'(addr))) rd_expect(addr, expected, {what, ": rule table"});
      end
      for (int w = 0; w < 32; w++)
        if (image.exists(int'(A_CLASS + 16'(4 * w)))) rd_image(A_CLASS + 16'(4 * w), {what, ": class map"});
      seen = 0;
      foreach (image[a]) begin
        if ((a >= int'(A_PROG) && a < int'(A_WINDOW)) || a >= int'(A_BANK)) begin
          if (seen % 7 == 0) rd_image(16'(a), {what, ": table memory"});
          seen++;
        end
      end
    endfunction

    static function void enable_rules();
      for (int r = 0; r < 128; r++)
        if (image.exists(int'(A_RULE + 16'(4 * r)))) wr(A_RULE + 16'(4 * r), image[int'(A_RULE + 16'(4 * r))]);
      write_config();
      set_run(1'b1);
    endfunction

    // First access after a core reset, which may still meet the reset
    static task first_access_after_core_reset();
      logic [31:0] value;
      retry_access(1'b0, A_CTRL, 32'h0, value);
      if (value !== 32'h0) fail($sformatf("CTRL reads %h after a core reset", value));
    endtask

    // hresetn and core_rst_n fall together just after edge A0, hresetn is
    // low for the ten edges A to A + 9, and core_rst_n rises core_lag hclk
    // cycles after hresetn (before it when negative). The access of the
    // first cycle after hresetn rises reads or writes STEP_LIMIT. An access
    // whose address phase comes before the core domain leaves reset must get
    // ERROR, and one three hclk cycles after it, once the hclk side has seen
    // the release, must be served.
    static task both_reset_step(int cut, bit cut_read, bit first_read, int core_lag, string what);
      int          cut_id;
      int          first_id;
      int          id;
      logic [31:0] cut_value;
      logic [31:0] first_value;
      logic [31:0] expected;
      realtime     served_from;

      cut_value   = 32'h0000_5a00 | 32'(cut);
      first_value = 32'h0000_a500 | 32'(cut);
      wr(A_STEP_LIMIT, 32'h0000_3c00);
      ahb_sync();

      // Reset requests
      if (cut > 0) cut_access(cut, cut_read, cut_value, what, cut_id);
      else @(negedge hclk);
      fabric_rst_n = 1'b0;
      @(posedge hclk);
      core_reset_fall();
      if (first_read) first_id = ahb_push(1'b0, A_STEP_LIMIT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
      else first_id = ahb_push(1'b1, A_STEP_LIMIT, 3'd2, first_value, CHK_NONE, 32'h0, what);
      for (int edge_count = 1; edge_count <= 10 || edge_count <= 10 + core_lag; edge_count++) begin
        @(posedge hclk);
        if (edge_count == 10 + core_lag) core_reset_rise();
        if (edge_count == 9) begin
          @(negedge hclk);
          fabric_rst_n = 1'b1;
        end
      end
      core_cycles(3);
      served_from = core_release_time + 3 * hclk_period;

      // Access of the first cycle
      ahb_wait(first_id);
      check_first_cycle(first_id, what);
      if (!op_err[first_id] && op_t_addr[first_id] < core_release_time)
        fail({what, ": the access of the first cycle answered OKAY while the core domain was in reset"});
      if (op_err[first_id] && op_t_addr[first_id] > served_from)
        fail({what, ": the access of the first cycle answered ERROR after the core domain left reset"});
      if (first_read && !op_err[first_id] && op_rdata[first_id] !== STEP_LIMIT_RESET)
        fail($sformatf("%s: STEP_LIMIT read in the first cycle gave %h, expected its reset value", what, op_rdata[first_id]));

      // First access with the core out of reset, repeated while ERROR. The
      // register holds its reset value unless the write of the first cycle
      // was answered OKAY, so neither that write nor a cut one lands late.
      expected = (!first_read && !op_err[first_id]) ? first_value : STEP_LIMIT_RESET;
      do begin
        id = ahb_push(1'b0, A_STEP_LIMIT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
        ahb_wait(id);
        if (op_err[id] && op_t_addr[id] > served_from)
          fail({what, ": a read answered ERROR after the core domain left reset"});
      end while (op_err[id] && !failed);
      if (op_rdata[id] !== expected)
        fail($sformatf("%s: STEP_LIMIT reads %h once the core is out of reset, expected %h", what, op_rdata[id], expected));
      hclk_cycles(24);
      rd_expect(A_STEP_LIMIT, expected, {what, ": STEP_LIMIT later"});
      ahb_sync();
    endtask

    static task run_reset_core();
      int          cut_job;
      int          num;
      int          bad;
      logic [31:0] value;
      logic [15:0] stage_word;
      bit          stage_used;
      logic [63:0] stage_saved;
      logic [15:0] class_word;
      logic [31:0] class_old;

      start_case("ahb_tables");

      // Mid-payload reset, job_valid held high
      cut_job = 0;
      for (int j = 0; j < n_case_jobs; j++) if (cj_beats[j] > cj_beats[cut_job]) cut_job = j;
      if (cj_beats[cut_job] < 5) fail("reset_core: ahb_tables has no job of four payload beats");
      take_jobs(5);
      num = push_job(cut_job, 1'b1);
      while (!(sb_state[num] == SB_HEAD && frame_payload >= 2) && !failed) @(posedge core_clk);
      core_reset_fall();
      core_cycles(8);
      core_reset_rise();
      if (sb_state[num] != SB_DROPPED) fail("reset_core: the cut job was not in flight");

      // Rules stay disabled, so the rest of the cut job is dropped as stray
      // beats and a job on a loaded rule is refused
      first_access_after_core_reset();
      check_after_core_reset("after a mid-payload core reset");
      write_config();
      set_run(1'b1);
      bad = -1;
      for (int j = 0; j < n_case_jobs; j++)
        if (cj_len[j] >= 1 && cj_len[j] <= 512 && cj_status[j] != ST_BAD_RULE) bad = j;
      if (bad < 0) fail("reset_core: no job on a loaded rule");
      void'(push_bad_rule(bad));
      ahb_sync();
      wait_jobs_done("reset_core, rules disabled");
      if (n_strays == 0) fail("reset_core: the rest of the cut job was not taken as stray beats");
      set_run(1'b0);
      wait_idle("reset_core, rules disabled");
      enable_rules();
      take_jobs(4);
      ahb_sync();
      wait_jobs_done("reset_core, after the mid-payload reset");

      // Mid-record reset, res_ready held high from the cut on
      drv_res_ready <= 1'b0;
      take_jobs(4);
      while (!(res_valid && !rec_open && send_q.size() == 0) && !failed) @(posedge core_clk);
      core_reset_fall();
      @(posedge core_clk);
      #(core_period * 0.3);
      drv_res_ready = 1'b1;
      core_cycles(7);
      core_reset_rise();

      // A job and an AHB access from the first cycle after the reset
      take_jobs(1);
      first_access_after_core_reset();
      check_after_core_reset("after a mid-record core reset");
      enable_rules();
      take_jobs(3);
      ahb_sync();
      wait_jobs_done("reset_core, after the mid-record reset");

      // Reset with core_clk stopped for part of it
      take_jobs(3);
      while (sb_inflight == 0 && send_q.size() > 0 && !failed) @(posedge core_clk);
      core_reset_fall();
      core_cycles(5);
      @(negedge core_clk);
      core_clk_run = 1'b0;
      for (int t = 0; t < 20; t++) begin
        #(1.0);
        if (job_ready !== 1'b0 || res_valid !== 1'b0) fail("job_ready or res_valid high with core_clk stopped in reset");
      end
      rd_error(A_CTRL, 3'd2, "read while the core domain is in reset");
      wr_error(A_STEP_LIMIT, 3'd2, 32'h0000_7777, "write while the core domain is in reset");
      ahb_sync();
      core_clk_run = 1'b1;
      core_cycles(3);
      core_reset_rise();
      first_access_after_core_reset();
      check_after_core_reset("after a core reset with core_clk stopped");
      enable_rules();
      ahb_sync();
      wait_jobs_done("reset_core, after the stopped clock");

      // Test mode reset with a record waiting
      drv_res_ready <= 1'b0;
      take_jobs(2);
      while (!(res_valid && job_ready && send_q.size() == 0) && !failed) @(posedge core_clk);
      test_reset_go = 1'b1;

      // The hclk side stays out of reset in test mode, so it refuses an
      // access while core_rst_n is low
      while (!(test_mode && !core_rst_n) && !failed) #(core_period * 0.05);
      core_cycles(2);
      rd_error(A_CONFIG, 3'd2, "read in test mode with core_rst_n low");
      ahb_sync();
      if (!test_mode) fail("reset_core: the read in test mode ended after test_mode fell");
      while (test_reset_go) #(core_period * 0.05);
      drv_res_ready = 1'b1;
      core_reset_rise();
      first_access_after_core_reset();
      check_after_core_reset("after a core reset in test mode");
      enable_rules();
      ahb_sync();
      wait_jobs_done("reset_core, after the test mode reset");

      // Core reset at each core cycle of a write handshake
      set_run(1'b0);
      wait_idle("reset_core, before the handshake resets");
      stage_word = A_TAG + 16'h07f8;
      for (int w = 0; w < 256 && image.exists(int'(stage_word)); w++) stage_word = A_TAG + 16'(8 * w);
      stage_used = image.exists(int'(stage_word));
      if (stage_used) stage_saved = {image[int'(stage_word) + 4], image[int'(stage_word)]};
      wr(stage_word, 32'ha5a5_a5a0);
      ahb_sync();
      for (int offset = 0; offset < 24; offset++) begin
        int          id;
        logic [31:0] wvalue;
        wvalue = 32'h0000_5a00 | 32'(offset);
        id = ahb_push(1'b1, A_STEP_LIMIT, 3'd2, wvalue, CHK_NONE, 32'h0, "write cut by a core reset");
        while (!op_taken[id] && !failed) @(posedge core_clk);
        core_cycles(offset);
        core_reset_fall();
        core_cycles(6);
        core_reset_rise();
        ahb_wait(id);
        if (op_abort[id]) fail("write aborted by a core reset");
        retry_access(1'b0, A_STEP_LIMIT, 32'h0, value);
        if (value === wvalue)
          fail($sformatf("write at core offset %0d was performed after the core reset (response %s)",
                         offset, op_err[id] ? "ERROR" : "OKAY"));
        if (value !== STEP_LIMIT_RESET)
          fail($sformatf("STEP_LIMIT reads %h after a core reset at offset %0d", value, offset));
      end

      // Core reset across two back-to-back accesses. Some offsets meet the
      // second one in its data phase, still waiting for the acknowledge of
      // the first to fall.
      class_word = A_CLASS + 16'h0044;
      class_old  = image.exists(int'(class_word)) ? image[int'(class_word)] : 32'h0;
      for (int offset = 0; offset < 24; offset++) begin
        int          lead_id;
        int          id;
        logic [31:0] wvalue;
        wvalue  = class_old ^ pattern(class_word, offset);
        lead_id = ahb_push(1'b0, A_CONFIG, 3'd2, 32'h0, CHK_NONE, 32'h0, "read cut by a core reset");
        id      = ahb_push(1'b1, class_word, 3'd2, wvalue, CHK_NONE, 32'h0, "class map write cut by a core reset");
        while (!op_taken[lead_id] && !failed) @(posedge core_clk);
        core_cycles(offset);
        core_reset_fall();
        core_cycles(40);
        if (!op_done[lead_id] || !op_done[id])
          fail($sformatf("access cut by a core reset at core offset %0d still open as the reset ends", offset));
        core_reset_rise();
        if (!op_err[lead_id] && op_rdata[lead_id] !== 32'(lanes))
          fail($sformatf("CONFIG reads %h, answered OKAY with a core reset at core offset %0d", op_rdata[lead_id], offset));
        retry_access(1'b0, class_word, 32'h0, value);
        if (!op_err[id] && value !== wvalue)
          fail($sformatf("class map write answered OKAY at core offset %0d reads %h, expected %h", offset, value, wvalue));
        wr(class_word, class_old);
        ahb_sync();
      end

      // Both resets over the same cycles, the master on the fabric's request
      master_release = 3;
      for (int step = 0; step < 24; step++) begin
        int cut;
        bit cut_read;
        bit first_read;
        int core_lag;
        cut        = step / 2;
        cut_read   = step % 2 == 1;
        first_read = ((step >> 1) ^ step) % 2 == 1;
        core_lag   = (step % 3 == 0) ? 4 : (step % 3 == 1) ? 0 : -6;
        both_reset_step(cut, cut_read, first_read, core_lag,
                        $sformatf("core reset with the hclk reset, core_rst_n rising %0d cycles after hresetn, %s first, %s",
                                  core_lag, first_read ? string'("read") : string'("write"),
                                  cut == 0 ? string'("bus idle") :
                                  $sformatf("%s cut %0d edges after its address phase",
                                            cut_read ? string'("read") : string'("write"), cut)));
      end
      master_release = 0;
      wr(A_STEP_LIMIT, STEP_LIMIT_RESET);
      check_after_core_reset("after the handshake resets");

      // The core resets cleared the staging register
      wr(stage_word + 4, 32'h1111_2220);
      rd_image(stage_word, "low half written from the staging register after a core reset");
      rd_image(stage_word + 4, "high half written after a core reset");
      if (stage_used) begin
        wr(stage_word,     stage_saved[31:0]);
        wr(stage_word + 4, stage_saved[63:32]);
      end
      enable_rules();
      ahb_sync();

      // The rest of the case
      while (next_job < n_case_jobs) void'(take_job());
      end_checks(1'b0, "reset_core");
      if (n_cut == 0) fail("reset_core: no record was cut by the mid-record reset");
    endtask

    // ------------------------------------------------------------------------
    // Core reset race
    // ------------------------------------------------------------------------

    static function string race_name(int kind);
      case (kind)
        RACE_RUN:  return "write of CTRL.RUN";
        RACE_BANK: return "high half of a bank word";
        default:   return "write of STEP_LIMIT";
      endcase
    endfunction

    // Every access of the race must end, also while a core reset is missed
    static task race_wait(int id, string what);
      int waited;
      waited = 0;
      while (!op_done[id] && !failed) begin
        @(posedge hclk);
        waited++;
        if (waited > RACE_WAIT_MAX && !op_done[id])
          fail($sformatf("%s: the %s at %h never ended, ahb_hreadyout still low %0d hclk cycles after it was queued",
                         what, op_write[id] ? "write" : "read", op_addr[id], RACE_WAIT_MAX));
      end
      if (op_abort[id]) fail($sformatf("%s: the access to %h was aborted", what, op_addr[id]));
    endtask

    static task race_write(logic [15:0] addr, logic [31:0] data, string what);
      int id;
      id = ahb_push(1'b1, addr, 3'd2, data, CHK_NONE, 32'h0, what);
      race_wait(id, what);
      if (op_err[id] && !failed) fail($sformatf("%s: setup write of %h to %h was answered ERROR", what, data, addr));
    endtask

    // Read after a core reset, repeated while the hclk side still sees it
    static task race_read(logic [15:0] addr, string what, output logic [31:0] value);
      int id;
      int tries;
      tries = 0;
      do begin
        id = ahb_push(1'b0, addr, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
        race_wait(id, what);
        tries++;
        if (op_err[id] && tries >= RACE_TRIES && !failed)
          fail($sformatf("%s: read of %h still ERROR after %0d tries", what, addr, RACE_TRIES));
      end while (op_err[id] && !failed);
      value = op_rdata[id];
    endtask

    // One write against one core reset. The write is queued at a falling
    // edge of hclk, so its address phase is taken at edge T one and a half
    // cycles later. core_rst_n falls at T + fall, whatever the core_clk
    // phase, and is held low for hold core cycles and 0.3 ns, which the
    // synchronizer samples low hold or hold + 1 times.
    static task race_point(int kind, int hold, real fall, int point);
      string       what;
      string       times;
      string       answer;
      logic [15:0] addr;
      logic [31:0] wdata;
      logic [31:0] value;
      logic [31:0] status;
      logic [63:0] word;
      realtime     t_fall;
      realtime     t_rise;
      realtime     t_addr;
      int          id;

      addr  = kind == RACE_RUN ? A_CTRL : kind == RACE_BANK ? race_word + 16'h4 : A_STEP_LIMIT;
      wdata = kind == RACE_RUN ? 32'h1 : kind == RACE_BANK ? RACE_HIGH : 32'h0000_0100 + 32'(point);
      what  = $sformatf("core reset race, %s, hclk %.2f ns, core_clk %.2f ns, core_rst_n low %0d core cycles from %.4f ns after the address phase",
                        race_name(kind), hclk_period, core_period, hold, fall);

      // Old bank word, then the staged low half
      if (kind == RACE_BANK) begin
        race_write(race_word, RACE_OLD_LOW, what);
        race_write(race_word + 16'h4, RACE_OLD_HIGH, what);
        race_write(race_word, RACE_STAGED, what);
      end

      // Reset and write
      @(negedge hclk);
      t_addr = $realtime + 2.5 * hclk_period;
      t_fall = t_addr + fall;
      t_rise = t_fall + core_period * hold + 0.3;
      fork
        begin
          #(t_fall - $realtime);
          core_reset_assert();
          #(t_rise - $realtime);
          core_reset_release();
        end
        begin
          @(negedge hclk);
          id = ahb_push(1'b1, addr, 3'd2, wdata, CHK_NONE, 32'h0, what);
        end
      join
      race_wait(id, what);
      if (failed) return;
      times = $sformatf("address phase at %.3f ns, core_rst_n low from %.3f to %.3f ns", t_addr, t_fall, t_rise);
      if (op_t_addr[id] - t_addr > 0.002 || t_addr - op_t_addr[id] > 0.002) begin
        fail($sformatf("%s: the bench took the address phase at %.3f ns, not at %.3f ns", what, op_t_addr[id], t_addr));
        return;
      end
      answer = op_err[id] ? "ERROR" : "OKAY";
      if (op_err[id]) race_errors++;
      else race_okays++;

      // Outcome once the core is out of reset
      while ((!core_rst_n || core_rise_edges < 2) && !failed) @(posedge core_clk);
      case (kind)
        RACE_REGISTER: begin
          race_read(A_STEP_LIMIT, what, value);
          if (op_err[id] ? value !== STEP_LIMIT_RESET : value !== STEP_LIMIT_RESET && value !== wdata)
            fail($sformatf("%s: STEP_LIMIT reads %h after its write of %h was answered %s (%s)", what, value, wdata, answer, times));
        end

        RACE_RUN: begin
          race_read(A_CTRL, what, value);
          race_read(A_STATUS, what, status);
          if (op_err[id] && (value[0] || status[0]))
            fail($sformatf("%s: CTRL reads %h and STATUS %h after the write of RUN was answered ERROR (%s)", what, value, status, times));
          else if (value[31:1] != 0 || status !== {30'h0, 1'b1, value[0]})
            fail($sformatf("%s: CTRL reads %h and STATUS %h after the write of RUN was answered %s (%s)", what, value, status, answer, times));
          if (value[0]) race_write(A_CTRL, 32'h0, what);
        end

        default: begin
          race_read(race_word, what, word[31:0]);
          race_read(race_word + 16'h4, what, word[63:32]);

          // A table write answered ERROR may have been performed just before
          // the reset reached the hclk side, and the table keeps it. A low
          // half of zero shows a write performed after the reset.
          if (op_err[id] && word === {RACE_HIGH, RACE_STAGED}) race_kept++;
          if (op_err[id] ? word !== {RACE_OLD_HIGH, RACE_OLD_LOW} && word !== {RACE_HIGH, RACE_STAGED} :
                           word !== {RACE_HIGH, RACE_STAGED} && word !== {RACE_HIGH, 32'h0})
            fail($sformatf("%s: the bank word reads {%h, %h} after a write of its high half %h was answered %s, over {%h, %h} with %h staged (%s)",
                           what, word[63:32], word[31:0], RACE_HIGH, answer, RACE_OLD_HIGH, RACE_OLD_LOW, RACE_STAGED, times));
        end
      endcase
    endtask

    // Falls from first to last in steps of 1 / steps hclk cycles
    static task race_sweep(int kind, real period, int hold, int first, int last, int steps);
      @(negedge hclk);
      hclk_period = period;
      hclk_cycles(4);
      deadline = $realtime + real'(last - first + 1) * 200.0 * period;
      race_errors = 0;
      race_okays  = 0;
      race_kept   = 0;
      for (int step = first; step <= last && !failed; step++)
        race_point(kind, hold, period * real'(step) / real'(steps), step - first);
      if (failed) return;
      $display("RACE %s, hclk %.2f ns, core_rst_n low %0d core cycles: %0d points, %0d ERROR, %0d OKAY%s",
               race_name(kind), period, hold, last - first + 1, race_errors, race_okays,
               kind == RACE_BANK ? $sformatf(", %0d of the ERROR writes performed before the reset", race_kept) : string'(""));
      if (race_errors == 0)
        fail($sformatf("core reset race, %s, hclk %.2f ns: no write met the core reset", race_name(kind), period));
    endtask

    // Two core resets and one write of STEP_LIMIT. The first reset falls
    // 0.3 ns after hclk edge P0, the second falls a given time after the
    // first rises, and each is held low four core cycles and 0.3 ns. The
    // address phase is taken at the lead-th hclk edge after the first rise.
    // At the rated clocks leads 4 to 7 run from the last edge at which the
    // hclk side still sees the first reset to three edges after its view has
    // fallen, so the second reset meets a write in each phase of its request.
    static task race_twice_point(real second, int lead, int point);
      string       what;
      string       times;
      string       answer;
      logic [31:0] wdata;
      logic [31:0] value;
      realtime     t_edge;
      realtime     t_fall [2];
      realtime     t_rise [2];
      realtime     t_addr;
      int          edges;
      int          id;

      wdata = 32'h0000_0200 + 32'(point);
      what  = $sformatf("core reset race, write of STEP_LIMIT after two core resets, hclk %.2f ns, core_clk %.2f ns, second fall %.4f ns after the first rise, address phase at hclk edge %0d after it",
                        hclk_period, core_period, second, lead);

      // Reset times and the address phase edge
      @(negedge hclk);
      t_edge    = $realtime + 1.5 * hclk_period;
      t_fall[0] = t_edge + 0.3;
      t_rise[0] = t_fall[0] + core_period * 4 + 0.3;
      t_fall[1] = t_rise[0] + second;
      t_rise[1] = t_fall[1] + core_period * 4 + 0.3;
      edges     = int'($ceil((t_rise[0] - t_edge) / hclk_period)) + lead - 1;
      t_addr    = t_edge + hclk_period * edges;

      // Resets and write
      fork
        begin
          for (int k = 0; k < 2; k++) begin
            #(t_fall[k] - $realtime);
            core_reset_assert();
            #(t_rise[k] - $realtime);
            core_reset_release();
          end
        end
        begin
          repeat (edges) @(negedge hclk);
          id = ahb_push(1'b1, A_STEP_LIMIT, 3'd2, wdata, CHK_NONE, 32'h0, what);
        end
      join
      race_wait(id, what);
      if (failed) return;
      times = $sformatf("address phase at %.3f ns, core_rst_n low from %.3f to %.3f ns and from %.3f to %.3f ns",
                        t_addr, t_fall[0], t_rise[0], t_fall[1], t_rise[1]);
      if (op_t_addr[id] - t_addr > 0.002 || t_addr - op_t_addr[id] > 0.002) begin
        fail($sformatf("%s: the bench took the address phase at %.3f ns, not at %.3f ns", what, op_t_addr[id], t_addr));
        return;
      end
      answer = op_err[id] ? "ERROR" : "OKAY";
      if (op_err[id]) race_errors++;
      else race_okays++;

      // Outcome once the core is out of the second reset
      while ((!core_rst_n || core_rise_edges < 2) && !failed) @(posedge core_clk);
      race_read(A_STEP_LIMIT, what, value);
      if (!op_err[id] && value === STEP_LIMIT_RESET) race_kept++;
      if (op_err[id] ? value !== STEP_LIMIT_RESET : value !== STEP_LIMIT_RESET && value !== wdata)
        fail($sformatf("%s: STEP_LIMIT reads %h after its write of %h was answered %s (%s)", what, value, wdata, answer, times));
    endtask

    // Second fall from 1/8 to last/8 hclk cycles after the first rise
    static task race_twice_sweep(real period, int last);
      int points;
      @(negedge hclk);
      hclk_period = period;
      hclk_cycles(4);
      points = last * (RACE_LEAD_LAST - RACE_LEAD_FIRST + 1);
      deadline = $realtime + real'(points) * 200.0 * period;
      race_errors = 0;
      race_okays  = 0;
      race_kept   = 0;
      for (int step = 1; step <= last && !failed; step++)
        for (int lead = RACE_LEAD_FIRST; lead <= RACE_LEAD_LAST && !failed; lead++)
          race_twice_point(period * real'(step) / 8.0, lead, race_errors + race_okays);
      if (failed) return;
      $display("RACE write of STEP_LIMIT after two core resets, hclk %.2f ns, core_rst_n low 4 core cycles each: %0d points, %0d ERROR, %0d OKAY, %0d of the OKAY writes undone by the second reset",
               period, points, race_errors, race_okays, race_kept);
      if (race_errors == 0)
        fail($sformatf("core reset race, write of STEP_LIMIT after two core resets, hclk %.2f ns: no write met a core reset", period));
    endtask

    static task run_core_reset_race();
      real rated;
      int  kinds [3];
      int  part;

      wait_jobs_done("core reset race");
      set_run(1'b0);
      wait_idle("core reset race");
      rated = hclk_period;
      race_word = A_BANK + 16'h07f8;
      while (image.exists(int'(race_word)) && race_word > A_BANK) race_word -= 16'h0008;
      if (image.exists(int'(race_word))) fail("core reset race: the case leaves no bank word free");

      // +race_part=1 to 5 runs one part alone
      if (!$value$plusargs("race_part=%d", part)) part = 0;

      // Falls from two hclk cycles before to three after the address phase
      kinds = '{RACE_REGISTER, RACE_RUN, RACE_BANK};
      foreach (kinds[k]) begin
        if (part != 0 && part != k + 1) continue;
        for (int hold = 4; hold <= 6; hold++) race_sweep(kinds[k], rated, hold, -16, 24, 8);
        race_sweep(kinds[k], 2.55, 4, -16, 24, 8);
        race_sweep(kinds[k], 2.6, 4, -16, 24, 8);
      end

      // Resets shorter than an hclk cycle, across the data phase
      if (part == 0 || part == 4) begin
        race_sweep(RACE_REGISTER, 10.0, 4, -20, 80, 20);
        race_sweep(RACE_REGISTER, 6.67, 4, -20, 80, 20);
      end

      // Second reset while the first handshake ends
      if (part == 0 || part == 5) begin
        race_twice_sweep(rated, 64);
        race_twice_sweep(2.55, 64);
        race_twice_sweep(2.6, 64);
        race_twice_sweep(10.0, 64);
      end

      @(negedge hclk);
      hclk_period = rated;
      hclk_cycles(4);
      deadline = $realtime + core_period * 300000.0;
      race_write(race_word, 32'h0, "core reset race, bank word cleared");
      race_write(race_word + 16'h4, 32'h0, "core reset race, bank word cleared");
      wr(A_STEP_LIMIT, STEP_LIMIT_RESET);
      check_after_core_reset("after the core reset race");
      enable_rules();
      take_jobs(4);
      end_checks(1'b0, "core reset race");
    endtask

    // ------------------------------------------------------------------------
    // ERR_COUNT run
    // ------------------------------------------------------------------------

    // Records of the epoch whose last beat was taken before time t
    static function int records_before(realtime t, bit errors_only);
      int n;
      n = 0;
      foreach (rec_time[i]) if (rec_time[i] < t && (!errors_only || is_error(rec_status[i]))) n++;
      return n;
    endfunction

    // Error records of the epoch, by the status of the model's record
    static function int model_errors();
      int n;
      n = 0;
      for (int i = 0; i < JOBS; i++)
        if (sb_state[i] == SB_DONE && sb_epoch[i] == epoch && is_error(int'(exp_mem[sb_exp[i]][57:54]))) n++;
      return n;
    endfunction

    static function int case_errors();
      int n;
      n = 0;
      for (int j = 0; j < n_case_jobs; j++) if (is_error(cj_status[j])) n++;
      return n;
    endfunction

    // A count read while records are sent lies between the records taken
    // before its address phase and those taken before its response
    static function void check_count_read(int id, bit errors, string what);
      int          low;
      int          high;
      string       name;
      logic [31:0] value;
      name  = errors ? "ERR_COUNT" : "JOB_COUNT";
      value = op_rdata[id] - count_shift;
      low  = records_before(op_t_addr[id], errors);
      high = records_before(op_t_resp[id], errors);
      if (errors) begin
        n_live_reads++;
        if (high > low) n_live_moving++;
      end
      if (op_err[id]) fail({what, ": ", name, " read got ERROR"});
      else if (value < 32'(low) || value > 32'(high))
        fail($sformatf("%s: %s reads %0d, with %0d such records taken before the address phase and %0d before the response",
                       what, name, value, low, high));
    endfunction

    static task read_counts_live(string what);
      int err_id;
      int job_id;
      err_id = ahb_push(1'b0, A_ERR_COUNT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
      job_id = ahb_push(1'b0, A_JOB_COUNT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
      ahb_wait(job_id);
      check_count_read(err_id, 1'b1, what);
      check_count_read(job_id, 1'b0, what);
      if (op_rdata[job_id] - count_shift < op_rdata[err_id] - count_shift)
        fail($sformatf("%s: JOB_COUNT reads %0d after ERR_COUNT read %0d", what, op_rdata[job_id], op_rdata[err_id]));
    endtask

    // Counts with no record moving, against the records received and the
    // model's records of the same jobs
    static task check_counts_exact(string what);
      logic [31:0] errors;
      logic [31:0] jobs;
      int          scanned;
      reg_read(A_ERR_COUNT, errors);
      reg_read(A_JOB_COUNT, jobs);
      errors -= count_shift;
      jobs   -= count_shift;
      scanned = 0;
      foreach (rec_status[i]) if (rec_status[i] == ST_MATCH || rec_status[i] == ST_NO_MATCH) scanned++;
      if (errors !== 32'(n_err_epoch))
        fail($sformatf("%s: ERR_COUNT reads %0d, %0d error records received", what, errors, n_err_epoch));
      else if (errors !== 32'(model_errors()))
        fail($sformatf("%s: ERR_COUNT reads %0d, the model's records hold %0d errors", what, errors, model_errors()));
      else if (jobs !== 32'(n_rec_epoch))
        fail($sformatf("%s: JOB_COUNT reads %0d, %0d records received", what, jobs, n_rec_epoch));
      else if (jobs - errors !== 32'(scanned))
        fail($sformatf("%s: JOB_COUNT less ERR_COUNT is %0d, %0d MATCH and NO_MATCH records received",
                       what, jobs - errors, scanned));
    endtask

    // Queued jobs sent with result stalls, counts read until the last
    // record, and refused writes to ERR_COUNT among the reads
    static task traffic_with_reads(bit steps_valid, string what);
      int reads;
      stall_done = 1'b0;
      stall_stopped = 1'b0;
      fork
        stall_results();
      join_none
      reads = 0;
      while ((send_q.size() > 0 || sb_open > 0) && !failed) begin
        read_counts_live(what);
        reads++;
        if (reads % 6 == 0) wr_error(A_ERR_COUNT, 3'd2, pattern(A_ERR_COUNT, reads), {what, ": write to ERR_COUNT"});
      end
      stall_done = 1'b1;
      while (!stall_stopped && !failed) @(posedge core_clk);
      end_checks(steps_valid, what);
      check_counts_exact(what);
    endtask

    // Takes whole records until an error record heads the result stream,
    // then its first beat alone, and leaves res_ready low. Inputs change
    // between edges, so the beat on the port is read settled.
    static task hold_error_record(string what);
      int start;
      start = cycle;
      drv_res_ready = 1'b0;
      forever begin
        @(posedge core_clk);
        #(core_period * 0.3);
        if (failed) return;
        if (res_valid && !rec_open && res_data[63] && is_error(int'(res_data[57:54]))) break;
        if (cycle - start > 20000) begin
          fail({what, ": no error record reached the result stream"});
          return;
        end
        drv_res_ready = res_valid;
      end
      drv_res_ready = 1'b1;
      @(posedge core_clk);
      #(core_period * 0.3);
      drv_res_ready = 1'b0;
      if (!rec_open) fail({what, ": the error record did not start"});
    endtask

    // The first reads are queued as core_rst_n rises, so the first address
    // phase is the first hclk cycle after it. The hclk side may still see the
    // core in reset and answer ERROR, so each read is repeated until served.
    static task read_counts_after_core_reset(string what);
      logic [15:0] addrs [2];
      int          ids [2];
      string       answers [2];
      logic [31:0] value;
      addrs = '{A_ERR_COUNT, A_JOB_COUNT};
      foreach (addrs[i]) ids[i] = ahb_push(1'b0, addrs[i], 3'd2, 32'h0, CHK_NONE, 32'h0, what);
      ahb_wait(ids[1]);
      foreach (addrs[i]) begin
        if (!op_err[ids[i]] && op_rdata[ids[i]] !== 32'h0)
          fail($sformatf("%s: first read of %h after the core reset gave %h", what, addrs[i], op_rdata[ids[i]]));
        retry_access(1'b0, addrs[i], 32'h0, value);
        if (value !== 32'h0) fail($sformatf("%s: %h reads %h once served after the core reset", what, addrs[i], value));
      end
      foreach (addrs[i]) answers[i] = op_err[ids[i]] ? "ERROR, then 0 when repeated" : "OKAY, 0";
      $display("ERR_COUNT first read after the core reset: %s; JOB_COUNT: %s", answers[0], answers[1]);
    endtask

    // An hclk reset alone leaves the core counting, so the first reads after
    // it lie within the records taken around them. leave sets the master's
    // release as master_release does, and 3 puts the read on the bus in the
    // first hclk cycle after hresetn rises. The last response before the
    // reset is CONFIG, so a read answered from the old read data shows.
    static task hclk_reset_during_errors(int leave, string what);
      int err_id;
      int job_id;
      int errors;
      gap_pct = 20;
      gap_max = 4;
      for (int k = 0; k < 2 * n_case_jobs; k++) void'(push_job(int'(rnd() % n_case_jobs), 1'b1));
      errors = n_err_epoch;
      while (n_err_epoch < errors + 4 && !failed) @(posedge core_clk);
      rd_expect(A_CONFIG, 32'(lanes), {what, ": CONFIG before the reset"});
      ahb_sync();

      @(posedge hclk);
      #(hclk_period * 0.4);
      fabric_rst_n = 1'b0;
      hclk_cycles(6);
      master_release = leave;
      err_id = ahb_push(1'b0, A_ERR_COUNT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
      job_id = ahb_push(1'b0, A_JOB_COUNT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
      #(hclk_period * 0.4);
      fabric_rst_n = 1'b1;
      ahb_wait(job_id);
      master_release = 0;
      if (op_abort[err_id] || op_abort[job_id]) fail({what, ": read aborted"});
      $display("ERR_COUNT %s: %s %0d, %0d error records before the address phase, %0d before the response",
               what, op_err[err_id] ? "ERROR" : "OKAY", op_rdata[err_id],
               records_before(op_t_addr[err_id], 1'b1), records_before(op_t_resp[err_id], 1'b1));
      check_count_read(err_id, 1'b1, what);
      check_count_read(job_id, 1'b0, what);

      wait_jobs_done(what);
      wait_idle(what);
      check_counts_exact(what);
    endtask

    // ERR_COUNT across 2^32. 2^32 records cannot be simulated, so both
    // counters are preset by a deposit into the RTL registers, JOB_COUNT at
    // its distance from ERR_COUNT. A netlist has no such registers, so the
    // deposit is built only with REX_COUNT_PRESET defined (make
    // eco1-count-wrap), and every other build prints that the wrap was not
    // simulated.
    static task count_wrap();
      string       what;
      logic [31:0] errors;
      logic [31:0] jobs;
      int          errors_before;
      what = "ERR_COUNT across 2^32";
`ifdef REX_COUNT_PRESET
      wait_jobs_done(what);
      wait_idle(what);
      reg_read(A_ERR_COUNT, errors);
      reg_read(A_JOB_COUNT, jobs);
      preset_err = 32'hffff_fffd;
      preset_job = preset_err + (jobs - errors);
      preset_go  = 1'b1;
      while (preset_go) @(posedge core_clk);
      count_shift = preset_err - errors;
      rd_expect(A_ERR_COUNT, preset_err, {what, ": ERR_COUNT after the preset"});
      rd_expect(A_JOB_COUNT, preset_job, {what, ": JOB_COUNT after the preset"});
      ahb_sync();

      errors_before = n_err_epoch;
      for (int j = 0; j < n_case_jobs; j++) begin
        if (is_error(cj_status[j])) repeat (3) void'(push_job(j, 1'b1));
        else if (j % 4 == 0) void'(push_job(j, 1'b1));
      end
      traffic_with_reads(1'b0, what);
      reg_read(A_ERR_COUNT, errors);
      reg_read(A_JOB_COUNT, jobs);
      if (n_err_epoch - errors_before < 4) fail({what, ": too few error records to cross the wrap"});
      if (errors !== preset_err + 32'(n_err_epoch - errors_before))
        fail($sformatf("%s: ERR_COUNT reads %h after %0d error records from %h", what, errors, n_err_epoch - errors_before, preset_err));
      if (errors >= preset_err) fail({what, ": ERR_COUNT did not wrap"});
      $display("ERR_COUNT wrap: preset %h, %0d error records later %0d; JOB_COUNT %0d, %0d above ERR_COUNT",
               preset_err, n_err_epoch - errors_before, errors, jobs, jobs - errors);
`else
      $display("ERR_COUNT wrap: not simulated in this build, whose bench may not reach the RTL registers (make eco1-count-wrap runs it)");
`endif
    endtask

    static task run_err_count();
      int          errors;
      int          batch[$];
      int          id;
      int          cuts;
      bit          kind_seen [8];

      // Malformed case once in file order, against its records
      run_malformed();
      rd_expect(A_ERR_COUNT, 32'(case_errors()), "ERR_COUNT against the errors of the malformed case");
      ahb_sync();

      // Refused writes with a count standing
      errors = n_err_epoch;
      wr_error(A_ERR_COUNT, 3'd2, 32'h0, "write of zero to ERR_COUNT");
      wr_error(A_ERR_COUNT, 3'd2, ~32'(errors), "write to ERR_COUNT");
      wr_error(A_ERR_COUNT, 3'd0, 32'h0000_00ff, "byte write to ERR_COUNT");
      wr_error(A_ERR_COUNT + 16'h2, 3'd1, 32'h0000_0000, "halfword write to ERR_COUNT");
      rd_expect(A_ERR_COUNT, 32'(errors), "ERR_COUNT after refused writes");
      rd_expect(A_JOB_COUNT, 32'(n_rec_epoch), "JOB_COUNT after refused writes to ERR_COUNT");
      ahb_sync();

      // Copies of the case in random order, read while they run
      gap_pct = 20;
      gap_max = 4;
      for (int k = 0; k < 3 * n_case_jobs; k++) void'(push_job(int'(rnd() % n_case_jobs), 1'b1));
      traffic_with_reads(1'b0, "ERR_COUNT during malformed traffic");

      // Jobs of every kind of the case behind a stalled result stream
      gap_pct = 0;
      for (int j = 0; j < n_case_jobs; j++) begin
        if (!kind_seen[cj_status[j]]) batch.push_back(j);
        kind_seen[cj_status[j]] = 1'b1;
      end
      drv_res_ready <= 1'b0;
      foreach (batch[i]) void'(push_job(batch[i], 1'b1));
      while (!(send_q.size() == 0 && res_valid) && !failed) @(posedge core_clk);
      hold_error_record("ERR_COUNT, record held");
      rd_expect(A_ERR_COUNT, 32'(n_err_epoch), "ERR_COUNT with an error record held after its first beat");
      rd_expect(A_JOB_COUNT, 32'(n_rec_epoch), "JOB_COUNT with an error record held after its first beat");
      wr_error(A_ERR_COUNT, 3'd2, 32'h0, "write to ERR_COUNT with a record held");
      rd_expect(A_ERR_COUNT, 32'(model_errors()), "ERR_COUNT against the model's records, record held");
      ahb_sync();
      if (n_err_epoch == 0) fail("err_count: no error record was counted before the core reset");

      // Core reset that cuts the held record and drops the rest
      cuts = n_cut;
      core_reset_fall();
      core_cycles(12);
      rd_error(A_ERR_COUNT, 3'd2, "ERR_COUNT read while the core domain is in reset");
      id = ahb_push(1'b1, A_ERR_COUNT, 3'd2, 32'h0, CHK_ERROR, 32'h0, "write to ERR_COUNT while the core domain is in reset");
      core_cycles(28);
      if (!op_done[id]) fail("err_count: an access during the core reset was still open as the reset ended");
      core_reset_rise();
      read_counts_after_core_reset("ERR_COUNT after a mid-record core reset");
      drv_res_ready = 1'b1;
      if (n_cut != cuts + 1) fail("err_count: the core reset cut no record");
      check_after_core_reset("err_count, after the mid-record core reset");
      enable_rules();
      ahb_sync();

      // The cut and dropped records stay uncounted
      gap_pct = 20;
      for (int k = 0; k < 2 * n_case_jobs; k++) void'(push_job(int'(rnd() % n_case_jobs), 1'b1));
      traffic_with_reads(1'b0, "ERR_COUNT after the core reset");

      // hclk reset alone while error records are sent
      hclk_reset_during_errors(0, "ERR_COUNT after an hclk reset, first access a cycle after the hclk domain leaves reset");
      hclk_reset_during_errors(1, "ERR_COUNT after an hclk reset, first access in the first cycle out of reset");

      // Backtracking case for STACK_OVERFLOW and STEP_LIMIT
      next_case();
      load_case("backtrack");
      power_on();
      check_reset_values("backtrack, after power-on");
      load_tables();
      write_config();
      set_run(1'b1);
      ahb_sync();
      push_case();
      traffic_with_reads(1'b1, "ERR_COUNT during backtracking traffic");
      rd_expect(A_ERR_COUNT, 32'(case_errors()), "ERR_COUNT against the errors of the backtrack case");
      for (int j = 0; j < n_case_jobs; j++)
        if (is_error(cj_status[j])) repeat (2) void'(push_job(j, 1'b1));
      traffic_with_reads(1'b0, "ERR_COUNT with repeated backtracking errors");
      count_wrap();

      // Every status was driven, and some reads met a record being counted
      for (int s = 0; s < 8; s++)
        if (n_status_seen[s] == 0) fail($sformatf("err_count: no record of status %0d was received", s));
      if (n_live_moving == 0) fail("err_count: no ERR_COUNT read met an error record taken during the read");
      $display("ERR_COUNT records by status: %0d %0d %0d %0d %0d %0d %0d %0d; reads during traffic %0d, %0d with an error record taken during the read",
               n_status_seen[0], n_status_seen[1], n_status_seen[2], n_status_seen[3], n_status_seen[4],
               n_status_seen[5], n_status_seen[6], n_status_seen[7], n_live_reads, n_live_moving);
    endtask

    // ------------------------------------------------------------------------
    // hclk reset run
    // ------------------------------------------------------------------------

    // Keeps the engine busy with renumbered copies of the case's jobs
    static task feed_engine();
      while (feeding) begin
        if (send_q.size() < 16) void'(push_job(feed_jobs[rnd() % feed_jobs.size()], 1'b1));
        @(posedge core_clk);
      end
      fed = 1'b1;
    endtask

    // Common checks of an access queued during an hclk reset for the first
    // cycle after hresetn rises. A slave that ignores that address phase
    // leaves ahb_hreadyout high, and the master ends the transfer at once
    // with OKAY and the old read data.
    static function void check_first_cycle(int id, string what);
      string access;
      access = $sformatf("%s of %h", op_write[id] ? string'("write") : string'("read"), op_addr[id]);
      if (!op_done[id] || op_abort[id])
        fail({what, ": ", access, " in the first hclk cycle after hresetn rose was aborted or never ended"});
      else if (op_t_addr[id] != h_rise_time)
        fail({what, ": the bench put the ", access, " outside the first hclk cycle after hresetn rose"});
      else if (!op_err[id] && op_waits[id] == 0)
        fail($sformatf("%s: %s in the first hclk cycle after hresetn rose answered OKAY with no wait state (read data %h), so its address phase was ignored",
                       what, access, op_rdata[id]));
      $display("FIRST CYCLE %s: %s %s, %0d wait states", what, access, op_err[id] ? string'("ERROR") : string'("OKAY"),
               op_waits[id]);
    endfunction

    // Access to STEP_LIMIT cut by a reset. With cut at 1 the reset request
    // comes with its address phase, so edge A ends its first data cycle, and
    // with cut above 1 edge A lies cut edges after the address phase. The
    // request is set at a falling edge, so no race with the master remains.
    static task cut_access(int cut, bit read, logic [31:0] wdata, string what, output int id);
      id = ahb_push(!read, A_STEP_LIMIT, 3'd2, wdata, CHK_NONE, 32'h0, what);
      if (cut == 1) begin
        while (!(ap.kind == K_XFER && ap.id == id) && !failed) @(negedge hclk);
      end else begin
        while (!op_taken[id] && !failed) @(negedge hclk);
        repeat (cut - 2) @(negedge hclk);
      end
    endtask

    // One hclk reset in mid-traffic, hresetn low for the four edges A to
    // A + 3. cut picks the access to STEP_LIMIT that the reset cuts, none at
    // 0. With hold_ack, core_clk stops as a read of STEP_LIMIT completes,
    // so its acknowledge is still high through the reset, and the cut access
    // waits in its data phase behind it. The access of the first cycle after
    // hresetn rises reads or writes AGE_LIMIT, and the read of STEP_LIMIT
    // before the reset leaves a value on ahb_hrdata that AGE_LIMIT never has.
    static task hclk_reset_step(int cut, bit cut_read, bit first_read, bit hold_ack, logic [31:0] old_step,
                                logic [31:0] new_step, inout logic [31:0] age, input string what);
      int          lead_id;
      int          cut_id;
      int          first_id;
      logic [31:0] age_new;
      logic [31:0] value;

      cut_id = -1;
      wr(A_STEP_LIMIT, old_step);
      rd_expect(A_STEP_LIMIT, old_step, {what, ": STEP_LIMIT before the reset"});
      ahb_sync();

      // Reset request, with jobs in the engine
      if (hold_ack) begin
        lead_id = ahb_push(1'b0, A_STEP_LIMIT, 3'd2, 32'h0, CHK_OKAY, old_step, {what, ": read before the reset"});
        while (!op_taken[lead_id] && !failed) @(negedge hclk);
        stop_at_response = 1'b1;
        cut_access(2, cut_read, new_step, what, cut_id);
        if (core_clk_run) fail({what, ": core_clk did not stop as the read before the reset completed"});
      end else if (cut > 0) begin
        cut_access(cut, cut_read, new_step, what, cut_id);
      end else begin
        @(negedge hclk);
      end
      fabric_rst_n = 1'b0;
      if (sb_inflight == 0) fail({what, ": no job was in the engine as the reset came"});

      // First access, queued while the master is in reset
      @(posedge hclk);
      age_new = age ^ 32'h5;
      if (first_read) first_id = ahb_push(1'b0, A_AGE_LIMIT, 3'd2, 32'h0, CHK_NONE, 32'h0, what);
      else first_id = ahb_push(1'b1, A_AGE_LIMIT, 3'd2, age_new, CHK_NONE, 32'h0, what);
      hclk_cycles(3);
      @(negedge hclk);
      fabric_rst_n = 1'b1;

      // Wait states while core_clk stays stopped six cycles after edge R
      if (hold_ack) begin
        hclk_cycles(8);
        if (op_done[first_id]) begin
          check_first_cycle(first_id, what);
          fail({what, ": the access of the first cycle ended while core_clk was stopped, so on the acknowledge of the access before the reset"});
        end
        @(negedge hclk);
        core_clk_run = 1'b1;
      end

      // Served normally
      ahb_wait(first_id);
      check_first_cycle(first_id, what);
      if (op_err[first_id]) fail({what, ": the access of the first cycle answered ERROR"});
      else if (first_read && op_rdata[first_id] !== age)
        fail($sformatf("%s: AGE_LIMIT read in the first cycle gave %h, expected %h", what, op_rdata[first_id], age));
      if (!first_read) age = age_new;
      rd_expect(A_AGE_LIMIT, age, {what, ": AGE_LIMIT after the access of the first cycle"});

      // A cut write all or nothing, dropped if its request never rose, and
      // a cut read changes nothing
      hclk_cycles(24);
      reg_read(A_STEP_LIMIT, value);
      if (cut_id < 0 || cut_read) begin
        if (value !== old_step) fail($sformatf("%s: STEP_LIMIT reads %h, expected %h", what, value, old_step));
      end else if ((cut == 1 || hold_ack) && value !== old_step) begin
        fail($sformatf("%s: STEP_LIMIT reads %h, so the cut write was performed though its request never rose", what, value));
      end else if (value !== old_step && value !== new_step) begin
        fail($sformatf("%s: STEP_LIMIT reads %h after a cut write of %h over %h", what, value, new_step, old_step));
      end
      rd_expect(A_CTRL, 32'h1, {what, ": CTRL after the reset"});
      ahb_sync();
    endtask

    static task run_reset_hclk();
      logic [31:0] value_a;
      logic [31:0] value_b;
      logic [31:0] age;

      start_case("ahb_tables");
      for (int j = 0; j < n_case_jobs; j++) if (cj_status[j] != ST_STEP_LIMIT) feed_jobs.push_back(j);
      if (feed_jobs.size() == 0) fail("reset_hclk: no job to keep the engine busy");

      // STEP_LIMIT values no lower than the case's, so no job result moves
      value_a = cfg_step_limit > 32'hc3a5 ? cfg_step_limit : 32'hc3a5;
      value_b = value_a ^ 32'h3cff;
      if (value_b < cfg_step_limit) value_b = 32'hffff;

      feeding = 1'b1;
      fed = 1'b0;
      fork
        feed_engine();
      join_none

      age = cfg_age_limit;
      master_release = 3;

      // Bus idle as the reset comes
      hclk_reset_step(0, 1'b0, 1'b1, 1'b0, value_a, value_b, age, "hclk reset in mid-traffic, read first");
      hclk_reset_step(0, 1'b0, 1'b0, 1'b0, value_b, value_a, age, "hclk reset in mid-traffic, write first");

      // Reset at each cycle of a read or write and after it
      for (int step = 0; step < 24; step++) begin
        int  cut;
        bit  cut_read;
        bit  first_read;
        cut        = step / 2 + 1;
        cut_read   = step % 2 == 1;
        first_read = ((step >> 1) ^ step) % 2 == 1;
        hclk_reset_step(cut, cut_read, first_read, 1'b0, (cut % 2 == 0) ? value_a : value_b,
                        (cut % 2 == 0) ? value_b : value_a, age,
                        $sformatf("hclk reset %0d edges after the address phase of a %s, %s first", cut,
                                  cut_read ? string'("read") : string'("write"),
                                  first_read ? string'("read") : string'("write")));
      end

      // Acknowledge still high through the reset
      hclk_reset_step(2, 1'b0, 1'b1, 1'b1, value_a, value_b, age, "hclk reset with the core acknowledge high, read first");
      hclk_reset_step(2, 1'b0, 1'b0, 1'b1, value_b, value_a, age, "hclk reset with the core acknowledge high, write first");

      master_release = 0;
      wr(A_AGE_LIMIT, cfg_age_limit);
      ahb_sync();
      feeding = 1'b0;
      while (!fed && !failed) @(posedge core_clk);
      end_checks(1'b0, "reset_hclk");
    endtask

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    real period_arg;
    if ($value$plusargs("period_ns=%f", period_arg) && period_arg > 0.0)
      core_period = period_arg;
    forever begin
      #(core_period / 2.0);
      if (core_clk_run || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Watchdog and failure report
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      @(posedge hclk);
      if ($realtime > deadline) bench::fail("watchdog: run exceeded its time limit");
      if (failed) begin
        $display("BENCH FAIL %s (at %0t ns, core cycle %0d)", fail_reason, $realtime, cycle);
        bench::print_counts();
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job stream driver
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (drv_valid && job_ready) begin
      bench::take_beat(send_q[0]);
      void'(send_q.pop_front());
    end
    if (!(drv_valid && !job_ready)) begin
      if (send_q.size() > 0 && send_q[0].gap == 0) begin
        drv_valid <= 1'b1;
        drv_first <= send_q[0].first;
        drv_last  <= send_q[0].last;
        drv_data  <= send_q[0].data;
      end else begin
        if (send_q.size() > 0) send_q[0].gap = send_q[0].gap - 1;
        drv_valid <= 1'b0;
        if (idle_junk) begin
          drv_first <= bench::rnd() % 2 == 0;
          drv_last  <= bench::rnd() % 2 == 0;
          drv_data  <= {bench::rnd(), bench::rnd()};
        end else begin
          drv_first <= 1'b0;
          drv_last  <= 1'b0;
          drv_data  <= 64'h0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result stream collector
  // --------------------------------------------------------------------------

  // At power-up the outputs are undefined until the reset synchronizer has
  // seen core_rst_n low, so beats count only once the power-on reset is done.
  always @(posedge core_clk) begin
    if (judging && res_valid && res_ready) begin
      last_progress = cycle;
      if ($isunknown({res_data, res_last})) bench::fail("res_data or res_last unknown in a transferred beat");
      if (!rec_open) begin
        if (!res_data[63]) bench::fail($sformatf("result beat %h where a record must start (bit 63 clear)", res_data));
        rec_open = 1'b1;
        rec_n = 0;
        rec_first_cycle = cycle;
      end else if (res_data[63]) begin
        bench::fail($sformatf("result beat %h with bit 63 set inside a record", res_data));
      end
      if (rec_n >= 6) bench::fail("record longer than six beats");
      rec_beat[rec_n] = res_data;
      rec_n++;
      if (res_last) begin
        rec_open = 1'b0;
        bench::finish_record();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core domain protocol checks
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_rst_n) core_fall_edges++;
    else core_rise_edges++;
    if (core_rst_n && core_rise_edges == 2) begin
      core_release_cycle = cycle;
      core_release_time  = $realtime;
    end

    if (judging || bench::core_in_reset_window()) begin
      if ($isunknown({job_ready, res_valid})) bench::fail("job_ready or res_valid unknown");
      if (res_valid && $isunknown(res_last)) bench::fail("res_last unknown while res_valid");
    end

    if (bench::core_in_reset_window()) begin
      if (job_ready) bench::fail("job_ready high while the core domain is in reset");
      if (res_valid) bench::fail("res_valid high while the core domain is in reset");
    end

    if (!core_rst_n || core_rise_edges <= 2) begin
      stall_prev = 1'b0;
    end else begin
      if (stall_prev) begin
        if (!res_valid) bench::fail("res_valid dropped before its beat was taken");
        if (res_data !== stall_data || res_last !== stall_last)
          bench::fail($sformatf("res_data or res_last changed while stalled (%h to %h)", stall_data, res_data));
      end
      stall_prev = res_valid && !res_ready;
      stall_data = res_data;
      stall_last = res_last;
    end

    if ((send_q.size() > 0 || sb_open > 0) && cycle - last_progress > STALL_LIMIT)
      bench::fail($sformatf("no progress for %0d core cycles (%0d jobs open, %0d beats unsent)", STALL_LIMIT, sb_open, send_q.size()));
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (probe_enable && core_rst_n && bench::rnd() % 4 == 0) begin
        logic [66:0] saved;
        #(core_period * 0.2);
        saved = {job_ready, res_valid, res_last, res_data};
        probe_first = bench::rnd() % 2 == 0;
        probe_last  = bench::rnd() % 2 == 0;
        probe_data  = {bench::rnd(), bench::rnd()};
        probe_on    = !drv_valid;
        probe_res   = 1'b1;
        #(core_period * 0.2);
        if ({job_ready, res_valid, res_last, res_data} !== saved)
          bench::fail("a core output changed between clock edges with job_valid, job_data or res_ready");
        probe_on  = 1'b0;
        probe_res = 1'b0;
      end
    end
  end

  // Reset in test mode. Verilator does not settle the combinational path
  // from test_mode to the outputs after a write from a class task, so a
  // process of the module drives the pins.
  initial begin
    forever begin
      while (!test_reset_go) @(posedge core_clk);
      #(core_period * 0.2);
      test_mode = 1'b1;
      #(core_period * 0.1);
      if (job_ready !== 1'b1 || res_valid !== 1'b1) bench::fail("job_ready or res_valid changed when test_mode rose");
      core_rst_n = 1'b0;
      core_fall_edges = 0;
      #(core_period * 0.1);
      if (job_ready !== 1'b0 || res_valid !== 1'b0)
        bench::fail("job_ready or res_valid still high after core_rst_n fell in test mode");

      // test_mode falls while the synchronizer still holds the reset, so the
      // release goes through the synchronizer as in the other resets.
      repeat (24) @(posedge core_clk);
      #(core_period * 0.2);
      test_mode = 1'b0;
      test_reset_go = 1'b0;
    end
  end

`ifdef REX_COUNT_PRESET
  // Counter preset of the wrap test, between core_clk edges with the engine
  // idle
  initial begin
    forever begin
      while (!preset_go) @(posedge core_clk);
      #(core_period * 0.3);
      dut.u_cfg.err_count = preset_err;
      dut.u_cfg.job_count = preset_job;
      preset_go = 1'b0;
    end
  end

`endif
  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // Fabric reset flop
  always @(posedge hclk) hresetn <= fabric_rst_n;

  always @(posedge hclk) begin
    m_sync1 <= hresetn;
    m_rst_n <= m_sync1;
    if (!hresetn) h_fall_edges <= h_fall_edges + 1;
    else h_fall_edges <= 0;
    if (hresetn && h_fall_edges > 0) h_rise_time = $realtime;
  end

  always @(posedge ahb_hreadyout) begin
    if (stop_at_response) begin
      core_clk_run = 1'b0;
      stop_at_response = 1'b0;
    end
  end

  // A master on the fabric's request also judges the slave from the second
  // edge at which hresetn is low, because the slave resets at the first.
  always @(posedge hclk) begin
    if (master_release == 3 ? !fabric_rst_n : master_release == 2 ? !hresetn :
        master_release == 1 ? !m_sync1 : !m_rst_n) begin
      bench::ahb_abort_all();
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      if (!hresetn && h_fall_edges >= (master_release == 3 ? 1 : 3) && judging) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          bench::fail("ahb_hreadyout low or ahb_hresp high while the hclk domain is in reset");
      end
    end else begin
      // Slave response checks
      if (dp_kind == K_XFER || dp_kind == K_SELIDLE) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) bench::fail("ahb_hreadyout or ahb_hresp unknown");
        if (dp_kind == K_SELIDLE && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          bench::fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
        if (dp_kind == K_XFER) begin
          if (!ahb_hreadyout) begin
            ahb_wait_cnt++;
            op_waits[dp_id]++;
            if (ahb_wait_cnt > AHB_WAIT_MAX)
              bench::fail($sformatf("AHB transfer to %h waited over %0d hclk cycles", op_addr[dp_id], AHB_WAIT_MAX));
            if (ahb_err_first) bench::fail("ERROR response longer than two cycles");
            ahb_err_first = ahb_hresp;
          end else begin
            if (ahb_hresp && !ahb_err_first) bench::fail("ERROR response without its first, waited cycle");
            if (!ahb_hresp && ahb_err_first) bench::fail("ERROR response cut to one cycle");
            ahb_wait_cnt = 0;
            ahb_err_first = 1'b0;
          end
        end
      end else begin
        ahb_wait_cnt = 0;
        ahb_err_first = 1'b0;
      end

      if (ahb_hready) begin
        // Data phase ends
        if (dp_kind == K_XFER) begin
          op_rdata[dp_id] = ahb_hrdata;
          op_err[dp_id]   = ahb_hresp;
          op_done[dp_id]  = 1'b1;
          op_t_resp[dp_id] = $realtime;
          n_ahb++;
          if (ahb_hresp) n_ahb_err++;
          last_progress = cycle;
          bench::check_op(dp_id);
        end

        // Address phase moves to the data phase
        dp_kind   = ap.kind;
        dp_id     = ap.id;
        other_cnt = (ap.kind == K_OTHER) ? ap.waits : 0;
        if (ap.kind == K_XFER) begin
          op_taken[ap.id]  = 1'b1;
          op_t_addr[ap.id] = $realtime;
        end
        ahb_hwdata <= (ap.write && (ap.kind == K_XFER || ap.kind == K_OTHER)) ? ap.wdata : bench::rnd();

        // Next address phase
        if (ap_left > 1) begin
          ap_left--;
        end else if (ahb_q.size() > 0) begin
          if (ahb_noise > 0 && !ahb_q[0].glued && int'(bench::rnd() % 100) < ahb_noise) bench::drive_ap(bench::noise_op());
          else bench::drive_ap(ahb_q.pop_front());
        end else begin
          bench::drive_ap(bench::idle_op());
        end
      end else if (dp_kind == K_OTHER && other_cnt > 0) begin
        other_cnt--;
      end
    end
    bus_kind  <= dp_kind;
    bus_other <= other_cnt;
    ahb_hsel   <= ap.sel;
    ahb_htrans <= ap.trans;
    ahb_hwrite <= ap.write;
    ahb_hsize  <= ap.size;
    ahb_haddr  <= ap.addr;
  end

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    bench::sb_init();
    for (int i = 0; i < OPS; i++) begin
      op_rdata[i] = 32'h0;
      op_err[i]   = 1'b0;
      op_done[i]  = 1'b0;
      op_abort[i] = 1'b0;
      op_taken[i] = 1'b0;
      op_waits[i] = 0;
      op_write[i] = 1'b0;
      op_addr[i]  = 16'h0;
      op_chk[i]   = CHK_NONE;
      op_exp[i]   = 32'h0;
      op_mask[i]  = 32'h0;
    end
    ap = bench::idle_op();
    for (int i = 0; i < 8; i++) rec_beat[i] = 64'h0;
    if ($value$plusargs("seed=%d", seed)) rng = rng ^ (32'(seed) * 32'h9e37_79b9);
    if (rng == 0) rng = 32'h1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";

    case (test_name)
      "workload":     bench::run_rate("workload", "scan_bytes_per_kcycle", 1'b1, SCAN_STEPS_PER_LANE);
      "intake":       bench::run_intake();
      "one_bank":     bench::run_rate("one_bank", "one_bank_bytes_per_kcycle", 1'b0, 0);
      "long_tagged":  bench::run_rate("long_tagged", "long_tagged_bytes_per_kcycle", 1'b0, 0);
      "backpressure": bench::run_backpressure();
      "ahb":          bench::run_ahb();
      // The core reset race rides on the core reset run, because the
      // sign-off takes twelve bench runs at most.
      "reset_core":   begin
        bench::run_reset_core();
        bench::run_core_reset_race();
      end
      "core_reset_race": begin
        bench::start_case("ahb_tables");
        bench::run_core_reset_race();
      end
      "reset_hclk":   bench::run_reset_hclk();
      "malformed":    bench::run_malformed();
      // The malformed case rides on the ERR_COUNT run, because the sign-off
      // takes twelve bench runs at most.
      "err_count":    bench::run_err_count();
      // Not among the sign-off runs, which take twelve at most (make
      // hclk-first)
      "hclk_first_cycle": begin
        bench::run_malformed();
        bench::hclk_reset_during_errors(3, "ERR_COUNT after an hclk reset, first access in the first hclk cycle after hresetn rises");
      end
      // The backtracking case rides on the capture run, because the sign-off
      // takes twelve bench runs at most.
      "capture":      begin
        bench::run_plain("capture");
        bench::run_capture_stalls();
        bench::next_case();
        bench::run_plain("backtrack");
        bench::run_backtrack_order();
        bench::run_programs();
      end
      "backtrack":    bench::run_plain("backtrack");
      "latency":      bench::run_latency();
      "starvation":   begin
        bench::run_starvation("starvation");
        bench::next_case();
        bench::run_banks();
        bench::run_age_order();
        bench::run_bank_latency();
      end
      default:        bench::fail({"unknown test '", test_name, "'"});
    endcase

    bench::core_cycles(8);
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      bench::print_counts();
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
