// ============================================================================
// sab_slice_port.sv  Registers below one slice and its clock enable
// ============================================================================

module sab_slice_port
  import sab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Words
  input  logic                 word_select,
  input  logic                 word_early,
  input  logic [DATA_BITS-1:0] word_data,
  input  logic [KEEP_BITS-1:0] word_keep,
  input  logic                 word_last,
  input  logic                 word_start,
  input  logic [FLOW_BITS-1:0] word_flow,
  input  logic                 word_marker,

  // Results
  input  logic                 meta_select,
  input  logic [HEAD_BITS-1:0] meta_time,
  input  logic [1:0]           meta_tag,
  input  logic [FLOW_BITS-1:0] meta_flow,

  // Time base from the west edge
  input  logic [HEAD_BITS-1:0] time_west,

  // Register bus
  input  logic                 reg_request,
  input  logic                 reg_pending,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_done,
  output logic [31:0]          reg_result,

  // Slice pins
  output logic                 slice_rst_n,
  output logic                 slice_clock_enable,
  input  logic                 slice_idle,
  output logic                 slice_in_valid,
  output logic [DATA_BITS-1:0] slice_in_data,
  output logic [KEEP_BITS-1:0] slice_in_keep,
  output logic                 slice_in_last,
  output logic                 slice_in_start,
  output logic [FLOW_BITS-1:0] slice_in_flow,
  output logic                 slice_in_marker,
  output logic                 slice_meta_valid,
  output logic [HEAD_BITS-1:0] slice_meta_time,
  output logic [1:0]           slice_meta_tag,
  output logic [FLOW_BITS-1:0] slice_meta_flow,
  output logic [HEAD_BITS-1:0] slice_time_base,
  output logic                 slice_reg_valid,
  output logic                 slice_reg_write,
  output logic [11:0]          slice_reg_addr,
  output logic [31:0]          slice_reg_wdata,
  input  logic                 slice_reg_ready,
  input  logic [31:0]          slice_reg_rdata
);

  logic [2:0] results_due;
  logic [2:0] hold;
  logic       pin_event;
  logic       wanted;

  // ---------------------------------------------------------------------------
  // Reset and time base
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    slice_rst_n     <= rst_n;
    slice_time_base <= time_west;
  end

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_in_valid  <= 1'b0;
      slice_in_last   <= 1'b0;
      slice_in_start  <= 1'b0;
      slice_in_flow   <= '0;
      slice_in_marker <= 1'b0;
    end else begin
      slice_in_valid <= word_select;
      if (word_select) begin
        slice_in_last   <= word_last;
        slice_in_start  <= word_start;
        slice_in_flow   <= word_flow;
        slice_in_marker <= word_marker;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_select) begin
      slice_in_data <= word_data;
      slice_in_keep <= word_keep;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_meta_valid <= 1'b0;
      slice_meta_tag   <= '0;
      slice_meta_flow  <= '0;
    end else begin
      slice_meta_valid <= meta_select;
      if (meta_select) begin
        slice_meta_tag  <= meta_tag;
        slice_meta_flow <= meta_flow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_select) begin
      slice_meta_time <= meta_time;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_reg_valid <= 1'b0;
      slice_reg_write <= 1'b0;
      slice_reg_addr  <= '0;
      reg_done        <= 1'b0;
    end else begin
      slice_reg_valid <= reg_request;
      reg_done        <= slice_reg_ready;
      if (reg_request) begin
        slice_reg_write <= reg_write;
        slice_reg_addr  <= reg_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      slice_reg_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_reg_ready) begin
      reg_result <= slice_reg_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------
  // Results still owed to the slice, counted from the first word's steering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_due <= '0;
    end else begin
      results_due <= results_due + {2'd0, word_select & word_start} - {2'd0, meta_select};
    end
  end

  // The slice drops idle within three cycles of an arrival, so the hold
  // covers the arrival until idle takes over.
  assign pin_event = slice_in_valid | slice_meta_valid | slice_reg_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 3'd5;
    end else if (pin_event) begin
      hold <= 3'd4;
    end else if (hold != '0) begin
      hold <= hold - 3'd1;
    end
  end

  assign wanted = word_early
                | word_select
                | meta_select
                | (results_due != '0)
                | reg_pending
                | pin_event
                | (hold != '0)
                | ~slice_idle;

  // Held open through reset and for four cycles after it reaches the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_clock_enable <= 1'b1;
    end else begin
      slice_clock_enable <= wanted;
    end
  end

endmodule
