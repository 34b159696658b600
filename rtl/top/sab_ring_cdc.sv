// ============================================================================
// sab_ring_cdc.sv  Four-phase crossing of ring accesses to core_clk
// ============================================================================

// Each half runs on its own clock and its own synchronized reset. A reset of
// one half alone lowers that half's request or acknowledge, so the other half
// sees an aborted handshake.
module sab_ring_cdc (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_done,
  output logic [31:0] ring_rdata,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_valid,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  // Ring side
  logic        ring_pending;
  logic        ring_request;
  logic        payload_write;
  logic [15:0] payload_addr;
  logic [31:0] payload_wdata;
  logic        ack_synced;

  // Core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_synced;
  logic        core_ack;
  logic        core_abort;
  logic [4:0]  core_guard;
  logic [31:0] response_hold;

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------
  sab_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (core_ack),
    .sync_out (ack_synced)
  );

  // The payload changes only while the request is low
  always_ff @(posedge ring_clk) begin
    if (ring_start && !ring_request) begin
      payload_write <= ring_write;
      payload_addr  <= ring_addr;
      payload_wdata <= ring_wdata;
    end
  end

  // A new request waits for the acknowledge of the last one to fall
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_pending <= 1'b0;
      ring_request <= 1'b0;
      ring_done    <= 1'b0;
    end else begin
      ring_done <= 1'b0;
      if (ring_start) begin
        ring_pending <= 1'b1;
      end else if (ring_pending && !ring_request && !ack_synced) begin
        ring_pending <= 1'b0;
        ring_request <= 1'b1;
      end else if (ring_request && ack_synced) begin
        ring_request <= 1'b0;
        ring_done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_request && ack_synced) begin
      ring_rdata <= response_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  sab_sync u_request_sync (
    .clk      (core_clk),
    .async_in (ring_request),
    .sync_out (request_synced)
  );

  // After a core reset no request is taken for 31 cycles. A response that
  // the ring side was still sampling when the reset came is left unchanged
  // for those cycles.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_guard <= '0;
    end else if (core_guard != '1) begin
      core_guard <= core_guard + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_IDLE) && request_synced && (core_guard == '1)) begin
      core_write <= payload_write;
      core_addr  <= payload_addr;
      core_wdata <= payload_wdata;
    end
  end

  // A request that falls during the access was dropped by a ring reset, so
  // the access completes without an acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_valid <= 1'b0;
      core_ack   <= 1'b0;
      core_abort <= 1'b0;
    end else begin
      core_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_synced && (core_guard == '1)) begin
            core_valid <= 1'b1;
            core_abort <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!request_synced) begin
            core_abort <= 1'b1;
          end
          if (core_done) begin
            if (core_abort || !request_synced) begin
              core_state <= CORE_IDLE;
            end else begin
              core_ack   <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_ACK: begin
          if (!request_synced) begin
            core_ack   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_BUSY) && core_done) begin
      response_hold <= core_rdata;
    end
  end

endmodule
