// ============================================================================
// sab_bench_pkg.sv  Ingress stimulus and data patterns
// ============================================================================

package sab_bench_pkg;

  typedef longint unsigned uint64_t;

  // Word i of a packet: serial, word index and flow in the low 32 bits, so a
  // mismatch names its packet, and hashed bits above them.
  function automatic logic [255:0] data_pattern(int serial, int flow, int index);
    logic [255:0]    word;
    longint unsigned seed;
    longint unsigned mixed;

    seed = (uint64_t'(serial) << 24) ^ (uint64_t'(index) << 8)
         ^ uint64_t'(flow);
    for (int chunk = 0; chunk < 4; chunk++) begin
      mixed = (seed + 64'h9E37_79B9_7F4A_7C15 * uint64_t'(longint'(chunk) + 1));
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      word[64 * chunk +: 64] = mixed;
    end
    word[15:0]  = 16'(serial);
    word[23:16] = 8'(index);
    word[31:24] = 8'(flow);
    return word;
  endfunction

  // ==========================================================================
  // One packet to send
  // ==========================================================================

  class sab_stimulus;
    int          serial;
    int          flow;
    bit [31:0]   timestamp;
    bit          marker;
    int          length;
    int          gap_before;
    int          word_gap;
    bit          stray_start;
    logic [31:0] keep_override;
    bit          use_keep_override;

    function new(int serial, int flow, bit [31:0] timestamp, bit marker, int length);
      this.serial            = serial;
      this.flow              = flow;
      this.timestamp         = timestamp;
      this.marker            = marker;
      this.length            = length;
      this.gap_before        = 0;
      this.word_gap          = 0;
      this.stray_start       = 1'b0;
      this.use_keep_override = 1'b0;
      this.keep_override     = '0;
    endfunction

    function int words();
      return (length + 31) / 32;
    endfunction

    function logic [255:0] data(int index);
      return data_pattern(serial, flow, index);
    endfunction

    function logic [31:0] keep(int index);
      int tail;
      if (index != words() - 1)
        return '1;
      if (use_keep_override)
        return keep_override;
      tail = length % 32;
      if (tail == 0)
        return '1;
      return (32'd1 << tail) - 32'd1;
    endfunction

    // TUSER is read on the first word only, so later words carry noise
    function logic [40:0] user(int index, int unsigned noise);
      logic [40:0] value;
      if (index == 0)
        return {marker, 1'b1, timestamp, 7'(flow)};
      value      = {noise[8:0], noise};
      value[39]  = stray_start ? 1'b1 : 1'b0;
      return value;
    endfunction
  endclass

endpackage
