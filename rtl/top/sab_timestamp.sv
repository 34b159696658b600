// ============================================================================
// sab_timestamp.sv  Timestamp unwrapping and presentation time
// ============================================================================

module sab_timestamp (
  input  logic        clk,
  input  logic        rst_n,

  // Time base
  input  logic [47:0] time_base,
  output logic [39:0] time_slice,
  input  logic        epoch_write,
  input  logic [15:0] epoch_wdata,
  output logic [15:0] tb_epoch,

  // Packet, from its first word on
  input  logic        first_valid,
  input  logic [31:0] first_timestamp,
  input  logic        map_rate,
  input  logic [23:0] map_delay,
  input  logic [31:0] max_offset,

  // Result, seven cycles after the first word
  output logic [31:0] result_offset,
  output logic        result_discard,
  output logic [39:0] result_time,
  output logic [23:0] result_delay
);

  logic [7:2]  stage_valid;
  logic [47:0] time_west;

  logic        time_msb;
  logic        wrap;
  logic [15:0] epoch_now;

  // Stage 2
  logic [63:0] sample;
  logic [40:0] sum_300;
  logic [40:0] carry_300;
  logic [42:0] sum_1125;
  logic [42:0] carry_1125;

  // Stage 3
  logic [31:0] low_300;
  logic        low_carry_300;
  logic [8:0]  high_sum_300;
  logic [8:0]  high_carry_300;
  logic [31:0] low_1125;
  logic        low_carry_1125;
  logic [10:0] high_sum_1125;
  logic [10:0] high_carry_1125;
  logic [39:0] time_3;

  // Stage 4
  logic        rate_4;
  logic [23:0] delay_4;
  logic [39:0] time_4;
  logic [10:0] high_4;
  logic [31:0] low_4;
  logic        borrow_4;

  // Stage 5
  logic        rate_5;
  logic [23:0] delay_5;
  logic [39:0] time_5;
  logic [10:0] high_5;
  logic [31:0] low_5;
  logic        borrow_5;
  logic [8:0]  mod_300;
  logic [10:0] mod_1125;

  // Stage 6
  logic [23:0] delay_6;
  logic [39:0] time_6;
  logic [43:0] diff_6;

  // Stage 7
  logic [23:0] delay_7;
  logic [44:0] offset_7;
  logic [39:0] time_7;

  logic [40:0] level_300 [2];
  logic [42:0] level_1125 [4];
  logic [32:0] low_sum_300;
  logic [32:0] low_sum_1125;
  logic [8:0]  high_300;
  logic [10:0] high_1125;
  logic [32:0] low_diff_300;
  logic [32:0] low_diff_1125;
  logic [32:0] low_diff;
  logic [10:0] modulo;
  logic [12:0] wrap_span;
  logic [12:0] center;
  logic [13:0] position;
  logic [12:0] centered;
  logic [43:0] diff;
  logic [31:0] offset_sat;

  // ---------------------------------------------------------------------------
  // Packet valid
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:2], first_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Extended time base
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    time_west <= time_base;
  end

  assign time_slice = time_west[39:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_msb <= 1'b0;
    end else begin
      time_msb <= time_west[47];
    end
  end

  // The epoch counts a wrap in the cycle that sees it, so the sample of that
  // cycle already carries the new epoch.
  assign wrap      = time_msb & ~time_west[47];
  assign epoch_now = tb_epoch + {15'd0, wrap};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_epoch <= '0;
    end else if (epoch_write) begin
      tb_epoch <= epoch_wdata;
    end else begin
      tb_epoch <= epoch_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: time sample and carry-save products
  // ---------------------------------------------------------------------------
  // 300 = 256 + 32 + 8 + 4 and 1125 = 1024 + 64 + 32 + 4 + 1, each reduced
  // to a sum and a carry word by full-adder rows
  always_comb begin
    level_300[0] = 41'({first_timestamp, 8'd0}) ^ 41'({first_timestamp, 5'd0}) ^ 41'({first_timestamp, 3'd0});
    level_300[1] = ((41'({first_timestamp, 8'd0}) & 41'({first_timestamp, 5'd0}))
                  | (41'({first_timestamp, 8'd0}) & 41'({first_timestamp, 3'd0}))
                  | (41'({first_timestamp, 5'd0}) & 41'({first_timestamp, 3'd0}))) << 1;

    level_1125[0] = 43'({first_timestamp, 10'd0}) ^ 43'({first_timestamp, 6'd0}) ^ 43'({first_timestamp, 5'd0});
    level_1125[1] = ((43'({first_timestamp, 10'd0}) & 43'({first_timestamp, 6'd0}))
                   | (43'({first_timestamp, 10'd0}) & 43'({first_timestamp, 5'd0}))
                   | (43'({first_timestamp, 6'd0}) & 43'({first_timestamp, 5'd0}))) << 1;
    level_1125[2] = level_1125[0] ^ level_1125[1] ^ 43'({first_timestamp, 2'd0});
    level_1125[3] = ((level_1125[0] & level_1125[1])
                   | (level_1125[0] & 43'({first_timestamp, 2'd0}))
                   | (level_1125[1] & 43'({first_timestamp, 2'd0}))) << 1;
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      sample     <= {epoch_now, time_west};
      sum_300    <= level_300[0] ^ level_300[1] ^ 41'({first_timestamp, 2'd0});
      carry_300  <= ((level_300[0] & level_300[1])
                   | (level_300[0] & 41'({first_timestamp, 2'd0}))
                   | (level_300[1] & 41'({first_timestamp, 2'd0}))) << 1;
      sum_1125   <= level_1125[2] ^ level_1125[3] ^ 43'(first_timestamp);
      carry_1125 <= ((level_1125[2] & level_1125[3])
                   | (level_1125[2] & 43'(first_timestamp))
                   | (level_1125[3] & 43'(first_timestamp))) << 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Remainders of the time base
  // ---------------------------------------------------------------------------
  // (T >> 32) mod 300 and (T >> 31) mod 1125, ready in stage 5
  sab_const_mod #(
    .WIDTH   (32),
    .MODULUS (300)
  ) u_mod_300 (
    .clk         (clk),
    .stage_valid (stage_valid[4:2]),
    .value       (sample[63:32]),
    .remainder   (mod_300)
  );

  sab_const_mod #(
    .WIDTH   (33),
    .MODULUS (1125)
  ) u_mod_1125 (
    .clk         (clk),
    .stage_valid (stage_valid[4:2]),
    .value       (sample[63:31]),
    .remainder   (mod_1125)
  );

  // ---------------------------------------------------------------------------
  // Stage 3: low words of the products
  // ---------------------------------------------------------------------------
  // The high words are finished one stage later, beside the difference
  assign low_sum_300  = {1'b0, sum_300[31:0]} + {1'b0, carry_300[31:0]};
  assign low_sum_1125 = {1'b0, sum_1125[31:0]} + {1'b0, carry_1125[31:0]};

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      low_300         <= low_sum_300[31:0];
      low_carry_300   <= low_sum_300[32];
      high_sum_300    <= sum_300[40:32];
      high_carry_300  <= carry_300[40:32];
      low_1125        <= low_sum_1125[31:0];
      low_carry_1125  <= low_sum_1125[32];
      high_sum_1125   <= sum_1125[42:32];
      high_carry_1125 <= carry_1125[42:32];
      time_3          <= sample[39:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: high words and low-word difference
  // ---------------------------------------------------------------------------
  // Both rates are computed and the mapping's rate selects at the end
  assign high_300      = high_sum_300 + high_carry_300 + {8'd0, low_carry_300};
  assign high_1125     = high_sum_1125 + high_carry_1125 + {10'd0, low_carry_1125};
  assign low_diff_300  = {1'b0, low_300} - {1'b0, time_3[31:0]};
  assign low_diff_1125 = {1'b0, low_1125} - {1'b0, time_3[30:0], 1'b0};
  assign low_diff      = map_rate ? low_diff_1125 : low_diff_300;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      rate_4   <= map_rate;
      delay_4  <= map_delay;
      time_4   <= time_3;
      high_4   <= map_rate ? high_1125 : {2'd0, high_300};
      low_4    <= low_diff[31:0];
      borrow_4 <= low_diff[32];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      rate_5   <= rate_4;
      delay_5  <= delay_4;
      time_5   <= time_4;
      high_5   <= high_4;
      low_5    <= low_4;
      borrow_5 <= borrow_4;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: modular difference and centering
  // ---------------------------------------------------------------------------
  // The high word of the difference is taken in units of 2^32 and compared
  // in units of 2^31, where half the wrap is 300 or 1125 for both rates.
  assign modulo    = rate_5 ? mod_1125 : {2'd0, mod_300};
  assign wrap_span = rate_5 ? 13'd1125 : 13'd300;
  assign center    = {2'd0, high_5} - {2'd0, modulo} - {12'd0, borrow_5};
  assign position  = {center, low_5[31]};

  always_comb begin
    if ($signed(position) >= $signed({1'b0, wrap_span})) begin
      centered = center - wrap_span;
    end else if ($signed(position) < -$signed({1'b0, wrap_span})) begin
      centered = center + wrap_span;
    end else begin
      centered = center;
    end
  end

  // A 48 kHz difference is in half units, so it is halved by dropping a bit
  assign diff = rate_5 ? {centered, low_5[31:1]} : {centered[11:0], low_5};

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      delay_6 <= delay_5;
      time_6  <= time_5;
      diff_6  <= diff;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 7: offset and presentation time
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      delay_7  <= delay_6;
      offset_7 <= {diff_6[43], diff_6} + {21'd0, delay_6};
      time_7   <= time_6 + diff_6[39:0] + {16'd0, delay_6};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8: saturation and far-future discard
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!offset_7[44] && (offset_7[43:31] != '0)) begin
      offset_sat = 32'h7FFF_FFFF;
    end else if (offset_7[44] && (offset_7[43:31] != '1)) begin
      offset_sat = 32'h8000_0000;
    end else begin
      offset_sat = offset_7[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      result_offset  <= offset_sat;
      result_discard <= $signed(offset_sat) > $signed(max_offset);
      result_time    <= time_7;
      result_delay   <= delay_7;
    end
  end

endmodule
