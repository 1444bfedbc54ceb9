// ===========================================================================
// rex_ahb_slave.sv
// AHB-Lite slave and request handshake
// ===========================================================================

module rex_ahb_slave
(
  input  logic        hclk,
  input  logic        hclk_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [2:0]  req_size,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_reset_flag;
  logic core_reset_meta;
  logic core_in_reset;
  logic core_reset_echo;
  logic hclk_reset_mark;
  logic hclk_in_reset;

  // No synchronizer is reset. A request or acknowledge synchronizer cleared
  // by its own domain's reset would read "seen low" at once, and the core
  // would then repeat an access or hclk take an old acknowledge.
  rex_sync u_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  rex_sync u_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Core reset handshake in four phases. The core raises core_reset_flag in
  // its reset; the hclk side's view of it, core_in_reset, rises and its echo
  // comes back; the core lowers the flag once out of reset; the view falls
  // and so does its echo. The flag stays up until the echo has come back, so
  // the hclk side sees every core reset at any clock ratio, and it is raised
  // only while the echo is low, so a high echo always answers the flag raised
  // last. The view's second stage is cleared by the hclk reset, which leaves
  // no access behind, so the loop starts from known values.
  always_ff @(posedge hclk) begin
    core_reset_meta <= core_reset_flag;
    hclk_reset_mark <= hclk_rst;
    if (hclk_rst) begin
      core_in_reset <= 1'b0;
    end else begin
      core_in_reset <= core_reset_meta;
    end
  end

  rex_sync u_core_reset_echo_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (core_reset_echo)
  );

  // An hclk reset ends the handshake as well, since it ends every access.
  rex_sync u_hclk_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (hclk_reset_mark),
    .q   (hclk_in_reset)
  );

  // ==========================================================================
  // hclk side
  // ==========================================================================

  typedef enum logic [1:0] {
    S_IDLE,
    S_DATA,
    S_REQUEST,
    S_ERROR
  } bus_state_t;

  bus_state_t  bus_state;
  logic        take;
  logic        raise;
  logic        held_write;
  logic [15:0] held_addr;
  logic [2:0]  held_size;
  logic [31:0] held_wdata;
  logic        response_error;
  logic [31:0] response_rdata;

  // Address phase, NONSEQ and SEQ alike
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ahb_htrans[0];
  // verilator lint_on UNUSEDSIGNAL

  // A request cut by an hclk reset can still be taken by the core a few
  // cycles later, so no address is loaded while the reset lasts.
  always_ff @(posedge hclk) begin
    if (!hclk_rst && bus_state == S_IDLE && take) begin
      held_write <= ahb_hwrite;
      held_addr  <= ahb_haddr;
      held_size  <= ahb_hsize;
    end
  end

  // Data phase, request raised with the write data
  assign raise = (bus_state == S_DATA) & ~core_in_reset & ~acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (raise) begin
      held_wdata <= ahb_hwdata;
    end
  end

  // Response data
  always_ff @(posedge hclk) begin
    if (bus_state == S_REQUEST && acknowledge_seen) begin
      ahb_hrdata <= response_rdata;
    end
  end

  // Bus state
  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      bus_state     <= S_IDLE;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (bus_state)
        S_IDLE: begin
          ahb_hresp <= 1'b0;
          if (take) begin
            ahb_hreadyout <= 1'b0;
            if (core_in_reset) begin
              ahb_hresp <= 1'b1;
              bus_state <= S_ERROR;
            end else begin
              bus_state <= S_DATA;
            end
          end
        end

        S_DATA: begin
          if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            bus_state <= S_ERROR;
          end else if (raise) begin
            request   <= 1'b1;
            bus_state <= S_REQUEST;
          end
        end

        S_REQUEST: begin
          if (core_in_reset) begin
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
            bus_state <= S_ERROR;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            if (response_error) begin
              ahb_hresp <= 1'b1;
              bus_state <= S_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              bus_state     <= S_IDLE;
            end
          end
        end

        S_ERROR: begin
          ahb_hreadyout <= 1'b1;
          bus_state     <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic       armed;
  logic       busy;
  logic       accept;
  logic       core_reset_pending;
  logic [1:0] released;
  logic       hclk_reset_seen;

  // hclk_in_reset counts for the handshake only from the third edge after
  // the core leaves reset, when it was sampled after the release.
  assign hclk_reset_seen = released[1] & hclk_in_reset;

  // A core reset that comes while the echo of the last flag is still high
  // waits in core_reset_pending until that echo has fallen.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      released           <= 2'b00;
      core_reset_pending <= 1'b1;
      if (!core_reset_echo) begin
        core_reset_flag <= 1'b1;
      end
    end else begin
      released <= {released[0], 1'b1};
      if (hclk_reset_seen || (core_reset_flag && core_reset_echo)) begin
        core_reset_pending <= 1'b0;
        core_reset_flag    <= 1'b0;
      end else if (core_reset_pending && !core_reset_echo) begin
        core_reset_flag <= 1'b1;
      end
    end
  end

  // A request is new only once it has been seen low since the last one, so
  // a request left high across a core reset is not performed again. No
  // request is accepted while the handshake above runs or while the hclk side
  // is seen in reset: the hclk side has by then ended, with ERROR or by its
  // reset, every access that it held, and the request has fallen.
  assign accept = armed & request_seen & ~busy & ~core_reset_pending & ~core_reset_flag &
                  ~core_reset_echo & ~hclk_in_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed       <= 1'b0;
      busy        <= 1'b0;
      acknowledge <= 1'b0;
      req_valid   <= 1'b0;
    end else begin
      req_valid <= accept;

      if (!request_seen) begin
        armed <= 1'b1;
      end else if (accept) begin
        armed <= 1'b0;
      end

      if (accept) begin
        busy <= 1'b1;
      end else if (rsp_valid) begin
        busy <= 1'b0;
      end

      // A request withdrawn by an hclk reset while the access ran gets no
      // acknowledge, because a new request may already be on its way.
      if (busy && rsp_valid) begin
        acknowledge <= request_seen & ~armed;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request fields
  always_ff @(posedge core_clk) begin
    if (accept) begin
      req_write <= held_write;
      req_addr  <= held_addr;
      req_size  <= held_size;
      req_wdata <= held_wdata;
    end
  end

  // Response fields, held while the acknowledge is high
  always_ff @(posedge core_clk) begin
    if (busy && rsp_valid) begin
      response_error <= rsp_error;
      response_rdata <= rsp_rdata;
    end
  end

endmodule
