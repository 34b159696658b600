// ============================================================================
// sab_ring_master.sv  Register ring master and frame monitor
// ============================================================================

module sab_ring_master (
  input  logic       ring_clk,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame,
  input  logic       monitor_enable
);

  // Ring cycle count, stable between the falling and the next rising edge
  int ring_cycle;

  // Frames seen at the ring output
  logic [55:0] frame_bytes [$];
  int          frame_length[$];
  int          frame_start [$];
  int          idle_faults;

  logic [55:0] current_bytes;
  int          current_length;
  int          current_start;

  initial begin
    ring_cycle     = 0;
    ring_in_data   = '0;
    ring_in_frame  = 1'b0;
    current_length = 0;
    idle_faults    = 0;
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (!monitor_enable) begin
      current_length = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (current_length == 0)
        current_start = ring_cycle;
      if (current_length < 7)
        current_bytes[55 - 8 * current_length -: 8] = ring_out_data;
      current_length++;
    end else begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)
        idle_faults++;
      if (current_length > 0) begin
        frame_bytes.push_back(current_bytes);
        frame_length.push_back(current_length);
        frame_start.push_back(current_start);
        current_length = 0;
      end
    end
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Byte trace for debugging
  bit trace;
  initial trace = $test$plusargs("trace_ring");
  always @(negedge ring_clk)
    if (trace && (ring_in_frame || ring_out_frame))
      $display("ring %0d: in %b %02h out %b %02h", ring_cycle, ring_in_frame, ring_in_data,
               ring_out_frame, ring_out_data);

  // --------------------------------------------------------------------------
  // Frame driver
  // --------------------------------------------------------------------------

  // Bytes go out on consecutive cycles. first is the ring cycle of byte 0.
  // Each byte changes 1 ns after the edge: driven on the edge itself, the
  // compiled simulator let the node's input register take it in that edge.
  task automatic send_frame(input logic [55:0] bytes, input int length, output int first);
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_frame <= 1'b1;
      ring_in_data  <= bytes[55 - 8 * i -: 8];
      if (i == 0) begin
        @(negedge ring_clk);
        first = ring_cycle;
      end
    end
    @(posedge ring_clk);
    #1;
    ring_in_frame <= 1'b0;
    ring_in_data  <= '0;
  endtask

  function void flush();
    frame_bytes.delete();
    frame_length.delete();
    frame_start.delete();
    current_length = 0;
  endfunction

  // One access: request, then the response frame in its place
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                        input int timeout, output bit [31:0] read_data, output string error);
    logic [55:0] request;
    logic [55:0] response;
    int          first;
    int          last;
    int          length;
    int          start;

    error     = "";
    read_data = '0;
    request   = {1'b0, write, 6'd0, address, data};
    send_frame(request, 7, first);
    last = first + 6;

    while (frame_bytes.size() == 0 && ring_cycle <= last + timeout + 10)
      @(negedge ring_clk);
    if (frame_bytes.size() == 0) begin
      error = $sformatf("no response to %s of 0x%04h within %0d ring cycles",
                        write ? "write" : "read", address, timeout);
      return;
    end

    response = frame_bytes.pop_front();
    length   = frame_length.pop_front();
    start    = frame_start.pop_front();

    // Wait for its last byte: the node is busy until then
    while (ring_cycle < start + length)
      @(negedge ring_clk);

    if (length != 7)
      error = $sformatf("response to 0x%04h is %0d bytes long", address, length);
    else if (response[55:48] != {1'b1, write, 6'd0})
      error = $sformatf("response to 0x%04h has command 0x%02h", address, response[55:48]);
    else if (response[47:32] != address)
      error = $sformatf("response to 0x%04h names 0x%04h", address, response[47:32]);
    else if (write && response[31:0] != data)
      error = $sformatf("write response of 0x%04h returns 0x%08h, wrote 0x%08h",
                        address, response[31:0], data);
    else if (start < last || start > last + timeout)
      error = $sformatf("response to 0x%04h starts at ring cycle %0d, request ends at %0d",
                        address, start, last);
    read_data = response[31:0];
  endtask

endmodule
