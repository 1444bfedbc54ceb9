// ===========================================================================
// rex_result.sv
// Record formatting and the result stream
// ===========================================================================

module rex_result
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cmp_valid,
  input  completion_t cmp,

  input  logic        bad_valid,
  output logic        bad_ready,
  input  logic [3:0]  bad_status,
  input  logic [5:0]  bad_rule,
  input  logic [31:0] bad_flow,
  input  logic [15:0] bad_number,

  input  logic [SLOTS-1:0][5:0]  job_rule,
  input  logic [SLOTS-1:0][31:0] job_flow,
  input  logic [SLOTS-1:0][15:0] job_number,
  input  logic [SLOTS-1:0]       job_closed,
  input  logic [SLOTS-1:0]       job_short,
  input  logic [SLOTS-1:0]       job_long,

  input  logic [1:0][TAGS-1:0][OFFSET_W-1:0] cap_tags,
  output logic [1:0]                         cap_release,
  input  logic [CAPS-1:0][OFFSET_W-1:0]      bt_caps,
  output logic                               bt_release,

  output logic              free_valid,
  output logic [SLOT_W-1:0] free_slot,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,
  output logic        record_sent,
  output logic        error_sent,
  output logic        idle
);

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  completion_t [SLOTS-1:0] queue;
  logic [SLOT_W:0]         queue_write;
  logic [SLOT_W:0]         queue_read;
  logic                    queue_empty;
  completion_t             head;
  logic                    head_ready;
  logic                    take_head;

  assign queue_empty = queue_write == queue_read;
  assign head        = queue[queue_read[SLOT_W-1:0]];
  assign head_ready  = !queue_empty && job_closed[head.job];

  // Never overflows, because every entry holds a slot until it is sent
  always_ff @(posedge clk) begin
    if (cmp_valid) begin
      queue[queue_write[SLOT_W-1:0]] <= cmp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (cmp_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (take_head) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // Status from the job table
  logic [3:0] head_status;
  logic       head_match;

  always_comb begin
    if (job_short[head.job]) begin
      head_status = ST_SHORT;
    end else if (job_long[head.job]) begin
      head_status = ST_LONG;
    end else begin
      head_status = head.status;
    end
  end

  assign head_match = head_status == ST_MATCH;

  // ==========================================================================
  // Record selection
  // ==========================================================================

  logic [2:0] beat;
  logic       advance;
  logic       record_start;
  logic       take_bad;
  logic       prefer_bad;

  assign advance      = !res_valid || res_ready;
  assign record_start = advance && (!res_valid || res_last);

  // Malformed records and the queue take turns when both are waiting
  assign take_bad  = record_start && bad_valid && (!head_ready || prefer_bad);
  assign take_head = record_start && head_ready && !take_bad;
  assign bad_ready = take_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_bad <= 1'b0;
    end else if (take_bad) begin
      prefer_bad <= 1'b0;
    end else if (take_head) begin
      prefer_bad <= 1'b1;
    end
  end

  // First beat
  logic [63:0] first_beat;

  always_comb begin
    if (take_bad) begin
      first_beat = {1'b1, 5'd0, bad_status, bad_rule, bad_flow, bad_number};
    end else begin
      first_beat = {1'b1, 5'd0, head_status, job_rule[head.job], job_flow[head.job], job_number[head.job]};
    end
  end

  // Record in progress
  logic                record_bad;
  logic [SLOT_W-1:0]   record_slot;
  tag_source_t         record_source;
  logic [OFFSET_W-1:0] record_begin;
  logic [OFFSET_W-1:0] record_end;
  logic [4:0]          record_tags;
  logic [2:0]          final_beat;
  logic [4:0]          head_tags;

  // Capture beats only for a MATCH with tags
  assign head_tags = head_match ? head.tags : 5'd0;

  always_ff @(posedge clk) begin
    if (take_bad) begin
      record_bad   <= 1'b1;
      record_begin <= '0;
      record_end   <= '0;
      final_beat   <= 3'd1;
    end else if (take_head) begin
      record_bad    <= 1'b0;
      record_slot   <= head.job;
      record_source <= head.source;
      record_begin  <= head_match ? head.match_start : '0;
      record_end    <= head_match ? head.match_end : '0;
      record_tags   <= head_tags;
      final_beat    <= 3'd1 + 3'((head_tags + 5'd3) >> 2);
    end
  end

  // ==========================================================================
  // Later beats
  // ==========================================================================

  logic [TAGS-1:0][OFFSET_W-1:0] tag_value;
  logic [1:0]                    capture_index;
  logic [63:0]                   capture_beat;
  logic [63:0]                   next_beat;

  // Tag sources
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic [OFFSET_W-1:0] backtrack_value;

    // Backtracking has eight capture registers, higher tags read as unset
    if (tag < CAPS) begin : g_register
      assign backtrack_value = bt_caps[tag];
    end else begin : g_unset
      assign backtrack_value = TAG_UNSET;
    end

    always_comb begin
      if (record_source == SRC_BACKTRACK) begin
        tag_value[tag] = backtrack_value;
      end else if (record_source == SRC_CAPTURE1) begin
        tag_value[tag] = cap_tags[1][tag];
      end else begin
        tag_value[tag] = cap_tags[0][tag];
      end
    end
  end

  // Beat 2 + j carries tags 4j to 4j + 3
  assign capture_index = 2'(beat - 3'd1);

  always_comb begin
    capture_beat = '0;
    for (int field = 0; field < 4; field++) begin
      if (5'({capture_index, 2'(field)}) < record_tags) begin
        capture_beat[16*field +: OFFSET_W] = tag_value[{capture_index, 2'(field)}];
      end
    end
  end

  assign next_beat = beat == 3'd0 ? {38'd0, record_end, 6'd0, record_begin} : capture_beat;

  // ==========================================================================
  // Result stream
  // ==========================================================================

  logic more_beats;
  logic record_done;

  assign more_beats  = res_valid && res_ready && !res_last;
  assign record_done = res_valid && res_ready && res_last;

  // The status is taken from the first beat, which holds it for as long as
  // the record is offered.
  logic [3:0] first_status;
  logic       record_error;

  assign first_status = res_data[57:54];

  always_ff @(posedge clk) begin
    if (res_valid && res_data[63]) begin
      record_error <= first_status >= ST_BAD_LENGTH && first_status <= ST_STEP_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      beat      <= '0;
    end else if (advance) begin
      res_valid <= take_bad || take_head || (res_valid && !res_last);
      if (record_start) begin
        beat <= '0;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  // A record has at least two beats, so the first is never the last
  always_ff @(posedge clk) begin
    if (take_bad || take_head) begin
      res_data <= first_beat;
    end else if (more_beats) begin
      res_data <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_last <= 1'b0;
    end else if (take_bad || take_head) begin
      res_last <= 1'b0;
    end else if (more_beats) begin
      res_last <= beat + 1'b1 == final_beat;
    end
  end

  // ==========================================================================
  // Completion pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid  <= 1'b0;
      cap_release <= '0;
      bt_release  <= 1'b0;
      record_sent <= 1'b0;
      error_sent  <= 1'b0;
    end else begin
      free_valid     <= record_done && !record_bad;
      cap_release[0] <= record_done && !record_bad && record_source == SRC_CAPTURE0;
      cap_release[1] <= record_done && !record_bad && record_source == SRC_CAPTURE1;
      bt_release     <= record_done && !record_bad && record_source == SRC_BACKTRACK;
      record_sent    <= record_done;
      error_sent     <= record_done && record_error;
    end
  end

  always_ff @(posedge clk) begin
    if (record_done) begin
      free_slot <= record_slot;
    end
  end

  assign idle = queue_empty && !res_valid && !record_sent;

endmodule
