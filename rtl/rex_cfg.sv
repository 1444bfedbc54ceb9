// ===========================================================================
// rex_cfg.sv
// Registers, rule table and table access port
// ===========================================================================

module rex_cfg
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [2:0]  req_size,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  output logic        run,
  output logic [15:0] step_limit,
  output logic [3:0]  age_limit,
  output logic [63:0] rule_enable,
  input  logic [5:0]  rule_index,
  output rule_t       rule_desc,
  input  logic        intake_idle,
  input  logic        result_idle,
  input  logic [LANES-1:0] lane_step,
  input  logic        record_sent,
  input  logic        error_sent,

  output logic        class_map_write,
  output logic [4:0]  class_map_index,
  output logic [31:0] class_map_wdata,
  input  logic [31:0] class_map_rdata,

  output logic        tbl_write,
  output logic        tbl_read,
  output logic [3:0]  tbl_target,
  output logic [7:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_window_gnt,
  input  logic [BANKS-1:0][63:0] bank_rd,
  input  logic [63:0] tagop_rd,
  input  logic [31:0] prog_rd,
  input  logic [127:0] win_rd
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Register offsets
  localparam logic [5:0] REG_CTRL       = 6'h00;
  localparam logic [5:0] REG_STATUS     = 6'h01;
  localparam logic [5:0] REG_STEP_LIMIT = 6'h02;
  localparam logic [5:0] REG_AGE_LIMIT  = 6'h03;
  localparam logic [5:0] REG_JOB_COUNT  = 6'h04;
  localparam logic [5:0] REG_SCAN_STEPS = 6'h05;
  localparam logic [5:0] REG_CONFIG     = 6'h06;
  localparam logic [5:0] REG_ERR_COUNT  = 6'h07;

  logic       in_registers;
  logic       in_rules;
  logic       in_class_map;
  logic       in_program;
  logic       in_tag_table;
  logic       in_window;
  logic       in_banks;
  logic [5:0] register_offset;
  logic       read_only;
  logic       stopped;
  logic       idle;
  logic       error;
  logic       staged_half;

  assign in_registers = req_addr[15:8] == 8'h00;
  assign in_rules     = req_addr[15:9] == 7'b0000_001;
  assign in_class_map = req_addr[15:7] == 9'b0000_0100_0;
  assign in_program   = req_addr[15:10] == 6'b0000_10;
  assign in_tag_table = req_addr[15:11] == 5'b0001_0;
  assign in_window    = req_addr[15:12] == 4'b0010;
  assign in_banks     = req_addr[15:14] == 2'b01;

  assign register_offset = req_addr[7:2];

  assign read_only = in_window
                   | (in_registers & (register_offset == REG_STATUS))
                   | (in_registers & (register_offset == REG_JOB_COUNT))
                   | (in_registers & (register_offset == REG_SCAN_STEPS))
                   | (in_registers & (register_offset == REG_CONFIG))
                   | (in_registers & (register_offset == REG_ERR_COUNT));

  assign stopped = ~run & idle;

  // Access errors
  always_comb begin
    error = 1'b0;
    if (req_write && (req_size != 3'd2 || req_addr[1:0] != 2'b00)) begin
      error = 1'b1;
    end
    if (!(in_registers || in_rules || in_class_map || in_program
          || in_tag_table || in_window || in_banks)) begin
      error = 1'b1;
    end
    if (req_write && read_only) begin
      error = 1'b1;
    end
    if (!in_registers && !stopped) begin
      error = 1'b1;
    end
  end

  // Low half of a 64-bit word, which goes to the staging register only
  assign staged_half = req_write & (in_banks | in_tag_table) & ~req_addr[2];

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] job_count;
  logic [31:0] err_count;
  logic [31:0] scan_steps;
  logic [2:0]  lane_steps;
  logic [2:0]  lane_steps_q;
  logic [31:0] register_value;

  // Steps of all lanes in one cycle
  always_comb begin
    lane_steps = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_steps = lane_steps + 3'(lane_step[lane]);
    end
  end

  // Engine idle
  always_ff @(posedge clk) begin
    idle <= intake_idle & result_idle;
  end

  // Counters, the step sum one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_steps_q <= 3'd0;
      scan_steps   <= 32'd0;
      job_count    <= 32'd0;
      err_count    <= 32'd0;
    end else begin
      lane_steps_q <= lane_steps;
      scan_steps   <= scan_steps + 32'(lane_steps_q);
      if (record_sent) begin
        job_count <= job_count + 32'd1;
      end
      if (error_sent) begin
        err_count <= err_count + 32'd1;
      end
    end
  end

  // Read mux
  always_comb begin
    case (register_offset)
      REG_CTRL:       register_value = {31'd0, run};
      REG_STATUS:     register_value = {30'd0, idle, run};
      REG_STEP_LIMIT: register_value = {16'd0, step_limit};
      REG_AGE_LIMIT:  register_value = {28'd0, age_limit};
      REG_JOB_COUNT:  register_value = job_count;
      REG_SCAN_STEPS: register_value = scan_steps;
      REG_CONFIG:     register_value = 32'(LANES);
      REG_ERR_COUNT:  register_value = err_count;
      default:        register_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    S_IDLE,
    S_CLASS,
    S_TABLE,
    S_READ
  } access_state_t;

  access_state_t  state;
  logic        rule_access;
  logic [31:0] staging;
  logic [31:0] rule_word;
  logic [31:0] table_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= S_IDLE;
      rule_access     <= 1'b0;
      rsp_valid       <= 1'b0;
      run             <= 1'b0;
      step_limit      <= 16'h1000;
      age_limit       <= 4'd4;
      class_map_write <= 1'b0;
      tbl_write       <= 1'b0;
      tbl_read        <= 1'b0;
    end else begin
      // A rule access takes the one cycle of its lookup
      rsp_valid   <= rule_access;
      rule_access <= 1'b0;

      case (state)
        S_IDLE: begin
          if (req_valid) begin
            if (error) begin
              rsp_valid <= 1'b1;
            end else if (in_registers) begin
              rsp_valid <= 1'b1;
              if (req_write && register_offset == REG_CTRL) begin
                run <= req_wdata[0];
              end
              if (req_write && register_offset == REG_STEP_LIMIT) begin
                step_limit <= req_wdata[15:0];
              end
              if (req_write && register_offset == REG_AGE_LIMIT) begin
                age_limit <= req_wdata[3:0];
              end
            end else if (in_rules) begin
              rule_access <= 1'b1;
            end else if (in_class_map) begin
              class_map_write <= req_write;
              state           <= S_CLASS;
            end else if (staged_half) begin
              rsp_valid <= 1'b1;
            end else begin
              tbl_write <= req_write;
              tbl_read  <= ~req_write;
              state     <= S_TABLE;
            end
          end
        end

        S_CLASS: begin
          class_map_write <= 1'b0;
          rsp_valid       <= 1'b1;
          state           <= S_IDLE;
        end

        S_TABLE: begin
          if (!in_window || tbl_window_gnt) begin
            tbl_write <= 1'b0;
            tbl_read  <= 1'b0;
            if (tbl_write) begin
              rsp_valid <= 1'b1;
              state     <= S_IDLE;
            end else begin
              state <= S_READ;
            end
          end
        end

        S_READ: begin
          rsp_valid <= 1'b1;
          state     <= S_IDLE;
        end
      endcase
    end
  end

  // Staging register for the low halves
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= 32'd0;
    end else if (state == S_IDLE && req_valid && !error && staged_half) begin
      staging <= req_wdata;
    end
  end

  // Response data
  always_ff @(posedge clk) begin
    if (state == S_IDLE && req_valid) begin
      rsp_error <= error;
      rsp_rdata <= register_value;
    end else if (rule_access) begin
      rsp_rdata <= rule_word;
    end else if (state == S_CLASS) begin
      rsp_rdata <= class_map_rdata;
    end else if (state == S_READ) begin
      rsp_rdata <= table_word;
    end
  end

  // ==========================================================================
  // Rule table
  // ==========================================================================

  logic [5:0]         rule_number;
  logic               rule_write;
  logic [5:0]         lookup_number;
  logic [60:0]        lookup_word;
  logic [63:0][30:0]  rule_low;
  logic [63:0][28:0]  rule_high;

  assign rule_number = req_addr[8:3];
  assign rule_write  = rule_access & req_write;

  // Each descriptor word has its own clock gate. The enable bits are kept
  // apart in a register with a reset, which lets a core reset clear them
  // without a hold mux on every other field.
  genvar rule;

  for (rule = 0; rule < 64; rule++) begin : g_rule
    logic        low_clock;
    logic        high_clock;
    logic [30:0] low_word;
    logic [28:0] high_word;

    rex_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (rule_write & ~req_addr[2] & (rule_number == rule)),
      .test_enable (scan_en),
      .gclk        (low_clock)
    );

    rex_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (rule_write & req_addr[2] & (rule_number == rule)),
      .test_enable (scan_en),
      .gclk        (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_word <= req_wdata[30:0];
    end

    always_ff @(posedge high_clock) begin
      high_word <= req_wdata[28:0];
    end

    assign rule_low[rule]  = low_word;
    assign rule_high[rule] = high_word;
  end

  // Enable bits
  always_ff @(posedge clk) begin
    if (rst) begin
      rule_enable <= 64'd0;
    end else if (rule_write && !req_addr[2]) begin
      rule_enable[rule_number] <= req_wdata[31];
    end
  end

  // Register reads borrow the dispatch lookup for one cycle. This is safe
  // because the rule table is only accessed while no job is in the engine.
  assign lookup_number = rule_access ? rule_number : rule_index;

  // An AND-OR over decoded rule numbers keeps the select fanout per rule
  // instead of per index bit, which is both smaller and faster here.
  always_comb begin
    lookup_word = '0;
    for (int index = 0; index < 64; index++) begin
      if (lookup_number == 6'(index)) begin
        lookup_word = lookup_word | {rule_high[index], rule_enable[index], rule_low[index]};
      end
    end
  end

  assign rule_desc = {3'd0, lookup_word};

  assign rule_word = req_addr[2] ? rule_desc[63:32] : rule_desc[31:0];

  // ==========================================================================
  // Class map and table port
  // ==========================================================================

  assign class_map_index = req_addr[6:2];
  assign class_map_wdata = req_wdata;

  // Target and word address
  always_comb begin
    if (in_banks) begin
      tbl_target = {1'b0, req_addr[13:11]};
      tbl_addr   = req_addr[10:3];
    end else if (in_tag_table) begin
      tbl_target = TBL_TAGOP;
      tbl_addr   = req_addr[10:3];
    end else if (in_program) begin
      tbl_target = TBL_PROG;
      tbl_addr   = req_addr[9:2];
    end else begin
      tbl_target = TBL_WINDOW;
      tbl_addr   = req_addr[11:4];
    end
  end

  // Program words are 32 bits wide, other words take the staged low half
  assign tbl_wdata = {req_wdata, in_program ? req_wdata : staging};

  // Read-back of the half or quarter asked for
  logic [63:0] bank_word;

  assign bank_word = bank_rd[req_addr[13:11]];

  always_comb begin
    if (in_program) begin
      table_word = prog_rd;
    end else if (in_window) begin
      table_word = win_rd[32*req_addr[3:2] +: 32];
    end else if (in_tag_table) begin
      table_word = req_addr[2] ? tagop_rd[63:32] : tagop_rd[31:0];
    end else begin
      table_word = req_addr[2] ? bank_word[63:32] : bank_word[31:0];
    end
  end

endmodule
