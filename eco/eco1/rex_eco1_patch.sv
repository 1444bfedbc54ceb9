// ===========================================================================
// rex_eco1_patch.sv
// ECO 1 gate patch: ERR_COUNT and its read
// ===========================================================================

// Inputs ending in _n are the QN nets of the released layout's flops. The
// outputs replace the next-state nets of u_cfg.rsp_rdata and u_cfg.rsp_error,
// whose old nets come in as rdata_next_in and error_next_in.
module rex_eco1_patch (
  input  logic        clk,

  // Core reset, as rex_reset_sync forms it
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        sync_n_n,

  // Result unit
  input  logic        res_valid_n,
  input  logic        res_first_n,
  input  logic [3:0]  res_status_n,
  input  logic        record_sent_next,

  // Configuration unit
  input  logic        idle_state_n,
  input  logic        req_valid_n,
  input  logic        req_write_n,
  input  logic [15:2] req_addr_n,
  input  logic [31:0] rdata_next_in,
  input  logic        error_next_in,
  output logic [31:0] rdata_next,
  output logic        error_next
);

  logic        rst;
  logic [3:0]  first_status;
  logic [15:2] req_addr;
  logic        record_error;
  logic        error_sent;
  logic [31:0] err_count;
  logic        count_read;

  assign rst          = test_mode ? ~core_rst_n : sync_n_n;
  assign first_status = ~res_status_n;
  assign req_addr     = ~req_addr_n;

  // Error status of the record on the stream
  always_ff @(posedge clk) begin
    if (!res_valid_n && !res_first_n) begin
      record_error <= first_status >= 4'd2 && first_status <= 4'd7;
    end
  end

  // Counted with JOB_COUNT, one cycle after the last beat
  always_ff @(posedge clk) begin
    error_sent <= record_sent_next && record_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_count <= 32'd0;
    end else if (error_sent) begin
      err_count <= err_count + 32'd1;
    end
  end

  // Register read at offset 0x1C, and the write to it refused
  assign count_read = !idle_state_n && !req_valid_n && req_addr[7:2] == 6'h07;

  assign rdata_next = rdata_next_in | ({32{count_read}} & err_count);
  assign error_next = error_next_in | (count_read && !req_write_n && req_addr[15:8] == 8'h00);

endmodule
