// ============================================================================
// bridge_model_pkg.sv : frame-level reference model of the bridge
// ============================================================================
package bridge_model_pkg;

  // ==========================================================================
  // Sizes and fixed values
  // ==========================================================================
  localparam int PORTS            = 6;
  localparam int QUEUES           = 8;
  localparam int CELLS            = 512;
  localparam int USABLE_DESCS     = 464;
  localparam int STREAMS          = 256;
  localparam int GCL_ENTRIES      = 64;
  localparam int MIN_FRAME        = 64;
  localparam int MAX_FRAME        = 1522;
  localparam int WIRE_OVERHEAD    = 20;
  localparam int OFFSET_FIXED_NS  = 275;
  localparam int HORIZON_NS       = 5500;
  localparam int TTC_SATURATED    = 8191;
  localparam int MAX_OUTSTANDING  = 8;
  localparam logic [31:0] ID_VALUE = 32'h54534E01;

  // Operations of a list entry
  localparam int OP_SET_GATES   = 0;
  localparam int OP_SET_HOLD    = 1;
  localparam int OP_SET_RELEASE = 2;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_STATUS_DESC = 16'h000C;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0014;

  // Port block offsets
  localparam logic [15:0] PORT_CTRL       = 16'h00;
  localparam logic [15:0] GATE_CTRL       = 16'h04;
  localparam logic [15:0] ADMIN_BASE_LO   = 16'h08;
  localparam logic [15:0] ADMIN_BASE_HI   = 16'h0C;
  localparam logic [15:0] ADMIN_CYCLE     = 16'h10;
  localparam logic [15:0] ADMIN_LENGTH    = 16'h14;
  localparam logic [15:0] OPER_CYCLE      = 16'h18;
  localparam logic [15:0] OPER_LENGTH     = 16'h1C;
  localparam logic [15:0] MAC_LATENCY     = 16'h20;
  localparam logic [15:0] CBS_CTRL        = 16'h40;
  localparam logic [15:0] CBS_IDLE_SLOPE  = 16'h44;
  localparam logic [15:0] CBS_SEND_SLOPE  = 16'h48;
  localparam logic [15:0] CBS_HI_CREDIT   = 16'h4C;
  localparam logic [15:0] CBS_LO_CREDIT   = 16'h50;
  localparam logic [15:0] CBS_CREDIT      = 16'h54;
  localparam logic [15:0] RX_FRAMES       = 16'hC0;
  localparam logic [15:0] TX_FRAMES       = 16'hC4;
  localparam logic [15:0] DROP_ERROR      = 16'hC8;
  localparam logic [15:0] DROP_FILTER     = 16'hCC;
  localparam logic [15:0] DROP_CONGESTION = 16'hD0;

  // IRQ_STATUS bits
  localparam int IRQ_CHANGE_DONE  = 0;
  localparam int IRQ_CHANGE_ERROR = 8;
  localparam int IRQ_CONGESTION   = 16;

  function automatic logic [15:0] port_reg(int port, logic [15:0] offset);
    return 16'h1000 + 16'(port) * 16'h100 + offset;
  endfunction

  function automatic logic [15:0] cbs_reg(int port, int shaper, logic [15:0] offset);
    return port_reg(port, offset + 16'(shaper) * 16'h20);
  endfunction

  function automatic logic [15:0] stream_key_lo(int index);
    return 16'h2000 + 16'(index) * 16'h8;
  endfunction

  function automatic logic [15:0] stream_key_hi(int index);
    return 16'h2004 + 16'(index) * 16'h8;
  endfunction

  function automatic logic [15:0] stream_param(int index);
    return 16'h2800 + 16'(index) * 16'h4;
  endfunction

  function automatic logic [15:0] gcl_admin(int port, int index);
    return 16'h4000 + 16'(port) * 16'h200 + 16'(index) * 16'h4;
  endfunction

  function automatic logic [15:0] gcl_oper(int port, int index);
    return 16'h4100 + 16'(port) * 16'h200 + 16'(index) * 16'h4;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generator, so that a seed gives the same run on RTL and netlists
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % $unsigned(high - low + 1));
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Frames
  // ==========================================================================
  typedef enum int {FORWARD, DROPPED_ERROR, DROPPED_FILTER} verdict_t;

  class frame_item;
    int                id;
    int                in_port;
    byte unsigned      data[$];
    bit                rx_error;
    int                start_cycle;

    // Prediction
    verdict_t          verdict;
    bit                hit;
    bit                lookup;
    bit                lookup_optional;
    logic [47:0]       destination;
    logic [11:0]       vid;
    logic [5:0]        dest_mask;
    int                queue;

    // Observation
    logic [5:0]        delivered;
    logic [5:0]        skipped;
    bit                sent;
    int                rx_end_cycle;
    int                first_edge[PORTS];
    int                last_edge[PORTS];

    function new();
      delivered = '0;
      skipped = '0;
      sent = 0;
      rx_end_cycle = -1;
      foreach (first_edge[p]) begin
        first_edge[p] = -1;
        last_edge[p] = -1;
      end
    endfunction

    function int length();
      return data.size();
    endfunction
  endclass

  // Queue holders. Queue methods are always called through a local handle
  // of one of these: Verilator repeats or drops a push or pop written on an
  // indexed element of an array of queues.
  class int_list;
    int items[$];
  endclass

  class byte_list;
    byte unsigned items[$];
  endclass

  class frame_list;
    frame_item items[$];
  endclass

  // Build a frame: destination, source, optional tag, identifier, fill
  function automatic void build_frame(frame_item frame, int length, logic [47:0] destination,
                                      bit with_tag, int pcp, int vid);
    logic [47:0] source;
    source = {40'h02_00_00_00_5A, 8'(frame.in_port)};
    frame.data.delete();
    for (int i = 0; i < length; i++) begin
      byte unsigned value;
      value = 8'((frame.id * 37 + i * 11 + (i >> 8)) ^ 8'hA5);
      if (i < 6) value = destination[47 - 8 * i -: 8];
      else if (i < 12) value = source[47 - 8 * (i - 6) -: 8];
      else if (i == 12) value = with_tag ? 8'h81 : 8'h88;
      else if (i == 13) value = with_tag ? 8'h00 : 8'hB5;
      else if (i == 14 && with_tag) value = {3'(pcp), 1'b0, 4'(vid >> 8)};
      else if (i == 15 && with_tag) value = 8'(vid);
      else if (i >= 16 && i < 20) value = 8'(frame.id >> (8 * (19 - i)));
      frame.data.push_back(value);
    end
  endfunction

  function automatic int frame_id_of(byte unsigned data[$]);
    if (data.size() < 20) return -1;
    return {data[16], data[17], data[18], data[19]};
  endfunction

  // Destination address coding of the bench's lookup: 02:00:00:00:MM:xx asks for port mask MM
  function automatic logic [47:0] unicast_address(logic [5:0] mask, int tag);
    return {32'h0200_0000, 2'b00, mask, 8'(tag)};
  endfunction

  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;

  function automatic logic [5:0] lookup_answer(logic [47:0] destination);
    if (destination == BROADCAST) return 6'h3F;
    if (destination[47:16] == 32'h0200_0000) return destination[13:8];
    return 6'h00;
  endfunction

  function automatic logic [7:0] stream_hash(logic [47:0] d, logic [11:0] vid);
    return d[7:0] ^ d[15:8] ^ d[23:16] ^ d[31:24] ^ d[39:32] ^ d[47:40] ^ vid[7:0] ^ {4'b0, vid[11:8]};
  endfunction

  // Wire time in ns of a frame of L bytes
  function automatic real wire_ns(int length);
    return (length + WIRE_OVERHEAD) * 3.2;
  endfunction

  // ==========================================================================
  // Gate control lists
  // ==========================================================================
  typedef struct {
    longint start;
    longint finish;
    int     gates;
    int     operation;
    int     index;
    bit     new_entry;
  } segment_t;

  class gate_schedule;
    longint      base;
    longint      cycle_time;
    int          length;
    int          interval[GCL_ENTRIES];
    int          gates[GCL_ENTRIES];
    int          operation[GCL_ENTRIES];
  endclass

  function automatic logic [31:0] gcl_word(int interval, int gates, int operation);
    return {2'(operation), 8'(gates), 22'(interval)};
  endfunction

  // Operational timeline of one port: schedules in order of their change times
  class gate_timeline;
    gate_schedule schedules[$];

    function void clear();
      schedules.delete();
    endfunction

    function void add(gate_schedule schedule);
      schedules.push_back(schedule);
    endfunction

    // Segment containing time t. Before the first change every gate is open.
    function segment_t segment_at(longint t);
      segment_t segment;
      int k;
      gate_schedule s;
      longint cycle_start, offset, begin_ns, end_ns, limit;
      k = -1;
      foreach (schedules[i]) if (schedules[i].base <= t) k = i;
      if (k < 0) begin
        segment.start = -(64'sd1 <<< 62);
        segment.finish = schedules.size() > 0 ? schedules[0].base : (64'sd1 <<< 62);
        segment.gates = 8'hFF;
        segment.operation = -1;
        segment.index = -1;
        segment.new_entry = 0;
        return segment;
      end
      s = schedules[k];
      limit = (k + 1 < schedules.size()) ? schedules[k + 1].base : (64'sd1 <<< 62);
      cycle_start = s.base + ((t - s.base) / s.cycle_time) * s.cycle_time;
      offset = t - cycle_start;
      begin_ns = 0;
      segment.index = -1;
      for (int i = 0; i < s.length; i++) begin
        if (begin_ns >= s.cycle_time) break;
        end_ns = begin_ns + s.interval[i];
        if (end_ns > s.cycle_time) end_ns = s.cycle_time;
        if (offset < end_ns) begin
          segment.start = cycle_start + begin_ns;
          segment.finish = cycle_start + end_ns;
          segment.gates = s.gates[i];
          segment.operation = s.operation[i];
          segment.index = i;
          segment.new_entry = 1;
          break;
        end
        begin_ns = end_ns;
      end

      // Last entry holds to the cycle end
      if (segment.index < 0) begin
        segment.start = cycle_start + begin_ns;
        segment.finish = cycle_start + s.cycle_time;
        segment.gates = s.gates[s.length - 1];
        segment.operation = s.operation[s.length - 1];
        segment.index = s.length - 1;
        segment.new_entry = 0;
      end

      // Cut at the next change
      if (segment.finish > limit) segment.finish = limit;
      if (segment.start < s.base) segment.start = s.base;
      return segment;
    endfunction

    function bit gate_open(int queue, longint t);
      segment_t segment;
      segment = segment_at(t);
      return segment.gates[queue];
    endfunction

    // Time to close of queue q at time now: to the start of the next
    // segment with its gate closed, whatever the entries in between, and
    // saturated once that lies HORIZON_NS or more ahead
    function int time_to_close(int queue, longint now);
      longint close;
      if (!gate_open(queue, now)) return 0;
      close = next_close(queue, now);
      if (close - now >= HORIZON_NS) return TTC_SATURATED;
      return int'(close - now);
    endfunction

    // Start of the first segment at or after t in which queue q is closed
    function longint next_close(int queue, longint t);
      segment_t segment;
      longint probe;
      probe = t;
      for (int n = 0; n < 1000; n++) begin
        segment = segment_at(probe);
        if (!segment.gates[queue]) return (probe > segment.start) ? probe : segment.start;
        if (segment.finish >= (64'sd1 <<< 62)) break;
        probe = segment.finish;
      end
      return 64'sd1 <<< 62;
    endfunction

    // Hold request at time t: set by a set-and-hold entry, cleared by set-and-release
    function bit hold_at(longint t);
      segment_t segment;
      longint probe;
      bit hold;
      hold = 0;
      if (schedules.size() == 0 || t < schedules[0].base) return 0;
      probe = schedules[0].base;
      while (probe <= t) begin
        segment = segment_at(probe);
        if (segment.new_entry) begin
          if (segment.operation == OP_SET_HOLD) hold = 1;
          else if (segment.operation == OP_SET_RELEASE) hold = 0;
        end
        probe = segment.finish;
      end
      return hold;
    endfunction
  endclass

  // Edges at which the events of one list take effect, in list order.
  // shown[k] is ptp_time as registered at edge origin + k, and must start at
  // least one edge before the first event falls due.
  function automatic void event_edges(longint events[$], longint shown[$], longint origin, ref longint edges[$]);
    int due, effect;
    due = 1;
    edges.delete();
    foreach (events[i]) begin
      while (due < shown.size() && shown[due] < events[i]) due++;

      // Second edge after the time is shown, two edges after the event
      // before, or three across a multiple of 2^32 ns
      effect = due + 1;
      if (i > 0) begin
        int spacing;
        spacing = (events[i - 1][63:32] != events[i][63:32]) ? 3 : 2;
        if (effect < edges[i - 1] - origin + spacing) effect = int'(edges[i - 1] - origin) + spacing;
      end

      // Never the edge after one at which bits [63:32] change
      while (effect < shown.size() && shown[effect - 1][63:32] != shown[effect - 2][63:32]) effect++;
      edges.push_back(origin + effect);
    end
  endfunction

  // Fit test of a head frame of L bytes against a time to close
  function automatic bit frame_fits(int length, int ttc, int mac_latency);
    longint lhs, rhs;
    if (ttc >= TTC_SATURATED) return 1;
    lhs = longint'(length + WIRE_OVERHEAD) * 16;
    rhs = 5 * (longint'(ttc) - OFFSET_FIXED_NS - mac_latency);
    return lhs <= rhs;
  endfunction

  // Longest frame that passes the fit test
  function automatic int longest_fit(int ttc, int mac_latency);
    longint room;
    room = 5 * (longint'(ttc) - OFFSET_FIXED_NS - mac_latency);
    if (room < 0) return -1;
    return int'(room / 16) - WIRE_OVERHEAD;
  endfunction

  // ==========================================================================
  // Credit-based shaper
  // ==========================================================================
  class shaper_model;
    bit     enable;
    int     queue;
    int     idle_slope;
    int     send_slope;
    int     hi_credit;
    int     lo_credit;
    int     credit;

    function new();
      credit = 0;
      enable = 0;
    endfunction

    // One core cycle
    function void step(bit transmitting, bit gate_open, bit nonempty);
      if (!enable) begin
        credit = 0;
        return;
      end
      if (transmitting) begin
        credit = credit - send_slope;
        if (credit < lo_credit) credit = lo_credit;
      end else if (!gate_open) begin
      end else if (nonempty || credit < 0) begin
        credit = credit + idle_slope;
        if (credit > hi_credit) credit = hi_credit;
      end else if (credit > 0) begin
        credit = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Bridge model
  // ==========================================================================
  class bridge_model;
    // Configuration as written
    logic [63:0]  key[STREAMS];
    logic [31:0]  param[STREAMS];
    logic [7:0]   express_mask[PORTS];
    int           default_priority[PORTS];
    int           default_vid[PORTS];

    // Frames and expected order per receiving port, egress port and queue
    frame_item    frames[int];
    int_list      order[PORTS * PORTS * QUEUES];
    frame_list    lookups[PORTS];
    int           next_id;
    bit           allow_congestion;

    // Expected counters
    int           rx_frames[PORTS];
    int           tx_frames[PORTS];
    int           drop_error[PORTS];
    int           drop_filter[PORTS];
    int           drop_congestion[PORTS];

    function new();
      next_id = 1;
      foreach (order[i]) order[i] = new();
      foreach (lookups[p]) lookups[p] = new();
      reset();
    endfunction

    // Core reset: configuration to reset values, nothing in flight
    function void reset();
      foreach (key[i]) begin
        key[i] = '0;
        param[i] = '0;
      end
      foreach (express_mask[p]) begin
        express_mask[p] = 8'h00;
        default_priority[p] = 0;
        default_vid[p] = 1;
      end
      forget();
    endfunction

    // Drop every expectation and counter
    function void forget();
      frames.delete();
      foreach (order[i]) begin
        int_list list;
        list = order[i];
        list.items.delete();
      end
      foreach (lookups[p]) begin
        frame_list list;
        list = lookups[p];
        list.items.delete();
      end
      foreach (rx_frames[p]) begin
        rx_frames[p] = 0;
        tx_frames[p] = 0;
        drop_error[p] = 0;
        drop_filter[p] = 0;
        drop_congestion[p] = 0;
      end
      allow_congestion = 0;
    endfunction

    function int order_index(int in_port, int out_port, int queue);
      return (in_port * PORTS + out_port) * QUEUES + queue;
    endfunction

    function void write_port_ctrl(int port, logic [31:0] value);
      express_mask[port] = value[7:0];
      default_priority[port] = value[10:8];
      default_vid[port] = value[27:16];
    endfunction

    // New frame, classified from its bytes and the configuration
    function frame_item new_frame(int in_port);
      frame_item frame;
      frame = new();
      frame.id = next_id;
      next_id++;
      frame.in_port = in_port;
      return frame;
    endfunction

    function void classify(frame_item frame);
      int length;
      logic [47:0] d;
      logic [11:0] vid;
      logic [7:0] index;
      bit with_tag;
      int pcp;
      logic [5:0] mask;
      logic [63:0] entry;
      logic [31:0] p;

      length = frame.length();
      d = '0;
      for (int i = 0; i < 6 && i < length; i++) d[47 - 8 * i -: 8] = frame.data[i];
      with_tag = length >= 16 && frame.data[12] == 8'h81 && frame.data[13] == 8'h00;
      if (with_tag) begin
        pcp = frame.data[14][7:5];
        vid = {frame.data[14][3:0], frame.data[15]};
      end else begin
        pcp = default_priority[frame.in_port];
        vid = 12'(default_vid[frame.in_port]);
      end
      frame.destination = d;
      frame.vid = vid;

      // Stream table
      index = stream_hash(d, vid);
      entry = key[index];
      p = param[index];
      frame.hit = entry[63] && entry[47:0] == d && entry[59:48] == vid;
      if (frame.hit) begin
        mask = p[16:11];
        frame.queue = p[19:17];
      end else begin
        mask = lookup_answer(d);
        frame.queue = pcp;
      end
      mask[frame.in_port] = 1'b0;
      frame.dest_mask = mask;

      // Lookup request on a miss once the header is in
      frame.lookup = !frame.hit && length >= 16;
      frame.lookup_optional = frame.rx_error || length < MIN_FRAME || length > MAX_FRAME;

      // Verdict: errors first, then the filter
      if (frame.rx_error || length < MIN_FRAME || length > MAX_FRAME) frame.verdict = DROPPED_ERROR;
      else if (frame.hit && (!p[20] || length > p[10:0])) frame.verdict = DROPPED_FILTER;
      else if (mask == 0) frame.verdict = DROPPED_FILTER;
      else frame.verdict = FORWARD;
    endfunction

    // Frame handed to a receive driver
    function void expect_frame(frame_item frame);
      classify(frame);
      frames[frame.id] = frame;
      rx_frames[frame.in_port]++;
      if (frame.lookup) begin
        frame_list list;
        list = lookups[frame.in_port];
        list.items.push_back(frame);
      end
      case (frame.verdict)
        DROPPED_ERROR:  drop_error[frame.in_port]++;
        DROPPED_FILTER: drop_filter[frame.in_port]++;
        default: begin
          for (int out = 0; out < PORTS; out++) begin
            if (frame.dest_mask[out]) begin
              int_list list;
              list = order[order_index(frame.in_port, out, frame.queue)];
              list.items.push_back(frame.id);
            end
          end
        end
      endcase
    endfunction

    // Lookup request seen on fwd_req: returns an empty string when expected
    function string check_lookup(int port, logic [47:0] destination, logic [11:0] vid);
      frame_item frame;
      frame_list list;
      if (port >= PORTS) return $sformatf("lookup from port %0d", port);
      list = lookups[port];
      while (list.items.size() > 0) begin
        frame = list.items[0];
        if (frame.destination == destination && frame.vid == vid) begin
          void'(list.items.pop_front());
          return "";
        end
        if (!frame.lookup_optional) break;
        void'(list.items.pop_front());
      end
      return $sformatf("lookup mismatch port %0d dest %012h vid %03h", port, destination, vid);
    endfunction

    // Frame completed on an egress port: empty string when it is the expected one
    function string deliver(int out_port, byte unsigned data[$], bit express, int first_edge,
                            int last_edge);
      frame_item frame;
      int_list list;
      int id, index, position;
      id = frame_id_of(data);
      if (!frames.exists(id)) return $sformatf("mismatch port %0d unknown frame of %0d bytes", out_port, data.size());
      frame = frames[id];
      if (frame.verdict != FORWARD || !frame.dest_mask[out_port])
        return $sformatf("mismatch port %0d frame %0d not for this port", out_port, id);
      if (frame.delivered[out_port]) return $sformatf("mismatch port %0d frame %0d repeated", out_port, id);
      if (frame.skipped[out_port]) return $sformatf("mismatch port %0d frame %0d out of order", out_port, id);
      if (data.size() != frame.length())
        return $sformatf("mismatch port %0d frame %0d length %0d expected %0d", out_port, id, data.size(), frame.length());
      foreach (data[i]) begin
        if (data[i] != frame.data[i])
          return $sformatf("mismatch port %0d frame %0d byte %0d is %02h expected %02h", out_port, id, i, data[i], frame.data[i]);
      end
      if (express != express_mask[out_port][frame.queue])
        return $sformatf("mismatch port %0d frame %0d express %0d expected %0d", out_port, id, express,
                         express_mask[out_port][frame.queue]);

      // Order within the receiving port's stream to this queue
      index = order_index(frame.in_port, out_port, frame.queue);
      list = order[index];
      position = -1;
      foreach (list.items[i]) if (list.items[i] == id) begin
        position = i;
        break;
      end
      if (position < 0) return $sformatf("mismatch port %0d frame %0d out of order", out_port, id);
      if (position > 0 && !allow_congestion)
        return $sformatf("mismatch port %0d frame %0d overtook frame %0d", out_port, id, list.items[0]);
      for (int i = 0; i < position; i++) begin
        frame_item earlier;
        earlier = frames[list.items[i]];
        earlier.skipped[out_port] = 1'b1;
      end
      for (int i = 0; i <= position; i++) void'(list.items.pop_front());
      frame.delivered[out_port] = 1'b1;
      frame.first_edge[out_port] = first_edge;
      frame.last_edge[out_port] = last_edge;
      tx_frames[out_port]++;
      return "";
    endfunction

    // Copies still owed
    function int outstanding();
      int count;
      count = 0;
      foreach (frames[id]) begin
        if (frames[id].verdict == FORWARD && frames[id].sent) count += $countones(frames[id].dest_mask & ~frames[id].delivered);
      end
      return count;
    endfunction

    // After the drain: every forwarded frame reached all its ports, or with
    // congestion allowed none of them. Returns the number of faults.
    function int settle(output string first_fault);
      int faults;
      faults = 0;
      first_fault = "";
      foreach (drop_congestion[p]) drop_congestion[p] = 0;
      foreach (frames[id]) begin
        frame_item frame;
        frame = frames[id];
        if (frame.verdict != FORWARD || !frame.sent) continue;
        if (frame.delivered == frame.dest_mask) continue;
        if (allow_congestion && frame.delivered == 0) begin
          drop_congestion[frame.in_port]++;
          continue;
        end
        if (faults == 0)
          first_fault = $sformatf("mismatch frame %0d from port %0d delivered to %02h expected %02h",
                                  id, frame.in_port, frame.delivered, frame.dest_mask);
        faults++;
      end
      return faults;
    endfunction
  endclass

  // ==========================================================================
  // Self-test of the model arithmetic
  // ==========================================================================
  function automatic int self_test();
    int faults;
    gate_timeline timeline;
    gate_schedule a, b;
    segment_t segment;
    shaper_model shaper;
    bridge_model model;
    frame_item frame;
    faults = 0;

    // Hash of a known key
    if (stream_hash(48'h0102_0304_0506, 12'h789) != (8'h01 ^ 8'h02 ^ 8'h03 ^ 8'h04 ^ 8'h05 ^ 8'h06 ^ 8'h89 ^ 8'h07)) begin
      $display("model self-test error: hash");
      faults++;
    end

    // Fit: (L + 20) x 16 <= 5 x (TTC - OFFSET)
    if (!frame_fits(64, 275 + 269, 0) || frame_fits(64, 275 + 268, 0) || !frame_fits(1522, TTC_SATURATED, 255)) begin
      $display("model self-test error: fit");
      faults++;
    end
    if (longest_fit(2000, 16) != 514 || !frame_fits(514, 2000, 16) || frame_fits(515, 2000, 16)) begin
      $display("model self-test error: longest fit %0d", longest_fit(2000, 16));
      faults++;
    end

    // List with a cut entry, a skipped entry and a held last entry
    timeline = new();
    a = new();
    a.base = 1000;
    a.cycle_time = 7000;
    a.length = 5;
    a.interval = '{default: 0};
    a.gates = '{default: 0};
    a.operation = '{default: 0};
    a.interval[0] = 1500; a.gates[0] = 8'h7F;
    a.interval[1] = 2000; a.gates[1] = 8'hFD;
    a.interval[2] = 2500; a.gates[2] = 8'hFF; a.operation[2] = OP_SET_HOLD;
    a.interval[3] = 3000; a.gates[3] = 8'h01; a.operation[3] = OP_SET_RELEASE;
    a.interval[4] = 1000; a.gates[4] = 8'h02;
    timeline.add(a);
    segment = timeline.segment_at(999);
    if (segment.gates != 8'hFF || segment.finish != 1000) begin
      $display("model self-test error: before the list");
      faults++;
    end
    segment = timeline.segment_at(1000 + 7000 + 6500);
    if (segment.index != 3 || segment.start != 8000 + 6000 || segment.finish != 15000) begin
      $display("model self-test error: cut entry %0d %0d %0d", segment.index, segment.start, segment.finish);
      faults++;
    end
    if (timeline.time_to_close(6, 1100) != TTC_SATURATED || timeline.time_to_close(1, 2600) != 0
        || timeline.time_to_close(1, 4600) != 2400 || timeline.time_to_close(0, 4600) != TTC_SATURATED) begin
      $display("model self-test error: time to close %0d %0d %0d", timeline.time_to_close(6, 1100),
               timeline.time_to_close(1, 4600), timeline.time_to_close(0, 4600));
      faults++;
    end
    if (timeline.hold_at(4400) != 0 || timeline.hold_at(4500) != 1 || timeline.hold_at(7100) != 0
        || timeline.hold_at(8000 + 4600) != 1) begin
      $display("model self-test error: hold");
      faults++;
    end

    // Change cuts the running cycle
    b = new();
    b.base = 20500;
    b.cycle_time = 3000;
    b.length = 2;
    b.interval = '{default: 0};
    b.gates = '{default: 0};
    b.operation = '{default: 0};
    b.interval[0] = 1000; b.gates[0] = 8'h0F;
    b.interval[1] = 1000; b.gates[1] = 8'hF0;
    timeline.add(b);
    segment = timeline.segment_at(20400);
    if (segment.index != 2 || segment.finish != 20500) begin
      $display("model self-test error: cut at change %0d %0d", segment.index, segment.finish);
      faults++;
    end
    segment = timeline.segment_at(20500 + 3000 + 2500);
    if (segment.gates != 8'hF0 || segment.start != 25500 || segment.finish != 26500) begin
      $display("model self-test error: held last entry");
      faults++;
    end
    if (timeline.time_to_close(7, 20000) != 500) begin
      $display("model self-test error: time to close across change %0d", timeline.time_to_close(7, 20000));
      faults++;
    end

    // Queue 2 open through twenty 200 ns entries, then closed
    timeline = new();
    a = new();
    a.base = 1000;
    a.cycle_time = 6000;
    a.length = 21;
    a.interval = '{default: 0};
    a.gates = '{default: 0};
    a.operation = '{default: 0};
    for (int k = 0; k < 20; k++) begin
      a.interval[k] = 200;
      a.gates[k] = 8'h04 | (k % 2 ? 8'h01 : 8'h80);
    end
    a.interval[20] = 2000;
    a.gates[20] = 8'hFB;
    timeline.add(a);
    if (timeline.time_to_close(2, 1000) != 4000 || timeline.time_to_close(2, 1100) != 3900
        || timeline.time_to_close(0, 1000) != 0 || timeline.time_to_close(7, 1000) != 200) begin
      $display("model self-test error: time to close over short entries %0d %0d", timeline.time_to_close(2, 1000),
               timeline.time_to_close(2, 1100));
      faults++;
    end

    // Gate events near 2^32 ns, 8 ns an edge, with bits [63:32] changing at
    // edge 13: at the multiple, either side three edges apart, moved past
    // the blocked edge by the spacing, and moved onto it
    begin
      longint shown[$];
      longint events[$];
      longint edges[$];
      longint expected[$];
      for (int k = 0; k < 40; k++) shown.push_back(64'h1_0000_0000 - 100 + 8 * k);
      for (int c = 0; c < 5; c++) begin
        case (c)
          0: begin events = '{64'h1_0000_0000};                     expected = '{15}; end
          1: begin events = '{64'h1_0000_0000 - 12, 64'h1_0000_000C}; expected = '{12, 15}; end
          2: begin events = '{64'h1_0000_0000 - 4, 64'h1_0000_0004};  expected = '{13, 16}; end
          3: begin events = '{64'h1_0000_0000 - 18, 64'h1_0000_0000 - 4}; expected = '{12, 15}; end
          default: begin
            events = '{64'h1_0000_0000 - 28, 64'h1_0000_0000 - 20, 64'h1_0000_0000 - 12};
            expected = '{10, 12, 15};
          end
        endcase
        event_edges(events, shown, 0, edges);
        if (edges != expected) begin
          $display("model self-test error: gate event edges, case %0d", c);
          faults++;
        end
      end
    end

    // Shaper: idle 100, send 300, limits -1000..500
    shaper = new();
    shaper.enable = 1;
    shaper.idle_slope = 100;
    shaper.send_slope = 300;
    shaper.hi_credit = 500;
    shaper.lo_credit = -1000;
    repeat (5) shaper.step(1, 1, 1);
    if (shaper.credit != -1000) begin
      $display("model self-test error: shaper low limit %0d", shaper.credit);
      faults++;
    end
    repeat (3) shaper.step(0, 0, 1);
    repeat (4) shaper.step(0, 1, 0);
    if (shaper.credit != -600) begin
      $display("model self-test error: shaper idle %0d", shaper.credit);
      faults++;
    end
    repeat (20) shaper.step(0, 1, 1);
    shaper.step(0, 1, 0);
    if (shaper.credit != 0) begin
      $display("model self-test error: shaper reset to zero %0d", shaper.credit);
      faults++;
    end

    // Classification
    model = new();
    model.key[stream_hash(48'h0100_5E00_0001, 12'd5)] = {1'b1, 3'b0, 12'd5, 48'h0100_5E00_0001};
    model.param[stream_hash(48'h0100_5E00_0001, 12'd5)] = {11'b0, 1'b1, 3'd6, 6'b001011, 11'd200};
    frame = model.new_frame(1);
    build_frame(frame, 200, 48'h0100_5E00_0001, 1, 2, 5);
    model.expect_frame(frame);
    if (frame.verdict != FORWARD || frame.dest_mask != 6'b001001 || frame.queue != 6 || frame.lookup) begin
      $display("model self-test error: stream hit");
      faults++;
    end
    frame = model.new_frame(1);
    build_frame(frame, 201, 48'h0100_5E00_0001, 1, 2, 5);
    model.expect_frame(frame);
    if (frame.verdict != DROPPED_FILTER) begin
      $display("model self-test error: maximum SDU");
      faults++;
    end
    frame = model.new_frame(3);
    build_frame(frame, 64, unicast_address(6'b001100, 1), 0, 0, 0);
    model.expect_frame(frame);
    if (frame.verdict != FORWARD || frame.dest_mask != 6'b000100 || frame.queue != 0 || !frame.lookup
        || frame.vid != 1) begin
      $display("model self-test error: lookup");
      faults++;
    end
    frame.sent = 1;
    begin
      string text;
      text = model.deliver(2, frame.data, 0, 10, 20);
      if (text != "" || model.deliver(2, frame.data, 0, 10, 20) == "") begin
        $display("model self-test error: delivery %s", text);
        faults++;
      end
    end
    return faults;
  endfunction

endpackage
