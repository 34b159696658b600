// ============================================================================
// sab_slice_regs.sv  Slice register decode, read mux and error counter
// ============================================================================

module sab_slice_regs
  import sab_pkg::*;
#(
  localparam int FLOW_INDEX = $clog2(FLOWS),
  localparam int SIZE_BITS  = WORD_ADDR + 1
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               reg_valid,
  input  logic                               reg_write,
  input  logic [11:0]                        reg_addr,
  input  logic [31:0]                        reg_wdata,
  output logic                               reg_ready,
  output logic [31:0]                        reg_rdata,

  input  logic [FLOWS-1:0][WORD_ADDR-1:0]    region_base,
  input  logic [FLOWS-1:0][SIZE_BITS-1:0]    region_size,
  input  logic [FLOWS-1:0][6:0]              flow_id,
  input  logic [FLOWS-1:0][15:0]             drops,
  input  logic [FLOWS-1:0][15:0]             released,
  input  logic                               pair_error,

  output logic                               region_write,
  output logic                               flow_id_write,
  output logic                               drops_clear,
  output logic                               released_clear,
  output logic [FLOW_BITS-1:0]               access_flow,
  output logic [WORD_ADDR-1:0]               access_base,
  output logic [SIZE_BITS-1:0]               access_size,
  output logic [6:0]                         access_flow_id
);

  localparam logic [31:0] SLICE_ID = 32'h5AB1_0000 + 32'(FLOWS);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  // Flow registers at 0x100 + 4f + field
  logic                  is_id;
  logic                  is_pair_errors;
  logic                  is_flow;
  logic [5:0]            flow_number;
  logic [1:0]            field;
  logic [FLOW_INDEX-1:0] flow_index;

  assign flow_number    = reg_addr[7:2];
  assign field          = reg_addr[1:0];
  assign flow_index     = flow_number[FLOW_INDEX-1:0];
  assign is_id          = reg_addr == 12'h000;
  assign is_pair_errors = reg_addr == 12'h001;
  assign is_flow        = (reg_addr[11:8] == 4'h1) && (flow_number < 6'(FLOWS));

  assign access_flow    = FLOW_BITS'(flow_number);
  assign access_base    = reg_wdata[WORD_ADDR-1:0];
  assign access_size    = reg_wdata[16 +: SIZE_BITS];
  assign access_flow_id = reg_wdata[6:0];

  // Bits that no register names are ignored on write
  logic unused_wdata;

  assign unused_wdata = ^{reg_wdata[31:16 + SIZE_BITS], reg_wdata[15:WORD_ADDR]};
  assign region_write   = reg_valid && reg_write && is_flow && (field == 2'd0);
  assign drops_clear    = reg_valid && reg_write && is_flow && (field == 2'd1);
  assign flow_id_write  = reg_valid && reg_write && is_flow && (field == 2'd2);
  assign released_clear = reg_valid && reg_write && is_flow && (field == 2'd3);

  // ---------------------------------------------------------------------------
  // Pair error counter
  // ---------------------------------------------------------------------------
  logic [31:0] pair_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_errors <= '0;
    end else if (reg_valid && reg_write && is_pair_errors) begin
      pair_errors <= '0;
    end else if (pair_error && (pair_errors != '1)) begin
      pair_errors <= pair_errors + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux and response
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = SLICE_ID;
    end else if (is_pair_errors) begin
      read_value = pair_errors;
    end else if (is_flow) begin
      case (field)
        2'd0:    read_value = {5'b0, region_size[flow_index], 6'b0, region_base[flow_index]};
        2'd1:    read_value = {16'b0, drops[flow_index]};
        2'd2:    read_value = {25'b0, flow_id[flow_index]};
        default: read_value = {16'b0, released[flow_index]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= reg_valid;
      if (reg_valid) begin
        reg_rdata <= reg_write ? '0 : read_value;
      end
    end
  end

endmodule
