// ============================================================================
// gate_engine.sv : gate control list look-ahead and time to close
// ============================================================================
module gate_engine
  import tsn_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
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
  output logic                              close_unknown,

  // List reads
  output logic                              list_read_valid,
  input  logic                              list_read_ready,
  output logic                              list_read_bank,
  output logic [GCL_INDEX_BITS-1:0]         list_read_index,
  input  logic                              list_read_done,
  input  logic [31:0]                       list_read_data
);

  localparam int SLOTS        = GCL_LOOKAHEAD;
  localparam int START_BITS   = 16;
  localparam int UPPER_BITS   = 64 - START_BITS;
  localparam int RING_SLOTS   = SLOTS - 1;
  // Longer entries are pushed as several slots with the same gates, so two
  // buffered starts never differ by 2^16 ns or more.
  localparam int CHUNK_NS     = 32768;
  localparam int LAG_LIMIT_NS = 32768;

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
  // than now + distance.
  function automatic logic before_offset(logic [63:0] time_value, logic [63:0] now_value, int distance);
    logic [65:0] constant;
    logic [65:0] sum;
    logic [65:0] carry;
    logic [65:0] first;
    logic [65:0] second;
    constant = 66'(-(distance - 1)) - (66'd1 << 64);
    first    = {2'b00, time_value};
    second   = {2'b00, ~now_value};
    sum      = first ^ second ^ constant;
    carry    = ((first & second) | (first & constant) | (second & constant)) << 1;
    return sum[65] ^ carry[65] ^ carry_out({63'd0, sum[64:0]}, {{63{1'b1}}, carry[64:0]});
  endfunction

  // Start less now in 16 bits, clamped to the time to close range
  function automatic logic [TTC_BITS-1:0] clamped(logic [START_BITS-1:0] difference);
    if (difference[START_BITS-1]) begin
      return '0;
    end
    if (|difference[START_BITS-2:TTC_BITS]) begin
      return TTC_BITS'(TTC_SATURATED);
    end
    return difference[TTC_BITS-1:0];
  endfunction

  function automatic logic [TTC_BITS-1:0] clamped_distance(logic [START_BITS-1:0] start,
                                                           logic [START_BITS-1:0] now_value);
    return clamped(start - now_value);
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

  // First closed slot in ring order from the head, with its start
  function automatic logic [START_BITS:0] first_close(logic [RING_SLOTS-1:0] closed, logic [RING_SLOTS-1:0] ahead,
                                                      logic [RING_SLOTS-1:0][START_BITS-1:0] starts);
    logic [RING_SLOTS-1:0] closed_ahead;
    logic [RING_SLOTS-1:0] candidates;
    logic [RING_SLOTS-1:0] first;
    logic [START_BITS-1:0] start;
    closed_ahead = closed & ahead;
    candidates   = (|closed_ahead) ? closed_ahead : closed;
    first[0]     = candidates[0];
    for (int i = 1; i < RING_SLOTS; i++) begin
      first[i] = candidates[i] & ~(|(candidates & ((RING_SLOTS'(1) << i) - 1)));
    end
    start = '0;
    for (int i = 0; i < RING_SLOTS; i++) begin
      start = start | (first[i] ? starts[i] : '0);
    end
    return {|closed, start};
  endfunction

  // ==========================================================================
  // gPTP time
  // ==========================================================================
  // Four copies of now, one per group of comparators, keep the fan-out of
  // every bit low. Synthesis merges identical flops, also across the six
  // schedulers, which would leave one copy driving the whole die, so every
  // copy has a kept block of its own. The pin goes straight to the flops,
  // with no gate in front, because the time arrives late in the cycle. The
  // copies without reset are only read through valid slots, which come many
  // cycles after reset.
  logic [63:0]           now;
  logic [63:0]           now_window;
  logic [START_BITS-1:0] now_start;
  logic [63:0]           now_gate;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= ptp_time;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_window <= '0;
    end else begin
      now_window <= ptp_time;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    now_start <= ptp_time[START_BITS-1:0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    now_gate <= ptp_time;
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
  logic        commit;

  // Change time against now, registered for the admission check and the
  // cut. The admission check reads change_early only in the cycle after the
  // request, and change_due is read only while a change is checked or
  // pending, when change_time holds the request's time, so neither needs a
  // multiplexer in front of its compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_early <= 1'b0;
      change_due   <= 1'b0;
    end else begin
      change_early <= before_offset(admin_base_time, now_window, HORIZON_NS);
      change_due   <= change_time < now_window;
    end
  end

  // Admin values are taken at the request and kept until the commit
  always_ff @(posedge clk) begin
    if (change_request && !change_pending && !change_checking) begin
      change_time       <= admin_base_time;
      change_cycle_time <= admin_cycle_time;
      change_length     <= admin_length;
    end
  end

  assign change_refused = change_early
                        | (change_length == 7'd0)
                        | (change_length > 7'(GCL_ENTRIES))
                        | (change_cycle_time == 32'd0);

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
  logic [RING-1:0]                  slot_free;
  logic [RING-1:0]                  head;
  logic [RING-1:0]                  from_head;
  logic [RING-1:0]                  tail;
  logic [RING-1:0][QUEUES-1:0]      slot_gates;
  logic [RING-1:0][1:0]             slot_operation;
  logic [RING-1:0][START_BITS-1:0]  slot_start;
  logic [RING-1:0]                  slot_wraps;
  logic [63:0]                      next_switch;
  logic [63:0]                      fetch_start;
  logic [START_BITS-1:0]            start_copy;

  logic [RING-1:0] head_after;
  logic            ring_empty;
  logic            ring_full;

  assign head_after  = {head[RING-2:0], head[RING-1]};

  // Head against now, as compares and no subtraction. The same pop is
  // computed twice from different copies of now, one for the gate state and
  // one for the ring pointers, to halve its fan-out. Lagging implies the pop.
  // next_switch follows the head a cycle after the pop, and no pop is taken
  // in that cycle, so that the pop drives no 64-bit register. An entry
  // shorter than two cycles therefore takes effect a cycle late.
  //
  // The upper halves are compared a cycle ahead, from now of the cycle
  // before and next_switch as it will be, and only the lower halves and the
  // equality of the upper half of now with its value of the cycle before
  // are left for the pop. A pop therefore waits one cycle when the upper
  // half of now has just changed (every 2^32 ns, or a step of the time) or
  // next_switch has just carried into it.
  logic        pop;
  logic        pop_gates;
  logic        pop_enable;
  logic        lagging;
  logic [31:0] now_upper_held;
  logic        upper_above;
  logic        upper_level;
  logic        upper_valid;
  logic        upper_same;
  logic        gate_upper_same;

  assign upper_same      = now[63:32] == now_upper_held;
  assign gate_upper_same = now_gate[63:32] == now_upper_held;
  assign pop             = pop_enable & upper_valid & upper_same
                         & (upper_above | (upper_level & ~less_than(64'(now[31:0]), 64'(next_switch[31:0]))));
  assign pop_gates       = pop_enable & upper_valid & gate_upper_same
                         & (upper_above | (upper_level & ~less_than(64'(now_gate[31:0]), 64'(next_switch[31:0]))));
  assign lagging         = ~ring_empty & ~before_offset(now, next_switch, LAG_LIMIT_NS);

  // List end against now. An entry is pushed once it starts within the
  // horizon, which is also where the list end stops limiting the time to
  // close. The push takes the horizon test of the cycle before, which holds
  // while the list end has not moved since, so that the push is known from
  // registers early in the cycle. A push one cycle late is covered by the
  // margin of the horizon over the longest frame.
  //
  // The two flags and the distance are registered apart and the time to the
  // list end is picked after the flops, so that each compare drives one flop
  // and not every bit of the time. The horizon flag for the time has a kept
  // flop of its own, apart from the one for the push.
  logic                tail_passed;
  logic                tail_window;
  logic                window_held;
  logic                start_moved;
  logic                passed_held;
  logic                inside_held;
  logic [TTC_BITS-1:0] tail_distance;
  logic [TTC_BITS-1:0] tail_held;

  assign tail_passed = less_than(fetch_start, now_window);
  assign tail_window = before_offset(fetch_start, now_window, HORIZON_NS);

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
    tail_distance <= clamped_distance(fetch_start[START_BITS-1:0], now_window[START_BITS-1:0]);
  end

  always_comb begin
    if (passed_held) begin
      tail_held = '0;
    end else if (inside_held) begin
      tail_held = tail_distance;
    end else begin
      tail_held = TTC_BITS'(TTC_SATURATED);
    end
  end

  // Occupancy. A trim drops the last slot, which starts at or after a
  // pending change time.
  logic push;
  logic cut;
  logic flush;
  logic trim;
  logic trimmed;

  assign flush = cut & change_due;

  // The empty and full flags are registered with the valid bits, so that
  // the pop and the push do not wait for their reduction. The pop itself is
  // enabled by a flag of its own, which leaves the fan-out of the empty flag
  // off the pop. The close search reads an inverted copy of the valid bits.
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
      slot_free  <= '1;
      head       <= RING'(1);
      from_head  <= '1;
      tail       <= RING'(1);
      ring_empty <= 1'b1;
      ring_full  <= 1'b0;
      pop_enable <= 1'b0;
    end else begin
      ring_empty <= ring_empty_next;
      ring_full  <= ~flush & ~pop & ~trim & (ring_full | (push & (&(slot_valid | tail))));
      pop_enable <= ~ring_empty_next & ~pop;
      if (pop) begin
        head      <= head_after;
        from_head <= head[RING-1] ? '1 : (from_head & ~head);
      end
      if (flush) begin
        slot_valid <= '0;
        slot_free  <= '1;
        tail       <= pop ? head_after : head;
      end else begin
        slot_valid <= (slot_valid & ~(pop ? head : '0) & ~(trim ? tail_before : '0)) | (push ? tail : '0);
        slot_free  <= (slot_free | (pop ? head : '0) | (trim ? tail_before : '0)) & ~(push ? tail : '0);
        if (push) begin
          tail <= {tail[RING-2:0], tail[RING-1]};
        end else if (trim) begin
          tail <= tail_before;
        end
      end
    end
  end

  // Entries ahead. A free slot takes the waiting entry in every cycle, so a
  // push only has to set its valid bit. The slot before the tail holds the
  // last pushed start.
  logic [START_BITS-1:0] last_start;
  logic                  start_wraps;

  always_comb begin
    last_start = '0;
    for (int i = 0; i < RING; i++) begin
      last_start = last_start | (tail_before[i] ? slot_start[i] : '0);
    end
  end

  assign start_wraps = start_copy < last_start;

  logic [QUEUES-1:0] entry_gates;
  logic [1:0]        entry_operation;

  always_ff @(posedge clk) begin
    for (int i = 0; i < RING; i++) begin
      if (!slot_valid[i]) begin
        slot_gates[i]     <= entry_gates;
        slot_operation[i] <= entry_operation;
        slot_start[i]     <= start_copy;
        slot_wraps[i]     <= start_wraps;
      end
    end
  end

  // Head entry
  logic [QUEUES-1:0]     head_gates;
  logic [1:0]            head_operation;
  logic [START_BITS-1:0] head_start;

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

  // The new head starts less than 2^16 ns after the old one, so a smaller
  // low part means a carry into the upper bits, which the flag registered at
  // the push gives. The upper part only changes in the cycle after a pop or
  // while the ring is empty, and a carry needs two buffered slots, so the
  // upper part has not changed in the cycle before a carry. While the ring
  // is empty, next_switch follows fetch_start, where the next push lands.
  //
  // The steps after a pop are registered with the pop, so that their
  // selects start at flops. The carry flag of the new head is taken from
  // its slot, or from the push when the slot is filled at the same edge.
  logic switch_low_ones;
  logic switch_step;
  logic switch_carry;
  logic next_wraps;

  assign next_wraps = |(head_after & slot_valid & slot_wraps) | (|(head_after & ~slot_valid) & start_wraps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_step  <= 1'b0;
      switch_carry <= 1'b0;
    end else begin
      switch_step  <= pop & ~ring_empty_next;
      switch_carry <= pop & ~ring_empty_next & next_wraps;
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
    end else if (pop_gates) begin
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
  // The search starts at the head also in the cycle the head becomes
  // current. If the head is closed, the queue closes at that edge and is not
  // eligible, so the pop needs no search of its own. Ring order runs from
  // the head up (from_head) and then wraps to slot 0.
  //
  // The first closed slot of every queue and its start are searched a cycle
  // ahead, from registers, and registered. A push appends after every
  // buffered slot, so it is only the first close of a queue without one, and
  // a flush leaves none. Only the subtraction of now is left for the cycle
  // of the time to close. A pop leaves the search unchanged unless the
  // popped head was the queue's first close. The queue's gate is then closed
  // by the pop, and the stale start (in the past, so a time to close of 0)
  // is only seen with an open gate if the next entry has started as well,
  // that is for entries shorter than two cycles, where it holds the queue
  // back for one more cycle.
  logic [QUEUES-1:0]                 close_found;
  logic [QUEUES-1:0][START_BITS-1:0] close_start;
  logic [QUEUES-1:0][START_BITS:0]   close_buffered;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [RING-1:0] closed;
      for (int i = 0; i < RING; i++) begin
        closed[i] = ~slot_free[i] & ~slot_gates[i][q];
      end
      close_buffered[q] = first_close(closed, from_head, slot_start);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_found <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        close_found[q] <= ~flush & (close_buffered[q][START_BITS] | (push & ~entry_gates[q]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      close_start[q] <= close_buffered[q][START_BITS] ? close_buffered[q][START_BITS-1:0] : start_copy;
    end
  end

  // Buffered starts against now. Valid unless lagging, as every buffered
  // start lies between next_switch and now + HORIZON_NS. The time to the
  // first close and the time to the list end are registered apart, and the
  // registered flag picks one for each queue, so that the list end tests
  // drive one register and not one for each queue. The time to the first
  // close is registered before its clamp, so that the sign of the
  // difference does not wait on the carry chain.
  logic [QUEUES-1:0]                 close_held;
  logic [QUEUES-1:0][START_BITS-1:0] close_distance;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      close_distance[q] <= close_start[q] - now_start;
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      time_to_close[q] = close_held[q] ? clamped(close_distance[q]) : tail_held;
    end
  end

  // Nothing is trusted to fit while the buffer catches up with now, or from
  // a trim to the commit, while slots past the change time may still count.
  // The flag goes to the fit test on its own, which reads it as a time to
  // close of 0, so that the lag compare does not drive every time to close
  // bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_held    <= '0;
      close_unknown <= 1'b0;
    end else begin
      close_held    <= close_found;
      close_unknown <= lagging | trimmed;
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

  fetch_state_t              fetch_state;
  logic [GCL_INDEX_BITS-1:0] fetch_index;
  logic [31:0]               cycle_remaining;
  logic [31:0]               entry_duration;
  logic                      entry_present;
  logic                      entry_wraps;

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

  assign at_change   = change_pending & (change_cut | past_change | change_due);
  assign trim        = (fetch_state == FETCH_IDLE) & change_pending & ~change_cut & ~trim_wait & ~change_due
                     & past_change & last_after;
  assign cut         = (fetch_state == FETCH_IDLE) & change_pending & ~change_cut & ~trim_wait
                     & (change_due | (past_change & ~last_after));
  assign commit      = (fetch_state == FETCH_IDLE) & change_pending & change_cut;
  assign fetch       = (fetch_state == FETCH_IDLE) & oper_valid & ~at_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_valid      <= 1'b0;
      oper_bank       <= 1'b0;
      oper_cycle_time <= '0;
      oper_length     <= '0;
    end else if (commit) begin
      oper_valid      <= 1'b1;
      oper_bank       <= ~oper_bank;
      oper_cycle_time <= change_cycle_time;
      oper_length     <= change_length;
    end
  end

  assign list_read_valid = fetch_state == FETCH_READ;
  assign list_read_bank  = oper_bank;
  assign list_read_index = fetch_index;

  // Entry from the list, cut at the cycle end or stretched to it when last
  logic [GCL_INTERVAL_BITS-1:0] read_interval;
  logic                         read_last;
  logic                         read_to_end;

  assign read_interval = list_read_data[GCL_INTERVAL_BITS-1:0];
  assign read_last     = {1'b0, fetch_index} == (oper_length - 7'd1);
  assign read_to_end   = read_last | (32'(read_interval) >= cycle_remaining);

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

  assign entry_chunk   = entry_duration[START_BITS-1:0];
  assign abandon       = (fetch_state == FETCH_PUSH) & change_pending & (past_change | change_due);
  assign fetch_pushing = (fetch_state == FETCH_PUSH) & ~abandon & ~change_checking;
  assign push          = push_armed & ~ring_full & window_held & ~(change_pending & change_due);
  assign finish        = fetch_pushing & (~entry_present | (push & ~entry_long));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (commit || fetch) begin
            fetch_state <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          if (list_read_ready) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (list_read_done) begin
            fetch_state <= FETCH_PUSH;
          end
        end
        default: begin
          if (abandon || finish) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // Entry as read, and what is left of it after each chunk. The long flag
  // follows the duration a cycle later, and the push after a capture waits
  // that cycle. After a push, the next push waits a cycle in any case.
  logic entry_capture;

  assign entry_capture = (fetch_state == FETCH_WAIT) & list_read_done;

  always_ff @(posedge clk) begin
    entry_long <= entry_duration > 32'(CHUNK_NS);
  end

  always_ff @(posedge clk) begin
    if (entry_capture) begin
      entry_gates     <= list_read_data[29:22];
      entry_operation <= list_read_data[31:30];
      entry_present   <= read_to_end | (read_interval != '0);
      entry_wraps     <= read_to_end;
      entry_duration  <= read_to_end ? cycle_remaining : 32'(read_interval);
    end else if (push_move && entry_long) begin
      entry_duration  <= entry_duration - 32'(CHUNK_NS);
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
    end_carry      <= (entry_duration > 32'(CHUNK_NS)) ? end_chunk[START_BITS] : end_entry[START_BITS];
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
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      change_cut  <= 1'b0;
      window_held <= 1'b0;
      start_moved <= 1'b0;
    end else begin
      window_held <= tail_window;
      start_moved <= cut | push | entry_capture;
      if (cut) begin
        change_cut  <= 1'b1;
      end
      if (commit) begin
        fetch_index <= '0;
        change_cut  <= 1'b0;
      end
      if (finish) begin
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

  assign low_reached = end_low[START_BITS-1:0] >= change_time[START_BITS-1:0];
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

  assign last_low_after = last_start >= change_time[START_BITS-1:0];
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
  logic stay_pushing;
  logic pending_next;

  assign stay_pushing = (fetch_state == FETCH_PUSH) & ~abandon & ~finish & ~push & entry_present;
  assign pending_next = change_pending | (change_checking & ~change_refused);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_armed <= 1'b0;
    end else begin
      push_armed <= stay_pushing
                  & (change_checking | ~change_request | change_pending)
                  & ~(pending_next & past_reached);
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
      armed_copy  <= stay_pushing
                   & (change_checking | ~change_request | change_pending)
                   & ~(pending_next & past_reached);
      full_copy   <= ~flush & ~pop & ~trim & (ring_full | (push & (&(slot_valid | tail))));
      window_copy <= tail_window;
    end
  end

  assign push_move = armed_copy & ~full_copy & window_copy & ~(change_pending & change_due);

  // Cycle remainder. A commit and a push never meet, as they need different
  // fetch states. Both remainders after a push are formed, and the long
  // flag picks one.
  logic [31:0] remaining_chunk;
  logic [31:0] remaining_entry;

  assign remaining_chunk = cycle_remaining - 32'(CHUNK_NS);
  assign remaining_entry = cycle_remaining - 32'(entry_chunk);

  always_ff @(posedge clk) begin
    if (commit) begin
      cycle_remaining <= change_cycle_time;
    end else if (push_move) begin
      if (entry_long) begin
        cycle_remaining <= remaining_chunk;
      end else if (entry_wraps) begin
        cycle_remaining <= oper_cycle_time;
      end else begin
        cycle_remaining <= remaining_entry;
      end
    end else if (fetch_pushing && !entry_present && entry_wraps) begin
      cycle_remaining <= oper_cycle_time;
    end
  end

endmodule
