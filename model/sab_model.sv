// ============================================================================
// sab_model.sv  Reference model of the stream alignment buffer
// ============================================================================

package sab_model;

  import sab_pkg::*;

  // ==========================================================================
  // Timestamp arithmetic
  // ==========================================================================

  typedef longint unsigned uint64_t;

  localparam longint unsigned WRAP_90K   = 64'd300 << 32;
  localparam longint unsigned WRAP_48K   = 64'd1125 << 32;
  localparam longint unsigned TIME_MASK  = (64'd1 << 48) - 64'd1;
  localparam longint          OFFSET_MAX = 64'sd2147483647;
  localparam longint          OFFSET_MIN = -64'sd2147483648;

  // Media offset d of a timestamp against the extended time
  function automatic longint media_offset(bit [31:0] timestamp,
                                          longint unsigned extended,
                                          bit rate);
    longint unsigned wrap;
    longint unsigned phase;
    longint unsigned scaled;
    longint unsigned difference;
    longint          centered;

    // 48 kHz runs in half units, so T is reduced before it is doubled
    if (rate == 1'b0) begin
      wrap   = WRAP_90K;
      phase  = extended % wrap;
      scaled = 64'd300 * {32'd0, timestamp};
    end else begin
      wrap   = WRAP_48K;
      phase  = ((extended % wrap) * 64'd2) % wrap;
      scaled = 64'd1125 * {32'd0, timestamp};
    end

    difference = (scaled + wrap - phase) % wrap;
    if (difference >= wrap / 2)
      centered = longint'(difference) - longint'(wrap);
    else
      centered = longint'(difference);

    if (rate == 1'b1)
      centered = centered >>> 1;
    return centered;
  endfunction

  function automatic bit [47:0] presentation_time(bit [47:0] time_base,
                                                  longint offset,
                                                  bit [23:0] delay);
    longint sum;
    sum = longint'({16'd0, time_base}) + offset + longint'({40'd0, delay});
    return 48'(uint64_t'(sum) & TIME_MASK);
  endfunction

  function automatic longint saturate32(longint value);
    if (value > OFFSET_MAX)
      return OFFSET_MAX;
    if (value < OFFSET_MIN)
      return OFFSET_MIN;
    return value;
  endfunction

  // Release condition of a head against the slice time base
  function automatic bit is_due(bit [47:0] time_base, bit [47:0] presentation);
    bit [39:0] difference;
    difference = time_base[39:0] - presentation[39:0];
    return difference[39] == 1'b0;
  endfunction

  function automatic int popcount32(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      if (value[i] === 1'b1)
        count++;
    return count;
  endfunction

  // Egress byte enables of word index of a packet
  function automatic logic [31:0] egress_keep(int length, int index, int words);
    int tail;
    tail = length % 32;
    if (index != words - 1 || tail == 0)
      return '1;
    return (32'd1 << tail) - 32'd1;
  endfunction

  // ==========================================================================
  // Mapping word fields
  // ==========================================================================

  function automatic bit        map_valid (bit [63:0] w); return w[0];      endfunction
  function automatic bit        map_rate  (bit [63:0] w); return w[1];      endfunction
  function automatic int        map_slice (bit [63:0] w); return int'(w[3:2]); endfunction
  function automatic int        map_local (bit [63:0] w); return int'(w[8:4]); endfunction
  function automatic int        map_shift (bit [63:0] w); return int'(w[11:9]); endfunction
  function automatic bit [23:0] map_delay (bit [63:0] w); return w[35:12];  endfunction
  function automatic bit [15:0] map_window(bit [63:0] w); return w[51:36];  endfunction

  function automatic bit [63:0] make_map(bit valid, bit rate, int slice, int local_flow,
                                         int shift, int delay, int window);
    bit [63:0] w;
    w        = '0;
    w[0]     = valid;
    w[1]     = rate;
    w[3:2]   = 2'(slice);
    w[8:4]   = 5'(local_flow);
    w[11:9]  = 3'(shift);
    w[35:12] = 24'(delay);
    w[51:36] = 16'(window);
    return w;
  endfunction

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam bit [15:0] ADDR_ID            = 16'h0000;
  localparam bit [15:0] ADDR_TB_EPOCH      = 16'h0002;
  localparam bit [15:0] ADDR_MAX_OFFSET    = 16'h0003;
  localparam bit [15:0] ADDR_DISCARD_WORDS = 16'h0004;
  localparam bit [15:0] ADDR_RING_ERRORS   = 16'h0006;
  localparam bit [15:0] ADDR_MAP           = 16'h0800;
  localparam bit [15:0] ADDR_STATE         = 16'h0A00;
  localparam bit [15:0] ADDR_SLICE         = 16'h4000;

  localparam bit [31:0] ID_VALUE       = 32'h5AB0_0000 + FLOWS;
  localparam bit [31:0] SLICE_ID_VALUE = 32'h5AB1_0000 + FLOWS;

  localparam int SLICE_ID_REG    = 'h000;
  localparam int PAIR_ERRORS_REG = 'h001;
  localparam int REGION_REG      = 'h100;
  localparam int DROPS_REG       = 'h101;
  localparam int FLOW_ID_REG     = 'h102;
  localparam int RELEASED_REG    = 'h103;

  function automatic bit [15:0] slice_address(int slice, int offset);
    return ADDR_SLICE + 16'(slice * 'h1000) + 16'(offset);
  endfunction

  function automatic bit [15:0] flow_register(int slice, int register, int local_flow);
    return slice_address(slice, register + 4 * local_flow);
  endfunction

  // ==========================================================================
  // Packet record
  // ==========================================================================

  class sab_packet;
    int              serial;
    int              flow;
    bit [31:0]       timestamp;
    bit              marker;
    logic [255:0]    words[$];
    logic [31:0]     last_keep;
    int              length;
    int              first_cycle;
    int              last_cycle;
    bit [47:0]       time_base;
    longint unsigned extended;

    // Outcome at the top
    bit              unmapped;
    int              slice;
    int              local_flow;
    longint          offset;
    bit [47:0]       presentation;
    bit [1:0]        tag;
    bit              frame_start;

    // Outcome in the slice
    bit              dropped;
    bit              uncertain;
    string           reason;
    int              due_cycle;
    int              head_cycle;
    int              offer_cycle;
    int              done_cycle;

    function new();
      first_cycle = -1;
      last_cycle  = -1;
      due_cycle   = -1;
      head_cycle  = -1;
      offer_cycle = -1;
      done_cycle  = -1;
      slice       = -1;
      local_flow  = -1;
    endfunction

    function string describe();
      return $sformatf("flow %0d serial %0d (%0d words, %0d bytes, ts 0x%08h, pt 0x%012h, tag %0d)",
                       flow, serial, words.size(), length, timestamp, presentation, tag);
    endfunction
  endclass

  // Words of a packet that left the egress recently, still counted as held
  class sab_recent;
    int words;
    int done_cycle;
  endclass

  // Queues sit in objects of their own. The simulator loses a push or pop
  // on a queue that is an element of an array selected by a variable.
  class sab_packet_queue;
    sab_packet items[$];
  endclass

  class sab_recent_queue;
    sab_recent items[$];
  endclass

  class sab_filter_history;
    int        cycles[$];
    bit [31:0] values[$];
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class sab_reference;

    // Flow table
    bit [63:0] map_word       [128];
    bit [63:0] state_word     [128];
    bit        map_known      [128];
    bit        state_known    [128];
    bit        mapped         [128];
    bit        filter_valid   [128];
    bit        previous_marker[128];
    bit [31:0] write_hold;
    sab_filter_history history[128];

    // Top registers
    bit [15:0] tb_epoch;
    bit [31:0] max_offset;
    int        discard_words;
    int        ring_errors;
    bit [47:0] previous_sample;
    bit        sample_valid;

    // Slice registers
    int        region_base    [SLICES][FLOWS];
    int        region_size    [SLICES][FLOWS];
    bit [6:0]  flow_id        [SLICES][FLOWS];
    int        drops          [SLICES][FLOWS];
    int        drops_open     [SLICES][FLOWS];
    int        released       [SLICES][FLOWS];

    // Kept packets in arrival order, and what has just left
    sab_packet_queue stored   [SLICES][FLOWS];
    sab_packet       active   [SLICES];
    sab_recent_queue recent   [SLICES][FLOWS];
    sab_recent_queue ghost    [SLICES][FLOWS];

    // Ingress framing
    sab_packet open_packet;
    int        packets_in;
    int        packets_kept;
    int        packets_dropped;
    int        uncertain_count;

    function new();
      build();
      for (int f = 0; f < 128; f++) begin
        map_known[f]   = 1'b0;
        state_known[f] = 1'b0;
        map_word[f]    = '0;
        state_word[f]  = '0;
      end
      ring_errors     = 0;
      packets_in      = 0;
      packets_kept    = 0;
      packets_dropped = 0;
      uncertain_count = 0;
      core_reset();
    endfunction

    function void build();
      sab_filter_history history_entry;
      sab_packet_queue   packet_queue;
      sab_recent_queue   recent_queue;
      for (int f = 0; f < 128; f++) begin
        history_entry = new();
        history[f]    = history_entry;
      end
      for (int s = 0; s < SLICES; s++)
        for (int f = 0; f < FLOWS; f++) begin
          packet_queue = new();
          stored[s][f] = packet_queue;
          recent_queue = new();
          recent[s][f] = recent_queue;
          recent_queue = new();
          ghost[s][f]  = recent_queue;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset();
      sab_packet_queue packet_queue;
      sab_recent_queue recent_queue;
      for (int f = 0; f < 128; f++) begin
        mapped[f]          = 1'b0;
        filter_valid[f]    = 1'b0;
        previous_marker[f] = 1'b0;
      end
      write_hold    = '0;
      tb_epoch      = '0;
      max_offset    = 32'h7FFF_FFFF;
      discard_words = 0;
      sample_valid  = 1'b0;
      open_packet   = null;
      for (int s = 0; s < SLICES; s++) begin
        active[s] = null;
        for (int f = 0; f < FLOWS; f++) begin
          region_base[s][f] = f * REGION_WORDS;
          region_size[s][f] = REGION_WORDS;
          flow_id[s][f]     = 7'(f);
          drops[s][f]       = 0;
          drops_open[s][f]  = 0;
          released[s][f]    = 0;
          packet_queue = stored[s][f];
          packet_queue.items.delete();
          recent_queue = recent[s][f];
          recent_queue.items.delete();
          recent_queue = ghost[s][f];
          recent_queue.items.delete();
        end
      end
    endfunction

    function void ring_reset();
      ring_errors = 0;
    endfunction

    // A packet in the top pipeline at a core reset may or may not have
    // written its state back, so its flow state is no longer known.
    function void forget_state(int flow);
      state_known[flow] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Extended time base
    // ------------------------------------------------------------------------

    function void sample_time_base(bit [47:0] time_base);
      if (sample_valid && previous_sample[47] && !time_base[47])
        tb_epoch = tb_epoch + 16'd1;
      previous_sample = time_base;
      sample_valid    = 1'b1;
    endfunction

    function longint unsigned extended_time(bit [47:0] time_base);
      return ({48'd0, tb_epoch} << 48) | {16'd0, time_base};
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    // One transferred ingress word. Returns the packet when it closes.
    function sab_packet ingress_word(int cycle, bit [47:0] time_base,
                                     logic [255:0] data, logic [31:0] keep,
                                     logic last, logic [40:0] user);
      sab_packet done;
      done = null;

      if (open_packet == null) begin
        if (user[39] !== 1'b1) begin
          discard_words++;
          return null;
        end
        open_packet             = new();
        open_packet.flow        = int'(user[6:0]);
        open_packet.timestamp   = user[38:7];
        open_packet.marker      = user[40];
        open_packet.first_cycle = cycle;
        open_packet.time_base   = time_base;
        open_packet.extended    = extended_time(time_base);
        open_packet.serial      = int'(data[15:0]);
        packets_in++;
        classify(open_packet, cycle);
      end

      open_packet.words.push_back(data);
      if (last === 1'b1) begin
        open_packet.last_keep  = keep;
        open_packet.length     = 32 * (open_packet.words.size() - 1) + popcount32(keep);
        open_packet.last_cycle = cycle;
        done        = open_packet;
        open_packet = null;
      end
      return done;
    endfunction

    // Work done at the first word: mapping, time, filter and tag
    function void classify(sab_packet p, int cycle);
      bit [63:0] m;
      bit [63:0] s;
      longint    offset;
      longint    filter;
      longint    step;
      longint    upper;
      longint    lower;
      int        count;
      int        f;

      f = p.flow;
      m = map_word[f];
      s = state_word[f];

      if (!mapped[f]) begin
        p.unmapped = 1'b1;
        count = int'(s[47:32]);
        if (count < 16'hFFFF)
          count++;
        state_word[f][47:32] = 16'(count);
        return;
      end

      p.slice        = map_slice(m);
      p.local_flow   = map_local(m);
      p.offset       = media_offset(p.timestamp, p.extended, map_rate(m));
      p.presentation = presentation_time(p.time_base, p.offset, map_delay(m));
      offset         = saturate32(p.offset + longint'({40'd0, map_delay(m)}));

      if (offset > longint'(signed'(max_offset))) begin
        p.tag = TAG_DISCARD;
        return;
      end

      p.frame_start = map_rate(m) || previous_marker[f];
      previous_marker[f] = p.marker;
      p.tag = TAG_NONE;
      if (!p.frame_start)
        return;

      if (!filter_valid[f]) begin
        filter = offset;
        filter_valid[f] = 1'b1;
      end else begin
        filter = longint'(signed'(s[31:0]));
        step   = (offset - filter) >>> map_shift(m);
        filter = filter + step;
      end
      state_word[f][31:0] = 32'(filter);
      record_filter(f, cycle, 32'(filter));

      upper = longint'({40'd0, map_delay(m)}) + longint'({48'd0, map_window(m)});
      lower = longint'({40'd0, map_delay(m)}) - longint'({48'd0, map_window(m)});
      if (filter > upper)
        p.tag = TAG_DROP;
      else if (filter < lower)
        p.tag = TAG_REPEAT;
    endfunction

    function void clear_history(int flow);
      sab_filter_history entry;
      entry = history[flow];
      entry.cycles.delete();
      entry.values.delete();
    endfunction

    function void record_filter(int flow, int cycle, bit [31:0] value);
      sab_filter_history entry;
      entry = history[flow];
      entry.cycles.push_back(cycle);
      entry.values.push_back(value);
      while (entry.cycles.size() > 64) begin
        void'(entry.cycles.pop_front());
        void'(entry.values.pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Slice drop rules
    // ------------------------------------------------------------------------

    // Decide a closed packet. time_late is the time base some cycles after
    // the packet closed, when its result has surely been paired. A decision
    // that depends on how far a release has gone leaves the packet uncertain.
    function void slice_accept(sab_packet p, int cycle, bit [47:0] time_late);
      int  s;
      int  f;
      int  words;
      int  held_most;
      int  held_least;
      int  count_most;
      int  count_least;
      bit  prefix_due;
      sab_packet_queue queue;
      sab_recent_queue done;
      sab_recent_queue dropped;

      if (p.unmapped)
        return;

      s     = p.slice;
      f     = p.local_flow;
      words = p.words.size();
      queue   = stored[s][f];
      done    = recent[s][f];
      dropped = ghost[s][f];

      held_most   = 0;
      held_least  = 0;
      count_most  = 0;
      count_least = 0;
      prefix_due  = 1'b1;

      if (active[s] != null && active[s].local_flow == f)
        held_most += active[s].words.size();
      for (int i = 0; i < done.items.size(); i++)
        if (done.items[i].done_cycle >= p.first_cycle - 4)
          held_most += done.items[i].words;

      for (int i = 0; i < queue.items.size(); i++) begin
        held_most += queue.items[i].words.size();
        count_most++;
        if (!prefix_due || !is_due(time_late, queue.items[i].presentation)) begin
          prefix_due = 1'b0;
          if (!queue.items[i].uncertain) begin
            held_least += queue.items[i].words.size();
            count_least++;
          end
        end
      end

      // A dropped packet keeps its words while a later packet of its flow
      // is still open or unpaired
      for (int i = 0; i < dropped.items.size(); i++)
        if (dropped.items[i].done_cycle >= p.first_cycle)
          held_most += dropped.items[i].words;

      if (p.tag == TAG_DISCARD || p.length > MAX_BYTES
          || held_least + words > region_size[s][f] || count_least >= RING_DEPTH) begin
        p.reason  = $sformatf("tag %0d length %0d held %0d of %0d count %0d", p.tag, p.length,
                              held_least, region_size[s][f], count_least);
        p.dropped = 1'b1;
        drops[s][f]++;
        packets_dropped++;
        add_ghost(s, f, words, p.last_cycle + 30);
      end else if (held_most + words <= region_size[s][f] && count_most < RING_DEPTH) begin
        queue.items.push_back(p);
        packets_kept++;
      end else begin
        p.reason    = $sformatf("held %0d to %0d of %0d count %0d to %0d", held_least,
                                held_most, region_size[s][f], count_least, count_most);
        p.uncertain = 1'b1;
        drops_open[s][f]++;
        queue.items.push_back(p);
        uncertain_count++;
      end
    endfunction

    function void add_ghost(int s, int f, int words, int expiry);
      sab_recent       r;
      sab_recent_queue dropped;
      r            = new();
      r.words      = words;
      r.done_cycle = expiry;
      dropped      = ghost[s][f];
      dropped.items.push_back(r);
      while (dropped.items.size() > 8)
        void'(dropped.items.pop_front());
    endfunction

    function int held_packets(int s, int f);
      sab_packet_queue queue;
      queue = stored[s][f];
      return queue.items.size();
    endfunction

    function sab_packet head(int s, int f);
      sab_packet_queue queue;
      queue = stored[s][f];
      if (queue.items.size() == 0)
        return null;
      return queue.items[0];
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    function int local_of(int slice, bit [6:0] id);
      int found;
      found = -1;
      for (int f = 0; f < FLOWS; f++)
        if (flow_id[slice][f] == id) begin
          if (held_packets(slice, f) > 0)
            return f;
          if (found < 0)
            found = f;
        end
      return found;
    endfunction

    // First word of a packet at an egress. Uncertain packets ahead of the
    // one seen were dropped.
    function sab_packet egress_start(int slice, int local_flow, int serial,
                                     int cycle, output string error);
      sab_packet       p;
      sab_packet_queue queue;
      error = "";
      queue = stored[slice][local_flow];
      while (queue.items.size() > 0) begin
        p = queue.items[0];
        if (p.serial == serial) begin
          void'(queue.items.pop_front());
          if (p.uncertain) begin
            p.uncertain = 1'b0;
            drops_open[slice][local_flow]--;
            uncertain_count--;
            packets_kept++;
          end
          p.offer_cycle = cycle;
          active[slice] = p;
          if (queue.items.size() > 0)
            queue.items[0].head_cycle = cycle;
          return p;
        end
        if (!p.uncertain) begin
          error = $sformatf("expected %s, saw serial %0d", p.describe(), serial);
          return null;
        end
        void'(queue.items.pop_front());
        drops_open[slice][local_flow]--;
        drops[slice][local_flow]++;
        uncertain_count--;
        packets_dropped++;
        if (queue.items.size() > 0)
          queue.items[0].head_cycle = cycle;
      end
      error = $sformatf("no packet expected, saw serial %0d", serial);
      return null;
    endfunction

    function void egress_done(int slice, int cycle);
      sab_recent       r;
      sab_recent_queue done;
      if (active[slice] == null)
        return;
      active[slice].done_cycle = cycle;
      r            = new();
      r.words      = active[slice].words.size();
      r.done_cycle = cycle;
      done = recent[slice][active[slice].local_flow];
      done.items.push_back(r);
      while (done.items.size() > 8)
        void'(done.items.pop_front());
      released[slice][active[slice].local_flow]++;
      active[slice] = null;
    endfunction

    // Uncertain packets left at the end were dropped
    function void settle();
      sab_packet_queue queue;
      for (int s = 0; s < SLICES; s++)
        for (int f = 0; f < FLOWS; f++) begin
          queue = stored[s][f];
          while (queue.items.size() > 0 && queue.items[$].uncertain) begin
            void'(queue.items.pop_back());
            drops_open[s][f]--;
            drops[s][f]++;
            uncertain_count--;
            packets_dropped++;
          end
        end
    endfunction

    function int pending_packets();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (active[s] != null)
          count++;
        for (int f = 0; f < FLOWS; f++)
          count += held_packets(s, f);
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function void register_write(bit [15:0] address, bit [31:0] data);
      int f;
      int s;
      int a;
      if (address == ADDR_TB_EPOCH) begin
        tb_epoch = data[15:0];
      end else if (address == ADDR_MAX_OFFSET) begin
        max_offset = data;
      end else if (address == ADDR_DISCARD_WORDS) begin
        discard_words = 0;
      end else if (address == ADDR_RING_ERRORS) begin
        ring_errors = 0;
      end else if (address >= ADDR_MAP && address < ADDR_MAP + 16'h100) begin
        f = int'(address[7:1]);
        if (!address[0]) begin
          write_hold = data;
        end else begin
          map_word[f]        = {data, write_hold};
          map_known[f]       = 1'b1;
          mapped[f]          = write_hold[0];
          filter_valid[f]    = 1'b0;
          previous_marker[f] = 1'b0;
        end
      end else if (address >= ADDR_STATE && address < ADDR_STATE + 16'h100) begin
        f = int'(address[7:1]);
        if (!address[0]) begin
          write_hold = data;
        end else begin
          state_word[f]  = {data, write_hold};
          state_known[f] = 1'b1;
          clear_history(f);
          record_filter(f, 0, write_hold);
        end
      end else if (address >= ADDR_SLICE && address < ADDR_SLICE + 16'h4000) begin
        s = int'(address[13:12]);
        a = int'(address[11:0]);
        if (a >= REGION_REG && a < REGION_REG + 4 * FLOWS) begin
          f = (a - REGION_REG) / 4;
          case ((a - REGION_REG) % 4)
            0: begin
              region_base[s][f] = int'(data[9:0]);
              region_size[s][f] = int'(data[26:16]);
            end
            1: drops[s][f]    = 0;
            2: flow_id[s][f]  = data[6:0];
            3: released[s][f] = 0;
            default: ;
          endcase
        end
      end
    endfunction

    // Expected read data. known is clear where the model cannot tell.
    function bit [31:0] register_read(bit [15:0] address, output bit known);
      int f;
      int s;
      int a;
      known = 1'b1;
      if (address == ADDR_ID)
        return ID_VALUE;
      if (address == ADDR_TB_EPOCH)
        return {16'd0, tb_epoch};
      if (address == ADDR_MAX_OFFSET)
        return max_offset;
      if (address == ADDR_DISCARD_WORDS)
        return 32'(discard_words);
      if (address == ADDR_RING_ERRORS)
        return 32'(ring_errors);
      if (address >= ADDR_MAP && address < ADDR_MAP + 16'h100) begin
        f = int'(address[7:1]);
        known = map_known[f];
        return address[0] ? {12'd0, map_word[f][51:32]} : map_word[f][31:0];
      end
      if (address >= ADDR_STATE && address < ADDR_STATE + 16'h100) begin
        f = int'(address[7:1]);
        known = state_known[f];
        return address[0] ? {16'd0, state_word[f][47:32]} : state_word[f][31:0];
      end
      if (address >= ADDR_SLICE && address < ADDR_SLICE + 16'h4000) begin
        s = int'(address[13:12]);
        a = int'(address[11:0]);
        if (a == SLICE_ID_REG)
          return SLICE_ID_VALUE;
        if (a == PAIR_ERRORS_REG)
          return 32'd0;
        if (a >= REGION_REG && a < REGION_REG + 4 * FLOWS) begin
          f = (a - REGION_REG) / 4;
          case ((a - REGION_REG) % 4)
            0: return {5'd0, 11'(region_size[s][f]), 6'd0, 10'(region_base[s][f])};
            1: begin
              known = drops_open[s][f] == 0;
              return 32'(drops[s][f] > 16'hFFFF ? 16'hFFFF : drops[s][f]);
            end
            2: return {25'd0, flow_id[s][f]};
            3: return 32'(released[s][f] > 16'hFFFF ? 16'hFFFF : released[s][f]);
            default: return 32'd0;
          endcase
        end
        return 32'd0;
      end
      return 32'd0;
    endfunction

    // Was value the filter of flow at some time in the window?
    function bit filter_seen(int flow, bit [31:0] value, int from_cycle);
      bit [31:0]         earlier;
      bit                have_before;
      sab_filter_history entry;
      have_before = 1'b0;
      entry       = history[flow];
      for (int i = 0; i < entry.cycles.size(); i++) begin
        if (entry.cycles[i] < from_cycle) begin
          earlier     = entry.values[i];
          have_before = 1'b1;
        end else if (entry.values[i] == value) begin
          return 1'b1;
        end
      end
      if (have_before)
        return earlier == value;
      return state_word[flow][31:0] == value;
    endfunction

  endclass

endpackage
