// ============================================================================
// tsn_bridge_tests.svh : test sequences of the bridge testbench
// ============================================================================

  gate_timeline timelines[PORTS];
  int           mac_latency[PORTS];
  int           shaper_count;

  // Shapers per port (1 to 4) as the register map shows them: registers of
  // a shaper that is not built are unmapped and read 0
  task automatic count_shapers();
    logic [31:0] value;
    shaper_count = 0;
    for (int s = 0; s < 4; s++) begin
      write_reg(cbs_reg(0, s, CBS_CTRL), 32'h105);
      read_reg(cbs_reg(0, s, CBS_CTRL), value);
      write_reg(cbs_reg(0, s, CBS_CTRL), 0);
      if (value != 32'h105) break;
      shaper_count++;
    end
    if (shaper_count == 0) fail("mismatch no credit-based shaper registers answer");
  endtask

  function automatic logic [47:0] group_address(int group, int port);
    return {24'h01_00_5E, 8'(group), 8'h00, 8'(port)};
  endfunction

  function automatic logic [5:0] port_bit(int port);
    return 6'(1 << (port % PORTS));
  endfunction

  // Current gPTP time as the design sees it
  function automatic longint time_now();
    return ptp_at(cycle);
  endfunction

  task automatic wait_until_time(longint t);
    while (time_now() < t) @(negedge core_clk);
  endtask

  // Wait until a frame has left on a port
  task automatic wait_delivered(frame_item frame, int port, int limit);
    int start;
    start = cycle;
    while (!frame.delivered[port] && int'(cycle) - start < limit) @(negedge core_clk);
  endtask

  // Edge at which a gate event at time t is seen in the gate state register
  function automatic longint gate_edge(longint t);
    return edge_reaching(t) + 1;
  endfunction

  // Closing gate rule at the pins: the gate was open when the first beat was
  // registered, and the frame ends on the wire before the gate closes
  function automatic void check_close_rule(frame_item frame, int port);
    longint first_time, close;
    real wire_end;
    if (!frame.delivered[port]) return;
    first_time = ptp_at(frame.first_edge[port]);
    close = timelines[port].next_close(frame.queue, first_time);
    wire_end = real'(first_time) + mac_latency[port] + wire_ns(frame.length());
    if (!timelines[port].gate_open(frame.queue, first_time))
      fail($sformatf("mismatch port %0d frame %0d of queue %0d started at %0d with its gate closed", port, frame.id,
                     frame.queue, first_time));
    else if (wire_end > real'(close))
      fail($sformatf("mismatch port %0d frame %0d of %0d bytes ends at %.1f after its gate closes at %0d", port,
                     frame.id, frame.length(), wire_end, close));
  endfunction

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  task automatic test_workload();
    int frames_per_port, base, window_start, window_end;
    int unicast[PORTS];
    real worst, expected;

    frames_per_port = 200;
    for (int p = 0; p < PORTS; p++) begin
      set_stream(group_address(1, p), 1, port_bit(p + 1) | port_bit(p + 3), 0);
      unicast[p] = 0;
    end
    rx_ready_watch = 1;

    // One 64-byte frame a port every 32 cycles, every eighth to two ports
    base = cycle + 40;
    for (int k = 0; k < frames_per_port; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        int start;
        start = base + 32 * k + 3 * p;
        if (k % 8 == 7) begin
          void'(send_new(p, 64, group_address(1, p), 0, 0, 1, 0, start));
        end else begin
          void'(send_new(p, 64, unicast_address(port_bit(p + 1 + unicast[p] % 5), k), k % 2, rng.range(0, 7), 1, 0, start));
          unicast[p]++;
        end
      end
    end
    drain(4000);
    rx_ready_watch = 0;

    // Mean interval between frame starts per egress port, steady state
    window_start = base + 2000;
    window_end = base + 32 * frames_per_port - 100;
    worst = 0.0;
    for (int out = 0; out < PORTS; out++) begin
      int first, last, count;
      real mean;
      first = -1;
      last = -1;
      count = 0;
      foreach (model.frames[id]) begin
        int edge_number;
        if (!model.frames[id].delivered[out]) continue;
        edge_number = model.frames[id].first_edge[out];
        if (edge_number < window_start || edge_number > window_end) continue;
        if (first < 0 || edge_number < first) first = edge_number;
        if (edge_number > last) last = edge_number;
        count++;
      end
      mean = (count > 1) ? real'(last - first) / real'(count - 1) : 1.0e9;
      if (mean > worst) worst = mean;
    end
    $display("FIGURE frame_cycles %.2f", worst);

    // Offered: nine copies per port every 256 cycles
    expected = 256.0 / 9.0;
    if (worst > expected * 1.03 || worst < expected * 0.97)
      fail($sformatf("mismatch frame_cycles %.2f against offered %.2f", worst, expected));
    finish_traffic();
  endtask

  // ==========================================================================
  // Gate opening latency
  // ==========================================================================
  // The latency run starts 30 us before 2^40 ns, a multiple of 2^32 ns at
  // which bits [39:32] all carry.
  localparam longint BOUNDARY = 64'h100_0000_0000;

  // Start of time such that the edges either side of the boundary sample
  // times at least 3 ns away from it. Events can then be placed in the
  // cycle before the boundary, in it and after it.
  function automatic void place_boundary();
    longint edge_number;
    ptp_base = BOUNDARY - 30000;
    forever begin
      edge_number = edge_reaching(BOUNDARY);
      if (ptp_at(edge_number - 1) <= BOUNDARY - 3 && ptp_at(edge_number) >= BOUNDARY + 3) return;
      ptp_base--;
    end
  endfunction

  // Queue 3 of every port opens once near the boundary, and a 64-byte frame
  // waiting behind it must leave 7 edges after the edge that the model gives
  // for the opening. Each port has its own placement of the opening and of
  // the event before it (0 for none). Ports 1 and 4 get no frame, because
  // six first reads within five cycles wait for their banks, which the
  // 7-edge latency does not allow for.
  task automatic boundary_openings(inout int worst);
    gate_schedule lists[PORTS];
    frame_item frames[PORTS];
    longint starts[PORTS][4];
    int count[PORTS];
    longint first_event[PORTS];
    longint opening[PORTS];
    string names[PORTS];
    bit observed[PORTS];
    longint boundary_edge, last_below, first_above, list_base, origin, last_edge;
    longint shown[$];
    longint events[$];
    longint edges[$];
    int latency;

    boundary_edge = edge_reaching(BOUNDARY);
    last_below = ptp_at(boundary_edge - 1);
    first_above = ptp_at(boundary_edge);
    list_base = BOUNDARY - 4000;

    // Placements
    observed = '{1, 0, 1, 1, 0, 1};
    first_event = '{0, 0, 0, last_below - 2, last_below - 2, BOUNDARY - 1};
    opening = '{last_below - 2, BOUNDARY, first_above + 1, first_above + 1, first_above, first_above + 2};
    names = '{"in the cycle before the boundary", "at the boundary", "in the cycle after the boundary",
              "two cycles after an event before the boundary", "at the boundary one cycle after an event before it",
              "one cycle after an event due at the boundary"};

    // Queue 3 closed from the list base, open for 3 us from the opening
    for (int p = 0; p < PORTS; p++) begin
      count[p] = 0;
      starts[p][count[p]++] = list_base;
      if (first_event[p] != 0) starts[p][count[p]++] = first_event[p];
      starts[p][count[p]++] = opening[p];
      starts[p][count[p]++] = opening[p] + 3000;
      lists[p] = new_schedule(list_base, 10000);
      for (int k = 0; k < count[p]; k++) begin
        int interval, gates;
        interval = (k + 1 < count[p]) ? int'(starts[p][k + 1] - starts[p][k]) : int'(list_base + 10000 - starts[p][k]);
        if (starts[p][k] == opening[p]) gates = 8'hFF;
        else if (starts[p][k] == first_event[p]) gates = 8'hF6;
        else gates = 8'hF7;
        add_entry(lists[p], interval, gates);
      end
      if (time_now() > list_base - HORIZON_NS - 500)
        fail($sformatf("setup port %0d boundary list requested at %0d, too late for its base %0d", p, time_now(), list_base));
      load_schedule(p, lists[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commit(p);
      timelines[p] = new();
      timelines[p].add(lists[p]);
    end

    wait_until_time(list_base + 200);
    for (int p = 0; p < PORTS; p++) if (observed[p]) frames[p] = send_new((p + 1) % PORTS, 64, unicast_address(port_bit(p), 20 + p), 1, 3, 1);

    // ptp_time at every edge from before the list base to after the last event
    origin = edge_reaching(list_base) - 2;
    last_edge = edge_reaching(BOUNDARY + 3100);
    shown.delete();
    for (longint e = origin; e <= last_edge; e++) shown.push_back(ptp_at(e));

    for (int p = 0; p < PORTS; p++) begin
      longint expected;
      if (!observed[p]) continue;
      events.delete();
      for (int k = 0; k < count[p]; k++) events.push_back(starts[p][k]);
      event_edges(events, shown, origin, edges);
      expected = edges[count[p] - 2] + 7;
      wait_delivered(frames[p], p, 3000);
      if (!frames[p].delivered[p]) begin
        fail($sformatf("mismatch port %0d frame behind the opening %s not delivered", p, names[p]));
        continue;
      end
      latency = frames[p].first_edge[p] - int'(edges[count[p] - 2]);
      if (latency > worst) worst = latency;
      if (frames[p].first_edge[p] != expected)
        fail($sformatf("mismatch port %0d opening %s at %0d (edge samples %0d and %0d) started its frame at edge %0d expected %0d",
                       p, names[p], opening[p] - BOUNDARY, last_below - BOUNDARY, first_above - BOUNDARY, frames[p].first_edge[p],
                       expected));
      check_close_rule(frames[p], p);
    end
  endtask

  task automatic test_latency();
    int ports[3] = '{2, 4, 5};
    int worst;
    gate_schedule s;
    longint base;

    worst = 0;
    boundary_openings(worst);

    base = (time_now() / 1000 + 20) * 1000;
    foreach (ports[i]) begin
      int port;
      port = ports[i];
      timelines[port] = new();
      s = new_schedule(base + 400 * i, 4000);
      add_entry(s, 1600, 8'hF7);
      add_entry(s, 2400, 8'hFF);
      load_schedule(port, s);
      timelines[port].add(s);
    end
    foreach (ports[i]) wait_commit(ports[i]);

    // One frame waits in queue 3 behind its closed gate
    foreach (ports[i]) begin
      int port, latency;
      longint cycle_start, opening;
      frame_item frame;
      port = ports[i];
      cycle_start = base + 400 * i;
      while (cycle_start < time_now() + 500) cycle_start += 4000;
      wait_until_time(cycle_start + 200);
      frame = send_new((port + 1) % PORTS, 64, unicast_address(port_bit(port), i), 1, 3, 1);
      opening = cycle_start + 1600;
      wait_delivered(frame, port, 3000);
      if (!frame.delivered[port]) begin
        fail($sformatf("mismatch port %0d gated frame not delivered", port));
        continue;
      end
      latency = frame.first_edge[port] - int'(gate_edge(opening));
      if (latency > worst) worst = latency;
      if (latency != 7) fail($sformatf("mismatch port %0d gate latency %0d cycles expected 7", port, latency));
    end
    $display("FIGURE gate_latency_cycles %0d", worst);
    finish_traffic();
  endtask

  // ==========================================================================
  // Multicast in lockstep
  // ==========================================================================
  task automatic test_multicast();
    int lengths[12] = '{64, 65, 72, 127, 128, 129, 200, 255, 256, 300, 511, 513};
    logic [47:0] destination;
    int start;

    set_stream(group_address(2, 1), 1, 6'h3F, 2);
    set_stream(group_address(2, 2), 1, 6'h15, 5);
    fwd_ready_percent = 50;

    // Every port sends the same sizes at the same cycles, so all of them
    // write the same bank in the same cycle
    start = cycle + 40;
    for (int i = 0; i < 24; i++) begin
      int length;
      length = lengths[i % 12];
      case (i % 4)
        0: destination = group_address(2, 1);
        1: destination = group_address(2, 2);
        2: destination = BROADCAST;
        default: destination = unicast_address(6'h2B, i);
      endcase
      for (int p = 0; p < PORTS; p++) void'(send_new(p, length, destination, 0, 0, 1, 0, start));
      start += (5 * ((length + 3) / 4) * 13) / 10 + 40;
    end
    finish_traffic();

    broadcast_rounds(8, 2600);
    slow_neighbours(5, 2, 6, 3000);
  endtask

  // ==========================================================================
  // Line-rate egress under bank contention
  // ==========================================================================
  // A 1518-byte frame from port 0 to port 5 starts two banks behind copies of
  // a 1000-byte frame from port 5 to ports 0 to 4, started delay cycles
  // later. Port 5 pads with a short frame first, since each ingress port
  // keeps its own bank rotation from 0 after reset, so this must run first.
  // Each pair is received while the one before is still leaving, and the
  // pairs start 700 cycles apart, so that no two pairs are read at once.
  task automatic staggered_starts(int low, int high);
    int rotation[PORTS];
    frame_item long_frames[$];
    frame_item short_frames[$];
    int start;

    fwd_delay_min = 1;
    fwd_delay_max = 1;
    rx_all(RX_FULL);
    tx_all(TX_LINE);
    for (int p = 0; p < PORTS; p++) rotation[p] = 0;
    start = cycle + 80;
    for (int delay = low; delay <= high; delay++) begin
      int words;
      words = 8 + ((rotation[0] + 2 - rotation[5]) % 8 + 8) % 8;
      void'(send_new(5, 8 * words, unicast_address(6'h01, delay), 0, 0, 1, 0, start - 60));
      rotation[5] = (rotation[5] + words) % 8;

      long_frames.push_back(send_new(0, 1518, unicast_address(6'h20, delay), 0, 0, 1, 0, start));
      short_frames.push_back(send_new(5, 1000, unicast_address(6'h1F, delay), 0, 0, 1, 0, start + delay));
      rotation[0] = (rotation[0] + (1518 + 7) / 8) % 8;
      rotation[5] = (rotation[5] + (1000 + 7) / 8) % 8;
      start += 700;
    end
    while (int'(cycle) < start) wait_cycles(16);
    finish_traffic();

    // Each pair has left before the next is read
    for (int k = 0; k + 1 < long_frames.size(); k++) begin
      int next_first;
      next_first = short_frames[k + 1].first_edge[0];
      for (int p = 1; p < 5; p++)
        if (short_frames[k + 1].first_edge[p] < next_first) next_first = short_frames[k + 1].first_edge[p];
      if (long_frames[k].last_edge[5] > next_first || long_frames[k].last_edge[5] > long_frames[k + 1].first_edge[5])
        fail($sformatf("setup staggered pair %0d still leaving at edge %0d when the next starts at edge %0d", k,
                       long_frames[k].last_edge[5], next_first));
    end
    fwd_delay_min = 1;
    fwd_delay_max = 8;
  endtask

  // Every port sends a 1518-byte broadcast frame in the same cycle, so all
  // egress ports read the same words in lockstep. PCP 4 to 7 go express.
  task automatic broadcast_rounds(int rounds, int spacing);
    int start;

    rx_all(RX_LINE);
    tx_all(TX_LINE);
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'hF0, 0, 1);
    start = cycle + 40;
    for (int k = 0; k < rounds; k++) begin
      for (int p = 0; p < PORTS; p++) void'(send_new(p, 1518, BROADCAST, 1, rng.range(0, 7), 1, 0, start));
      start += spacing;
    end
    finish_traffic(80000);
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 0, 0, 1);
  endtask

  // One port at line rate reads the same broadcast frames as five slow ones,
  // full-size in even rounds and of random length in odd ones
  task automatic slow_neighbours(int line_port, int pulse, int rounds, int spacing);
    int start;

    rx_all(RX_LINE);
    for (int p = 0; p < PORTS; p++) begin
      tx_mode[p] = (p == line_port) ? TX_LINE : TX_PULSE;
      tx_pulse[p] = pulse;
    end
    start = cycle + 40;
    for (int k = 0; k < rounds; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        int length;
        length = (k % 2 == 0) ? 1518 : rng.range(64, 1518);
        void'(send_new(p, length, BROADCAST, 0, 0, 1, 0, start + rng.range(0, 2)));
      end
      start += spacing;
    end
    finish_traffic(200000);
    tx_all(TX_ALWAYS);
  endtask

  // ==========================================================================
  // Mixed sizes at line rate
  // ==========================================================================
  task automatic test_mixed();
    int sizes[6] = '{1518, 64, 65, 1518, 65, 64};
    int unicast[PORTS];
    int base;

    staggered_starts(60, 200);

    rx_all(RX_LINE);
    for (int p = 0; p < PORTS; p++) begin
      tx_mode[p] = (p % 2 == 0) ? TX_RANDOM : TX_LINE;
      set_stream(group_address(3, p), 100, port_bit(p + 2) | port_bit(p + 4), 4);
      unicast[p] = 0;
    end
    set_port_ctrl(1, 8'h80, 0, 1);
    set_port_ctrl(4, 8'hC0, 0, 1);
    rx_ready_watch = 1;

    base = cycle + 40;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        int start;
        start = base + 2000 * b + rng.range(0, 150);
        for (int j = 0; j < 6; j++) begin
          int length;
          length = sizes[(j + p) % 6];
          if (length == 64) begin
            void'(send_new(p, length, group_address(3, p), 1, 4, 100, 0, start));
          end else begin
            void'(send_new(p, length, unicast_address(port_bit(p + 1 + unicast[p] % 5), j), 1, rng.range(0, 7), 100, 0,
                           start));
            unicast[p]++;
          end
        end
      end
    end
    drain(30000);
    rx_ready_watch = 0;
    finish_traffic();
  endtask

  // ==========================================================================
  // Stream filter and frame errors
  // ==========================================================================
  task automatic test_filter();
    logic [47:0] e1, e2, e3, e4, e5, e6, e7;
    e1 = 48'h01_00_5E_00_01_01;
    e2 = 48'h01_00_5E_00_01_02;
    e3 = 48'h01_00_5E_00_01_03;
    e4 = 48'h01_00_5E_00_01_04;
    e5 = 48'h01_00_5E_00_01_05;
    e6 = 48'h01_00_5E_00_01_06;
    e7 = 48'h01_00_5E_00_01_07;

    // Every port: maximum SDU in both header slots, with error, filter and
    // forwarded counts chosen so that no two counters hold the same value
    rx_all(RX_LINE);
    for (int p = 0; p < PORTS; p++) set_stream(group_address(6, p), 12'h321, port_bit(p + 1), 2, 1, 300);
    for (int p = 0; p < PORTS; p++) begin
      logic [47:0] stream;
      stream = group_address(6, p);
      for (int k = 0; k <= p; k++) void'(send_new(p, 64 + 7 * k, unicast_address(port_bit(p + 1), 60 + k), 0, 0, 1, 1));
      for (int k = 0; k < 7 + p; k++) void'(send_new(p, 301 + 37 * k, stream, 1, 0, 12'h321));
      void'(send_new(p, 300, stream, 1, 0, 12'h321));
      void'(send_new(p, 300, stream, 1, 0, 12'h321));
      void'(send_new(p, 299, stream, 1, 0, 12'h321));
      for (int k = 0; k < 10 + p; k++) void'(send_new(p, 64 + 3 * k, unicast_address(port_bit(p + 1), 70 + k), k % 2, k % 8));
    end
    drain(20000);
    check_counters();

    set_port_ctrl(1, 0, 5, 12'h123);
    set_stream(e1, 12'h123, 6'b001100, 6, 1, 200);
    set_stream(e2, 12'h050, 6'b001000, 3, 0);
    set_stream(e3, 12'h050, 6'b000010, 3);
    set_stream(e4, 12'h050, 6'b001000, 3, 1, MAX_FRAME, 0);
    set_stream(e5, 12'h7FF, 6'b100000, 0);
    rx_all(RX_LINE);
    rx_ready_watch = 1;

    // Maximum SDU just under, at and over
    void'(send_new(1, 199, e1));
    void'(send_new(1, 200, e1));
    void'(send_new(1, 201, e1));
    void'(send_new(1, 150, e1, 1, 1, 12'h123));

    // Misses: VID differs, answers with one, two and no ports
    void'(send_new(1, 100, e1, 1, 2, 12'h124));
    void'(send_new(1, 66, unicast_address(6'h08, 1), 1, 4, 12'h124));
    void'(send_new(1, 67, unicast_address(6'h11, 2)));
    void'(send_new(1, 70, unicast_address(6'h02, 3)));

    // Stream gate closed, mask of the receiving port only, entry not valid
    void'(send_new(1, 80, e2, 1, 0, 12'h050));
    void'(send_new(1, 80, e3, 1, 0, 12'h050));
    void'(send_new(1, 80, e4, 1, 0, 12'h050));

    // Errors: frame error, runts, oversize
    void'(send_new(1, 100, unicast_address(6'h08, 4), 0, 0, 1, 1));
    void'(send_new(1, 63, unicast_address(6'h08, 5)));
    void'(send_new(1, 20, unicast_address(6'h08, 6)));
    void'(send_new(1, 8, unicast_address(6'h08, 7)));
    void'(send_new(1, 1, unicast_address(6'h08, 8)));
    void'(send_new(1, 64, unicast_address(6'h08, 9)));
    void'(send_new(1, 1522, unicast_address(6'h08, 10)));
    void'(send_new(1, 1523, unicast_address(6'h08, 11)));
    void'(send_new(1, 2100, unicast_address(6'h08, 12)));
    void'(send_new(1, 1522, e5, 1, 0, 12'h7FF));
    void'(send_new(1, 1523, e5, 1, 0, 12'h7FF));
    void'(send_new(1, 65, unicast_address(6'h08, 13)));

    // Other ports keep their own counters
    for (int i = 0; i < 3; i++) void'(send_new(0, 64 + i, unicast_address(6'h04, 20 + i)));
    void'(send_new(4, 300, unicast_address(6'h01, 30), 0, 0, 1, 1));
    void'(send_new(4, 40, unicast_address(6'h01, 31)));
    void'(send_new(5, 100, unicast_address(6'h00, 32)));
    drain(20000);
    rx_ready_watch = 0;

    // Slow answers fill the eight outstanding lookups, and further misses
    // wait. Receive may stall here, since answers take longer than 16 cycles.
    fwd_delay_min = 60;
    fwd_delay_max = 90;
    fwd_peak = 0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++) void'(send_new(p, 64 + k, unicast_address(port_bit(p + 1 + k), 110 + k), 1, k));
    drain(20000);
    $display("lookups outstanding at most %0d", fwd_peak);

    // A miss still waiting for its answer when the next frame of the port
    // hits. The hit carries a maximum SDU below the miss's length, then a
    // mask and queue of its own, which the waiting miss must not take.
    set_stream(e6, 12'h060, port_bit(4), 5, 1, 64);
    set_stream(e7, 12'h060, port_bit(0), 6);
    void'(send_new(2, 90, unicast_address(port_bit(3), 120), 1, 1));
    void'(send_new(2, 64, e6, 1, 0, 12'h060));
    void'(send_new(2, 64, unicast_address(port_bit(5), 121), 1, 2));
    void'(send_new(2, 64, e7, 1, 0, 12'h060));
    drain(20000);

    // The same on every port and in both header slots. Answers take over
    // 200 cycles, so that each miss is still waiting when its hit is written
    // whatever the lookup order of the ports. One more hit on each port
    // between the rounds moves the pairs into the other slots.
    fwd_delay_min = 200;
    fwd_delay_max = 220;
    for (int p = 0; p < PORTS; p++) set_stream(group_address(8, p), 12'h080, port_bit(p + 2), 7, 1, 64);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (round == 1) void'(send_new(p, 64, group_address(8, p), 1, 0, 12'h080));
        void'(send_new(p, 90, unicast_address(port_bit(p + 3), 130 + 8 * round + p), 1, 1));
        void'(send_new(p, 64, group_address(8, p), 1, 0, 12'h080));
      end
      drain(20000);
    end
    fwd_delay_min = 1;
    fwd_delay_max = 8;
    finish_traffic();
  endtask

  // ==========================================================================
  // Buffer and descriptor exhaustion
  // ==========================================================================
  task automatic test_exhaust();
    int lengths[5] = '{64, 200, 700, 1000, 1518};
    int first_id, accepted, dropped, free_descs;
    bit dropped_seen, order_fault;
    logic [31:0] value;
    string fault;

    model.allow_congestion = 1;

    // Cells: outputs stopped, then released slowly while frames still arrive
    tx_mode[4] = TX_STALL;
    tx_mode[5] = TX_STALL;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 14; k++)
        void'(send_new(p, lengths[rng.range(0, 4)], unicast_address(port_bit(4 + k % 2), k)));
    while (!rx_idle_all()) wait_cycles(16);
    tx_mode[4] = TX_PULSE;
    tx_mode[5] = TX_PULSE;
    tx_pulse[4] = 5;
    tx_pulse[5] = 7;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 10; k++)
        void'(send_new(p, lengths[rng.range(0, 4)], unicast_address(port_bit(4 + k % 2), k), 0, 0, 1, 0, cycle + 300 * k));
    while (!rx_idle_all()) wait_cycles(16);
    tx_all(TX_ALWAYS);
    drain(40000);
    void'(model.settle(fault));
    dropped = 0;
    for (int p = 0; p < PORTS; p++) dropped += model.drop_congestion[p];
    if (dropped == 0) fail("mismatch no congestion drop while the buffer was full");
    read_reg(REG_IRQ_STATUS, value);
    if (value[IRQ_CONGESTION] != (dropped > 0)) fail($sformatf("mismatch IRQ_STATUS %08h after congestion drops", value));
    write_reg(REG_IRQ_STATUS, 32'h0001_0000);
    expect_reg(REG_IRQ_STATUS, 0, 32'h0001_0000, "IRQ_STATUS congestion after clear");
    finish_traffic(40000);

    // Descriptors: five copies of each frame to stopped outputs
    set_stream(group_address(4, 0), 1, 6'h3F, 0);
    tx_all(TX_STALL);
    first_id = model.next_id;
    for (int k = 0; k < 100; k++) void'(send_new(0, 64, group_address(4, 0)));
    while (!rx_idle_all()) wait_cycles(16);
    wait_cycles(100);
    read_reg(REG_STATUS_DESC, value);
    free_descs = value[9:0];
    tx_all(TX_ALWAYS);
    drain(40000);

    // Dropped frames are the last ones, and the free count shows why
    accepted = 0;
    dropped_seen = 0;
    order_fault = 0;
    for (int id = first_id; id < first_id + 100; id++) begin
      if (model.frames[id].delivered == 6'h3E) begin
        accepted++;
        if (dropped_seen) order_fault = 1;
      end else begin
        dropped_seen = 1;
      end
    end
    if (!dropped_seen) fail("mismatch no descriptor exhaustion with 500 copies queued");
    if (order_fault) fail("mismatch frame accepted after a descriptor drop with outputs stopped");
    if (free_descs >= 5 && dropped_seen)
      fail($sformatf("mismatch STATUS_DESC %0d with a frame of five copies dropped", free_descs));
    if (free_descs < USABLE_DESCS - 5 * accepted || free_descs > USABLE_DESCS - 5 * accepted + 5)
      fail($sformatf("mismatch STATUS_DESC %0d with %0d frames of five copies held", free_descs, accepted));
    finish_traffic(40000);
  endtask

  // ==========================================================================
  // Gate control lists
  // ==========================================================================
  task automatic test_gates();
    gate_schedule a, b;
    longint t0, cs, base_b, opening;
    frame_item fit, miss, cut, span;
    frame_item frames[$];
    longint expected_fit, expected_miss, expected_cut;
    int length;
    logic [31:0] value;
    bit error;

    mac_latency[3] = 16;
    write_reg(port_reg(3, MAC_LATENCY), 16);
    timelines[3] = new();

    // List A: queue 1 opens in entries 1 and 3; entry 4 is cut at the
    // cycle end and entry 5 is never reached
    t0 = (time_now() / 1000 + 20) * 1000;
    a = new_schedule(t0, 10000);
    add_entry(a, 1000, 8'h80);
    add_entry(a, 2000, 8'h82);
    add_entry(a, 1000, 8'h80);
    add_entry(a, 3000, 8'h82);
    add_entry(a, 3500, 8'hFD);
    add_entry(a, 1000, 8'hFF);
    load_schedule(3, a);
    wait_commit(3);
    timelines[3].add(a);
    expect_reg(port_reg(3, OPER_CYCLE), 10000, 32'hFFFF_FFFF, "OPER_CYCLE");
    expect_reg(port_reg(3, OPER_LENGTH), 6, 32'h7F, "OPER_LENGTH");
    expect_reg(port_reg(3, GATE_CTRL), 32'h2, 32'h3, "GATE_CTRL");
    for (int i = 0; i < a.length; i++)
      expect_reg(gcl_oper(3, i), gcl_word(a.interval[i], a.gates[i], a.operation[i]), 32'hFFFF_FFFF, "GCL_OPER");
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h0000_3F3F, "IRQ_STATUS change_done");
    write_reg(REG_IRQ_STATUS, 32'h8);

    // Refused requests: base inside the horizon, length 0 and 65
    b = new_schedule(time_now() + 3000, 4500);
    add_entry(b, 1000, 8'h80);
    add_entry(b, 2000, 8'h82);
    load_schedule(3, b);
    b.base = time_now() + 40000;
    load_schedule(3, b, 0);
    load_schedule(3, b, 65);
    expect_reg(REG_IRQ_STATUS, 32'h800, 32'h0000_3F3F, "IRQ_STATUS change_error");
    expect_reg(port_reg(3, GATE_CTRL), 32'h2, 32'h3, "GATE_CTRL after refusal");
    expect_reg(port_reg(3, OPER_CYCLE), 10000, 32'hFFFF_FFFF, "OPER_CYCLE after refusal");
    write_reg(REG_IRQ_STATUS, 32'h800);
    expect_error(gcl_oper(3, 1), 1, 32'h0);
    expect_reg(gcl_oper(3, 1), gcl_word(a.interval[1], a.gates[1], a.operation[1]), 32'hFFFF_FFFF, "GCL_OPER after write");

    // Just fits at the opening of cycle 1, entry 1
    cs = t0 + 10000;
    opening = cs + 1000;
    length = longest_fit(int'(cs + 3000 - ptp_at(edge_reaching(opening))), mac_latency[3]);
    wait_until_time(cs - 2800);
    fit = send_new(0, length, unicast_address(6'h08, 1), 1, 1);
    expected_fit = gate_edge(opening) + 7;
    frames.push_back(fit);

    // One byte more at cycle 2 entry 1, so it waits for entry 3
    cs = t0 + 20000;
    opening = cs + 1000;
    length = longest_fit(int'(cs + 3000 - ptp_at(edge_reaching(opening))), mac_latency[3]) + 1;
    wait_until_time(cs - 2800);
    miss = send_new(0, length, unicast_address(6'h08, 2), 1, 1);
    if (frame_fits(length, int'(cs + 7000 - ptp_at(edge_reaching(cs + 4000))), mac_latency[3]))
      expected_miss = gate_edge(cs + 4000) + 7;
    else
      expected_miss = -1;
    frames.push_back(miss);
    for (int k = 0; k < 3; k++) frames.push_back(send_new(2, 200 + 100 * k, unicast_address(6'h08, 3), 1, 7));

    // List B from inside cycle 6 entry 3; its entry 1 holds to the cycle end
    wait_until_time(t0 + 28000);
    base_b = t0 + 64500;
    b = new_schedule(base_b, 4500);
    add_entry(b, 1000, 8'h80);
    add_entry(b, 2000, 8'h82);
    load_schedule(3, b);
    read_reg(port_reg(3, GATE_CTRL), value);
    if (!value[0]) fail("mismatch GATE_CTRL.change not pending after the request");
    ahb_write(gcl_admin(3, 0), 32'h0, error);
    if (!error) fail("mismatch admin list write while a change is pending not ERROR");
    expect_reg(gcl_admin(3, 0), gcl_word(b.interval[0], b.gates[0], b.operation[0]), 32'hFFFF_FFFF, "GCL_ADMIN pending");
    timelines[3].add(b);

    // Long queue 7 frame on the wire across the change
    wait_until_time(base_b - 6500);
    span = send_new(2, 1518, unicast_address(6'h08, 5), 1, 7);
    frames.push_back(span);

    // Queue 1 frame waiting across the cut at the change
    wait_until_time(t0 + 61500);
    cut = send_new(0, 300, unicast_address(6'h08, 4), 1, 1);
    expected_cut = gate_edge(base_b + 1000) + 7;
    frames.push_back(cut);

    wait_until_time(base_b + 9000);
    expect_reg(port_reg(3, GATE_CTRL), 32'h2, 32'h3, "GATE_CTRL after change");
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h0000_3F3F, "IRQ_STATUS change_done");
    expect_reg(port_reg(3, OPER_CYCLE), 4500, 32'hFFFF_FFFF, "OPER_CYCLE new");
    expect_reg(port_reg(3, OPER_LENGTH), 2, 32'h7F, "OPER_LENGTH new");
    for (int i = 0; i < b.length; i++)
      expect_reg(gcl_oper(3, i), gcl_word(b.interval[i], b.gates[i], b.operation[i]), 32'hFFFF_FFFF, "GCL_OPER new");
    for (int i = 0; i < a.length; i++)
      expect_reg(gcl_admin(3, i), gcl_word(a.interval[i], a.gates[i], a.operation[i]), 32'hFFFF_FFFF, "GCL_ADMIN old");
    write_reg(REG_IRQ_STATUS, 32'h8);

    // Gate states in the middle of entry 1 of list B
    cs = base_b + 2 * 4500;
    while (cs < time_now() + 2000) cs += 4500;
    wait_until_time(cs + 2200);
    expect_reg(port_reg(3, GATE_CTRL), 32'h0000_8202, 32'h0000_FF07, "GATE_CTRL gate states");
    drain(20000);

    if (fit.first_edge[3] != expected_fit)
      fail($sformatf("mismatch port 3 frame that just fits started at edge %0d expected %0d", fit.first_edge[3], expected_fit));
    if (miss.first_edge[3] != expected_miss)
      fail($sformatf("mismatch port 3 frame one byte too long started at edge %0d expected %0d", miss.first_edge[3],
                     expected_miss));
    if (cut.first_edge[3] != expected_cut)
      fail($sformatf("mismatch port 3 frame held over the change started at edge %0d expected %0d", cut.first_edge[3],
                     expected_cut));
    foreach (frames[i]) check_close_rule(frames[i], 3);
    finish_traffic();
    admission_spread(3, b);
    changes_at_cycle_ends();
    admission_exact(3, b);
    carry_and_steps();
    change_after_step_back();
    step_over_cycles();
    step_into_entry();
    long_frames_through_short_entries();
    step_short_of_event();
    step_before_committed_change();
    closes_beyond_look_ahead();
    close_in_next_entry();
  endtask

  // ==========================================================================
  // Event rule at a multiple of 2^32 ns and across steps of the time
  // ==========================================================================
  // Step ptp_time by delta ns. The time already driven for the next edge
  // is kept, so the step is first registered at the edge returned.
  task automatic step_time(longint delta, output longint step_edge);
    @(negedge core_clk);
    #1;
    step_edge = cycle + 2;
    ptp_base += delta;
  endtask

  // ptp_time from edge first to edge last, with a step of delta at edge
  // step_edge, as registered by the gate engines
  function automatic void shown_times(longint first, longint last, longint step_edge, longint delta, ref longint shown[$]);
    shown.delete();
    for (longint e = first; e <= last; e++) shown.push_back(ptp_at(e) - ((e < step_edge) ? delta : 0));
  endfunction

  // A 64-byte frame waits in queue 3 behind each opening and must leave 7
  // edges after the edge that the rule gives for it
  task automatic check_openings(int ports[$], gate_schedule lists[PORTS], frame_item frames[PORTS], string names[PORTS],
                                longint shown[$], longint origin);
    foreach (ports[i]) begin
      longint events[$];
      longint edges[$];
      longint expected;
      int p, opening;
      p = ports[i];
      events.delete();
      opening = -1;
      for (longint cycle_start = lists[p].base; cycle_start < shown[shown.size() - 1]; cycle_start += lists[p].cycle_time) begin
        longint start;
        start = cycle_start;
        for (int k = 0; k < lists[p].length; k++) begin
          if (start > shown[0]) begin
            events.push_back(start);
            if (opening < 0 && lists[p].gates[k] == 8'hFF) opening = events.size() - 1;
          end
          start += lists[p].interval[k];
        end
      end
      event_edges(events, shown, origin, edges);
      expected = edges[opening] + 7;
      wait_delivered(frames[p], p, 3000);
      if (!frames[p].delivered[p])
        fail($sformatf("mismatch port %0d frame behind the opening %s not delivered", p, names[p]));
      else if (frames[p].first_edge[p] != expected)
        fail($sformatf("mismatch port %0d opening %s started its frame at edge %0d expected %0d", p, names[p],
                       frames[p].first_edge[p], expected));
      else
        check_close_rule(frames[p], p);
    end
  endtask

  // Queue 3 opens near 2^32 ns after a step back in time, which holds the
  // lists already running in their current entries. The events before each
  // opening are placed so that each port meets one more term of the rule.
  // Openings whose first reads fall within a few cycles can wait for their
  // banks, so the two openings at the edge after the blocked one take a pass
  // each.
  localparam longint CARRY = 64'h1_0000_0000;

  task automatic carry_openings(int ports[$], ref gate_schedule lists[PORTS]);
    frame_item frames[PORTS];
    string names[PORTS];
    longint starts[$];
    longint step_edge, carry_edge, list_base, origin;
    longint shown[$];
    logic [31:0] done_mask;

    // Step to 12 us before the carry, with the edges either side of it at
    // least 3 ns away
    @(negedge core_clk);
    #1;
    step_edge = cycle + 2;
    ptp_base += CARRY - 12000 - ptp_at(step_edge);
    forever begin
      carry_edge = edge_reaching(CARRY);
      if (ptp_at(carry_edge - 1) <= CARRY - 3 && ptp_at(carry_edge) >= CARRY + 3) break;
      ptp_base--;
    end

    // Closed, the event before the opening, open for 3 us, closed
    list_base = CARRY - 1500;
    done_mask = 0;
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      case (p)
        0: begin
          starts = '{ptp_at(carry_edge - 1) - 2, ptp_at(carry_edge + 2) - 2};
          names[p] = "three edges after an event due before 2^32 ns";
        end
        1: begin
          starts = '{ptp_at(carry_edge - 2) - 2, ptp_at(carry_edge - 1) - 2};
          names[p] = "moved onto the edge after the carry by the event before";
        end
        2: begin
          starts = '{CARRY};
          names[p] = "at 2^32 ns";
        end
        default: begin
          starts = '{CARRY, ptp_at(carry_edge)};
          names[p] = "due at the carry and held by the event before";
        end
      endcase
      lists[p] = new_schedule(list_base, 5000);
      add_entry(lists[p], int'(starts[0] - list_base), 8'hF7);
      if (starts.size() > 1) add_entry(lists[p], int'(starts[1] - starts[0]), 8'hF6);
      add_entry(lists[p], 3000, 8'hFF);
      add_entry(lists[p], int'(list_base + 5000 - starts[starts.size() - 1] - 3000), 8'hF7);
      if (time_now() > list_base - HORIZON_NS - 500)
        fail($sformatf("setup port %0d carry list requested at %0d, too late for its base %0d", p, time_now(), list_base));
      load_schedule(p, lists[p]);
      done_mask[p] = 1'b1;
    end
    foreach (ports[i]) begin
      wait_commit(ports[i]);
      timelines[ports[i]] = new();
      timelines[ports[i]].add(lists[ports[i]]);
    end
    write_reg(REG_IRQ_STATUS, done_mask);

    wait_until_time(list_base + 200);
    foreach (ports[i]) frames[ports[i]] = send_new((ports[i] + 1) % PORTS, 64, unicast_address(port_bit(ports[i]), 40 + i), 1, 3, 1);
    origin = edge_reaching(list_base + 100) - 2;
    shown_times(origin, edge_reaching(CARRY + 3100), step_edge, 0, shown);
    check_openings(ports, lists, frames, names, shown, origin);
    drain();
  endtask

  // Edges from the first edge that shows the time after a forward step to
  // the edge at which the gate state follows the list at the new time:
  // 100 + 8 x OPER_LENGTH and the third edge of the event rule
  function automatic int resync_edges(int length);
    return 100 + 8 * length + 3;
  endfunction

  // The lists of ports 0 and 5 run on. A step of 1 us forward, taken 300 ns
  // before the opening of queue 3 of port 5 in its second cycle, skips the
  // opening and the event before it. Skipped events never run, so the
  // frame waiting behind the opening leaves once the list is back in step
  // in the open entry. Queue 3 of port 0 opens in the third cycle after a
  // step of 1.5 us back taken 500 ns before its opening.
  task automatic step_openings(ref gate_schedule lists[PORTS]);
    frame_item frames[PORTS];
    string names[PORTS];
    int ports[$];
    longint step_edge, origin, opening, latest;
    longint shown[$];

    opening = lists[5].base + 5000 + lists[5].interval[0] + lists[5].interval[1];
    wait_until_time(lists[5].base + 5200);
    frames[5] = send_new(0, 64, unicast_address(port_bit(5), 50), 1, 3, 1);
    wait_until_time(opening - 300);
    step_time(1000, step_edge);
    latest = step_edge + resync_edges(lists[5].length) + 7;
    wait_delivered(frames[5], 5, 3000);
    if (!frames[5].delivered[5])
      fail("mismatch port 5 frame behind an opening skipped by a step forward not delivered");
    else if (frames[5].first_edge[5] < step_edge + 8 || frames[5].first_edge[5] > latest)
      fail($sformatf("mismatch port 5 frame behind an opening skipped by a step forward started at edge %0d, step at edge %0d, latest %0d",
                     frames[5].first_edge[5], step_edge, latest));
    else
      check_close_rule(frames[5], 5);

    names[0] = "after a step back";
    opening = lists[0].base + 10000 + lists[0].interval[0] + lists[0].interval[1];
    wait_until_time(opening - 1000);
    frames[0] = send_new(1, 64, unicast_address(port_bit(0), 51), 1, 3, 1);
    wait_until_time(opening - 500);
    origin = cycle;
    step_time(-1500, step_edge);
    shown_times(origin, edge_reaching(opening + 100), step_edge, -1500, shown);
    ports = '{0};
    check_openings(ports, lists, frames, names, shown, origin);
    drain();
  endtask

  task automatic carry_and_steps();
    gate_schedule lists[PORTS];
    carry_openings('{0, 5}, lists);
    step_openings(lists);
    carry_openings('{1}, lists);
    carry_openings('{2}, lists);
    finish_traffic();
  endtask

  // ==========================================================================
  // Change requested after a step back
  // ==========================================================================
  // The time steps back 4 us in entry 0 of a cycle, so that the look-ahead
  // still holds entries read for the time before the step. The change time
  // of port 3 then falls before the last entries read ahead, and that of
  // port 4 before the first entry ahead. Each new list opens queue 3 at its
  // change time, with a 64-byte frame waiting behind it. Both ports still
  // hold entries read before the carry cases stepped the time back, so the
  // lists running before the step are requested in the same way.
  task automatic change_after_step_back();
    int ports[2] = '{3, 4};
    gate_schedule running[PORTS];
    gate_schedule next[PORTS];
    frame_item frames[PORTS];
    longint change_time[PORTS];
    longint cycle_start, step_edge, origin, probe;
    longint shown[$];

    // Running lists, with queue 3 closed throughout
    running[3] = new_schedule(0, 10000);
    for (int k = 0; k < 10; k++) add_entry(running[3], 1000, 8'hF7);
    running[4] = new_schedule(0, 10000);
    add_entry(running[4], 5000, 8'hF7);
    add_entry(running[4], 5000, 8'hF5);
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      for (int k = 0; k < running[p].length; k++)
        write_reg(gcl_admin(p, k), gcl_word(running[p].interval[k], running[p].gates[k], running[p].operation[k]));
    end
    cycle_start = (time_now() / 1000 + 9) * 1000 + 10000;
    change_time[3] = cycle_start + 3500;
    change_time[4] = cycle_start + 3700;
    if (change_time[4][63:32] != (cycle_start - 5000) >> 32)
      fail($sformatf("setup step back across a multiple of 2^32 ns at %0d", cycle_start));
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      running[p].base = cycle_start - 10000;
      write_reg(port_reg(p, ADMIN_BASE_LO), running[p].base[31:0]);
      write_reg(port_reg(p, ADMIN_BASE_HI), running[p].base[63:32]);
      write_reg(port_reg(p, ADMIN_CYCLE), running[p].cycle_time[31:0]);
      write_reg(port_reg(p, ADMIN_LENGTH), running[p].length);
      write_reg(port_reg(p, GATE_CTRL), 32'h1);
    end
    foreach (ports[i]) begin
      wait_commit(ports[i]);
      timelines[ports[i]] = new();
      timelines[ports[i]].add(running[ports[i]]);
    end
    expect_reg(REG_IRQ_STATUS, 32'h18, 32'h0000_1818, "IRQ_STATUS change_done before a step back");
    write_reg(REG_IRQ_STATUS, 32'h18);
    wait_until_time(cycle_start - 9700);
    foreach (ports[i]) check_gate_ctrl(ports[i], "before a step back");

    // New lists written ahead, so that only the requests follow the step
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      next[p] = new_schedule(change_time[p], 5000);
      add_entry(next[p], 3000, 8'hFF);
      add_entry(next[p], 2000, 8'h37);
      for (int k = 0; k < next[p].length; k++)
        write_reg(gcl_admin(p, k), gcl_word(next[p].interval[k], next[p].gates[k], next[p].operation[k]));
      write_reg(port_reg(p, ADMIN_BASE_LO), next[p].base[31:0]);
      write_reg(port_reg(p, ADMIN_BASE_HI), next[p].base[63:32]);
      write_reg(port_reg(p, ADMIN_CYCLE), next[p].cycle_time[31:0]);
      write_reg(port_reg(p, ADMIN_LENGTH), next[p].length);
    end

    // Step back, requests and the frames behind the openings
    wait_until_time(cycle_start + 500);
    origin = cycle;
    step_time(-4000, step_edge);
    foreach (ports[i]) write_reg(port_reg(ports[i], GATE_CTRL), 32'h1);
    foreach (ports[i]) frames[ports[i]] = send_new((ports[i] + 1) % PORTS, 64, unicast_address(port_bit(ports[i]), 60 + i), 1, 3, 1);
    foreach (ports[i]) begin
      wait_commit(ports[i]);
      timelines[ports[i]].add(next[ports[i]]);
    end
    expect_reg(REG_IRQ_STATUS, 32'h18, 32'h0000_1818, "IRQ_STATUS change_done after a step back");
    write_reg(REG_IRQ_STATUS, 32'h18);

    // Openings at the change times, as the rule gives them for the time shown
    shown_times(origin, edge_reaching(change_time[4] + 100), step_edge, -4000, shown);
    foreach (ports[i]) begin
      longint events[$];
      longint edges[$];
      int p;
      p = ports[i];
      events = '{change_time[p]};
      event_edges(events, shown, origin, edges);
      wait_delivered(frames[p], p, 3000);
      if (!frames[p].delivered[p])
        fail($sformatf("mismatch port %0d frame behind a change requested after a step back not delivered", p));
      else if (frames[p].first_edge[p] != edges[0] + 7)
        fail($sformatf("mismatch port %0d change requested after a step back opened at edge %0d expected %0d", p,
                       frames[p].first_edge[p] - 7, edges[0]));
      else
        check_close_rule(frames[p], p);
    end

    // Gate states in entry 1 of each new list
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      probe = change_time[p] + 4000;
      while (probe < time_now() + 500) probe += next[p].cycle_time;
      wait_until_time(probe);
      check_gate_ctrl(p, "after a change requested after a step back");
    end
    finish_traffic();
  endtask

  // ==========================================================================
  // Forward steps of the time
  // ==========================================================================
  // ptp_time as registered at edge e, for a step of delta at step_edge
  function automatic longint shown_at(longint e, longint step_edge, longint delta);
    return ptp_at(e) - ((e < step_edge) ? delta : 0);
  endfunction

  // Port 1 holds with every gate open in entry 0 and releases in entry 1 of
  // a 10 us cycle. The time steps forward by 20 ms, a whole number of
  // cycles, 500 ns into entry 0 of a cycle, so the hold request stays high
  // through the step. tx1_hold is sampled at every edge for 2,500 edges and
  // must show the request of the list at the time registered two or three
  // edges before.
  task automatic step_over_cycles();
    gate_schedule s;
    longint t0, delta, step_edge, first_wrong;
    int port, wrong, samples;

    port = 1;
    t0 = (time_now() / 1000 + 20) * 1000;
    s = new_schedule(t0, 10000);
    add_entry(s, 5000, 8'hFF, OP_SET_HOLD);
    add_entry(s, 5000, 8'h4F, OP_SET_RELEASE);
    load_schedule(port, s);
    wait_commit(port);
    timelines[port] = new();
    timelines[port].add(s);
    write_reg(REG_IRQ_STATUS, 32'h1 << port);

    wait_until_time(t0 + 4 * 10000 + 500);
    delta = 20_000_000;
    step_time(delta, step_edge);
    wrong = 0;
    samples = 0;
    first_wrong = -1;
    while (int'(cycle) < step_edge + 2500) begin
      bit early, late;
      @(negedge core_clk);
      if (cycle < step_edge) continue;
      early = timelines[port].segment_at(shown_at(cycle - 3, step_edge, delta)).index == 0;
      late = timelines[port].segment_at(shown_at(cycle - 2, step_edge, delta)).index == 0;
      samples++;
      if (tx_hold[port] != early && tx_hold[port] != late) begin
        if (first_wrong < 0) first_wrong = cycle;
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("mismatch port %0d tx_hold against the list at the new time in %0d of %0d edges after a step of 20 ms forward, first %0d edges after the step (bound %0d)",
                     port, wrong, samples, first_wrong - step_edge, resync_edges(s.length) + 2));
  endtask

  // Port 2 holds through entry 0 and releases in entry 1, each of 4,194,303
  // ns, and closes queue 6 in a short entry 2. Queues 5 and 6 are express.
  // 64-byte frames for both queue up, queue 6 ahead by priority, and the
  // time steps from about 4.5 us into entry 0 to 3 us into entry 1.
  // tx2_hold must stay high and fall once within the bound, and no frame of
  // queue 6 may start after those under way at the step and before the
  // fall. No entry closes queue 5, so its time to close stays saturated
  // through the search, and one of its frames must take the line as soon
  // as the frame under way at the step ends. The frames are 64 bytes long,
  // so that the one under way ends well inside the search.
  localparam int BACK_TO_BACK_EDGES = 8;

  task automatic step_into_entry();
    gate_schedule s;
    frame_item frames[$];
    frame_item order[$];
    longint t0, target, step_edge, fall_edge, latest, line_free;
    int port, start, rises, early_starts, under_way, waiting;

    port = 2;
    set_port_ctrl(port, 8'h60, 0, 1);
    tx_mode[port] = TX_LINE;
    t0 = (time_now() / 1000 + 20) * 1000;
    s = new_schedule(t0, 2 * 4194303 + 1000);
    add_entry(s, 4194303, 8'hFF, OP_SET_HOLD);
    add_entry(s, 4194303, 8'hFF, OP_SET_RELEASE);
    add_entry(s, 1000, 8'hBF);
    load_schedule(port, s);
    wait_commit(port);
    timelines[port] = new();
    timelines[port].add(s);
    write_reg(REG_IRQ_STATUS, 32'h1 << port);

    wait_until_time(t0 + 1000);
    start = cycle + 10;
    for (int k = 0; k < 16; k++) begin
      frames.push_back(send_new(3, 64, unicast_address(port_bit(port), 160 + k), 1, 6, 1, 0, start));
      frames.push_back(send_new(4, 64, unicast_address(port_bit(port), 180 + k), 1, 6, 1, 0, start));
    end
    for (int k = 0; k < 8; k++) frames.push_back(send_new(5, 64, unicast_address(port_bit(port), 200 + k), 1, 5, 1, 0, start));
    wait_until_time(t0 + 2000);
    wait_cycles(300);
    if (!tx_hold[port]) fail($sformatf("setup port %0d tx_hold low in its hold entry before the step", port));

    @(negedge core_clk);
    #1;
    step_edge = cycle + 2;
    target = t0 + 4194303 + 3000;
    ptp_base += target - ptp_at(step_edge);
    latest = step_edge + resync_edges(s.length) + 2;
    fall_edge = -1;
    rises = 0;
    while (int'(cycle) < step_edge + 400) begin
      @(negedge core_clk);
      if (cycle < step_edge) continue;
      if (fall_edge < 0 && !tx_hold[port]) fall_edge = cycle;
      else if (fall_edge >= 0 && tx_hold[port]) rises++;
    end
    if (fall_edge < 0 || fall_edge > latest)
      fail($sformatf("mismatch port %0d tx_hold still high %0d edges after a step forward into its release entry, bound %0d",
                     port, (fall_edge < 0 ? 400 : fall_edge - step_edge), latest - step_edge));
    if (rises > 0) fail($sformatf("mismatch port %0d tx_hold rose again after a step forward into its release entry", port));
    if (fall_edge < 0) fall_edge = step_edge + 400;
    drain(20000);

    // Frames in order of their first beats
    foreach (frames[i]) begin
      int at;
      if (!frames[i].delivered[port]) continue;
      at = order.size();
      while (at > 0 && order[at - 1].first_edge[port] > frames[i].first_edge[port]) at--;
      order.insert(at, frames[i]);
    end

    // Queue 6 waits for the list to be back in step
    early_starts = 0;
    under_way = -1;
    waiting = 0;
    foreach (order[i]) begin
      if (order[i].first_edge[port] <= step_edge + 16) begin
        under_way = i;
      end else if (order[i].queue == 6 && order[i].first_edge[port] < fall_edge) begin
        if (early_starts == 0)
          fail($sformatf("mismatch port %0d frame %0d of queue 6 started at edge %0d, %0d edges after a step forward and before the list was back in step at edge %0d",
                         port, order[i].id, order[i].first_edge[port], order[i].first_edge[port] - step_edge, fall_edge));
        early_starts++;
      end
      if (order[i].queue == 5 && order[i].first_edge[port] > step_edge + 16) waiting++;
      check_close_rule(order[i], port);
    end
    if (early_starts > 1) fail($sformatf("mismatch port %0d %0d frames started before the list was back in step", port, early_starts));

    // Queue 5 takes the line once the frame under way ends
    if (under_way < 0 || waiting == 0 || under_way + 1 >= order.size()) begin
      fail($sformatf("setup port %0d no frame under way at the step, or no frame of queue 5 waiting behind it", port));
    end else begin
      line_free = order[under_way].last_edge[port];
      if (line_free + BACK_TO_BACK_EDGES >= fall_edge)
        fail($sformatf("setup port %0d frame under way at the step ends at edge %0d, too late for a start before the list is back in step at edge %0d",
                       port, line_free, fall_edge));
      else if (order[under_way + 1].first_edge[port] > line_free + BACK_TO_BACK_EDGES)
        fail($sformatf("mismatch port %0d held back queue 5, which no entry closes, in the search after a step forward: line free %0d edges after the step, next frame of queue %0d at %0d, list back in step at %0d",
                       port, line_free - step_edge, order[under_way + 1].queue, order[under_way + 1].first_edge[port] - step_edge,
                       fall_edge - step_edge));
    end
    set_port_ctrl(port, 0, 0, 1);
    tx_mode[port] = TX_ALWAYS;
    finish_traffic();
  endtask

  // Port 4 holds in entry 0 and releases in entry 1, 1000 ns each with every
  // gate open. Between the edge that first shows the start of entry 0 and
  // the next one, ptp_time steps forward by 700 ns, which leaves entry 1
  // about 290 ns ahead, and in a later cycle by 1000 ns, which passes it by
  // a few ns. Neither passes an event by 512 ns, so the time runs on: both
  // entries take effect at the edges of the event rule for the time shown,
  // and tx4_hold follows one edge later. Express frames of queue 6 wait
  // through each step and must leave back to back, as the time to close
  // is held at 0 only after a step that passes an event by 512 ns.
  task automatic step_short_of_event();
    gate_schedule s;
    longint deltas[2] = '{700, 1000};
    longint t0;
    int port;

    port = 4;
    set_port_ctrl(port, 8'h40, 0, 1);
    tx_mode[port] = TX_LINE;
    t0 = (time_now() / 1000 + 8) * 1000;
    s = new_schedule(t0, 2000);
    add_entry(s, 1000, 8'hFF, OP_SET_HOLD);
    add_entry(s, 1000, 8'hFF, OP_SET_RELEASE);
    load_schedule(port, s);
    wait_commit(port);
    timelines[port] = new();
    timelines[port].add(s);
    write_reg(REG_IRQ_STATUS, 32'h1 << port);

    foreach (deltas[i]) begin
      frame_item frames[$];
      frame_item order[$];
      longint events[$];
      longint edges[$];
      longint shown[$];
      longint start, shown_edge, step_edge, origin;
      int_list hold_edges;

      // Entry 0 of a later cycle at least 1.5 us ahead, frames queued from
      // 700 ns before it
      start = t0 + 2000;
      while (start < time_now() + 1500) start += 2000;
      wait_until_time(start - 700);
      for (int k = 0; k < 6; k++) begin
        frames.push_back(send_new(0, 64, unicast_address(port_bit(port), 220 + 12 * i + 2 * k), 1, 6, 1));
        frames.push_back(send_new(1, 64, unicast_address(port_bit(port), 221 + 12 * i + 2 * k), 1, 6, 1));
      end

      // Step registered from the edge after the one that first shows entry 0
      shown_edge = edge_reaching(start);
      @(negedge core_clk);
      while (cycle + 1 < shown_edge) @(negedge core_clk);
      if (tx_hold[port]) fail($sformatf("setup port %0d tx_hold high before its hold entry", port));
      tx_hold_edges[port] = new();
      #1;
      step_edge = cycle + 2;
      ptp_base += deltas[i];
      origin = shown_edge - 4;
      shown_times(origin, shown_edge + 400, step_edge, deltas[i], shown);
      events = '{start, start + 1000, start + 2000};
      event_edges(events, shown, origin, edges);

      // Hold and release one edge after their entries, before the next hold
      while (int'(cycle) < edges[2] - 1) @(negedge core_clk);
      hold_edges = tx_hold_edges[port];
      if (hold_edges.items.size() != 2 || hold_edges.items[0] != edges[0] + 1 || hold_edges.items[1] != edges[1] + 1)
        fail($sformatf("mismatch port %0d tx_hold changed at edges %s after the edge showing entry 0, expected %0d and %0d, after a step of %0d ns that passes no event by 512 ns",
                       port, relative_edges(hold_edges.items, shown_edge), edges[0] + 1 - shown_edge,
                       edges[1] + 1 - shown_edge, deltas[i]));

      // A frame waiting for the one ahead follows it at once
      drain(20000);
      foreach (frames[k]) begin
        int at;
        at = order.size();
        while (at > 0 && order[at - 1].first_edge[port] > frames[k].first_edge[port]) at--;
        order.insert(at, frames[k]);
      end
      for (int k = 0; k + 1 < order.size(); k++) begin
        int gap;
        gap = order[k + 1].first_edge[port] - order[k].last_edge[port];
        if (order[k + 1].rx_end_cycle + 64 <= order[k].last_edge[port] && gap > BACK_TO_BACK_EDGES) begin
          fail($sformatf("mismatch port %0d express frame waiting in queue 6 started %0d edges after the one before ended, %0d edges after a step of %0d ns that passes no event by 512 ns",
                         port, gap, order[k + 1].first_edge[port] - step_edge, deltas[i]));
          break;
        end
      end
    end
    set_port_ctrl(port, 0, 0, 1);
    tx_mode[port] = TX_ALWAYS;
    finish_traffic();
  endtask

  function automatic string relative_edges(int edges[$], longint origin);
    string text;
    text = "";
    foreach (edges[i]) text = {text, (i > 0) ? " " : "", $sformatf("%0d", edges[i] - origin)};
    return {"{", text, "}"};
  endfunction

  // Every port runs two entries of 300 ns, hold and release with every gate
  // open, and has a change committed to hold 0xFF, release 0x0F and hold
  // 0xF0 for 300, 300 and 400 ns. ptp_time then steps forward by 1500 ns,
  // to about 3500 ns before the change times. The change time of port p
  // lies p edges behind that of port 0, so the step comes p edges after the
  // edge that first shows its change time less 5000 ns. From the bound
  // after the step to the third cycle of the new list, tx<p>_hold must
  // follow the old list and then the new one from its change time, and the
  // gate states in a later cycle must be those of the new list.
  task automatic step_before_committed_change();
    gate_schedule old_lists[PORTS];
    gate_schedule new_lists[PORTS];
    longint change_time[PORTS];
    longint first_wrong[PORTS];
    int wrong[PORTS];
    longint step_edge, first_sample, last_sample, probe;
    int samples;
    logic [31:0] value;

    // Change times from the step edge, old lists from 12 us before them,
    // as the writes of each list take about 1.5 us a port
    step_edge = edge_reaching(time_now() + 22000);
    for (int p = 0; p < PORTS; p++) begin
      change_time[p] = ptp_at(step_edge - p) + 5000;
      old_lists[p] = new_schedule(change_time[p] - 12000, 600);
      add_entry(old_lists[p], 300, 8'hFF, OP_SET_HOLD);
      add_entry(old_lists[p], 300, 8'hFF, OP_SET_RELEASE);
      new_lists[p] = new_schedule(change_time[p], 1000);
      add_entry(new_lists[p], 300, 8'hFF, OP_SET_HOLD);
      add_entry(new_lists[p], 300, 8'h0F, OP_SET_RELEASE);
      add_entry(new_lists[p], 400, 8'hF0, OP_SET_HOLD);
      load_schedule(p, old_lists[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commit(p);
      timelines[p] = new();
      timelines[p].add(old_lists[p]);
    end
    write_reg(REG_IRQ_STATUS, 32'h3F);
    for (int p = 0; p < PORTS; p++) begin
      load_schedule(p, new_lists[p]);
      timelines[p].add(new_lists[p]);
    end

    // Every change committed before the step
    wait_until_time(change_time[0] - 5628 + 100);
    read_reg(REG_IRQ_STATUS, value);
    if (value[5:0] != 6'h3F) fail($sformatf("setup changes not committed before the step, IRQ_STATUS %08h", value));
    if (cycle + 3 > step_edge) fail($sformatf("setup step at edge %0d taken late", step_edge));
    @(negedge core_clk);
    while (cycle + 2 < step_edge) @(negedge core_clk);
    #1;
    ptp_base += 1500;

    // Hold request against the lists at the time shown, from the bound on
    first_sample = step_edge + resync_edges(3) + 2;
    last_sample = edge_reaching(change_time[0] + 3000);
    samples = 0;
    foreach (wrong[p]) wrong[p] = 0;
    while (int'(cycle) < last_sample) begin
      @(negedge core_clk);
      if (cycle < first_sample) continue;
      samples++;
      for (int p = 0; p < PORTS; p++) begin
        bit early, late;
        early = timelines[p].segment_at(shown_at(cycle - 3, step_edge, 1500)).operation == OP_SET_HOLD;
        late = timelines[p].segment_at(shown_at(cycle - 2, step_edge, 1500)).operation == OP_SET_HOLD;
        if (tx_hold[p] != early && tx_hold[p] != late) begin
          if (wrong[p] == 0) first_wrong[p] = shown_at(cycle, step_edge, 1500) - change_time[p];
          wrong[p]++;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (wrong[p] > 0)
        fail($sformatf("mismatch port %0d tx_hold against the lists in %0d of %0d edges after a step of 1500 ns to about 3500 ns before a committed change, taken %0d edges after its change time less 5000 ns showed, first %0d ns from the change time",
                       p, wrong[p], samples, p, first_wrong[p]));
    end

    // Gate states in a later cycle, entry 1 of even ports and entry 2 of odd ones
    for (int p = 0; p < PORTS; p++) begin
      probe = change_time[p] + ((p % 2 == 0) ? 350 : 650);
      while (probe < time_now() + 20) probe += 1000;
      wait_until_time(probe);
      check_gate_ctrl(p, $sformatf("in entry %0d after a step before a committed change", 1 + p % 2));
    end
  endtask

  // ==========================================================================
  // Long frames through short entries
  // ==========================================================================
  // Port 5 runs 64 entries of 200 ns, with queue 4 open in entries 0 to 62
  // and closed in entry 63 and the other gates changing. Three frames of
  // 1400 bytes for queue 4, each needing 4819 ns before the close, are
  // received about 4700 ns before the close of cycle 0. That is just past
  // the last start that fits, and further ahead than the 22 entries of the
  // look-ahead reach. Each frame must then leave in the first cycle that
  // it fits: one at the opening of cycle 1, one behind it, and the third,
  // which no longer fits cycle 1 after the second, at the opening of
  // cycle 2.
  localparam int OPENING_SLACK_EDGES = 8;

  task automatic long_frames_through_short_entries();
    gate_schedule s, flush;
    frame_item frames[$];
    frame_item order[$];
    longint openings[2];
    longint earliest, latest;
    int port, queue;

    port = 5;
    queue = 4;
    tx_mode[port] = TX_LINE;
    mac_latency[port] = 0;
    write_reg(port_reg(port, MAC_LATENCY), 0);

    // The 64 entries take several microseconds, so the base follows them
    s = new_schedule(0, 12800);
    for (int k = 0; k < 64; k++) begin
      add_entry(s, 200, ((k < 63) ? 8'h10 : 8'h00) | (8'(37 * k + 11) & 8'hEF));
      write_reg(gcl_admin(port, k), gcl_word(s.interval[k], s.gates[k], s.operation[k]));
    end
    s.base = (time_now() / 1000 + 8) * 1000;
    write_reg(port_reg(port, ADMIN_BASE_LO), s.base[31:0]);
    write_reg(port_reg(port, ADMIN_BASE_HI), s.base[63:32]);
    write_reg(port_reg(port, ADMIN_CYCLE), s.cycle_time[31:0]);
    write_reg(port_reg(port, ADMIN_LENGTH), s.length);
    write_reg(port_reg(port, GATE_CTRL), 32'h1);
    wait_commit(port);
    timelines[port].add(s);
    write_reg(REG_IRQ_STATUS, 32'h1 << port);

    wait_until_time(s.base + 5000);
    for (int k = 0; k < 3; k++) frames.push_back(send_new(k, 1400, unicast_address(port_bit(port), 230 + k), 1, queue, 1));
    openings[0] = gate_edge(s.base + 12800);
    openings[1] = gate_edge(s.base + 25600);
    while (time_now() < s.base + 25600 + 6000 && !(frames[0].delivered[port] && frames[1].delivered[port]
                                                  && frames[2].delivered[port]))
      @(negedge core_clk);

    // In order of departure against the first cycle that each fits
    foreach (frames[k]) begin
      int at;
      if (!frames[k].delivered[port]) continue;
      at = order.size();
      while (at > 0 && order[at - 1].first_edge[port] > frames[k].first_edge[port]) at--;
      order.insert(at, frames[k]);
    end
    if (order.size() < 3)
      fail($sformatf("mismatch port %0d sent %0d of three 1400-byte frames of queue %0d in two cycles of 64 entries of 200 ns, with the queue open for 12600 ns of each cycle and 4819 ns needed",
                     port, order.size(), queue));
    foreach (order[k]) begin
      if (k == 1) begin
        earliest = order[0].last_edge[port];
        latest = order[0].last_edge[port] + OPENING_SLACK_EDGES;
      end else begin
        earliest = openings[k / 2] + 7;
        latest = openings[k / 2] + 7 + OPENING_SLACK_EDGES;
      end
      if (order[k].first_edge[port] < earliest || order[k].first_edge[port] > latest)
        fail($sformatf("mismatch port %0d 1400-byte frame %0d of queue %0d, leaving %0d of three, started at edge %0d expected %0d to %0d, cycle %0d of 64 entries of 200 ns",
                       port, order[k].id, queue, k + 1, order[k].first_edge[port], earliest, latest, 1 + k / 2));
    end
    foreach (frames[k]) check_close_rule(frames[k], port);

    // Frames held back leave in one long entry
    if (order.size() < 3) begin
      flush = new_schedule((time_now() / 1000 + 8) * 1000, 4000000);
      add_entry(flush, 4000000, 8'hFF);
      load_schedule(port, flush);
      wait_commit(port);
      timelines[port].add(flush);
      write_reg(REG_IRQ_STATUS, 32'h1 << port);
    end
    drain();
    tx_mode[port] = TX_ALWAYS;
  endtask

  // ==========================================================================
  // Closes beyond the look-ahead
  // ==========================================================================
  // Every port runs entries of 200 ns, so the 22 slots of the look-ahead end
  // 4600 ns past the current entry. Queue 3 is closed in entry 0 (600 ns) and
  // again 4800 ns after it opens, in an entry that the close scout has read
  // before entry 0 takes effect. A second queue of each port is closed in
  // entry 26 (600 ns) and again 4800 to 6000 ns after it opens. In the
  // second cycle a frame waits behind each opening, as long as fits the
  // close from the time shown at the opening, or 1522 bytes where the close
  // lies 5500 ns or more ahead, and must start at the opening. The openings
  // of the ports lie 1000 ns apart, and a start may still wait up to 10
  // edges for its two reads at the banks.
  localparam int BANK_WAIT_EDGES = 10;
  localparam int SCOUT_CYCLE_NS  = 14000;

  task automatic closes_beyond_look_ahead();
    int second_queue[PORTS] = '{5, 1, 6, 0, 7, 2};
    int open_entries[PORTS] = '{24, 25, 26, 27, 28, 30};
    gate_schedule lists[PORTS];
    gate_schedule flush;
    frame_item frames[$];
    int ports[$];
    longint openings[$];
    longint base, cycle_start, opening, close, earliest, last_edge;
    int queue, length;
    bit waiting;

    // Lists written first, so that the requests follow in a row
    for (int p = 0; p < PORTS; p++) begin
      set_port_ctrl(p, 0, 0, 1);
      tx_mode[p] = TX_ALWAYS;
      lists[p] = new_schedule(0, SCOUT_CYCLE_NS);
      add_entry(lists[p], 600, 8'hF7, OP_SET_RELEASE);
      for (int k = 0; k < 24; k++) add_entry(lists[p], 200, 8'hFF);
      add_entry(lists[p], 200, 8'hF7);
      add_entry(lists[p], 600, 8'hFF & ~(8'h1 << second_queue[p]));
      for (int k = 0; k < open_entries[p]; k++) add_entry(lists[p], 200, 8'hFF);
      add_entry(lists[p], 200, 8'hFF & ~(8'h1 << second_queue[p]));
      add_entry(lists[p], SCOUT_CYCLE_NS - 6400 - 200 * open_entries[p], 8'hFF);
      for (int k = 0; k < lists[p].length; k++)
        write_reg(gcl_admin(p, k), gcl_word(lists[p].interval[k], lists[p].gates[k], lists[p].operation[k]));
    end

    base = (time_now() / 1000 + 10) * 1000;
    for (int p = 0; p < PORTS; p++) begin
      lists[p].base = base + 1000 * p;
      write_reg(port_reg(p, ADMIN_BASE_LO), lists[p].base[31:0]);
      write_reg(port_reg(p, ADMIN_BASE_HI), lists[p].base[63:32]);
      write_reg(port_reg(p, ADMIN_CYCLE), lists[p].cycle_time[31:0]);
      write_reg(port_reg(p, ADMIN_LENGTH), lists[p].length);
      write_reg(port_reg(p, GATE_CTRL), 32'h1);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commit(p);
      timelines[p] = new();
      timelines[p].add(lists[p]);
    end
    write_reg(REG_IRQ_STATUS, 32'h3F);

    // Frames from the next port up, received 4500 ns before their openings
    for (int p = 0; p < PORTS; p++) begin
      cycle_start = lists[p].base + SCOUT_CYCLE_NS;
      for (int s = 0; s < 2; s++) begin
        queue = (s == 0) ? 3 : second_queue[p];
        opening = cycle_start + ((s == 0) ? 600 : 6200);
        close = opening + ((s == 0) ? 4800 : 200 * open_entries[p]);
        length = MAX_FRAME;
        if (close - ptp_at(edge_reaching(opening)) < HORIZON_NS)
          length = longest_fit(int'(close - ptp_at(edge_reaching(opening))), mac_latency[p]);
        if (length > MAX_FRAME) length = MAX_FRAME;
        frames.push_back(send_new((p + 1) % PORTS, length, unicast_address(port_bit(p), 240 + 2 * p + s), 1, queue,
                                  1, 0, int'(edge_reaching(opening - 4500))));
        ports.push_back(p);
        openings.push_back(opening);
      end
    end

    last_edge = edge_reaching(base + 5000 + 2 * SCOUT_CYCLE_NS);
    do begin
      @(negedge core_clk);
      waiting = 0;
      foreach (frames[i]) waiting |= !frames[i].delivered[ports[i]];
    end while (waiting && cycle < last_edge);

    foreach (frames[i]) begin
      int p;
      p = ports[i];
      earliest = gate_edge(openings[i]) + 7;
      if (!frames[i].delivered[p])
        fail($sformatf("mismatch port %0d frame %0d of %0d bytes in queue %0d not sent in the cycle of its opening, entries of 200 ns",
                       p, frames[i].id, frames[i].length(), frames[i].queue));
      else if (frames[i].first_edge[p] < earliest || frames[i].first_edge[p] > earliest + BANK_WAIT_EDGES)
        fail($sformatf("mismatch port %0d frame %0d of %0d bytes in queue %0d, closed %0d ns after its opening, started at edge %0d expected %0d to %0d, entries of 200 ns",
                       p, frames[i].id, frames[i].length(), frames[i].queue,
                       (i % 2 == 0) ? 4800 : 200 * open_entries[p], frames[i].first_edge[p], earliest,
                       earliest + BANK_WAIT_EDGES));
      check_close_rule(frames[i], p);
    end

    // Frames held back leave in one long entry
    if (waiting) begin
      flush = new_schedule((time_now() / 1000 + 14) * 1000, 4000000);
      add_entry(flush, 4000000, 8'hFF);
      for (int p = 0; p < PORTS; p++) load_schedule(p, flush);
      for (int p = 0; p < PORTS; p++) begin
        wait_commit(p);
        timelines[p].add(flush);
      end
      write_reg(REG_IRQ_STATUS, 32'h3F);
    end
    drain();
  endtask

  // ==========================================================================
  // Close in the next entry
  // ==========================================================================
  // Port 0 closes queue 1 for 5000 ns, opens it for 1000 ns, closes it for
  // 3000 ns and opens it for 4000 ns. An 800-byte express frame received in
  // the first closed entry needs 2624 ns of wire time, so it must not start
  // in the 1000 ns entry, whose close is the very next entry, although it
  // would fit before the end of the closed entry after it. It must start at
  // the 4000 ns opening.
  task automatic close_in_next_entry();
    gate_schedule s, flush;
    frame_item frame;
    longint cycle_start, close_edge, opening_edge, earliest, latest;

    set_port_ctrl(0, 8'h02, 0, 1);
    tx_mode[0] = TX_ALWAYS;
    mac_latency[0] = 0;
    write_reg(port_reg(0, MAC_LATENCY), 0);

    s = new_schedule((time_now() / 1000 + 10) * 1000, 13000);
    add_entry(s, 5000, 8'hFD);
    add_entry(s, 1000, 8'hFF);
    add_entry(s, 3000, 8'hFD);
    add_entry(s, 4000, 8'hFF);
    load_schedule(0, s);
    wait_commit(0);
    timelines[0].add(s);
    write_reg(REG_IRQ_STATUS, 32'h1);

    // Frame queued in the first closed entry of cycle 1
    cycle_start = s.base + 13000;
    wait_until_time(cycle_start + 200);
    frame = send_new(1, 800, unicast_address(port_bit(0), 250), 1, 1);
    close_edge = gate_edge(cycle_start + 6000);
    opening_edge = gate_edge(cycle_start + 9000);
    earliest = opening_edge + 7;
    latest = earliest + OPENING_SLACK_EDGES;
    while (time_now() < cycle_start + 13000 && !frame.delivered[0]) @(negedge core_clk);

    if (!frame.delivered[0])
      fail($sformatf("mismatch port 0 800-byte frame %0d of queue 1 not sent in the 4000 ns opening from edge %0d",
                     frame.id, opening_edge));
    else if (frame.first_edge[0] < opening_edge)
      fail($sformatf("mismatch port 0 800-byte frame %0d of queue 1 started at edge %0d, before its opening at edge %0d, with a 3000 ns close at edge %0d that it does not fit",
                     frame.id, frame.first_edge[0], opening_edge, close_edge));
    else if (frame.first_edge[0] < earliest || frame.first_edge[0] > latest)
      fail($sformatf("mismatch port 0 800-byte frame %0d of queue 1 started at edge %0d expected %0d to %0d, after the 3000 ns close",
                     frame.id, frame.first_edge[0], earliest, latest));
    check_close_rule(frame, 0);

    // Frame held back leaves in one long entry
    if (!frame.delivered[0]) begin
      flush = new_schedule((time_now() / 1000 + 8) * 1000, 4000000);
      add_entry(flush, 4000000, 8'hFF);
      load_schedule(0, flush);
      wait_commit(0);
      timelines[0].add(flush);
      write_reg(REG_IRQ_STATUS, 32'h1);
    end
    drain();
    set_port_ctrl(0, 0, 0, 1);
  endtask

  // ==========================================================================
  // Admission to the nanosecond
  // ==========================================================================
  // A request started at edge s is judged against the time shown at edge
  // s + lead for some fixed lead. The lead is found with the base exactly at
  // the horizon of edge n, starting the request ever later until it is
  // refused. Bases 1 to 4 ns earlier must then be refused, and the base at
  // the horizon accepted again.
  task automatic exact_request(int port, gate_schedule running, int lead, int delta, output bit accepted);
    gate_schedule s;
    logic [31:0] value;
    longint edge_number, start;
    int parity;

    @(negedge fabric_clk);
    parity = cycle % 2;
    edge_number = cycle + 120;
    if ((edge_number - lead) % 2 != parity) edge_number++;
    start = edge_number - lead;
    s = new_schedule(ptp_at(edge_number) + HORIZON_NS + delta, running.cycle_time);
    for (int i = 0; i < running.length; i++) add_entry(s, running.interval[i], running.gates[i], running.operation[i]);
    write_reg(port_reg(port, ADMIN_BASE_LO), s.base[31:0]);
    write_reg(port_reg(port, ADMIN_BASE_HI), s.base[63:32]);
    request_at(port, start);
    read_reg(REG_IRQ_STATUS, value);
    accepted = value[IRQ_CHANGE_DONE + port];
    if (accepted == value[IRQ_CHANGE_ERROR + port])
      fail($sformatf("mismatch port %0d IRQ_STATUS %08h after a change request %0d ns from the horizon", port, value, delta));
    write_reg(REG_IRQ_STATUS, value & ((32'h101) << port));
    if (accepted) begin
      timelines[port].add(s);
      wait_commit(port);
    end
  endtask

  task automatic admission_exact(int port, gate_schedule running);
    int lead;
    bit accepted;

    write_reg(port_reg(port, ADMIN_CYCLE), running.cycle_time[31:0]);
    write_reg(port_reg(port, ADMIN_LENGTH), running.length);
    lead = 30;
    do begin
      lead--;
      exact_request(port, running, lead, 0, accepted);
    end while (accepted && lead > 0);
    if (accepted || lead >= 29) begin
      fail($sformatf("mismatch port %0d no lead found for a base at the horizon (lead %0d)", port, lead));
      return;
    end
    lead++;
    $display("port %0d change requests are judged at the time shown %0d edges after they start", port, lead);
    for (int delta = -1; delta >= -4; delta--) begin
      exact_request(port, running, lead, delta, accepted);
      if (accepted) fail($sformatf("mismatch port %0d change accepted with its base %0d ns short of the horizon", port, -delta));
    end
    exact_request(port, running, lead, 0, accepted);
    if (!accepted) fail($sformatf("mismatch port %0d change refused with its base at the horizon", port));
  endtask

  // ==========================================================================
  // Admission of change requests over the bits of the base time
  // ==========================================================================
  // Base times at powers of two short of and past the horizon, so that the
  // compare of each request carries from a different bit. The request goes
  // out within 700 ns of the time taken here, so every base short of the
  // horizon by 1024 ns or more must be refused, and every base 1 us past it
  // accepted.
  task automatic change_request(int port, longint base, bit accept, string name);
    logic [31:0] value;
    longint taken;

    taken = time_now();
    write_reg(port_reg(port, ADMIN_BASE_LO), base[31:0]);
    write_reg(port_reg(port, ADMIN_BASE_HI), base[63:32]);
    write_reg(port_reg(port, GATE_CTRL), 32'h1);
    if (time_now() - taken > 700) fail($sformatf("setup port %0d change request took %0d ns", port, time_now() - taken));
    if (accept) wait_commit(port);
    read_reg(REG_IRQ_STATUS, value);
    if (value[IRQ_CHANGE_DONE + port] != accept || value[IRQ_CHANGE_ERROR + port] == accept)
      fail($sformatf("mismatch port %0d change with its base %s read IRQ_STATUS %08h", port, name, value));
    write_reg(REG_IRQ_STATUS, value & ((32'h101) << port));
  endtask

  task automatic admission_spread(int port, gate_schedule running);
    gate_schedule s;
    longint now_taken;

    for (int i = 0; i < running.length; i++)
      write_reg(gcl_admin(port, i), gcl_word(running.interval[i], running.gates[i], running.operation[i]));
    write_reg(port_reg(port, ADMIN_CYCLE), running.cycle_time[31:0]);
    write_reg(port_reg(port, ADMIN_LENGTH), running.length);

    // Refused: short of the horizon and in the past
    for (int k = 10; k <= 32; k++) begin
      now_taken = time_now();
      change_request(port, now_taken + HORIZON_NS - (64'd1 << k), 0, $sformatf("2^%0d ns short of the horizon", k));
      if (k == 32) continue;
      now_taken = time_now();
      change_request(port, now_taken + HORIZON_NS - (64'd3 << (k - 1)) + 1,
                     0, $sformatf("3 x 2^%0d - 1 ns short of the horizon", k - 1));
    end
    change_request(port, 0, 0, "at zero");

    // Accepted: the same list again from each new base
    for (int k = 0; k <= 13; k++) begin
      s = new_schedule(time_now() + HORIZON_NS + 1000 + (64'd1 << k), running.cycle_time);
      for (int i = 0; i < running.length; i++) add_entry(s, running.interval[i], running.gates[i], running.operation[i]);
      change_request(port, s.base, 1, $sformatf("2^%0d ns past the horizon and 1 us", k));
      timelines[port].add(s);
    end
    wait_until_time(s.base + 200);
    check_gate_ctrl(port, "after the spread of changes");
  endtask

  // ==========================================================================
  // Configuration change at a cycle end, requested at the horizon
  // ==========================================================================
  // Request edge relative to the first edge whose time refuses the change
  // time. The search starts where the case before stopped.
  int request_offset = 3;

  // Change request whose first fabric edge falls on core edge start
  task automatic request_at(int port, longint start);
    @(negedge fabric_clk);
    while (cycle + 2 < start) @(negedge fabric_clk);
    write_reg(port_reg(port, GATE_CTRL), 32'h1);
  endtask

  // The change time lies delta ns from a cycle end of the running list. The
  // request is moved one core edge earlier on each try, at the next cycle
  // end that allows it, so the accepted try is the last edge at which the
  // base time is still at the horizon. The engine has then pushed the list
  // up to the cycle end and holds the next entry, read ahead, while the
  // cycle end enters its window in the same edge. A request that starts
  // once the time shows a refused base must be refused, and one started 30
  // edges ahead must be accepted.
  task automatic change_near_cycle_end(int port, gate_schedule running, gate_schedule next, int delta, string name);
    longint boundary, change_time, refuse_edge, start, cycle_start;
    int offset, parity;
    bit accepted;
    logic [31:0] value;

    for (int i = 0; i < next.length; i++)
      write_reg(gcl_admin(port, i), gcl_word(next.interval[i], next.gates[i], next.operation[i]));
    write_reg(port_reg(port, ADMIN_CYCLE), next.cycle_time[31:0]);
    write_reg(port_reg(port, ADMIN_LENGTH), next.length);

    @(negedge fabric_clk);
    parity = cycle % 2;
    offset = request_offset;
    accepted = 0;
    boundary = running.base + ((time_now() - running.base) / running.cycle_time + 1) * running.cycle_time;
    for (int tries = 0; tries < 40 && !accepted; tries++) begin

      // Cycle end with time to write the base, a request edge on a fabric
      // edge, and for an early change time no time shown between the change
      // time and the cycle end, each less the horizon
      forever begin
        change_time = boundary + delta;
        refuse_edge = edge_reaching(change_time - HORIZON_NS + 1);
        start = refuse_edge + offset;
        if (start > cycle + 100 && start % 2 == parity && (delta >= 0 || ptp_at(refuse_edge) > boundary - HORIZON_NS)) break;
        boundary += running.cycle_time;
      end

      write_reg(port_reg(port, ADMIN_BASE_LO), change_time[31:0]);
      write_reg(port_reg(port, ADMIN_BASE_HI), change_time[63:32]);
      request_at(port, start);

      // The commit follows at once, as the change time is at the horizon
      read_reg(REG_IRQ_STATUS, value);
      accepted = value[IRQ_CHANGE_DONE + port];
      if (accepted == value[IRQ_CHANGE_ERROR + port])
        fail($sformatf("mismatch port %0d IRQ_STATUS %08h after a change request %s", port, value, name));
      write_reg(REG_IRQ_STATUS, value & ((32'h101) << port));
      if (accepted) begin
        if (offset >= 0)
          fail($sformatf("mismatch port %0d change %s accepted from a request %0d edges after its base left the horizon",
                         port, name, offset));
      end else begin
        if (offset < -30)
          fail($sformatf("mismatch port %0d change %s refused from a request %0d edges ahead", port, name, -offset));
        offset--;
        boundary += running.cycle_time;
      end
    end
    if (!accepted) begin
      fail($sformatf("mismatch port %0d change %s never accepted", port, name));
      return;
    end
    $display("port %0d change %s accepted %0d edges before its base left the horizon", port, name, -offset);
    request_offset = offset + 2;
    next.base = change_time;
    timelines[port].add(next);

    wait_commit(port);
    expect_reg(port_reg(port, OPER_CYCLE), next.cycle_time[31:0], 32'hFFFF_FFFF, "OPER_CYCLE near the horizon");
    expect_reg(port_reg(port, OPER_LENGTH), next.length, 32'h7F, "OPER_LENGTH near the horizon");

    // Gate states through every entry of the first two cycles of the new list
    for (int c = 0; c < 2; c++) begin
      cycle_start = change_time + c * next.cycle_time;
      for (int i = 0; i < next.length; i++) begin
        wait_until_time(cycle_start + 150);
        check_gate_ctrl(port, $sformatf("%s, cycle %0d entry %0d", name, c, i));
        cycle_start += next.interval[i];
      end
    end
  endtask

  // Both lists last a whole number of cycles and a half, so the request
  // edge of successive cycle ends alternates between the two fabric phases
  task automatic changes_at_cycle_ends();
    gate_schedule a, b;
    int port;

    port = 4;
    timelines[port] = new();
    a = new_schedule((time_now() / 1000 + 20) * 1000, 1504);
    add_entry(a, 600, 8'h0F);
    add_entry(a, 904, 8'hF0);
    b = new_schedule(0, 1254);
    add_entry(b, 600, 8'h3C);
    add_entry(b, 654, 8'hC3);
    load_schedule(port, a);
    wait_commit(port);
    timelines[port].add(a);
    write_reg(REG_IRQ_STATUS, 1 << port);

    change_near_cycle_end(port, a, b, -3, "3 ns before a cycle end");
    a = new_schedule(0, 1504);
    add_entry(a, 600, 8'h0F);
    add_entry(a, 904, 8'hF0);
    change_near_cycle_end(port, b, a, 0, "at a cycle end");
    b = new_schedule(0, 1254);
    add_entry(b, 600, 8'h3C);
    add_entry(b, 654, 8'hC3);
    change_near_cycle_end(port, a, b, 3, "3 ns after a cycle end");
  endtask

  // ==========================================================================
  // Credit-based shapers and strict priority
  // ==========================================================================
  typedef struct {
    int queue;
    int select;
    int finish;
    int ready;
  } transmission_t;

  task automatic test_shaping();
    int queues[2] = '{5, 6};
    int idle[2] = '{2000, 1500};
    int send[2] = '{6000, 8000};
    int high[2] = '{60000, 30000};
    int low[2] = '{-400000, -250000};
    transmission_t list[$];
    shaper_model shapers[2];
    int_list credit_log[2];
    int_list log;
    int start, stop, last_finish;
    int slack[2];
    logic [31:0] value;
    int shaped;

    count_shapers();
    shaped = (shaper_count < 2) ? shaper_count : 2;
    for (int s = 0; s < 2; s++) begin
      shapers[s] = new();
      credit_log[s] = new();
    end
    for (int s = 0; s < shaped; s++) begin
      write_reg(cbs_reg(4, s, CBS_IDLE_SLOPE), idle[s]);
      write_reg(cbs_reg(4, s, CBS_SEND_SLOPE), send[s]);
      write_reg(cbs_reg(4, s, CBS_HI_CREDIT), 32'(high[s]) & 32'h00FF_FFFF);
      write_reg(cbs_reg(4, s, CBS_LO_CREDIT), 32'(low[s]) & 32'h00FF_FFFF);
      write_reg(cbs_reg(4, s, CBS_CTRL), 32'h100 | queues[s]);
      expect_reg(cbs_reg(4, s, CBS_CTRL), 32'h100 | queues[s], 32'h107, "CBS_CTRL");
      expect_reg(cbs_reg(4, s, CBS_IDLE_SLOPE), idle[s], 32'hFFFF, "CBS_IDLE_SLOPE");
      expect_reg(cbs_reg(4, s, CBS_SEND_SLOPE), send[s], 32'hFFFF, "CBS_SEND_SLOPE");
      expect_reg(cbs_reg(4, s, CBS_HI_CREDIT), 32'(high[s]), 32'h00FF_FFFF, "CBS_HI_CREDIT");
      expect_reg(cbs_reg(4, s, CBS_LO_CREDIT), 32'(low[s]), 32'h00FF_FFFF, "CBS_LO_CREDIT");
      shapers[s].enable = 1;
      shapers[s].queue = queues[s];
      shapers[s].idle_slope = idle[s];
      shapers[s].send_slope = send[s];
      shapers[s].hi_credit = high[s];
      shapers[s].lo_credit = low[s];
    end

    // Backlogs in queues 5 and 6 (shaped) and 2, a few frames in queue 7
    start = cycle + 20;
    for (int k = 0; k < 20; k++) void'(send_new(0, 256, unicast_address(6'h10, k), 1, 5, 1, 0, start));
    for (int k = 0; k < 24; k++) void'(send_new(1, 128, unicast_address(6'h10, k), 1, 6, 1, 0, start));
    for (int k = 0; k < 40; k++) void'(send_new(2, 200, unicast_address(6'h10, k), 1, 2, 1, 0, start));
    for (int k = 0; k < 6; k++) void'(send_new(3, 100, unicast_address(6'h10, k), 1, 7, 1, 0, start + 900 * k));

    // Credit stays within its limits
    repeat (6) begin
      wait_cycles(700);
      for (int s = 0; s < shaped; s++) begin
        read_reg(cbs_reg(4, s, CBS_CREDIT), value);
        if (value[31:24] != {8{value[23]}} || int'(value) > high[s] || int'(value) < low[s])
          fail($sformatf("mismatch CBS_CREDIT%0d %08h outside its limits", s, value));
      end
    end
    drain(30000);

    // Transmissions on port 4, selection 6 edges before the first beat
    foreach (model.frames[id]) begin
      frame_item frame;
      frame = model.frames[id];
      if (!frame.delivered[4]) continue;
      list.push_back('{frame.queue, frame.first_edge[4] - 6, frame.last_edge[4], frame.rx_end_cycle + 40});
    end
    list.sort() with (item.select);
    stop = list[$].finish + 10;

    // Credit per edge from the observed transmissions
    for (int s = 0; s < shaped; s++) begin
      for (int edge_number = start; edge_number <= stop; edge_number++) begin
        bit transmitting, waiting;
        transmitting = 0;
        waiting = 0;
        foreach (list[i]) begin
          if (list[i].queue != queues[s]) continue;
          if (edge_number > list[i].select && edge_number <= list[i].finish) transmitting = 1;
          if (list[i].ready <= edge_number && list[i].select >= edge_number) waiting = 1;
        end
        shapers[s].step(transmitting, 1, waiting);
        log = credit_log[s];
        log.items.push_back(shapers[s].credit);
      end
    end

    // Each shaped frame is chosen with credit at zero or above, and not
    // later than its credit and the line allow. Where the transmitting state
    // starts and ends is fixed only to a cycle, and each such cycle moves the
    // zero crossing by (send + idle) / idle cycles, which sets the slack.
    for (int s = 0; s < shaped; s++) slack[s] = 2 * ((send[s] + 2 * idle[s] - 1) / idle[s]) + 2;
    last_finish = start;
    foreach (list[i]) begin
      int s, edge_number, eligible;
      bit seen;
      s = (list[i].queue == queues[0]) ? 0 : (shaped > 1 && list[i].queue == queues[1]) ? 1 : -1;
      if (s >= 0 && i > 0) begin
        seen = 0;
        for (int e = list[i].select - 1 - slack[s]; e <= list[i].select - 1 + slack[s]; e++)
          if (e - start >= 0 && e - start < credit_log[s].items.size() && credit_log[s].items[e - start] >= 0) seen = 1;
        if (!seen)
          fail($sformatf("mismatch port 4 queue %0d chosen at edge %0d with credit %0d", list[i].queue, list[i].select,
                         credit_log[s].items[list[i].select - 1 - start]));
        eligible = list[i].ready;
        for (edge_number = (last_finish > list[i].ready) ? last_finish : list[i].ready; edge_number < list[i].select; edge_number++)
          if (credit_log[s].items[edge_number - start] >= 0) break;
        eligible = edge_number;
        if (list[i].select > eligible + 1 + slack[s])
          fail($sformatf("mismatch port 4 queue %0d chosen at edge %0d, eligible from %0d", list[i].queue,
                         list[i].select, eligible));
      end

      // Strict priority: no higher queue waited with credit to spare
      foreach (list[j]) begin
        int h;
        bit eligible_high;
        if (list[j].queue <= list[i].queue || list[j].select <= list[i].select + 2) continue;
        if (list[j].ready + 40 > list[i].select - 2) continue;
        h = (list[j].queue == queues[0]) ? 0 : (shaped > 1 && list[j].queue == queues[1]) ? 1 : -1;
        eligible_high = 1;
        if (h >= 0)
          for (int e = list[i].select - 1 - slack[h]; e <= list[i].select - 1 + slack[h]; e++)
            if (credit_log[h].items[e - start] < 0) eligible_high = 0;
        if (eligible_high) begin
          fail($sformatf("mismatch port 4 queue %0d chosen at edge %0d while queue %0d waited", list[i].queue,
                         list[i].select, list[j].queue));
          break;
        end
      end
      if (list[i].finish > last_finish) last_finish = list[i].finish;
    end
    finish_traffic();
    shaper_limits();
  endtask

  // Credit held at each limit on every port: queue 5 waits behind a stalled
  // queue 7 frame, then is stalled itself while transmitting
  task automatic shaper_limits();
    frame_item blocker[PORTS];
    frame_item shaped[PORTS];
    int high[PORTS];
    int low;

    low = -20050;
    for (int p = 0; p < PORTS; p++) begin
      high[p] = 32'h300 + 16 * p;
      write_reg(cbs_reg(p, 0, CBS_CTRL), 0);
      write_reg(cbs_reg(p, 0, CBS_IDLE_SLOPE), 100);
      write_reg(cbs_reg(p, 0, CBS_SEND_SLOPE), 5000);
      write_reg(cbs_reg(p, 0, CBS_HI_CREDIT), high[p]);
      write_reg(cbs_reg(p, 0, CBS_LO_CREDIT), 32'(low) & 32'h00FF_FFFF);
      write_reg(cbs_reg(p, 0, CBS_CTRL), 32'h105);
    end
    for (int s = 1; s < shaper_count; s++) write_reg(cbs_reg(4, s, CBS_CTRL), 0);

    // Upper limit while waiting
    tx_all(TX_STALL);
    for (int p = 0; p < PORTS; p++) blocker[p] = send_new((p + 1) % PORTS, 200, unicast_address(port_bit(p), 40 + p), 1, 7);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) shaped[p] = send_new((p + 2) % PORTS, 1000, unicast_address(port_bit(p), 50 + p), 1, 5);
    wait_cycles(400);
    for (int p = 0; p < PORTS; p++)
      expect_reg(cbs_reg(p, 0, CBS_CREDIT), high[p], 32'hFFFF_FFFF, $sformatf("CBS_CREDIT%0d at its upper limit", p));

    // Lower limit while transmitting
    for (int p = 0; p < PORTS; p++) begin
      tx_mode[p] = TX_ALWAYS;
      wait_delivered(blocker[p], p, 2000);
      tx_mode[p] = TX_STALL;
    end
    wait_cycles(50);
    for (int p = 0; p < PORTS; p++)
      expect_reg(cbs_reg(p, 0, CBS_CREDIT), 32'(low), 32'hFFFF_FFFF, $sformatf("CBS_CREDIT%0d at its lower limit", p));

    // Back to zero once the queue is empty and the credit has recovered
    tx_all(TX_ALWAYS);
    drain(5000);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      if (!shaped[p].delivered[p]) fail($sformatf("mismatch port %0d shaped frame not delivered", p));
      expect_reg(cbs_reg(p, 0, CBS_CREDIT), 0, 32'hFFFF_FFFF, $sformatf("CBS_CREDIT%0d after recovery", p));
      write_reg(cbs_reg(p, 0, CBS_CTRL), 0);
    end
    finish_traffic();
  endtask

  // ==========================================================================
  // Express frames, hold and release
  // ==========================================================================
  task automatic test_hold();
    gate_schedule s;
    longint t0, cs;
    frame_item long_frame, express_frame;
    int lengths[2] = '{1518, 1000};
    int express_lengths[2] = '{128, 64};
    longint hold_edge, release_edge;
    logic [31:0] value;

    set_port_ctrl(5, 8'h80, 0, 1);
    tx_mode[5] = TX_LINE;
    timelines[5] = new();

    // Closed while frames arrive, queue 1 opens, then a held express window
    t0 = (time_now() / 1000 + 20) * 1000;
    s = new_schedule(t0, 13000);
    add_entry(s, 4000, 8'h00);
    add_entry(s, 1000, 8'h02);
    add_entry(s, 2000, 8'h82, OP_SET_HOLD);
    add_entry(s, 6000, 8'h02, OP_SET_RELEASE);
    load_schedule(5, s);
    wait_commit(5);
    timelines[5].add(s);

    for (int c = 1; c <= 2; c++) begin
      cs = t0 + 13000 * c;
      wait_until_time(cs + 100);
      tx_hold_edges[5] = new();
      long_frame = send_new(0, lengths[c - 1], unicast_address(6'h20, c), 1, 1);
      express_frame = send_new(1, express_lengths[c - 1], unicast_address(6'h20, c + 10), 1, 7);

      // Hold and gate states inside the windows
      wait_until_time(cs + 6000);
      expect_reg(port_reg(5, GATE_CTRL), 32'h0000_8206, 32'h0000_FF07, "GATE_CTRL in hold");
      wait_until_time(cs + 9000);
      expect_reg(port_reg(5, GATE_CTRL), 32'h0000_0202, 32'h0000_FF07, "GATE_CTRL after release");
      wait_delivered(long_frame, 5, 3000);

      // Preemptable frame starts at the opening, 120 cycles before the hold
      if (long_frame.first_edge[5] != gate_edge(cs + 4000) + 7)
        fail($sformatf("mismatch port 5 preemptable frame started at edge %0d expected %0d", long_frame.first_edge[5],
                       gate_edge(cs + 4000) + 7));

      // Express frame inside its window
      check_close_rule(express_frame, 5);
      if (!express_frame.delivered[5]) fail("mismatch port 5 express frame not delivered");
      else if (express_frame.first_edge[5] < gate_edge(cs + 5000))
        fail("mismatch port 5 express frame before its window");

      // tx_hold rises when the hold starts and falls at the release
      hold_edge = gate_edge(cs + 5000);
      release_edge = gate_edge(cs + 7000);
      if (tx_hold_edges[5].items.size() != 2)
        fail($sformatf("mismatch port 5 tx_hold changed %0d times in one cycle", tx_hold_edges[5].items.size()));
      else begin
        if (tx_hold_edges[5].items[0] < hold_edge + 1 || tx_hold_edges[5].items[0] > hold_edge + 2)
          fail($sformatf("mismatch port 5 tx_hold rose at edge %0d, hold from edge %0d", tx_hold_edges[5].items[0], hold_edge));
        if (tx_hold_edges[5].items[1] < release_edge + 1 || tx_hold_edges[5].items[1] > release_edge + 2)
          fail($sformatf("mismatch port 5 tx_hold fell at edge %0d, release at edge %0d", tx_hold_edges[5].items[1],
                         release_edge));
      end
    end
    finish_traffic();
    port_lists(t0 + 13000 * ((time_now() + 40000 - t0) / 13000) + 9000);
    open_through_short_entries();
    short_entries(time_now() + 40000);
  endtask

  // Port 2 runs sixteen 200 ns entries with queue 3 open in every one and
  // the other gates changing. Three 1000-byte frames for queue 3 must leave,
  // since no entry closes its gate. Port 4 opens queue 2 through twenty 200
  // ns entries (4 us), then closes it for 1 us, opens it for one 6 us entry
  // and closes it for 3.5 us. The longest frame that fits the short
  // window, waiting at its opening, must leave in it, and one byte more
  // must wait for the long entry. The queues are express, so that the
  // hold request left by the lists before does not matter.
  task automatic open_through_short_entries();
    gate_schedule open_list, window_list, flush;
    frame_item frames[$];
    frame_item fit, miss;
    longint t0, cs, window_end;
    int sent, length;

    set_port_ctrl(2, 8'h08, 0, 1);
    set_port_ctrl(4, 8'h04, 0, 1);
    foreach (mac_latency[p]) begin
      mac_latency[p] = 0;
      write_reg(port_reg(p, MAC_LATENCY), 0);
    end

    t0 = (time_now() / 1000 + 20) * 1000;
    open_list = new_schedule(t0, 3200);
    for (int k = 0; k < 16; k++) add_entry(open_list, 200, 8'h08 | (8'(37 * k + 11) & 8'hF7));
    window_list = new_schedule(t0, 14500);
    for (int k = 0; k < 20; k++) add_entry(window_list, 200, 8'h04 | (8'(53 * k + 7) & 8'hFB));
    add_entry(window_list, 1000, 8'hFB);
    add_entry(window_list, 6000, 8'h0C);
    add_entry(window_list, 3500, 8'hF3);
    load_schedule(2, open_list);
    load_schedule(4, window_list);
    wait_commit(2);
    wait_commit(4);
    timelines[2].add(open_list);
    timelines[4].add(window_list);
    write_reg(REG_IRQ_STATUS, 32'h14);

    // Queue 3 of port 2 open in every entry
    wait_until_time(t0 + 500);
    for (int k = 0; k < 3; k++) frames.push_back(send_new(0, 1000, unicast_address(port_bit(2), 180 + k), 1, 3, 1));
    wait_delivered(frames[2], 2, 3000);
    sent = 0;
    foreach (frames[i]) sent += frames[i].delivered[2];
    if (sent < 3)
      fail($sformatf("mismatch port 2 sent %0d of three 1000-byte frames of queue 3 in 3000 cycles, with the queue open in every 200 ns entry",
                     sent));

    // Longest fit at the opening of the short window of port 4
    cs = t0 + 2 * 14500;
    wait_until_time(cs - 3300);
    length = longest_fit(int'(cs + 4000 - ptp_at(edge_reaching(cs))), 0);
    fit = send_new(1, length, unicast_address(port_bit(4), 190), 1, 2, 1);
    window_end = gate_edge(cs + 4000);
    wait_until_time(cs + 4200);
    if (!fit.delivered[4])
      fail($sformatf("mismatch port 4 frame of %0d bytes that fits the 4 us window of 200 ns entries not sent in it, window from edge %0d to %0d",
                     length, gate_edge(cs), window_end));
    else if (fit.first_edge[4] < gate_edge(cs) || fit.first_edge[4] >= window_end)
      fail($sformatf("mismatch port 4 frame of %0d bytes that fits the 4 us window of 200 ns entries started at edge %0d, window from edge %0d to %0d",
                     length, fit.first_edge[4], gate_edge(cs), window_end));

    // One byte more waits for the long entry
    cs += 14500;
    wait_until_time(cs - 3300);
    length = longest_fit(int'(cs + 4000 - ptp_at(edge_reaching(cs))), 0) + 1;
    miss = send_new(1, length, unicast_address(port_bit(4), 191), 1, 2, 1);
    wait_until_time(cs + 11200);
    if (!miss.delivered[4] || miss.first_edge[4] < gate_edge(cs + 5000))
      fail($sformatf("mismatch port 4 frame of %0d bytes, one more than fits the 4 us window of 200 ns entries, started at edge %0d, long entry from edge %0d",
                     length, miss.first_edge[4], gate_edge(cs + 5000)));

    // Frames held back by either list leave in one long entry
    flush = new_schedule((time_now() / 1000 + 20) * 1000, 4000000);
    add_entry(flush, 4000000, 8'hFF);
    load_schedule(2, flush);
    load_schedule(4, flush);
    wait_commit(2);
    wait_commit(4);
    timelines[2].add(flush);
    timelines[4].add(flush);
    write_reg(REG_IRQ_STATUS, 32'h14);
    finish_traffic();
    foreach (frames[i]) check_close_rule(frames[i], 2);
    check_close_rule(fit, 4);
    check_close_rule(miss, 4);
    set_port_ctrl(2, 0, 0, 1);
    set_port_ctrl(4, 0, 0, 1);
  endtask

  // Queue of the lowest set bit of p + 1
  function automatic int open_queue(int port);
    for (int q = 0; q < QUEUES; q++) if ((port + 1) & (1 << q)) return q;
    return 0;
  endfunction

  // Twenty entries of 200 to 300 ns on every port, hold and release in
  // turn, and tx_hold must follow each entry start. The gate of the lowest
  // set bit of p + 1 is open in every entry of port p, so a 1000-byte
  // express frame for that queue must leave while the lists run.
  task automatic short_entries(longint base);
    gate_schedule lists[PORTS];
    frame_item frames[PORTS];
    bit first_level[PORTS];
    longint limit;

    limit = base;
    for (int p = 0; p < PORTS; p++) begin
      lists[p] = new_schedule(base, 0);
      for (int k = 0; k < 20; k++) begin
        add_entry(lists[p], 200 + 10 * ((7 * k + 3 * p) % 11), 8'((k + 1) * 16 + p + 1),
                  (k % 2 == 0) ? OP_SET_HOLD : OP_SET_RELEASE);
        lists[p].cycle_time += lists[p].interval[k];
      end
      if (base + 3 * lists[p].cycle_time > limit) limit = base + 3 * lists[p].cycle_time;
      load_schedule(p, lists[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commit(p);
      timelines[p].add(lists[p]);
    end
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'(1 << open_queue(p)), 0, 1);
    wait_until_time(base - 300);
    for (int p = 0; p < PORTS; p++) begin
      tx_hold_edges[p] = new();
      first_level[p] = tx_hold[p];
    end
    wait_until_time(base + 500);
    for (int p = 0; p < PORTS; p++)
      frames[p] = send_new((p + 1) % PORTS, 1000, unicast_address(port_bit(p), 200 + p), 1, open_queue(p), 1);
    wait_until_time(limit + 200);
    for (int p = 0; p < PORTS; p++) begin
      if (!frames[p].delivered[p])
        fail($sformatf("mismatch port %0d 1000-byte frame of queue %0d, open in every short entry, not sent while the lists ran",
                       p, frames[p].queue));
      check_close_rule(frames[p], p);
    end

    // Every change of the hold request up to the end of the longest third
    // cycle, one cycle or two after its gate edge
    for (int p = 0; p < PORTS; p++) begin
      int_list edges;
      longint start;
      int entry, count;
      bit level, reported;
      edges = tx_hold_edges[p];
      level = first_level[p];
      start = base;
      entry = 0;
      count = 0;
      reported = 0;
      while (start < limit) begin
        if (level != (entry % 2 == 0)) begin
          longint event_edge;
          event_edge = gate_edge(start);
          if (!reported && count < edges.items.size()
              && (edges.items[count] < event_edge + 1 || edges.items[count] > event_edge + 2)) begin
            fail($sformatf("mismatch port %0d tx_hold edge %0d at edge %0d, entry start at edge %0d", p, count,
                           edges.items[count], event_edge));
            reported = 1;
          end
          count++;
        end
        level = (entry % 2 == 0);
        start += lists[p].interval[entry];
        entry = (entry + 1) % 20;
      end
      if (edges.items.size() < count || edges.items.size() > count + 1)
        fail($sformatf("mismatch port %0d tx_hold changed %0d times over short entries, expected %0d", p,
                       edges.items.size(), count));
    end
  endtask

  // GATE_CTRL against the timeline; the read must not straddle an entry boundary
  task automatic check_gate_ctrl(int port, string name);
    logic [31:0] value;
    longint start_time, end_time;
    segment_t expected;
    start_time = time_now() - 30;
    read_reg(port_reg(port, GATE_CTRL), value);
    end_time = time_now();
    expected = timelines[port].segment_at(start_time);
    if (timelines[port].segment_at(end_time).start != expected.start)
      fail($sformatf("mismatch port %0d GATE_CTRL read %s across an entry boundary", port, name));
    else if (value[15:0] != {8'(expected.gates), 5'b0, timelines[port].hold_at(start_time), 2'b10})
      fail($sformatf("mismatch port %0d GATE_CTRL %s read %04h expected gates %02h hold %0d", port, name, value[15:0],
                     expected.gates, timelines[port].hold_at(start_time)));
  endtask

  // Lists on every port at once: an entry longer than one look-ahead chunk,
  // hold and release, the reserved operation and a last entry held to the
  // cycle end. Gates differ by port and entry, so that a port reading its
  // neighbour's list shows. Port p starts 500p ns later, so that the other
  // port of a list memory reads while this one waits to push.
  task automatic port_lists(longint t0);
    longint period;
    longint shift[PORTS];
    gate_schedule lists[PORTS];
    int offsets[6] = '{20000, 36000, 40500, 44500, 48300, 52000};
    string names[6] = '{"in a long entry", "after its first chunk", "in hold", "after release", "in a reserved entry",
                        "in the held last entry"};

    period = 56000;
    for (int p = 0; p < PORTS; p++) shift[p] = 500 * p;
    for (int p = 0; p < PORTS; p++) begin
      lists[p] = new_schedule(t0 + shift[p], period);
      add_entry(lists[p], 40000, 8'h10 | (p + 1));
      add_entry(lists[p], 4000, 8'h20 | (p + 1), OP_SET_HOLD);
      add_entry(lists[p], 4000, 8'h30 | (p + 1), OP_SET_RELEASE);
      add_entry(lists[p], 3000, 8'h40 | (p + 1), 3);
      load_schedule(p, lists[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_commit(p);
      timelines[p].add(lists[p]);
      expect_reg(port_reg(p, OPER_CYCLE), 32'(period), 32'hFFFF_FFFF, "OPER_CYCLE");
      expect_reg(port_reg(p, OPER_LENGTH), 4, 32'hFFFF_FFFF, "OPER_LENGTH");
    end
    wait_until_time(t0);
    for (int p = 0; p < PORTS; p++) tx_hold_edges[p] = new();

    for (int c = 0; c < 2; c++) begin
      foreach (offsets[k]) begin
        for (int p = 0; p < PORTS; p++) begin
          wait_until_time(t0 + shift[p] + period * c + offsets[k]);
          check_gate_ctrl(p, names[k]);
        end
      end
    end

    // tx_hold follows the request with no traffic on the port
    for (int p = 0; p < PORTS; p++) begin
      int_list edges;
      edges = tx_hold_edges[p];
      if (edges.items.size() != 4) begin
        fail($sformatf("mismatch port %0d tx_hold changed %0d times in two cycles", p, edges.items.size()));
        continue;
      end
      for (int i = 0; i < 4; i++) begin
        longint event_edge;
        event_edge = gate_edge(t0 + shift[p] + period * (i / 2) + ((i % 2) ? 44000 : 40000));
        if (edges.items[i] < event_edge + 1 || edges.items[i] > event_edge + 2)
          fail($sformatf("mismatch port %0d tx_hold %s at edge %0d, request at edge %0d", p, (i % 2) ? "fell" : "rose",
                         edges.items[i], event_edge));
      end
    end
  endtask

  // ==========================================================================
  // Enqueue next to dequeue of a one-frame queue
  // ==========================================================================
  task automatic test_queues();
    int offsets[3] = '{1, 2, 4};
    fwd_ready_percent = 50;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        drain();
        for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'hAA, 0, 1);
      end
      for (int q = 0; q < QUEUES; q++) begin
        int start[PORTS];
        tx_all(pass == 0 ? TX_RANDOM : TX_ALWAYS);
        for (int p = 0; p < PORTS; p++) start[p] = cycle + rng.range(0, 10);

        // Each egress port is fed by three others
        for (int k = 0; k < 15; k++) begin
          for (int source = 0; source < PORTS; source++) begin
            int out;
            out = (source + PORTS - offsets[k % 3]) % PORTS;
            void'(send_new(source, 64 + rng.range(0, 8), unicast_address(port_bit(out), k), 1, q, 1, 0, start[source]));
            start[source] += 16 + rng.range(0, 10);
          end
        end
        while (!rx_idle_all()) wait_cycles(8);
      end
    end

    // Both classes of every port at once with two copies a frame, so that the
    // two contexts of a port end copies together while releases queue up
    drain();
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'hF0, 0, 1);
    tx_all(TX_ALWAYS);
    begin
      int start[PORTS];
      for (int p = 0; p < PORTS; p++) start[p] = cycle + rng.range(0, 10);
      for (int k = 0; k < 30; k++) begin
        for (int source = 0; source < PORTS; source++) begin
          logic [5:0] mask;
          mask = port_bit(source + 1 + k % 5) | port_bit(source + 1 + (k + 2) % 5);
          void'(send_new(source, 64 + 4 * rng.range(0, 16), unicast_address(mask, k), 1, rng.range(0, 7), 1, 0,
                         start[source]));
          start[source] += 20 + rng.range(0, 10);
        end
      end
    end
    finish_traffic();
    head_load_order();
  endtask

  // ==========================================================================
  // Head loads under contention
  // ==========================================================================
  // Port 5 holds two frames of queue 3 and one of queue 1 behind its gate.
  // Its dequeue of the first frame is the only one in flight, so the next
  // head of queue 3 is loaded long before the last read of the first frame,
  // and the frame of queue 1 must wait for it. Around that dequeue, eight
  // frames fill a new empty queue of ports 0 to 4 in nearly every cycle.
  // Each has its first copy for port 0, so that a head loader that comes
  // back to port 0 too early keeps port 5 waiting. The other ports hold
  // these frames behind closed gates, and no other dequeue meets port 5's.
  localparam int HEAD_ROUNDS   = 3;
  localparam int HEAD_CYCLE_NS = 10000;

  task automatic head_load_order();
    int leads[HEAD_ROUNDS] = '{-32, -26, -20};
    gate_schedule observed_list, other_list;
    longint base;
    int observed;

    observed = PORTS - 1;
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'h00, 0, 1);
    rx_all(RX_FULL);
    tx_all(TX_ALWAYS);
    fwd_ready_percent = 100;

    // Port 5 open from 6 to 8 us of every 10 us, the others from 8 to 14 us
    base = (time_now() / 1000 + 30) * 1000;
    observed_list = new_schedule(base, HEAD_CYCLE_NS);
    add_entry(observed_list, 6000, 8'h00);
    add_entry(observed_list, 2000, 8'hFF);
    add_entry(observed_list, 2000, 8'h00);
    other_list = new_schedule(base, HEAD_CYCLE_NS);
    add_entry(other_list, 4000, 8'hFF);
    add_entry(other_list, 4000, 8'h00);
    add_entry(other_list, 2000, 8'hFF);
    for (int p = 0; p < PORTS; p++) load_schedule(p, p == observed ? observed_list : other_list);
    for (int p = 0; p < PORTS; p++) begin
      wait_commit(p);
      timelines[p] = new();
      timelines[p].add(p == observed ? observed_list : other_list);
    end

    // The burst moves 6 cycles later in each round, to cover the spread of
    // the time from a frame end to its enqueue
    for (int round = 0; round < HEAD_ROUNDS; round++) begin
      frame_item first, second, lower;
      longint cycle_start;
      int open_edge, burst_start;

      cycle_start = base + round * HEAD_CYCLE_NS;
      wait_until_time(cycle_start + 1000);
      first = send_new(0, 64, unicast_address(port_bit(observed), 3 * round), 1, 3, 1);
      second = send_new(0, 64, unicast_address(port_bit(observed), 3 * round + 1), 1, 3, 1);
      lower = send_new(0, 64, unicast_address(port_bit(observed), 3 * round + 2), 1, 1, 1);

      open_edge = int'(gate_edge(cycle_start + 6000));
      burst_start = open_edge + leads[round];
      for (int k = 0; k < QUEUES; k++) begin
        int source;
        source = PORTS - 1 - k % 5;
        void'(send_new(source, 64, unicast_address(6'h1F & ~port_bit(source), 40 + k), 1, k, 1, 0,
                       burst_start + (k % 5 < 3 ? 0 : 8)));
      end

      wait_until_time(cycle_start + 8000);
      if (!first.delivered[observed] || !second.delivered[observed] || !lower.delivered[observed])
        fail($sformatf("setup port %0d frames of round %0d not delivered while the gate was open", observed, round));
      else if (lower.first_edge[observed] < second.first_edge[observed])
        fail($sformatf("mismatch port %0d queue 1 frame %0d left at %0d before queue 3 frame %0d at %0d, with one dequeue in flight",
                       observed, lower.id, lower.first_edge[observed], second.id, second.first_edge[observed]));
    end
    finish_traffic();
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic test_host();
    logic [15:0] unmapped[12] = '{16'h0018, 16'h0FFC, 16'h1024, 16'h10D4, 16'h1058, 16'h1600, 16'h1F00, 16'h2C00,
                                  16'h3000, 16'h4C00, 16'h8000, 16'hFFFC};
    logic [15:0] sample;
    logic [31:0] value;
    bit error;

    // Reset values
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < 4; s++) expect_reg(cbs_reg(p, s, CBS_CTRL), 0, 32'hFFFF_FFFF, "CBS_CTRL");
    count_shapers();
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL");
    expect_reg(REG_STATUS, {6'b0, 10'd512, 15'b0, 1'b1}, 32'hFFFF_FFFF, "STATUS");
    expect_reg(REG_STATUS_DESC, USABLE_DESCS, 32'hFFFF_FFFF, "STATUS_DESC");
    expect_reg(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_reg(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    for (int p = 0; p < PORTS; p++) begin
      expect_reg(port_reg(p, PORT_CTRL), 32'h0001_0000, 32'hFFFF_FFFF, "PORT_CTRL");
      expect_reg(port_reg(p, GATE_CTRL), 32'h0000_FF00, 32'hFFFF_FFFF, "GATE_CTRL");
      for (logic [15:0] offset = ADMIN_BASE_LO; offset <= MAC_LATENCY; offset += 4)
        expect_reg(port_reg(p, offset), 0, 32'hFFFF_FFFF, "port register");
      for (int s = 0; s < shaper_count; s++)
        for (logic [15:0] offset = CBS_CTRL; offset <= CBS_CREDIT; offset += 4)
          expect_reg(cbs_reg(p, s, offset), 0, 32'hFFFF_FFFF, "CBS register");
      for (logic [15:0] offset = RX_FRAMES; offset <= DROP_CONGESTION; offset += 4)
        expect_reg(port_reg(p, offset), 0, 32'hFFFF_FFFF, "counter");
    end
    for (int i = 0; i < 16; i++) expect_reg(stream_key_hi(i * 17), 0, 32'h8000_0000, "STREAM_KEY valid");

    // Writable fields
    write_reg(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL reserved");
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h0001_3F3F, 32'hFFFF_FFFF, "IRQ_ENABLE");
    write_reg(REG_IRQ_ENABLE, 0);
    for (int p = 0; p < PORTS; p++) begin
      write_reg(port_reg(p, PORT_CTRL), 32'hFFFF_FFFF);
      expect_reg(port_reg(p, PORT_CTRL), 32'h0FFF_07FF, 32'hFFFF_FFFF, "PORT_CTRL fields");
      write_reg(port_reg(p, ADMIN_BASE_LO), 32'hA5A5_5A5A ^ p);
      write_reg(port_reg(p, ADMIN_BASE_HI), 32'h1234_5678 ^ p);
      write_reg(port_reg(p, ADMIN_CYCLE), 32'h8765_4321 ^ p);
      write_reg(port_reg(p, ADMIN_LENGTH), 32'hFFFF_FFFF);
      write_reg(port_reg(p, MAC_LATENCY), 32'hFFFF_FFFF);
      expect_reg(port_reg(p, ADMIN_BASE_LO), 32'hA5A5_5A5A ^ p, 32'hFFFF_FFFF, "ADMIN_BASE_LO");
      expect_reg(port_reg(p, ADMIN_BASE_HI), 32'h1234_5678 ^ p, 32'hFFFF_FFFF, "ADMIN_BASE_HI");
      expect_reg(port_reg(p, ADMIN_CYCLE), 32'h8765_4321 ^ p, 32'hFFFF_FFFF, "ADMIN_CYCLE");
      expect_reg(port_reg(p, ADMIN_LENGTH), 32'h7F, 32'hFFFF_FFFF, "ADMIN_LENGTH");
      expect_reg(port_reg(p, MAC_LATENCY), 32'hFF, 32'hFFFF_FFFF, "MAC_LATENCY");
      for (int s = 0; s < shaper_count; s++) begin
        write_reg(cbs_reg(p, s, CBS_CTRL), 32'hFFFF_FEFF);
        write_reg(cbs_reg(p, s, CBS_IDLE_SLOPE), 32'hFFFF_0000 | (p * 2 + s + 1));
        write_reg(cbs_reg(p, s, CBS_SEND_SLOPE), 32'hFFFF_FFFF);
        write_reg(cbs_reg(p, s, CBS_HI_CREDIT), 32'hFF80_0001);
        write_reg(cbs_reg(p, s, CBS_LO_CREDIT), 32'h007F_FFFE);
        expect_reg(cbs_reg(p, s, CBS_CTRL), 32'h7, 32'hFFFF_FFFF, "CBS_CTRL");
        expect_reg(cbs_reg(p, s, CBS_IDLE_SLOPE), p * 2 + s + 1, 32'hFFFF_FFFF, "CBS_IDLE_SLOPE");
        expect_reg(cbs_reg(p, s, CBS_SEND_SLOPE), 32'hFFFF, 32'hFFFF_FFFF, "CBS_SEND_SLOPE");
        expect_reg(cbs_reg(p, s, CBS_HI_CREDIT), 32'h0080_0001, 32'h00FF_FFFF, "CBS_HI_CREDIT");
        expect_reg(cbs_reg(p, s, CBS_LO_CREDIT), 32'h007F_FFFE, 32'h00FF_FFFF, "CBS_LO_CREDIT");
        expect_reg(cbs_reg(p, s, CBS_CREDIT), 0, 32'hFFFF_FFFF, "CBS_CREDIT disabled");
        write_reg(cbs_reg(p, s, CBS_CTRL), 32'hFFFF_FFFA);
        expect_reg(cbs_reg(p, s, CBS_CTRL), 32'h102, 32'hFFFF_FFFF, "CBS_CTRL enable");
        expect_reg(cbs_reg(p, s, CBS_CREDIT), 0, 32'hFFFF_FFFF, "CBS_CREDIT enabled and idle");
        write_reg(cbs_reg(p, s, CBS_CTRL), 0);
        expect_reg(cbs_reg(p, s, CBS_CTRL), 0, 32'hFFFF_FFFF, "CBS_CTRL disable");
      end

      // Shapers that are not built
      for (int s = shaper_count; s < 4; s++) begin
        for (logic [15:0] offset = CBS_CTRL; offset <= CBS_CREDIT; offset += 4) begin
          if (p > 0 && offset != CBS_CTRL) continue;
          write_reg(cbs_reg(p, s, offset), 32'hFFFF_FFFF);
          expect_reg(cbs_reg(p, s, offset), 0, 32'hFFFF_FFFF, "unbuilt shaper register");
        end
      end
      set_port_ctrl(p, 0, 0, 1);
    end

    // Read-only and unmapped registers
    ahb_write(REG_ID, 32'h0, error);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    ahb_write(port_reg(2, RX_FRAMES), 32'h55, error);
    expect_reg(port_reg(2, RX_FRAMES), 0, 32'hFFFF_FFFF, "RX_FRAMES after write");
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped");
    end

    // Stream table: the low word waits for the high word
    write_reg(stream_key_lo(7), 32'h1111_2222);
    write_reg(stream_key_hi(7), 32'h0333_4444);
    expect_reg(stream_key_lo(7), 32'h1111_2222, 32'hFFFF_FFFF, "STREAM_KEY_LO");
    expect_reg(stream_key_hi(7), 32'h0333_4444, 32'hFFFF_FFFF, "STREAM_KEY_HI");
    write_reg(stream_key_lo(7), 32'h5555_6666);
    expect_reg(stream_key_lo(7), 32'h1111_2222, 32'hFFFF_FFFF, "STREAM_KEY_LO before the high write");
    write_reg(stream_key_hi(7), 32'h0777_8888);
    expect_reg(stream_key_lo(7), 32'h5555_6666, 32'hFFFF_FFFF, "STREAM_KEY_LO");
    expect_reg(stream_key_hi(7), 32'h0777_8888, 32'hFFFF_FFFF, "STREAM_KEY_HI");
    write_reg(stream_param(200), 32'h001F_FFFF);
    expect_reg(stream_param(200), 32'h001F_FFFF, 32'h001F_FFFF, "STREAM_PARAM");

    // List windows
    write_reg(gcl_admin(2, 5), 32'hC0FF_EE01);
    expect_reg(gcl_admin(2, 5), 32'hC0FF_EE01, 32'hFFFF_FFFF, "GCL_ADMIN");
    write_reg(gcl_admin(3, 5), 32'h1234_5678);
    expect_reg(gcl_admin(3, 5), 32'h1234_5678, 32'hFFFF_FFFF, "GCL_ADMIN");
    write_reg(gcl_admin(5, 63), 32'h8765_4321);
    expect_reg(gcl_admin(5, 63), 32'h8765_4321, 32'hFFFF_FFFF, "GCL_ADMIN");
    expect_reg(gcl_admin(2, 5), 32'hC0FF_EE01, 32'hFFFF_FFFF, "GCL_ADMIN neighbour");
    expect_error(gcl_oper(2, 5), 1, 32'h0);

    // Sizes and alignment
    expect_error(REG_ID, 0, 0, 3'd0);
    expect_error(REG_ID, 0, 0, 3'd1);
    expect_error(REG_ID, 0, 0, 3'd3);
    expect_error(port_reg(1, PORT_CTRL), 1, 32'h0000_0755, 3'd1);
    expect_error(16'h0001, 0);
    expect_error(port_reg(1, PORT_CTRL) + 2, 1, 32'h0000_0755);
    expect_reg(port_reg(1, PORT_CTRL), 32'h0001_0000, 32'hFFFF_FFFF, "PORT_CTRL after bad writes");

    // Transfer with hsel low does nothing
    ahb_list.delete();
    ahb_list.push_back(ahb_txn(port_reg(1, PORT_CTRL), 1, 32'h0000_0301));
    ahb_list[0].select = 0;
    ahb_run();
    expect_reg(port_reg(1, PORT_CTRL), 32'h0001_0000, 32'hFFFF_FFFF, "PORT_CTRL after unselected write");

    // Back-to-back after IDLE
    for (int round = 0; round < 4; round++) begin
      ahb_list.delete();
      ahb_list.push_back(ahb_txn(REG_ID, 0));
      ahb_list[0].idle_before = 1;
      ahb_list.push_back(ahb_txn(REG_STATUS_DESC, 0));
      ahb_list.push_back(ahb_txn(REG_IRQ_ENABLE, 1, 32'h100 << round));
      ahb_list.push_back(ahb_txn(REG_IRQ_ENABLE, 0));
      ahb_list.push_back(ahb_txn(port_reg(round, PORT_CTRL), 0));
      ahb_list.push_back(ahb_txn(REG_ID, 0));
      ahb_list[5].idle_before = round % 2;
      ahb_run();
      if (ahb_list[0].rdata != ID_VALUE || ahb_list[1].rdata[9:0] != USABLE_DESCS || ahb_list[3].rdata != (32'h100 << round)
          || ahb_list[4].rdata != 32'h0001_0000 || ahb_list[5].rdata != ID_VALUE)
        fail($sformatf("mismatch back-to-back reads %08h %08h %08h %08h %08h", ahb_list[0].rdata, ahb_list[1].rdata,
                       ahb_list[3].rdata, ahb_list[4].rdata, ahb_list[5].rdata));
      foreach (ahb_list[i]) if (ahb_list[i].error || !ahb_list[i].done) fail("mismatch back-to-back transfer ERROR");
    end
    write_reg(REG_IRQ_ENABLE, 0);

    // Interrupt: refused change on port 0, done change on port 1
    write_reg(port_reg(0, ADMIN_LENGTH), 0);
    write_reg(port_reg(0, GATE_CTRL), 1);
    expect_reg(REG_IRQ_STATUS, 32'h100, 32'hFFFF_FFFF, "IRQ_STATUS change_error");
    wait_fabric(10);
    if (irq) fail("mismatch irq high with IRQ_ENABLE clear");
    write_reg(REG_IRQ_ENABLE, 32'h100);
    wait_fabric(10);
    if (!irq) fail("mismatch irq low with change_error enabled");
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FEFF);
    expect_reg(REG_IRQ_STATUS, 32'h100, 32'hFFFF_FFFF, "IRQ_STATUS after writing zero to its bit");
    write_reg(REG_IRQ_STATUS, 32'h100);
    expect_reg(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after clear");
    wait_fabric(10);
    if (irq) fail("mismatch irq high after clear");
    begin
      gate_schedule s;
      s = new_schedule(time_now() + 20000, 2000);
      add_entry(s, 1000, 8'hFF);
      add_entry(s, 1000, 8'h0F);
      load_schedule(1, s);
      wait_commit(1);
      expect_reg(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "IRQ_STATUS change_done");
      write_reg(REG_IRQ_ENABLE, 32'h2);
      wait_fabric(10);
      if (!irq) fail("mismatch irq low with change_done enabled");
      write_reg(REG_IRQ_STATUS, 32'h2);
      wait_fabric(10);
      if (irq) fail("mismatch irq high after clearing change_done");
      expect_reg(port_reg(1, OPER_CYCLE), 2000, 32'hFFFF_FFFF, "OPER_CYCLE");
      expect_reg(port_reg(1, OPER_LENGTH), 2, 32'hFFFF_FFFF, "OPER_LENGTH");
    end

    // Access during core reset ends with ERROR
    core_reset_begin();
    wait_fabric(4);
    expect_error(REG_ID, 0);
    expect_error(port_reg(1, PORT_CTRL), 1, 32'h0000_0301);
    wait_fabric(4);
    core_reset_end();
    wait_fabric(6);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during init");
    expect_reg(REG_STATUS, 0, 32'h1, "STATUS.init_done during init");
    expect_reg(port_reg(1, PORT_CTRL), 32'h0001_0000, 32'hFFFF_FFFF, "PORT_CTRL after core reset");
    expect_reg(port_reg(1, OPER_LENGTH), 0, 32'hFFFF_FFFF, "OPER_LENGTH after core reset");
    wait_init();
    expect_reg(REG_STATUS, {6'b0, 10'd512, 15'b0, 1'b1}, 32'hFFFF_FFFF, "STATUS after init");

    // Traffic after it all
    for (int p = 0; p < PORTS; p++) void'(send_new(p, 64 + 50 * p, unicast_address(port_bit(p + 1), p)));
    finish_traffic();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic background_traffic(int frames_per_port, int spacing);
    int start;
    start = cycle + 10;
    for (int k = 0; k < frames_per_port; k++)
      for (int p = 0; p < PORTS; p++)
        void'(send_new(p, rng.range(64, 300), unicast_address(port_bit(p + 1 + (k + p) % 5), k), 1, rng.range(0, 7), 1, 0,
                       start + spacing * k));
  endtask

  // First access after a release, with its address phase at the second
  // edge, as from a master that leaves the same reset at the first. It
  // must read ID, or for a core reset it may end with ERROR.
  task automatic first_access(string what, bit error_allowed);
    @(posedge fabric_clk);
    ahb_list.delete();
    ahb_list.push_back(ahb_txn(REG_ID, 0));
    ahb_run();
    if (!ahb_list[0].done) fail($sformatf("mismatch first access after %s not ended", what));
    else if (ahb_list[0].error) begin
      if (!error_allowed) fail($sformatf("mismatch first access after %s ended with ERROR", what));
    end else if (ahb_list[0].waits <= 1) begin
      fail($sformatf("mismatch first access after %s ended with a zero-wait OKAY, not performed", what));
    end else if (ahb_list[0].rdata != ID_VALUE) begin
      fail($sformatf("mismatch first access after %s read %08h", what, ahb_list[0].rdata));
    end
  endtask

  // Fabric reset of the minimum length released offset ns after edge F0,
  // with the bus IDLE throughout. After F1 the master drives a write of
  // 0x6a to port 2 MAC_LATENCY and reads it back, or reads it alone, so
  // that the first address phase is taken at F2.
  task automatic first_slot(real offset, bit write);
    logic [15:0] addr;
    logic [31:0] old_value, expected;
    string what;

    addr = port_reg(2, MAC_LATENCY);
    old_value = write ? 32'h5c : 32'h93;
    write_reg(addr, old_value);
    @(posedge fabric_clk);
    #1.0;
    fabric_reset_begin();
    repeat (8) @(posedge fabric_clk);
    #(offset);
    fabric_reset_end();
    @(posedge fabric_clk);

    ahb_list.delete();
    if (write) ahb_list.push_back(ahb_txn(addr, 1, 32'h6a));
    ahb_list.push_back(ahb_txn(addr, 0));
    ahb_run();
    if (write) begin
      what = "write of 6a to";
      expected = 32'h6a;
    end else begin
      what = "read of";
      expected = old_value;
    end
    foreach (ahb_list[i])
      if (!ahb_list[i].done || ahb_list[i].error)
        fail($sformatf("mismatch %s %04h in the first slot after a fabric reset released %.1f ns after an edge ended with ERROR",
                       what, addr, offset));
    if (ahb_list[ahb_list.size() - 1].rdata != expected)
      fail($sformatf("mismatch %s %04h in the first slot after a fabric reset released %.1f ns after an edge: read %08h expected %08h",
                     what, addr, offset, ahb_list[ahb_list.size() - 1].rdata, expected));
    write_reg(addr, 0);
  endtask

  // Port 0 MAC_LATENCY holds 0x1d when the address phase of a write of
  // 0x87 to port 4 MAC_LATENCY is taken at edge Fa. The fabric reset falls
  // delay ns after the next edge F0, at which the request to the core is
  // raised, while the master keeps its next address phase, a write to port
  // 0 MAC_LATENCY, on the bus through every edge of the reset. Port 0 must
  // keep 0x1d, and port 4 may take 0x87 or keep its value.
  task automatic reset_in_write(real delay, output bit wrong_port, output bit wrong_value, output logic [31:0] seen);
    logic [15:0] target, next_addr;
    logic [31:0] old_value, value;

    target = port_reg(4, MAC_LATENCY);
    next_addr = port_reg(0, MAC_LATENCY);
    old_value = 32'h40 + 32'(int'(delay * 3.0));
    write_reg(next_addr, 32'h1d);
    write_reg(target, old_value);

    ahb_list.delete();
    ahb_list.push_back(ahb_txn(target, 1, 32'h87));
    ahb_list.push_back(ahb_txn(next_addr, 1, 32'h5b));
    @(negedge fabric_clk);
    ahb_drive_address(0);
    htrans = 2'b10;
    @(negedge fabric_clk);
    hwdata = 32'h87;
    ahb_drive_address(1);
    htrans = 2'b10;
    @(posedge fabric_clk);
    #(delay);
    fabric_reset_begin();
    repeat (9) @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_drive_address(-1);
    #1.0;
    fabric_reset_end();
    wait_fabric(3);

    read_reg(next_addr, value);
    wrong_port = value != 32'h1d;
    seen = value;
    read_reg(target, value);
    wrong_value = value != old_value && value != 32'h87;
    write_reg(next_addr, 0);
    write_reg(target, 0);
  endtask

  // Reset falls from 0.12 to 16.44 ns after F0, which spans the first core
  // edge after F0 at any phase of the clocks
  task automatic resets_in_writes();
    int count, wrong_ports, wrong_values;
    real first_wrong, last_wrong;
    logic [31:0] first_seen;

    count = 0;
    wrong_ports = 0;
    wrong_values = 0;
    first_wrong = -1.0;
    last_wrong = -1.0;
    for (int k = 0; k <= 48; k++) begin
      bit wrong_port, wrong_value;
      logic [31:0] seen;
      real delay;
      delay = 0.12 + 0.34 * k;
      reset_in_write(delay, wrong_port, wrong_value, seen);
      count++;
      if (wrong_port) begin
        if (wrong_ports == 0) begin
          first_wrong = delay;
          first_seen = seen;
        end
        last_wrong = delay;
        wrong_ports++;
      end
      if (wrong_value) wrong_values++;
    end
    if (wrong_ports > 0)
      fail($sformatf("mismatch port 0 MAC_LATENCY changed by a fabric reset during a write to port 4 in %0d of %0d falls, %.2f to %.2f ns after the request edge (first read %08h, expected 0000001d)",
                     wrong_ports, count, first_wrong, last_wrong, first_seen));
    if (wrong_values > 0)
      fail($sformatf("mismatch port 4 MAC_LATENCY neither its old value nor 87 after a fabric reset during its write in %0d of %0d falls",
                     wrong_values, count));
  endtask

  task automatic pulse_resets(bit core, bit fabric);
    #(real'(rng.range(0, 16000)) / 1000.0);
    if (core) core_reset_begin();
    if (core && fabric) #(real'(rng.range(0, 5000)) / 1000.0);
    if (fabric) fabric_reset_begin();
    #(16.0 * fabric_half_ns);
    if (fabric) fabric_reset_end();
    if (core && fabric) #(real'(rng.range(0, 5000)) / 1000.0);
    if (core) core_reset_end();
  endtask

  task automatic test_resets();
    real offsets[3] = '{2.0, 8.5, 15.0};
    logic [31:0] value;

    // Fabric reset alone in mid-traffic: frames and registers stay, and
    // irq comes back from a refused change of port 0
    set_port_ctrl(2, 8'h0F, 3, 12'h222);
    write_reg(REG_IRQ_ENABLE, 32'h100);
    write_reg(port_reg(0, ADMIN_LENGTH), 0);
    write_reg(port_reg(0, GATE_CTRL), 1);
    wait_fabric(4);
    if (!irq) fail("mismatch irq low with change_error enabled before a fabric reset");
    background_traffic(30, 50);
    wait_cycles(600);
    pulse_resets(0, 1);
    first_access("fabric reset", 0);

    // irq follows again from the third or fourth edge after the release
    while (irq_back < 0 && int'(fabric_cycle) - fabric_release_cycle < 12) @(negedge fabric_clk);
    $display("irq back %0d cycles after the fabric reset pin rose", irq_back);
    if (irq_back < 0 || irq_back > 4)
      fail($sformatf("mismatch irq back %0d cycles after a fabric reset with change_error enabled, 4 allowed", irq_back));
    expect_reg(port_reg(2, PORT_CTRL), 32'h0222_030F, 32'hFFFF_FFFF, "PORT_CTRL after fabric reset");
    expect_reg(REG_IRQ_ENABLE, 32'h100, 32'hFFFF_FFFF, "IRQ_ENABLE after fabric reset");
    finish_traffic();

    // Core reset alone in mid-traffic
    background_traffic(30, 50);
    wait_cycles(500);
    pulse_resets(1, 0);
    first_access("core reset", 1);
    expect_reg(REG_STATUS, 0, 32'h1, "STATUS.init_done after core reset");
    expect_reg(port_reg(2, PORT_CTRL), 32'h0001_0000, 32'hFFFF_FFFF, "PORT_CTRL after core reset");
    expect_reg(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after core reset");
    expect_reg(port_reg(0, RX_FRAMES), 0, 32'hFFFF_FFFF, "RX_FRAMES after core reset");
    wait_init();
    background_traffic(10, 60);
    finish_traffic();

    // Core reset with every transmitter stalled on an offered beat, in both
    // classes, and every receiver inside a long frame
    begin
      bit offered;
      int start;
      for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'hF0, 0, 1);
      tx_all(TX_STALL);
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new((p + 1) % PORTS, 1500, unicast_address(port_bit(p), 80 + p), 1, 1));
        void'(send_new((p + 2) % PORTS, 700, unicast_address(port_bit(p), 90 + p), 1, 6));
      end
      start = cycle;
      do begin
        wait_cycles(8);
        offered = 1;
        for (int p = 0; p < PORTS; p++) offered &= tx_tvalid[p];
      end while (!offered && int'(cycle) - start < 3000);
      if (!offered) fail("mismatch stalled transmitters not all offering a beat");
      for (int p = 0; p < PORTS; p++) void'(send_new(p, 1518, unicast_address(port_bit(p + 3), 100 + p), 1, 3));
      wait_cycles(100 + rng.range(0, 40));
      pulse_resets(1, 0);
      tx_all(TX_ALWAYS);
      first_access("core reset with stalled transmitters", 1);
      wait_init();
      background_traffic(20, 40);
      finish_traffic();
    end

    // Both at their minimum length
    background_traffic(10, 60);
    wait_cycles(300);
    pulse_resets(1, 1);
    first_access("both resets", 1);
    wait_init();
    expect_reg(port_reg(0, RX_FRAMES), 0, 32'hFFFF_FFFF, "RX_FRAMES after both resets");
    background_traffic(10, 60);
    finish_traffic();

    // Core reset in each cycle of a register access
    for (int k = 0; k < 12; k++) begin
      ahb_list.delete();
      ahb_list.push_back(ahb_txn(port_reg(1, PORT_CTRL), 1, 32'h0000_0100 | k));
      ahb_list.push_back(ahb_txn(REG_ID, 0));
      fork
        ahb_run();
        begin
          wait_fabric(k + 1);
          #(real'(rng.range(0, 16000)) / 1000.0);
          core_reset_begin();
          #(16.0 * fabric_half_ns);
          core_reset_end();
        end
      join
      foreach (ahb_list[i]) if (!ahb_list[i].done) fail($sformatf("mismatch access not ended, core reset at cycle %0d", k));
      if (!ahb_list[1].error && ahb_list[1].rdata != ID_VALUE)
        fail($sformatf("mismatch ID read %08h around a core reset at cycle %0d", ahb_list[1].rdata, k));
      wait_fabric(6);
      expect_reg(port_reg(1, PORT_CTRL), 32'h0001_0000, 32'hFFFF_FFFF, "PORT_CTRL after core reset in an access");
      write_reg(port_reg(1, PORT_CTRL), 32'h0001_0200 | k);
      expect_reg(port_reg(1, PORT_CTRL), 32'h0001_0200 | k, 32'hFFFF_FFFF, "PORT_CTRL written after core reset");
      model.write_port_ctrl(1, 32'h0001_0200 | k);
      wait_init();
    end

    // Fabric reset in each cycle of a register access
    for (int k = 0; k < 12; k++) begin
      ahb_list.delete();
      ahb_list.push_back(ahb_txn(port_reg(1, PORT_CTRL), 1, 32'h0001_0100 | k));
      ahb_list.push_back(ahb_txn(REG_ID, 0));
      ahb_lenient = 1;
      fork
        ahb_run();
        begin
          wait_fabric(k + 1);
          #(real'(rng.range(0, 16000)) / 1000.0);
          fabric_reset_begin();
          #(16.0 * fabric_half_ns);
          fabric_reset_end();
        end
      join
      ahb_lenient = 0;
      foreach (ahb_list[i]) if (!ahb_list[i].done) fail($sformatf("mismatch access not ended, fabric reset at cycle %0d", k));
      wait_fabric(4);
      read_reg(port_reg(1, PORT_CTRL), value);
      if (value != (32'h0001_0100 | k) && value != (k == 0 ? 32'h0001_020B : 32'h0001_0000))
        fail($sformatf("mismatch PORT_CTRL %08h after fabric reset in a write", value));
      write_reg(port_reg(1, PORT_CTRL), 32'h0001_0000);
      expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after fabric reset in an access");
      model.write_port_ctrl(1, 32'h0001_0000);
    end

    // First slot after a fabric reset
    foreach (offsets[i]) begin
      first_slot(offsets[i], 1);
      first_slot(offsets[i], 0);
    end
    resets_in_writes();

    background_traffic(10, 60);
    finish_traffic();
    line_rate_after_core_reset();
    resets_in_a_cell();
  endtask

  // Every MAC starts 200-byte frames at line rate in the cycle in which its
  // rx_tready first rises after a core reset, with lookups answered within
  // 16 cycles and every transmit MAC at line rate. Ready must stay high
  // from its rise to the end of the port's last frame.
  task automatic line_rate_after_core_reset();
    int low_cycles[PORTS];
    int open_cycle[PORTS];
    bit done;
    int total;

    #(real'(rng.range(0, 8000)) / 1000.0);
    core_reset_begin();
    #(16.0 * fabric_half_ns);
    core_reset_end();
    rx_all(RX_LINE);
    tx_all(TX_LINE);
    for (int p = 0; p < PORTS; p++) begin
      low_cycles[p] = 0;
      open_cycle[p] = -1;
      rx_wait_ready[p] = 1;
      for (int k = 0; k < 4; k++) void'(send_new(p, 200, unicast_address(port_bit(p + 1), 150 + k), 1, k, 1));
    end

    do begin
      @(negedge core_clk);
      done = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (open_cycle[p] < 0 && rx_tready[p]) open_cycle[p] = cycle;
        if (open_cycle[p] < 0) begin
          done = 0;
          continue;
        end
        if (rx_frame[p] == null && rx_queue[p].items.size() == 0) continue;
        done = 0;
        if (!rx_tready[p]) low_cycles[p]++;
      end
      if (init_watch) begin
        bit open;
        open = 1;
        for (int p = 0; p < PORTS; p++) open &= open_cycle[p] >= 0;
        if (open) init_watch = 0;
      end
    end while (!done && int'(cycle) - core_release_cycle < 2000);
    if (!done) fail("mismatch line-rate frames after a core reset not received in 2000 cycles");
    init_watch = 0;

    total = 0;
    for (int p = 0; p < PORTS; p++) total += low_cycles[p];
    $display("rx_tready opened %0d %0d %0d %0d %0d %0d cycles after core reset, low in %0d %0d %0d %0d %0d %0d cycles after",
             open_cycle[0] - core_release_cycle, open_cycle[1] - core_release_cycle, open_cycle[2] - core_release_cycle,
             open_cycle[3] - core_release_cycle, open_cycle[4] - core_release_cycle, open_cycle[5] - core_release_cycle,
             low_cycles[0], low_cycles[1], low_cycles[2], low_cycles[3], low_cycles[4], low_cycles[5]);
    for (int p = 0; p < PORTS; p++)
      if (low_cycles[p] > 0)
        fail($sformatf("mismatch rx%0d_tready low in %0d cycles of line-rate frames started at its rise after a core reset (%0d port-cycles on all ports)",
                       p, low_cycles[p], total));
    finish_traffic();
    rx_all(RX_FULL);
    tx_all(TX_ALWAYS);
  endtask

  // Core reset in each cycle of one cell of a long frame on port 2, so that
  // one reset falls while the frame's chain link waits for the LINK write
  // port. After each reset the stopped outputs let 576 cells of traffic
  // fill the buffer, which takes every cell of the rebuilt free list, so a
  // stray link write into the list shows as a lost or doubled cell. Every
  // port sends at line rate once the outputs run, so 600 cycles without a
  // delivery, longer than a 1518-byte frame, end the drain.
  task automatic resets_in_a_cell();
    int start;
    for (int k = 0; k < 16; k++) begin
      start = cycle + 20;
      void'(send_new(2, 1518, unicast_address(port_bit(3), 120 + k), 1, 0, 1, 0, start));
      while (int'(cycle) < start + 200 + k) @(negedge core_clk);
      #2.0;
      core_reset_begin();
      #(16.0 * fabric_half_ns);
      core_reset_end();
      wait_init();
      model.allow_congestion = 1;
      tx_all(TX_STALL);
      start = cycle + 10;
      for (int j = 0; j < 4; j++)
        for (int p = 0; p < PORTS; p++)
          void'(send_new(p, 1518, unicast_address(port_bit(p + 1 + j), 140 + j), 1, 0, 1, 0, start));
      while (!rx_idle_all()) wait_cycles(16);
      tx_all(TX_ALWAYS);
      finish_traffic(40000, 600);
    end
  endtask

  // ==========================================================================
  // Express start and preemptable resume under bank contention
  // ==========================================================================
  // Both runs send every frame as broadcast from ports 0 and 1, so egress
  // ports 2 to 5 read the same words from the same banks in step and carry
  // both classes. Queue 7 is express on every port.
  //
  // A first beat may use 8 cycles of the transmit offset from the now
  // register, 10 for the waits of the first two reads and 2 for the other
  // class. The 13 cycles for an earlier frame of the same class apply only
  // while one is still leaving, which never holds here.
  localparam int EXPRESS_START_CYCLES = 8 + 10 + 2;

  // Ports 2 to 5 also receive at line rate for ports 0 and 1, which adds
  // their reads at the banks and free-list pops at the LINK read port,
  // where the chain walks of the contexts wait
  task automatic contention_traffic(int first, int last);
    for (int p = 2; p < PORTS; p++)
      for (int start = first + 170 * p; start < last; start += 700)
        void'(send_new(p, 256, unicast_address(port_bit(p % 2), start % 251), 1, 2, 1, 0, start));
  endtask

  // An express frame from port 0 that just fits its window waits behind
  // the opening of queue 7, and a preemptable frame from port 1 reaches
  // the pins 10 to 57 cycles ahead of the opening. The express frames
  // take 25 or 26 words, so their start bank moves through all eight.
  task automatic test_express_start();
    gate_schedule list;
    frame_item express[$];
    frame_item preemptable[$];
    longint open_edges[$];
    longint t0, cycle_time, opening_offset, window;
    int rounds, worst, on_line, late;

    rounds = 48;
    cycle_time = 2600;
    opening_offset = 1000;
    window = 980;
    rx_all(RX_FULL);
    tx_all(TX_LINE);
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'h80, 0, 1);

    t0 = (time_now() / 1000 + 20) * 1000;
    list = new_schedule(t0, cycle_time);
    add_entry(list, int'(opening_offset), 8'h7F);
    add_entry(list, int'(window), 8'hFF);
    add_entry(list, int'(cycle_time - opening_offset - window), 8'h7F);
    for (int p = 2; p < PORTS; p++) load_schedule(p, list);
    for (int p = 2; p < PORTS; p++) begin
      wait_commit(p);
      timelines[p] = new();
      timelines[p].add(list);
    end

    for (int p = 2; p < PORTS; p++) rx_mode[p] = RX_LINE;
    contention_traffic(int'(gate_edge(t0 + cycle_time * 3)) - 300, int'(gate_edge(t0 + cycle_time * (rounds + 3))));
    for (int k = 0; k < rounds; k++) begin
      longint opening, open_edge;
      int length;
      opening = t0 + cycle_time * (k + 3) + opening_offset;
      open_edge = gate_edge(opening);
      length = longest_fit(int'(opening + window - ptp_at(edge_reaching(opening))), 0);
      express.push_back(send_new(0, length, BROADCAST, 1, 7, 1, 0, int'(open_edge) - 200));
      preemptable.push_back(send_new(1, 400, BROADCAST, 1, 0, 1, 0, int'(open_edge) - 10 - k - 130));
      open_edges.push_back(open_edge);
    end
    drain(20000);

    // First express beat against its opening, with the preemptable frame
    // on the line
    worst = 0;
    on_line = 0;
    late = 0;
    for (int k = 0; k < rounds; k++) begin
      for (int p = 2; p < PORTS; p++) begin
        int first, latency;
        if (!express[k].delivered[p] || !preemptable[k].delivered[p]) continue;
        first = express[k].first_edge[p];
        latency = first - int'(open_edges[k]);
        if (preemptable[k].first_edge[p] > int'(open_edges[k]) || preemptable[k].last_edge[p] < first) continue;
        on_line++;
        if (latency > worst) worst = latency;
        if (latency > EXPRESS_START_CYCLES - 1) begin
          late++;
          fail($sformatf("mismatch port %0d express frame %0d first beat %0d cycles after its gate opened, %0d allowed (lead %0d)",
                         p, express[k].id, latency, EXPRESS_START_CYCLES - 1,
                         int'(open_edges[k]) - preemptable[k].first_edge[p]));
        end
        check_close_rule(express[k], p);
      end
    end
    $display("express starts with a preemptable frame on the line %0d, late %0d, latest %0d cycles after the opening",
             on_line, late, worst);
    if (on_line < 3 * rounds) fail($sformatf("setup only %0d express starts with a preemptable frame on the line", on_line));
    finish_traffic();
  endtask

  // Preemptable frames of 1518 bytes from port 1 leave back to back, and
  // express frames of 64 to 72 bytes from port 0 break in 37 to 67
  // cycles apart. The lengths move the express start bank and the
  // spacing moves the express reads against the pending preemptable
  // reads. The strict gap check judges every resume.
  task automatic test_preemptable_resume();
    frame_item preemptable[$];
    frame_item express[$];
    int start, resumes;

    rx_all(RX_FULL);
    tx_all(TX_LINE);
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'h80, 0, 1);

    for (int p = 2; p < PORTS; p++) rx_mode[p] = RX_LINE;
    start = cycle + 20;
    for (int k = 0; k < 12; k++) preemptable.push_back(send_new(1, 1518, BROADCAST, 1, 0, 1, 0, start));
    contention_traffic(start, start + 12000);
    start += 500;
    for (int i = 0; i < 200; i++) begin
      express.push_back(send_new(0, 64 + (5 * i) % 9, BROADCAST, 1, 7, 1, 0, start));
      start += 37 + i % 31;
    end
    drain(30000);

    // Express frames wholly inside a preemptable frame
    resumes = 0;
    foreach (express[i]) begin
      for (int p = 2; p < PORTS; p++) begin
        foreach (preemptable[k]) begin
          if (preemptable[k].first_edge[p] < express[i].first_edge[p] && preemptable[k].last_edge[p] > express[i].last_edge[p])
            resumes++;
        end
      end
    end
    $display("preemptable resumes after an express frame %0d", resumes);
    if (resumes < 600) fail($sformatf("setup only %0d express frames inside a preemptable frame", resumes));
    finish_traffic();
  endtask

  // ==========================================================================
  // Lists of short entries
  // ==========================================================================
  // Slack from the last beat received to the first beat at the pins: the
  // filter decision, the enqueue and head load, and the read of two words
  localparam int DEPARTURE_SLACK_EDGES  = 64;
  localparam int DEPARTURE_LIMIT_CYCLES = 20000;

  // First edge from ready on whose registered time finds the frame's gate
  // open and the frame fitting before the next close. A close found at one
  // edge holds for the later edges before it.
  function automatic longint first_fit_edge(int port, frame_item frame, longint ready, longint limit);
    longint close, now;
    close = -1;
    for (longint e = ready; e < limit; e++) begin
      now = ptp_at(e);
      if (!timelines[port].gate_open(frame.queue, now)) continue;
      if (now >= close) close = timelines[port].next_close(frame.queue, now);
      if (close - now >= HORIZON_NS || frame_fits(frame.length(), int'(close - now), mac_latency[port])) return e;
    end
    return -1;
  endfunction

  // Frames of one queue from one receiving port leave in the order sent.
  // Each must start within margin list cycles of the first edge at which it
  // could: received, the frame ahead gone, its gate open and the frame
  // fitting before the close. The first beat comes 8 edges after the edge
  // that registers the time.
  task automatic check_departures(int port, frame_item frames[$], longint cycle_time, int margin, string list_name);
    longint cycle_edges, ready, possible, latest, limit;
    cycle_edges = (cycle_time * 1000 + period_ps - 1) / period_ps;
    foreach (frames[k]) begin
      frame_item frame;
      frame = frames[k];
      limit = cycle + DEPARTURE_LIMIT_CYCLES;
      while (frame.rx_end_cycle < 0 && cycle < limit) @(negedge core_clk);
      if (frame.rx_end_cycle < 0) begin
        fail($sformatf("setup port %0d frame %0d not received in %0d cycles", port, frame.id, DEPARTURE_LIMIT_CYCLES));
        return;
      end

      ready = frame.rx_end_cycle;
      if (k > 0 && frames[k - 1].last_edge[port] > ready) ready = frames[k - 1].last_edge[port];
      possible = first_fit_edge(port, frame, ready, ready + (margin + 2) * cycle_edges + 1000);
      if (possible < 0) begin
        fail($sformatf("setup port %0d frame %0d of %0d bytes in queue %0d fits nowhere in %s", port, frame.id,
                       frame.length(), frame.queue, list_name));
        return;
      end
      latest = possible + 8 + margin * cycle_edges + DEPARTURE_SLACK_EDGES;
      limit = possible + DEPARTURE_LIMIT_CYCLES + longint'(wire_ns(frame.length()) * 1000.0) / period_ps;
      while (!frame.delivered[port] && cycle < limit) @(negedge core_clk);

      if (!frame.delivered[port]) begin
        fail($sformatf("mismatch port %0d frame %0d of %0d bytes in queue %0d not started in %0d cycles after it could at edge %0d, latest %0d with %0d list cycles, %s",
                       port, frame.id, frame.length(), frame.queue, DEPARTURE_LIMIT_CYCLES, possible + 8, latest, margin,
                       list_name));
        return;
      end
      if (frame.first_edge[port] > latest) begin
        fail($sformatf("mismatch port %0d frame %0d of %0d bytes in queue %0d started at edge %0d, %0d edges after it could at edge %0d, latest %0d with %0d list cycles, %s",
                       port, frame.id, frame.length(), frame.queue, frame.first_edge[port],
                       frame.first_edge[port] - possible - 8, possible + 8, latest, margin, list_name));
        return;
      end
      check_close_rule(frame, port);
    end
  endtask

  // Lists written first and then requested in a row
  task automatic start_lists(int ports[$], gate_schedule lists[PORTS]);
    longint base;
    logic [31:0] done_mask;
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      for (int k = 0; k < lists[p].length; k++)
        write_reg(gcl_admin(p, k), gcl_word(lists[p].interval[k], lists[p].gates[k], lists[p].operation[k]));
    end

    base = (time_now() / 1000 + 12) * 1000;
    done_mask = 0;
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      lists[p].base = base;
      write_reg(port_reg(p, ADMIN_BASE_LO), base[31:0]);
      write_reg(port_reg(p, ADMIN_BASE_HI), base[63:32]);
      write_reg(port_reg(p, ADMIN_CYCLE), lists[p].cycle_time[31:0]);
      write_reg(port_reg(p, ADMIN_LENGTH), lists[p].length);
      write_reg(port_reg(p, GATE_CTRL), 32'h1);
      done_mask[p] = 1'b1;
    end
    foreach (ports[i]) begin
      wait_commit(ports[i], 4000);
      timelines[ports[i]].add(lists[ports[i]]);
    end
    write_reg(REG_IRQ_STATUS, done_mask);
  endtask

  // One entry of 4 ms with every gate open, so that frames held back leave
  // and the short entries stop taking reads of the list memories
  task automatic open_gates(int ports[$]);
    gate_schedule flush;
    logic [31:0] done_mask;
    flush = new_schedule((time_now() / 1000 + 14) * 1000, 4000000);
    add_entry(flush, 4000000, 8'hFF);
    done_mask = 0;
    foreach (ports[i]) begin
      load_schedule(ports[i], flush);
      done_mask[ports[i]] = 1'b1;
    end
    foreach (ports[i]) begin
      wait_commit(ports[i], 4000);
      timelines[ports[i]].add(flush);
    end
    write_reg(REG_IRQ_STATUS, done_mask);
  endtask

  // Lists start together on the given ports. Frames for one queue of each
  // port arrive on the next port up 3,000 cycles after the lists took over,
  // and must leave within the port's margin of list cycles from the first
  // edge they could.
  task automatic frames_through_lists(int ports[$], gate_schedule lists[PORTS], int queues[PORTS],
                                      int lengths[PORTS][3], int margins[PORTS], string names[PORTS]);
    frame_list sent[PORTS];
    start_lists(ports, lists);
    foreach (ports[i]) begin
      frame_list list;
      int p, start;
      p = ports[i];
      list = new();
      sent[p] = list;
      start = int'(edge_reaching(lists[p].base)) + 3000;
      for (int k = 0; k < 3; k++)
        list.items.push_back(send_new((p + 1) % PORTS, lengths[p][k], unicast_address(port_bit(p), 120 + 4 * p + k), 1,
                                      queues[p], 1, 0, start));
    end
    foreach (ports[i])
      check_departures(ports[i], sent[ports[i]].items, lists[ports[i]].cycle_time, margins[ports[i]], names[ports[i]]);
    open_gates(ports);
  endtask

  // Entries of the given length, with the gate of queue open in every entry
  // but the last and the other gates changing, or every gate open for a
  // queue below 0
  function automatic gate_schedule uniform_list(int entries, int interval, int queue);
    gate_schedule s;
    s = new_schedule(0, longint'(entries) * interval);
    for (int k = 0; k < entries; k++) begin
      if (queue < 0) add_entry(s, interval, 8'hFF);
      else add_entry(s, interval, ((k < entries - 1) ? (8'h1 << queue) : 8'h00) | (8'(37 * k + 11) & ~(8'h1 << queue)));
    end
    return s;
  endfunction

  // ==========================================================================
  // Entries shorter than a list read
  // ==========================================================================
  // Port 4 runs 16 to 64 entries of 20 to 33 ns with every gate open, and
  // three frames of 64 to 1,500 bytes for one of its queues must leave
  // within a few list cycles. Port 1 then changes from a list of such
  // entries to one of long entries.
  task automatic test_gcl_under_34ns();
    gate_schedule lists[PORTS];
    int queues[PORTS];
    int lengths[PORTS][3];
    int margins[PORTS];
    string names[PORTS];
    int entries;

    tx_all(TX_LINE);
    entries = rng.range(16, 64);
    lists[4] = new_schedule(0, 0);
    for (int k = 0; k < entries; k++) begin
      add_entry(lists[4], rng.range(20, 33), 8'hFF);
      lists[4].cycle_time += lists[4].interval[k];
    end
    queues[4] = rng.range(0, QUEUES - 1);
    for (int k = 0; k < 3; k++) lengths[4][k] = rng.range(64, 1500);
    margins[4] = 3;
    names[4] = $sformatf("%0d entries of 20 to 33 ns in %0d ns with every gate open", entries, lists[4].cycle_time);
    frames_through_lists('{4}, lists, queues, lengths, margins, names);
    change_after_short_entries(1);
    finish_traffic();
  endtask

  // Port p runs 50 entries of 29 ns with queue 0 open in every one, queues
  // 1 to 3 changing and queues 4 to 7 closed. 2,000 cycles after the list
  // took over, a change to 3,000 ns with every gate open and 2,000 ns with
  // gates 0x0F is requested 12,000 ns ahead. It must be committed by its
  // change time, the gates must follow the new list, and two frames of
  // queue 6 waiting for it must leave in its first entry, the first at the
  // opening.
  task automatic change_after_short_entries(int port);
    gate_schedule lists[PORTS];
    gate_schedule next;
    frame_item frames[$];
    longint change_time, opening_edge, committed;
    logic [31:0] value;

    lists[port] = new_schedule(0, 50 * 29);
    for (int k = 0; k < 50; k++) add_entry(lists[port], 29, 8'h01 | (8'(37 * k + 11) & 8'h0E));
    start_lists('{port}, lists);
    wait_until_time(lists[port].base);
    wait_cycles(2000);

    // Request, accepted and pending
    next = new_schedule(0, 5000);
    add_entry(next, 3000, 8'hFF);
    add_entry(next, 2000, 8'h0F);
    for (int k = 0; k < next.length; k++)
      write_reg(gcl_admin(port, k), gcl_word(next.interval[k], next.gates[k], next.operation[k]));
    change_time = time_now() + 12000;
    next.base = change_time;
    write_reg(port_reg(port, ADMIN_BASE_LO), next.base[31:0]);
    write_reg(port_reg(port, ADMIN_BASE_HI), next.base[63:32]);
    write_reg(port_reg(port, ADMIN_CYCLE), next.cycle_time[31:0]);
    write_reg(port_reg(port, ADMIN_LENGTH), next.length);
    write_reg(port_reg(port, GATE_CTRL), 32'h1);
    timelines[port].add(next);
    read_reg(port_reg(port, GATE_CTRL), value);
    if (!value[0]) fail($sformatf("mismatch port %0d GATE_CTRL.change not pending after the request", port));
    expect_reg(REG_IRQ_STATUS, 0, 32'h1 << (IRQ_CHANGE_ERROR + port), "IRQ_STATUS change_error");
    frames.push_back(send_new((port + 1) % PORTS, 200, unicast_address(port_bit(port), 110), 1, 6, 1));
    frames.push_back(send_new((port + 1) % PORTS, 400, unicast_address(port_bit(port), 111), 1, 6, 1));

    // Committed by the change time
    wait_until_time(change_time + 50);
    read_reg(port_reg(port, GATE_CTRL), value);
    if (value[0]) begin
      committed = -1;
      while (committed < 0 && time_now() < change_time + 100000) begin
        read_reg(port_reg(port, GATE_CTRL), value);
        if (!value[0]) committed = time_now();
      end
      fail($sformatf("mismatch port %0d list change still pending 50 ns after its change time, with 50 entries of 29 ns running, %s",
                     port, (committed < 0) ? "and 100 us after it"
                                           : $sformatf("committed by %0d ns after it", committed - change_time)));
      return;
    end
    check_gate_ctrl(port, "at the change time from 50 entries of 29 ns");
    expect_reg(port_reg(port, OPER_CYCLE), 5000, 32'hFFFF_FFFF, "OPER_CYCLE");
    expect_reg(port_reg(port, OPER_LENGTH), 2, 32'h7F, "OPER_LENGTH");
    expect_reg(REG_IRQ_STATUS, 32'h1 << port, 32'h101 << port, "IRQ_STATUS change_done");
    write_reg(REG_IRQ_STATUS, 32'h1 << port);

    // Queue 6 opens at the change time
    opening_edge = gate_edge(change_time);
    wait_until_time(change_time + 3000);
    if (!frames[0].delivered[port] || frames[0].first_edge[port] < opening_edge + 7
        || frames[0].first_edge[port] > opening_edge + 7 + BANK_WAIT_EDGES)
      fail($sformatf("mismatch port %0d frame waiting for the change from 50 entries of 29 ns started at edge %0d, expected %0d to %0d",
                     port, frames[0].first_edge[port], opening_edge + 7, opening_edge + 7 + BANK_WAIT_EDGES));
    if (!frames[1].delivered[port])
      fail($sformatf("mismatch port %0d second frame of queue 6 not sent in the first entry after the change", port));
    foreach (frames[k]) check_close_rule(frames[k], port);

    // Gate states through the next cycle
    wait_until_time(change_time + 4000);
    check_gate_ctrl(port, "in entry 1 after the change from 50 entries of 29 ns");
    wait_until_time(change_time + 6500);
    check_gate_ctrl(port, "in entry 0 of the second cycle after the change");
  endtask

  // ==========================================================================
  // Entries of 34 to 48 ns
  // ==========================================================================
  // 40 entries of 34, 36 and 38 ns on ports 0, 2 and 4, then of 44 and 48
  // ns on ports 1 and 3, every gate open, with frames of 86, 1,168 and 458
  // bytes. Port 5 runs 64 entries of 44 ns, queue 2 closed in the last, and
  // three frames of 694 bytes for queue 2, each needing 2,560 ns of the
  // 2,772 ns open, leave one a cycle.
  task automatic test_gcl_34_to_48ns();
    gate_schedule lists[PORTS];
    int queues[PORTS];
    int lengths[PORTS][3];
    int margins[PORTS];
    string names[PORTS];
    int intervals[PORTS] = '{34, 44, 36, 48, 38, 44};

    tx_all(TX_LINE);
    for (int p = 0; p < PORTS; p++) begin
      if (p == 5) begin
        lists[p] = uniform_list(64, intervals[p], 2);
        queues[p] = 2;
        lengths[p] = '{694, 694, 694};
        margins[p] = 1;
        names[p] = "64 entries of 44 ns with queue 2 closed in the last";
      end else begin
        lists[p] = uniform_list(40, intervals[p], -1);
        queues[p] = rng.range(0, QUEUES - 1);
        lengths[p] = '{86, 1168, 458};
        margins[p] = 3;
        names[p] = $sformatf("40 entries of %0d ns with every gate open", intervals[p]);
      end
    end
    frames_through_lists('{0, 2, 4}, lists, queues, lengths, margins, names);
    frames_through_lists('{1, 3, 5}, lists, queues, lengths, margins, names);
    finish_traffic();
  endtask

  // ==========================================================================
  // Entries of 100 to 199 ns
  // ==========================================================================
  // 64 entries of 120, 164 and 172 ns on ports 0, 2 and 4, with queue 7
  // closed in the last entry only. Three frames of 1,400 bytes for queue 7,
  // each needing 4,819 ns before the close, must each leave within one list
  // cycle of the first edge at which they fit.
  task automatic test_gcl_100_to_199ns();
    gate_schedule lists[PORTS];
    int queues[PORTS];
    int lengths[PORTS][3];
    int margins[PORTS];
    string names[PORTS];
    int intervals[3] = '{120, 164, 172};

    tx_all(TX_LINE);
    foreach (intervals[i]) begin
      int p;
      p = 2 * i;
      lists[p] = uniform_list(64, intervals[i], 7);
      queues[p] = 7;
      lengths[p] = '{1400, 1400, 1400};
      margins[p] = 1;
      names[p] = $sformatf("64 entries of %0d ns with queue 7 closed in the last", intervals[i]);
    end
    frames_through_lists('{0, 2, 4}, lists, queues, lengths, margins, names);
    finish_traffic();
  endtask
