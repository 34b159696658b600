// ============================================================================
// sab_buffer_bank.sv  One packet buffer bank with its write hold
// ============================================================================

module sab_buffer_bank
  import sab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 read,
  input  logic [7:0]           read_row,
  input  logic                 write,
  input  logic [7:0]           write_row,
  input  logic [DATA_BITS-1:0] write_data,

  output logic                 read_stall,
  output logic                 read_from_hold,
  output logic                 hold_full,
  output logic [DATA_BITS-1:0] hold_data,
  output logic [DATA_BITS-1:0] read_data
);

  logic [7:0] hold_row;

  // ---------------------------------------------------------------------------
  // Access arbitration
  // ---------------------------------------------------------------------------
  // A read wins the bank. A new write that finds the hold full pushes the held
  // word out first, and the read of that cycle waits.
  logic read_done;
  logic drain_hold;
  logic write_direct;
  logic hold_take;

  assign read_stall     = read && write && hold_full;
  assign read_done      = read && !read_stall;
  assign drain_hold     = hold_full && !read_done;
  assign write_direct   = write && !hold_full && !read_done;
  assign hold_take      = write && (hold_full || read_done);
  assign read_from_hold = read_done && hold_full && (hold_row == read_row);

  // ---------------------------------------------------------------------------
  // Write hold
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (hold_take) begin
      hold_full <= 1'b1;
    end else if (drain_hold) begin
      hold_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      hold_row  <= write_row;
      hold_data <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_addr;
  logic [DATA_BITS-1:0] sram_wdata;

  assign sram_enable = read_done || drain_hold || write_direct;
  assign sram_write  = !read_done;
  assign sram_addr   = read_done ? read_row : (drain_hold ? hold_row : write_row);
  assign sram_wdata  = drain_hold ? hold_data : write_data;

  sab_sram_256x128 u_low (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata[127:0]),
    .rdata  (read_data[127:0])
  );

  sab_sram_256x128 u_high (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata[255:128]),
    .rdata  (read_data[255:128])
  );

endmodule
