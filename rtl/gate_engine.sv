// ============================================================================
// gate_engine.sv : gate control list look-ahead and time to close
// ============================================================================
module gate_engine
  import tsn_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic [63:0]                       ptp_time,

  // Configuration change
  input  logic                              change_request,
  input  logic [63:0]                       admin_base_time,
  input  logic [31:0]                       admin_cycle_time,
  input  logic [6:0]                        admin_length,

  // Status
  output logic                              change_pending,
  output logic                              oper_valid,
  output logic                              oper_bank,
  output logic [31:0]                       oper_cycle_time,
  output logic [6:0]                        oper_length,
  output logic                              change_done,
  output logic                              change_error,

  // Current entry and closing times
  output logic [QUEUES-1:0]                 gate_states,
  output logic [QUEUES-1:0]                 gate_open,
  output logic                              hold_request,
  output logic [QUEUES-1:0][TTC_BITS-1:0]   time_to_close,
  output logic [QUEUES-1:0]                 close_unknown,

  // List reads
  output logic                              list_read_valid,
  input  logic                              list_read_ready,
  output logic                              list_read_bank,
  output logic [GCL_INDEX_BITS-1:0]         list_read_index,
  input  logic                              list_read_done,
  input  logic [31:0]                       list_read_data
);

  // Entries of EXACT_NS or more fill the horizon with RING_SLOTS slots
  localparam int EXACT_NS     = 256;
  localparam int RING_SLOTS   = (HORIZON_NS + EXACT_NS - 1) / EXACT_NS;
  // Entries are pushed a little ahead of the horizon, so that the list end
  // of a ring that is not full never shows within it while a push is due
  localparam int WINDOW_NS    = HORIZON_NS + EXACT_NS / 2;
  // Starts are kept in one bit more than the time to close. Longer entries
  // are pushed as chunks of CHUNK_NS with the same gates, so two buffered
  // starts in a row never differ by more than CHUNK_NS.
  localparam int START_BITS   = TTC_BITS + 1;
  localparam int UPPER_BITS   = 64 - START_BITS;
  localparam int CHUNK_NS     = 1 << (START_BITS - 1);
  // A head this far behind now is taken as a forward step of the time
  localparam int STEP_NS      = 512;
  // The close scout reads the list until its position lies this far ahead
  // of now, and keeps positions and its cycle remainder in SCOUT_BITS bits
  localparam int SCOUT_NS     = 6000;
  localparam int SCOUT_BITS   = START_BITS + 1;

  // Carry out of x + y, from a tree of generate and propagate pairs. The
  // tree is written out because synthesis for area otherwise maps long
  // compares as ripple chains. Bits above the operands propagate.
  function automatic logic carry_out(logic [127:0] x, logic [127:0] y);
    logic [127:0] generated;
    logic [127:0] propagated;
    generated  = x & y;
    propagated = x | y;
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        generated[k]  = generated[2*k+1] | (propagated[2*k+1] & generated[2*k]);
        propagated[k] = propagated[2*k+1] & propagated[2*k];
      end
    end
    return generated[0];
  endfunction

  // Set when left is less than right
  function automatic logic less_than(logic [63:0] left, logic [63:0] right);
    return carry_out({64'd0, right}, {{64{1'b1}}, ~left});
  endfunction

  // Sign of time - now - distance through one carry-save row, so that only
  // one carry tree lies between now and the flag. Set when time is less
  // than now + distance. The distance enters as a constant of the row.
  function automatic logic [65:0] offset_constant(int distance);
    return 66'(-(distance - 1)) - (66'd1 << 64);
  endfunction

  function automatic logic before_constant(logic [63:0] time_value, logic [63:0] now_value,
                                           logic [65:0] constant);
    logic [65:0] sum;
    logic [65:0] carry;
    logic [65:0] first;
    logic [65:0] second;
    first    = {2'b00, time_value};
    second   = {2'b00, ~now_value};
    sum      = first ^ second ^ constant;
    carry    = ((first & second) | (first & constant) | (second & constant)) << 1;
    return sum[65] ^ carry[65] ^ carry_out({63'd0, sum[64:0]}, {{63{1'b1}}, carry[64:0]});
  endfunction

  function automatic logic before_offset(logic [63:0] time_value, logic [63:0] now_value, int distance);
    return before_constant(time_value, now_value, offset_constant(distance));
  endfunction

  // Start less now, 0 when negative
  function automatic logic [TTC_BITS-1:0] clamped(logic [START_BITS-1:0] difference);
    return difference[START_BITS-1] ? '0 : difference[TTC_BITS-1:0];
  endfunction

  function automatic logic [TTC_BITS-1:0] clamped_distance(logic [START_BITS-1:0] start,
                                                           logic [START_BITS-1:0] now_value);
    return clamped(start - now_value);
  endfunction

  // Cycle remainder for the scout, all ones from 2^SCOUT_BITS - 1 up
  function automatic logic [SCOUT_BITS-1:0] saturated(logic [31:0] value);
    return (|value[31:SCOUT_BITS]) ? '1 : value[SCOUT_BITS-1:0];
  endfunction

  // Upper part plus one, as two 24-bit increments. The carry between them
  // comes from a flag registered a cycle before, which is current whenever
  // the sum is taken, because the upper part never changes in the cycle
  // before.
  function automatic logic [UPPER_BITS-1:0] upper_plus(logic [UPPER_BITS-1:0] upper, logic low_ones);
    return {upper[UPPER_BITS-1:24] + low_ones, upper[23:0] + 1'b1};
  endfunction

  // Set when left plus one equals right, modulo the width. Bit i of the sum
  // carries in exactly when bit i-1 of left is set and that of right is
  // clear, so every bit is checked on its own.
  function automatic logic plus_one_equal(logic [UPPER_BITS-1:0] left, logic [UPPER_BITS-1:0] right);
    logic [UPPER_BITS-1:0] match;
    match[0] = left[0] ^ right[0];
    for (int i = 1; i < UPPER_BITS; i++) begin
      match[i] = (left[i] ^ right[i]) == (left[i-1] & ~right[i-1]);
    end
    return &match;
  endfunction

  // ==========================================================================
  // gPTP time
  // ==========================================================================
  // One copy of now a port, so that the time arithmetic starts next to the
  // port and not at the time pins across the die. Synthesis merges
  // identical flops, also across the six schedulers, which would leave one
  // copy driving the whole die, so the copy is kept. The pin goes straight
  // to the flops, with no gate in front, because the time arrives late in
  // the cycle.
  logic [63:0] now;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= ptp_time;
    end
  end

  // ==========================================================================
  // Change request
  // ==========================================================================
  logic        change_checking;
  logic        change_cut;
  logic [63:0] change_time;
  logic [31:0] change_cycle_time;
  logic [6:0]  change_length;
  logic        change_early;
  logic        change_due;
  logic        change_refused;
  logic        change_accepted;
  logic        commit;
  logic        list_commit;
  logic        sync_commit;

  // Change time against now, registered for the admission check and the
  // cut. The admission check reads change_early only in the cycle after the
  // request, and change_due is read only while a change is checked or
  // pending, when the admin base time is the request's time, so neither
  // needs a multiplexer in front of its compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_early <= 1'b0;
      change_due   <= 1'b0;
    end else begin
      change_early <= before_offset(admin_base_time, now, HORIZON_NS);
      change_due   <= change_time < now;
    end
  end

  // Admin values are read where the register file holds them. They are not
  // written while a request is checked or pending (interface description,
  // section 8.2), which is the only time that they are used.
  assign change_time       = admin_base_time;
  assign change_cycle_time = admin_cycle_time;
  assign change_length     = admin_length;

  assign change_refused  = change_early
                         | (change_length == 7'd0)
                         | (change_length > 7'(GCL_ENTRIES))
                         | (change_cycle_time == 32'd0);
  assign change_accepted = change_checking & ~change_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_checking <= 1'b0;
      change_pending  <= 1'b0;
      change_error    <= 1'b0;
      change_done     <= 1'b0;
    end else begin
      change_error <= 1'b0;
      change_done  <= commit;
      if (change_request) begin
        if (change_pending || change_checking) begin
          change_error <= 1'b1;
        end else begin
          change_checking <= 1'b1;
        end
      end
      if (change_checking) begin
        change_checking <= 1'b0;
        if (change_refused) begin
          change_error <= 1'b1;
        end else begin
          change_pending <= 1'b1;
        end
      end
      if (commit) begin
        change_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Look-ahead buffer
  // ==========================================================================
  // The entries ahead of the current one sit in a ring of RING slots. The
  // first of them (head) starts at next_switch, every slot keeps the low bits
  // of its own start and whether they are below those of the slot before,
  // and the last valid slot ends at fetch_start.
  localparam int RING = RING_SLOTS;

  logic [RING-1:0]                  slot_valid;
  logic [RING-1:0]                  head;
  logic [RING-1:0]                  tail;
  logic [RING-1:0][QUEUES-1:0]      slot_gates;
  logic [RING-1:0][1:0]             slot_operation;
  logic [RING-1:0][START_BITS-1:0]  slot_start;
  logic [RING-1:0]                  slot_wraps;
  logic [63:0]                      next_switch;
  logic [63:0]                      fetch_start;
  logic [START_BITS-1:0]            start_copy;

  logic [RING-1:0]       head_after;
  logic                  ring_empty;
  logic                  ring_full;
  logic [START_BITS-1:0] head_start;
  logic                  switch_carry;

  assign head_after  = {head[RING-2:0], head[RING-1]};

  // Head against now, as compares and no subtraction. next_switch follows the
  // head a cycle after the pop, and no pop is taken in that cycle, so that
  // the pop drives no 64-bit register. An entry shorter than two cycles
  // therefore takes effect a cycle late.
  //
  // The upper halves are compared a cycle ahead, from now of the cycle
  // before and next_switch as it will be, and only the lower halves and the
  // equality of the upper half of now with its value of the cycle before
  // are left for the pop. A pop therefore waits one cycle when the upper
  // half of now has just changed (every 2^32 ns, or a step of the time) or
  // next_switch has just carried into it.
  //
  // A head that now has passed by STEP_NS or more means a forward step of
  // the time, and the list is found again from the new time instead. The
  // full compare is registered and holds the pops from the next cycle on.
  // In the cycle of the step itself the lower halves stand in for it, and
  // a step that changes the upper half is held by the upper half test.
  //
  // The step compare reads the low part of the start from the head slot,
  // and the carry of the pop as 2^START_BITS ns more distance, so that in
  // the cycle after a pop it tests the new head and not the entry just
  // made current, which next_switch still holds.
  logic        pop;
  logic        pop_enable;
  logic        behind;
  logic        behind_next;
  logic        step_low;
  logic        step_block;
  logic        catch_up;
  logic [31:0] now_upper_held;
  logic        upper_above;
  logic        upper_level;
  logic        upper_valid;
  logic        upper_same;

  assign upper_same      = now[63:32] == now_upper_held;
  assign step_low        = ~before_offset(64'(now[31:0]), 64'(next_switch[31:0]), STEP_NS);
  assign step_block      = step_low & ~catch_up;
  assign pop             = pop_enable & upper_valid & upper_same & ~step_block
                         & (upper_above | (upper_level & ~less_than(64'(now[31:0]), 64'(next_switch[31:0]))));
  assign behind_next     = oper_valid & ~before_constant(now, {next_switch[63:START_BITS], head_start},
                                                   switch_carry ? offset_constant(STEP_NS + (1 << START_BITS))
                                                                : offset_constant(STEP_NS));

  // Pops wait while the list is found again. After a step that the look-ahead
  // cannot follow (catch_up), the buffered entries are taken in order.
  logic sync_busy;
  logic freeze_next;

  assign freeze_next = (behind_next & ~catch_up) | sync_busy;

  // List end against now. An entry is pushed once it starts within the
  // window, and a list end beyond it saturates the time to close. The push
  // takes the window test of the cycle before, which holds while the list
  // end has not moved since, so that the push is known from registers early
  // in the cycle.
  //
  // The two flags are registered apart and applied to the time to close
  // after the flops, so that each compare drives one flop and not every bit
  // of the time. The window flag for the time has a kept flop of its own,
  // apart from the one for the push.
  logic                tail_passed;
  logic                tail_window;
  logic                window_held;
  logic                passed_held;
  logic                inside_held;
  logic [TTC_BITS-1:0] tail_distance;

  assign tail_passed = less_than(fetch_start, now);
  assign tail_window = before_offset(fetch_start, now, WINDOW_NS);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed_held <= 1'b0;
      inside_held <= 1'b0;
    end else begin
      passed_held <= tail_passed;
      inside_held <= tail_window;
    end
  end

  always_ff @(posedge clk) begin
    tail_distance <= clamped_distance(fetch_start[START_BITS-1:0], now[START_BITS-1:0]);
  end

  // Occupancy. A trim drops the last slot, which starts at or after a
  // pending change time. A flush drops every slot, for a change time that
  // has passed and when the list is found again after a step.
  logic push;
  logic cut;
  logic flush;
  logic trim;
  logic trimmed;
  logic sync_flush;

  assign flush = (cut & change_due) | sync_flush;

  // The empty and full flags are registered with the valid bits, so that
  // the pop and the push do not wait for their reduction. The pop itself is
  // enabled by a flag of its own, which leaves the fan-out of the empty flag
  // off the pop.
  logic ring_single;
  logic ring_pair;
  logic ring_empty_next;
  logic [RING-1:0] tail_before;

  assign tail_before     = {tail[0], tail[RING-1:1]};
  assign ring_single     = slot_valid == head;
  assign ring_pair       = slot_valid == (head | head_after);
  assign ring_empty_next = flush | (~push & (pop ? (ring_single | (trim & ring_pair))
                                                 : (ring_empty | (trim & ring_single))));

  // Kept, as the empty and full flags have copies of the same value below
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head       <= RING'(1);
      tail       <= RING'(1);
      ring_empty <= 1'b1;
      ring_full  <= 1'b0;
      pop_enable <= 1'b0;
    end else begin
      ring_empty <= ring_empty_next;
      ring_full  <= ~flush & ~pop & ~trim & (ring_full | (push & (&(slot_valid | tail))));
      pop_enable <= ~ring_empty_next & ~pop & ~freeze_next;
      if (pop) begin
        head <= head_after;
      end
      if (flush) begin
        slot_valid <= '0;
        tail       <= pop ? head_after : head;
      end else begin
        slot_valid <= (slot_valid & ~(pop ? head : '0) & ~(trim ? tail_before : '0)) | (push ? tail : '0);
        if (push) begin
          tail <= {tail[RING-2:0], tail[RING-1]};
        end else if (trim) begin
          tail <= tail_before;
        end
      end
    end
  end

  // Entries ahead. A free slot takes the waiting entry in every cycle, so a
  // push only has to set its valid bit. The start of the last slot is kept
  // apart. A trim takes the start of the slot before it through the probe
  // (close search section), whose read is not used in that cycle.
  logic [START_BITS-1:0] last_start;
  logic                  start_wraps;
  logic [START_BITS-1:0] probe_start;

  always_ff @(posedge clk) begin
    if (trim) begin
      last_start <= probe_start;
    end else if (push) begin
      last_start <= start_copy;
    end
  end

  assign start_wraps = less_than(64'(start_copy), 64'(last_start));

  logic [QUEUES-1:0] entry_gates;
  logic [1:0]        entry_operation;

  // Each slot is loaded through a clock gate of its own, which is open while
  // the slot is free.
  for (genvar i = 0; i < RING; i++) begin : gen_slot

    logic                  slot_clk;
    logic [QUEUES-1:0]     gates;
    logic [1:0]            operation;
    logic [START_BITS-1:0] start;
    logic                  wraps;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~slot_valid[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      gates     <= entry_gates;
      operation <= entry_operation;
      start     <= start_copy;
      wraps     <= start_wraps;
    end

    assign slot_gates[i]     = gates;
    assign slot_operation[i] = operation;
    assign slot_start[i]     = start;
    assign slot_wraps[i]     = wraps;

  end

  // Head entry
  logic [QUEUES-1:0]     head_gates;
  logic [1:0]            head_operation;

  always_comb begin
    head_gates     = '0;
    head_operation = '0;
    head_start     = '0;
    for (int i = 0; i < RING; i++) begin
      head_gates     = head_gates | (head[i] ? slot_gates[i] : '0);
      head_operation = head_operation | (head[i] ? slot_operation[i] : '0);
      head_start     = head_start | (head[i] ? slot_start[i] : '0);
    end
  end

  // The new head starts less than 2^START_BITS ns after the old one, so a
  // smaller low part means a carry into the upper bits, which the flag
  // registered at the push gives. The upper part only changes in the cycle after a pop or
  // while the ring is empty, and a carry needs two buffered slots, so the
  // upper part has not changed in the cycle before a carry. While the ring
  // is empty, next_switch follows fetch_start, where the next push lands.
  //
  // The steps after a pop are registered with the pop, so that their
  // selects start at flops. The carry flag of the new head is taken from
  // its slot, or from the push when the slot is filled at the same edge.
  // It is also set for a pop that empties the ring, because the step
  // compare then reads the list end from the free head slot. The follow
  // select of next_switch takes precedence over it in that case.
  logic switch_low_ones;
  logic switch_step;
  logic next_wraps;

  assign next_wraps = |(head_after & slot_valid & slot_wraps) | (|(head_after & ~slot_valid) & start_wraps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_step  <= 1'b0;
      switch_carry <= 1'b0;
    end else begin
      switch_step  <= pop & ~ring_empty_next;
      switch_carry <= pop & next_wraps;
    end
  end

  // Upper half of now against the upper half of next_switch after this
  // edge, with a copy of the empty flag (held inverted) as the select. A
  // carry into that half only happens every 2^32 ns, and the valid flag
  // then holds the pop for a cycle.
  logic         ring_filled;
  logic [63:32] switch_upper_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_filled <= 1'b0;
    end else begin
      ring_filled <= ~ring_empty_next;
    end
  end

  assign switch_upper_next = ring_filled ? next_switch[63:32] : fetch_start[63:32];

  always_ff @(posedge clk) begin
    now_upper_held <= now[63:32];
    upper_above    <= less_than(64'(switch_upper_next), 64'(now[63:32]));
    upper_level    <= switch_upper_next == now[63:32];
    upper_valid    <= ~ring_filled | ~switch_carry | ~(&next_switch[31:START_BITS]);
  end

  // The follow select drives every bit of next_switch, so it is a copy of
  // the empty flag of its own.
  logic switch_follows;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_follows <= 1'b1;
    end else begin
      switch_follows <= ring_empty_next;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_follows) begin
      next_switch <= fetch_start;
    end else if (switch_carry) begin
      next_switch <= {upper_plus(next_switch[63:START_BITS], switch_low_ones), head_start};
    end else if (switch_step) begin
      next_switch[START_BITS-1:0] <= head_start;
    end
    switch_low_ones <= &next_switch[START_BITS+23:START_BITS];
  end

  // Current entry, all gates open until a list takes over
  logic [QUEUES-1:0] current_gates;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_gates <= '1;
      hold_request  <= 1'b0;
    end else if (pop) begin
      current_gates <= head_gates;
      case (head_operation)
        OP_SET_HOLD:    hold_request <= 1'b1;
        OP_SET_RELEASE: hold_request <= 1'b0;
        default:        hold_request <= hold_request;
      endcase
    end
  end

  // The selection and the shapers read the gate state register. The copy
  // for the status register follows it a cycle later, so that it may sit
  // near the register file without a long wire after the pop.
  assign gate_open = current_gates;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_states <= '1;
    end else begin
      gate_states <= current_gates;
    end
  end

  // ==========================================================================
  // Time to close
  // ==========================================================================
  // The first buffered close of every queue is kept with its start. A push
  // sets it for a queue that has none. A pop of a queue's close starts a
  // probe, which reads the ring from the new head, one slot a cycle, for
  // every queue so closed. The start of each slot read that keeps the queue
  // open stands in as its close, which can only read short, and the first
  // slot that closes it gives the close. A probe that passes the last slot
  // with the queue open takes the later close that the scout found for it,
  // or else clears its close and leaves it to later pushes. While no probe
  // runs, the probe reads the slot after the head, so that the new head is
  // read in the cycle of the pop. A trim probes every queue again.
  //
  // A pop of a close during a probe leaves that queue waiting, and a probe
  // for the waiting queues starts from the head once the running one ends.
  // Restarting instead would never finish while pops come faster than the
  // ring is read. The waiting queue is closed by the popped entry, so the
  // close it still holds, now passed, reads 0 while the gate is shut.
  //
  // Closes beyond the list end come from the close scout (below), for a
  // queue that has none and no probe. For a queue that has one or is under
  // probe, the first close that the scout finds is kept as its later close,
  // which the probe takes when it finds no close in the ring. An accepted
  // change probes every queue again, which drops such closes, because they
  // may lie past the change time.
  logic [QUEUES-1:0]                 close_found;
  logic [QUEUES-1:0]                 close_seek;
  logic [QUEUES-1:0]                 close_wait;
  logic [QUEUES-1:0]                 close_beyond;
  logic [QUEUES-1:0][START_BITS-1:0] close_start;
  logic [QUEUES-1:0]                 later_found;
  logic [QUEUES-1:0][START_BITS-1:0] later_start;
  logic [RING-1:0]                   probe;
  logic [RING-1:0]                   probe_slot;
  logic [QUEUES-1:0]                 probe_gates;
  logic                              probe_valid;
  logic                              probe_end;
  logic                              probe_busy;
  logic                              probe_resume;
  logic [QUEUES-1:0]                 popped_close;
  logic [QUEUES-1:0]                 probed;
  logic [QUEUES-1:0]                 probed_open;
  logic [QUEUES-1:0]                 later_taken;
  logic [QUEUES-1:0]                 scout_taken;
  logic [QUEUES-1:0]                 push_close;
  logic [QUEUES-1:0]                 entry_closes;
  logic [START_BITS-1:0]             record_start;

  // Close scout (last section)
  typedef enum logic [1:0] {
    SCOUT_IDLE,
    SCOUT_ISSUED,
    SCOUT_RETURN
  } scout_state_t;

  scout_state_t              scout_state;
  logic                      scout_request;
  logic                      scout_return;
  logic                      scout_load;
  logic                      scout_off;
  logic [GCL_INDEX_BITS-1:0] scout_index;
  logic [SCOUT_BITS-1:0]     scout_start;
  logic [QUEUES-1:0]         scout_close;
  logic [QUEUES-1:0]         scout_later;
  logic                      fetch_split;

  always_comb begin
    probe_gates = '0;
    probe_start = '0;
    for (int i = 0; i < RING; i++) begin
      probe_gates = probe_gates | (probe_slot[i] ? slot_gates[i] : '0);
      probe_start = probe_start | (probe_slot[i] ? slot_start[i] : '0);
    end
  end

  assign probe_busy   = |close_seek;
  assign probe_resume = ~probe_busy & (|close_wait);
  assign probe_slot   = trim ? {tail_before[0], tail_before[RING-1:1]} : probe_busy ? probe : head_after;
  assign probe_valid  = |(probe_slot & slot_valid);
  assign probe_end    = ~probe_valid | (|(probe_slot & tail_before));
  assign popped_close = pop ? ~head_gates : '0;
  assign probed       = probe_busy ? close_seek : popped_close;
  assign probed_open  = probed & {QUEUES{probe_end}} & (probe_gates | {QUEUES{~probe_valid}});
  assign later_taken  = probed_open & later_found;
  assign scout_taken  = probed_open & ~later_found & scout_later;
  assign entry_closes = {QUEUES{push & ~fetch_split}} & ~entry_gates;
  assign push_close   = {QUEUES{push}} & ~entry_gates & ~close_wait
                      & (probed_open | (~probed & ~close_seek & ~close_found));
  assign record_start = scout_return ? scout_start[START_BITS-1:0] : start_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_found  <= '0;
      close_seek   <= '0;
      close_wait   <= '0;
      close_beyond <= '0;
      later_found  <= '0;
      probe        <= RING'(1);
    end else begin
      if (trim || probe_resume || change_accepted) begin
        probe <= pop ? head_after : head;
      end else begin
        probe <= {probe_slot[RING-2:0], probe_slot[RING-1]};
      end
      if (flush) begin
        close_found  <= '0;
        close_seek   <= '0;
        close_wait   <= '0;
        close_beyond <= '0;
        later_found  <= '0;
      end else if (trim) begin
        close_found  <= '0;
        close_seek   <= '1;
        close_wait   <= '0;
        close_beyond <= '0;
        later_found  <= '0;
      end else begin
        for (int q = 0; q < QUEUES; q++) begin
          if (probe_busy && popped_close[q]) begin
            close_wait[q] <= 1'b1;
          end
          if (probe_resume && close_wait[q]) begin
            close_seek[q] <= 1'b1;
            close_wait[q] <= 1'b0;
          end else if (push_close[q]) begin
            close_found[q]  <= 1'b1;
            close_seek[q]   <= 1'b0;
            close_beyond[q] <= 1'b0;
          end else if (probed[q]) begin
            close_found[q]  <= (probe_valid & ~probed_open[q]) | later_taken[q] | scout_taken[q];
            close_seek[q]   <= probe_valid & ~probe_end & probe_gates[q];
            close_beyond[q] <= later_taken[q] | scout_taken[q];
          end else if (scout_close[q]) begin
            close_found[q]  <= 1'b1;
            close_beyond[q] <= 1'b1;
          end else if (entry_closes[q]) begin
            close_beyond[q] <= 1'b0;
          end

          // Later close of the scout
          if (later_taken[q] || (entry_closes[q] && !close_beyond[q])) begin
            later_found[q] <= 1'b0;
          end else if (scout_later[q] && !scout_taken[q]) begin
            later_found[q] <= 1'b1;
          end

          // A reloaded scout finds closes beyond the list end again
          if (scout_load) begin
            later_found[q]  <= 1'b0;
            close_beyond[q] <= 1'b0;
            if (close_beyond[q] && !entry_closes[q] && !probed[q] && !push_close[q]) begin
              close_found[q] <= 1'b0;
            end
          end
        end
        if (change_accepted || scout_off) begin
          later_found <= '0;
        end
        if (change_accepted) begin
          close_seek <= '1;
          close_wait <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (push_close[q] || scout_close[q]) begin
        close_start[q] <= record_start;
      end else if (probed[q]) begin
        close_start[q] <= later_taken[q] ? later_start[q]
                        : scout_taken[q] ? scout_start[START_BITS-1:0]
                        : probe_start;
      end
      if (scout_later[q]) begin
        later_start[q] <= scout_start[START_BITS-1:0];
      end
    end
  end

  // Buffered starts against now. Valid unless the head is behind, as every
  // buffered start then lies between next_switch and now + WINDOW_NS. The
  // time to the first close and the time to the list end are registered
  // apart, and the registered flags pick one for each queue, so that the
  // list end tests drive one register and not one for each queue. The time
  // to the first close is registered before its clamp, so that the sign of
  // the difference does not wait on the carry chain. A queue that the close
  // scout covers saturates while the scout lies HORIZON_NS or more ahead.
  logic [QUEUES-1:0]                 close_held;
  logic [QUEUES-1:0]                 list_closes;
  logic [QUEUES-1:0][START_BITS-1:0] close_distance;
  logic [QUEUES-1:0]                 covered;
  logic                              scout_far;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      close_distance[q] <= close_start[q] - now[START_BITS-1:0];
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (close_held[q]) begin
        time_to_close[q] = clamped(close_distance[q]);
      end else if (passed_held && (list_closes[q] || change_pending)) begin
        time_to_close[q] = '0;
      end else if (covered[q] && !later_found[q] && scout_far) begin
        time_to_close[q] = TTC_BITS'(TTC_SATURATED);
      end else if (inside_held && (list_closes[q] || change_pending)) begin
        time_to_close[q] = tail_distance;
      end else begin
        time_to_close[q] = TTC_BITS'(TTC_SATURATED);
      end
    end
  end

  // No queue that the list closes is trusted to fit while the list is
  // behind now, found again after a step or landed ahead of now, or from a
  // trim to the commit, while slots past the change time may still count.
  // A queue that no entry closes keeps its time to close. The flags go to
  // the fit test on their own, which reads them as a time to close of 0, so
  // that the step compare does not drive every time to close bit.
  logic landed_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_held    <= '0;
      behind        <= 1'b0;
      close_unknown <= '0;
    end else begin
      close_held    <= close_found;
      behind        <= behind_next;
      close_unknown <= {QUEUES{behind_next | sync_busy | catch_up | trimmed | landed_ahead}}
                     & (list_closes | {QUEUES{change_pending}});
    end
  end

  // ==========================================================================
  // List fetch
  // ==========================================================================
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_PUSH
  } fetch_state_t;

  typedef enum logic [2:0] {
    SYNC_OFF,
    SYNC_LOW,
    SYNC_HIGH,
    SYNC_CHECK,
    SYNC_DIVIDE,
    SYNC_WAIT,
    SYNC_START,
    SYNC_WALK
  } sync_state_t;

  fetch_state_t              fetch_state;
  sync_state_t               sync_state;
  logic [GCL_INDEX_BITS-1:0] fetch_index;
  logic [31:0]               cycle_remaining;
  logic [31:0]               entry_duration;
  logic                      entry_present;
  logic                      entry_wraps;
  logic [63:0]               oper_base;
  logic                      walking;
  logic                      walk_land;
  logic                      walk_skip;
  logic [31:0]               land_rest;
  logic [31:0]               walk_lead;
  logic [1:0]                walk_operation_next;
  logic [2:0]                settle;
  logic                      landed;

  assign sync_busy = sync_state != SYNC_OFF;
  assign walking   = sync_state == SYNC_WALK;

  // Next step. A change time is at least the horizon ahead at its request,
  // so only the last buffered entry can run past it, and the cut moves the
  // list end back to the change time. A change time that has already passed
  // (the list fell behind now) drops every slot ahead instead.
  //
  // After a step back of the time, entries read ahead for the time before
  // the step can start at or after the change time. They are trimmed from
  // the tail first, one every second cycle, because the start compare of
  // the new last slot is registered.
  logic past_change;
  logic last_after;
  logic trim_wait;
  logic at_change;
  logic fetch;

  logic fetch_idle;

  assign fetch_idle  = (fetch_state == FETCH_IDLE) & ~sync_busy;
  assign at_change   = change_pending & (change_cut | past_change | change_due);
  assign trim        = fetch_idle & change_pending & ~change_cut & ~trim_wait & ~change_due
                     & past_change & last_after;
  assign cut         = fetch_idle & change_pending & ~change_cut & ~trim_wait
                     & (change_due | (past_change & ~last_after));
  assign list_commit = (fetch_state == FETCH_IDLE) & (sync_state == SYNC_OFF) & change_pending & change_cut;
  assign commit      = list_commit | sync_commit;
  assign fetch       = fetch_idle & oper_valid & ~at_change;

  // The base time of the running list, kept for finding it again after a
  // step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_valid      <= 1'b0;
      oper_bank       <= 1'b0;
      oper_cycle_time <= '0;
      oper_length     <= '0;
      oper_base       <= '0;
    end else if (commit) begin
      oper_valid      <= 1'b1;
      oper_bank       <= ~oper_bank;
      oper_cycle_time <= change_cycle_time;
      oper_length     <= change_length;
      oper_base       <= change_time;
    end
  end

  // The scout reads only while the fetch does not
  // The survey (below) reads the admin list, while a change is pending
  logic                      survey_request;
  logic                      survey_active;
  logic [GCL_INDEX_BITS-1:0] survey_index;

  assign list_read_valid = (fetch_state == FETCH_READ) | scout_request | survey_request;
  assign list_read_bank  = oper_bank ^ ((fetch_state != FETCH_READ) & survey_active);
  assign list_read_index = (fetch_state == FETCH_READ) ? fetch_index : survey_active ? survey_index : scout_index;

  // Entry from the list, cut at the cycle end or stretched to it when last
  logic [GCL_INTERVAL_BITS-1:0] read_interval;
  logic                         read_last;
  logic                         read_to_end;

  assign read_interval = list_read_data[GCL_INTERVAL_BITS-1:0];
  assign read_last     = {1'b0, fetch_index} == (oper_length - 7'd1);
  assign read_to_end   = read_last | ~less_than(64'(read_interval), 64'(cycle_remaining));

  // The entry is read ahead and pushed, in chunks, once it starts within
  // the horizon and a slot is free. An entry that now starts at or after a
  // pending change time is abandoned, and an empty entry only advances the
  // index. Pushes wait while a request is checked, because its change time
  // may fall within the horizon of the cycle after the request. A push is
  // never followed by another in the next cycle, because the horizon test
  // is then stale. A chunk is at most CHUNK_NS long, so it fits the low
  // part of the list end.
  logic                  entry_long;
  logic [START_BITS-1:0] entry_chunk;
  logic                  abandon;
  logic                  fetch_pushing;
  logic                  push_armed;
  logic                  push_move;
  logic                  finish;

  // The past_change flag is stale in the cycle after a landing, so no
  // abandon is taken then.
  logic fetch_holds;

  assign fetch_holds   = (fetch_state == FETCH_PUSH) & ~sync_busy;
  assign entry_chunk   = entry_duration[START_BITS-1:0];
  assign abandon       = fetch_holds & ~landed & change_pending & (past_change | change_due);
  assign fetch_pushing = fetch_holds & ~abandon & ~change_checking;
  assign push          = push_armed & ~ring_full & window_held & ~(change_pending & change_due);
  assign finish        = fetch_pushing & (~entry_present | (push & ~entry_long));

  // The next read follows a finished entry at once while no change is
  // checked or pending, so that an entry takes five cycles to fetch. With a
  // change, the fetch passes through idle for the cut and the commit.
  logic fetch_chain;

  assign fetch_chain = finish & ~change_pending & ~change_checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else if (sync_state == SYNC_START) begin
      fetch_state <= FETCH_READ;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (list_commit || fetch) begin
            fetch_state <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          if (list_read_ready) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (list_read_done && !scout_return) begin
            fetch_state <= FETCH_PUSH;
          end
        end
        default: begin
          if (walk_skip || abandon || finish) begin
            fetch_state <= (walk_skip || fetch_chain) ? FETCH_READ : FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // Entry as read, and what is left of it after each chunk. The long flag
  // follows the duration a cycle later, and the push after a capture waits
  // that cycle. After a push, the next push waits a cycle in any case.
  logic entry_capture;

  logic entry_above;

  assign entry_capture = (fetch_state == FETCH_WAIT) & list_read_done & ~scout_return;
  assign entry_above   = entry_duration > 32'(CHUNK_NS);

  always_ff @(posedge clk) begin
    entry_long <= entry_above;
  end

  always_ff @(posedge clk) begin
    if (entry_capture) begin
      entry_gates     <= list_read_data[29:22];
      entry_operation <= list_read_data[31:30];
      entry_present   <= read_to_end | (read_interval != '0);
      entry_wraps     <= read_to_end;
      entry_duration  <= read_to_end ? cycle_remaining : 32'(read_interval);
    end else if (walk_land) begin
      entry_operation <= walk_operation_next;
      entry_duration  <= land_rest;
    end else if (push_move && entry_long) begin
      entry_duration  <= entry_duration - 32'(CHUNK_NS);
    end
  end

  // Queues that the list closes at all. The gates of every entry read are
  // gathered over each cycle of the list, from entry 0, and taken at its
  // last entry. A new list starts with the queues that the survey found
  // closed in any of its entries, or with every queue when the survey has
  // not ended by the commit.
  //
  // The survey reads each entry of the admin list once while the change is
  // pending, in cycles that the fetch leaves free, through the read states
  // of the close scout, which is off then. Entries that the cycle time cuts
  // off count as well, which can only count a queue too many.
  logic [QUEUES-1:0] read_closes;
  logic [QUEUES-1:0] cycle_closes;
  logic [QUEUES-1:0] survey_closes;
  logic              survey_done;
  logic              survey_owned;
  logic              survey_return;

  assign read_closes    = cycle_closes | ~list_read_data[29:22];
  assign survey_request = survey_active & ~scout_request & (scout_state == SCOUT_IDLE)
                        & (fetch_state != FETCH_READ) & (fetch_state != FETCH_WAIT);
  assign survey_return  = (scout_state == SCOUT_RETURN) & survey_owned & survey_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survey_active <= 1'b0;
      survey_done   <= 1'b0;
      survey_owned  <= 1'b0;
      survey_index  <= '0;
      survey_closes <= '0;
    end else begin
      if (scout_state == SCOUT_IDLE) begin
        survey_owned <= survey_request;
      end
      if (change_accepted) begin
        survey_active <= 1'b1;
        survey_done   <= 1'b0;
        survey_index  <= '0;
        survey_closes <= '0;
      end else if (commit) begin
        survey_active <= 1'b0;
      end else if (survey_return) begin
        survey_closes <= survey_closes | ~list_read_data[29:22];
        survey_index  <= survey_index + 1'b1;
        if ({1'b0, survey_index} == change_length - 7'd1) begin
          survey_active <= 1'b0;
          survey_done   <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_closes <= '0;
      list_closes  <= '1;
    end else if (commit) begin
      cycle_closes <= '0;
      list_closes  <= survey_done ? survey_closes : '1;
    end else if (sync_state == SYNC_START) begin
      cycle_closes <= '0;
    end else if (entry_capture) begin
      cycle_closes <= read_to_end ? '0 : read_closes;
      if (read_to_end) begin
        list_closes <= read_closes;
      end
    end
  end

  // ==========================================================================
  // Finding the list again after a forward step
  // ==========================================================================
  // The search lands at a fixed time, (OPER_LENGTH + LEAD_UNITS) x 64 ns
  // after the now that it starts from, which the division and a walk of
  // one whole cycle of the list always reach first. Walking towards the
  // running time instead would never end with entries shorter than a read.
  // The cycle that holds the landing time is found from the remainder of
  // the time since the list base by the cycle time, one quotient bit a
  // cycle. The list is then walked from entry 0 of that cycle without
  // pushing, until an entry ends after the landing time, and that entry is
  // pushed from there. walk_offset holds the remainder, less the entries
  // passed, so that walk_lead is the time from the start of the entry under
  // test to the landing time. sync_word then holds the landing time, which
  // becomes the start of the pushed entry. Until that entry is popped, the
  // gate states are those from before the search.
  //
  // A change time that the new time has passed commits the change as the
  // search starts, and the walk runs in the new list from its change time.
  // A landing time before the change time of the running list (a change
  // committed early and not yet in force) leaves the new time to the
  // buffered entries, which are then taken in order (catch_up).
  logic [63:0] step_time;
  logic        step_carry;
  logic [63:0] sync_word;
  logic [31:0] walk_offset;
  logic [5:0]  sync_count;
  logic        sync_borrow;
  logic        sync_negative;
  logic        sync_begin;
  logic        dividing;
  logic [32:0] minuend;
  logic [31:0] subtrahend;
  logic [32:0] difference;
  logic [1:0]  walk_operation;

  // The operand selects are flops of their own, set with the state, so
  // that the subtractor does not wait for a decode of the state that fans
  // out to every operand bit.
  logic select_low;
  logic select_high;

  assign sync_begin      = (sync_state == SYNC_OFF) & behind & ~catch_up & ~(|settle);
  assign minuend         = dividing   ? {walk_offset, sync_word[63]}
                         : select_low ? {1'b0, step_time[31:0]}
                         :              {1'b0, step_time[63:32]};
  assign subtrahend      = dividing   ? oper_cycle_time
                         : select_low ? oper_base[31:0]
                         :              oper_base[63:32];
  assign difference      = minuend - {1'b0, subtrahend} - 33'(select_high & sync_borrow);
  assign sync_commit     = sync_begin & change_pending & change_due;
  assign sync_flush      = sync_state == SYNC_START;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_state   <= SYNC_OFF;
      catch_up     <= 1'b0;
      settle       <= '0;
      landed       <= 1'b0;
      landed_ahead <= 1'b0;
      select_low  <= 1'b0;
      select_high <= 1'b0;
      dividing    <= 1'b0;
    end else begin
      settle      <= {settle[1:0], walk_land};
      landed      <= walk_land;
      if (walk_land) begin
        landed_ahead <= 1'b1;
      end else if (pop) begin
        landed_ahead <= 1'b0;
      end
      select_low  <= sync_begin;
      select_high <= sync_state == SYNC_LOW;
      dividing    <= ((sync_state == SYNC_CHECK) & ~sync_negative) | ((sync_state == SYNC_DIVIDE) & ~(&sync_count));
      if (catch_up && !behind_next && pop_enable && !pop) begin
        catch_up <= 1'b0;
      end
      case (sync_state)
        SYNC_OFF: begin
          if (sync_begin) begin
            sync_state <= SYNC_LOW;
          end
        end
        SYNC_LOW: begin
          sync_state <= SYNC_HIGH;
        end
        SYNC_HIGH: begin
          sync_state <= SYNC_CHECK;
        end
        SYNC_CHECK: begin
          if (!sync_negative) begin
            sync_state <= SYNC_DIVIDE;
          end else begin
            catch_up   <= 1'b1;
            sync_state <= SYNC_OFF;
          end
        end
        SYNC_DIVIDE: begin
          if (&sync_count) begin
            sync_state <= SYNC_WAIT;
          end
        end
        SYNC_WAIT: begin
          if (fetch_state != FETCH_READ && fetch_state != FETCH_WAIT) begin
            sync_state <= SYNC_START;
          end
        end
        SYNC_START: begin
          sync_state <= SYNC_WALK;
        end
        default: begin
          if (walk_land) begin
            sync_state <= SYNC_OFF;
          end
        end
      endcase
    end
  end

  // Landing time, then its time since the base and the remainder of that
  // by the cycle time, all through one subtractor. The upper half of now is
  // taken from the copy of the cycle before, so that both halves belong to
  // the same now. The walk waits until no read is under way, and sync_word
  // then takes the landing time. A step during the search does not move it.
  localparam int LEAD_UNITS = 12;

  logic [12:0] oper_lead;

  assign oper_lead = {oper_length + 7'(LEAD_UNITS), 6'd0};

  always_ff @(posedge clk) begin
    if (sync_begin) begin
      {step_carry, step_time[31:0]} <= {1'b0, now[31:0]} + 33'(oper_lead);
    end
    if (sync_state == SYNC_LOW) begin
      step_time[63:32] <= now_upper_held + 32'(step_carry);
      sync_word[31:0]  <= difference[31:0];
      sync_borrow      <= difference[32];
    end
    if (sync_state == SYNC_HIGH) begin
      sync_word[63:32] <= difference[31:0];
      sync_negative    <= difference[32];
    end
    if (sync_state == SYNC_CHECK) begin
      sync_count <= '0;
    end
    if (sync_state == SYNC_DIVIDE) begin
      sync_word  <= {sync_word[62:0], 1'b0};
      sync_count <= sync_count + 1'b1;
    end
    if (sync_state == SYNC_START) begin
      sync_word <= step_time;
    end
  end

  // Walk. An entry is tested in the first cycle after its capture. Its
  // operation is kept when it sets or releases hold, so that the pushed
  // entry carries the last such operation from entry 0 of its cycle.
  logic walk_decide;

  assign walk_decide         = walking & (fetch_state == FETCH_PUSH);
  assign land_rest           = entry_duration - walk_lead;
  assign walk_land           = walk_decide & entry_present & less_than(64'(walk_lead), 64'(entry_duration));
  assign walk_skip           = walk_decide & ~walk_land;
  assign walk_operation_next = ((entry_operation == OP_SET_HOLD) || (entry_operation == OP_SET_RELEASE))
                             ? entry_operation : walk_operation;

  assign walk_lead = walk_offset;

  always_ff @(posedge clk) begin
    if (sync_state == SYNC_CHECK) begin
      walk_offset <= '0;
    end else if (dividing) begin
      walk_offset <= difference[32] ? {walk_offset[30:0], sync_word[63]} : difference[31:0];
    end else if (sync_state == SYNC_START) begin
      walk_operation <= OP_SET_GATES;
    end else if (walk_skip) begin
      walk_offset    <= walk_offset - entry_duration;
      walk_operation <= entry_wraps ? OP_SET_GATES : (entry_present ? walk_operation_next : walk_operation);
    end
  end

  // List position. The low part of the end is formed for a full chunk and
  // for the rest of the entry, and the long flag picks one. The list end and
  // the entry never change in the cycle before a push, so the carry out of
  // the low part, and the carry inside the upper part plus one, are
  // registered a cycle ahead.
  logic [START_BITS:0]   end_chunk;
  logic [START_BITS:0]   end_entry;
  logic [START_BITS:0]   end_low;
  logic                  end_carry;
  logic                  fetch_low_ones;
  logic [UPPER_BITS-1:0] fetch_upper_plus;
  logic [63:0]           fetch_end;

  assign end_chunk        = {1'b0, fetch_start[START_BITS-1:0]} + (START_BITS + 1)'(CHUNK_NS);
  assign end_entry        = {1'b0, fetch_start[START_BITS-1:0]} + {1'b0, entry_chunk};
  assign end_low          = entry_long ? end_chunk : end_entry;
  assign fetch_upper_plus = upper_plus(fetch_start[63:START_BITS], fetch_low_ones);
  assign fetch_end        = {end_carry ? fetch_upper_plus : fetch_start[63:START_BITS], end_low[START_BITS-1:0]};

  always_ff @(posedge clk) begin
    end_carry      <= entry_above ? end_chunk[START_BITS] : end_entry[START_BITS];
    fetch_low_ones <= &fetch_start[START_BITS+23:START_BITS];
  end

  // Kept, so that its low part is not merged with the copy below
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_start <= '1;
    end else if (cut) begin
      fetch_start <= change_time;
    end else if (trim) begin
      fetch_start <= {fetch_start[63:START_BITS] - start_wraps, last_start};
    end else if (push_move) begin
      fetch_start <= fetch_end;
    end else if (walk_land) begin
      fetch_start <= sync_word;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      change_cut  <= 1'b0;
      window_held <= 1'b0;
    end else begin
      window_held <= tail_window;
      if (cut) begin
        change_cut  <= 1'b1;
      end
      if (commit || sync_state == SYNC_START) begin
        fetch_index <= '0;
        change_cut  <= 1'b0;
      end
      if (finish || walk_skip) begin
        fetch_index <= entry_wraps ? '0 : fetch_index + 1'b1;
      end
    end
  end

  // The slots and the close search take the low part of the list end from
  // a copy of their own, so that the list end compares see less load.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_copy <= '1;
    end else if (cut) begin
      start_copy <= change_time[START_BITS-1:0];
    end else if (trim) begin
      start_copy <= last_start;
    end else if (push_move) begin
      start_copy <= end_low[START_BITS-1:0];
    end else if (walk_land) begin
      start_copy <= sync_word[START_BITS-1:0];
    end
  end

  // List end against the change time, registered with the list end. It is
  // only used while a change is pending, which starts at least two cycles
  // after the change time is taken and has no push in those cycles. For a
  // push the upper parts are compared apart from the low part, for both
  // carries. Neither the list end nor the change time changes in the cycle
  // before a push, so the upper compares are registered a cycle ahead, and
  // the upper part plus one is matched bit by bit with no carry chain.
  logic upper_after;
  logic upper_below;
  logic upper_equal;
  logic upper_next;
  logic low_reached;
  logic past_pushed;

  always_ff @(posedge clk) begin
    upper_after <= less_than(64'(change_time[63:START_BITS]), 64'(fetch_start[63:START_BITS]));
    upper_below <= less_than(64'(fetch_start[63:START_BITS]), 64'(change_time[63:START_BITS]));
    upper_equal <= fetch_start[63:START_BITS] == change_time[63:START_BITS];
    upper_next  <= plus_one_equal(fetch_start[63:START_BITS], change_time[63:START_BITS]);
  end

  assign low_reached = ~less_than(64'(end_low[START_BITS-1:0]), 64'(change_time[START_BITS-1:0]));
  assign past_pushed = end_carry ? (~upper_below | (upper_next & low_reached))
                                 : (upper_after | (upper_equal & low_reached));

  // Start of the last slot against the change time, for the trim. Its upper
  // part is one below that of the list end when the low part wraps. The
  // upper compares are current only when the list end did not move at the
  // edge before, which the trim waits for. After a push, whose start lay
  // before the change time, they give no trim.
  logic upper_prior;
  logic last_low_after;

  always_ff @(posedge clk) begin
    upper_prior <= plus_one_equal(change_time[63:START_BITS], fetch_start[63:START_BITS]);
  end

  assign last_low_after = ~less_than(64'(last_start), 64'(change_time[START_BITS-1:0]));
  assign last_after     = ~ring_empty & (start_wraps ? ((upper_after & ~upper_prior) | (upper_prior & last_low_after))
                                                     : (upper_after | (upper_equal & last_low_after)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_wait <= 1'b0;
      trimmed   <= 1'b0;
    end else begin
      trim_wait <= trim;
      if (trim) begin
        trimmed <= 1'b1;
      end else if (commit) begin
        trimmed <= 1'b0;
      end
    end
  end

  logic past_reached;

  assign past_reached = fetch_start >= change_time;

  always_ff @(posedge clk) begin
    if (push_move) begin
      past_change <= past_pushed;
    end else begin
      past_change <= cut | past_reached;
    end
  end

  // Push terms of the next cycle, registered, so that the push itself waits
  // only on the ring, the horizon and the due flag. The flag is set only for
  // a cycle that follows no push, cut or capture. In that cycle past_change
  // holds the compare above, and a change can only have become pending from
  // a request under check.
  //
  // The flag is also kept clear for the first cycle of a search, in which
  // the fetch no longer finishes its entry. A search that ends in catch_up
  // keeps the ring, and a push taken then would buffer the entry a second
  // time once the fetch resumes. It is clear as well for the cycle in which
  // a read of the close scout returns, whose close takes the record path.
  logic stay_pushing;
  logic pending_next;
  logic arm_push;

  assign stay_pushing = fetch_holds & ~abandon & ~finish & ~push & entry_present;
  assign pending_next = change_pending | change_accepted;
  assign arm_push     = stay_pushing & ~sync_begin & (scout_state != SCOUT_ISSUED)
                      & (change_checking | ~change_request | change_pending)
                      & ~(pending_next & past_reached);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_armed <= 1'b0;
    end else begin
      push_armed <= arm_push;
    end
  end

  // The list end and entry registers take the push from copies of its
  // flops, which halves the load on each copy of the push.
  logic armed_copy;
  logic full_copy;
  logic window_copy;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_copy  <= 1'b0;
      full_copy   <= 1'b0;
      window_copy <= 1'b0;
    end else begin
      armed_copy  <= arm_push;
      full_copy   <= ~flush & ~pop & ~trim & (ring_full | (push & (&(slot_valid | tail))));
      window_copy <= tail_window;
    end
  end

  assign push_move = armed_copy & ~full_copy & window_copy & ~(change_pending & change_due);

  // Cycle remainder. A commit and a push never meet, as they need different
  // fetch states. Both remainders after a push are formed, and the long
  // flag picks one. The walk keeps it as the fetch does, and a landing
  // leaves what remains from now. An empty entry leaves it as it is, unless
  // it ends the cycle.
  logic [31:0] remaining_chunk;
  logic [31:0] remaining_entry;

  assign remaining_chunk = cycle_remaining - 32'(CHUNK_NS);
  assign remaining_entry = cycle_remaining - entry_duration;

  always_ff @(posedge clk) begin
    if (sync_state == SYNC_START) begin
      cycle_remaining <= oper_cycle_time;
    end else if (walk_land) begin
      cycle_remaining <= cycle_remaining - walk_lead;
    end else if (commit) begin
      cycle_remaining <= change_cycle_time;
    end else if (push_move && entry_long) begin
      cycle_remaining <= remaining_chunk;
    end else if (push_move || walk_skip || (fetch_pushing && !entry_present)) begin
      cycle_remaining <= entry_wraps ? oper_cycle_time : remaining_entry;
    end
  end

  // ==========================================================================
  // Close scout
  // ==========================================================================
  // The scout reads the list from the list end on, through the list read
  // port in cycles that the fetch leaves free, and follows the rules of the
  // fetch for the entry durations. It keeps the low bits of its position
  // (scout_start, the start of the next entry to read) and the cycle
  // remainder there, and reads while the position lies less than SCOUT_NS
  // ahead of now. A queue is covered while no entry from the list end up to
  // the position closes it, apart from a close that the scout recorded. The
  // first close found for a covered queue that has no close and no probe is
  // recorded as its close, since no close lies before it, and the queue
  // stays covered. A covered queue without a close saturates its time to
  // close while the position lies HORIZON_NS or more ahead.
  //
  // An entry longer than a chunk parks the scout at its start, because the
  // position after it does not fit the bits kept. The queues that it keeps
  // open are then open for more than CHUNK_NS past the list end, so they
  // saturate as well.
  //
  // The scout loads again from the fetch when the list end passes its
  // position, when its remainder needs it (below), and when a probe clears
  // the close of a queue that is not covered, because a later close of that
  // queue then lies between the list end and the position. A load takes the
  // list end and the entry at it, or parks at an entry of the fetch longer
  // than a chunk, and waits while the fetch holds the rest of an entry that
  // it has split. The scout is off, with no queue covered, until a list is
  // operational, while a change is pending and during a search.
  logic                      scout_reload;
  logic                      scout_parked;
  logic                      scout_near;
  logic [SCOUT_BITS-1:0]     scout_remaining;
  logic [SCOUT_BITS-1:0]     scout_gap;
  logic [SCOUT_BITS-1:0]     scout_lead;
  logic                      scout_passed;
  logic                      scout_lost;
  logic                      scout_park;
  logic                      scout_take;
  logic                      cycle_far;

  assign scout_gap     = scout_start - now[SCOUT_BITS-1:0];
  assign scout_lead    = scout_start - fetch_start[SCOUT_BITS-1:0];
  assign scout_passed  = scout_lead[SCOUT_BITS-1];
  assign scout_park    = (fetch_state == FETCH_PUSH) & entry_present & entry_above;
  assign scout_load    = scout_reload & (scout_state == SCOUT_IDLE) & ~(fetch_split & ~entry_above);
  assign scout_request = ~scout_reload & ~scout_parked & scout_near & (scout_state == SCOUT_IDLE)
                       & (fetch_state != FETCH_READ) & (fetch_state != FETCH_WAIT);
  assign scout_return  = scout_state == SCOUT_RETURN;
  assign scout_take    = scout_return & ~scout_reload & ~scout_off & scout_near;

  // A read issued in the cycle after a take was requested on the near flag
  // of the position before that entry. Its entry can start more than
  // 8,192 ns ahead, where the 14-bit starts would take its close for one
  // that has passed, so it is taken only if the near flag formed during the
  // read still holds, and is read again later otherwise.
  //
  // A read is done two cycles after its grant. The fetch takes no done
  // that returns a read of the scout, and no push is armed for that cycle,
  // so that a close found by the scout takes the record path of the push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scout_state <= SCOUT_IDLE;
    end else begin
      case (scout_state)
        SCOUT_IDLE: begin
          if ((scout_request || survey_request) && list_read_ready) begin
            scout_state <= SCOUT_ISSUED;
          end
        end
        SCOUT_ISSUED: begin
          scout_state <= SCOUT_RETURN;
        end
        default: begin
          scout_state <= SCOUT_IDLE;
        end
      endcase
    end
  end

  // The rest of an entry split into chunks, or left from a landing, cannot
  // be read again from its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_split <= 1'b0;
    end else if (walk_land || (push_move && entry_long)) begin
      fetch_split <= 1'b1;
    end else if (fetch_state != FETCH_PUSH) begin
      fetch_split <= 1'b0;
    end
  end

  // Entry read, cut at the cycle end or stretched to it when last. The
  // remainder saturates at all ones and is then not counted down. The scout
  // loads again when its remainder is saturated and that of the fetch falls
  // below 2^SCOUT_BITS, which happens at least a chunk before the end of
  // the cycle of the fetch. Until then the scout lies less than
  // SCOUT_NS + CHUNK_NS past the list end, in the same cycle or early in
  // the next, so its remainder still exceeds a chunk, and a saturated value
  // decides as the true one would.
  logic [GCL_INTERVAL_BITS-1:0] scout_interval;
  logic [QUEUES-1:0]            scout_gates;
  logic                         scout_last;
  logic                         scout_to_end;
  logic                         scout_empty;
  logic [SCOUT_BITS-1:0]        scout_duration;
  logic                         scout_long;
  logic                         scout_counts;

  assign scout_interval = list_read_data[GCL_INTERVAL_BITS-1:0];
  assign scout_gates    = list_read_data[29:22];
  assign scout_last     = {1'b0, scout_index} == (oper_length - 7'd1);
  assign scout_to_end   = scout_last | (scout_interval >= GCL_INTERVAL_BITS'(scout_remaining));
  assign scout_empty    = ~scout_last & (scout_interval == '0);
  assign scout_duration = scout_to_end ? scout_remaining : scout_interval[SCOUT_BITS-1:0];
  assign scout_long     = scout_duration > SCOUT_BITS'(CHUNK_NS);
  assign scout_counts   = scout_take & ~scout_empty & ~scout_passed;
  assign scout_close    = {QUEUES{scout_counts}} & ~scout_gates & covered & ~close_found & ~close_seek & ~close_wait;
  assign scout_later    = {QUEUES{scout_counts}} & ~scout_gates & covered & ~scout_close & ~later_found;
  assign scout_lost     = (scout_passed & (scout_state == SCOUT_IDLE)) | (|(close_held & ~close_found & ~covered))
                        | (cycle_far & ~(|cycle_remaining[31:SCOUT_BITS]) & (&scout_remaining));

  // Off from the cycle after a request is accepted or a search starts. A
  // close recorded in the cycle of an acceptance is dropped by the probe
  // that the acceptance starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scout_off <= 1'b1;
    end else begin
      scout_off <= ~oper_valid | pending_next | sync_begin | sync_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scout_reload <= 1'b1;
      scout_parked <= 1'b0;
      covered      <= '0;
    end else if (scout_off) begin
      scout_reload <= 1'b1;
      scout_parked <= 1'b0;
      covered      <= '0;
    end else if (scout_load) begin
      scout_reload <= 1'b0;
      scout_parked <= scout_park;
      covered      <= scout_park ? entry_gates : '1;
    end else begin
      if (scout_lost) begin
        scout_reload <= 1'b1;
      end
      if (scout_counts) begin
        covered <= covered & (scout_gates | scout_close | scout_later);
        if (scout_long) begin
          scout_parked <= 1'b1;
        end
      end
    end
  end

  // Position
  always_ff @(posedge clk) begin
    cycle_far <= |cycle_remaining[31:SCOUT_BITS];
    if (scout_load) begin
      scout_index     <= fetch_index;
      scout_start     <= fetch_start[SCOUT_BITS-1:0];
      scout_remaining <= saturated(cycle_remaining);
    end else if (scout_take) begin
      scout_index <= scout_to_end ? '0 : scout_index + 1'b1;
      if (!scout_empty && !scout_long) begin
        scout_start     <= scout_start + scout_duration;
        scout_remaining <= scout_to_end ? saturated(oper_cycle_time)
                         : (&scout_remaining) ? scout_remaining
                         : scout_remaining - scout_interval[SCOUT_BITS-1:0];
      end
    end
  end

  // Position against now, registered. A load leaves the queues that it
  // covers unsaturated for a cycle, unless it parks.
  always_ff @(posedge clk) begin
    scout_near <= ~scout_gap[SCOUT_BITS-1] & (scout_gap < SCOUT_BITS'(SCOUT_NS));
    if (scout_load) begin
      scout_far <= scout_park;
    end else begin
      scout_far <= scout_parked | (~scout_gap[SCOUT_BITS-1] & (scout_gap >= SCOUT_BITS'(HORIZON_NS)));
    end
  end

endmodule
