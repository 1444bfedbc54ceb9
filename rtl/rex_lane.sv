// ===========================================================================
// rex_lane.sv
// Scan lane, two interleaved DFA contexts
// ===========================================================================

module rex_lane
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        phase,

  input  start_t      cmd,
  input  logic [1:0]  start,
  output logic [1:0]  done,
  output logic [1:0]  matched,
  output logic [1:0][OFFSET_W-1:0] match_start,
  output logic [1:0][OFFSET_W-1:0] match_end,
  input  logic [1:0]  ack,

  input  logic [SLOTS-1:0][OFFSET_W-1:0] job_avail,
  input  logic [SLOTS-1:0]               job_closed,

  output logic [1:0]      cls_req,
  output logic [1:0][7:0] cls_req_addr,
  input  logic [1:0]      cls_gnt,
  input  logic [63:0]     cls_rdata,

  output logic        bank_en,
  output logic [2:0]  bank_sel,
  output logic [7:0]  bank_addr,
  input  logic [63:0] bank_rdata,

  output logic        step
);

  typedef enum logic [1:0] {
    MODE_IDLE    = 2'd0,
    MODE_FORWARD = 2'd1,
    MODE_REVERSE = 2'd2,
    MODE_DONE    = 2'd3
  } mode_t;

  // Word index within the job, byte offset / 16
  localparam int WORD_W = OFFSET_W - 4;

  // ==========================================================================
  // Issue and completion
  // ==========================================================================

  logic [1:0]      issue_ready;
  logic [1:0][2:0] issue_bank;
  logic [1:0][7:0] issue_addr;
  logic [1:0][1:0] issue_entry;
  logic            issued;
  logic [1:0]      entry_index;
  entry_t          entry;

  // Context 0 in even cycles, context 1 in odd cycles
  assign bank_en   = issue_ready[phase];
  assign bank_sel  = issue_bank[phase];
  assign bank_addr = issue_addr[phase];

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
    end else begin
      issued <= bank_en;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= issue_entry[phase];
  end

  // Entry select
  assign entry = bank_rdata[{entry_index, 4'h0} +: 16];

  assign step = issued;

  // First word of a starting job, shared by both contexts
  logic start_written;

  assign start_written = job_avail[cmd.job] != '0;

  // ==========================================================================
  // Contexts
  // ==========================================================================

  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context

    localparam logic PARITY = 1'(context_index);

    // Job
    mode_t                mode;
    logic [SLOT_W-1:0]    job;
    logic [SLOT_W-1:0]    second;
    logic [OFFSET_W-1:0]  length;
    logic [2:0]           base;
    logic [STATE_W-1:0]   reverse_state;

    // Scan
    logic [STATE_W-1:0]   state;
    logic [OFFSET_W-1:0]  position;
    logic                 ready;
    logic                 turning;
    logic                 match_found;
    logic [OFFSET_W-1:0]  end_offset;
    logic [OFFSET_W-1:0]  start_offset;
    logic [3:0]           end_class;

    // Window bounds around the position
    logic                 avail_here;
    logic                 avail_after;
    logic                 end_here;
    logic                 end_after;

    // Classes
    logic [3:0]           current_class;
    logic                 class_valid;
    logic [63:0]          class_word;
    logic                 word_valid;
    logic [63:0]          ahead_word;
    logic                 ahead_valid;

    // Class fetch
    logic                 fetch_request;
    logic [7:0]           fetch_addr;
    logic [WORD_W-1:0]    fetch_word;
    logic                 fetch_return;
    logic                 fetch_live;

    // ------------------------------------------------------------------------
    // Cycle roles
    // ------------------------------------------------------------------------

    logic own_cycle;
    logic completing;
    logic forward;
    logic scanning;

    assign own_cycle  = phase == PARITY;
    assign completing = issued & ~own_cycle;
    assign forward    = mode == MODE_FORWARD;
    assign scanning   = forward | (mode == MODE_REVERSE);

    // ------------------------------------------------------------------------
    // Position after this cycle
    // ------------------------------------------------------------------------

    logic [OFFSET_W-1:0] next_position;
    logic [WORD_W-1:0]   next_word;
    logic [WORD_W-1:0]   next_ahead;
    logic                crossing;
    logic [OFFSET_W-1:0] end_byte;

    always_comb begin
      if (!completing) begin
        next_position = position;
      end else if (forward) begin
        next_position = position + 1'b1;
      end else begin
        next_position = position - 1'b1;
      end
    end

    assign next_word  = next_position[OFFSET_W-1:4];
    assign next_ahead = forward ? next_word + 1'b1 : next_word - 1'b1;
    assign crossing   = completing & (forward ? (&position[3:0]) : (~|position[3:0]));

    // Reverse pass starts on the last byte of the match
    assign end_byte = end_offset - 1'b1;

    // ------------------------------------------------------------------------
    // Class supply
    // ------------------------------------------------------------------------

    logic        returning;
    logic        return_current;
    logic        return_ahead;
    logic [63:0] source_word;
    logic        source_valid;
    logic [3:0]  source_class;
    logic [3:0]  return_class;
    logic        next_class_valid;

    // Fetched word lands where the position needs it, else it is dropped
    assign returning      = fetch_return & fetch_live & scanning & ~turning;
    assign return_current = returning && fetch_word == next_word;
    assign return_ahead   = returning && fetch_word == next_ahead;

    assign source_word  = crossing ? ahead_word : class_word;
    assign source_valid = crossing ? ahead_valid : word_valid;
    assign source_class = source_word[{next_position[3:0], 2'b00} +: 4];
    assign return_class = cls_rdata[{next_position[3:0], 2'b00} +: 4];

    assign next_class_valid = return_current | (completing ? source_valid : class_valid);

    always_ff @(posedge clk) begin
      if (rst) begin
        class_valid <= 1'b0;
        word_valid  <= 1'b0;
        ahead_valid <= 1'b0;
      end else if (start[context_index]) begin
        class_valid <= 1'b0;
        word_valid  <= 1'b0;
        ahead_valid <= 1'b0;
      end else if (turning) begin
        class_valid <= 1'b1;
        word_valid  <= word_valid && end_byte[OFFSET_W-1:4] == position[OFFSET_W-1:4];
        ahead_valid <= 1'b0;
      end else begin
        class_valid <= next_class_valid;
        if (return_current) begin
          word_valid <= 1'b1;
        end else if (crossing) begin
          word_valid <= ahead_valid;
        end
        if (return_ahead) begin
          ahead_valid <= 1'b1;
        end else if (crossing) begin
          ahead_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (turning) begin
        current_class <= end_class;
      end else if (completing && source_valid) begin
        current_class <= source_class;
      end else if (return_current) begin
        current_class <= return_class;
      end
      if (return_current) begin
        class_word <= cls_rdata;
      end else if (crossing) begin
        class_word <= ahead_word;
      end
      if (return_ahead) begin
        ahead_word <= cls_rdata;
      end
    end

    // ------------------------------------------------------------------------
    // Bytes received
    // ------------------------------------------------------------------------

    logic [OFFSET_W-1:0] avail_now;
    logic                closed_now;
    logic [OFFSET_W-1:0] position_after;

    assign avail_now      = job_avail[job];
    assign closed_now     = job_closed[job];
    assign position_after = position + 1'b1;

    // Registered a cycle ahead of use. The position only moves after cycles
    // whose flags are never read, so the lag is safe.
    always_ff @(posedge clk) begin
      if (start[context_index]) begin
        avail_here  <= 1'b0;
        avail_after <= 1'b0;
        end_here    <= 1'b0;
        end_after   <= 1'b0;
      end else begin
        avail_here  <= position < avail_now;
        avail_after <= position_after < avail_now;
        end_here    <= closed_now && position == avail_now;
        end_after   <= position_after == length || (closed_now && position_after == avail_now);
      end
    end

    // ------------------------------------------------------------------------
    // Class fetch
    // ------------------------------------------------------------------------

    logic              at_edge;
    logic              need_current;
    logic              want;
    logic              written;
    logic              request;
    logic [WORD_W-1:0] word_now;
    logic [WORD_W-1:0] target;

    // The word of the position first, then the next one in scan order
    assign word_now     = position[OFFSET_W-1:4];
    assign at_edge      = forward ? (&position[3:0]) : (~|position[3:0]);
    assign need_current = ~word_valid & ~(class_valid & at_edge);
    assign want         = need_current | (~ahead_valid & (forward | (word_now != '0)));

    always_comb begin
      if (need_current) begin
        target = word_now;
      end else if (forward) begin
        target = word_now + 1'b1;
      end else begin
        target = word_now - 1'b1;
      end
    end

    // Forward words only once intake has written them
    assign written = ~forward | (avail_now > {target, 4'h0});

    always_comb begin
      request = 1'b0;
      if (!fetch_request && !fetch_return) begin
        if (start[context_index]) begin
          request = start_written;
        end else begin
          request = scanning & ~completing & ~turning & want & written;
        end
      end
    end

    // A request is never withdrawn, so one made for a finished job is held
    // until granted. Clearing fetch_live at a start drops its data.
    always_ff @(posedge clk) begin
      if (rst) begin
        fetch_request <= 1'b0;
        fetch_return  <= 1'b0;
        fetch_live    <= 1'b0;
      end else begin
        fetch_request <= fetch_request ? ~cls_gnt[context_index] : request;
        fetch_return  <= fetch_request & cls_gnt[context_index];
        fetch_live    <= request | (fetch_live & ~start[context_index]);
      end
    end

    always_ff @(posedge clk) begin
      if (request) begin
        if (start[context_index]) begin
          fetch_addr <= {cmd.job, 4'h0};
          fetch_word <= '0;
        end else begin
          fetch_addr <= {target[4] ? second : job, target[3:0]};
          fetch_word <= target;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Pass end and issue, decided the cycle before
    // ------------------------------------------------------------------------

    logic next_end;
    logic next_match;
    logic next_avail;
    logic finishing;

    always_comb begin
      if (forward) begin
        next_end = completing ? (entry.stop | end_after) : end_here;
      end else begin
        next_end = completing & (entry.stop | (position == '0));
      end
    end

    assign next_avail = completing ? avail_after : avail_here;

    // A forward match turns to the reverse pass, anything else finishes
    assign next_match = match_found | (completing & entry.accept);
    assign finishing  = ~own_cycle & scanning & next_end & ~(forward & next_match);

    always_ff @(posedge clk) begin
      if (rst) begin
        turning <= 1'b0;
        ready   <= 1'b0;
      end else begin
        turning <= ~own_cycle & forward & next_end & next_match;
        ready   <= ~own_cycle & scanning & ~next_end & next_class_valid & (~forward | next_avail);
      end
    end

    // ------------------------------------------------------------------------
    // Mode
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (rst) begin
        mode <= MODE_IDLE;
      end else if (start[context_index]) begin
        mode <= MODE_FORWARD;
      end else if (turning) begin
        mode <= MODE_REVERSE;
      end else if (finishing) begin
        mode <= MODE_DONE;
      end else if (mode == MODE_DONE && ack[context_index]) begin
        mode <= MODE_IDLE;
      end
    end

    // ------------------------------------------------------------------------
    // Job and DFA state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (start[context_index]) begin
        job           <= cmd.job;
        second        <= cmd.second;
        length        <= cmd.length;
        base          <= cmd.base;
        reverse_state <= cmd.reverse_state;
      end
    end

    always_ff @(posedge clk) begin
      if (completing) begin
        state <= entry.next;
      end else if (start[context_index]) begin
        state <= cmd.first_state;
      end else if (turning) begin
        state <= reverse_state;
      end
    end

    always_ff @(posedge clk) begin
      if (start[context_index]) begin
        position <= '0;
      end else if (turning) begin
        position <= end_byte;
      end else if (completing) begin
        position <= next_position;
      end
    end

    // ------------------------------------------------------------------------
    // Match
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (start[context_index]) begin
        match_found  <= 1'b0;
        end_offset   <= '0;
        start_offset <= '0;
      end else if (completing && entry.accept && forward) begin
        match_found  <= 1'b1;
        end_offset   <= next_position;
        end_class    <= current_class;
      end else if (completing && entry.accept) begin
        start_offset <= position;
      end else if (turning) begin
        start_offset <= end_offset;
      end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign done[context_index]         = mode == MODE_DONE;
    assign matched[context_index]      = match_found;
    assign match_start[context_index]  = start_offset;
    assign match_end[context_index]    = end_offset;
    assign cls_req[context_index]      = fetch_request;
    assign cls_req_addr[context_index] = fetch_addr;
    assign issue_ready[context_index]  = ready;
    assign issue_bank[context_index]   = base + state[STATE_W-1:6];
    assign issue_addr[context_index]   = {state[5:0], current_class[3:2]};
    assign issue_entry[context_index]  = current_class[1:0];

  end

  // Fields the lane does not use
  logic unused_fields;
  assign unused_fields = ^{cmd.tag_base, cmd.span_start, cmd.span_end, entry.tag_flag, entry.zero};

endmodule
