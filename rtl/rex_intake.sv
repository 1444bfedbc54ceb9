// ===========================================================================
// rex_intake.sv
// Job intake, header checks and half-window packing
// ===========================================================================

module rex_intake
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_first,
  input  logic [63:0] job_data,
  input  logic        job_last,

  input  logic [63:0]     rule_enable,
  output logic [3:0][7:0] lookup_byte,
  input  logic [3:0][3:0] lookup_class,

  output logic         win_write,
  output logic [7:0]   win_write_addr,
  output logic [127:0] win_write_data,
  output logic         cls_write,
  output logic [7:0]   cls_write_addr,
  output logic [63:0]  cls_write_data,

  output logic [SLOTS-1:0][SLOT_W-1:0]   job_second,
  output logic [SLOTS-1:0][OFFSET_W-1:0] job_length,
  output logic [SLOTS-1:0][5:0]          job_rule,
  output logic [SLOTS-1:0][31:0]         job_flow,
  output logic [SLOTS-1:0][15:0]         job_number,
  output logic [SLOTS-1:0][OFFSET_W-1:0] job_avail,
  output logic [SLOTS-1:0]               job_closed,
  output logic [SLOTS-1:0]               job_short,
  output logic [SLOTS-1:0]               job_long,

  output logic              new_job_valid,
  output logic [SLOT_W-1:0] new_job_slot,
  output logic [5:0]        new_job_rule,
  input  logic              free_valid,
  input  logic [SLOT_W-1:0] free_slot,

  output logic        bad_valid,
  input  logic        bad_ready,
  output logic [3:0]  bad_status,
  output logic [5:0]  bad_rule,
  output logic [31:0] bad_flow,
  output logic [15:0] bad_number,

  output logic        idle
);

  typedef enum logic [1:0] {
    FRAME_PAYLOAD = 2'd0,
    FRAME_BAD     = 2'd1,
    FRAME_LONG    = 2'd2
  } frame_mode_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Input buffer
  logic        expect_header;
  logic        buffer_valid;
  logic        buffer_header;
  logic        buffer_stray;
  logic        buffer_last;
  logic [63:0] buffer_data;
  logic        accept;
  logic        buffer_drain;

  // Framing of the job at the buffer exit
  frame_mode_t         frame_mode;
  logic [SLOT_W-1:0]   frame_slot;
  logic [SLOT_W-1:0]   frame_second;
  logic [OFFSET_W-1:0] frame_pos;
  logic [OFFSET_W-1:0] frame_left;

  // Beat under lookup
  logic                beat_valid;
  logic [63:0]         beat_data;
  logic [3:0]          beat_count;
  logic [OFFSET_W-1:0] beat_pos;
  logic [SLOT_W-1:0]   beat_slot;
  logic [SLOT_W-1:0]   beat_second;
  logic                beat_final;
  logic                beat_close;
  logic                beat_more;

  // Word packing and memory writes
  logic [15:0][7:0]    pack_byte;
  logic [15:0][3:0]    pack_class;
  logic                word_done;
  logic                write;
  logic [7:0]          write_addr;
  logic [SLOT_W-1:0]   write_slot;
  logic [OFFSET_W-1:0] write_avail;
  logic                write_close;

  // Next state
  logic        expect_next;
  logic        valid_next;
  logic        header_next;
  logic        stray_next;
  logic        last_next;
  frame_mode_t mode_next;
  logic        beat_valid_next;
  logic        beat_more_next;
  logic        bad_set;
  logic        leave_next;

  // Half-windows
  logic [SLOTS-1:0]  free_list;
  logic [SLOT_W:0]   free_count;
  logic [SLOTS-1:0]  free_rest;
  logic [SLOTS-1:0]  free_kept;
  logic [SLOTS-1:0]  free_taken;
  logic [SLOTS-1:0]  free_returned;
  logic [SLOT_W-1:0] first_free;
  logic [SLOT_W-1:0] second_free;
  logic              spare_next;

  // ==========================================================================
  // Header checks
  // ==========================================================================

  logic [5:0]          header_rule;
  logic [OFFSET_W-1:0] header_length;
  logic [31:0]         header_flow;
  logic [15:0]         header_number;
  logic                header_bad_length;
  logic                header_bad;
  logic                header_two;
  logic                header_fits;

  assign header_rule   = buffer_data[5:0];
  assign header_length = buffer_data[15:6];
  assign header_flow   = buffer_data[47:16];
  assign header_number = buffer_data[63:48];

  // Length first, then rule
  assign header_bad_length = header_length == '0 || header_length > 10'd512;
  assign header_bad        = header_bad_length || !rule_enable[header_rule];

  // A header with job_last carries no bytes and takes one half-window
  assign header_two  = !buffer_last && header_length > 10'd256;
  assign header_fits = header_two ? free_count >= 5'd2 : free_count != '0;

  // ==========================================================================
  // Buffer exit
  // ==========================================================================

  logic take_header;
  logic good_header;
  logic bad_header;
  logic body;
  logic take_payload;
  logic bad_drop;
  logic bad_end;
  logic long_drop;
  logic long_end;

  assign beat_more = beat_count > 4'd4;

  assign take_header = buffer_valid && buffer_header && (header_bad ? !bad_valid : header_fits);
  assign good_header = take_header && !header_bad;
  assign bad_header  = take_header && header_bad;

  assign body         = buffer_valid && !buffer_header && !buffer_stray;
  assign take_payload = body && frame_mode == FRAME_PAYLOAD && (!beat_valid || !beat_more);

  assign bad_drop = body && frame_mode == FRAME_BAD;
  assign bad_end  = bad_drop && buffer_last;

  // The job_last beat of a LONG job waits until the job's last word is written
  assign long_drop = body && frame_mode == FRAME_LONG && !buffer_last;
  assign long_end  = body && frame_mode == FRAME_LONG && buffer_last && !beat_valid && !write;

  assign buffer_drain = take_header || take_payload || bad_drop || long_drop || long_end || (buffer_valid && buffer_stray);

  // Payload beat against the stated length
  logic       payload_full;
  logic [3:0] payload_count;

  assign payload_full  = frame_left > 10'd8;
  assign payload_count = payload_full ? 4'd8 : frame_left[3:0];

  // ==========================================================================
  // Input buffer and job_ready
  // ==========================================================================

  assign accept = job_valid && job_ready;

  // A header without job_last opens a job, job_last closes it
  always_comb begin
    expect_next = expect_header;
    if (accept && expect_header) begin
      expect_next = !job_first || job_last;
    end else if (accept) begin
      expect_next = job_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header <= 1'b1;
      buffer_valid  <= 1'b0;
    end else begin
      expect_header <= expect_next;
      buffer_valid  <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_header <= expect_header && job_first;
      buffer_stray  <= expect_header && !job_first;
      buffer_last   <= job_last;
      buffer_data   <= job_data;
    end
  end

  // job_ready is a register, so it predicts from the next state whether the
  // beat then in the buffer surely leaves at the following edge. The header
  // prediction assumes two half-windows and ignores frees and bad_ready.
  assign valid_next      = accept || (buffer_valid && !buffer_drain);
  assign header_next     = accept ? expect_header && job_first : buffer_header;
  assign stray_next      = accept ? expect_header && !job_first : buffer_stray;
  assign last_next       = accept ? job_last : buffer_last;
  assign beat_valid_next = take_payload || (beat_valid && beat_more);
  assign beat_more_next  = take_payload && payload_count > 4'd4;

  always_comb begin
    if (header_next) begin
      leave_next = spare_next && !bad_valid && !bad_set;
    end else if (stray_next) begin
      leave_next = 1'b1;
    end else if (mode_next == FRAME_PAYLOAD) begin
      leave_next = !beat_valid_next || !beat_more_next;
    end else if (mode_next == FRAME_LONG) begin
      leave_next = !last_next || (!beat_valid_next && !word_done);
    end else begin
      leave_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= (!valid_next || leave_next) && (run || !expect_next);
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  always_comb begin
    mode_next = frame_mode;
    if (good_header) begin
      mode_next = FRAME_PAYLOAD;
    end else if (bad_header) begin
      mode_next = FRAME_BAD;
    end else if (take_payload && !payload_full && !buffer_last) begin
      mode_next = FRAME_LONG;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_mode <= FRAME_PAYLOAD;
    end else begin
      frame_mode <= mode_next;
    end
  end

  always_ff @(posedge clk) begin
    if (good_header) begin
      frame_slot   <= first_free;
      frame_second <= header_two ? second_free : first_free;
      frame_pos    <= '0;
      frame_left   <= header_length;
    end else if (take_payload) begin
      frame_pos  <= frame_pos + 10'd8;
      frame_left <= frame_left - 10'd8;
    end
  end

  // ==========================================================================
  // Half-window free list
  // ==========================================================================

  // Lowest set bit, by groups of four to keep the encoder shallow
  function automatic logic [SLOT_W-1:0] lowest_set(input logic [SLOTS-1:0] bits);
    logic [3:0] group_any;
    logic [1:0] group;
    logic [3:0] nibble;
    logic [1:0] position;

    for (int part = 0; part < 4; part++) begin
      group_any[part] = |bits[4*part +: 4];
    end

    casez (group_any)
      4'b???1: group = 2'd0;
      4'b??10: group = 2'd1;
      4'b?100: group = 2'd2;
      default: group = 2'd3;
    endcase

    nibble = bits[4*group +: 4];

    casez (nibble)
      4'b???1: position = 2'd0;
      4'b??10: position = 2'd1;
      4'b?100: position = 2'd2;
      default: position = 2'd3;
    endcase

    return {group, position};
  endfunction

  // Lowest free half-windows
  assign first_free  = lowest_set(free_list);
  assign free_rest   = free_list & ~(SLOTS'(1) << first_free);
  assign second_free = lowest_set(free_rest);

  always_comb begin
    free_taken = '0;
    if (good_header) begin
      free_taken[first_free] = 1'b1;
      if (header_two) begin
        free_taken[second_free] = 1'b1;
      end
    end
  end

  // A job of one half-window has its second equal to its slot
  always_comb begin
    free_returned = '0;
    if (free_valid) begin
      free_returned[free_slot]             = 1'b1;
      free_returned[job_second[free_slot]] = 1'b1;
    end
  end

  assign free_kept = free_list & ~free_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_list <= '1;
    end else begin
      free_list <= free_kept | free_returned;
    end
  end

  // The count keeps the fit checks and the job_ready prediction shallow
  logic [1:0] taken_count;
  logic [1:0] returned_count;

  assign taken_count    = good_header ? (header_two ? 2'd2 : 2'd1) : 2'd0;
  assign returned_count = free_valid ? (job_second[free_slot] == free_slot ? 2'd1 : 2'd2) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 5'(SLOTS);
    end else begin
      free_count <= free_count - 5'(taken_count) + 5'(returned_count);
    end
  end

  // At least two half-windows left after this edge's allocation
  always_comb begin
    if (!good_header) begin
      spare_next = free_count >= 5'd2;
    end else if (!header_two) begin
      spare_next = free_count >= 5'd3;
    end else begin
      spare_next = free_count >= 5'd4;
    end
  end

  // ==========================================================================
  // Job table
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (good_header) begin
      job_second[first_free] <= header_two ? second_free : first_free;
      job_length[first_free] <= header_length;
      job_rule[first_free]   <= header_rule;
      job_flow[first_free]   <= header_flow;
      job_number[first_free] <= header_number;
    end
  end

  // Slot flags are cleared when the slot is given out
  always_ff @(posedge clk) begin
    if (good_header) begin
      job_avail[first_free]  <= '0;
      job_closed[first_free] <= buffer_last;
      job_short[first_free]  <= buffer_last;
      job_long[first_free]   <= 1'b0;
    end

    if (take_payload && payload_full && buffer_last) begin
      job_short[frame_slot] <= 1'b1;
    end

    if (long_end) begin
      job_closed[frame_slot] <= 1'b1;
      job_long[frame_slot]   <= 1'b1;
    end

    // Available bytes change with the class write
    if (write) begin
      job_avail[write_slot] <= write_avail;
      if (write_close) begin
        job_closed[write_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_job_valid <= 1'b0;
    end else begin
      new_job_valid <= good_header;
    end
  end

  always_ff @(posedge clk) begin
    if (good_header) begin
      new_job_slot <= first_free;
      new_job_rule <= header_rule;
    end
  end

  // ==========================================================================
  // Malformed headers
  // ==========================================================================

  assign bad_set = (bad_header && buffer_last) || bad_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_valid <= 1'b0;
    end else if (bad_set) begin
      bad_valid <= 1'b1;
    end else if (bad_ready) begin
      bad_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bad_header) begin
      bad_status <= header_bad_length ? ST_BAD_LENGTH : ST_BAD_RULE;
      bad_rule   <= header_rule;
      bad_flow   <= header_flow;
      bad_number <= header_number;
    end
  end

  // ==========================================================================
  // Class lookup
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
    end
  end

  // The upper four bytes move down for the second lookup cycle
  always_ff @(posedge clk) begin
    if (take_payload) begin
      beat_data   <= buffer_data;
      beat_count  <= payload_count;
      beat_pos    <= frame_pos;
      beat_slot   <= frame_slot;
      beat_second <= frame_second;
      beat_final  <= !payload_full || buffer_last;
      beat_close  <= buffer_last;
    end else if (beat_valid && beat_more) begin
      beat_data[31:0] <= beat_data[63:32];
      beat_count      <= beat_count - 4'd4;
      beat_pos        <= beat_pos + 10'd4;
    end
  end

  assign lookup_byte = beat_data[31:0];

  // ==========================================================================
  // Word packing
  // ==========================================================================

  logic [1:0]       group;
  logic [3:0]       lane_valid;
  logic [3:0][7:0]  lane_byte;
  logic [3:0][3:0]  lane_class;

  assign group = beat_pos[3:2];

  // Bytes past the job's end are written as zero
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = beat_count > 4'(lane);
      lane_byte[lane]  = lane_valid[lane] ? lookup_byte[lane] : 8'd0;
      lane_class[lane] = lane_valid[lane] ? lookup_class[lane] : 4'd0;
    end
  end

  // The first group of a word clears the rest of it
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int position = 0; position < 16; position++) begin
        if (group == 2'(position / 4)) begin
          pack_byte[position]  <= lane_byte[position % 4];
          pack_class[position] <= lane_class[position % 4];
        end else if (group == 2'd0) begin
          pack_byte[position]  <= 8'd0;
          pack_class[position] <= 4'd0;
        end
      end
    end
  end

  assign word_done = beat_valid && (group == 2'd3 || (beat_final && !beat_more));

  always_ff @(posedge clk) begin
    if (rst) begin
      write <= 1'b0;
    end else begin
      write <= word_done;
    end
  end

  // A word always ends on the last lookup cycle of a beat, where no more
  // than four bytes are left.
  always_ff @(posedge clk) begin
    if (word_done) begin
      write_addr  <= {beat_pos[8] ? beat_second : beat_slot, beat_pos[7:4]};
      write_slot  <= beat_slot;
      write_avail <= beat_pos + 10'(beat_count);
      write_close <= beat_close;
    end
  end

  // Window and class words are written in the same cycle
  assign win_write      = write;
  assign win_write_addr = write_addr;
  assign win_write_data = pack_byte;
  assign cls_write      = write;
  assign cls_write_addr = write_addr;
  assign cls_write_data = pack_class;

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = &free_list && !buffer_valid && expect_header && !bad_valid;

endmodule
