// ===========================================================================
// rex_backtrack.sv
// Backtracking matcher for rules with backreferences
// ===========================================================================

module rex_backtrack
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] step_limit,

  input  start_t      cmd,
  input  logic        start,
  output logic        done,
  output logic [3:0]  status,
  output logic [OFFSET_W-1:0] match_start,
  output logic [OFFSET_W-1:0] match_end,
  input  logic        ack,
  input  logic        release_caps,
  output logic [CAPS-1:0][OFFSET_W-1:0] caps,

  output logic         win_req,
  output logic [7:0]   win_addr,
  input  logic         win_gnt,
  input  logic [127:0] win_rdata,

  input  logic        tbl_write,
  input  logic        tbl_read,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,

  output logic        prog_ce,
  output logic        prog_we,
  output logic [7:0]  prog_addr,
  output logic [31:0] prog_wd,
  input  logic [31:0] prog_rd,
  output logic        stack_ce,
  output logic        stack_we,
  output logic [7:0]  stack_addr,
  output logic [31:0] stack_wd,
  input  logic [31:0] stack_rd
);

  // ==========================================================================
  // Definitions
  // ==========================================================================

  // Opcodes
  localparam logic [3:0] OP_CHAR    = 4'd1;
  localparam logic [3:0] OP_RANGE   = 4'd2;
  localparam logic [3:0] OP_SPLIT   = 4'd3;
  localparam logic [3:0] OP_JMP     = 4'd4;
  localparam logic [3:0] OP_SAVE    = 4'd5;
  localparam logic [3:0] OP_BACKREF = 4'd6;
  localparam logic [3:0] OP_MATCH   = 4'd7;

  typedef enum logic [3:0] {
    S_IDLE,
    S_FETCH,
    S_EXECUTE,
    S_FAIL,
    S_POP,
    S_COMPARE,
    S_CHECK,
    S_REQUEST,
    S_FILL,
    S_DONE
  } search_state_t;

  search_state_t state;

  // Job
  logic [SLOT_W-1:0]   slot;
  logic [SLOT_W-1:0]   second;
  logic [OFFSET_W-1:0] length;
  logic [7:0]          program_start;

  // Search
  logic [OFFSET_W-1:0] start_offset;
  logic [OFFSET_W-1:0] next_offset;
  logic [7:0]          pc;
  logic [7:0]          next_pc;
  logic [OFFSET_W-1:0] pos;
  logic [15:0]         steps;
  logic [8:0]          depth;
  logic [8:0]          alternatives;
  logic [OFFSET_W-1:0] reference;
  logic [OFFSET_W-1:0] reference_end;
  logic                save;
  logic [2:0]          save_index;
  logic [OFFSET_W-1:0] save_value;
  logic                clear_captures;

  // Inputs and fields this unit does not use
  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{ack, cmd, prog_rd[27:17], stack_rd[30:18]};
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Window caches
  // ==========================================================================

  // Cache 0 follows pos, cache 1 the backreference source
  logic [1:0][127:0] cache_data;
  logic [1:0][4:0]   cache_word;
  logic [1:0]        cache_valid;
  logic [1:0]        hit;
  logic              fill_reference;
  logic              fill_then_compare;
  logic [4:0]        fill_word;
  logic [7:0]        pos_byte;
  logic [7:0]        reference_byte;
  logic [7:0]        byte_at_pos;
  logic [7:0]        byte_at_reference;

  assign hit[0] = cache_valid[0] & (cache_word[0] == pos[8:4]);
  assign hit[1] = cache_valid[1] & (cache_word[1] == reference[8:4]);

  assign pos_byte       = cache_data[0][8*pos[3:0] +: 8];
  assign reference_byte = cache_data[1][8*reference[3:0] +: 8];

  for (genvar index = 0; index < 2; index++) begin : g_cache
    logic         gated_clock;
    logic [127:0] line;

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      ((state == S_FILL) & (fill_reference == index[0])),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      line <= win_rdata;
    end

    assign cache_data[index] = line;
  end

  assign win_req = state == S_REQUEST;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [3:0] opcode;
  logic       at_end;
  logic       in_range;
  logic       stack_full;
  logic       limit_reached;
  logic       last_start;
  logic       skip_reference;
  logic       reference_done;
  logic       fetch;
  logic       push;
  logic       mismatch;
  logic       unwind;
  logic       restart;
  logic       finish;
  logic [3:0] finish_status;

  assign opcode = prog_rd[31:28];

  assign at_end        = pos == length;
  assign stack_full    = depth[8];
  assign limit_reached = steps == step_limit;
  assign next_offset   = start_offset + 10'd1;
  assign next_pc       = pc + 8'd1;

  assign in_range = (byte_at_pos >= prog_rd[7:0]) & (byte_at_pos <= prog_rd[15:8]);

  // An unset group or one that ends before it starts matches empty
  assign skip_reference = (reference == TAG_UNSET)
                        | (reference_end == TAG_UNSET)
                        | (reference_end < reference);
  assign reference_done = skip_reference | (reference == reference_end);

  // The byte at pos is in cache 0 before an instruction is fetched
  assign fetch = (state == S_FETCH) & ~limit_reached & (at_end | hit[0]);

  assign push = (state == S_EXECUTE)
              & ((opcode == OP_SPLIT) | (opcode == OP_SAVE))
              & ~stack_full;

  // Failed tests only steer the state. The position and program counter move
  // on regardless, because a failure reloads both from the stack or the next
  // start, and this keeps the byte compare off the datapath.
  always_comb begin
    mismatch = 1'b0;
    if (state == S_EXECUTE) begin
      case (opcode)
        OP_CHAR:    mismatch = at_end | (byte_at_pos != prog_rd[7:0]);
        OP_RANGE:   mismatch = at_end | (in_range == prog_rd[16]);
        OP_SPLIT,
        OP_JMP,
        OP_SAVE,
        OP_BACKREF,
        OP_MATCH:   mismatch = 1'b0;
        default:    mismatch = 1'b1;
      endcase
    end
    if (state == S_COMPARE) begin
      mismatch = ~reference_done & at_end;
    end
    if (state == S_CHECK) begin
      mismatch = byte_at_pos != byte_at_reference;
    end
  end

  // With no alternative left the restore entries need not be undone, because
  // the next start sets every capture register again.
  assign unwind  = (state == S_FAIL) & (alternatives != '0);
  assign restart = (state == S_FAIL) & (alternatives == '0) & ~last_start;

  // Job end
  always_comb begin
    finish        = 1'b0;
    finish_status = ST_NO_MATCH;
    if (state == S_IDLE && start && cmd.length == '0) begin
      finish = 1'b1;
    end
    if (state == S_FETCH && limit_reached) begin
      finish        = 1'b1;
      finish_status = ST_STEP_LIMIT;
    end
    if (state == S_EXECUTE && opcode == OP_MATCH) begin
      finish        = 1'b1;
      finish_status = ST_MATCH;
    end
    if (state == S_EXECUTE && (opcode == OP_SPLIT || opcode == OP_SAVE) && stack_full) begin
      finish        = 1'b1;
      finish_status = ST_STACK_OVERFLOW;
    end
    if (state == S_FAIL && alternatives == '0 && last_start) begin
      finish = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= S_IDLE;
      done        <= 1'b0;
      cache_valid <= 2'b00;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            cache_valid <= 2'b00;
            state       <= S_FETCH;
          end
        end

        S_FETCH: begin
          if (fetch) begin
            state <= S_EXECUTE;
          end else begin
            state <= S_REQUEST;
          end
        end

        S_EXECUTE: begin
          if (mismatch) begin
            state <= S_FAIL;
          end else if (opcode == OP_BACKREF) begin
            state <= S_COMPARE;
          end else begin
            state <= S_FETCH;
          end
        end

        S_FAIL: begin
          if (unwind) begin
            state <= S_POP;
          end else begin
            state <= S_FETCH;
          end
        end

        S_POP: begin
          if (!stack_rd[31]) begin
            state <= S_FETCH;
          end
        end

        S_COMPARE: begin
          if (reference_done) begin
            state <= S_FETCH;
          end else if (mismatch) begin
            state <= S_FAIL;
          end else if (!hit[0] || !hit[1]) begin
            state <= S_REQUEST;
          end else begin
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (mismatch) begin
            state <= S_FAIL;
          end else begin
            state <= S_COMPARE;
          end
        end

        S_REQUEST: begin
          if (win_gnt) begin
            state <= S_FILL;
          end
        end

        S_FILL: begin
          cache_valid[fill_reference] <= 1'b1;
          state <= search_state_t'(fill_then_compare ? S_COMPARE : S_FETCH);
        end

        S_DONE: begin
          if (release_caps) begin
            done  <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (finish) begin
        done  <= 1'b1;
        state <= S_DONE;
      end
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (finish) begin
      status      <= finish_status;
      match_start <= (finish_status == ST_MATCH) ? start_offset : '0;
      match_end   <= (finish_status == ST_MATCH) ? pos : '0;
    end
  end

  // Bytes under test, registered ahead of their compare
  always_ff @(posedge clk) begin
    if (state == S_FETCH || state == S_COMPARE) begin
      byte_at_pos <= pos_byte;
    end
    if (state == S_COMPARE) begin
      byte_at_reference <= reference_byte;
    end
  end

  // Last start, ready a cycle after the start offset moves
  always_ff @(posedge clk) begin
    last_start <= next_offset == length;
  end

  // Job fields
  always_ff @(posedge clk) begin
    if (state == S_IDLE && start) begin
      slot          <= cmd.job;
      second        <= cmd.second;
      length        <= cmd.length;
      program_start <= cmd.first_state[7:0];
    end
  end

  // Window request, the source before pos when both miss
  always_ff @(posedge clk) begin
    if (state == S_FETCH || state == S_COMPARE) begin
      fill_reference    <= (state == S_COMPARE) & ~hit[1];
      fill_then_compare <= state == S_COMPARE;
      if (state == S_COMPARE && !hit[1]) begin
        fill_word <= reference[8:4];
        win_addr  <= {reference[8] ? second : slot, reference[7:4]};
      end else begin
        fill_word <= pos[8:4];
        win_addr  <= {pos[8] ? second : slot, pos[7:4]};
      end
    end
    if (state == S_FILL) begin
      cache_word[fill_reference] <= fill_word;
    end
  end

  // Program counter and position
  always_ff @(posedge clk) begin
    if (state == S_IDLE && start) begin
      start_offset <= '0;
      pc           <= cmd.first_state[7:0];
      pos          <= '0;
    end else if (restart) begin
      start_offset <= next_offset;
      pc           <= program_start;
      pos          <= next_offset;
    end else if (state == S_EXECUTE) begin
      case (opcode)
        OP_CHAR,
        OP_RANGE: begin
          pc  <= next_pc;
          pos <= pos + 10'd1;
        end
        OP_SPLIT,
        OP_JMP: begin
          pc <= prog_rd[7:0];
        end
        OP_SAVE: begin
          pc <= next_pc;
        end
        default: begin
        end
      endcase
    end else if (state == S_COMPARE && reference_done) begin
      pc <= next_pc;
    end else if (state == S_CHECK) begin
      pos <= pos + 10'd1;
    end else if (state == S_POP && !stack_rd[31]) begin
      pc  <= stack_rd[17:10];
      pos <= stack_rd[OFFSET_W-1:0];
    end
  end

  // Backreference source
  always_ff @(posedge clk) begin
    if (state == S_EXECUTE) begin
      reference     <= caps[2*prog_rd[1:0]];
      reference_end <= caps[2*prog_rd[1:0]+1];
    end else if (state == S_CHECK) begin
      reference <= reference + 10'd1;
    end
  end

  // A SAVE writes its capture register one cycle late, to keep the decode of
  // the program memory output off the capture enables, and a new start clears
  // the captures one cycle late too. The next instruction that reads them
  // executes two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      save           <= 1'b0;
      clear_captures <= 1'b0;
    end else begin
      save           <= push & (opcode == OP_SAVE);
      clear_captures <= (state == S_IDLE && start) || restart;
    end
  end

  always_ff @(posedge clk) begin
    save_index <= prog_rd[2:0];
    save_value <= pos;
  end

  // Capture registers
  always_ff @(posedge clk) begin
    if (clear_captures) begin
      caps <= {CAPS{TAG_UNSET}};
    end else if (save) begin
      caps[save_index] <= save_value;
    end else if (state == S_POP && stack_rd[31]) begin
      caps[stack_rd[12:10]] <= stack_rd[OFFSET_W-1:0];
    end
  end

  // Step count
  always_ff @(posedge clk) begin
    if (state == S_IDLE && start) begin
      steps <= '0;
    end else if (fetch) begin
      steps <= steps + 16'd1;
    end
  end

  // Stack depth and open alternatives
  always_ff @(posedge clk) begin
    if ((state == S_IDLE && start) || restart) begin
      depth        <= '0;
      alternatives <= '0;
    end else if (push) begin
      depth <= depth + 9'd1;
      if (opcode == OP_SPLIT) begin
        alternatives <= alternatives + 9'd1;
      end
    end else if (unwind || (state == S_POP && stack_rd[31])) begin
      depth <= depth - 9'd1;
    end else if (state == S_POP) begin
      alternatives <= alternatives - 9'd1;
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // Table accesses come only while the unit is idle
  assign prog_ce   = tbl_write | tbl_read | fetch;
  assign prog_we   = tbl_write;
  assign prog_addr = (tbl_write | tbl_read) ? tbl_addr : pc;
  assign prog_wd   = tbl_wdata;

  // A restore entry on top reads the next entry at once
  assign stack_ce   = push | unwind | ((state == S_POP) & stack_rd[31]);
  assign stack_we   = push;
  assign stack_addr = push ? depth[7:0] : depth[7:0] - 8'd1;

  always_comb begin
    if (opcode == OP_SPLIT) begin
      stack_wd = {14'd0, prog_rd[15:8], pos};
    end else begin
      stack_wd = {1'b1, 18'd0, prog_rd[2:0], caps[prog_rd[2:0]]};
    end
  end

endmodule
