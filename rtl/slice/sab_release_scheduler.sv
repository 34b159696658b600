// ============================================================================
// sab_release_scheduler.sv  Two-cycle compare and round-robin pick
// ============================================================================

module sab_release_scheduler
  import sab_pkg::*;
#(
  localparam int FLOW_INDEX = $clog2(FLOWS),
  localparam int SIZE_BITS  = WORD_ADDR + 1
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [HEAD_BITS-1:0]               time_base,
  input  logic [FLOWS-1:0]                   head_valid,
  input  logic [FLOWS-1:0][63:0]             head,
  input  logic [FLOWS-1:0][WORD_ADDR-1:0]    region_base,
  input  logic [FLOWS-1:0][SIZE_BITS-1:0]    region_size,
  input  logic [FLOWS-1:0][6:0]              flow_id,
  input  logic                               room,

  output logic                               pick,
  output logic [FLOW_BITS-1:0]               pick_flow,

  output logic                               picked_valid,
  output logic [FLOW_BITS-1:0]               picked_flow,
  output logic [WORD_ADDR-1:0]               picked_start,
  output logic [LEN_BITS-1:0]                picked_length,
  output logic                               picked_marker,
  output logic [1:0]                         picked_tag,
  output logic [6:0]                         picked_flow_id,
  output logic [WORD_ADDR-1:0]               picked_base,
  output logic [SIZE_BITS-1:0]               picked_size,
  output logic                               eligible_any
);

  // ---------------------------------------------------------------------------
  // Stage 1: compare every head with the time base
  // ---------------------------------------------------------------------------
  logic [FLOWS-1:0] eligible;
  logic [FLOWS-1:0] due;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      logic [HEAD_BITS-1:0] difference;
      difference = time_base - head[f][63:24];
      due[f] = head_valid[f] && !difference[HEAD_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= due;
    end
  end

  assign eligible_any = |eligible;

  // ---------------------------------------------------------------------------
  // Stage 2: round robin over the eligible flows
  // ---------------------------------------------------------------------------
  // The eligible vector was computed before the previous pick took effect, so
  // the flow picked last cycle is masked here.
  logic [FLOWS-1:0] request;
  logic [FLOWS-1:0] above_last;
  logic [FLOWS-1:0] request_above;
  logic [FLOWS-1:0] grant;
  logic [FLOWS-1:0] picked_mask;

  always_comb begin
    picked_mask = '0;
    if (picked_valid) begin
      picked_mask[picked_flow[FLOW_INDEX-1:0]] = 1'b1;
    end
  end

  assign request       = eligible & ~picked_mask & {FLOWS{room}};
  assign request_above = request & above_last;

  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      if (request_above[f] && !found) begin
        grant[f] = 1'b1;
        found = 1'b1;
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (request[f] && !found) begin
        grant[f] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign pick = |grant;

  always_comb begin
    pick_flow = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (grant[f]) begin
        pick_flow = pick_flow | FLOW_BITS'(f);
      end
    end
  end

  // Flows above the last grant come first next time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (pick) begin
      for (int f = 0; f < FLOWS; f++) begin
        above_last[f] <= (f > int'(pick_flow));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pick register
  // ---------------------------------------------------------------------------
  logic [63:0]          grant_head;
  logic [WORD_ADDR-1:0] grant_base;
  logic [SIZE_BITS-1:0] grant_size;
  logic [6:0]           grant_flow_id;

  always_comb begin
    grant_head    = '0;
    grant_base    = '0;
    grant_size    = '0;
    grant_flow_id = '0;
    for (int f = 0; f < FLOWS; f++) begin
      grant_head    = grant_head    | ({64{grant[f]}} & head[f]);
      grant_base    = grant_base    | ({WORD_ADDR{grant[f]}} & region_base[f]);
      grant_size    = grant_size    | ({SIZE_BITS{grant[f]}} & region_size[f]);
      grant_flow_id = grant_flow_id | ({7{grant[f]}} & flow_id[f]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      picked_flow  <= '0;
    end else begin
      picked_valid <= pick;
      if (pick) begin
        picked_flow <= pick_flow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      picked_start   <= grant_head[23:14];
      picked_length  <= grant_head[13:3];
      picked_marker  <= grant_head[2];
      picked_tag     <= grant_head[1:0];
      picked_flow_id <= grant_flow_id;
      picked_base    <= grant_base;
      picked_size    <= grant_size;
    end
  end

endmodule
