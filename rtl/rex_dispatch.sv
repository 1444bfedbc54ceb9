// ===========================================================================
// rex_dispatch.sv
// Job queue, bank reservation and start commands
// ===========================================================================

module rex_dispatch
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  age_limit,
  output logic        phase,

  output logic [5:0]  rule_index,
  input  rule_t       rule_desc,

  input  logic [SLOTS-1:0][SLOT_W-1:0]   job_second,
  input  logic [SLOTS-1:0][OFFSET_W-1:0] job_length,
  input  logic [SLOTS-1:0][OFFSET_W-1:0] job_avail,
  input  logic [SLOTS-1:0]               job_closed,
  input  logic              new_job_valid,
  input  logic [SLOT_W-1:0] new_job_slot,
  input  logic [5:0]        new_job_rule,

  output start_t                cmd,
  output logic [CONTEXTS-1:0]   lane_start,
  input  logic [CONTEXTS-1:0]   lane_done,
  input  logic [CONTEXTS-1:0]   lane_matched,
  input  logic [CONTEXTS-1:0][OFFSET_W-1:0] lane_match_start,
  input  logic [CONTEXTS-1:0][OFFSET_W-1:0] lane_match_end,
  output logic [CONTEXTS-1:0]   lane_ack,
  output logic [1:0]            cap_start,
  input  logic [1:0]            cap_done,
  output logic [1:0]            cap_ack,
  output logic                  bt_start,
  input  logic                  bt_done,
  input  logic [3:0]            bt_status,
  input  logic [OFFSET_W-1:0]   bt_match_start,
  input  logic [OFFSET_W-1:0]   bt_match_end,
  output logic                  bt_ack,

  output logic [1:0][BANKS-1:0]            own_valid,
  output logic [1:0][BANKS-1:0][REQ_W-1:0] own_req,

  output logic        cmp_valid,
  output completion_t cmp
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int PAIRS     = SLOTS * (SLOTS - 1) / 2;
  localparam int SOURCES   = CONTEXTS + 3;
  localparam int REQ_CODES = 1 << REQ_W;

  // Bit of the age triangle that is set while slot first arrived before slot
  // second, for first < second
  function automatic int pair_index(input int first, input int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Candidates that no other candidate arrived before
  function automatic logic [SLOTS-1:0] oldest(
    input logic [SLOTS-1:0]             candidates,
    input logic [SLOTS-1:0][SLOTS-1:0]  order
  );
    logic [SLOTS-1:0] result;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result[slot] = candidates[slot] && !(|(candidates & order[slot]));
    end
    return result;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Arrival
  logic              arrival_valid;
  logic [SLOT_W-1:0] arrival_slot;
  logic [5:0]        arrival_rule;
  logic [SLOTS-1:0]  arrival;

  // Descriptor fields and match of each slot
  logic [SLOTS-1:0][7:0]          slot_copies;
  logic [SLOTS-1:0][2:0]          slot_span;
  logic [SLOTS-1:0][4:0]          slot_tags;
  logic [SLOTS-1:0][STATE_W-1:0]  slot_first;
  logic [SLOTS-1:0][STATE_W-1:0]  slot_reverse;
  logic [SLOTS-1:0][STATE_W-1:0]  slot_tag_start;
  logic [SLOTS-1:0][7:0]          slot_tag_base;
  logic [SLOTS-1:0][OFFSET_W-1:0] slot_match_start;
  logic [SLOTS-1:0][OFFSET_W-1:0] slot_match_end;

  // Queue state
  logic [SLOTS-1:0]            wait_scan;
  logic [SLOTS-1:0]            wait_capture;
  logic [SLOTS-1:0]            wait_backtrack;
  logic [PAIRS-1:0]            age;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [3:0]                  age_count;

  // Units
  logic [CONTEXTS-1:0]              context_busy;
  logic [CONTEXTS-1:0][SLOT_W-1:0]  context_job;
  logic [1:0]                       capture_running;
  logic [1:0]                       capture_holding;
  logic [1:0][SLOT_W-1:0]           capture_job;
  logic                             backtrack_running;
  logic                             backtrack_holding;
  logic [SLOT_W-1:0]                backtrack_job;

  // Search
  logic [1:0][BANKS-1:0][BANKS-1:0] run_free;
  logic [SLOTS-1:0][1:0]            fit;
  logic [1:0]                       context_free;
  logic [1:0]                       capture_free;
  logic                             backtrack_free;
  logic [SLOTS-1:0]                 bank_ready;
  logic [SLOTS-1:0]                 bank_oldest;
  logic [SLOTS-1:0]                 bank_allowed;
  logic [SLOTS-1:0]                 bank_pick;
  logic [SLOTS-1:0]                 backtrack_ready;
  logic [SLOTS-1:0]                 backtrack_pick;
  logic                             limit_reached;
  logic                             backtrack_go;

  // Selection
  logic             select_valid;
  logic             select_backtrack;
  logic [SLOTS-1:0] select_slot;

  // Issue
  logic [SLOT_W-1:0]        issue_slot;
  logic [7:0]               issue_copies;
  logic [2:0]               issue_span;
  logic [STATE_W-1:0]       issue_first;
  logic [STATE_W-1:0]       issue_reverse;
  logic [STATE_W-1:0]       issue_tag_start;
  logic [7:0]               issue_tag_base;
  logic [OFFSET_W-1:0]      issue_match_start;
  logic [OFFSET_W-1:0]      issue_match_end;
  logic [SLOT_W-1:0]        issue_second;
  logic [OFFSET_W-1:0]      issue_length;
  logic [OFFSET_W-1:0]      issue_avail;
  logic                     issue_capture;
  logic                     issue_bank;
  logic                     issue_scan;
  logic                     issue_oldest;
  logic [1:0][BANKS-1:0]    issue_bases;
  logic [1:0][BANKS-1:0]    first_base;
  logic [BANKS-1:0]         span_mask;
  logic [1:0][BANKS-1:0]    parity_need;
  logic [BANKS-1:0]         issue_lowest;
  logic [1:0]               unit_free;
  logic [1:0]               parity_ok;
  logic                     issue_parity;
  logic [2:0]               issue_base;
  logic [BANKS-1:0]         issue_need;
  logic [REQ_W-1:0]         issue_lane;
  logic [REQ_W-1:0]         issue_requester;
  logic [CONTEXTS-1:0]      issue_context;
  start_t                   issue_command;
  logic [SLOTS-1:0]         issue_clear;

  // Bank release, per parity and requester code
  logic [1:0][REQ_CODES-1:0] releasing;

  // Finish arbitration
  logic [SOURCES-1:0] finish_request;
  logic [SOURCES-1:0] finish_grant;

  // Finish routing, in the ack cycle
  logic                lane_acked;
  logic                capture_acked;
  logic [SLOT_W-1:0]   finish_slot;
  logic [SLOTS-1:0]    finish_onehot;
  logic [4:0]          finish_tags;
  logic                lane_hit;
  logic [OFFSET_W-1:0] lane_first;
  logic [OFFSET_W-1:0] lane_last;
  logic                to_capture;
  logic [SLOTS-1:0]    capture_enter;
  completion_t         finish_record;

  // ==========================================================================
  // Cycle parity
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ==========================================================================
  // Arrival and descriptor lookup
  // ==========================================================================

  // The rule is registered first, so the rule table read starts from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= new_job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (new_job_valid) begin
      arrival_slot <= new_job_slot;
      arrival_rule <= new_job_rule;
    end
  end

  assign rule_index = arrival_rule;

  always_comb begin
    arrival = '0;
    arrival[arrival_slot] = arrival_valid;
  end

  // Descriptor fields
  // A backtracking job keeps prog_start where a scan job keeps fwd_start.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (arrival[slot]) begin
        slot_copies[slot]    <= rule_desc.copies;
        slot_span[slot]      <= rule_desc.span;
        slot_tags[slot]      <= rule_desc.tags;
        slot_reverse[slot]   <= rule_desc.rev_start;
        slot_tag_start[slot] <= rule_desc.tag_start;
        slot_tag_base[slot]  <= rule_desc.tag_base;
        if (rule_desc.backtrack) begin
          slot_first[slot] <= {1'b0, rule_desc.prog_start};
        end else begin
          slot_first[slot] <= rule_desc.fwd_start;
        end
      end
    end
  end

  // Match of a job waiting for capture
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (capture_enter[slot]) begin
        slot_match_start[slot] <= lane_first;
        slot_match_end[slot]   <= lane_last;
      end
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  assign issue_clear = select_valid ? select_slot : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_scan      <= '0;
      wait_capture   <= '0;
      wait_backtrack <= '0;
    end else begin
      wait_scan      <= (wait_scan & ~issue_clear) | (arrival & {SLOTS{!rule_desc.backtrack}});
      wait_capture   <= (wait_capture & ~issue_clear) | capture_enter;
      wait_backtrack <= (wait_backtrack & ~issue_clear) | (arrival & {SLOTS{rule_desc.backtrack}});
    end
  end

  // Arrival order
  // A new job is made younger than every other slot. Pairs with a free slot
  // hold stale values, which are rewritten when that slot is taken again.
  always_ff @(posedge clk) begin
    for (int first = 0; first < SLOTS; first++) begin
      for (int second = first + 1; second < SLOTS; second++) begin
        if (arrival[second]) begin
          age[pair_index(first, second)] <= 1'b1;
        end else if (arrival[first]) begin
          age[pair_index(first, second)] <= 1'b0;
        end
      end
    end
  end

  // Rows of the packed 2-D arrays are built and read through locals, because
  // Icarus takes a variable index only in the last dimension.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [SLOTS-1:0] earlier;
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot) begin
          earlier[other] = age[pair_index(other, slot)];
        end else if (other > slot) begin
          earlier[other] = !age[pair_index(slot, other)];
        end else begin
          earlier[other] = 1'b0;
        end
      end
      older[slot] = earlier;
    end
  end

  // ==========================================================================
  // Search
  // ==========================================================================

  // Free runs of banks per parity, from each base over 1 to 8 banks
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [BANKS-1:0]            owned;
      logic [BANKS-1:0][BANKS-1:0] runs;
      owned = own_valid[parity];
      for (int base = 0; base < BANKS; base++) begin
        logic             run;
        logic [BANKS-1:0] lengths;
        run = 1'b1;
        for (int length = 0; length < BANKS; length++) begin
          run = run && !owned[(base + length) % BANKS];
          lengths[length] = run;
        end
        runs[base] = lengths;
      end
      run_free[parity] = runs;
    end
  end

  // Copies of each waiting job that fit
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [7:0] copies;
      logic [1:0] fits;
      copies = slot_copies[slot];
      for (int parity = 0; parity < 2; parity++) begin
        logic [BANKS-1:0][BANKS-1:0] runs;
        logic [BANKS-1:0]            bases;
        runs = run_free[parity];
        for (int base = 0; base < BANKS; base++) begin
          logic [BANKS-1:0] lengths;
          lengths = runs[base];
          bases[base] = copies[base] && lengths[slot_span[slot]];
        end
        fits[parity] = |bases;
      end
      fit[slot] = fits;
    end
  end

  // Free units
  always_comb begin
    context_free = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        context_free[parity] = context_free[parity] || !context_busy[2*lane + parity];
      end
    end
  end

  assign capture_free   = ~capture_running & ~capture_holding;
  assign backtrack_free = !backtrack_running && !backtrack_holding;

  // Eligible jobs
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      bank_ready[slot] = (wait_scan[slot] && |(fit[slot] & context_free))
                      || (wait_capture[slot] && |(fit[slot] & capture_free));
    end
  end

  // Aging
  // Jobs waiting for a capture unit take part, so a capture whose banks stay
  // busy is not starved by new scans either.
  assign bank_oldest   = oldest(wait_scan | wait_capture, older);
  assign limit_reached = age_count >= age_limit;
  assign bank_allowed  = limit_reached ? (bank_ready & bank_oldest) : bank_ready;
  assign bank_pick     = oldest(bank_allowed, older);

  // Backtracking
  assign backtrack_ready = wait_backtrack & job_closed;
  assign backtrack_pick  = oldest(backtrack_ready, older);
  assign backtrack_go    = backtrack_free && |backtrack_ready;

  // Selection
  // The search is skipped in the issue cycle, because it cannot yet see the
  // banks and unit of the start being issued.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= !select_valid && (backtrack_go || |bank_allowed);
    end
  end

  always_ff @(posedge clk) begin
    select_backtrack <= backtrack_go;
    select_slot      <= backtrack_go ? backtrack_pick : bank_pick;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Fields of the selected job
  always_comb begin
    issue_slot        = '0;
    issue_copies      = '0;
    issue_span        = '0;
    issue_first       = '0;
    issue_reverse     = '0;
    issue_tag_start   = '0;
    issue_tag_base    = '0;
    issue_match_start = '0;
    issue_match_end   = '0;
    issue_second      = '0;
    issue_length      = '0;
    issue_avail       = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (select_slot[slot]) begin
        issue_slot        |= SLOT_W'(slot);
        issue_copies      |= slot_copies[slot];
        issue_span        |= slot_span[slot];
        issue_first       |= slot_first[slot];
        issue_reverse     |= slot_reverse[slot];
        issue_tag_start   |= slot_tag_start[slot];
        issue_tag_base    |= slot_tag_base[slot];
        issue_match_start |= slot_match_start[slot];
        issue_match_end   |= slot_match_end[slot];
        issue_second      |= job_second[slot];
        issue_length      |= job_length[slot];
        issue_avail       |= job_avail[slot];
      end
    end
  end

  assign issue_capture = |(select_slot & wait_capture);
  assign issue_bank    = select_valid && !select_backtrack;
  assign issue_scan    = issue_bank && !issue_capture;
  assign issue_oldest  = |(select_slot & bank_oldest);

  // Parity and base
  // Banks and units only become free between search and issue, so the
  // selected job still fits in at least one parity.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [BANKS-1:0][BANKS-1:0] runs;
      logic [BANKS-1:0]            bases;
      runs = run_free[parity];
      for (int base = 0; base < BANKS; base++) begin
        logic [BANKS-1:0] lengths;
        lengths = runs[base];
        bases[base] = issue_copies[base] && lengths[issue_span];
      end
      issue_bases[parity] = bases;
    end
  end

  assign unit_free    = issue_capture ? capture_free : context_free;
  assign parity_ok[0] = |issue_bases[0] && unit_free[0];
  assign parity_ok[1] = |issue_bases[1] && unit_free[1];
  assign issue_parity = !parity_ok[0];

  // Lowest fitting base and its banks, worked out for both parities before
  // the parity is known to keep the issue path short
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic             lower;
      logic [BANKS-1:0] bases;
      logic [BANKS-1:0] lowest;
      lower = 1'b0;
      bases = issue_bases[parity];
      for (int base = 0; base < BANKS; base++) begin
        lowest[base] = bases[base] && !lower;
        lower = lower || bases[base];
      end
      first_base[parity] = lowest;
    end
  end

  always_comb begin
    for (int offset = 0; offset < BANKS; offset++) begin
      span_mask[offset] = 3'(offset) <= issue_span;
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [BANKS-1:0] lowest;
      logic [BANKS-1:0] need;
      lowest = first_base[parity];
      for (int bank = 0; bank < BANKS; bank++) begin
        need[bank] = 1'b0;
        for (int base = 0; base < BANKS; base++) begin
          need[bank] |= lowest[base] && span_mask[(bank - base + BANKS) % BANKS];
        end
      end
      parity_need[parity] = need;
    end
  end

  assign issue_need   = parity_need[issue_parity];
  assign issue_lowest = first_base[issue_parity];

  always_comb begin
    issue_base = '0;
    for (int base = 0; base < BANKS; base++) begin
      if (issue_lowest[base]) begin
        issue_base |= 3'(base);
      end
    end
  end

  // Lowest free lane context of that parity
  always_comb begin
    issue_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!context_busy[2*lane + issue_parity]) begin
        issue_lane = REQ_W'(lane);
      end
    end
  end

  assign issue_requester = issue_capture ? REQ_W'(LANES + issue_parity) : issue_lane;

  always_comb begin
    issue_context = '0;
    issue_context[2*issue_lane + issue_parity] = issue_scan;
  end

  // Command
  always_comb begin
    issue_command               = '0;
    issue_command.job           = issue_slot;
    issue_command.second        = issue_second;
    issue_command.length        = select_backtrack ? issue_avail : issue_length;
    issue_command.base          = issue_base;
    issue_command.first_state   = issue_capture ? issue_tag_start : issue_first;
    issue_command.reverse_state = issue_reverse;
    issue_command.tag_base      = issue_tag_base;
    issue_command.span_start    = issue_match_start;
    issue_command.span_end      = issue_match_end;
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      cmd <= issue_command;
    end
  end

  // Start pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_start <= '0;
      cap_start  <= '0;
      bt_start   <= 1'b0;
    end else begin
      lane_start   <= issue_context;
      cap_start[0] <= issue_bank && issue_capture && !issue_parity;
      cap_start[1] <= issue_bank && issue_capture && issue_parity;
      bt_start     <= select_valid && select_backtrack;
    end
  end

  // Age count
  // Once the count reaches the limit only the oldest job is selected, so the
  // count stays within four bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      age_count <= '0;
    end else if (issue_bank) begin
      if (issue_oldest) begin
        age_count <= '0;
      end else begin
        age_count <= age_count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Bank reservations
  // ==========================================================================

  // Requesters whose done is up, by parity and requester code
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [REQ_CODES-1:0] codes;
      codes = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        codes[lane] = lane_done[2*lane + parity] && context_busy[2*lane + parity];
      end
      codes[LANES + parity] = cap_done[parity] && capture_running[parity];
      releasing[parity] = codes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        logic [BANKS-1:0]            valid;
        logic [BANKS-1:0][REQ_W-1:0] owners;
        logic [REQ_CODES-1:0]        released;
        valid = own_valid[parity];
        owners = own_req[parity];
        released = releasing[parity];
        for (int bank = 0; bank < BANKS; bank++) begin
          if (issue_bank && issue_parity == parity[0] && issue_need[bank]) begin
            valid[bank] = 1'b1;
          end else if (released[owners[bank]]) begin
            valid[bank] = 1'b0;
          end
        end
        own_valid[parity] <= valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      logic [BANKS-1:0][REQ_W-1:0] owners;
      owners = own_req[parity];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (issue_bank && issue_parity == parity[0] && issue_need[bank]) begin
          owners[bank] = issue_requester;
        end
      end
      own_req[parity] <= owners;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  // Lane contexts
  always_ff @(posedge clk) begin
    if (rst) begin
      context_busy <= '0;
    end else begin
      context_busy <= (context_busy | issue_context) & ~finish_grant[CONTEXTS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CONTEXTS; index++) begin
      if (issue_context[index]) begin
        context_job[index] <= issue_slot;
      end
    end
  end

  // Capture units
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_running <= '0;
      capture_holding <= '0;
    end else begin
      for (int unit = 0; unit < 2; unit++) begin
        if (issue_bank && issue_capture && issue_parity == unit[0]) begin
          capture_running[unit] <= 1'b1;
        end else if (finish_grant[CONTEXTS + unit]) begin
          capture_running[unit] <= 1'b0;
        end

        if (finish_grant[CONTEXTS + unit]) begin
          capture_holding[unit] <= 1'b1;
        end else if (!cap_done[unit]) begin
          capture_holding[unit] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (issue_bank && issue_capture && issue_parity == unit[0]) begin
        capture_job[unit] <= issue_slot;
      end
    end
  end

  // Backtracking unit
  always_ff @(posedge clk) begin
    if (rst) begin
      backtrack_running <= 1'b0;
      backtrack_holding <= 1'b0;
    end else begin
      if (select_valid && select_backtrack) begin
        backtrack_running <= 1'b1;
      end else if (finish_grant[CONTEXTS + 2]) begin
        backtrack_running <= 1'b0;
      end

      if (finish_grant[CONTEXTS + 2]) begin
        backtrack_holding <= 1'b1;
      end else if (!bt_done) begin
        backtrack_holding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid && select_backtrack) begin
      backtrack_job <= issue_slot;
    end
  end

  // ==========================================================================
  // Finish arbitration
  // ==========================================================================

  assign finish_request = {bt_done && backtrack_running,
                           cap_done & capture_running,
                           lane_done & context_busy};

  // Lowest source first
  // Every request follows a start, starts come at most every second cycle
  // and one request is granted per cycle, so a fixed priority starves none.
  assign finish_grant = finish_request & (~finish_request + SOURCES'(1));

  // Acks, one cycle after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ack <= '0;
      cap_ack  <= '0;
      bt_ack   <= 1'b0;
    end else begin
      lane_ack <= finish_grant[CONTEXTS-1:0];
      cap_ack  <= finish_grant[CONTEXTS +: 2];
      bt_ack   <= finish_grant[CONTEXTS + 2];
    end
  end

  // ==========================================================================
  // Finish routing
  // ==========================================================================

  // The sources hold their results through the ack cycle.
  assign lane_acked    = |lane_ack;
  assign capture_acked = |cap_ack;

  always_comb begin
    finish_slot = '0;
    lane_hit    = 1'b0;
    lane_first  = '0;
    lane_last   = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (lane_ack[index]) begin
        finish_slot |= context_job[index];
        lane_hit    |= lane_matched[index];
        lane_first  |= lane_match_start[index];
        lane_last   |= lane_match_end[index];
      end
    end
    for (int unit = 0; unit < 2; unit++) begin
      if (cap_ack[unit]) begin
        finish_slot |= capture_job[unit];
      end
    end
    if (bt_ack) begin
      finish_slot |= backtrack_job;
    end
  end

  always_comb begin
    finish_onehot = '0;
    finish_onehot[finish_slot] = 1'b1;
  end

  assign finish_tags   = slot_tags[finish_slot];
  assign to_capture    = lane_acked && lane_hit && finish_tags != '0;
  assign capture_enter = to_capture ? finish_onehot : '0;

  // Completion record
  always_comb begin
    finish_record      = '0;
    finish_record.job  = finish_slot;
    finish_record.tags = finish_tags;
    if (lane_acked) begin
      finish_record.source = SRC_NONE;
      if (lane_hit) begin
        finish_record.status      = ST_MATCH;
        finish_record.match_start = lane_first;
        finish_record.match_end   = lane_last;
      end else begin
        finish_record.status      = ST_NO_MATCH;
      end
    end else if (capture_acked) begin
      finish_record.source      = tag_source_t'(cap_ack[1] ? SRC_CAPTURE1 : SRC_CAPTURE0);
      finish_record.status      = ST_MATCH;
      finish_record.match_start = slot_match_start[finish_slot];
      finish_record.match_end   = slot_match_end[finish_slot];
    end else begin
      finish_record.source      = SRC_BACKTRACK;
      finish_record.status      = bt_status;
      if (bt_status == ST_MATCH) begin
        finish_record.match_start = bt_match_start;
        finish_record.match_end   = bt_match_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= (lane_acked || capture_acked || bt_ack) && !to_capture;
    end
  end

  always_ff @(posedge clk) begin
    cmp <= finish_record;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst && issue_bank) begin
      assert (|parity_ok);
    end
  end

  // Descriptor bits that dispatch does not keep
  // verilator lint_off UNUSEDSIGNAL
  logic unused_desc;
  assign unused_desc = rule_desc.enable ^ (|rule_desc.zero);
  // verilator lint_on UNUSEDSIGNAL

endmodule
