// ============================================================================
// sab_flow_context.sv  Per-flow pointers, heads and counters
// ============================================================================

module sab_flow_context
  import sab_pkg::*;
#(
  localparam int RING_BITS  = $clog2(RING_DEPTH),
  localparam int COUNT_BITS = $clog2(RING_DEPTH + 1),
  localparam int SIZE_BITS  = WORD_ADDR + 1
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Register writes
  input  logic                               region_write,
  input  logic                               flow_id_write,
  input  logic                               drops_clear,
  input  logic                               released_clear,
  input  logic [FLOW_BITS-1:0]               access_flow,
  input  logic [WORD_ADDR-1:0]               access_base,
  input  logic [SIZE_BITS-1:0]               access_size,
  input  logic [6:0]                         access_flow_id,

  // Write side
  input  logic                               commit,
  input  logic [FLOW_BITS-1:0]               commit_flow,
  input  logic [WORD_ADDR-1:0]               commit_end,
  input  logic [SIZE_BITS-1:0]               commit_written,
  input  logic                               rewind,
  input  logic [FLOW_BITS-1:0]               rewind_flow,
  input  logic                               settle,
  input  logic                               keep,
  input  logic                               drop,
  input  logic [FLOW_BITS-1:0]               pair_flow,
  input  logic [WORD_ADDR-1:0]               keep_end,
  input  logic [SIZE_BITS-1:0]               keep_written,

  // Descriptor queue
  input  logic                               ring_push,
  input  logic [FLOW_BITS-1:0]               ring_push_flow,
  input  logic                               ring_pop,
  input  logic [FLOW_BITS-1:0]               ring_pop_flow,
  input  logic                               head_from_ring,
  input  logic [FLOW_BITS-1:0]               head_ring_flow,
  input  logic [63:0]                        head_ring_data,
  input  logic                               head_from_push,
  input  logic [FLOW_BITS-1:0]               head_push_flow,
  input  logic [63:0]                        head_push_data,

  // Scheduler and read engine
  input  logic                               pick,
  input  logic [FLOW_BITS-1:0]               pick_flow,
  input  logic                               release_start,
  input  logic [FLOW_BITS-1:0]               release_flow,
  input  logic                               read_advance,
  input  logic [FLOW_BITS-1:0]               read_flow,
  input  logic [WORD_ADDR-1:0]               read_pointer_next,
  input  logic                               free,
  input  logic [FLOW_BITS-1:0]               free_flow,
  input  logic [SIZE_BITS-1:0]               free_total,

  // State
  output logic [FLOWS-1:0][WORD_ADDR-1:0]    region_base,
  output logic [FLOWS-1:0][SIZE_BITS-1:0]    region_size,
  output logic [FLOWS-1:0][6:0]              flow_id,
  output logic [FLOWS-1:0][WORD_ADDR-1:0]    write_pointer,
  output logic [FLOWS-1:0][SIZE_BITS-1:0]    written,
  output logic [FLOWS-1:0][SIZE_BITS-1:0]    kept_written,
  output logic [FLOWS-1:0][COUNT_BITS-1:0]   pending,
  output logic [FLOWS-1:0][WORD_ADDR-1:0]    read_pointer,
  output logic [FLOWS-1:0][SIZE_BITS-1:0]    freed,
  output logic [FLOWS-1:0][RING_BITS-1:0]    ring_write,
  output logic [FLOWS-1:0][RING_BITS-1:0]    ring_read,
  output logic [FLOWS-1:0][COUNT_BITS-1:0]   ring_count,
  output logic [FLOWS-1:0][COUNT_BITS-1:0]   stored,
  output logic [FLOWS-1:0]                   head_valid,
  output logic [FLOWS-1:0][63:0]             head,
  output logic [FLOWS-1:0][15:0]             drops,
  output logic [FLOWS-1:0][15:0]             released
);

  logic [FLOWS-1:0][WORD_ADDR-1:0] kept_tail;

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow

    localparam logic [FLOW_BITS-1:0] FLOW       = FLOW_BITS'(f);
    localparam logic [WORD_ADDR-1:0] RESET_BASE = WORD_ADDR'(f * REGION_WORDS);
    localparam logic [SIZE_BITS-1:0] RESET_SIZE = SIZE_BITS'(REGION_WORDS);
    localparam logic [RING_BITS-1:0] RING_LAST  = RING_BITS'(RING_DEPTH - 1);

    logic region_hit;
    logic flow_id_hit;
    logic commit_hit;
    logic rewind_hit;
    logic settle_hit;
    logic keep_hit;
    logic drop_hit;
    logic push_hit;
    logic pop_hit;
    logic pick_hit;
    logic release_hit;

    assign region_hit  = region_write && (access_flow == FLOW);
    assign flow_id_hit = flow_id_write && (access_flow == FLOW);
    assign commit_hit  = commit && (commit_flow == FLOW);
    assign rewind_hit  = rewind && (rewind_flow == FLOW);
    assign settle_hit  = settle && (pair_flow == FLOW);
    assign keep_hit    = keep && (pair_flow == FLOW);
    assign drop_hit    = drop && (pair_flow == FLOW);
    assign push_hit    = ring_push && (ring_push_flow == FLOW);
    assign pop_hit     = ring_pop && (ring_pop_flow == FLOW);
    assign pick_hit    = pick && (pick_flow == FLOW);
    assign release_hit = release_start && (release_flow == FLOW);

    // -------------------------------------------------------------------------
    // Region and flow number
    // -------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        region_base[f] <= RESET_BASE;
        region_size[f] <= RESET_SIZE;
        flow_id[f]     <= 7'(f);
      end else begin
        if (region_hit) begin
          region_base[f] <= access_base;
          region_size[f] <= access_size;
        end
        if (flow_id_hit) begin
          flow_id[f] <= access_flow_id;
        end
      end
    end

    // -------------------------------------------------------------------------
    // Buffer space
    // -------------------------------------------------------------------------
    // A region write restarts every pointer at the new base, because the flow
    // must be empty when its region changes. A rewind returns the words after
    // the newest kept packet once no packet of the flow is left unpaired.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[f] <= RESET_BASE;
        kept_tail[f]     <= RESET_BASE;
        written[f]       <= '0;
        kept_written[f]  <= '0;
        read_pointer[f]  <= RESET_BASE;
        freed[f]         <= '0;
      end else if (region_hit) begin
        write_pointer[f] <= access_base;
        kept_tail[f]     <= access_base;
        written[f]       <= '0;
        kept_written[f]  <= '0;
        read_pointer[f]  <= access_base;
        freed[f]         <= '0;
      end else begin
        if (commit_hit) begin
          write_pointer[f] <= commit_end;
          written[f]       <= commit_written;
        end else if (rewind_hit) begin
          write_pointer[f] <= kept_tail[f];
          written[f]       <= kept_written[f];
        end
        if (keep_hit) begin
          kept_tail[f]    <= keep_end;
          kept_written[f] <= keep_written;
        end
        if (read_advance && (read_flow == FLOW)) begin
          read_pointer[f] <= read_pointer_next;
        end
        if (free && (free_flow == FLOW)) begin
          freed[f] <= free_total;
        end
      end
    end

    // -------------------------------------------------------------------------
    // Descriptor ring
    // -------------------------------------------------------------------------
    // stored counts the descriptors between push and pick, the head included.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[f] <= '0;
      end else if (commit_hit && !settle_hit) begin
        pending[f] <= pending[f] + 1'b1;
      end else if (settle_hit && !commit_hit) begin
        pending[f] <= pending[f] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_write[f] <= '0;
        ring_read[f]  <= '0;
        ring_count[f] <= '0;
        stored[f]     <= '0;
        head_valid[f] <= 1'b0;
      end else begin
        if (push_hit) begin
          ring_write[f] <= (ring_write[f] == RING_LAST) ? '0 : ring_write[f] + 1'b1;
        end
        if (pop_hit) begin
          ring_read[f] <= (ring_read[f] == RING_LAST) ? '0 : ring_read[f] + 1'b1;
        end
        if (push_hit) begin
          ring_count[f] <= ring_count[f] + 1'b1;
        end else if (pop_hit) begin
          ring_count[f] <= ring_count[f] - 1'b1;
        end
        if (keep_hit && !pick_hit) begin
          stored[f] <= stored[f] + 1'b1;
        end else if (pick_hit && !keep_hit) begin
          stored[f] <= stored[f] - 1'b1;
        end
        if (pick_hit) begin
          head_valid[f] <= 1'b0;
        end else if ((head_from_ring && (head_ring_flow == FLOW))
                  || (head_from_push && (head_push_flow == FLOW))) begin
          head_valid[f] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_from_ring && (head_ring_flow == FLOW)) begin
        head[f] <= head_ring_data;
      end else if (head_from_push && (head_push_flow == FLOW)) begin
        head[f] <= head_push_data;
      end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------
    // A clear in the cycle of an increment wins.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drops[f]    <= '0;
        released[f] <= '0;
      end else begin
        if (drops_clear && (access_flow == FLOW)) begin
          drops[f] <= '0;
        end else if (drop_hit && (drops[f] != '1)) begin
          drops[f] <= drops[f] + 1'b1;
        end
        if (released_clear && (access_flow == FLOW)) begin
          released[f] <= '0;
        end else if (release_hit && (released[f] != '1)) begin
          released[f] <= released[f] + 1'b1;
        end
      end
    end

  end

endmodule
