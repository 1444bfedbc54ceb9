// ===========================================================================
// rex_capture.sv
// Capture unit, tagged DFA and sixteen tags
// ===========================================================================

module rex_capture
  import rex_pkg::*;
#(
  parameter int PARITY = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        phase,

  input  start_t      cmd,
  input  logic        start,
  output logic        done,
  input  logic        ack,
  input  logic        release_tags,
  output logic [TAGS-1:0][OFFSET_W-1:0] tags,

  output logic        cls_req,
  output logic [7:0]  cls_req_addr,
  input  logic        cls_gnt,
  input  logic [63:0] cls_rdata,

  output logic        bank_en,
  output logic [2:0]  bank_sel,
  output logic [7:0]  bank_addr,
  input  logic [63:0] bank_rdata,

  output logic        tagop_req,
  output logic [7:0]  tagop_addr,
  input  logic [63:0] tagop_rdata
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Tag operation as kept in the operation register
  typedef struct packed {
    logic       valid;
    logic [3:0] dest;
    logic [4:0] source;
    logic       after;
  } operation_t;

  // Job
  logic                busy;
  logic [SLOT_W-1:0]   job;
  logic [SLOT_W-1:0]   second;
  logic [2:0]          base;
  logic [7:0]          tag_base;
  logic [OFFSET_W-1:0] span_end;

  // DFA step
  logic                issue_cycle;
  logic                issue;
  logic                step_pending;
  logic [STATE_W-1:0]  state;
  logic [OFFSET_W-1:0] position;
  logic [OFFSET_W-1:0] next_position;
  logic [3:0]          byte_class;
  logic                class_ready;
  logic                class_load;
  entry_t              entry;
  logic                finished;

  // Class words, by word number parity
  logic [1:0][63:0]    class_word;
  logic [1:0]          class_clock;
  logic [1:0]          class_word_valid;
  logic [5:0]          fetch_word;
  logic                fetch_wanted;
  logic                fetch_return;
  logic                fetch_slot;

  // Tag operations
  logic                tag_read_due;
  logic [OFFSET_W-1:0] tag_position;
  logic                tag_word_due;
  logic [3:0][10:0]    operation_word;
  logic [OFFSET_W-1:0] operation_position;
  logic                operation_clock;
  logic                apply_low;
  logic                apply_high;
  operation_t          first_operation;
  operation_t          second_operation;
  logic [TAGS-1:0][OFFSET_W-1:0] tags_middle;
  logic [TAGS-1:0][OFFSET_W-1:0] tags_next;
  logic                tag_clock;

  // One tag operation: a 17:1 source mux and a 16-way write
  function automatic logic [TAGS-1:0][OFFSET_W-1:0] apply_operation(
    input logic [TAGS-1:0][OFFSET_W-1:0] current,
    input operation_t                    operation,
    input logic [OFFSET_W-1:0]           offset,
    input logic [OFFSET_W-1:0]           offset_after
  );
    logic [TAGS-1:0][OFFSET_W-1:0] result;
    logic [OFFSET_W-1:0]           value;
    if (!operation.source[4]) begin
      value = current[operation.source[3:0]];
    end else if (operation.source[3:0] == 4'd0) begin
      value = operation.after ? offset_after : offset;
    end else begin
      value = TAG_UNSET;
    end
    result = current;
    if (operation.valid) begin
      result[operation.dest] = value;
    end
    return result;
  endfunction

  // ==========================================================================
  // Job
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      job      <= cmd.job;
      second   <= cmd.second;
      base     <= cmd.base;
      tag_base <= cmd.tag_base;
      span_end <= cmd.span_end;
    end
  end

  // A unit finishes once every byte is stepped and every tag word applied.
  assign finished = busy
                 && position == span_end
                 && !step_pending
                 && !tag_read_due
                 && !tag_word_due
                 && !apply_low
                 && !apply_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finished) begin
        busy <= 1'b0;
      end

      if (finished) begin
        done <= 1'b1;
      end else if (release_tags) begin
        done <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Class prefetch
  // ==========================================================================

  // Word w is kept in buffer w[0]. The next word is fetched while the current
  // one is stepped, and no word is fetched past the span.
  assign fetch_wanted = busy
                     && !cls_req
                     && !fetch_return
                     && {fetch_word, 4'd0} < span_end
                     && !class_word_valid[fetch_word[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      cls_req      <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      if (cls_req && cls_gnt) begin
        cls_req <= 1'b0;
      end else if (fetch_wanted) begin
        cls_req <= 1'b1;
      end
      fetch_return <= cls_req && cls_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_word <= {1'b0, cmd.span_start[8:4]};
    end else if (cls_req && cls_gnt) begin
      fetch_word <= fetch_word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cls_req && cls_gnt) begin
      fetch_slot <= fetch_word[0];
    end
  end

  assign cls_req_addr = {fetch_word[4] ? second : job, fetch_word[3:0]};

  genvar slot;

  for (slot = 0; slot < 2; slot++) begin : g_class_word
    logic [63:0] word;

    rex_clock_gate u_class_clock_gate (
      .clk         (clk),
      .enable      (fetch_return && fetch_slot == slot),
      .test_enable (scan_en),
      .gclk        (class_clock[slot])
    );

    always_ff @(posedge class_clock[slot]) begin
      word <= cls_rdata;
    end

    assign class_word[slot] = word;
  end

  // A word is released when the class of its last byte is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      class_word_valid <= '0;
    end else if (start) begin
      class_word_valid <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (fetch_return && fetch_slot == index[0]) begin
          class_word_valid[index] <= 1'b1;
        end else if (class_load && next_position[4] == index[0] && next_position[3:0] == 4'hF) begin
          class_word_valid[index] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // DFA step
  // ==========================================================================

  // The class of the next byte is loaded in the cycle before the issue cycle,
  // so the bank address leaves straight from registers.
  assign issue_cycle   = phase == 1'(PARITY);
  assign issue         = issue_cycle && class_ready;
  assign next_position = step_pending ? position + OFFSET_W'(1) : position;
  assign class_load    = !issue_cycle
                      && busy
                      && next_position < span_end
                      && class_word_valid[next_position[4]];

  always_ff @(posedge clk) begin
    if (rst) begin
      class_ready <= 1'b0;
    end else begin
      class_ready <= class_load;
    end
  end

  logic [63:0] load_word;

  assign load_word = class_word[next_position[4]];

  always_ff @(posedge clk) begin
    if (class_load) begin
      byte_class <= load_word[4*next_position[3:0] +: 4];
    end
  end

  // Issue
  assign bank_en   = issue;
  assign bank_sel  = base + state[8:6];
  assign bank_addr = {state[5:0], byte_class[3:2]};

  // Response
  assign entry = bank_rdata[16*byte_class[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (rst) begin
      step_pending <= 1'b0;
    end else begin
      step_pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      state    <= cmd.first_state;
      position <= cmd.span_start;
    end else if (step_pending) begin
      state    <= entry.next;
      position <= next_position;
    end
  end

  // ==========================================================================
  // Tag word read
  // ==========================================================================

  // The entry's next state sits in the state register during the following
  // issue cycle, which is when the tag table is addressed.
  assign tagop_req  = issue_cycle && tag_read_due;
  assign tagop_addr = tag_base + state[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read_due <= 1'b0;
      tag_word_due <= 1'b0;
      apply_low    <= 1'b0;
      apply_high   <= 1'b0;
    end else begin
      tag_read_due <= step_pending && entry.tag_flag;
      tag_word_due <= tagop_req;
      apply_low    <= tag_word_due;
      apply_high   <= apply_low;
    end
  end

  always_ff @(posedge clk) begin
    if (step_pending) begin
      tag_position <= position;
    end
  end

  // Word registered before use
  // Operations 2 and 3 are applied in the cycle in which the next word may
  // arrive, which is why one register is enough.
  rex_clock_gate u_operation_clock_gate (
    .clk         (clk),
    .enable      (tag_word_due),
    .test_enable (scan_en),
    .gclk        (operation_clock)
  );

  always_ff @(posedge operation_clock) begin
    for (int index = 0; index < 4; index++) begin
      operation_word[index] <= tagop_rdata[16*index + 5 +: 11];
    end
    operation_position <= tag_position;
  end

  // ==========================================================================
  // Tags
  // ==========================================================================

  assign first_operation  = apply_high ? operation_word[2] : operation_word[0];
  assign second_operation = apply_high ? operation_word[3] : operation_word[1];

  assign tags_middle = apply_operation(tags, first_operation, operation_position, operation_position + OFFSET_W'(1));
  assign tags_next   = apply_operation(tags_middle, second_operation, operation_position, operation_position + OFFSET_W'(1));

  // Tags only change at a start and while operations apply.
  rex_clock_gate u_tag_clock_gate (
    .clk         (clk),
    .enable      (start || apply_low || apply_high),
    .test_enable (scan_en),
    .gclk        (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (start) begin
      tags <= {TAGS{TAG_UNSET}};
    end else begin
      tags <= tags_next;
    end
  end

  // ==========================================================================
  // Unused inputs
  // ==========================================================================

  // The unit is free once done falls, so the ack carries nothing it needs.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_inputs;
  assign unused_inputs = ack
                       ^ (|cmd.length)
                       ^ (|cmd.reverse_state)
                       ^ (|entry.zero)
                       ^ entry.accept
                       ^ entry.stop
                       ^ (|tagop_rdata[4:0])
                       ^ (|tagop_rdata[20:16])
                       ^ (|tagop_rdata[36:32])
                       ^ (|tagop_rdata[52:48]);
  // verilator lint_on UNUSEDSIGNAL

endmodule
