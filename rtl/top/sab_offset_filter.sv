// ============================================================================
// sab_offset_filter.sv  Per-flow offset filter, frame tag and result
// ============================================================================

module sab_offset_filter
  import sab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Packet, from its first word on
  input  logic                 first_valid,
  input  logic                 first_marker,
  input  logic                 mapped,
  input  logic                 map_rate,
  input  logic [1:0]           map_slice,
  input  logic [FLOW_BITS-1:0] map_local,
  input  logic [2:0]           map_shift,
  input  logic [15:0]          map_window,

  // Timestamp result
  input  logic [31:0]          offset,
  input  logic                 discard,
  input  logic [39:0]          present_time,
  input  logic [23:0]          delay,

  // Flow state
  input  logic [47:0]          state_word,
  input  logic                 filter_valid,
  input  logic                 prev_marker,
  output logic                 update_write,
  output logic [47:0]          update_state,
  output logic                 update_flags,
  output logic                 update_filter_valid,
  output logic                 update_marker,

  // Result toward the slices
  output logic [SLICES-1:0]    meta_select,
  output logic [HEAD_BITS-1:0] meta_time,
  output logic [1:0]           meta_tag,
  output logic [FLOW_BITS-1:0] meta_flow
);

  localparam int CARRY = 8;

  logic [10:2]          stage_valid;

  // Mapping fields carried to the filter
  logic                 marker_2;
  logic                 mapped_3;
  logic                 marker_3;
  logic                 carry_mapped [4:CARRY];
  logic                 carry_marker [4:CARRY];
  logic                 carry_rate   [4:CARRY];
  logic [2:0]           carry_shift  [4:CARRY];
  logic [15:0]          carry_window [4:CARRY];
  logic [1:0]           carry_slice  [4:CARRY];
  logic [FLOW_BITS-1:0] carry_local  [4:CARRY];

  // Stage 9
  logic [31:0]          filter_9;
  logic [15:0]          drops_9;
  logic [31:0]          step_9;
  logic [31:0]          offset_9;
  logic                 frame_9;
  logic                 known_9;
  logic                 discard_9;
  logic                 mapped_9;
  logic                 marker_9;
  logic [39:0]          time_9;
  logic [23:0]          delay_9;
  logic [15:0]          window_9;
  logic [1:0]           slice_9;
  logic [FLOW_BITS-1:0] local_9;

  // Stage 10
  logic [31:0]          filter_10;
  logic                 frame_10;
  logic                 discard_10;
  logic                 mapped_10;
  logic [39:0]          time_10;
  logic [24:0]          above_10;
  logic [25:0]          below_10;
  logic [1:0]           slice_10;
  logic [FLOW_BITS-1:0] local_10;

  logic [32:0]          error;
  logic [31:0]          step;
  logic                 filter_update;
  logic [31:0]          filter_sum;
  logic [31:0]          filter_next;
  logic [15:0]          drops_next;
  logic [1:0]           tag;

  // ---------------------------------------------------------------------------
  // Packet valid
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:2], first_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Carry of the mapping fields
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (first_valid) begin
      marker_2 <= first_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      mapped_3 <= mapped;
      marker_3 <= marker_2;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      carry_mapped[4] <= mapped_3;
      carry_marker[4] <= marker_3;
      carry_rate[4]   <= map_rate;
      carry_slice[4]  <= map_slice;
      carry_local[4]  <= map_local;
      carry_shift[4]  <= map_shift;
      carry_window[4] <= map_window;
    end
  end

  for (genvar s = 5; s <= CARRY; s++) begin : g_carry
    always_ff @(posedge clk) begin
      if (stage_valid[s-1]) begin
        carry_mapped[s] <= carry_mapped[s-1];
        carry_marker[s] <= carry_marker[s-1];
        carry_rate[s]   <= carry_rate[s-1];
        carry_slice[s]  <= carry_slice[s-1];
        carry_local[s]  <= carry_local[s-1];
        carry_shift[s]  <= carry_shift[s-1];
        carry_window[s] <= carry_window[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 9: filter error, shifted
  // ---------------------------------------------------------------------------
  assign error = {offset[31], offset} - {state_word[31], state_word[31:0]};
  // The shifted error lies between F and off, so 32 bits hold the sum
  assign step  = 32'($signed(error) >>> carry_shift[CARRY]);

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      filter_9  <= state_word[31:0];
      drops_9   <= state_word[47:32];
      step_9    <= step;
      offset_9  <= offset;
      frame_9   <= carry_rate[CARRY] | prev_marker;
      known_9   <= filter_valid;
      discard_9 <= discard;
      mapped_9  <= carry_mapped[CARRY];
      marker_9  <= carry_marker[CARRY];
      time_9    <= present_time;
      delay_9   <= delay;
      window_9  <= carry_window[CARRY];
      slice_9   <= carry_slice[CARRY];
      local_9   <= carry_local[CARRY];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 10: filter update and write-back
  // ---------------------------------------------------------------------------
  assign filter_update = mapped_9 & frame_9 & ~discard_9;
  assign filter_sum    = filter_9 + step_9;

  always_comb begin
    if (!filter_update) begin
      filter_next = filter_9;
    end else if (known_9) begin
      filter_next = filter_sum;
    end else begin
      filter_next = offset_9;
    end
  end

  assign drops_next = (drops_9 == '1) ? drops_9 : drops_9 + 16'd1;

  assign update_write        = filter_update | ~mapped_9;
  assign update_state        = {mapped_9 ? drops_9 : drops_next, filter_next};
  assign update_flags        = mapped_9 & ~discard_9;
  assign update_filter_valid = frame_9;
  assign update_marker       = marker_9;

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      filter_10  <= filter_next;
      frame_10   <= frame_9;
      discard_10 <= discard_9;
      mapped_10  <= mapped_9;
      time_10    <= time_9;
      above_10   <= {1'b0, delay_9} + {9'd0, window_9};
      below_10   <= {2'b0, delay_9} - {10'd0, window_9};
      slice_10   <= slice_9;
      local_10   <= local_9;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 11: frame tag and result
  // ---------------------------------------------------------------------------
  always_comb begin
    if (discard_10) begin
      tag = TAG_DISCARD;
    end else if (!frame_10) begin
      tag = TAG_NONE;
    end else if ($signed({{2{filter_10[31]}}, filter_10}) > $signed({9'd0, above_10})) begin
      tag = TAG_DROP;
    end else if ($signed({{2{filter_10[31]}}, filter_10}) < $signed({{8{below_10[25]}}, below_10})) begin
      tag = TAG_REPEAT;
    end else begin
      tag = TAG_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_select <= '0;
    end else begin
      for (int n = 0; n < SLICES; n++) begin
        meta_select[n] <= stage_valid[10] & mapped_10 & (slice_10 == 2'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[10] && mapped_10) begin
      meta_time <= time_10;
      meta_tag  <= tag;
      meta_flow <= local_10;
    end
  end

endmodule
