// ============================================================================
// sab_flow_table.sv  Flow mapping and state tables with write-back
// ============================================================================

module sab_flow_table (
  input  logic        clk,
  input  logic        rst_n,

  // Lookup by a packet's first word
  input  logic        lookup_valid,
  input  logic [6:0]  lookup_flow,

  // Mapping, one cycle after the lookup
  output logic        mapped,
  output logic [1:0]  route_slice,
  output logic [4:0]  route_local,

  // Mapping fields, two cycles after the lookup
  output logic        map_rate,
  output logic [1:0]  map_slice,
  output logic [4:0]  map_local,
  output logic [2:0]  map_shift,
  output logic [23:0] map_delay,
  output logic [15:0] map_window,

  // State, seven cycles after the lookup
  output logic [47:0] state_word,
  output logic        filter_valid,
  output logic        prev_marker,

  // Update, eight cycles after the lookup
  input  logic        update_write,
  input  logic [47:0] update_state,
  input  logic        update_flags,
  input  logic        update_filter_valid,
  input  logic        update_marker,

  // Register access
  input  logic        access_start,
  input  logic        access_state,
  input  logic        access_write,
  input  logic [6:0]  access_flow,
  input  logic [63:0] access_wdata,
  output logic        access_done,
  output logic [63:0] access_rdata,
  output logic        ring_block
);

  localparam int FIRST = 2;
  localparam int LAST  = 9;

  logic [LAST:FIRST] stage_valid;
  logic [LAST:FIRST] stage_stale;
  logic [6:0]        stage_flow [FIRST:LAST];

  logic [127:0]      mapped_bits;
  logic [127:0]      filter_bits;
  logic [127:0]      marker_bits;

  logic [51:1]       map_fields;
  logic              map_enable;
  logic              map_write;
  logic [6:0]        map_addr;

  logic              state_read;
  logic              state_enable;
  logic              state_write;
  logic [6:0]        state_addr;
  logic [63:0]       state_wdata;
  // Bits above the named fields are stored but never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       map_rdata;
  logic [63:0]       state_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0]       state_held;

  logic              buffer_valid;
  logic [6:0]        buffer_flow;
  logic [47:0]       buffer_state;
  logic              buffer_load;
  logic              buffer_drain;

  logic              access_pending;
  logic              access_waited;
  logic              access_slot;
  logic              access_grant;
  logic              access_reading;
  logic              map_clear;
  logic              flags_update;

  // ---------------------------------------------------------------------------
  // Packet pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:FIRST], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_flow[FIRST] <= lookup_flow;
    for (int s = FIRST + 1; s <= LAST; s++) begin
      stage_flow[s] <= stage_flow[s-1];
    end
  end

  // A mapping write stops packets in flight of that flow from setting the
  // flags afterwards, because they were looked up before the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_stale <= '0;
    end else begin
      stage_stale[FIRST] <= 1'b0;
      for (int s = FIRST + 1; s <= LAST; s++) begin
        stage_stale[s] <= stage_stale[s-1] | (map_clear & (stage_flow[s-1] == access_flow));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mapping table
  // ---------------------------------------------------------------------------
  assign map_enable = lookup_valid | (access_grant & ~access_state);
  assign map_write  = ~lookup_valid & access_write;
  assign map_addr   = lookup_valid ? lookup_flow : access_flow;

  sab_sram_128x64 u_map_sram (
    .clk    (clk),
    .enable (map_enable),
    .write  (map_write),
    .addr   (map_addr),
    .wdata  (access_wdata),
    .rdata  (map_rdata)
  );

  assign route_slice = map_rdata[3:2];
  assign route_local = map_rdata[8:4];

  always_ff @(posedge clk) begin
    if (stage_valid[FIRST]) begin
      map_fields <= map_rdata[51:1];
    end
  end

  assign map_rate   = map_fields[1];
  assign map_slice  = map_fields[3:2];
  assign map_local  = map_fields[8:4];
  assign map_shift  = map_fields[11:9];
  assign map_delay  = map_fields[35:12];
  assign map_window = map_fields[51:36];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped <= 1'b0;
    end else begin
      mapped <= mapped_bits[lookup_flow];
    end
  end

  // ---------------------------------------------------------------------------
  // Flags in flops
  // ---------------------------------------------------------------------------
  assign map_clear    = access_grant & ~access_state & access_write;
  assign flags_update = stage_valid[LAST] & update_flags & ~stage_stale[LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped_bits <= '0;
    end else if (map_clear) begin
      mapped_bits[access_flow] <= access_wdata[0];
    end
  end

  // The clear of a mapping write comes last, so it wins on the same flow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_bits <= '0;
      marker_bits <= '0;
    end else begin
      if (flags_update) begin
        filter_bits[stage_flow[LAST]] <= filter_bits[stage_flow[LAST]] | update_filter_valid;
        marker_bits[stage_flow[LAST]] <= update_marker;
      end
      if (map_clear) begin
        filter_bits[access_flow] <= 1'b0;
        marker_bits[access_flow] <= 1'b0;
      end
    end
  end

  assign filter_valid = filter_bits[stage_flow[8]];
  assign prev_marker  = marker_bits[stage_flow[8]];

  // ---------------------------------------------------------------------------
  // State table
  // ---------------------------------------------------------------------------
  // The state is read late, five cycles after the mapping, so that only one
  // write-back can land between the read and its use.
  assign state_read   = stage_valid[6];
  assign buffer_drain = buffer_valid & ~state_read;
  assign state_enable = state_read | buffer_drain | (access_grant & access_state);
  assign state_write  = ~state_read & (buffer_drain | access_write);

  always_comb begin
    if (state_read) begin
      state_addr = stage_flow[6];
    end else if (buffer_drain) begin
      state_addr = buffer_flow;
    end else begin
      state_addr = access_flow;
    end
  end

  assign state_wdata = buffer_drain ? {16'd0, buffer_state} : access_wdata;

  sab_sram_128x64 u_state_sram (
    .clk    (clk),
    .enable (state_enable),
    .write  (state_write),
    .addr   (state_addr),
    .wdata  (state_wdata),
    .rdata  (state_rdata)
  );

  // Bypass from the write-back buffer at the read data and at the use
  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      if (buffer_valid && (buffer_flow == stage_flow[7])) begin
        state_held <= buffer_state;
      end else begin
        state_held <= state_rdata[47:0];
      end
    end
  end

  assign state_word = (buffer_valid && (buffer_flow == stage_flow[8])) ? buffer_state : state_held;

  // ---------------------------------------------------------------------------
  // Write-back buffer
  // ---------------------------------------------------------------------------
  assign buffer_load = stage_valid[LAST] & update_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (buffer_drain) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_flow  <= stage_flow[LAST];
      buffer_state <= update_state;
    end
  end

  // Reads are two cycles apart, so the buffer drains before the next load
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(buffer_load && buffer_valid && !buffer_drain));
    end
  end

  // ---------------------------------------------------------------------------
  // Register access slots
  // ---------------------------------------------------------------------------
  assign access_slot  = access_state ? ~(state_read | buffer_valid) : ~lookup_valid;
  assign access_grant = access_pending & access_slot;
  assign ring_block   = access_pending & ~access_slot & ~access_waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_waited  <= 1'b0;
      access_reading <= 1'b0;
      access_done    <= 1'b0;
    end else begin
      if (access_start) begin
        access_pending <= 1'b1;
      end else if (access_grant) begin
        access_pending <= 1'b0;
      end
      if (access_start) begin
        access_waited <= 1'b0;
      end else if (ring_block) begin
        access_waited <= 1'b1;
      end
      access_reading <= access_grant & ~access_write;
      access_done    <= (access_grant & access_write) | access_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (access_reading) begin
      if (access_state) begin
        access_rdata <= {16'd0, state_rdata[47:0]};
      end else begin
        access_rdata <= {12'd0, map_rdata[51:0]};
      end
    end
  end

endmodule
