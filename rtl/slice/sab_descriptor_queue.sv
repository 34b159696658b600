// ============================================================================
// sab_descriptor_queue.sv  Descriptor rings in one single-port SRAM
// ============================================================================

module sab_descriptor_queue
  import sab_pkg::*;
#(
  localparam int FLOW_INDEX = $clog2(FLOWS),
  localparam int RING_BITS  = $clog2(RING_DEPTH),
  localparam int COUNT_BITS = $clog2(RING_DEPTH + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                push,
  input  logic [FLOW_BITS-1:0]                push_flow,
  input  logic [63:0]                         push_data,

  input  logic [FLOWS-1:0]                    head_valid,
  input  logic [FLOWS-1:0][RING_BITS-1:0]     ring_write,
  input  logic [FLOWS-1:0][RING_BITS-1:0]     ring_read,
  input  logic [FLOWS-1:0][COUNT_BITS-1:0]    ring_count,

  output logic                                ring_push,
  output logic [FLOW_BITS-1:0]                ring_push_flow,
  output logic                                ring_pop,
  output logic [FLOW_BITS-1:0]                ring_pop_flow,

  output logic                                head_from_ring,
  output logic [FLOW_BITS-1:0]                head_ring_flow,
  output logic [63:0]                         head_ring_data,
  output logic                                head_from_push,
  output logic [FLOW_BITS-1:0]                head_push_flow,
  output logic [63:0]                         head_push_data,

  output logic                                refill_busy
);

  // ---------------------------------------------------------------------------
  // Refill in flight
  // ---------------------------------------------------------------------------
  logic                 refill_valid;
  logic [FLOW_BITS-1:0] refill_flow;
  logic [FLOWS-1:0]     refill_pending;

  // ---------------------------------------------------------------------------
  // Push
  // ---------------------------------------------------------------------------
  // A push to a flow with nothing stored goes straight to its head. The check
  // includes a refill in flight, whose descriptor is older.
  logic [FLOW_INDEX-1:0] push_index;
  logic                  push_bypass;

  assign push_index  = push_flow[FLOW_INDEX-1:0];
  assign push_bypass = (ring_count[push_index] == '0)
                    && !head_valid[push_index]
                    && !refill_pending[push_index];

  assign ring_push      = push && !push_bypass;
  assign ring_push_flow = push_flow;
  assign head_from_push = push && push_bypass;
  assign head_push_flow = push_flow;
  assign head_push_data = push_data;

  // ---------------------------------------------------------------------------
  // Refill request
  // ---------------------------------------------------------------------------
  // The push wins the port, so a refill only goes when the port is free. The
  // choice is one-hot to keep the macro address path short.
  logic [FLOWS-1:0]     refill_request;
  logic [FLOWS-1:0]     refill_grant;
  logic                 refill_go;
  logic [FLOW_BITS-1:0] refill_choice;
  logic [7:0]           read_address;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      refill_request[f] = !head_valid[f] && (ring_count[f] != '0) && !refill_pending[f];
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    refill_grant = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (refill_request[f] && !found) begin
        refill_grant[f] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    refill_choice = '0;
    read_address  = '0;
    for (int f = 0; f < FLOWS; f++) begin
      refill_choice = refill_choice | ({FLOW_BITS{refill_grant[f]}} & FLOW_BITS'(f));
      read_address  = read_address
                    | ({8{refill_grant[f]}} & (8'(f * RING_DEPTH) + 8'(ring_read[f])));
    end
  end

  assign refill_go     = |refill_request && !ring_push;
  assign ring_pop      = refill_go;
  assign ring_pop_flow = refill_choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid   <= 1'b0;
      refill_flow    <= '0;
      refill_pending <= '0;
    end else begin
      refill_valid   <= refill_go;
      refill_flow    <= refill_choice;
      refill_pending <= refill_go ? refill_grant : '0;
    end
  end

  assign refill_busy = refill_valid;

  // ---------------------------------------------------------------------------
  // Descriptor SRAM
  // ---------------------------------------------------------------------------
  logic [7:0] write_address;

  assign write_address = 8'(push_index * RING_DEPTH) + 8'(ring_write[push_index]);

  sab_sram_256x64 u_sram (
    .clk    (clk),
    .enable (ring_push || refill_go),
    .write  (ring_push),
    .addr   (ring_push ? write_address : read_address),
    .wdata  (push_data),
    .rdata  (head_ring_data)
  );

  assign head_from_ring = refill_valid;
  assign head_ring_flow = refill_flow;

endmodule
