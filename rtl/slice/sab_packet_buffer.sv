// ============================================================================
// sab_packet_buffer.sv  Four-bank packet buffer with read-data register
// ============================================================================

module sab_packet_buffer
  import sab_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 write_valid,
  input  logic [WORD_ADDR-1:0] write_addr,
  input  logic [DATA_BITS-1:0] write_data,

  input  logic                 read_valid,
  input  logic [WORD_ADDR-1:0] read_addr,
  output logic                 read_stall,

  output logic [DATA_BITS-1:0] read_data,
  output logic                 holds_busy
);

  logic [3:0]                 bank_read;
  logic [3:0]                 bank_write;
  logic [3:0]                 bank_stall;
  logic [3:0]                 bank_from_hold;
  logic [3:0]                 bank_hold_full;
  logic [3:0][DATA_BITS-1:0]  bank_hold_data;
  logic [3:0][DATA_BITS-1:0]  bank_read_data;

  // ---------------------------------------------------------------------------
  // Bank steering
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]  = read_valid && (read_addr[1:0] == 2'(b));
      bank_write[b] = write_valid && (write_addr[1:0] == 2'(b));
    end
  end

  assign read_stall = |bank_stall;
  assign holds_busy = |bank_hold_full;

  sab_buffer_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (bank_read[0]),
    .read_row      (read_addr[WORD_ADDR-1:2]),
    .write         (bank_write[0]),
    .write_row     (write_addr[WORD_ADDR-1:2]),
    .write_data    (write_data),
    .read_stall    (bank_stall[0]),
    .read_from_hold(bank_from_hold[0]),
    .hold_full     (bank_hold_full[0]),
    .hold_data     (bank_hold_data[0]),
    .read_data     (bank_read_data[0])
  );

  sab_buffer_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (bank_read[1]),
    .read_row      (read_addr[WORD_ADDR-1:2]),
    .write         (bank_write[1]),
    .write_row     (write_addr[WORD_ADDR-1:2]),
    .write_data    (write_data),
    .read_stall    (bank_stall[1]),
    .read_from_hold(bank_from_hold[1]),
    .hold_full     (bank_hold_full[1]),
    .hold_data     (bank_hold_data[1]),
    .read_data     (bank_read_data[1])
  );

  sab_buffer_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (bank_read[2]),
    .read_row      (read_addr[WORD_ADDR-1:2]),
    .write         (bank_write[2]),
    .write_row     (write_addr[WORD_ADDR-1:2]),
    .write_data    (write_data),
    .read_stall    (bank_stall[2]),
    .read_from_hold(bank_from_hold[2]),
    .hold_full     (bank_hold_full[2]),
    .hold_data     (bank_hold_data[2]),
    .read_data     (bank_read_data[2])
  );

  sab_buffer_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (bank_read[3]),
    .read_row      (read_addr[WORD_ADDR-1:2]),
    .write         (bank_write[3]),
    .write_row     (write_addr[WORD_ADDR-1:2]),
    .write_data    (write_data),
    .read_stall    (bank_stall[3]),
    .read_from_hold(bank_from_hold[3]),
    .hold_full     (bank_hold_full[3]),
    .hold_data     (bank_hold_data[3]),
    .read_data     (bank_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Source select
  // ---------------------------------------------------------------------------
  // The select is registered with the access, so the macro outputs meet only
  // an AND-OR of eight sources before the read-data register.
  logic       select_valid;
  logic [3:0] select_macro;
  logic [3:0] select_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid && !read_stall;
    end
  end

  always_ff @(posedge clk) begin
    select_macro <= bank_read & ~bank_stall & ~bank_from_hold;
    select_hold  <= bank_from_hold;
  end

  // ---------------------------------------------------------------------------
  // Bank mux and read-data register
  // ---------------------------------------------------------------------------
  logic [DATA_BITS-1:0] read_mux;

  always_comb begin
    read_mux = '0;
    for (int b = 0; b < 4; b++) begin
      read_mux = read_mux
               | ({DATA_BITS{select_macro[b]}} & bank_read_data[b])
               | ({DATA_BITS{select_hold[b]}} & bank_hold_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      read_data <= read_mux;
    end
  end

endmodule
