// ============================================================================
// transmit_select.sv : eligibility and one-cycle queue selection
// ============================================================================
module transmit_select
  import tsn_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [QUEUES-1:0]                   express_mask,
  input  logic [7:0]                          mac_latency,

  input  logic [QUEUES-1:0]                   gate_states,
  input  logic [QUEUES-1:0][TTC_BITS-1:0]     time_to_close,
  input  logic [QUEUES-1:0]                   close_unknown,
  input  logic [QUEUES-1:0]                   credit_ok,
  input  logic [QUEUES-1:0]                   head_valid,
  input  logic [QUEUES-1:0][LEN_BITS-1:0]     head_length,

  input  logic [1:0]                          context_free,
  input  logic [QUEUES-1:0]                   queue_busy,
  output logic [1:0]                          select_valid,
  output logic [1:0][QUEUE_BITS-1:0]          select_queue
);

  localparam int FIT_BITS      = 16;
  localparam int OFFSET_BITS   = 12;
  // Preamble and inter-frame gap in bytes
  localparam int OVERHEAD_BYTES = 20;

  // ==========================================================================
  // Fit test
  // ==========================================================================
  // (L + 20) * 16 <= 5 * (TTC - OFFSET) is evaluated as the sign of
  // 5 * TTC - 16 * L - (320 + 5 * OFFSET), so TTC < OFFSET fails by itself
  // and TTC = 8191 passes every 11-bit length. An unknown close fails, as a
  // time to close of 0 would.
  logic [OFFSET_BITS-1:0] fit_constant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_constant <= '0;
    end else begin
      fit_constant <= OFFSET_BITS'(16 * OVERHEAD_BYTES + 5 * TX_OFFSET_FIXED_NS) + OFFSET_BITS'(5 * mac_latency);
    end
  end

  logic [QUEUES-1:0] fits;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [FIT_BITS:0] margin;
      margin  = (FIT_BITS + 1)'(time_to_close[q])
              + (FIT_BITS + 1)'({time_to_close[q], 2'b00})
              - (FIT_BITS + 1)'({head_length[q], 4'b0000})
              - (FIT_BITS + 1)'(fit_constant);
      fits[q] = ~margin[FIT_BITS] & ~close_unknown[q];
    end
  end

  // ==========================================================================
  // Eligibility
  // ==========================================================================
  // A queue is kept out in the cycle after its selection, before its
  // queue_busy flag arrives from the egress.
  logic [QUEUES-1:0] recently_selected;
  logic [QUEUES-1:0] eligible;

  assign eligible = head_valid & ~queue_busy & ~recently_selected & gate_states & credit_ok & fits;

  // ==========================================================================
  // Highest eligible queue of each class
  // ==========================================================================
  logic [1:0][QUEUES-1:0]     candidates;
  logic [1:0]                 take;
  logic [1:0][QUEUE_BITS-1:0] choice;

  assign candidates[1] = eligible & express_mask;
  assign candidates[0] = eligible & ~express_mask;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      choice[c] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (candidates[c][q]) begin
          choice[c] = QUEUE_BITS'(q);
        end
      end
      take[c] = context_free[c] & ~select_valid[c] & (|candidates[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid      <= '0;
      select_queue      <= '0;
      recently_selected <= '0;
    end else begin
      select_valid      <= take;
      select_queue      <= choice;
      recently_selected <= ({QUEUES{take[1]}} & (QUEUES'(1) << choice[1]))
                         | ({QUEUES{take[0]}} & (QUEUES'(1) << choice[0]));
    end
  end

endmodule
