// ============================================================================
// gate_engine_tb.sv : gate engine against a golden list
// ============================================================================
`timescale 1ns/1ps

module gate_engine_tb;
  import tsn_pkg::*;

  // ==========================================================================
  // Engine and list memory
  // ==========================================================================
  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic [63:0]                     ptp_time;
  logic                            change_request = 1'b0;
  logic [63:0]                     admin_base_time;
  logic [31:0]                     admin_cycle_time;
  logic [6:0]                      admin_length;
  logic                            change_pending;
  logic                            oper_valid;
  logic                            oper_bank;
  logic [31:0]                     oper_cycle_time;
  logic [6:0]                      oper_length;
  logic                            change_done;
  logic                            change_error;
  logic [QUEUES-1:0]               gate_states;
  logic [QUEUES-1:0]               gate_open;
  logic                            hold_request;
  logic [QUEUES-1:0][TTC_BITS-1:0] time_to_close;
  logic [QUEUES-1:0]               close_unknown;
  logic                            list_read_valid;
  logic                            list_read_ready;
  logic                            list_read_bank;
  logic [GCL_INDEX_BITS-1:0]       list_read_index;
  logic                            list_read_done;
  logic [31:0]                     list_read_data;

  gate_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .ptp_time         (ptp_time),
    .change_request   (change_request),
    .admin_base_time  (admin_base_time),
    .admin_cycle_time (admin_cycle_time),
    .admin_length     (admin_length),
    .change_pending   (change_pending),
    .oper_valid       (oper_valid),
    .oper_bank        (oper_bank),
    .oper_cycle_time  (oper_cycle_time),
    .oper_length      (oper_length),
    .change_done      (change_done),
    .change_error     (change_error),
    .gate_states      (gate_states),
    .gate_open        (gate_open),
    .hold_request     (hold_request),
    .time_to_close    (time_to_close),
    .close_unknown    (close_unknown),
    .list_read_valid  (list_read_valid),
    .list_read_ready  (list_read_ready),
    .list_read_bank   (list_read_bank),
    .list_read_index  (list_read_index),
    .list_read_done   (list_read_done),
    .list_read_data   (list_read_data)
  );

  // Two banks, read done two cycles after the grant as in gcl_memory. A
  // grant is refused at random, in the share that +contention gives, to
  // stand in for the other engine and the register access.
  logic [31:0] list_words [2][GCL_ENTRIES];
  logic [1:0]  issued;
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic        refuse;
  int          contention = 0;

  assign list_read_ready = list_read_valid & ~refuse;
  assign list_read_done  = issued[1];
  assign list_read_data  = issued[1] ? word_second : 32'hDEAD_BEEF;

  always @(negedge clk) refuse = $urandom_range(0, 99) < contention;

  always_ff @(posedge clk) begin
    issued      <= {issued[0], list_read_valid & list_read_ready};
    word_first  <= list_words[list_read_bank][list_read_index];
    word_second <= word_first;
  end

  // ==========================================================================
  // Time
  // ==========================================================================
  // ptp_time counts nanoseconds of simulation time from an offset, which a
  // forward step moves
  real    period = 1000.0 / 120.0;
  longint offset = 0;

  always #(period / 2.0) clk = ~clk;

  assign ptp_time = 64'($realtime) + 64'(offset);

  // ==========================================================================
  // Golden list
  // ==========================================================================
  longint     golden_base;
  longint     golden_cycle;
  int         golden_length;
  int         golden_interval [GCL_ENTRIES];
  logic [7:0] golden_gates [GCL_ENTRIES];
  bit         golden_valid = 0;

  // Start of the first entry after t that closes queue q, -1 for none in
  // the next 20 us
  function automatic longint next_close(longint t, int q);
    longint cycle_index;
    longint cycle_start;
    longint start;
    longint stop;
    if (!golden_valid || t < golden_base) return -1;
    cycle_index = (t - golden_base) / golden_cycle;
    for (longint c = cycle_index; c <= cycle_index + 2 + 20000 / golden_cycle; c++) begin
      cycle_start = golden_base + c * golden_cycle;
      start = cycle_start;
      for (int i = 0; i < golden_length; i++) begin
        if (start >= cycle_start + golden_cycle) break;
        stop = (i == golden_length - 1) ? cycle_start + golden_cycle : start + golden_interval[i];
        if (stop > cycle_start + golden_cycle) stop = cycle_start + golden_cycle;
        if (stop > start && start > t && !golden_gates[i][q]) return start;
        start = stop;
      end
    end
    return -1;
  endfunction

  function automatic bit open_at(longint t, int q);
    longint cycle_start;
    longint start;
    longint stop;
    if (!golden_valid || t < golden_base) return 1'b1;
    cycle_start = golden_base + (t - golden_base) / golden_cycle * golden_cycle;
    start = cycle_start;
    for (int i = 0; i < golden_length; i++) begin
      stop = (i == golden_length - 1) ? cycle_start + golden_cycle : start + golden_interval[i];
      if (stop > cycle_start + golden_cycle) stop = cycle_start + golden_cycle;
      if (t >= start && t < stop) return golden_gates[i][q];
      start = stop;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The time to close is registered from now, which lags ptp_time by an
  // edge, so it is compared with ptp_time of two edges before.
  int     entry_min = 20;
  int     entry_max = 199;
  int     entries = 64;
  int     mode = 0;
  bit     checking = 0;
  bit     stepping = 0;
  longint ptp_last;
  longint ptp_before;
  int     errors = 0;
  int     checks = 0;
  int     since_close [QUEUES];
  logic [QUEUES-1:0] open_last;
  int     late_shortfall = 0;
  int     late_cycles = 0;
  int     max_time [QUEUES];
  longint max_true [QUEUES];

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("%0t error: %s", $realtime, text);
  endtask

  always @(posedge clk) begin
    ptp_last   <= longint'(ptp_time);
    ptp_before <= ptp_last;

    for (int q = 0; q < QUEUES; q++) begin
      if (open_last[q] && !gate_open[q]) since_close[q] = 0;
      else if (since_close[q] < 1_000_000) since_close[q]++;
    end
    open_last <= gate_open;

    // Gate states while the list is in step
    if (checking && !stepping && !change_pending && entry_min >= 42) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (gate_open[q] != open_at(ptp_before, q) && gate_open[q] != open_at(ptp_before - 17, q)
            && gate_open[q] != open_at(ptp_before - 34, q))
          fail($sformatf("queue %0d gate %0d against the list at %0d", q, gate_open[q], ptp_before));
      end
    end

    // Time to close never above the close
    if (checking) begin
      for (int q = 0; q < QUEUES; q++) begin
        longint close;
        longint wanted;
        if (!gate_open[q] || close_unknown[q]) continue;
        if (!open_at(ptp_before - 20, q) || !open_at(ptp_before, q)) continue;
        close = next_close(ptp_before, q);
        checks++;
        if (close >= 0 && close - ptp_before < HORIZON_NS && longint'(time_to_close[q]) > close - ptp_before)
          fail($sformatf("queue %0d time to close %0d ns above its close %0d ns ahead", q, time_to_close[q],
                         close - ptp_before));
        if (time_to_close[q] > max_time[q]) max_time[q] = time_to_close[q];
        if (close >= 0 && close - ptp_before > max_true[q] && close - ptp_before < TTC_SATURATED)
          max_true[q] = close - ptp_before;

        // Shortfall late after a close, while the list is in step
        if (!stepping && !change_pending && !dut.sync_busy && !dut.behind && entry_min >= 42) begin
          wanted = (close < 0 || close - ptp_before > HORIZON_NS) ? HORIZON_NS : close - ptp_before;
          if (wanted - longint'(time_to_close[q]) > 10 && since_close[q] > late_cycles) begin
            late_cycles    = since_close[q];
            late_shortfall = int'(wanted - longint'(time_to_close[q]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic load_list(longint base, longint cycle_time, int length, int intervals [GCL_ENTRIES],
                           logic [7:0] gates [GCL_ENTRIES]);
    int bank;
    bank = oper_valid ? int'(~oper_bank) : 1;
    for (int i = 0; i < length; i++) list_words[bank][i] = {OP_SET_GATES, gates[i], 22'(intervals[i])};
    admin_base_time  = 64'(base);
    admin_cycle_time = 32'(cycle_time);
    admin_length     = 7'(length);
    @(posedge clk);
    change_request <= 1'b1;
    @(posedge clk);
    change_request <= 1'b0;
  endtask

  initial begin
    int         seed = 1;
    int         intervals [GCL_ENTRIES];
    logic [7:0] gates [GCL_ENTRIES];
    longint     cycle_time;
    longint     base;
    int         resync_worst = 0;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min=%d", entry_min));
    void'($value$plusargs("max=%d", entry_max));
    void'($value$plusargs("entries=%d", entries));
    void'($value$plusargs("contention=%d", contention));
    void'($value$plusargs("mode=%d", mode));
    void'($urandom(seed));
    offset = 64'd1_000_000_000 + 64'(seed) * 7777;
    for (int q = 0; q < QUEUES; q++) begin
      since_close[q] = 0;
      max_time[q]    = 0;
      max_true[q]    = 0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Random intervals. Queue 7 closes in the last entry only and queue 6
    // in none. Mode 1 opens every gate in every entry.
    cycle_time = 0;
    for (int i = 0; i < entries; i++) begin
      intervals[i] = $urandom_range(entry_min, entry_max);
      gates[i]     = 8'($urandom);
      gates[i][7]  = i != entries - 1;
      gates[i][6]  = 1'b1;
      if (mode == 1) gates[i] = 8'hFF;
      cycle_time += intervals[i];
    end
    base = longint'(ptp_time) + 20000;
    golden_base     = base;
    golden_cycle    = cycle_time;
    golden_length   = entries;
    golden_interval = intervals;
    golden_gates    = gates;
    load_list(base, cycle_time, entries, intervals, gates);
    wait (change_done === 1'b1);
    golden_valid = 1;
    wait (longint'(ptp_time) > base + 2 * cycle_time + 3000);
    checking = 1;

    // Forward steps, far apart (mode 2) or during searches (mode 3)
    if (mode == 2 || mode == 3) begin
      for (int k = 0; k < 8; k++) begin
        int edges;
        repeat (mode == 3 ? $urandom_range(2, 400) : $urandom_range(1000, 3000)) @(posedge clk);
        @(negedge clk);
        stepping = 1;
        offset += $urandom_range(600, 2_000_000);
        edges = 0;
        while (mode == 2 && edges < 6 && !dut.sync_busy) begin
          @(posedge clk);
          edges++;
        end
        while (mode == 2 && edges < 2000) begin
          @(posedge clk);
          edges++;
          if (!close_unknown[7] && !dut.sync_busy && !dut.behind) break;
        end
        if (mode == 3) repeat (700) @(posedge clk);
        repeat (3) @(posedge clk);
        stepping = 0;
        if (edges > resync_worst) resync_worst = edges;
      end
      if (mode == 2) begin
        $display("back in step %0d edges after a step at worst, bound %0d", resync_worst, 100 + 8 * entries);
        if (entry_min >= 50 && resync_worst > 100 + 8 * entries) fail("back in step later than the bound");
      end
    end
    repeat (20000) @(posedge clk);

    // A change to two entries (3,000 ns open, 2,000 ns with gates 0x0f)
    begin
      int         second_intervals [GCL_ENTRIES];
      logic [7:0] second_gates [GCL_ENTRIES];
      longint     second_base;
      second_intervals[0] = 3000;
      second_gates[0]     = 8'hFF;
      second_intervals[1] = 2000;
      second_gates[1]     = 8'h0F;
      second_base = longint'(ptp_time) + 12000;
      load_list(second_base, 5000, 2, second_intervals, second_gates);
      wait (change_done === 1'b1 || longint'(ptp_time) > second_base + 100_000);
      if (change_done !== 1'b1) fail("change not committed 100 us after its change time");
    end
    checking = 0;

    // Figures
    for (int q = 6; q < QUEUES; q++)
      $display("queue %0d largest time to close %0d ns, largest close ahead %0d ns", q, max_time[q], max_true[q]);
    $display("late shortfall %0d ns at %0d cycles after a close", late_shortfall, late_cycles);
    if (max_time[6] != TTC_SATURATED) fail("queue 6, which no entry closes, never read 8,191 ns");
    if (entry_min >= 200 && late_cycles > 30) fail("time to close short more than 30 cycles after a close");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
