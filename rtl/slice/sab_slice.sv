// ============================================================================
// sab_slice.sv  Slice partition of the stream alignment buffer
// ============================================================================

module sab_slice
  import sab_pkg::*;
#(
  localparam int RING_BITS  = $clog2(RING_DEPTH),
  localparam int COUNT_BITS = $clog2(RING_DEPTH + 1),
  localparam int SIZE_BITS  = WORD_ADDR + 1
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 clock_enable,
  output logic                 idle,

  input  logic                 in_valid,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [KEEP_BITS-1:0] in_keep,
  input  logic                 in_last,
  input  logic                 in_start,
  input  logic [FLOW_BITS-1:0] in_flow,
  input  logic                 in_marker,

  input  logic                 meta_valid,
  input  logic [HEAD_BITS-1:0] meta_time,
  input  logic [1:0]           meta_tag,
  input  logic [FLOW_BITS-1:0] meta_flow,

  input  logic [HEAD_BITS-1:0] time_base,

  output logic [DATA_BITS-1:0] out_tdata,
  output logic [KEEP_BITS-1:0] out_tkeep,
  output logic                 out_tlast,
  output logic                 out_tvalid,
  input  logic                 out_tready,
  output logic [10:0]          out_tuser,

  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ready,
  output logic [31:0]          reg_rdata,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Entry clock gate and reset
  // ---------------------------------------------------------------------------
  logic clk;
  logic rst_n;

  sab_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // Scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                 in_valid_q;
  logic [DATA_BITS-1:0] in_data_q;
  logic [KEEP_BITS-1:0] in_keep_q;
  logic                 in_last_q;
  logic                 in_start_q;
  logic [FLOW_BITS-1:0] in_flow_q;
  logic                 in_marker_q;
  logic                 meta_valid_q;
  logic [HEAD_BITS-1:0] meta_time_q;
  logic [1:0]           meta_tag_q;
  logic [FLOW_BITS-1:0] meta_flow_q;
  logic [HEAD_BITS-1:0] time_base_q;
  logic                 reg_valid_q;
  logic                 reg_write_q;
  logic [11:0]          reg_addr_q;
  logic [31:0]          reg_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q   <= 1'b0;
      meta_valid_q <= 1'b0;
      reg_valid_q  <= 1'b0;
    end else begin
      in_valid_q   <= in_valid;
      meta_valid_q <= meta_valid;
      reg_valid_q  <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_data_q   <= in_data;
      in_keep_q   <= in_keep;
      in_last_q   <= in_last;
      in_start_q  <= in_start;
      in_flow_q   <= in_flow;
      in_marker_q <= in_marker;
    end
    if (meta_valid) begin
      meta_time_q <= meta_time;
      meta_tag_q  <= meta_tag;
      meta_flow_q <= meta_flow;
    end
    if (reg_valid) begin
      reg_write_q <= reg_write;
      reg_addr_q  <= reg_addr;
      reg_wdata_q <= reg_wdata;
    end
    time_base_q <= time_base;
  end

  // ---------------------------------------------------------------------------
  // Flow context
  // ---------------------------------------------------------------------------
  logic [FLOWS-1:0][WORD_ADDR-1:0]  region_base;
  logic [FLOWS-1:0][SIZE_BITS-1:0]  region_size;
  logic [FLOWS-1:0][6:0]            flow_id;
  logic [FLOWS-1:0][WORD_ADDR-1:0]  write_pointer;
  logic [FLOWS-1:0][SIZE_BITS-1:0]  written;
  logic [FLOWS-1:0][SIZE_BITS-1:0]  kept_written;
  logic [FLOWS-1:0][COUNT_BITS-1:0] pending;
  logic [FLOWS-1:0][WORD_ADDR-1:0]  read_pointer;
  logic [FLOWS-1:0][SIZE_BITS-1:0]  freed;
  logic [FLOWS-1:0][RING_BITS-1:0]  ring_write;
  logic [FLOWS-1:0][RING_BITS-1:0]  ring_read;
  logic [FLOWS-1:0][COUNT_BITS-1:0] ring_count;
  logic [FLOWS-1:0][COUNT_BITS-1:0] stored;
  logic [FLOWS-1:0]                 head_valid;
  logic [FLOWS-1:0][63:0]           head;
  logic [FLOWS-1:0][15:0]           drops;
  logic [FLOWS-1:0][15:0]           released;

  logic                 region_write;
  logic                 flow_id_write;
  logic                 drops_clear;
  logic                 released_clear;
  logic [FLOW_BITS-1:0] access_flow;
  logic [WORD_ADDR-1:0] access_base;
  logic [SIZE_BITS-1:0] access_size;
  logic [6:0]           access_flow_id;

  logic                 commit;
  logic [FLOW_BITS-1:0] commit_flow;
  logic [WORD_ADDR-1:0] commit_end;
  logic [SIZE_BITS-1:0] commit_written;
  logic                 rewind;
  logic [FLOW_BITS-1:0] rewind_flow;
  logic                 settle;
  logic                 keep;
  logic                 drop;
  logic [FLOW_BITS-1:0] pair_flow;
  logic [WORD_ADDR-1:0] keep_end;
  logic [SIZE_BITS-1:0] keep_written;
  logic                 pair_error;

  logic                 ring_push;
  logic [FLOW_BITS-1:0] ring_push_flow;
  logic                 ring_pop;
  logic [FLOW_BITS-1:0] ring_pop_flow;
  logic                 head_from_ring;
  logic [FLOW_BITS-1:0] head_ring_flow;
  logic [63:0]          head_ring_data;
  logic                 head_from_push;
  logic [FLOW_BITS-1:0] head_push_flow;
  logic [63:0]          head_push_data;

  logic                 pick;
  logic [FLOW_BITS-1:0] pick_flow;
  logic                 release_start;
  logic [FLOW_BITS-1:0] release_flow;
  logic                 read_advance;
  logic [FLOW_BITS-1:0] read_flow;
  logic [WORD_ADDR-1:0] read_pointer_next;
  logic                 free;
  logic [FLOW_BITS-1:0] free_flow;
  logic [SIZE_BITS-1:0] free_total;

  sab_flow_context u_context (
    .clk               (clk),
    .rst_n             (rst_n),
    .region_write      (region_write),
    .flow_id_write     (flow_id_write),
    .drops_clear       (drops_clear),
    .released_clear    (released_clear),
    .access_flow       (access_flow),
    .access_base       (access_base),
    .access_size       (access_size),
    .access_flow_id    (access_flow_id),
    .commit            (commit),
    .commit_flow       (commit_flow),
    .commit_end        (commit_end),
    .commit_written    (commit_written),
    .rewind            (rewind),
    .rewind_flow       (rewind_flow),
    .settle            (settle),
    .keep              (keep),
    .drop              (drop),
    .pair_flow         (pair_flow),
    .keep_end          (keep_end),
    .keep_written      (keep_written),
    .ring_push         (ring_push),
    .ring_push_flow    (ring_push_flow),
    .ring_pop          (ring_pop),
    .ring_pop_flow     (ring_pop_flow),
    .head_from_ring    (head_from_ring),
    .head_ring_flow    (head_ring_flow),
    .head_ring_data    (head_ring_data),
    .head_from_push    (head_from_push),
    .head_push_flow    (head_push_flow),
    .head_push_data    (head_push_data),
    .pick              (pick),
    .pick_flow         (pick_flow),
    .release_start     (release_start),
    .release_flow      (release_flow),
    .read_advance      (read_advance),
    .read_flow         (read_flow),
    .read_pointer_next (read_pointer_next),
    .free              (free),
    .free_flow         (free_flow),
    .free_total        (free_total),
    .region_base       (region_base),
    .region_size       (region_size),
    .flow_id           (flow_id),
    .write_pointer     (write_pointer),
    .written           (written),
    .kept_written      (kept_written),
    .pending           (pending),
    .read_pointer      (read_pointer),
    .freed             (freed),
    .ring_write        (ring_write),
    .ring_read         (ring_read),
    .ring_count        (ring_count),
    .stored            (stored),
    .head_valid        (head_valid),
    .head              (head),
    .drops             (drops),
    .released          (released)
  );

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  logic                 write_valid;
  logic [WORD_ADDR-1:0] write_addr;
  logic [DATA_BITS-1:0] write_data;
  logic                 push;
  logic [FLOW_BITS-1:0] push_flow;
  logic [63:0]          push_data;
  logic                 write_busy;

  sab_write_side u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid_q),
    .in_data        (in_data_q),
    .in_keep        (in_keep_q),
    .in_last        (in_last_q),
    .in_start       (in_start_q),
    .in_flow        (in_flow_q),
    .in_marker      (in_marker_q),
    .meta_valid     (meta_valid_q),
    .meta_time      (meta_time_q),
    .meta_tag       (meta_tag_q),
    .meta_flow      (meta_flow_q),
    .region_base    (region_base),
    .region_size    (region_size),
    .write_pointer  (write_pointer),
    .written        (written),
    .kept_written   (kept_written),
    .pending        (pending),
    .freed          (freed),
    .stored         (stored),
    .commit         (commit),
    .commit_flow    (commit_flow),
    .commit_end     (commit_end),
    .commit_written (commit_written),
    .rewind         (rewind),
    .rewind_flow    (rewind_flow),
    .settle         (settle),
    .keep           (keep),
    .drop           (drop),
    .pair_flow      (pair_flow),
    .keep_end       (keep_end),
    .keep_written   (keep_written),
    .pair_error     (pair_error),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .push           (push),
    .push_flow      (push_flow),
    .push_data      (push_data),
    .busy           (write_busy)
  );

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  logic refill_busy;

  sab_descriptor_queue u_descriptors (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (push),
    .push_flow      (push_flow),
    .push_data      (push_data),
    .head_valid     (head_valid),
    .ring_write     (ring_write),
    .ring_read      (ring_read),
    .ring_count     (ring_count),
    .ring_push      (ring_push),
    .ring_push_flow (ring_push_flow),
    .ring_pop       (ring_pop),
    .ring_pop_flow  (ring_pop_flow),
    .head_from_ring (head_from_ring),
    .head_ring_flow (head_ring_flow),
    .head_ring_data (head_ring_data),
    .head_from_push (head_from_push),
    .head_push_flow (head_push_flow),
    .head_push_data (head_push_data),
    .refill_busy    (refill_busy)
  );

  // ---------------------------------------------------------------------------
  // Release scheduler
  // ---------------------------------------------------------------------------
  logic                 room;
  logic                 picked_valid;
  logic [FLOW_BITS-1:0] picked_flow;
  logic [WORD_ADDR-1:0] picked_start;
  logic [LEN_BITS-1:0]  picked_length;
  logic                 picked_marker;
  logic [1:0]           picked_tag;
  logic [6:0]           picked_flow_id;
  logic [WORD_ADDR-1:0] picked_base;
  logic [SIZE_BITS-1:0] picked_size;
  logic                 eligible_any;

  sab_release_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .time_base      (time_base_q),
    .head_valid     (head_valid),
    .head           (head),
    .region_base    (region_base),
    .region_size    (region_size),
    .flow_id        (flow_id),
    .room           (room),
    .pick           (pick),
    .pick_flow      (pick_flow),
    .picked_valid   (picked_valid),
    .picked_flow    (picked_flow),
    .picked_start   (picked_start),
    .picked_length  (picked_length),
    .picked_marker  (picked_marker),
    .picked_tag     (picked_tag),
    .picked_flow_id (picked_flow_id),
    .picked_base    (picked_base),
    .picked_size    (picked_size),
    .eligible_any   (eligible_any)
  );

  // ---------------------------------------------------------------------------
  // Read engine
  // ---------------------------------------------------------------------------
  logic                 read_valid;
  logic [WORD_ADDR-1:0] read_addr;
  logic                 read_stall;
  logic                 handshake;
  logic                 word_valid;
  logic                 word_first;
  logic                 word_last;
  logic [4:0]           word_length;
  logic                 word_marker;
  logic [1:0]           word_tag;
  logic [6:0]           word_flow_id;
  logic                 read_busy;

  sab_read_engine u_read (
    .clk               (clk),
    .rst_n             (rst_n),
    .picked_valid      (picked_valid),
    .picked_flow       (picked_flow),
    .picked_start      (picked_start),
    .picked_length     (picked_length),
    .picked_marker     (picked_marker),
    .picked_tag        (picked_tag),
    .picked_flow_id    (picked_flow_id),
    .picked_base       (picked_base),
    .picked_size       (picked_size),
    .room              (room),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_stall        (read_stall),
    .handshake         (handshake),
    .read_pointer      (read_pointer),
    .freed             (freed),
    .release_start     (release_start),
    .release_flow      (release_flow),
    .read_advance      (read_advance),
    .read_flow         (read_flow),
    .read_pointer_next (read_pointer_next),
    .free              (free),
    .free_flow         (free_flow),
    .free_total        (free_total),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_length       (word_length),
    .word_marker       (word_marker),
    .word_tag          (word_tag),
    .word_flow_id      (word_flow_id),
    .busy              (read_busy)
  );

  // ---------------------------------------------------------------------------
  // Packet buffer
  // ---------------------------------------------------------------------------
  logic [DATA_BITS-1:0] read_data;
  logic                 holds_busy;

  sab_packet_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_stall  (read_stall),
    .read_data   (read_data),
    .holds_busy  (holds_busy)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------
  logic egress_busy;

  sab_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .word_data    (read_data),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_length  (word_length),
    .word_marker  (word_marker),
    .word_tag     (word_tag),
    .word_flow_id (word_flow_id),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tuser    (out_tuser),
    .handshake    (handshake),
    .busy         (egress_busy)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  sab_slice_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_valid      (reg_valid_q),
    .reg_write      (reg_write_q),
    .reg_addr       (reg_addr_q),
    .reg_wdata      (reg_wdata_q),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata),
    .region_base    (region_base),
    .region_size    (region_size),
    .flow_id        (flow_id),
    .drops          (drops),
    .released       (released),
    .pair_error     (pair_error),
    .region_write   (region_write),
    .flow_id_write  (flow_id_write),
    .drops_clear    (drops_clear),
    .released_clear (released_clear),
    .access_flow    (access_flow),
    .access_base    (access_base),
    .access_size    (access_size),
    .access_flow_id (access_flow_id)
  );

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  // Any stored descriptor keeps the slice awake, so a flow waiting for its
  // presentation time is never frozen by the clock gate.
  logic descriptors_held;

  assign descriptors_held = |stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(in_valid_q || meta_valid_q || reg_valid_q || reg_ready
             || write_busy || refill_busy || descriptors_held || eligible_any
             || read_busy || holds_busy || egress_busy);
    end
  end

endmodule
