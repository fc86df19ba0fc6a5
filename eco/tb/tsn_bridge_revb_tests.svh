// ============================================================================
// tsn_bridge_revb_tests.svh : cut-through test sequences, revision B
// ============================================================================

  // Stream signatures of every run on revision A, from this bench on the
  // rtl/ sources with their top renamed and +revision_a_part, as printed by
  // scripts/revb_signatures.sh. Zero means none. They must be recorded
  // again whenever rtl/ or the bench changes.
  function automatic longint unsigned signatures(longint unsigned values[PORTS], int port);
    return values[port];
  endfunction

  function automatic longint unsigned revision_a_signature(string name, int port);
    case (name)
      "workload": return signatures('{
                                  64'hb40ce055_d5c06ea0,
                                  64'h7a388094_c14d7b84,
                                  64'hf963050c_0acde10f,
                                  64'h936046f6_2461b06a,
                                  64'h3b0d6cf7_49ad1cef,
                                  64'h5473e8af_fd444dc8}, port);
      "latency": return signatures('{
                                  64'h2d5ad310_b128c47f,
                                  64'hcbf29ce4_84222325,
                                  64'h799274e2_b91e2ed6,
                                  64'ha376bf20_fac0ef56,
                                  64'h1c216209_b9be4273,
                                  64'h35bfaca1_1bd447ce}, port);
      "multicast": return signatures('{
                                  64'h26959326_057d1fc4,
                                  64'h4acc62fc_49a57e7a,
                                  64'hcab4cdb8_6f11f396,
                                  64'h12c73033_9d372314,
                                  64'h3c4be57d_f290466f,
                                  64'h82ed0120_2c096841}, port);
      "mixed": return signatures('{
                                  64'h5a068156_59d032dd,
                                  64'h08542496_00fa9665,
                                  64'ha88c413a_fa1eb831,
                                  64'hdbfa1a1d_3d60cad5,
                                  64'h649a487f_f5e9a10f,
                                  64'h892e8503_68a13640}, port);
      "filter": return signatures('{
                                  64'hb8fa2502_4b7171d3,
                                  64'h16f18550_e7f2ca45,
                                  64'hec05472a_cb31f80c,
                                  64'he563ece1_522fb96b,
                                  64'hef8c7711_203c4a18,
                                  64'hbd1df722_bbb32ce1}, port);
      "exhaust": return signatures('{
                                  64'hcbf29ce4_84222325,
                                  64'h47323d56_99ef7f4d,
                                  64'h2258dbe4_ab94a284,
                                  64'h60b9df4d_5b885527,
                                  64'h72cad4a2_ee574b3d,
                                  64'h77363d12_81e6efbd}, port);
      "gates": return signatures('{
                                  64'h23e28a5a_bfba78e3,
                                  64'h0a74f5d2_81e871b6,
                                  64'hd9bf311e_eddb6aad,
                                  64'h43cbd14b_9c3ad00a,
                                  64'he32ff967_72c28232,
                                  64'h073e356a_aac03fc8}, port);
      "shaping": return signatures('{
                                  64'hb19a91b1_06fa1eb1,
                                  64'h1effb6f3_f6241fc5,
                                  64'h8bc8674d_5ac6ec23,
                                  64'h6b7cd90d_a921cafd,
                                  64'h3f187976_3efbaf17,
                                  64'h885e6e42_532e3855}, port);
      "hold": return signatures('{
                                  64'h01f307ae_20cf813b,
                                  64'hd808a312_5eed12c9,
                                  64'h2eaaf61c_4eb0f6ed,
                                  64'hcc6c5a07_235c3663,
                                  64'h2e1a3692_b92c85e4,
                                  64'h7abd500b_e911ac58}, port);
      "queues": return signatures('{
                                  64'h69f5f249_67768671,
                                  64'h1ce33ace_3647eeb9,
                                  64'h794f4436_13e880de,
                                  64'h87c26cc8_ade4ce9d,
                                  64'h3d9739f1_d880b4a1,
                                  64'ha88643dc_c3c739af}, port);
      "host": return signatures('{
                                  64'h5e363f1c_4232bad7,
                                  64'h84d54cd0_31de5165,
                                  64'h81f5f420_97e6dc51,
                                  64'h4368d109_cf30f705,
                                  64'h82817ae5_d6d0dda8,
                                  64'hd3d15f97_09085ff5}, port);
      "resets": return signatures('{
                                  64'h5926b859_1d5ab262,
                                  64'h2d8973d9_0ad29961,
                                  64'h017378eb_c7e06041,
                                  64'hb2b4e4b0_40efe712,
                                  64'h6b8e19cc_fde3ceb4,
                                  64'h64e753ea_abe37df9}, port);
      "express_start": return signatures('{
                                  64'h8f5cb08a_3762eb26,
                                  64'ha53b4045_8c214608,
                                  64'h84ebb25a_57ae6714,
                                  64'hc47e38d1_46dfdd31,
                                  64'h366766f0_53ed6ea1,
                                  64'hd5e307fc_72373fef}, port);
      "preemptable_resume": return signatures('{
                                  64'h38da5f87_7d48ceab,
                                  64'hcb24a4f3_8c6c34d0,
                                  64'h055c7637_9fefc000,
                                  64'h110dc229_4c7dec75,
                                  64'hb8eeffd3_fc48984f,
                                  64'h8f985a08_accf8c96}, port);
      "gcl_under_34ns": return signatures('{
                                  64'hcbf29ce4_84222325,
                                  64'h3d7adf69_04488aec,
                                  64'hcbf29ce4_84222325,
                                  64'hcbf29ce4_84222325,
                                  64'ha9e3e718_06446017,
                                  64'hcbf29ce4_84222325}, port);
      "gcl_34_to_48ns": return signatures('{
                                  64'he9ca5f2d_f89b5706,
                                  64'h1d73d515_6db189ae,
                                  64'h622bfccc_16192d0d,
                                  64'hd14cac7c_e28da78a,
                                  64'h45823a1c_7cc6afe4,
                                  64'h0d8bfc48_f8efbda9}, port);
      "gcl_100_to_199ns": return signatures('{
                                  64'hc97da8a9_eb5ac7b0,
                                  64'hcbf29ce4_84222325,
                                  64'hbe498a8d_95295fa3,
                                  64'hcbf29ce4_84222325,
                                  64'h1804fda6_d2a7eb11,
                                  64'hcbf29ce4_84222325}, port);
      default: return 64'h0;
    endcase
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic set_cut_through(bit on);
    write_reg(REG_CTRL, 32'(on));
    model.cut_through = on;
  endtask

  task automatic set_queue_sdu(int port, int queue, int value);
    write_reg(queue_sdu_reg(port, queue), value);
    model.write_queue_sdu(port, queue, value);
  endtask

  // Core reset, so that every port starts at bank 0 with empty queues
  task automatic fresh_start();
    #(real'(rng.range(0, 8000)) / 1000.0);
    core_reset_begin();
    #(16.0 * fabric_half_ns);
    core_reset_end();
    wait_init();
    for (int p = 0; p < PORTS; p++) begin
      timelines[p] = new();
      mac_latency[p] = 0;
    end
    rx_all(RX_LINE);
    tx_all(TX_LINE);
    fwd_delay_min = 1;
    fwd_delay_max = 8;
    fwd_ready_percent = 100;
  endtask

  function automatic frame_item express_frame(int source, int out, int length, int tag, int pcp = 7, bit error = 0,
                                              int start = 0);
    return send_new(source, length, unicast_address(port_bit(out), tag), 1, pcp, 1, error, start);
  endfunction

  // Outcome of a frame at one port against what the case needs
  task automatic expect_through(frame_item frame, int port, bit through, bit cut_off, string name);
    if (!frame.delivered[port]) begin
      fail($sformatf("mismatch port %0d %s frame %0d not delivered", port, name, frame.id));
      return;
    end
    if (frame.went_through(port) != through)
      fail($sformatf("mismatch port %0d %s frame %0d %s (first beat at %0d, received at %0d)", port, name, frame.id,
                     through ? "stored and forwarded" : "cut through", frame.first_edge[port], frame.rx_end_cycle));
    if (frame.cut_off[port] != cut_off)
      fail($sformatf("mismatch port %0d %s frame %0d %s", port, name, frame.id, cut_off ? "sent whole" : "cut off"));
  endtask

  // Queue 7 of some ports closed from base for the given time, then open
  task automatic close_queue_seven(int ports[$], longint base, int closed_ns);
    gate_schedule s;
    s = new_schedule(base, 200000);
    add_entry(s, closed_ns, 8'h7F);
    add_entry(s, 200000 - closed_ns, 8'hFF);
    foreach (ports[i]) load_schedule(ports[i], s);
    foreach (ports[i]) begin
      wait_commit(ports[i]);
      timelines[ports[i]].add(s);
    end
  endtask

  // ==========================================================================
  // Express latency, stored and cut through
  // ==========================================================================
  task automatic revb_latency();
    frame_item stored, through;
    int store_cycles, cut_cycles;

    fresh_start();
    set_port_ctrl(2, 8'h80, 0, 1);
    stored = express_frame(3, 2, 1518, 1);
    finish_traffic();
    set_cut_through(1);
    through = express_frame(3, 2, 1518, 2);
    finish_traffic();

    expect_through(stored, 2, 0, 0, "express latency, bit clear");
    expect_through(through, 2, 1, 0, "express latency, bit set");
    store_cycles = stored.first_edge[2] - stored.rx_first_cycle;
    cut_cycles = through.first_edge[2] - through.rx_first_cycle;
    $display("FIGURE express_latency_cycles_store %0d", store_cycles);
    $display("FIGURE express_latency_cycles_cut %0d", cut_cycles);

    // Twelve words at line rate, the count and offer registers and the six
    // cycles from a selection to the pins
    if (cut_cycles > int'(8.0 * CUT_MIN_WORDS / bytes_per_cycle) + 20)
      fail($sformatf("mismatch express latency %0d cycles cut through", cut_cycles));
  endtask

  // ==========================================================================
  // Line rate under the worst bank contention
  // ==========================================================================
  // Every port starts at bank 0, so frames sent in the same cycle write
  // the same bank in the same cycle and their cut-through copies read it in
  // lockstep. Preemptable broadcasts keep the other context of every port
  // reading when the express frames arrive.
  task automatic revb_mixed();
    frame_item frames[$];
    int start;

    fresh_start();
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'h80, 0, 1);
    set_cut_through(1);
    for (int round = 0; round < 3; round++) begin
      start = cycle + 40;
      if (round > 0)
        for (int p = 0; p < PORTS; p++) void'(send_new(p, 1518, BROADCAST, 1, 0, 1, 0, start));
      start += (round > 0) ? 700 : 0;
      for (int p = 0; p < PORTS; p++) frames.push_back(express_frame(p, (p + 1 + round) % PORTS, 1518, 10 * round + p, 7, 0, start));
      drain(20000);
    end
    foreach (frames[i]) expect_through(frames[i], (frames[i].in_port + 1 + i / PORTS) % PORTS, 1, 0, "lockstep");

    // Gaps inside the frame: short ones leave it whole, long ones cut it
    // off, and neither gives a gap at the pins or a preemptable beat in it
    model.allow_cut_off = 1;
    frames.delete();
    for (int k = 0; k < 6; k++) begin
      int gaps[6] = '{2, 6, 12, 30, 60, 200};
      for (int p = 0; p < PORTS; p++) void'(send_new((p + 3) % PORTS, 1000, unicast_address(port_bit((p + 1) % PORTS), 60 + k), 1, 0));
      for (int p = 0; p < PORTS; p++) begin
        frame_item frame;
        frame = make_frame(p, 400 + 40 * p, unicast_address(port_bit((p + 1) % PORTS), 70 + k), 1, 7);
        frame.pause_beat = 28 + 2 * p;
        frame.pause_cycles = gaps[k];
        send(frame);
        frames.push_back(frame);
      end
      drain(20000);
    end
    foreach (frames[i]) begin
      int port;
      port = (frames[i].in_port + 1) % PORTS;
      if (!frames[i].delivered[port]) fail($sformatf("mismatch port %0d frame %0d with a gap not delivered", port, frames[i].id));
      else if (frames[i].pause_cycles <= 2 && frames[i].cut_off[port])
        fail($sformatf("mismatch port %0d frame %0d cut off by a gap of %0d cycles", port, frames[i].id, frames[i].pause_cycles));
      else if (frames[i].pause_cycles >= 60 && frames[i].went_through(port) && !frames[i].cut_off[port])
        fail($sformatf("mismatch port %0d frame %0d sent whole through a gap of %0d cycles", port, frames[i].id,
                       frames[i].pause_cycles));
    end
    model.allow_cut_off = 0;
    finish_traffic();
  endtask


  // A cut-through frame whose ingress slows below line rate would run the
  // copy dry, so it must be cut off, again with no gap at the pins
  task automatic slow_ingress();
    frame_item frames[$];
    int intervals[3] = '{4, 2, 1};
    model.allow_cut_off = 1;
    foreach (intervals[k]) begin
      for (int p = 0; p < PORTS; p++) begin
        frame_item frame;
        frame = make_frame(p, 1518, unicast_address(port_bit((p + 2) % PORTS), 90 + k), 1, 7);
        frame.slow_beat = 40 + 8 * p;
        frame.slow_interval = intervals[k];
        send(frame);
        frames.push_back(frame);
      end
      drain(20000);
    end
    foreach (frames[i]) begin
      int port;
      port = (frames[i].in_port + 2) % PORTS;
      if (frames[i].slow_interval == 4) expect_through(frames[i], port, 1, 1, "slowed ingress");
      else if (frames[i].slow_interval == 1) expect_through(frames[i], port, 1, 0, "full-rate ingress");
    end
    model.allow_cut_off = 0;
  endtask

  // The second half of the mixed run with the bit set, where every port at
  // line rate takes its express queues through cut-through
  task automatic mixed_cut_through();
    int sizes[6] = '{1518, 64, 65, 1518, 65, 64};
    int unicast[PORTS];
    int base;

    fresh_start();
    for (int p = 0; p < PORTS; p++) begin
      set_stream(group_address(3, p), 100, port_bit(p + 2) | port_bit(p + 4), 4);
      set_port_ctrl(p, 8'hC0, 0, 1);
      unicast[p] = 0;
    end
    set_cut_through(1);
    rx_ready_watch = 1;
    base = cycle + 40;
    for (int b = 0; b < 2; b++) begin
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
  // Maximum SDU of the stream and of the queue, late errors, oversize
  // ==========================================================================
  typedef struct {
    int          source;
    int          out;
    int          length;
    logic [47:0] destination;
    int          pcp;
    bit          error;
    bit          cut_off;
  } filter_case_t;

  task automatic revb_filter();
    filter_case_t cases[$];
    frame_item frames[$];
    int start[PORTS];
    int patterns[2] = '{12'h555, 12'h2AA};

    // Every QUEUE_MAX_SDU holds both bit patterns of its range. The core
    // reset that follows sets them back to 1522.
    foreach (patterns[k]) begin
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < QUEUES; q++) write_reg(queue_sdu_reg(p, q), patterns[k] ^ (q << 6));
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < QUEUES; q++)
          expect_reg(queue_sdu_reg(p, q), patterns[k] ^ (q << 6), 32'hFFFF_FFFF, "QUEUE_MAX_SDU pattern");
    end

    fresh_start();
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'hC0, 0, 1);

    // Stored with the bit clear: a frame over its queue's limit goes whole
    set_queue_sdu(3, 6, 256);
    frames.push_back(express_frame(1, 3, 600, 1, 6));
    drain();
    expect_through(frames[0], 3, 0, 0, "stored over the queue's maximum SDU");
    frames.delete();
    set_cut_through(1);

    // Stream of 200 bytes on a queue of 1522, queue of 256 under a stream of
    // 1000, an error on the last beat, and frames over 1522 bytes
    set_stream(group_address(9, 0), 1, port_bit(2), 7, 1, 200);
    set_stream(group_address(9, 1), 1, port_bit(3), 6, 1, 1000);
    cases = '{'{0, 2, 600, group_address(9, 0), 7, 0, 1}, '{0, 2, 201, group_address(9, 0), 7, 0, 1},
              '{0, 2, 200, group_address(9, 0), 7, 0, 0}, '{0, 2, 150, group_address(9, 0), 7, 0, 0},
              '{1, 3, 600, group_address(9, 1), 6, 0, 1}, '{1, 3, 257, group_address(9, 1), 6, 0, 1},
              '{1, 3, 256, group_address(9, 1), 6, 0, 0}, '{1, 3, 1000, group_address(9, 1), 6, 0, 1},
              '{4, 5, 1518, unicast_address(port_bit(5), 1), 7, 1, 1}, '{4, 5, 500, unicast_address(port_bit(5), 2), 7, 1, 1},
              '{4, 5, 1522, unicast_address(port_bit(5), 4), 7, 0, 0},
              '{5, 0, 2000, unicast_address(port_bit(0), 5), 7, 0, 1}, '{5, 0, 1523, unicast_address(port_bit(0), 6), 7, 0, 1},
              '{5, 0, 1600, unicast_address(port_bit(0), 7), 7, 1, 1}};
    foreach (start[p]) start[p] = cycle + 40;
    foreach (cases[i]) begin
      frame_item frame;
      int out;
      out = cases[i].out;
      frame = send_new(cases[i].source, cases[i].length, cases[i].destination, 1, cases[i].pcp, 1, cases[i].error,
                       start[out]);
      frames.push_back(frame);

      // One frame in flight per egress port, so that each can cut through
      start[out] += int'((cases[i].length + 40) / bytes_per_cycle) + 60;
    end
    drain(30000);
    foreach (cases[i]) expect_through(frames[i], cases[i].out, 1, cases[i].cut_off, $sformatf("filter case %0d", i));
    finish_traffic();
  endtask

  // ==========================================================================
  // Fit test on the queue's maximum SDU
  // ==========================================================================
  // Queue 7 of ports 3 to 5 closes for 1.5 us in every 8 us. With a limit
  // of 256 bytes and 40 ns of MAC latency a cut-through frame passes the fit
  // test up to 1,211 ns before the close and must be cut off at 256 bytes,
  // so that it ends before the close. Offers come 1,500 to 455 ns before the
  // close, so that a fit test on fewer bytes starts some too late. A frame
  // that ends before it is chosen is stored and fits whole only early in
  // the window. Each port takes one of the three offers of a window.
  function automatic void check_close_cut(frame_item frame, int port);
    longint first_time, close;
    real wire_end;
    int sent_bytes;
    if (!frame.delivered[port]) return;
    sent_bytes = frame.cut_off[port] ? frame.kept_bytes[port] + 4 : frame.length();
    first_time = ptp_at(frame.first_edge[port]);
    close = timelines[port].next_close(frame.queue, first_time);
    wire_end = real'(first_time) + mac_latency[port] + wire_ns(sent_bytes);
    if (!timelines[port].gate_open(frame.queue, first_time))
      fail($sformatf("mismatch port %0d frame %0d started at %0d with its gate closed", port, frame.id, first_time));
    else if (wire_end > real'(close))
      fail($sformatf("mismatch port %0d frame %0d of %0d bytes on the wire ends at %.1f after its gate closes at %0d", port,
                     frame.id, sent_bytes, wire_end, close));
  endfunction

  // A stored frame that just fits at an opening of port 1 and one a byte
  // longer, with the MAC latency chosen so that the longest fit is even
  task automatic fit_on_port_one(longint base);
    gate_schedule s;
    frame_item fit, miss;
    longint opening;
    int length, latency;

    s = new_schedule(base, 10000);
    add_entry(s, 1000, 8'h80);
    add_entry(s, 2000, 8'h82);
    add_entry(s, 1000, 8'h80);
    add_entry(s, 6000, 8'h82);
    load_schedule(1, s);
    wait_commit(1);
    timelines[1].add(s);
    opening = base + 10000 + 1000;
    latency = 0;
    do begin
      length = longest_fit(int'(opening + 2000 - ptp_at(edge_reaching(opening))), latency);
      if (length % 2 != 0) latency++;
    end while (length % 2 != 0);
    mac_latency[1] = latency;
    write_reg(port_reg(1, MAC_LATENCY), latency);
    wait_until_time(opening - 3800);
    fit = send_new(0, length, unicast_address(port_bit(1), 1), 1, 1);
    miss = send_new(0, length + 1, unicast_address(port_bit(1), 2), 1, 1);
    drain(20000);
    if (fit.first_edge[1] != gate_edge(opening) + 7)
      fail($sformatf("mismatch port 1 frame of %0d bytes that just fits started at edge %0d expected %0d", length,
                     fit.first_edge[1], gate_edge(opening) + 7));
    if (miss.first_edge[1] < gate_edge(opening + 3000))
      fail($sformatf("mismatch port 1 frame of %0d bytes started at edge %0d, before the entry that it fits", length + 1,
                     miss.first_edge[1]));
    check_close_rule(fit, 1);
    check_close_rule(miss, 1);
  endtask

  task automatic revb_gates();
    gate_schedule s;
    frame_item frames[$];
    longint base;
    int start;

    fresh_start();
    fit_on_port_one((time_now() / 1000 + 10) * 1000);
    set_cut_through(1);
    for (int p = 3; p < PORTS; p++) begin
      set_port_ctrl(p, 8'h80, 0, 1);
      set_queue_sdu(p, 7, 256);
      mac_latency[p] = 40;
      write_reg(port_reg(p, MAC_LATENCY), 40);
    end

    // Three lists of seven writes each land well inside the 5.5 us horizon
    base = (time_now() / 1000 + 12) * 1000;
    s = new_schedule(base, 8000);
    add_entry(s, 6500, 8'hFF);
    add_entry(s, 1500, 8'h7F);
    for (int p = 3; p < PORTS; p++) load_schedule(p, s);
    for (int p = 3; p < PORTS; p++) begin
      wait_commit(p);
      timelines[p].add(s);
    end
    wait_until_time(base);

    // The offer comes about 45 cycles after the first beat at line rate
    for (int k = 0; k < 12; k++) begin
      longint close;
      close = base + 8000 * (k / 3 + 1) + 6500;
      start = int'(edge_reaching(close - 1500 + 95 * k - 375));
      frames.push_back(express_frame(k % 3, 3 + k % 3, (k % 6 == 5) ? 200 : 1518, 20 + k, 7, 0, start));
    end
    drain(30000);
    foreach (frames[i]) begin
      int port;
      port = 3 + i % 3;
      check_close_cut(frames[i], port);
      if (frames[i].length() > 256 && frames[i].went_through(port) && !frames[i].cut_off[port])
        fail($sformatf("mismatch port %0d frame %0d of %0d bytes sent whole over a queue limit of 256", port,
                       frames[i].id, frames[i].length()));
    end
    finish_traffic();
  endtask

  // ==========================================================================
  // Frames that must be stored: a queue that holds a frame, a frame that
  // ends while its gate is closed, several offers to one queue
  // ==========================================================================
  task automatic revb_queues();
    frame_item waiting, behind, error_behind, ended, group[$];
    longint base;
    int start, through_count;

    fresh_start();
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'h80, 0, 1);
    set_cut_through(1);
    // The list writes of two ports take several microseconds, and a change
    // that reaches the core less than 5,500 ns ahead of its base is refused
    base = (time_now() / 1000 + 12) * 1000;
    close_queue_seven('{2, 4}, base, 12000);
    wait_until_time(base + 100);

    // Port 2: a frame waits behind the closed gate, so the next ones must
    // be queued whole or dropped on their error
    waiting = express_frame(0, 2, 200, 1);
    start = cycle + 200;
    behind = express_frame(1, 2, 1518, 2, 7, 0, start);
    error_behind = express_frame(3, 2, 1000, 3, 7, 1, start + 700);

    // Port 4: an empty queue behind a closed gate, so the frame ends first
    ended = express_frame(5, 4, 1518, 4, 7, 0, start);
    drain(30000);
    expect_through(waiting, 2, 0, 0, "frame ahead");
    expect_through(behind, 2, 0, 0, "frame behind a queued one");
    if (error_behind.delivered != 0) fail("mismatch port 2 error frame behind a queued one delivered");
    expect_through(ended, 4, 0, 0, "frame ended behind a closed gate");
    if (behind.first_edge[2] <= waiting.first_edge[2]) fail("mismatch port 2 frame behind a queued one sent first");

    // Three ports offer to one queue in the same cycle: the lowest is cut
    // through and the others are stored
    start = cycle + 20;
    for (int p = 0; p < 3; p++) group.push_back(express_frame(p, 5, 800, 10 + p, 7, 0, start));
    drain(20000);
    through_count = 0;
    foreach (group[i]) begin
      if (!group[i].delivered[5] || group[i].cut_off[5]) fail($sformatf("mismatch port 5 frame %0d of three offers", group[i].id));
      through_count += group[i].went_through(5);
    end
    if (through_count != 1 || !group[0].went_through(5))
      fail($sformatf("mismatch port 5 %0d of three offers cut through, lowest port %0d", through_count,
                     group[0].went_through(5)));

    // Express queues 6 and 7 of one port at once take one cut-through frame
    set_port_ctrl(1, 8'hC0, 0, 1);
    start = cycle + 20;
    group.delete();
    group.push_back(express_frame(0, 1, 1000, 20, 7, 0, start));
    group.push_back(express_frame(2, 1, 1000, 21, 6, 0, start + 40));
    drain(20000);
    if (group[0].went_through(1) && group[1].went_through(1)
        && group[1].first_edge[1] < group[0].last_edge[1])
      fail("mismatch port 1 two cut-through frames in progress at once");
    expect_through(group[0], 1, 1, 0, "first of two express queues");
    finish_traffic();
  endtask

  // ==========================================================================
  // Cells and descriptors under cut-through frames
  // ==========================================================================
  function automatic int free_cells_of(logic [31:0] status);
    return int'(status[25:16]);
  endfunction

  task automatic revb_exhaust();
    frame_item through, queued, multicast_error, multicast_good, limited;
    logic [31:0] value;
    int tag;

    fresh_start();
    for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'h80, 0, 1);
    set_cut_through(1);
    model.allow_congestion = 1;

    // Stopped outputs hold stored frames until fewer cells are free than a
    // 1518-byte frame takes, which then runs out of cells while cut through.
    // The filling ports send back to back to keep the run short.
    for (int p = 1; p <= 3; p++) rx_mode[p] = RX_FULL;
    tx_mode[4] = TX_STALL;
    tx_mode[5] = TX_STALL;
    for (tag = 0; tag < 18; tag++) void'(send_new(1 + tag % 3, 1518, unicast_address(port_bit(4 + tag % 2), tag), 1, 0));
    do begin
      while (!rx_idle_all()) wait_cycles(16);
      wait_cycles(40);
      read_reg(REG_STATUS, value);
      if (free_cells_of(value) > 16) void'(send_new(1 + tag % 3, 200, unicast_address(port_bit(4 + tag % 2), tag), 1, 0));
      tag++;
    end while (free_cells_of(value) > 16 && tag < 60);
    through = express_frame(0, 2, 1518, 50);
    while (!rx_idle_all()) wait_cycles(16);
    rx_all(RX_LINE);
    tx_mode[4] = TX_LINE;
    tx_mode[5] = TX_LINE;
    drain(40000);
    expect_through(through, 2, 1, 1, "out of cells");
    finish_traffic(40000);

    // Descriptors run out behind stopped outputs. A cut-through frame takes
    // none and goes whole, a stored one is dropped, and multicast express
    // frames are never cut through, with or without an error.
    set_stream(group_address(4, 0), 1, 6'h1E, 0);
    for (int p = 1; p <= 4; p++) tx_mode[p] = TX_STALL;
    rx_mode[0] = RX_FULL;
    for (int k = 0; k < 120; k++) void'(send_new(0, 64, group_address(4, 0)));
    while (!rx_idle_all()) wait_cycles(16);
    rx_mode[0] = RX_LINE;
    wait_cycles(100);
    read_reg(REG_STATUS_DESC, value);
    if (value[9:0] != 0) fail($sformatf("setup STATUS_DESC %0d after filling the descriptors", value[9:0]));
    through = express_frame(3, 5, 1518, 60);
    queued = send_new(2, 300, unicast_address(port_bit(5), 61), 1, 0);
    multicast_error = send_new(4, 1000, unicast_address(6'h21, 62), 1, 7, 1, 1);
    multicast_good = send_new(1, 1000, unicast_address(6'h21, 63), 1, 7);
    while (!rx_idle_all()) wait_cycles(16);
    wait_cycles(200);
    tx_all(TX_LINE);
    drain(40000);
    expect_through(through, 5, 1, 0, "cut through with no descriptor free");
    if (queued.delivered != 0) fail("mismatch port 5 stored frame delivered with no descriptor free");
    if (multicast_error.delivered != 0) fail("mismatch multicast express frame with an error delivered");
    if (multicast_good.cut_off != 0 || multicast_good.went_through(0) || multicast_good.went_through(5))
      fail("mismatch multicast express frame cut through");
    finish_traffic(40000);

    // Cut off at the queue's maximum SDU, with its cells freed after the end
    set_queue_sdu(5, 7, 300);
    limited = express_frame(0, 5, 1518, 70);
    finish_traffic();
    expect_through(limited, 5, 1, 1, "over a queue limit of 300");
  endtask

  // ==========================================================================
  // Registers of revision B
  // ==========================================================================
  task automatic revb_host();
    int values[8] = '{10, 63, 64, 700, 1522, 1523, 2047, 32'hFFFF_F9A5};
    int stored[8] = '{64, 64, 64, 700, 1522, 1522, 1522, 421};
    frame_item kept, later;
    int start;

    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL reset");
    write_reg(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 1, 32'hFFFF_FFFF, "CTRL.cut_through");
    write_reg(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL.cut_through cleared");
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) expect_reg(queue_sdu_reg(p, q), MAX_FRAME, 32'hFFFF_FFFF, "QUEUE_MAX_SDU reset");
      expect_reg(port_reg(p, TX_ERRORS), 0, 32'hFFFF_FFFF, "TX_ERRORS reset");
      write_reg(port_reg(p, TX_ERRORS), 32'hFFFF_FFFF);
      expect_reg(port_reg(p, TX_ERRORS), 0, 32'hFFFF_FFFF, "TX_ERRORS after write");
    end
    foreach (values[k]) begin
      int p, q;
      p = k % PORTS;
      q = (3 * k + 1) % QUEUES;
      write_reg(queue_sdu_reg(p, q), values[k]);
      expect_reg(queue_sdu_reg(p, q), stored[k], 32'hFFFF_FFFF, $sformatf("QUEUE_MAX_SDU written %0d", values[k]));
      if (p > 0) expect_reg(queue_sdu_reg(p - 1, q), MAX_FRAME, 32'hFFFF_FFFF, "QUEUE_MAX_SDU neighbour");
      write_reg(queue_sdu_reg(p, q), MAX_FRAME);
    end

    // Clearing the bit during a cut-through frame leaves it whole, and the
    // next frame is stored
    rx_all(RX_LINE);
    tx_all(TX_LINE);
    set_port_ctrl(1, 8'h80, 0, 1);
    set_cut_through(1);
    kept = express_frame(0, 1, 1518, 1);
    start = cycle;
    while (!tx_busy[2 * 1 + 1] && int'(cycle) - start < 2000) wait_cycles(1);
    set_cut_through(0);
    later = express_frame(0, 1, 1518, 2);
    finish_traffic();
    expect_through(kept, 1, 1, 0, "bit cleared during the frame");
    expect_through(later, 1, 0, 0, "bit clear");
  endtask

  // ==========================================================================
  // Resets during cut-through frames
  // ==========================================================================
  task automatic revb_resets();
    frame_item frame;
    frame_item frames[$];
    int start;

    // Core reset at several points of a cut-through frame, then cut-through
    // traffic on every port with all cells back
    for (int k = 0; k < 4; k++) begin
      fresh_start();
      set_port_ctrl(2, 8'h80, 0, 1);
      set_cut_through(1);
      frame = express_frame(1, 2, 1518, k);
      start = cycle;
      while (!tx_busy[2 * 2 + 1] && int'(cycle) - start < 2000) wait_cycles(1);
      wait_cycles(20 + 130 * k);
      fresh_start();
      expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after core reset");
      expect_reg(queue_sdu_reg(2, 7), MAX_FRAME, 32'hFFFF_FFFF, "QUEUE_MAX_SDU after core reset");
      for (int p = 0; p < PORTS; p++) set_port_ctrl(p, 8'h80, 0, 1);
      set_cut_through(1);
      frames.delete();
      for (int p = 0; p < PORTS; p++) frames.push_back(express_frame(p, (p + 1) % PORTS, 1518, 10 + k));
      finish_traffic();
      foreach (frames[i]) expect_through(frames[i], (i + 1) % PORTS, 1, 0, "after a core reset");
    end

    // Fabric reset alone: the frame goes on and the bit stays set
    frame = express_frame(3, 4, 1518, 20);
    start = cycle;
    while (!tx_busy[2 * 4 + 1] && int'(cycle) - start < 2000) wait_cycles(1);
    pulse_resets(0, 1);
    first_access("fabric reset during a cut-through frame", 0);
    expect_reg(REG_CTRL, 1, 32'hFFFF_FFFF, "CTRL after fabric reset");
    finish_traffic();
    expect_through(frame, 4, 1, 0, "fabric reset");
  endtask
