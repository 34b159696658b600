// ============================================================================
// sab_top.sv  Top level of the stream alignment buffer
// ============================================================================

module sab_top
  import sab_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Ingress, west edge
  input  logic [DATA_BITS-1:0] in_tdata,
  input  logic [KEEP_BITS-1:0] in_tkeep,
  input  logic                 in_tlast,
  input  logic                 in_tvalid,
  output logic                 in_tready,
  input  logic [40:0]          in_tuser,
  input  logic [TIME_BITS-1:0] time_base,

  // Egress, south edge
  output logic [DATA_BITS-1:0] out0_tdata,
  output logic [KEEP_BITS-1:0] out0_tkeep,
  output logic                 out0_tlast,
  output logic                 out0_tvalid,
  input  logic                 out0_tready,
  output logic [10:0]          out0_tuser,
  output logic [DATA_BITS-1:0] out1_tdata,
  output logic [KEEP_BITS-1:0] out1_tkeep,
  output logic                 out1_tlast,
  output logic                 out1_tvalid,
  input  logic                 out1_tready,
  output logic [10:0]          out1_tuser,
  output logic [DATA_BITS-1:0] out2_tdata,
  output logic [KEEP_BITS-1:0] out2_tkeep,
  output logic                 out2_tlast,
  output logic                 out2_tvalid,
  input  logic                 out2_tready,
  output logic [10:0]          out2_tuser,
  output logic [DATA_BITS-1:0] out3_tdata,
  output logic [KEEP_BITS-1:0] out3_tkeep,
  output logic                 out3_tlast,
  output logic                 out3_tvalid,
  input  logic                 out3_tready,
  output logic [10:0]          out3_tuser,

  // Register ring, east edge
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_frame,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_frame,

  // Test, east edge
  input  logic                 scan_en,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]           scan_out
);

  // Resets
  logic                 rst_n;
  logic                 ring_rst_sync_n;

  // Ingress words
  logic                 west_valid;
  logic                 west_first;
  logic                 west_last;
  logic [DATA_BITS-1:0] west_data;
  logic [KEEP_BITS-1:0] west_keep;
  logic [6:0]           first_flow;
  logic [31:0]          first_timestamp;
  logic                 first_marker;
  logic                 ring_block;
  logic                 discard_clear;
  logic [31:0]          discard_words;

  // Flow table
  logic                 mapped;
  logic [1:0]           route_slice;
  logic [FLOW_BITS-1:0] route_local;
  logic                 map_rate;
  logic [1:0]           map_slice;
  logic [FLOW_BITS-1:0] map_local;
  logic [2:0]           map_shift;
  logic [23:0]          map_delay;
  logic [15:0]          map_window;
  logic [47:0]          state_word;
  logic                 filter_valid;
  logic                 prev_marker;
  logic                 update_write;
  logic [47:0]          update_state;
  logic                 update_flags;
  logic                 update_filter_valid;
  logic                 update_marker;

  // Timestamp
  logic [HEAD_BITS-1:0] time_slice;
  logic                 epoch_write;
  logic [15:0]          tb_epoch;
  logic [31:0]          max_offset;
  logic [31:0]          result_offset;
  logic                 result_discard;
  logic [HEAD_BITS-1:0] result_time;
  logic [23:0]          result_delay;

  // Steered words and results
  logic [SLICES-1:0]    word_select;
  logic [SLICES-1:0]    word_early;
  logic [DATA_BITS-1:0] word_data;
  logic [KEEP_BITS-1:0] word_keep;
  logic                 word_last;
  logic                 word_start;
  logic [FLOW_BITS-1:0] word_flow;
  logic                 word_marker;
  logic [SLICES-1:0]    meta_select;
  logic [HEAD_BITS-1:0] meta_time;
  logic [1:0]           meta_tag;
  logic [FLOW_BITS-1:0] meta_flow;

  // Ring and register bus
  logic                 ring_start;
  logic                 ring_write;
  logic [15:0]          ring_addr;
  logic [31:0]          ring_wdata;
  logic                 ring_done;
  logic [31:0]          ring_rdata;
  logic                 bus_valid;
  logic                 bus_write;
  logic [15:0]          bus_addr;
  logic [31:0]          bus_wdata;
  logic                 bus_done;
  logic [31:0]          bus_rdata;
  logic                 table_start;
  logic                 table_state;
  logic                 table_write;
  logic [6:0]           table_flow;
  logic [63:0]          table_wdata;
  logic                 table_done;
  logic [63:0]          table_rdata;
  logic [SLICES-1:0]    slice_request;
  logic [SLICES-1:0]    slice_pending;
  logic [SLICES-1:0]    slice_done;
  logic [31:0]          slice_result [SLICES];

  // Slice pins
  logic [SLICES-1:0]    slice_rst_n;
  logic [SLICES-1:0]    slice_clock_enable;
  logic [SLICES-1:0]    slice_idle;
  logic [SLICES-1:0]    slice_in_valid;
  logic [DATA_BITS-1:0] slice_in_data [SLICES];
  logic [KEEP_BITS-1:0] slice_in_keep [SLICES];
  logic [SLICES-1:0]    slice_in_last;
  logic [SLICES-1:0]    slice_in_start;
  logic [FLOW_BITS-1:0] slice_in_flow [SLICES];
  logic [SLICES-1:0]    slice_in_marker;
  logic [SLICES-1:0]    slice_meta_valid;
  logic [HEAD_BITS-1:0] slice_meta_time [SLICES];
  logic [1:0]           slice_meta_tag [SLICES];
  logic [FLOW_BITS-1:0] slice_meta_flow [SLICES];
  logic [HEAD_BITS-1:0] slice_time_base [SLICES];
  logic [SLICES-1:0]    slice_reg_valid;
  logic [SLICES-1:0]    slice_reg_write;
  logic [11:0]          slice_reg_addr [SLICES];
  logic [31:0]          slice_reg_wdata [SLICES];
  logic [SLICES-1:0]    slice_reg_ready;
  logic [31:0]          slice_reg_rdata [SLICES];
  logic [7:0]           scan_link [SLICES-1];

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  sab_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  sab_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  sab_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .core_rst_n_pin  (core_rst_n),
    .in_tdata        (in_tdata),
    .in_tkeep        (in_tkeep),
    .in_tlast        (in_tlast),
    .in_tvalid       (in_tvalid),
    .in_tready       (in_tready),
    .in_tuser        (in_tuser),
    .ring_block      (ring_block),
    .word_valid      (west_valid),
    .word_first      (west_first),
    .word_last       (west_last),
    .word_data       (west_data),
    .word_keep       (west_keep),
    .first_flow      (first_flow),
    .first_timestamp (first_timestamp),
    .first_marker    (first_marker),
    .discard_clear   (discard_clear),
    .discard_words   (discard_words)
  );

  // ---------------------------------------------------------------------------
  // Flow table
  // ---------------------------------------------------------------------------
  sab_flow_table u_flow_table (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .lookup_valid        (west_first),
    .lookup_flow         (first_flow),
    .mapped              (mapped),
    .route_slice         (route_slice),
    .route_local         (route_local),
    .map_rate            (map_rate),
    .map_slice           (map_slice),
    .map_local           (map_local),
    .map_shift           (map_shift),
    .map_delay           (map_delay),
    .map_window          (map_window),
    .state_word          (state_word),
    .filter_valid        (filter_valid),
    .prev_marker         (prev_marker),
    .update_write        (update_write),
    .update_state        (update_state),
    .update_flags        (update_flags),
    .update_filter_valid (update_filter_valid),
    .update_marker       (update_marker),
    .access_start        (table_start),
    .access_state        (table_state),
    .access_write        (table_write),
    .access_flow         (table_flow),
    .access_wdata        (table_wdata),
    .access_done         (table_done),
    .access_rdata        (table_rdata),
    .ring_block          (ring_block)
  );

  // ---------------------------------------------------------------------------
  // Timestamp pipeline
  // ---------------------------------------------------------------------------
  sab_timestamp u_timestamp (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .time_base       (time_base),
    .time_slice      (time_slice),
    .epoch_write     (epoch_write),
    .epoch_wdata     (bus_wdata[15:0]),
    .tb_epoch        (tb_epoch),
    .first_valid     (west_first),
    .first_timestamp (first_timestamp),
    .map_rate        (map_rate),
    .map_delay       (map_delay),
    .max_offset      (max_offset),
    .result_offset   (result_offset),
    .result_discard  (result_discard),
    .result_time     (result_time),
    .result_delay    (result_delay)
  );

  // ---------------------------------------------------------------------------
  // Offset filter and results
  // ---------------------------------------------------------------------------
  sab_offset_filter u_offset_filter (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .first_valid         (west_first),
    .first_marker        (first_marker),
    .mapped              (mapped),
    .map_rate            (map_rate),
    .map_slice           (map_slice),
    .map_local           (map_local),
    .map_shift           (map_shift),
    .map_window          (map_window),
    .offset              (result_offset),
    .discard             (result_discard),
    .present_time        (result_time),
    .delay               (result_delay),
    .state_word          (state_word),
    .filter_valid        (filter_valid),
    .prev_marker         (prev_marker),
    .update_write        (update_write),
    .update_state        (update_state),
    .update_flags        (update_flags),
    .update_filter_valid (update_filter_valid),
    .update_marker       (update_marker),
    .meta_select         (meta_select),
    .meta_time           (meta_time),
    .meta_tag            (meta_tag),
    .meta_flow           (meta_flow)
  );

  // ---------------------------------------------------------------------------
  // Steering
  // ---------------------------------------------------------------------------
  sab_steer u_steer (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_valid   (west_valid),
    .in_first   (west_first),
    .in_last    (west_last),
    .in_data    (west_data),
    .in_keep    (west_keep),
    .in_marker  (first_marker),
    .mapped     (mapped),
    .map_slice  (route_slice),
    .map_local  (route_local),
    .out_select (word_select),
    .out_early  (word_early),
    .out_data   (word_data),
    .out_keep   (word_keep),
    .out_last   (word_last),
    .out_start  (word_start),
    .out_flow   (word_flow),
    .out_marker (word_marker)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  sab_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .access_start   (ring_start),
    .access_write   (ring_write),
    .access_addr    (ring_addr),
    .access_wdata   (ring_wdata),
    .access_done    (ring_done),
    .access_rdata   (ring_rdata)
  );

  sab_ring_cdc u_cdc (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .ring_start (ring_start),
    .ring_write (ring_write),
    .ring_addr  (ring_addr),
    .ring_wdata (ring_wdata),
    .ring_done  (ring_done),
    .ring_rdata (ring_rdata),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .core_valid (bus_valid),
    .core_write (bus_write),
    .core_addr  (bus_addr),
    .core_wdata (bus_wdata),
    .core_done  (bus_done),
    .core_rdata (bus_rdata)
  );

  sab_reg_bus u_reg_bus (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .request_valid  (bus_valid),
    .request_write  (bus_write),
    .request_addr   (bus_addr),
    .request_wdata  (bus_wdata),
    .response_valid (bus_done),
    .response_rdata (bus_rdata),
    .tb_epoch       (tb_epoch),
    .epoch_write    (epoch_write),
    .max_offset     (max_offset),
    .discard_words  (discard_words),
    .discard_clear  (discard_clear),
    .table_start    (table_start),
    .table_state    (table_state),
    .table_write    (table_write),
    .table_flow     (table_flow),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .slice_request  (slice_request),
    .slice_pending  (slice_pending),
    .slice_done     (slice_done),
    .slice_result   (slice_result)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chain 8 and the top's own segments are stitched in the layout, so
  // scan_in[8] has no load here.
  assign scan_out[8] = 1'b0;

  // ---------------------------------------------------------------------------
  // Slice ports and slices
  // ---------------------------------------------------------------------------
  sab_slice_port u_port0 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .word_select        (word_select[0]),
    .word_early         (word_early[0]),
    .word_data          (word_data),
    .word_keep          (word_keep),
    .word_last          (word_last),
    .word_start         (word_start),
    .word_flow          (word_flow),
    .word_marker        (word_marker),
    .meta_select        (meta_select[0]),
    .meta_time          (meta_time),
    .meta_tag           (meta_tag),
    .meta_flow          (meta_flow),
    .time_west          (time_slice),
    .reg_request        (slice_request[0]),
    .reg_pending        (slice_pending[0]),
    .reg_write          (bus_write),
    .reg_addr           (bus_addr[11:0]),
    .reg_wdata          (bus_wdata),
    .reg_done           (slice_done[0]),
    .reg_result         (slice_result[0]),
    .slice_rst_n        (slice_rst_n[0]),
    .slice_clock_enable (slice_clock_enable[0]),
    .slice_idle         (slice_idle[0]),
    .slice_in_valid     (slice_in_valid[0]),
    .slice_in_data      (slice_in_data[0]),
    .slice_in_keep      (slice_in_keep[0]),
    .slice_in_last      (slice_in_last[0]),
    .slice_in_start     (slice_in_start[0]),
    .slice_in_flow      (slice_in_flow[0]),
    .slice_in_marker    (slice_in_marker[0]),
    .slice_meta_valid   (slice_meta_valid[0]),
    .slice_meta_time    (slice_meta_time[0]),
    .slice_meta_tag     (slice_meta_tag[0]),
    .slice_meta_flow    (slice_meta_flow[0]),
    .slice_time_base    (slice_time_base[0]),
    .slice_reg_valid    (slice_reg_valid[0]),
    .slice_reg_write    (slice_reg_write[0]),
    .slice_reg_addr     (slice_reg_addr[0]),
    .slice_reg_wdata    (slice_reg_wdata[0]),
    .slice_reg_ready    (slice_reg_ready[0]),
    .slice_reg_rdata    (slice_reg_rdata[0])
  );

  sab_slice_port u_port1 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .word_select        (word_select[1]),
    .word_early         (word_early[1]),
    .word_data          (word_data),
    .word_keep          (word_keep),
    .word_last          (word_last),
    .word_start         (word_start),
    .word_flow          (word_flow),
    .word_marker        (word_marker),
    .meta_select        (meta_select[1]),
    .meta_time          (meta_time),
    .meta_tag           (meta_tag),
    .meta_flow          (meta_flow),
    .time_west          (time_slice),
    .reg_request        (slice_request[1]),
    .reg_pending        (slice_pending[1]),
    .reg_write          (bus_write),
    .reg_addr           (bus_addr[11:0]),
    .reg_wdata          (bus_wdata),
    .reg_done           (slice_done[1]),
    .reg_result         (slice_result[1]),
    .slice_rst_n        (slice_rst_n[1]),
    .slice_clock_enable (slice_clock_enable[1]),
    .slice_idle         (slice_idle[1]),
    .slice_in_valid     (slice_in_valid[1]),
    .slice_in_data      (slice_in_data[1]),
    .slice_in_keep      (slice_in_keep[1]),
    .slice_in_last      (slice_in_last[1]),
    .slice_in_start     (slice_in_start[1]),
    .slice_in_flow      (slice_in_flow[1]),
    .slice_in_marker    (slice_in_marker[1]),
    .slice_meta_valid   (slice_meta_valid[1]),
    .slice_meta_time    (slice_meta_time[1]),
    .slice_meta_tag     (slice_meta_tag[1]),
    .slice_meta_flow    (slice_meta_flow[1]),
    .slice_time_base    (slice_time_base[1]),
    .slice_reg_valid    (slice_reg_valid[1]),
    .slice_reg_write    (slice_reg_write[1]),
    .slice_reg_addr     (slice_reg_addr[1]),
    .slice_reg_wdata    (slice_reg_wdata[1]),
    .slice_reg_ready    (slice_reg_ready[1]),
    .slice_reg_rdata    (slice_reg_rdata[1])
  );

  sab_slice_port u_port2 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .word_select        (word_select[2]),
    .word_early         (word_early[2]),
    .word_data          (word_data),
    .word_keep          (word_keep),
    .word_last          (word_last),
    .word_start         (word_start),
    .word_flow          (word_flow),
    .word_marker        (word_marker),
    .meta_select        (meta_select[2]),
    .meta_time          (meta_time),
    .meta_tag           (meta_tag),
    .meta_flow          (meta_flow),
    .time_west          (time_slice),
    .reg_request        (slice_request[2]),
    .reg_pending        (slice_pending[2]),
    .reg_write          (bus_write),
    .reg_addr           (bus_addr[11:0]),
    .reg_wdata          (bus_wdata),
    .reg_done           (slice_done[2]),
    .reg_result         (slice_result[2]),
    .slice_rst_n        (slice_rst_n[2]),
    .slice_clock_enable (slice_clock_enable[2]),
    .slice_idle         (slice_idle[2]),
    .slice_in_valid     (slice_in_valid[2]),
    .slice_in_data      (slice_in_data[2]),
    .slice_in_keep      (slice_in_keep[2]),
    .slice_in_last      (slice_in_last[2]),
    .slice_in_start     (slice_in_start[2]),
    .slice_in_flow      (slice_in_flow[2]),
    .slice_in_marker    (slice_in_marker[2]),
    .slice_meta_valid   (slice_meta_valid[2]),
    .slice_meta_time    (slice_meta_time[2]),
    .slice_meta_tag     (slice_meta_tag[2]),
    .slice_meta_flow    (slice_meta_flow[2]),
    .slice_time_base    (slice_time_base[2]),
    .slice_reg_valid    (slice_reg_valid[2]),
    .slice_reg_write    (slice_reg_write[2]),
    .slice_reg_addr     (slice_reg_addr[2]),
    .slice_reg_wdata    (slice_reg_wdata[2]),
    .slice_reg_ready    (slice_reg_ready[2]),
    .slice_reg_rdata    (slice_reg_rdata[2])
  );

  sab_slice_port u_port3 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .word_select        (word_select[3]),
    .word_early         (word_early[3]),
    .word_data          (word_data),
    .word_keep          (word_keep),
    .word_last          (word_last),
    .word_start         (word_start),
    .word_flow          (word_flow),
    .word_marker        (word_marker),
    .meta_select        (meta_select[3]),
    .meta_time          (meta_time),
    .meta_tag           (meta_tag),
    .meta_flow          (meta_flow),
    .time_west          (time_slice),
    .reg_request        (slice_request[3]),
    .reg_pending        (slice_pending[3]),
    .reg_write          (bus_write),
    .reg_addr           (bus_addr[11:0]),
    .reg_wdata          (bus_wdata),
    .reg_done           (slice_done[3]),
    .reg_result         (slice_result[3]),
    .slice_rst_n        (slice_rst_n[3]),
    .slice_clock_enable (slice_clock_enable[3]),
    .slice_idle         (slice_idle[3]),
    .slice_in_valid     (slice_in_valid[3]),
    .slice_in_data      (slice_in_data[3]),
    .slice_in_keep      (slice_in_keep[3]),
    .slice_in_last      (slice_in_last[3]),
    .slice_in_start     (slice_in_start[3]),
    .slice_in_flow      (slice_in_flow[3]),
    .slice_in_marker    (slice_in_marker[3]),
    .slice_meta_valid   (slice_meta_valid[3]),
    .slice_meta_time    (slice_meta_time[3]),
    .slice_meta_tag     (slice_meta_tag[3]),
    .slice_meta_flow    (slice_meta_flow[3]),
    .slice_time_base    (slice_time_base[3]),
    .slice_reg_valid    (slice_reg_valid[3]),
    .slice_reg_write    (slice_reg_write[3]),
    .slice_reg_addr     (slice_reg_addr[3]),
    .slice_reg_wdata    (slice_reg_wdata[3]),
    .slice_reg_ready    (slice_reg_ready[3]),
    .slice_reg_rdata    (slice_reg_rdata[3])
  );

  sab_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[0]),
    .clock_enable (slice_clock_enable[0]),
    .idle         (slice_idle[0]),
    .in_valid     (slice_in_valid[0]),
    .in_data      (slice_in_data[0]),
    .in_keep      (slice_in_keep[0]),
    .in_last      (slice_in_last[0]),
    .in_start     (slice_in_start[0]),
    .in_flow      (slice_in_flow[0]),
    .in_marker    (slice_in_marker[0]),
    .meta_valid   (slice_meta_valid[0]),
    .meta_time    (slice_meta_time[0]),
    .meta_tag     (slice_meta_tag[0]),
    .meta_flow    (slice_meta_flow[0]),
    .time_base    (slice_time_base[0]),
    .out_tdata    (out0_tdata),
    .out_tkeep    (out0_tkeep),
    .out_tlast    (out0_tlast),
    .out_tvalid   (out0_tvalid),
    .out_tready   (out0_tready),
    .out_tuser    (out0_tuser),
    .reg_valid    (slice_reg_valid[0]),
    .reg_write    (slice_reg_write[0]),
    .reg_addr     (slice_reg_addr[0]),
    .reg_wdata    (slice_reg_wdata[0]),
    .reg_ready    (slice_reg_ready[0]),
    .reg_rdata    (slice_reg_rdata[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_link[0])
  );

  sab_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[1]),
    .clock_enable (slice_clock_enable[1]),
    .idle         (slice_idle[1]),
    .in_valid     (slice_in_valid[1]),
    .in_data      (slice_in_data[1]),
    .in_keep      (slice_in_keep[1]),
    .in_last      (slice_in_last[1]),
    .in_start     (slice_in_start[1]),
    .in_flow      (slice_in_flow[1]),
    .in_marker    (slice_in_marker[1]),
    .meta_valid   (slice_meta_valid[1]),
    .meta_time    (slice_meta_time[1]),
    .meta_tag     (slice_meta_tag[1]),
    .meta_flow    (slice_meta_flow[1]),
    .time_base    (slice_time_base[1]),
    .out_tdata    (out1_tdata),
    .out_tkeep    (out1_tkeep),
    .out_tlast    (out1_tlast),
    .out_tvalid   (out1_tvalid),
    .out_tready   (out1_tready),
    .out_tuser    (out1_tuser),
    .reg_valid    (slice_reg_valid[1]),
    .reg_write    (slice_reg_write[1]),
    .reg_addr     (slice_reg_addr[1]),
    .reg_wdata    (slice_reg_wdata[1]),
    .reg_ready    (slice_reg_ready[1]),
    .reg_rdata    (slice_reg_rdata[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_link[0]),
    .scan_out     (scan_link[1])
  );

  sab_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[2]),
    .clock_enable (slice_clock_enable[2]),
    .idle         (slice_idle[2]),
    .in_valid     (slice_in_valid[2]),
    .in_data      (slice_in_data[2]),
    .in_keep      (slice_in_keep[2]),
    .in_last      (slice_in_last[2]),
    .in_start     (slice_in_start[2]),
    .in_flow      (slice_in_flow[2]),
    .in_marker    (slice_in_marker[2]),
    .meta_valid   (slice_meta_valid[2]),
    .meta_time    (slice_meta_time[2]),
    .meta_tag     (slice_meta_tag[2]),
    .meta_flow    (slice_meta_flow[2]),
    .time_base    (slice_time_base[2]),
    .out_tdata    (out2_tdata),
    .out_tkeep    (out2_tkeep),
    .out_tlast    (out2_tlast),
    .out_tvalid   (out2_tvalid),
    .out_tready   (out2_tready),
    .out_tuser    (out2_tuser),
    .reg_valid    (slice_reg_valid[2]),
    .reg_write    (slice_reg_write[2]),
    .reg_addr     (slice_reg_addr[2]),
    .reg_wdata    (slice_reg_wdata[2]),
    .reg_ready    (slice_reg_ready[2]),
    .reg_rdata    (slice_reg_rdata[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_link[1]),
    .scan_out     (scan_link[2])
  );

  sab_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[3]),
    .clock_enable (slice_clock_enable[3]),
    .idle         (slice_idle[3]),
    .in_valid     (slice_in_valid[3]),
    .in_data      (slice_in_data[3]),
    .in_keep      (slice_in_keep[3]),
    .in_last      (slice_in_last[3]),
    .in_start     (slice_in_start[3]),
    .in_flow      (slice_in_flow[3]),
    .in_marker    (slice_in_marker[3]),
    .meta_valid   (slice_meta_valid[3]),
    .meta_time    (slice_meta_time[3]),
    .meta_tag     (slice_meta_tag[3]),
    .meta_flow    (slice_meta_flow[3]),
    .time_base    (slice_time_base[3]),
    .out_tdata    (out3_tdata),
    .out_tkeep    (out3_tkeep),
    .out_tlast    (out3_tlast),
    .out_tvalid   (out3_tvalid),
    .out_tready   (out3_tready),
    .out_tuser    (out3_tuser),
    .reg_valid    (slice_reg_valid[3]),
    .reg_write    (slice_reg_write[3]),
    .reg_addr     (slice_reg_addr[3]),
    .reg_wdata    (slice_reg_wdata[3]),
    .reg_ready    (slice_reg_ready[3]),
    .reg_rdata    (slice_reg_rdata[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_link[2]),
    .scan_out     (scan_out[7:0])
  );

endmodule
