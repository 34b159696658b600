// ============================================================================
// sab_egress.sv  Egress buffer and AXI4-Stream output register
// ============================================================================

module sab_egress
  import sab_pkg::*;
#(
  localparam int DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 word_valid,
  input  logic [DATA_BITS-1:0] word_data,
  input  logic                 word_first,
  input  logic                 word_last,
  input  logic [4:0]           word_length,
  input  logic                 word_marker,
  input  logic [1:0]           word_tag,
  input  logic [6:0]           word_flow_id,

  output logic [DATA_BITS-1:0] out_tdata,
  output logic [KEEP_BITS-1:0] out_tkeep,
  output logic                 out_tlast,
  output logic                 out_tvalid,
  input  logic                 out_tready,
  output logic [10:0]          out_tuser,

  output logic                 handshake,
  output logic                 busy
);

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic                 first;
    logic                 last;
    logic [4:0]           length;
    logic                 marker;
    logic [1:0]           tag;
    logic [6:0]           flow_id;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Egress buffer
  // ---------------------------------------------------------------------------
  // Entries are written at the tail whenever a word arrives, so the wide
  // registers never see out_tready. Only the pointers decide whether the word
  // went past the buffer.
  beat_t      entries [DEPTH];
  beat_t      arriving;
  beat_t      leaving;
  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] count;
  logic       load;
  logic       push;
  logic       pop;

  assign arriving = '{
    data:    word_data,
    first:   word_first,
    last:    word_last,
    length:  word_length,
    marker:  word_marker,
    tag:     word_tag,
    flow_id: word_flow_id
  };

  assign load = !out_tvalid || out_tready;
  assign pop  = load && (count != '0);
  assign push = word_valid && !(load && (count == '0));

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (word_valid && (tail == 2'(i))) begin
        entries[i] <= arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == 2'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == 2'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // The live out_tready holds this register, because a registered copy would
  // lose or repeat a word on every ready change.
  logic [KEEP_BITS-1:0] leaving_keep;
  beat_t                buffered;

  always_comb begin
    buffered = entries[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (head == 2'(i)) begin
        buffered = entries[i];
      end
    end
  end

  assign leaving = (count != '0) ? buffered : arriving;

  always_comb begin
    leaving_keep = '1;
    if (leaving.last && (leaving.length != '0)) begin
      leaving_keep = ~({KEEP_BITS{1'b1}} << leaving.length);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
    end else if (load) begin
      out_tvalid <= (count != '0) || word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load && ((count != '0) || word_valid)) begin
      out_tdata <= leaving.data;
      out_tkeep <= leaving_keep;
      out_tlast <= leaving.last;
      out_tuser <= {leaving.tag, leaving.marker, leaving.first, leaving.flow_id};
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake for the read credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake <= 1'b0;
    end else begin
      handshake <= out_tvalid && out_tready;
    end
  end

  assign busy = out_tvalid || (count != '0);

endmodule
