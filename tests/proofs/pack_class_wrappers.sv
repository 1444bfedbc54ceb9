// ===========================================================================
// pack_class_wrappers.sv
// Intake class packing against its reload mutant
// ===========================================================================

// Latch-based gate, so that a word clock sees the enable of the cycle before
// the edge as the kit cell does
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

// The class map with a write enable in the place of the word clock gates
module class_map_flops (
  input  logic            clk,
  input  logic            write,
  input  logic [4:0]      index,
  input  logic [31:0]     wdata,
  output logic [31:0]     rdata,
  input  logic [3:0][7:0] lookup_byte,
  output logic [3:0][3:0] lookup_class
);
  logic [31:0][31:0] map_word;

  always_ff @(posedge clk) begin
    if (write) begin
      map_word[index] <= wdata;
    end
  end

  assign rdata = map_word[index];

  for (genvar port = 0; port < 4; port++) begin : g_lookup
    logic [31:0] lookup_word;

    assign lookup_word        = map_word[lookup_byte[port][7:3]];
    assign lookup_class[port] = lookup_word[4*lookup_byte[port][2:0] +: 4];
  end
endmodule

// rex_class_map against class_map_flops, from equal words, with scan_en at 0
module class_map_check (
  input  logic            clk,
  input  logic            write,
  input  logic [4:0]      index,
  input  logic [31:0]     wdata,
  input  logic [3:0][7:0] lookup_byte
);
  logic [31:0]     gated_rdata;
  logic [31:0]     flop_rdata;
  logic [3:0][3:0] gated_class;
  logic [3:0][3:0] flop_class;

  rex_class_map u_gated (
    .clk (clk), .scan_en (1'b0), .write (write), .index (index), .wdata (wdata),
    .rdata (gated_rdata), .lookup_byte (lookup_byte), .lookup_class (gated_class));

  class_map_flops u_flops (
    .clk (clk), .write (write), .index (index), .wdata (wdata),
    .rdata (flop_rdata), .lookup_byte (lookup_byte), .lookup_class (flop_class));

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_gated.map_word == u_flops.map_word);
    end
    assert (u_gated.map_word == u_flops.map_word);
    assert (gated_rdata == flop_rdata && gated_class == flop_class);
  end
endmodule

// Class word by the rule of the mutant, every position of the group under
// lookup being loaded in every cycle whether a beat is looked up or not
module class_reload (
  input  logic            clk,
  input  logic [1:0]      group,
  input  logic [3:0][3:0] lane_class,
  output logic [15:0][3:0] word
);
  always_ff @(posedge clk) begin
    for (int position = 0; position < 16; position++) begin
      if (group == 2'(position / 4)) begin
        word[position] <= lane_class[position % 4];
      end else if (group == 2'd0) begin
        word[position] <= 4'd0;
      end
    end
  end
endmodule

// Ports of rex_intake
`define INTAKE_WRAPPER(NAME)                                              \
module NAME                                                               \
  import rex_pkg::*;                                                      \
(                                                                         \
  input  logic        clk,                                                \
  input  logic        rst,                                                \
  input  logic        run,                                                \
  input  logic        job_valid,                                          \
  output logic        job_ready,                                          \
  input  logic        job_first,                                          \
  input  logic [63:0] job_data,                                           \
  input  logic        job_last,                                           \
  input  logic [63:0]     rule_enable,                                    \
  output logic [3:0][7:0] lookup_byte,                                    \
  input  logic [3:0][3:0] lookup_class,                                   \
  output logic         win_write,                                         \
  output logic [7:0]   win_write_addr,                                    \
  output logic [127:0] win_write_data,                                    \
  output logic         cls_write,                                         \
  output logic [7:0]   cls_write_addr,                                    \
  output logic [63:0]  cls_write_data,                                    \
  output logic [SLOTS-1:0][SLOT_W-1:0]   job_second,                      \
  output logic [SLOTS-1:0][OFFSET_W-1:0] job_length,                      \
  output logic [SLOTS-1:0][5:0]          job_rule,                        \
  output logic [SLOTS-1:0][31:0]         job_flow,                        \
  output logic [SLOTS-1:0][15:0]         job_number,                      \
  output logic [SLOTS-1:0][OFFSET_W-1:0] job_avail,                       \
  output logic [SLOTS-1:0]               job_closed,                      \
  output logic [SLOTS-1:0]               job_short,                       \
  output logic [SLOTS-1:0]               job_long,                        \
  output logic              new_job_valid,                                \
  output logic [SLOT_W-1:0] new_job_slot,                                 \
  output logic [5:0]        new_job_rule,                                 \
  input  logic              free_valid,                                   \
  input  logic [SLOT_W-1:0] free_slot,                                    \
  output logic        bad_valid,                                          \
  input  logic        bad_ready,                                          \
  output logic [3:0]  bad_status,                                         \
  output logic [5:0]  bad_rule,                                           \
  output logic [31:0] bad_flow,                                           \
  output logic [15:0] bad_number,                                         \
  output logic        idle                                                \
);

// The mutant as written from the RTL
`INTAKE_WRAPPER(intake_mutant)
  rex_intake_mutant u_intake (.*);
endmodule

// rex_intake with its class word taken from class_reload
`INTAKE_WRAPPER(intake_reload)
  logic [63:0] original_data;

  rex_intake u_intake (.cls_write_data (original_data), .*);

  class_reload u_reload (
    .clk (clk), .group (u_intake.group), .lane_class (u_intake.lane_class),
    .word (cls_write_data));
endmodule

// rex_intake under rex_cfg, with the class word of the mutant kept beside its
// own. The request port of rex_cfg is left free, and scan_en is 0 as in the
// functional mode.
module pack_model
  import rex_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         job_valid,
  input  logic         job_first,
  input  logic [63:0]  job_data,
  input  logic         job_last,
  input  logic         free_valid,
  input  logic [SLOT_W-1:0] free_slot,
  input  logic         bad_ready,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [2:0]   req_size,
  input  logic [31:0]  req_wdata,
  input  logic         result_idle
);
  logic        run;
  logic [63:0] rule_enable;
  logic        map_write;
  logic [4:0]  map_index;
  logic [31:0] map_wdata;
  logic [31:0] map_rdata;
  logic        intake_idle;
  logic [3:0][7:0] lookup_byte;
  logic [3:0][3:0] lookup_class;

  rex_cfg u_cfg (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .req_valid (req_valid), .req_write (req_write), .req_addr (req_addr),
    .req_size (req_size), .req_wdata (req_wdata),
    .rsp_valid (), .rsp_error (), .rsp_rdata (),
    .run (run), .step_limit (), .age_limit (), .rule_enable (rule_enable),
    .rule_index (6'd0), .rule_desc (),
    .intake_idle (intake_idle), .result_idle (result_idle),
    .lane_step ('0), .record_sent (1'b0), .error_sent (1'b0),
    .class_map_write (map_write), .class_map_index (map_index),
    .class_map_wdata (map_wdata), .class_map_rdata (map_rdata),
    .tbl_write (), .tbl_read (), .tbl_target (), .tbl_addr (), .tbl_wdata (),
    .tbl_window_gnt (1'b0), .bank_rd ('0), .tagop_rd ('0), .prog_rd ('0),
    .win_rd ('0));

  class_map_flops u_map (
    .clk (clk), .write (map_write), .index (map_index), .wdata (map_wdata),
    .rdata (map_rdata), .lookup_byte (lookup_byte), .lookup_class (lookup_class));

  rex_intake u_intake (
    .clk (clk), .rst (rst), .run (run),
    .job_valid (job_valid), .job_ready (), .job_first (job_first),
    .job_data (job_data), .job_last (job_last),
    .rule_enable (rule_enable), .lookup_byte (lookup_byte), .lookup_class (lookup_class),
    .win_write (), .win_write_addr (), .win_write_data (),
    .cls_write (), .cls_write_addr (), .cls_write_data (),
    .job_second (), .job_length (), .job_rule (), .job_flow (), .job_number (),
    .job_avail (), .job_closed (), .job_short (), .job_long (),
    .new_job_valid (), .new_job_slot (), .new_job_rule (),
    .free_valid (free_valid), .free_slot (free_slot),
    .bad_valid (), .bad_ready (bad_ready), .bad_status (), .bad_rule (),
    .bad_flow (), .bad_number (), .idle (intake_idle));

  // Mutant class word
  logic [15:0][3:0] reload_class;

  class_reload u_reload (
    .clk (clk), .group (u_intake.group), .lane_class (u_intake.lane_class),
    .word (reload_class));

  // A word is open from a lookup that does not finish it until the one that
  // does. A frame is open from a header with payload until its last beat is
  // taken.
  logic open_word;
  logic open_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_word <= 1'b0;
    end else if (u_intake.beat_valid) begin
      open_word <= !u_intake.word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_frame <= 1'b0;
    end else if (u_intake.good_header) begin
      open_frame <= !u_intake.buffer_last;
    end else if (u_intake.bad_header) begin
      open_frame <= 1'b0;
    end else if (u_intake.take_payload && (!u_intake.payload_full || u_intake.buffer_last)) begin
      open_frame <= 1'b0;
    end
  end

  // Result returns only half-windows that are given out
  always_comb begin
    if (free_valid) begin
      assume (!u_intake.free_list[free_slot] && !u_intake.free_list[u_intake.job_second[free_slot]]);
    end
  end

  // Invariants of intake and rex_cfg
  logic beat_valid;
  logic beat_more;
  logic [1:0] group;
  logic class_same;
  logic beat_placed;
  logic frame_placed;
  logic gap_placed;
  logic map_safe;
  logic buffer_kept;

  assign beat_valid = u_intake.beat_valid;
  assign beat_more  = u_intake.beat_more;
  assign group      = u_intake.group;
  assign class_same = reload_class == u_intake.pack_class;

  // Beat of eight bytes at a multiple of eight, looked up in two halves
  assign beat_placed = !beat_valid
      || (beat_more ? !u_intake.beat_pos[2] : 1'b1)
      && (u_intake.beat_final
          || open_frame && u_intake.frame_mode == 2'd0
             && (beat_more ? u_intake.beat_count == 4'd8 && u_intake.frame_pos == u_intake.beat_pos + 10'd8
                           : u_intake.beat_count == 4'd4 && u_intake.frame_pos == u_intake.beat_pos + 10'd4));

  // Payload beats reach the buffer only in an open frame
  logic buffer_body;

  assign buffer_body = u_intake.buffer_valid && !u_intake.buffer_header && !u_intake.buffer_stray;

  assign frame_placed = (open_frame
      ? u_intake.frame_mode == 2'd0 && u_intake.frame_pos[2:0] == 3'd0
        && (!u_intake.buffer_valid || buffer_body)
        && (!u_intake.expect_header || u_intake.buffer_valid && u_intake.buffer_last)
        && (!(beat_valid && u_intake.beat_final) || u_intake.frame_pos == 10'd0)
      : u_intake.frame_mode != 2'd0
        || (u_intake.expect_header ? !buffer_body : u_intake.buffer_valid && u_intake.buffer_header))
      && (!u_intake.buffer_valid || u_intake.expect_header == (u_intake.buffer_last || u_intake.buffer_stray))
      && u_intake.frame_mode != 2'd3;

  // Between lookups an open word has its second group looked up last, and the
  // class map still gives that group's classes
  assign gap_placed = beat_valid
      || (open_frame ? open_word == u_intake.frame_pos[3] : !open_word)
         && (!open_word || group == 2'd1 && u_intake.pack_class[7:4] == u_intake.lane_class);

  assign map_safe = !map_write || (beat_valid ? u_intake.word_done : !open_word);

  assign buffer_kept = !(job_valid && u_intake.job_ready && u_intake.buffer_valid) || u_intake.buffer_drain;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (class_same);
    end else begin
      assert (!u_intake.write || class_same);
      assert (!(open_word || u_intake.write) || class_same);
      assert (!(beat_valid && group != 2'd0) || open_word);
      assert (beat_placed);
      assert (frame_placed);
      assert (gap_placed);
      assert (map_safe);
      assert (!map_write || u_cfg.state == 2'd1);
      assert (u_intake.free_count == 5'($countones(u_intake.free_list)));
      assert (buffer_kept);
    end
  end
endmodule
