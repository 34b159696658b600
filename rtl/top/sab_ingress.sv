// ============================================================================
// sab_ingress.sv  West-edge ingress registers and packet framing
// ============================================================================

module sab_ingress
  import sab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n_pin,

  // AXI4-Stream ingress
  input  logic [DATA_BITS-1:0] in_tdata,
  input  logic [KEEP_BITS-1:0] in_tkeep,
  input  logic                 in_tlast,
  input  logic                 in_tvalid,
  output logic                 in_tready,
  input  logic [40:0]          in_tuser,

  // Slot request from the flow table
  input  logic                 ring_block,

  // Word stream, west-edge registers
  output logic                 word_valid,
  output logic                 word_first,
  output logic                 word_last,
  output logic [DATA_BITS-1:0] word_data,
  output logic [KEEP_BITS-1:0] word_keep,
  output logic [6:0]           first_flow,
  output logic [31:0]          first_timestamp,
  output logic                 first_marker,

  // DISCARD_WORDS
  input  logic                 discard_clear,
  output logic [31:0]          discard_words
);

  logic        ready;
  logic        block;
  logic        transfer;
  logic        packet_open;
  logic        start_bit;
  logic        opens;
  logic        in_packet;
  logic        discard;
  logic        discard_seen;
  logic [32:0] discard_next;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // The pin reset gates only the port. Internal logic uses the synchronized
  // reset, so no flop samples the asynchronous pin.
  assign ready     = rst_n & ~block;
  assign in_tready = core_rst_n_pin & ready;
  assign transfer  = in_tvalid & ready;

  // ---------------------------------------------------------------------------
  // Framing at the pins
  // ---------------------------------------------------------------------------
  assign start_bit = in_tuser[39];
  assign opens     = transfer & ~packet_open & start_bit;
  assign in_packet = transfer & (packet_open | start_bit);
  assign discard   = transfer & ~packet_open & ~start_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (transfer) begin
      packet_open <= (packet_open | start_bit) & ~in_tlast;
    end
  end

  // One-word packets and ring slots each cost one cycle of ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= 1'b0;
    end else begin
      block <= (opens & in_tlast) | ring_block;
    end
  end

  // ---------------------------------------------------------------------------
  // West-edge registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= in_packet;
      word_first <= opens;
      word_last  <= in_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (in_packet) begin
      word_data <= in_tdata;
      word_keep <= in_tkeep;
    end
  end

  always_ff @(posedge clk) begin
    if (opens) begin
      first_flow      <= in_tuser[6:0];
      first_timestamp <= in_tuser[38:7];
      first_marker    <= in_tuser[40];
    end
  end

  // ---------------------------------------------------------------------------
  // Words outside packets
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_seen <= 1'b0;
    end else begin
      discard_seen <= discard;
    end
  end

  // The carry out of the increment marks saturation
  assign discard_next = {1'b0, discard_words} + 33'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_words <= '0;
    end else if (discard_clear) begin
      discard_words <= '0;
    end else if (discard_seen && !discard_next[32]) begin
      discard_words <= discard_next[31:0];
    end
  end

endmodule
