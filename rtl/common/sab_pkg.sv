// ============================================================================
// sab_pkg.sv  Shared sizes and codes of the stream alignment buffer
// ============================================================================

package sab_pkg;

  // ---------------------------------------------------------------------------
  // Slice sizing
  // ---------------------------------------------------------------------------
  localparam int FLOWS        = 12;
  localparam int SLICES       = 4;
  localparam int FLOW_BITS    = 5;
  localparam int BUFFER_WORDS = 1024;
  localparam int WORD_ADDR    = 10;
  localparam int REGION_WORDS = ((BUFFER_WORDS / FLOWS) / 4) * 4;
  localparam int RING_DEPTH   = 256 / FLOWS;
  localparam int MAX_BYTES    = 2047;

  // ---------------------------------------------------------------------------
  // Data path widths
  // ---------------------------------------------------------------------------
  localparam int DATA_BITS = 256;
  localparam int KEEP_BITS = 32;
  localparam int TIME_BITS = 48;
  localparam int HEAD_BITS = 40;
  localparam int LEN_BITS  = 11;

  // ---------------------------------------------------------------------------
  // Frame tag codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] TAG_NONE    = 2'b00;
  localparam logic [1:0] TAG_DROP    = 2'b01;
  localparam logic [1:0] TAG_REPEAT  = 2'b10;
  localparam logic [1:0] TAG_DISCARD = 2'b11;

endpackage
