// ===========================================================================
// turn_wrappers.sv
// Lane turning term against its own-cycle mutant
// ===========================================================================

// Ports of rex_lane
`define LANE_PORTS                                                        \
  input  logic        clk,                                                \
  input  logic        rst,                                                \
  input  start_t      cmd,                                                \
  input  logic [1:0]  start,                                              \
  input  logic [1:0]  ack,                                                \
  input  logic [SLOTS-1:0][OFFSET_W-1:0] job_avail,                       \
  input  logic [SLOTS-1:0]               job_closed,                      \
  input  logic [1:0]      cls_gnt,                                        \
  input  logic [63:0]     cls_rdata,                                      \
  input  logic [63:0]     bank_rdata

// The mutant of lane 0 against rex_lane while the original never meets the
// case where the two differ, context 0 being forward in its own cycle with a
// pass end and a match. Both start from one state.
module turn_pair
  import rex_pkg::*;
(
  `LANE_PORTS,
  input  logic        phase
);
  logic [1:0]                gold_done, gate_done;
  logic [1:0]                gold_matched, gate_matched;
  logic [1:0][OFFSET_W-1:0]  gold_start, gate_start;
  logic [1:0][OFFSET_W-1:0]  gold_end, gate_end;
  logic [1:0]                gold_req, gate_req;
  logic [1:0][7:0]           gold_addr, gate_addr;
  logic                      gold_en, gate_en;
  logic [2:0]                gold_sel, gate_sel;
  logic [7:0]                gold_bank_addr, gate_bank_addr;
  logic                      gold_step, gate_step;

  rex_lane u_gold (
    .clk (clk), .rst (rst), .phase (phase), .cmd (cmd), .start (start),
    .done (gold_done), .matched (gold_matched), .match_start (gold_start),
    .match_end (gold_end), .ack (ack), .job_avail (job_avail), .job_closed (job_closed),
    .cls_req (gold_req), .cls_req_addr (gold_addr), .cls_gnt (cls_gnt), .cls_rdata (cls_rdata),
    .bank_en (gold_en), .bank_sel (gold_sel), .bank_addr (gold_bank_addr),
    .bank_rdata (bank_rdata), .step (gold_step));

  rex_lane_mutant u_gate (
    .clk (clk), .rst (rst), .phase (phase), .cmd (cmd), .start (start),
    .done (gate_done), .matched (gate_matched), .match_start (gate_start),
    .match_end (gate_end), .ack (ack), .job_avail (job_avail), .job_closed (job_closed),
    .cls_req (gate_req), .cls_req_addr (gate_addr), .cls_gnt (cls_gnt), .cls_rdata (cls_rdata),
    .bank_en (gate_en), .bank_sel (gate_sel), .bank_addr (gate_bank_addr),
    .bank_rdata (bank_rdata), .step (gate_step));

`define SAME(NAME) (u_gold.NAME == u_gate.NAME)

  logic same_state;
  logic same_outputs;
  logic own_turn;

  assign same_state = `SAME(issued)
    && `SAME(entry_index)
    && `SAME(g_context[0].mode)
    && `SAME(g_context[0].job)
    && `SAME(g_context[0].second)
    && `SAME(g_context[0].length)
    && `SAME(g_context[0].base)
    && `SAME(g_context[0].reverse_state)
    && `SAME(g_context[0].state)
    && `SAME(g_context[0].position)
    && `SAME(g_context[0].ready)
    && `SAME(g_context[0].turning)
    && `SAME(g_context[0].match_found)
    && `SAME(g_context[0].end_offset)
    && `SAME(g_context[0].start_offset)
    && `SAME(g_context[0].end_class)
    && `SAME(g_context[0].avail_here)
    && `SAME(g_context[0].avail_after)
    && `SAME(g_context[0].end_here)
    && `SAME(g_context[0].end_after)
    && `SAME(g_context[0].current_class)
    && `SAME(g_context[0].class_valid)
    && `SAME(g_context[0].class_word)
    && `SAME(g_context[0].word_valid)
    && `SAME(g_context[0].ahead_word)
    && `SAME(g_context[0].ahead_valid)
    && `SAME(g_context[0].fetch_request)
    && `SAME(g_context[0].fetch_addr)
    && `SAME(g_context[0].fetch_word)
    && `SAME(g_context[0].fetch_return)
    && `SAME(g_context[0].fetch_live)
    && `SAME(g_context[1].mode)
    && `SAME(g_context[1].job)
    && `SAME(g_context[1].second)
    && `SAME(g_context[1].length)
    && `SAME(g_context[1].base)
    && `SAME(g_context[1].reverse_state)
    && `SAME(g_context[1].state)
    && `SAME(g_context[1].position)
    && `SAME(g_context[1].ready)
    && `SAME(g_context[1].turning)
    && `SAME(g_context[1].match_found)
    && `SAME(g_context[1].end_offset)
    && `SAME(g_context[1].start_offset)
    && `SAME(g_context[1].end_class)
    && `SAME(g_context[1].avail_here)
    && `SAME(g_context[1].avail_after)
    && `SAME(g_context[1].end_here)
    && `SAME(g_context[1].end_after)
    && `SAME(g_context[1].current_class)
    && `SAME(g_context[1].class_valid)
    && `SAME(g_context[1].class_word)
    && `SAME(g_context[1].word_valid)
    && `SAME(g_context[1].ahead_word)
    && `SAME(g_context[1].ahead_valid)
    && `SAME(g_context[1].fetch_request)
    && `SAME(g_context[1].fetch_addr)
    && `SAME(g_context[1].fetch_word)
    && `SAME(g_context[1].fetch_return)
    && `SAME(g_context[1].fetch_live);

  assign same_outputs = gold_done == gate_done && gold_matched == gate_matched
      && gold_start == gate_start && gold_end == gate_end && gold_req == gate_req
      && gold_addr == gate_addr && gold_en == gate_en && gold_sel == gate_sel
      && gold_bank_addr == gate_bank_addr && gold_step == gate_step;

  assign own_turn = u_gold.g_context[0].own_cycle && u_gold.g_context[0].forward
      && u_gold.g_context[0].next_end && u_gold.g_context[0].next_match;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!own_turn);
    if (!started) begin
      assume (same_state);
    end
    assert (same_state);
    assert (same_outputs);
  end
endmodule

// rex_lane with the cycle parity of rex_dispatch, and the bytes received of
// context 0's job held to the facts of intake listed below. own_turn never
// rises in context 0.
module turn_env
  import rex_pkg::*;
(
  `LANE_PORTS
);
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  rex_lane u_lane (
    .clk (clk), .rst (rst), .phase (phase), .cmd (cmd), .start (start),
    .done (), .matched (), .match_start (), .match_end (), .ack (ack),
    .job_avail (job_avail), .job_closed (job_closed),
    .cls_req (), .cls_req_addr (), .cls_gnt (cls_gnt), .cls_rdata (cls_rdata),
    .bank_en (), .bank_sel (), .bank_addr (), .bank_rdata (bank_rdata), .step ());

  // Context 0
  logic                forward;
  logic [OFFSET_W-1:0] avail;
  logic                closed;
  logic [OFFSET_W-1:0] length;
  logic [OFFSET_W-1:0] position;
  logic                match_found;
  logic                own_turn;

  assign forward     = u_lane.g_context[0].forward;
  assign avail       = u_lane.g_context[0].avail_now;
  assign closed      = u_lane.g_context[0].closed_now;
  assign length      = u_lane.g_context[0].length;
  assign position    = u_lane.g_context[0].position;
  assign match_found = u_lane.g_context[0].match_found;
  assign own_turn    = u_lane.g_context[0].own_cycle && forward
      && u_lane.g_context[0].next_end && u_lane.g_context[0].next_match;

  // The job of the cycle before, if the same
  logic                kept;
  logic [OFFSET_W-1:0] last_avail;
  logic                last_closed;

  always_ff @(posedge clk) begin
    kept        <= !rst && forward && !start[0];
    last_avail  <= avail;
    last_closed <= closed;
  end

  // Dispatch starts a context only once the context is idle. Intake facts
  // for a job that holds its half-window: the bytes received never shrink
  // nor pass the stated length nor change once the job is closed, the job
  // stays closed, and it closes without new bytes only at its stated length.
  always_comb begin
    if (start[0]) begin
      assume (u_lane.g_context[0].mode == 2'd0);
      assume (job_avail[cmd.job] <= cmd.length);
    end
    if (forward) begin
      assume (avail <= length);
    end
    if (kept) begin
      assume (avail >= last_avail);
      assume (closed || !last_closed);
      assume (!last_closed || avail == last_avail);
      assume (!(closed && !last_closed && avail == last_avail) || avail == length);
    end
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (!own_turn);
      assert (!forward || position <= avail);
      assert (!(forward && !u_lane.g_context[0].turning && closed && position == avail)
              || position == 10'd0 && !match_found);
      assert (!(forward && match_found) || position != 10'd0);
      assert (!(forward && !u_lane.g_context[0].turning) || position < length || position == 10'd0);
    end
  end
endmodule
