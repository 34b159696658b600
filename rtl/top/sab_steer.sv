// ============================================================================
// sab_steer.sv  Word delay and steering to the owning slice
// ============================================================================

module sab_steer
  import sab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Words from the west-edge registers
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [KEEP_BITS-1:0] in_keep,
  input  logic                 in_marker,

  // Mapping of the first word, one cycle later
  input  logic                 mapped,
  input  logic [1:0]           map_slice,
  input  logic [FLOW_BITS-1:0] map_local,

  // Words toward the slice ports
  output logic [SLICES-1:0]    out_select,
  output logic [SLICES-1:0]    out_early,
  output logic [DATA_BITS-1:0] out_data,
  output logic [KEEP_BITS-1:0] out_keep,
  output logic                 out_last,
  output logic                 out_start,
  output logic [FLOW_BITS-1:0] out_flow,
  output logic                 out_marker
);

  logic                 delay_valid;
  logic                 delay_first;
  logic                 delay_last;
  logic                 delay_marker;
  logic [DATA_BITS-1:0] delay_data;
  logic [KEEP_BITS-1:0] delay_keep;

  logic                 route_go;
  logic [1:0]           route_slice;
  logic [1:0]           first_slice;
  logic [SLICES-1:0]    select;

  // ---------------------------------------------------------------------------
  // Delay over the mapping read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_first <= 1'b0;
      delay_last  <= 1'b0;
    end else begin
      delay_valid <= in_valid;
      delay_first <= in_valid & in_first;
      delay_last  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      delay_data <= in_data;
      delay_keep <= in_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      delay_marker <= in_marker;
    end
  end

  // ---------------------------------------------------------------------------
  // Route of the open packet
  // ---------------------------------------------------------------------------
  assign first_slice = map_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_go    <= 1'b0;
      route_slice <= '0;
    end else if (delay_valid && delay_first) begin
      route_go    <= mapped;
      route_slice <= first_slice;
    end
  end

  always_comb begin
    for (int n = 0; n < SLICES; n++) begin
      if (delay_first) begin
        select[n]    = delay_valid & mapped & (first_slice == 2'(n));
        out_early[n] = delay_valid;
      end else begin
        select[n]    = delay_valid & route_go & (route_slice == 2'(n));
        out_early[n] = select[n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steering registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_select <= '0;
      out_last   <= 1'b0;
      out_start  <= 1'b0;
    end else begin
      out_select <= select;
      out_last   <= delay_last;
      out_start  <= delay_first;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid) begin
      out_data <= delay_data;
      out_keep <= delay_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid && delay_first) begin
      out_flow   <= map_local;
      out_marker <= delay_marker;
    end
  end

endmodule
