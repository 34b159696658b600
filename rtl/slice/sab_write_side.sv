// ============================================================================
// sab_write_side.sv  Packet writes, result pairing and descriptor push
// ============================================================================

module sab_write_side
  import sab_pkg::*;
#(
  localparam int FLOW_INDEX    = $clog2(FLOWS),
  localparam int COUNT_BITS    = $clog2(RING_DEPTH + 1),
  localparam int SIZE_BITS     = WORD_ADDR + 1,
  localparam int PACKET_DEPTH  = 16,
  localparam int RESULT_DEPTH  = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Ingress words
  input  logic                               in_valid,
  input  logic [DATA_BITS-1:0]               in_data,
  input  logic [KEEP_BITS-1:0]               in_keep,
  input  logic                               in_last,
  input  logic                               in_start,
  input  logic [FLOW_BITS-1:0]               in_flow,
  input  logic                               in_marker,

  // Results
  input  logic                               meta_valid,
  input  logic [HEAD_BITS-1:0]               meta_time,
  input  logic [1:0]                         meta_tag,
  input  logic [FLOW_BITS-1:0]               meta_flow,

  // Flow context
  input  logic [FLOWS-1:0][WORD_ADDR-1:0]    region_base,
  input  logic [FLOWS-1:0][SIZE_BITS-1:0]    region_size,
  input  logic [FLOWS-1:0][WORD_ADDR-1:0]    write_pointer,
  input  logic [FLOWS-1:0][SIZE_BITS-1:0]    written,
  input  logic [FLOWS-1:0][SIZE_BITS-1:0]    kept_written,
  input  logic [FLOWS-1:0][COUNT_BITS-1:0]   pending,
  input  logic [FLOWS-1:0][SIZE_BITS-1:0]    freed,
  input  logic [FLOWS-1:0][COUNT_BITS-1:0]   stored,

  output logic                               commit,
  output logic [FLOW_BITS-1:0]               commit_flow,
  output logic [WORD_ADDR-1:0]               commit_end,
  output logic [SIZE_BITS-1:0]               commit_written,
  output logic                               rewind,
  output logic [FLOW_BITS-1:0]               rewind_flow,
  output logic                               settle,
  output logic                               keep,
  output logic                               drop,
  output logic [FLOW_BITS-1:0]               pair_flow,
  output logic [WORD_ADDR-1:0]               keep_end,
  output logic [SIZE_BITS-1:0]               keep_written,
  output logic                               pair_error,

  // Buffer write
  output logic                               write_valid,
  output logic [WORD_ADDR-1:0]               write_addr,
  output logic [DATA_BITS-1:0]               write_data,

  // Descriptor push
  output logic                               push,
  output logic [FLOW_BITS-1:0]               push_flow,
  output logic [63:0]                        push_data,

  output logic                               busy
);

  localparam int PACKET_BITS = $clog2(PACKET_DEPTH);
  localparam int RESULT_BITS = $clog2(RESULT_DEPTH);

  // ---------------------------------------------------------------------------
  // Open packet
  // ---------------------------------------------------------------------------
  logic                 open;
  logic [FLOW_BITS-1:0] open_flow;
  logic [WORD_ADDR-1:0] open_start;
  logic [WORD_ADDR-1:0] open_next;
  logic [WORD_ADDR-1:0] open_base;
  logic [WORD_ADDR-1:0] open_last;
  logic [SIZE_BITS-1:0] open_space;
  logic [SIZE_BITS-1:0] open_written;
  logic [6:0]           open_words;
  logic                 open_fits;
  logic                 open_marker;

  logic [FLOW_INDEX-1:0] in_index;
  logic                  first;
  logic                  word;

  assign in_index = in_flow[FLOW_INDEX-1:0];
  assign first    = in_valid && !open && in_start;
  assign word     = first || (in_valid && open);

  // Values of this word, from the flow context on a first word
  logic [FLOW_BITS-1:0] word_flow;
  logic [WORD_ADDR-1:0] word_start;
  logic [WORD_ADDR-1:0] word_addr;
  logic [WORD_ADDR-1:0] word_base;
  logic [WORD_ADDR-1:0] word_last;
  logic [SIZE_BITS-1:0] word_space;
  logic [SIZE_BITS-1:0] word_written;
  logic [6:0]           word_count;
  logic                 word_marker;
  logic                 word_fits;
  logic [WORD_ADDR-1:0] word_next;

  always_comb begin
    if (first) begin
      word_flow    = in_flow;
      word_start   = write_pointer[in_index];
      word_addr    = write_pointer[in_index];
      word_base    = region_base[in_index];
      word_last    = region_base[in_index] + WORD_ADDR'(region_size[in_index]) - 1'b1;
      word_space   = region_size[in_index] - (written[in_index] - freed[in_index]);
      word_written = written[in_index];
      word_count   = '0;
      word_marker  = in_marker;
      word_fits    = 1'b1;
    end else begin
      word_flow    = open_flow;
      word_start   = open_start;
      word_addr    = open_next;
      word_base    = open_base;
      word_last    = open_last;
      word_space   = open_space;
      word_written = open_written;
      word_count   = open_words;
      word_marker  = open_marker;
      word_fits    = open_fits;
    end
  end

  // A word is written only while the whole packet still fits its region and
  // the 2,047-byte limit, so a dropped packet never touches stored words.
  logic fits;

  assign fits      = word_fits && (word_space != '0) && !word_count[6];
  assign word_next = (word_addr == word_last) ? word_base : word_addr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (word) begin
      open <= !in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word) begin
      open_flow    <= word_flow;
      open_start   <= word_start;
      open_next    <= word_next;
      open_base    <= word_base;
      open_last    <= word_last;
      open_space   <= word_space - 1'b1;
      open_written <= word_written;
      open_words   <= word_count[6] ? word_count : word_count + 1'b1;
      open_fits    <= fits;
      open_marker  <= word_marker;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word && fits;
    end
  end

  always_ff @(posedge clk) begin
    if (word && fits) begin
      write_addr <= word_addr;
      write_data <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet end
  // ---------------------------------------------------------------------------
  logic [5:0]  keep_bytes;
  logic [11:0] full_length;
  logic        too_long;
  logic        complete;
  logic        stored_whole;

  always_comb begin
    keep_bytes = '0;
    for (int b = 0; b < KEEP_BITS; b++) begin
      keep_bytes = keep_bytes + 6'(in_keep[b]);
    end
  end

  assign full_length  = {1'b0, word_count[5:0], 5'b0} + 12'(keep_bytes);
  assign too_long     = word_count[6] || (full_length > 12'(MAX_BYTES));
  assign complete     = word && in_last;
  assign stored_whole = fits && !too_long;

  assign commit         = complete && stored_whole;
  assign commit_flow    = word_flow;
  assign commit_end     = word_next;
  assign commit_written = word_written + SIZE_BITS'(word_count) + 1'b1;

  // ---------------------------------------------------------------------------
  // Completed packets
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [FLOW_BITS-1:0] flow;
    logic [WORD_ADDR-1:0] start;
    logic [WORD_ADDR-1:0] stop;
    logic [LEN_BITS-1:0]  length;
    logic [SIZE_BITS-1:0] written;
    logic                 marker;
    logic                 dropped;
  } packet_t;

  packet_t                    packets [PACKET_DEPTH];
  logic [PACKET_BITS-1:0]     packet_head;
  logic [PACKET_BITS-1:0]     packet_tail;
  logic [PACKET_BITS:0]       packet_count;
  logic                       packet_push;
  logic                       packet_pop;

  assign packet_push = complete && (packet_count != (PACKET_BITS + 1)'(PACKET_DEPTH));

  always_ff @(posedge clk) begin
    if (packet_push) begin
      packets[packet_tail] <= '{
        flow:    word_flow,
        start:   word_start,
        stop:    word_next,
        length:  full_length[LEN_BITS-1:0],
        written: commit_written,
        marker:  word_marker,
        dropped: !stored_whole
      };
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [FLOW_BITS-1:0] flow;
    logic [1:0]           tag;
    logic [HEAD_BITS-1:0] time_stamp;
  } result_t;

  result_t                    results [RESULT_DEPTH];
  logic [RESULT_BITS-1:0]     result_head;
  logic [RESULT_BITS-1:0]     result_tail;
  logic [RESULT_BITS:0]       result_count;
  logic                       result_push;
  logic                       result_pop;

  assign result_push = meta_valid && (result_count != (RESULT_BITS + 1)'(RESULT_DEPTH));

  always_ff @(posedge clk) begin
    if (result_push) begin
      results[result_tail] <= '{flow: meta_flow, tag: meta_tag, time_stamp: meta_time};
    end
  end

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------
  assign packet_pop = (packet_count != '0) && (result_count != '0);
  assign result_pop = packet_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_head  <= '0;
      packet_tail  <= '0;
      packet_count <= '0;
      result_head  <= '0;
      result_tail  <= '0;
      result_count <= '0;
    end else begin
      if (packet_push) begin
        packet_tail <= packet_tail + 1'b1;
      end
      if (packet_pop) begin
        packet_head <= packet_head + 1'b1;
      end
      packet_count <= packet_count + (PACKET_BITS + 1)'(packet_push)
                                   - (PACKET_BITS + 1)'(packet_pop);
      if (result_push) begin
        result_tail <= result_tail + 1'b1;
      end
      if (result_pop) begin
        result_head <= result_head + 1'b1;
      end
      result_count <= result_count + (RESULT_BITS + 1)'(result_push)
                                   - (RESULT_BITS + 1)'(result_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Pairing register
  // ---------------------------------------------------------------------------
  logic    pair_valid;
  packet_t pair_packet;
  result_t pair_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= packet_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_pop) begin
      pair_packet <= packets[packet_head];
      pair_result <= results[result_head];
    end
  end

  // ---------------------------------------------------------------------------
  // Keep or drop
  // ---------------------------------------------------------------------------
  logic [FLOW_INDEX-1:0] pair_index;
  logic                  mismatch;
  logic                  ring_full;

  assign pair_index = pair_packet.flow[FLOW_INDEX-1:0];
  assign mismatch   = pair_result.flow != pair_packet.flow;
  assign ring_full  = stored[pair_index] == COUNT_BITS'(RING_DEPTH);

  assign keep         = pair_valid && !mismatch && !pair_packet.dropped
                     && (pair_result.tag != TAG_DISCARD) && !ring_full;
  assign drop         = pair_valid && !mismatch && !keep;
  assign pair_error   = pair_valid && mismatch;
  assign settle       = pair_valid && !pair_packet.dropped;
  assign pair_flow    = pair_packet.flow;
  assign keep_end     = pair_packet.stop;
  assign keep_written = pair_packet.written;

  // ---------------------------------------------------------------------------
  // Rewind
  // ---------------------------------------------------------------------------
  // Words written after a flow's newest kept packet belong to dropped packets
  // once nothing of the flow is open or unpaired, so the write pointer falls
  // back and the words are free again. Flows touched in this cycle wait one.
  logic [FLOWS-1:0] rewind_request;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      rewind_request[f] = (pending[f] == '0)
                       && (written[f] != kept_written[f])
                       && !(open && (open_flow == FLOW_BITS'(f)))
                       && !(first && (in_flow == FLOW_BITS'(f)))
                       && !(pair_valid && (pair_packet.flow == FLOW_BITS'(f)));
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    rewind_flow = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (rewind_request[f] && !found) begin
        rewind_flow = FLOW_BITS'(f);
        found = 1'b1;
      end
    end
  end

  assign rewind = |rewind_request;

  // ---------------------------------------------------------------------------
  // Descriptor push register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      push_flow <= pair_packet.flow;
      push_data <= {pair_result.time_stamp, pair_packet.start, pair_packet.length,
                    pair_packet.marker, pair_result.tag};
    end
  end

  assign busy = open || (packet_count != '0) || (result_count != '0)
             || pair_valid || push || write_valid;

endmodule
