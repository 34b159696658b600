// ============================================================================
// sab_const_mod.sv  Pipelined remainder by a constant
// ============================================================================

// The value is cut into 4-bit digits. Each digit looks up its weighted
// remainder, the remainders are summed and the sum, which is below
// DIGITS * MODULUS, is reduced by parallel subtraction.
module sab_const_mod #(
  parameter int WIDTH   = 32,
  parameter int MODULUS = 300
) (
  input  logic                    clk,
  input  logic [2:0]              stage_valid,
  input  logic [WIDTH-1:0]        value,
  output logic [$clog2(MODULUS)-1:0] remainder
);

  localparam int DIGITS      = (WIDTH + 3) / 4;
  localparam int RESULT_BITS = $clog2(MODULUS);
  localparam int SUM_BITS    = $clog2(DIGITS * MODULUS);

  function automatic int digit_residue(input int digit, input int position);
    longint weight;
    weight = 1;
    for (int k = 0; k < 4 * position; k++) begin
      weight = (weight * 2) % longint'(MODULUS);
    end
    return int'((longint'(digit) * weight) % longint'(MODULUS));
  endfunction

  logic [4*DIGITS-1:0]    padded;
  logic [RESULT_BITS-1:0] residue [DIGITS];
  logic [RESULT_BITS-1:0] residue_held [DIGITS];
  logic [SUM_BITS-1:0]    total;
  logic [SUM_BITS-1:0]    total_next;
  logic [RESULT_BITS-1:0] reduced;

  assign padded = {{(4*DIGITS-WIDTH){1'b0}}, value};

  // ---------------------------------------------------------------------------
  // Digit remainders
  // ---------------------------------------------------------------------------
  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic [RESULT_BITS-1:0] table_entry [16];

    for (genvar v = 0; v < 16; v++) begin : g_entry
      localparam logic [RESULT_BITS-1:0] ENTRY = RESULT_BITS'(digit_residue(v, d));
      assign table_entry[v] = ENTRY;
    end

    assign residue[d] = table_entry[padded[4*d +: 4]];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      residue_held <= residue;
    end
  end

  // ---------------------------------------------------------------------------
  // Total
  // ---------------------------------------------------------------------------
  always_comb begin
    total_next = '0;
    for (int d = 0; d < DIGITS; d++) begin
      total_next = total_next + SUM_BITS'(residue_held[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      total <= total_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Reduction
  // ---------------------------------------------------------------------------
  always_comb begin
    reduced = RESULT_BITS'(total);
    for (int k = 1; k < DIGITS; k++) begin
      if (total >= SUM_BITS'(k * MODULUS)) begin
        reduced = RESULT_BITS'(total - SUM_BITS'(k * MODULUS));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      remainder <= reduced;
    end
  end

endmodule
