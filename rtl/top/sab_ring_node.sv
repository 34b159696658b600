// ============================================================================
// sab_ring_node.sv  Register ring node on ring_clk
// ============================================================================

module sab_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Access through the crossing
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [15:0] RING_ERRORS_ADDR = 16'h0006;

  typedef enum logic [1:0] {
    FRAME_PASS,
    FRAME_OWN,
    FRAME_DROP
  } frame_mode_t;

  logic [7:0]  in_data;
  logic        in_frame;

  logic        receiving;
  logic [2:0]  byte_index;
  frame_mode_t mode;
  logic        busy;
  logic        launch;
  logic        waiting;

  logic        head;
  logic        own;
  logic        short_frame;
  logic        error;
  logic [31:0] ring_errors;
  logic        local_access;

  logic        sending;
  logic [2:0]  send_index;
  logic        send_last;
  logic        send_done;
  logic [31:0] response_data;
  logic [7:0]  send_byte;
  logic [7:0]  pass_byte;
  logic        pass_frame;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      in_data  <= '0;
    end else begin
      in_frame <= ring_in_frame;
      in_data  <= ring_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame receive
  // ---------------------------------------------------------------------------
  assign head        = in_frame & ~receiving;
  assign own         = ~in_data[7] & (in_data[5:0] == '0);
  assign short_frame = ~in_frame & receiving;

  // A busy-dropped frame is counted once, at its first byte
  assign error = (head & busy) | (short_frame & (mode != FRAME_DROP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving  <= 1'b0;
      byte_index <= '0;
      mode       <= FRAME_PASS;
    end else if (head) begin
      receiving  <= 1'b1;
      byte_index <= 3'd1;
      if (busy) begin
        mode <= FRAME_DROP;
      end else if (own) begin
        mode <= FRAME_OWN;
      end else begin
        mode <= FRAME_PASS;
      end
    end else if (in_frame) begin
      byte_index <= byte_index + 3'd1;
      if (byte_index == 3'd6) begin
        receiving <= 1'b0;
      end
    end else begin
      receiving <= 1'b0;
    end
  end

  // Address and data of an own frame
  always_ff @(posedge clk) begin
    if (head && !busy && own) begin
      access_write <= in_data[6];
    end
    if (receiving && in_frame && (mode == FRAME_OWN)) begin
      if (byte_index == 3'd1) begin
        access_addr[15:8] <= in_data;
      end
      if (byte_index == 3'd2) begin
        access_addr[7:0] <= in_data;
      end
      if (byte_index >= 3'd3) begin
        access_wdata <= {access_wdata[23:0], in_data};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access and busy
  // ---------------------------------------------------------------------------
  assign local_access = access_addr == RING_ERRORS_ADDR;
  assign access_start = launch & ~local_access;

  // Busy is cleared two cycles after the last response byte leaves the
  // output register. The input register delays the view of the ring by one
  // cycle, so a frame that starts at the pins with that byte is still dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      launch  <= 1'b0;
      waiting <= 1'b0;
    end else begin
      launch <= receiving & in_frame & (mode == FRAME_OWN) & (byte_index == 3'd6);
      if (head && !busy && own) begin
        busy <= 1'b1;
      end else if (short_frame && (mode == FRAME_OWN)) begin
        busy <= 1'b0;
      end else if (send_done) begin
        busy <= 1'b0;
      end
      if (access_start) begin
        waiting <= 1'b1;
      end else if (access_done) begin
        waiting <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // RING_ERRORS
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_errors <= '0;
    end else if (launch && local_access && access_write) begin
      ring_errors <= '0;
    end else if (error && (ring_errors != '1)) begin
      ring_errors <= ring_errors + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (launch && local_access) begin
      response_data <= access_write ? access_wdata : ring_errors;
    end else if (waiting && access_done) begin
      response_data <= access_write ? access_wdata : access_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      send_index <= '0;
      send_last  <= 1'b0;
      send_done  <= 1'b0;
    end else begin
      send_last <= sending & (send_index == 3'd6);
      send_done <= send_last;
      if ((launch && local_access) || (waiting && access_done)) begin
        sending    <= 1'b1;
        send_index <= '0;
      end else if (sending) begin
        send_index <= send_index + 3'd1;
        if (send_index == 3'd6) begin
          sending <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    case (send_index)
      3'd0:    send_byte = {1'b1, access_write, 6'd0};
      3'd1:    send_byte = access_addr[15:8];
      3'd2:    send_byte = access_addr[7:0];
      3'd3:    send_byte = response_data[31:24];
      3'd4:    send_byte = response_data[23:16];
      3'd5:    send_byte = response_data[15:8];
      default: send_byte = response_data[7:0];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Pass-through and output registers
  // ---------------------------------------------------------------------------
  // A frame not yet done loses one hop at each node it passes
  assign pass_frame = in_frame & ((head & ~busy & ~own) | (receiving & (mode == FRAME_PASS)));
  assign pass_byte  = (head && !in_data[7]) ? {in_data[7:6], in_data[5:0] - 6'd1} : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end else if (sending) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= send_byte;
    end else if (pass_frame) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= pass_byte;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
