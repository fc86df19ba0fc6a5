// ============================================================================
// tsn_bridge_tb.sv : self-checking top-level testbench of the bridge
// ============================================================================
`timescale 1ns/1ps

module tsn_bridge_tb;

  import bridge_model_pkg::*;

  // ==========================================================================
  // Signals
  // ==========================================================================
  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;

  logic [31:0] rx_tdata  [PORTS];
  logic [3:0]  rx_tkeep  [PORTS];
  logic        rx_tlast  [PORTS];
  logic        rx_tuser  [PORTS];
  logic        rx_tvalid [PORTS];
  logic        rx_tready [PORTS];
  logic [31:0] tx_tdata  [PORTS];
  logic [3:0]  tx_tkeep  [PORTS];
  logic        tx_tlast  [PORTS];
  logic [1:0]  tx_tuser  [PORTS];
  logic        tx_tvalid [PORTS];
  logic        tx_tready [PORTS];
  logic        tx_hold   [PORTS];

  logic        fwd_req_valid;
  logic        fwd_req_ready = 1'b0;
  logic [47:0] fwd_req_destination;
  logic [11:0] fwd_req_vid;
  logic [2:0]  fwd_req_port;
  logic        fwd_rsp_valid = 1'b0;
  logic        fwd_rsp_ready;
  logic [5:0]  fwd_rsp_mask = '0;

  logic [63:0] ptp_time = '0;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'd0;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  logic [7:0]  scan_out;

  assign hready = hreadyout;

  // ==========================================================================
  // Design
  // ==========================================================================
`define MAC_PORT(n) \
    .rx``n``_tdata  (rx_tdata[n]), \
    .rx``n``_tkeep  (rx_tkeep[n]), \
    .rx``n``_tlast  (rx_tlast[n]), \
    .rx``n``_tuser  (rx_tuser[n]), \
    .rx``n``_tvalid (rx_tvalid[n]), \
    .rx``n``_tready (rx_tready[n]), \
    .tx``n``_tdata  (tx_tdata[n]), \
    .tx``n``_tkeep  (tx_tkeep[n]), \
    .tx``n``_tlast  (tx_tlast[n]), \
    .tx``n``_tuser  (tx_tuser[n]), \
    .tx``n``_tvalid (tx_tvalid[n]), \
    .tx``n``_tready (tx_tready[n]), \
    .tx``n``_hold   (tx_hold[n]),

  tsn_bridge dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    `MAC_PORT(0)
    `MAC_PORT(1)
    `MAC_PORT(2)
    `MAC_PORT(3)
    `MAC_PORT(4)
    `MAC_PORT(5)
    .fwd_req_valid       (fwd_req_valid),
    .fwd_req_ready       (fwd_req_ready),
    .fwd_req_destination (fwd_req_destination),
    .fwd_req_vid         (fwd_req_vid),
    .fwd_req_port        (fwd_req_port),
    .fwd_rsp_valid       (fwd_rsp_valid),
    .fwd_rsp_ready       (fwd_rsp_ready),
    .fwd_rsp_mask        (fwd_rsp_mask),
    .ptp_time            (ptp_time),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .irq                 (irq),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

`undef MAC_PORT

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string         test_name = "workload";
  int            seed = 1;
  real           period_ns = 8.333;
  longint        period_ps = 8333;
  real           beat_rate;
  real           bytes_per_cycle;
  random_source  rng;
  bridge_model   model;

  int            errors = 0;
  int            printed = 0;
  int unsigned   cycle = 0;
  int unsigned   fabric_cycle = 0;
  bit            armed = 0;
  longint        ptp_base = 64'd1_000_000;
  int            core_release_cycle = -100000;
  int            fabric_release_cycle = -100000;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (printed < 40) $display("%0t ns error: %s", $time / 1000, text);
    else if (printed == 40) $display("error: further failures not printed");
    printed++;
  endfunction

  // ==========================================================================
  // Clocks and time
  // ==========================================================================
  real core_high_ns;
  real core_low_ns;
  real fabric_half_ns;
  real fabric_phase_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = longint'(period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    fabric_half_ns = real'(period_ps) / 1000.0;
    beat_rate = period_ns / 12.8;
    bytes_per_cycle = period_ns * 0.3125;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #1;
    #(fabric_phase_ns);
    forever begin
      #(fabric_half_ns) fabric_clk = 1'b1;
      #(fabric_half_ns) fabric_clk = 1'b0;
    end
  end

  // gPTP time tracks the core clock, 8 or 9 ns a cycle
  function automatic longint ptp_at(longint edge_number);
    return ptp_base + (edge_number * period_ps) / 1000;
  endfunction

  // First edge that samples a time at or past t
  function automatic longint edge_reaching(longint t);
    longint edge_number;
    edge_number = ((t - ptp_base) * 1000) / period_ps - 2;
    if (edge_number < 0) edge_number = 0;
    while (ptp_at(edge_number) < t) edge_number++;
    return edge_number;
  endfunction

  // ==========================================================================
  // Receive drivers
  // ==========================================================================
  localparam int RX_FULL = 0;
  localparam int RX_LINE = 1;

  frame_list rx_queue [PORTS];
  frame_item rx_frame [PORTS];
  int        rx_beat [PORTS];
  int        rx_mode [PORTS];
  bit        rx_ready_seen [PORTS];
  bit        rx_wait_ready [PORTS];
  real       rx_wire_next [PORTS];
  real       rx_frame_start [PORTS];
  bit        rx_ready_watch = 0;
  bit        rx_watch_reported [PORTS];

  function automatic void rx_present(int p);
    frame_item frame;
    int beats, first;
    logic [31:0] data;
    logic [3:0] keep;
    frame = rx_frame[p];
    beats = (frame.length() + 3) / 4;
    first = 4 * rx_beat[p];
    data = rng.next();
    keep = 4'hF;
    for (int b = 0; b < 4; b++) begin
      if (first + b < frame.length()) data[8 * b +: 8] = frame.data[first + b];
      else keep[b] = 1'b0;
    end
    rx_tdata[p] = data;
    rx_tkeep[p] = keep;
    rx_tlast[p] = (rx_beat[p] == beats - 1);
    rx_tuser[p] = (rx_beat[p] == beats - 1) ? frame.rx_error : rng.next() % 2;
    rx_tvalid[p] = 1'b1;
  endfunction

  function automatic void rx_idle(int p);
    rx_tvalid[p] = 1'b0;
    rx_tdata[p] = rng.next();
    rx_tkeep[p] = 4'(rng.next());
    rx_tlast[p] = rng.next() % 2;
    rx_tuser[p] = rng.next() % 2;
  endfunction

  function automatic void rx_step(int p);
    bit hold_beat;
    real now;
    now = real'(cycle + 1);

    // Beat taken at the edge just past
    hold_beat = 0;
    if (rx_tvalid[p] && rx_frame[p] != null) begin
      if (rx_ready_seen[p]) begin
        if (rx_tlast[p]) begin
          rx_frame[p].sent = 1;
          rx_frame[p].rx_end_cycle = cycle;
          rx_frame[p] = null;
          rx_beat[p] = -1;
        end else begin
          rx_beat[p]++;
        end
      end else begin
        hold_beat = 1;
      end
    end

    // Next frame, or with rx_wait_ready the first one once ready is high
    if (rx_frame[p] == null && rx_queue[p].items.size() > 0 && (!rx_wait_ready[p] || rx_tready[p])) begin
      if (now >= real'(rx_queue[p].items[0].start_cycle) && (rx_mode[p] == RX_FULL || now >= rx_wire_next[p])) begin
        frame_list list;
        list = rx_queue[p];
        rx_frame[p] = list.items.pop_front();
        rx_wait_ready[p] = 0;
      end
    end
    if (rx_frame[p] != null && rx_beat[p] < 0) begin
      rx_beat[p] = 0;
      rx_frame_start[p] = (rx_mode[p] == RX_LINE && rx_wire_next[p] > now) ? rx_wire_next[p] : now;
      rx_wire_next[p] = rx_frame_start[p] + (rx_frame[p].length() + WIRE_OVERHEAD) / bytes_per_cycle;
    end

    // Beat for the next edge
    if (hold_beat) begin
    end else if (rx_frame[p] != null
                 && (rx_mode[p] == RX_FULL || now >= rx_frame_start[p] + 4.0 * rx_beat[p] / bytes_per_cycle)) begin
      rx_present(p);
    end else begin
      rx_idle(p);
    end

    // Ready at the next edge
    rx_ready_seen[p] = rx_tready[p];
    if (rx_ready_watch && !rx_tready[p] && !rx_watch_reported[p]) begin
      fail($sformatf("rx%0d_tready low after init", p));
      rx_watch_reported[p] = 1;
    end
  endfunction

  function automatic void rx_flush();
    for (int p = 0; p < PORTS; p++) begin
      frame_list list;
      list = rx_queue[p];
      list.items.delete();
      rx_frame[p] = null;
      rx_beat[p] = -1;
      rx_idle(p);
      rx_ready_seen[p] = 0;
      rx_wait_ready[p] = 0;
      rx_wire_next[p] = 0.0;
    end
  endfunction

  // ==========================================================================
  // Transmit monitors
  // ==========================================================================
  localparam int TX_ALWAYS = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_LINE   = 2;
  localparam int TX_STALL  = 3;
  localparam int TX_PULSE  = 4;

  int           tx_mode [PORTS];
  int           tx_pulse [PORTS];
  real          tx_line_credit [PORTS];
  bit           tx_prev_offered [PORTS];
  bit           tx_prev_accepted [PORTS];
  logic [38:0]  tx_prev_beat [PORTS];
  int           tx_offer_edge [PORTS];
  byte_list     tx_assembly [PORTS * 2];
  bit           tx_busy [PORTS * 2];
  int           tx_first [PORTS * 2];
  int           tx_beats [PORTS * 2];
  real          tx_schedule [PORTS * 2];
  bit           tx_hold_seen [PORTS];
  int_list      tx_hold_edges [PORTS];
  int           tx_gaps [PORTS];

  function automatic bit tx_decide(int p);
    case (tx_mode[p])
      TX_ALWAYS: return 1;
      TX_RANDOM: return rng.chance(65);
      TX_LINE: begin
        bit ready;
        tx_line_credit[p] += beat_rate;
        ready = tx_line_credit[p] >= 1.0;
        if (ready) tx_line_credit[p] -= 1.0;
        if (!tx_tvalid[p] && tx_line_credit[p] > 1.0) tx_line_credit[p] = 1.0;
        return ready;
      end
      TX_PULSE: return (cycle % tx_pulse[p]) == 0;
      default: return 0;
    endcase
  endfunction

  function automatic void tx_step(int p);
    logic [38:0] beat;
    bit valid, ready, accepted, express;
    int index, count;
    string text;

    valid = tx_tvalid[p];
    beat = {tx_tuser[p], tx_tlast[p], tx_tkeep[p], tx_tdata[p]};
    express = tx_tuser[p][0];

    // Offered beat stays until taken
    if (tx_prev_offered[p] && !tx_prev_accepted[p] && (!valid || beat != tx_prev_beat[p]))
      fail($sformatf("tx%0d beat withdrawn or changed before accepted", p));
    if (valid && !(tx_prev_offered[p] && !tx_prev_accepted[p])) tx_offer_edge[p] = cycle;

    // Beat format and hold
    if (valid) begin
      if (tx_tuser[p][1]) fail($sformatf("tx%0d_tuser[1] set", p));
      if (!tx_tlast[p] && tx_tkeep[p] != 4'hF) fail($sformatf("tx%0d tkeep %h inside a frame", p, tx_tkeep[p]));
      if (tx_tlast[p] && !(tx_tkeep[p] inside {4'h1, 4'h3, 4'h7, 4'hF}))
        fail($sformatf("tx%0d tkeep %h on the last beat", p, tx_tkeep[p]));
      if (tx_hold[p] && !express) fail($sformatf("tx%0d preemptable beat offered while tx_hold is high", p));
    end
    if (tx_hold[p] != tx_hold_seen[p]) begin
      int_list hold_list;
      hold_list = tx_hold_edges[p];
      hold_list.items.push_back(cycle);
    end
    tx_hold_seen[p] = tx_hold[p];

    ready = tx_decide(p);
    tx_tready[p] = ready;
    accepted = valid && ready;

    // Frame assembly per class
    if (accepted) begin
      byte_list assembly;
      index = 2 * p + express;
      assembly = tx_assembly[index];
      if (!tx_busy[index]) begin
        tx_busy[index] = 1;
        tx_first[index] = tx_offer_edge[p];
        tx_beats[index] = 0;
        tx_schedule[index] = 0.0;
        assembly.items.delete();
      end
      count = tx_tlast[p] ? $countones(tx_tkeep[p]) : 4;
      for (int b = 0; b < count; b++) assembly.items.push_back(tx_tdata[p][8 * b +: 8]);
      tx_beats[index]++;
      if (tx_tlast[p]) begin
        text = model.deliver(p, assembly.items, express, tx_first[index], cycle + 1);
        if (text != "") fail(text);
        tx_busy[index] = 0;
      end
    end

    // Underrun: a MAC at 2.5 Gb/s takes a beat every 12.8 ns once a frame
    // has started. The preemptable frame's schedule pauses while hold takes
    // the line, and while express beats do. At line rate each express beat
    // taken moves it back by one beat instead, because pausing it for whole
    // express frames loses up to a beat of the MAC's credit at every
    // interleaving. One beat of slack is allowed.
    if (tx_mode[p] == TX_ALWAYS || tx_mode[p] == TX_LINE) begin
      for (int c = 0; c < 2; c++) begin
        int have;
        index = 2 * p + c;
        if (!tx_busy[index]) continue;
        if (c == 1) begin
          tx_schedule[index] += beat_rate;
        end else if (tx_mode[p] == TX_LINE && !tx_hold[p]) begin
          tx_schedule[index] += beat_rate - ((accepted && express) ? 1.0 : 0.0);
        end else if (!(tx_hold[p] || tx_busy[2 * p + 1] || (valid && express))) begin
          tx_schedule[index] += beat_rate;
        end
        have = tx_beats[index] + ((valid && express == c && !accepted) ? 1 : 0);
        if (have + 1 < int'($floor(tx_schedule[index]))) begin
          fail($sformatf("tx%0d underrun inside a %s frame", p, c ? "express" : "preemptable"));
          tx_schedule[index] = real'(have);
        end
      end
    end

    // No gap at line rate: an express frame always advances, and a
    // preemptable one unless an express frame or hold takes the line
    if (tx_mode[p] == TX_LINE && ready && !valid) begin
      if (tx_busy[2 * p + 1]) begin
        tx_gaps[p]++;
        fail($sformatf("tx%0d_tvalid low inside an express frame at line rate", p));
      end else if (tx_busy[2 * p] && !tx_hold[p]) begin
        tx_gaps[p]++;
        fail($sformatf("tx%0d_tvalid low inside a preemptable frame at line rate", p));
      end
    end

    tx_prev_offered[p] = valid;
    tx_prev_accepted[p] = accepted;
    tx_prev_beat[p] = beat;
  endfunction

  function automatic void tx_flush();
    for (int i = 0; i < 2 * PORTS; i++) begin
      byte_list assembly;
      assembly = tx_assembly[i];
      assembly.items.delete();
      tx_busy[i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      tx_prev_offered[p] = 0;
      tx_prev_accepted[p] = 0;
    end
  endfunction

  // ==========================================================================
  // Forwarding lookup responder
  // ==========================================================================
  typedef struct {
    logic [5:0] mask;
    int         due;
  } answer_t;

  answer_t     fwd_answers[$];
  int          fwd_delay_min = 1;
  int          fwd_delay_max = 8;
  int          fwd_ready_percent = 100;
  int          fwd_last_due = 0;
  int          fwd_outstanding = 0;
  int          fwd_peak = 0;
  bit          fwd_prev_waiting = 0;
  logic [62:0] fwd_prev_request;

  function automatic void fwd_step();
    logic [62:0] request;
    int due;
    request = {fwd_req_port, fwd_req_vid, fwd_req_destination};

    // Request stays until taken
    if (fwd_prev_waiting && (!fwd_req_valid || request != fwd_prev_request))
      fail("fwd_req withdrawn or changed before taken");

    // Request taken at the next edge
    fwd_req_ready = rng.chance(fwd_ready_percent);
    if (fwd_req_valid && fwd_req_ready) begin
      string text;
      text = model.check_lookup(fwd_req_port, fwd_req_destination, fwd_req_vid);
      if (text != "") fail(text);
      due = cycle + 1 + rng.range(fwd_delay_min, fwd_delay_max);
      if (due <= fwd_last_due) due = fwd_last_due + 1;
      fwd_last_due = due;
      fwd_answers.push_back('{lookup_answer(fwd_req_destination), due});
      fwd_outstanding++;
      if (fwd_outstanding > fwd_peak) fwd_peak = fwd_outstanding;
      if (fwd_outstanding > MAX_OUTSTANDING) fail($sformatf("%0d lookups outstanding", fwd_outstanding));
    end
    fwd_prev_waiting = fwd_req_valid && !fwd_req_ready;
    fwd_prev_request = request;

    // Answer for the next edge
    if (fwd_answers.size() > 0 && fwd_answers[0].due <= cycle + 1) begin
      fwd_rsp_valid = 1'b1;
      fwd_rsp_mask = fwd_answers[0].mask;
      if (fwd_rsp_ready) begin
        void'(fwd_answers.pop_front());
        fwd_outstanding--;
      end
    end else begin
      fwd_rsp_valid = 1'b0;
      fwd_rsp_mask = 6'(rng.next());
    end
  endfunction

  function automatic void fwd_flush();
    fwd_answers.delete();
    fwd_outstanding = 0;
    fwd_prev_waiting = 0;
    fwd_rsp_valid = 1'b0;
    fwd_last_due = 0;
  endfunction

  // ==========================================================================
  // Core clock process
  // ==========================================================================
  bit init_watch = 0;
  bit open_watch = 0;
  realtime core_fell_time = 0.0;
  bit rest_reported[string];

  // Each output is reported once in a reset and once after it
  function automatic void at_rest(string name, logic value);
    string when;
    when = core_rst_n ? $sformatf("%0d cycles after core reset", int'(cycle) - core_release_cycle) : "in core reset";
    if (value !== 1'b0 && !rest_reported.exists({name, core_rst_n ? "" : " in reset"})) begin
      fail($sformatf("%s high %s", name, when));
      rest_reported[{name, core_rst_n ? "" : " in reset"}] = 1;
    end
  endfunction

  // A reset that falls in the same time step as a falling clock edge races
  // the check, so the outputs are checked from the next edge on.
  always @(negedge core_clk) begin
    // Receive stays closed for the two synchronizer edges and the 512
    // cycles of initialisation after the pin rises. No frame can have
    // arrived and no list can hold, so every output stays at rest from
    // the first cycle after the release.
    if (armed && ((!core_rst_n && $realtime > core_fell_time)
                  || (core_rst_n && init_watch && int'(cycle) - core_release_cycle < 514))) begin
      for (int p = 0; p < PORTS; p++) begin
        at_rest($sformatf("rx%0d_tready", p), rx_tready[p]);
        at_rest($sformatf("tx%0d_tvalid", p), tx_tvalid[p]);
        at_rest($sformatf("tx%0d_hold", p), tx_hold[p]);
      end
      at_rest("fwd_req_valid", fwd_req_valid);
      at_rest("fwd_rsp_ready", fwd_rsp_ready);
    end

    // Receive opens 529 cycles after the core reset pin rises, or 530 when
    // the release falls just before an edge
    if (core_rst_n && open_watch && rx_tready[0]) begin
      int opened;
      opened = int'(cycle) - core_release_cycle;
      open_watch = 0;
      if (opened != 529 && opened != 530)
        fail($sformatf("mismatch rx_tready rose %0d cycles after core reset, 529 or 530 expected", opened));
    end

    if (core_rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        rx_step(p);
        tx_step(p);
      end
      fwd_step();
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        rx_idle(p);
        tx_tready[p] = rng.next() % 2;
      end
      fwd_req_ready = rng.next() % 2;
      fwd_rsp_valid = 1'b0;
    end
    ptp_time = ptp_at(cycle + 1);
  end

  // AHB slave in fabric reset takes nothing
  always @(negedge fabric_clk) begin
    if (armed && !fabric_rst_n && (!hreadyout || hresp)) fail("AHB slave not idle in fabric reset");
  end

  // Interrupt at rest around resets. After a fabric reset it follows the
  // registers again from the third edge. A core reset clears IRQ_ENABLE,
  // so irq stays low from the third edge after the pin falls to the end
  // of initialisation.
  int fabric_core_fell = -100000;
  bit irq_reported = 0;
  int irq_back = -1;

  always @(negedge fabric_clk) begin
    string fault;
    fault = "";
    if (armed && !fabric_rst_n && irq) fault = "irq high in fabric reset";
    else if (armed && fabric_rst_n && int'(fabric_cycle) - fabric_release_cycle <= 2 && irq)
      fault = $sformatf("irq high %0d cycles after fabric reset", int'(fabric_cycle) - fabric_release_cycle);
    if (armed && !core_rst_n && fabric_core_fell < 0) fabric_core_fell = fabric_cycle;
    if (core_rst_n && !init_watch) fabric_core_fell = -100000;
    if (armed && fabric_core_fell >= 0 && int'(fabric_cycle) - fabric_core_fell >= 3 && fabric_rst_n && irq)
      fault = $sformatf("irq high %0d cycles after core reset", int'(fabric_cycle) - fabric_core_fell);
    if (fault != "" && !irq_reported) fail(fault);
    irq_reported = (fault != "") || (irq_reported && (!fabric_rst_n || !core_rst_n || init_watch));
    if (fabric_rst_n && irq && irq_back < 0) irq_back = int'(fabric_cycle) - fabric_release_cycle;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    logic [15:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          select;
    bit          idle_before;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          waits;
  } ahb_txn_t;

  ahb_txn_t ahb_list[$];
  bit       ahb_lenient = 0;
  int       ahb_timeout = 1500;

  function automatic ahb_txn_t ahb_txn(logic [15:0] addr, bit write, logic [31:0] wdata = 0, logic [2:0] size = 3'd2);
    ahb_txn_t t;
    t.addr = addr;
    t.write = write;
    t.wdata = wdata;
    t.size = size;
    t.select = 1;
    t.idle_before = 0;
    t.rdata = '0;
    t.error = 0;
    t.done = 0;
    t.waits = 0;
    return t;
  endfunction

  function automatic void ahb_drive_address(int index);
    if (index < 0) begin
      htrans = 2'b00;
      hsel = rng.next() % 2;
      haddr = 16'(rng.next());
      hwrite = rng.next() % 2;
      hsize = 3'd2;
    end else begin
      hsel = ahb_list[index].select;
      haddr = ahb_list[index].addr;
      hwrite = ahb_list[index].write;
      hsize = ahb_list[index].size;
      htrans = (rng.next() % 4 == 0) ? 2'b11 : 2'b10;
    end
    hburst = 3'(rng.next());
    hprot = 4'(rng.next());
  endfunction

  // Runs ahb_list as back-to-back transfers, with IDLE where asked. The
  // bus is driven at the falling edge; hreadyout seen there is the hready
  // of the next rising edge. With ahb_lenient set, a data phase that a
  // fabric reset overlaps is not judged, nor one whose address phase was
  // taken at the first edge after the release: a master that leaves the
  // same reset drives its first transfer for the second edge.
  task automatic ahb_run();
    int next, bus_index, data_index, waits;
    bit advance, error_first, valid_data, in_reset;
    bit resp_seen;
    logic [31:0] rdata_seen;

    @(negedge fabric_clk);
    next = 0;
    bus_index = -1;
    data_index = -1;
    advance = 1;
    error_first = 0;
    valid_data = 0;
    in_reset = 0;
    waits = 0;
    resp_seen = 0;
    rdata_seen = '0;
    forever begin
      // Address phase on the bus was taken at the rising edge just past
      if (advance) begin
        if (data_index >= 0) begin
          ahb_list[data_index].done = 1;
          ahb_list[data_index].error = resp_seen;
          ahb_list[data_index].rdata = rdata_seen;
          ahb_list[data_index].waits = waits;
        end
        data_index = bus_index;
        valid_data = data_index >= 0 && ahb_list[data_index].select;
        in_reset = !fabric_rst_n || int'(fabric_cycle) - fabric_release_cycle <= 1;
        waits = 0;
        error_first = 0;
        hwdata = (data_index >= 0 && ahb_list[data_index].write) ? ahb_list[data_index].wdata : rng.next();
        if (next < ahb_list.size() && ahb_list[next].idle_before) begin
          ahb_list[next].idle_before = 0;
          bus_index = -1;
        end else if (next < ahb_list.size()) begin
          bus_index = next;
          next++;
        end else begin
          bus_index = -1;
        end
        ahb_drive_address(bus_index);
        if (data_index < 0 && bus_index < 0 && next >= ahb_list.size()) break;
      end

      // Data phase response
      in_reset |= !fabric_rst_n;
      if (!(ahb_lenient && in_reset)) begin
        if (!valid_data && (!hreadyout || hresp)) fail("AHB wait or ERROR on an idle data phase");
        if (valid_data && waits == 0 && hreadyout && !hresp)
          fail($sformatf("AHB %04h data phase without a first wait state", ahb_list[data_index].addr));
        if (error_first && !(hresp && hreadyout)) fail("AHB ERROR response not two cycles");
        if (hresp && hreadyout && !error_first) fail("AHB ERROR response without its first cycle");
      end
      error_first = hresp && !hreadyout;
      resp_seen = hresp;
      rdata_seen = hrdata;
      advance = hreadyout;
      waits++;
      if (waits > ahb_timeout) begin
        fail($sformatf("AHB %04h no response", data_index >= 0 ? ahb_list[data_index].addr : 16'hFFFF));
        ahb_drive_address(-1);
        break;
      end
      @(negedge fabric_clk);
    end
  endtask

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] data, output bit error);
    ahb_list.delete();
    ahb_list.push_back(ahb_txn(addr, 0));
    ahb_run();
    data = ahb_list[0].rdata;
    error = ahb_list[0].error || !ahb_list[0].done;
  endtask

  task automatic ahb_write(logic [15:0] addr, logic [31:0] data, output bit error);
    ahb_list.delete();
    ahb_list.push_back(ahb_txn(addr, 1, data));
    ahb_run();
    error = ahb_list[0].error || !ahb_list[0].done;
  endtask

  // Register access that must work
  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    bit error;
    ahb_write(addr, data, error);
    if (error) fail($sformatf("AHB write %04h ERROR", addr));
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_read(addr, data, error);
    if (error) fail($sformatf("AHB read %04h ERROR", addr));
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string name = "");
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register mismatch %s %04h read %08h expected %08h", name, addr, data & mask, expected & mask));
  endtask

  task automatic expect_error(logic [15:0] addr, bit write, logic [31:0] wdata = 0, logic [2:0] size = 3'd2);
    ahb_list.delete();
    ahb_list.push_back(ahb_txn(addr, write, wdata, size));
    ahb_run();
    if (!ahb_list[0].error) fail($sformatf("AHB %s %04h size %0d expected ERROR", write ? "write" : "read", addr, size));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // Core reset: everything in flight is forgotten
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    core_fell_time = $realtime;
    rest_reported.delete();
    rx_flush();
    tx_flush();
    fwd_flush();
    model.reset();
  endtask

  task automatic core_reset_end();
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    init_watch = 1;
    open_watch = 1;
    rest_reported.delete();
  endtask

  task automatic fabric_reset_begin();
    fabric_rst_n = 1'b0;
  endtask

  task automatic fabric_reset_end();
    fabric_rst_n = 1'b1;
    fabric_release_cycle = fabric_cycle;
    irq_back = -1;
  endtask

  // Ports open when the free lists are built, 512 cycles and a few after release
  task automatic wait_init();
    int start;
    bit open;
    start = cycle;
    do begin
      @(negedge core_clk);
      open = 1;
      for (int p = 0; p < PORTS; p++) open &= rx_tready[p];
    end while (!open && int'(cycle) - core_release_cycle < 700);
    if (!open) fail("rx_tready not high 700 cycles after core reset");
    else if (int'(cycle) - core_release_cycle < 514)
      fail($sformatf("rx_tready high %0d cycles after core reset", int'(cycle) - core_release_cycle));
    $display("receive open %0d cycles after core reset", int'(cycle) - core_release_cycle);
    init_watch = 0;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================
  function automatic frame_item make_frame(int port, int length, logic [47:0] destination, bit with_tag = 0,
                                           int pcp = 0, int vid = 1, bit error = 0, int start = 0);
    frame_item frame;
    frame = model.new_frame(port);
    frame.rx_error = error;
    frame.start_cycle = start;
    build_frame(frame, length, destination, with_tag, pcp, vid);
    return frame;
  endfunction

  function automatic void send(frame_item frame);
    frame_list list;
    model.expect_frame(frame);
    list = rx_queue[frame.in_port];
    list.items.push_back(frame);
  endfunction

  function automatic frame_item send_new(int port, int length, logic [47:0] destination, bit with_tag = 0,
                                         int pcp = 0, int vid = 1, bit error = 0, int start = 0);
    frame_item frame;
    frame = make_frame(port, length, destination, with_tag, pcp, vid, error, start);
    send(frame);
    return frame;
  endfunction

  function automatic bit rx_idle_all();
    for (int p = 0; p < PORTS; p++) if (rx_queue[p].items.size() > 0 || rx_frame[p] != null) return 0;
    return 1;
  endfunction

  // Wait until every owed copy has left. With congestion allowed, dropped
  // frames never arrive, so the wait ends once no copy has left for the
  // quiet limit. Once STATUS shows every cell free, only beats on their
  // way out remain, and 128 quiet cycles are enough.
  task automatic drain(int limit = 20000, int quiet_limit = 3000);
    int start;
    start = cycle;
    while (!rx_idle_all() && int'(cycle) - start < 100000) wait_cycles(4);
    if (!rx_idle_all()) fail("mismatch receive ports still hold frames to send");
    start = cycle;
    if (model.allow_congestion) begin
      int owed, quiet;
      logic [31:0] status;
      owed = model.outstanding();
      quiet = 0;
      while (owed != 0 && quiet < quiet_limit && int'(cycle) - start < limit) begin
        wait_cycles(4);
        quiet = (model.outstanding() == owed) ? quiet + 4 : 0;
        owed = model.outstanding();
        if (quiet == 64 && quiet_limit > 128) begin
          read_reg(REG_STATUS, status);
          if (status[25:16] == 10'd512) quiet_limit = 128;
        end
      end
    end else begin
      while (model.outstanding() != 0 && int'(cycle) - start < limit) wait_cycles(4);
      if (model.outstanding() != 0) fail($sformatf("mismatch %0d frame copies not delivered", model.outstanding()));
    end
    wait_cycles(16);
  endtask

  function automatic void tx_all(int mode);
    for (int p = 0; p < PORTS; p++) tx_mode[p] = mode;
  endfunction

  function automatic void rx_all(int mode);
    for (int p = 0; p < PORTS; p++) rx_mode[p] = mode;
  endfunction

  // ==========================================================================
  // Configuration through the registers, mirrored in the model
  // ==========================================================================
  task automatic set_stream(logic [47:0] destination, int vid, logic [5:0] mask, int priority_queue,
                            bit gate_open = 1, int max_sdu = MAX_FRAME, bit valid = 1);
    logic [7:0] index;
    logic [63:0] key;
    logic [31:0] param;
    index = stream_hash(destination, 12'(vid));
    key = {valid, 3'b000, 12'(vid), destination};
    param = {11'b0, gate_open, 3'(priority_queue), mask, 11'(max_sdu)};
    write_reg(stream_key_lo(index), key[31:0]);
    write_reg(stream_key_hi(index), key[63:32]);
    write_reg(stream_param(index), param);
    model.key[index] = key;
    model.param[index] = param;
  endtask

  task automatic set_port_ctrl(int port, int express, int priority_queue, int vid);
    logic [31:0] value;
    value = {4'b0, 12'(vid), 5'b0, 3'(priority_queue), 8'(express)};
    write_reg(port_reg(port, PORT_CTRL), value);
    model.write_port_ctrl(port, value);
  endtask

  // Admin list, base, cycle and length, then the change request
  task automatic load_schedule(int port, gate_schedule schedule, int length_field = -1);
    for (int i = 0; i < schedule.length; i++)
      write_reg(gcl_admin(port, i), gcl_word(schedule.interval[i], schedule.gates[i], schedule.operation[i]));
    write_reg(port_reg(port, ADMIN_BASE_LO), schedule.base[31:0]);
    write_reg(port_reg(port, ADMIN_BASE_HI), schedule.base[63:32]);
    write_reg(port_reg(port, ADMIN_CYCLE), schedule.cycle_time[31:0]);
    write_reg(port_reg(port, ADMIN_LENGTH), length_field < 0 ? schedule.length : length_field);
    write_reg(port_reg(port, GATE_CTRL), 32'h1);
  endtask

  task automatic wait_commit(int port, int limit_cycles = 20000);
    logic [31:0] value;
    int start;
    start = cycle;
    do begin
      read_reg(port_reg(port, GATE_CTRL), value);
    end while (value[0] && int'(cycle) - start < limit_cycles);
    if (value[0]) fail($sformatf("port %0d list change still pending", port));
  endtask

  function automatic gate_schedule new_schedule(longint base, longint cycle_time);
    gate_schedule s;
    s = new();
    s.base = base;
    s.cycle_time = cycle_time;
    s.length = 0;
    return s;
  endfunction

  function automatic void add_entry(gate_schedule s, int interval, int gates, int operation = OP_SET_GATES);
    s.interval[s.length] = interval;
    s.gates[s.length] = gates;
    s.operation[s.length] = operation;
    s.length++;
  endfunction

  // Counters of every port against the model
  task automatic check_counters(bit with_congestion = 1);
    for (int p = 0; p < PORTS; p++) begin
      expect_reg(port_reg(p, RX_FRAMES), model.rx_frames[p], 32'hFFFF_FFFF, $sformatf("RX_FRAMES%0d", p));
      expect_reg(port_reg(p, TX_FRAMES), model.tx_frames[p], 32'hFFFF_FFFF, $sformatf("TX_FRAMES%0d", p));
      expect_reg(port_reg(p, DROP_ERROR), model.drop_error[p], 32'hFFFF_FFFF, $sformatf("DROP_ERROR%0d", p));
      expect_reg(port_reg(p, DROP_FILTER), model.drop_filter[p], 32'hFFFF_FFFF, $sformatf("DROP_FILTER%0d", p));
      if (with_congestion)
        expect_reg(port_reg(p, DROP_CONGESTION), model.drop_congestion[p], 32'hFFFF_FFFF, $sformatf("DROP_CONGESTION%0d", p));
    end
  endtask

  // Drain, settle the frames and compare counters and free lists
  task automatic finish_traffic(int limit = 20000, int quiet_limit = 3000);
    string fault;
    int faults;
    drain(limit, quiet_limit);
    faults = model.settle(fault);
    begin
      int copies, frames_sent;
      copies = 0;
      frames_sent = 0;
      foreach (model.frames[id]) begin
        copies += $countones(model.frames[id].delivered);
        frames_sent += model.frames[id].sent;
      end
      $display("traffic: %0d frames sent, %0d copies delivered", frames_sent, copies);
    end
    if (faults > 0) fail($sformatf("%s (%0d frames)", fault, faults));
    check_counters();
    expect_reg(REG_STATUS, {6'b0, 10'd512, 15'b0, 1'b1}, 32'h03FF_0001, "STATUS");
    expect_reg(REG_STATUS_DESC, USABLE_DESCS, 32'h0000_03FF, "STATUS_DESC");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
`include "tsn_bridge_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  longint watchdog_ns = 2_000_000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    fabric_phase_ns = real'(rng.range(0, 16000)) / 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      rx_mode[p] = RX_FULL;
      tx_mode[p] = TX_ALWAYS;
      tx_pulse[p] = 4;
      rx_ready_seen[p] = 0;
      rx_wait_ready[p] = 0;
      rx_beat[p] = -1;
      rx_wire_next[p] = 0.0;
      rx_watch_reported[p] = 0;
      tx_hold_seen[p] = 0;
      tx_gaps[p] = 0;
      tx_line_credit[p] = 0.0;
      rx_idle(p);
      tx_tready[p] = 1'b0;
      tx_offer_edge[p] = 0;
      rx_queue[p] = new();
      tx_hold_edges[p] = new();
      mac_latency[p] = 0;
      timelines[p] = new();
    end
    for (int i = 0; i < 2 * PORTS; i++) tx_assembly[i] = new();
    tx_flush();
    if (test_name == "gates") ptp_base = 64'h1_0000_0000 - 45000;
    else if (test_name == "latency") place_boundary();
    else ptp_base = 64'd1_000_000_000 + 64'(seed) * 1_000_000;

    if (test_name == "selftest") begin
      int faults;
      faults = self_test();
      if (faults == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end

    // Both resets from power-up, released at random phases
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(5.0 + real'(rng.range(0, 20000)) / 1000.0);
    armed = 1;
    wait_fabric(8 + rng.range(0, 4));
    #(real'(rng.range(0, 16000)) / 1000.0);
    fabric_reset_end();
    #(real'(rng.range(0, 16000)) / 1000.0);
    core_reset_end();
    wait_init();

    case (test_name)
      "workload":           test_workload();
      "latency":            test_latency();
      "multicast":          test_multicast();
      "mixed":              test_mixed();
      "filter":             test_filter();
      "exhaust":            test_exhaust();
      "gates":              test_gates();
      "shaping":            test_shaping();
      "hold":               test_hold();
      "queues":             test_queues();
      "host":               test_host();
      "resets":             test_resets();
      "express_start":      test_express_start();
      "preemptable_resume": test_preemptable_resume();
      "gcl_under_34ns":     test_gcl_under_34ns();
      "gcl_34_to_48ns":     test_gcl_34_to_48ns();
      "gcl_100_to_199ns":   test_gcl_100_to_199ns();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    $display("line-rate gaps per port %0d %0d %0d %0d %0d %0d", tx_gaps[0], tx_gaps[1], tx_gaps[2], tx_gaps[3], tx_gaps[4],
             tx_gaps[5]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: test %s still running at %0d cycles", test_name, cycle));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
