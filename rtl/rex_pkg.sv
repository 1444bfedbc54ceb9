// ===========================================================================
// rex_pkg.sv
// Sizes, field layouts and status codes
// ===========================================================================

package rex_pkg;

  // Sizing
  localparam int LANES      = 3;
  localparam int CONTEXTS   = 2 * LANES;
  localparam int REQUESTERS = LANES + 2;
  localparam int BANKS      = 8;
  localparam int SLOTS      = 16;
  localparam int TAGS       = 16;
  localparam int CAPS       = 8;

  // Widths
  localparam int STATE_W  = 9;
  localparam int OFFSET_W = 10;
  localparam int SLOT_W   = 4;
  localparam int REQ_W    = 3;

  // Status codes
  localparam logic [3:0] ST_NO_MATCH       = 4'd0;
  localparam logic [3:0] ST_MATCH          = 4'd1;
  localparam logic [3:0] ST_BAD_LENGTH     = 4'd2;
  localparam logic [3:0] ST_BAD_RULE       = 4'd3;
  localparam logic [3:0] ST_SHORT          = 4'd4;
  localparam logic [3:0] ST_LONG           = 4'd5;
  localparam logic [3:0] ST_STACK_OVERFLOW = 4'd6;
  localparam logic [3:0] ST_STEP_LIMIT     = 4'd7;

  // Unset tag or capture value
  localparam logic [OFFSET_W-1:0] TAG_UNSET = 10'h3FF;

  // Rule descriptor, high word then low word
  typedef struct packed {
    logic [2:0]         zero;
    logic [7:0]         prog_start;
    logic [7:0]         tag_base;
    logic [4:0]         tags;
    logic [7:0]         copies;
    logic               enable;
    logic               backtrack;
    logic [2:0]         span;
    logic [STATE_W-1:0] tag_start;
    logic [STATE_W-1:0] rev_start;
    logic [STATE_W-1:0] fwd_start;
  } rule_t;

  // Transition entry
  typedef struct packed {
    logic [3:0]         zero;
    logic               tag_flag;
    logic               stop;
    logic               accept;
    logic [STATE_W-1:0] next;
  } entry_t;

  // Tag operation
  typedef struct packed {
    logic       valid;
    logic [3:0] dest;
    logic [4:0] source;
    logic       after;
    logic [4:0] zero;
  } tag_op_t;

  // Lane or capture start command, broadcast by dispatch
  typedef struct packed {
    logic [SLOT_W-1:0]   job;
    logic [SLOT_W-1:0]   second;
    logic [OFFSET_W-1:0] length;
    logic [2:0]          base;
    logic [STATE_W-1:0]  first_state;
    logic [STATE_W-1:0]  reverse_state;
    logic [7:0]          tag_base;
    logic [OFFSET_W-1:0] span_start;
    logic [OFFSET_W-1:0] span_end;
  } start_t;

  // Completion, dispatch to result
  typedef enum logic [1:0] {
    SRC_NONE      = 2'd0,
    SRC_CAPTURE0  = 2'd1,
    SRC_CAPTURE1  = 2'd2,
    SRC_BACKTRACK = 2'd3
  } tag_source_t;

  typedef struct packed {
    logic [SLOT_W-1:0]   job;
    logic [3:0]          status;
    logic [OFFSET_W-1:0] match_start;
    logic [OFFSET_W-1:0] match_end;
    tag_source_t         source;
    logic [4:0]          tags;
  } completion_t;

  // Table access targets of rex_cfg
  localparam logic [3:0] TBL_BANK0  = 4'd0;
  localparam logic [3:0] TBL_TAGOP  = 4'd8;
  localparam logic [3:0] TBL_PROG   = 4'd9;
  localparam logic [3:0] TBL_WINDOW = 4'd10;

endpackage
