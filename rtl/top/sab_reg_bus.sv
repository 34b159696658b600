// ============================================================================
// sab_reg_bus.sv  Core-side register decode and access sequencing
// ============================================================================

module sab_reg_bus
  import sab_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Access from the ring crossing, held until the response
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [15:0]       request_addr,
  input  logic [31:0]       request_wdata,
  output logic              response_valid,
  output logic [31:0]       response_rdata,

  // Top registers
  input  logic [15:0]       tb_epoch,
  output logic              epoch_write,
  output logic [31:0]       max_offset,
  input  logic [31:0]       discard_words,
  output logic              discard_clear,

  // Flow table
  output logic              table_start,
  output logic              table_state,
  output logic              table_write,
  output logic [6:0]        table_flow,
  output logic [63:0]       table_wdata,
  input  logic              table_done,
  input  logic [63:0]       table_rdata,

  // Slices
  output logic [SLICES-1:0] slice_request,
  output logic [SLICES-1:0] slice_pending,
  input  logic [SLICES-1:0] slice_done,
  input  logic [31:0]       slice_result [SLICES]
);

  localparam logic [31:0] ID_VALUE = 32'h5AB0_0000 + 32'(FLOWS);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_WAIT,
    SLICE_ARM,
    SLICE_ISSUE,
    SLICE_WAIT
  } bus_state_t;

  bus_state_t  state;
  logic [31:0] low_hold;
  logic        is_slice;
  logic        is_map;
  logic        is_state;
  logic        is_table;
  logic        table_high;
  logic [1:0]  slice_index;
  logic [31:0] top_rdata;
  logic [31:0] table_half;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  assign is_slice    = request_addr[15:14] == 2'b01;
  assign slice_index = request_addr[13:12];
  assign is_map      = request_addr[15:8] == 8'h08;
  assign is_state    = request_addr[15:8] == 8'h0A;
  assign is_table    = is_map | is_state;
  assign table_high  = request_addr[0];

  assign table_state = is_state;
  assign table_write = request_write;
  assign table_flow  = request_addr[7:1];
  assign table_wdata = {request_wdata, low_hold};

  always_comb begin
    case (request_addr)
      16'h0000: top_rdata = ID_VALUE;
      16'h0002: top_rdata = {16'd0, tb_epoch};
      16'h0003: top_rdata = max_offset;
      16'h0004: top_rdata = discard_words;
      default:  top_rdata = '0;
    endcase
  end

  assign table_half = table_high ? table_rdata[63:32] : table_rdata[31:0];

  // ---------------------------------------------------------------------------
  // Top register writes
  // ---------------------------------------------------------------------------
  assign epoch_write   = (state == IDLE) & request_valid & request_write & (request_addr == 16'h0002);
  assign discard_clear = (state == IDLE) & request_valid & request_write & (request_addr == 16'h0004);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_offset <= 32'h7FFF_FFFF;
    end else if ((state == IDLE) && request_valid && request_write && (request_addr == 16'h0003)) begin
      max_offset <= request_wdata;
    end
  end

  // A LOW write is only held, the HIGH write then writes the whole word
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_valid && is_table && request_write && !table_high) begin
      low_hold <= request_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // The pending flag opens the slice clock two cycles before the access
  // reaches the slice pins and stays up until the answer is back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      table_start    <= 1'b0;
      slice_request  <= '0;
      slice_pending  <= '0;
      response_valid <= 1'b0;
      response_rdata <= '0;
    end else begin
      table_start    <= 1'b0;
      slice_request  <= '0;
      response_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid) begin
            if (is_slice) begin
              slice_pending[slice_index] <= 1'b1;
              state                      <= SLICE_ARM;
            end else if (is_table && !(request_write && !table_high)) begin
              table_start <= 1'b1;
              state       <= TABLE_WAIT;
            end else begin
              response_valid <= 1'b1;
              response_rdata <= request_write ? '0 : top_rdata;
            end
          end
        end
        TABLE_WAIT: begin
          if (table_done) begin
            response_valid <= 1'b1;
            response_rdata <= request_write ? '0 : table_half;
            state          <= IDLE;
          end
        end
        SLICE_ARM: begin
          slice_request[slice_index] <= 1'b1;
          state                      <= SLICE_ISSUE;
        end
        SLICE_ISSUE: begin
          state <= SLICE_WAIT;
        end
        SLICE_WAIT: begin
          if (slice_done[slice_index]) begin
            slice_pending[slice_index] <= 1'b0;
            response_valid             <= 1'b1;
            response_rdata             <= slice_result[slice_index];
            state                      <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
