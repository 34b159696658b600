// ============================================================================
// sab_read_engine.sv  Release queue, word reads and egress credits
// ============================================================================

module sab_read_engine
  import sab_pkg::*;
#(
  localparam int FLOW_INDEX = $clog2(FLOWS),
  localparam int SIZE_BITS  = WORD_ADDR + 1,
  localparam int PLACES     = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Pick
  input  logic                               picked_valid,
  input  logic [FLOW_BITS-1:0]               picked_flow,
  input  logic [WORD_ADDR-1:0]               picked_start,
  input  logic [LEN_BITS-1:0]                picked_length,
  input  logic                               picked_marker,
  input  logic [1:0]                         picked_tag,
  input  logic [6:0]                         picked_flow_id,
  input  logic [WORD_ADDR-1:0]               picked_base,
  input  logic [SIZE_BITS-1:0]               picked_size,
  output logic                               room,

  // Buffer read
  output logic                               read_valid,
  output logic [WORD_ADDR-1:0]               read_addr,
  input  logic                               read_stall,

  // Egress handshake, registered
  input  logic                               handshake,

  // Flow context
  input  logic [FLOWS-1:0][WORD_ADDR-1:0]    read_pointer,
  input  logic [FLOWS-1:0][SIZE_BITS-1:0]    freed,
  output logic                               release_start,
  output logic [FLOW_BITS-1:0]               release_flow,
  output logic                               read_advance,
  output logic [FLOW_BITS-1:0]               read_flow,
  output logic [WORD_ADDR-1:0]               read_pointer_next,
  output logic                               free,
  output logic [FLOW_BITS-1:0]               free_flow,
  output logic [SIZE_BITS-1:0]               free_total,

  // Word information, in step with the read-data register
  output logic                               word_valid,
  output logic                               word_first,
  output logic                               word_last,
  output logic [4:0]                         word_length,
  output logic                               word_marker,
  output logic [1:0]                         word_tag,
  output logic [6:0]                         word_flow_id,

  output logic                               busy
);

  typedef struct packed {
    logic [FLOW_BITS-1:0] flow;
    logic [WORD_ADDR-1:0] start;
    logic [LEN_BITS-1:0]  length;
    logic                 marker;
    logic [1:0]           tag;
    logic [6:0]           flow_id;
    logic [WORD_ADDR-1:0] base;
    logic [SIZE_BITS-1:0] size;
  } release_t;

  // ---------------------------------------------------------------------------
  // Release queue
  // ---------------------------------------------------------------------------
  // Two entries, bypassed when empty. The scheduler only picks while the
  // queue can take one more, counting the pick still in its register.
  release_t   picked;
  release_t   queue [2];
  logic       queue_head;
  logic       queue_tail;
  logic [1:0] queue_count;
  release_t   source;
  logic       source_valid;
  logic       take;
  logic       queue_push;
  logic       queue_pop;

  assign picked = '{
    flow:    picked_flow,
    start:   picked_start,
    length:  picked_length,
    marker:  picked_marker,
    tag:     picked_tag,
    flow_id: picked_flow_id,
    base:    picked_base,
    size:    picked_size
  };

  assign source_valid = (queue_count != '0) || picked_valid;
  assign source       = (queue_count != '0) ? queue[queue_head] : picked;
  assign queue_pop    = take && (queue_count != '0);
  assign queue_push   = picked_valid && !(take && (queue_count == '0));
  assign room         = (queue_count == '0) || ((queue_count == 2'd1) && !picked_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= !queue_tail;
      end
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= picked;
    end
  end

  // ---------------------------------------------------------------------------
  // Current packet
  // ---------------------------------------------------------------------------
  logic                 active;
  logic                 current_first;
  logic [WORD_ADDR-1:0] current_addr;
  logic [6:0]           current_remain;
  logic [WORD_ADDR-1:0] current_base;
  logic [WORD_ADDR-1:0] current_last;
  logic [SIZE_BITS-1:0] current_size;
  logic [FLOW_BITS-1:0] current_flow;
  logic [4:0]           current_length;
  logic                 current_marker;
  logic [1:0]           current_tag;
  logic [6:0]           current_flow_id;

  // Words of the taken packet, one at least
  logic [6:0]           source_words;
  logic [WORD_ADDR-1:0] source_last;

  assign source_words = (source.length[LEN_BITS-1:5] == '0) ? 7'd1
                      : 7'(source.length[LEN_BITS-1:5]) + 7'(source.length[4:0] != '0);
  assign source_last  = source.base + WORD_ADDR'(source.size) - 1'b1;

  assign take = !active && source_valid;

  // ---------------------------------------------------------------------------
  // Word issue
  // ---------------------------------------------------------------------------
  // A place is taken at issue and given back one cycle after the egress
  // handshake, so the read never waits for out_tready itself.
  logic [2:0]           in_flight;
  logic                 credit;
  logic                 issue;
  logic [WORD_ADDR-1:0] issue_base;
  logic [WORD_ADDR-1:0] issue_last;
  logic [6:0]           issue_remain;
  logic                 issue_first;
  logic [WORD_ADDR-1:0] issue_next;

  assign credit     = (in_flight != 3'(PLACES)) || handshake;
  assign read_valid = (active || source_valid) && credit;
  assign read_addr  = active ? current_addr : source.start;
  assign issue      = read_valid && !read_stall;

  assign issue_base   = active ? current_base   : source.base;
  assign issue_last   = active ? current_last   : source_last;
  assign issue_remain = active ? current_remain : source_words;
  assign issue_first  = active ? current_first  : 1'b1;
  assign issue_next   = (read_addr == issue_last) ? issue_base : read_addr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(issue) - 3'(handshake);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (take) begin
      active <= !issue || (source_words != 7'd1);
    end else if (issue) begin
      active <= current_remain != 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_base    <= source.base;
      current_last    <= source_last;
      current_size    <= source.size;
      current_flow    <= source.flow;
      current_length  <= source.length[4:0];
      current_marker  <= source.marker;
      current_tag     <= source.tag;
      current_flow_id <= source.flow_id;
    end
    if (take || issue) begin
      current_addr   <= issue ? issue_next : read_addr;
      current_remain <= issue ? issue_remain - 1'b1 : issue_remain;
      current_first  <= issue_first && !issue;
    end
  end

  assign release_start = take;
  assign release_flow  = source.flow;

  // ---------------------------------------------------------------------------
  // Word information
  // ---------------------------------------------------------------------------
  logic       issued_valid;
  logic       issued_first;
  logic       issued_last;
  logic [4:0] issued_length;
  logic       issued_marker;
  logic [1:0] issued_tag;
  logic [6:0] issued_flow_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      issued_valid <= issue;
      word_valid   <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_first   <= issue_first;
      issued_last    <= issue_remain == 7'd1;
      issued_length  <= active ? current_length  : source.length[4:0];
      issued_marker  <= active ? current_marker  : source.marker;
      issued_tag     <= active ? current_tag     : source.tag;
      issued_flow_id <= active ? current_flow_id : source.flow_id;
    end
    if (issued_valid) begin
      word_first   <= issued_first;
      word_last    <= issued_last;
      word_length  <= issued_length;
      word_marker  <= issued_marker;
      word_tag     <= issued_tag;
      word_flow_id <= issued_flow_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Region space
  // ---------------------------------------------------------------------------
  // Each read frees its word and any words between the flow's read pointer and
  // it, which belonged to packets dropped after later ones were written.
  logic                 space_valid;
  logic [FLOW_BITS-1:0] space_flow;
  logic [WORD_ADDR-1:0] space_addr;
  logic [WORD_ADDR-1:0] space_next;
  logic [SIZE_BITS-1:0] space_size;
  logic [SIZE_BITS-1:0] space_gap;
  logic                 count_valid;
  logic [FLOW_BITS-1:0] count_flow;
  logic [SIZE_BITS-1:0] count_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      space_valid <= issue;
      count_valid <= space_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      space_flow <= active ? current_flow : source.flow;
      space_addr <= read_addr;
      space_next <= issue_next;
      space_size <= active ? current_size : source.size;
    end
  end

  always_comb begin
    space_gap = {1'b0, space_addr} - {1'b0, read_pointer[space_flow[FLOW_INDEX-1:0]]};
    if (space_gap[SIZE_BITS-1]) begin
      space_gap = space_gap + space_size;
    end
  end

  always_ff @(posedge clk) begin
    if (space_valid) begin
      count_flow  <= space_flow;
      count_words <= space_gap + 1'b1;
    end
  end

  assign read_advance      = space_valid;
  assign read_flow         = space_flow;
  assign read_pointer_next = space_next;
  assign free              = count_valid;
  assign free_flow         = count_flow;
  assign free_total        = freed[count_flow[FLOW_INDEX-1:0]] + count_words;

  assign busy = active || (queue_count != '0) || picked_valid || (in_flight != '0)
             || space_valid || count_valid;

endmodule
