// ============================================================================
// counter_bank.sv : port event counters around one shared incrementer
// ============================================================================
module counter_bank
  import tsn_pkg::*;
#(
  parameter int KINDS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // Events, one pulse per event and cycle
  input  logic [KINDS-1:0][PORTS-1:0]  events,

  // Atomic read, data two cycles after the request
  input  logic                         read_enable,
  input  logic [PORTS-1:0]             read_port,
  input  logic [KINDS-1:0]             read_kind,
  output logic [31:0]                  read_data
);

  localparam int COUNTERS   = PORTS * KINDS;
  localparam int INDEX_BITS = $clog2(COUNTERS);

  // A counter carries out of its low part at most once in 64 events. The scan
  // visits every counter within COUNTERS cycles plus one stalled cycle for
  // each register read, and its update follows two cycles later, so a
  // pending carry is always taken before the next.
  localparam int LOW_BITS   = 6;
  localparam int SPLIT_ONE  = LOW_BITS + 9;
  localparam int SPLIT_TWO  = LOW_BITS + 18;

  logic [INDEX_BITS-1:0]              scan_index;
  logic [COUNTERS-1:0]                read_select;
  logic [COUNTERS-1:0]                scan_select;
  logic [COUNTERS-1:0]                selected;
  logic [COUNTERS-1:0]                update;
  logic [COUNTERS-1:0][31:LOW_BITS]   high;
  logic [COUNTERS-1:0][LOW_BITS-1:0]  low;
  logic [COUNTERS-1:0]                carry_pending;
  logic [31:LOW_BITS]                 selected_high;
  logic [LOW_BITS-1:0]                selected_low;
  logic                               selected_pending;
  logic [31:LOW_BITS]                 snapshot_high;
  logic [LOW_BITS-1:0]                snapshot_low;
  logic                               snapshot_pending;
  logic                               snapshot_ones_low;
  logic                               snapshot_ones_middle;
  logic [31:LOW_BITS]                 high_sum;
  logic [COUNTERS-1:0]                update_late;

  // ==========================================================================
  // Scan and read selection
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= '0;
    end else if (!read_enable) begin
      scan_index <= (scan_index == INDEX_BITS'(COUNTERS - 1)) ? '0 : scan_index + 1'b1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_read_port
    for (genvar k = 0; k < KINDS; k++) begin : gen_read_kind
      assign read_select[p * KINDS + k] = read_port[p] & read_kind[k];
      assign scan_select[p * KINDS + k] = (scan_index == INDEX_BITS'(p * KINDS + k));
    end
  end

  // The served counter is held one-hot in a register, so that the decode of
  // the register address stays out of the snapshot's cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= '0;
    end else if (read_enable) begin
      selected <= read_select;
    end else begin
      selected <= scan_select;
    end
  end

  // ==========================================================================
  // Snapshot of the served counter
  // ==========================================================================
  always_comb begin
    selected_high    = '0;
    selected_low     = '0;
    selected_pending = 1'b0;
    for (int c = 0; c < COUNTERS; c++) begin
      selected_high    = selected_high | (high[c] & {(32 - LOW_BITS){selected[c]}});
      selected_low     = selected_low | (low[c] & {LOW_BITS{selected[c]}});
      selected_pending = selected_pending | (carry_pending[c] & selected[c]);
    end
  end

  // The carry stays pending until its update, so a counter served twice in a
  // row reads whole and writes the same upper part twice. The all-ones flags
  // of the two lower parts of the upper word are taken with the snapshot and
  // give the carries of the split incrementer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_high        <= '0;
      snapshot_low         <= '0;
      snapshot_pending     <= 1'b0;
      snapshot_ones_low    <= 1'b0;
      snapshot_ones_middle <= 1'b0;
      update               <= '0;
      update_late          <= '0;
    end else begin
      snapshot_high        <= selected_high;
      snapshot_low         <= selected_low;
      snapshot_pending     <= selected_pending;
      snapshot_ones_low    <= &selected_high[SPLIT_ONE-1:LOW_BITS];
      snapshot_ones_middle <= &selected_high[SPLIT_TWO-1:SPLIT_ONE];
      update               <= selected & carry_pending;
      update_late          <= update;
    end
  end

  // ==========================================================================
  // Sum broadcast
  // ==========================================================================
  // The sum is registered before it goes out, one copy for each port's five
  // counters, and the counters load it with the update a cycle late.
  for (genvar p = 0; p < PORTS; p++) begin : gen_sum_copy
    logic [31:LOW_BITS] sum_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      sum_copy <= high_sum;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    for (genvar k = 0; k < KINDS; k++) begin : gen_kind
      localparam int C = p * KINDS + k;

      event_counter #(
        .LOW_BITS (LOW_BITS)
      ) u_counter (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .event_pulse   (events[k][p]),
        .update        (update_late[C]),
        .high_sum      (gen_sum_copy[p].sum_copy),
        .high          (high[C]),
        .low           (low[C]),
        .carry_pending (carry_pending[C])
      );
    end
  end

  // ==========================================================================
  // Shared incrementer
  // ==========================================================================
  logic carry_middle;
  logic carry_high;

  assign carry_middle = snapshot_pending & snapshot_ones_low;
  assign carry_high   = carry_middle & snapshot_ones_middle;

  assign high_sum[SPLIT_ONE-1:LOW_BITS]  = snapshot_high[SPLIT_ONE-1:LOW_BITS] + 9'(snapshot_pending);
  assign high_sum[SPLIT_TWO-1:SPLIT_ONE] = snapshot_high[SPLIT_TWO-1:SPLIT_ONE] + 9'(carry_middle);
  assign high_sum[31:SPLIT_TWO]          = snapshot_high[31:SPLIT_TWO] + 8'(carry_high);
  assign read_data = {high_sum, snapshot_low};

endmodule
