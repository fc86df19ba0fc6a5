// ============================================================================
// egress_scheduler.sv : gate control, shapers and transmit selection
// ============================================================================
module egress_scheduler
  import tsn_pkg::*;
#(
  parameter int CBS_PER_PORT = 2
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_enable,
  input  logic [63:0]                                   ptp_time,

  // Configuration
  input  logic [QUEUES-1:0]                             express_mask,
  input  logic [7:0]                                    mac_latency,
  input  logic                                          change_request,
  input  logic [63:0]                                   admin_base_time,
  input  logic [31:0]                                   admin_cycle_time,
  input  logic [6:0]                                    admin_length,
  input  logic [CBS_PER_PORT-1:0]                       cbs_enable,
  input  logic [CBS_PER_PORT-1:0][QUEUE_BITS-1:0]       cbs_queue,
  input  logic [CBS_PER_PORT-1:0][SLOPE_BITS-1:0]       cbs_idle_slope,
  input  logic [CBS_PER_PORT-1:0][SLOPE_BITS-1:0]       cbs_send_slope,
  input  logic [CBS_PER_PORT-1:0][CREDIT_BITS-1:0]      cbs_hi_credit,
  input  logic [CBS_PER_PORT-1:0][CREDIT_BITS-1:0]      cbs_lo_credit,

  // Status
  output logic                                          change_pending,
  output logic                                          oper_valid,
  output logic                                          oper_bank,
  output logic [31:0]                                   oper_cycle_time,
  output logic [6:0]                                    oper_length,
  output logic [QUEUES-1:0]                             gate_states,
  output logic                                          hold_request,
  output logic                                          change_done,
  output logic                                          change_error,
  output logic [CBS_PER_PORT-1:0][CREDIT_BITS-1:0]      cbs_credit,

  // List reads
  output logic                                          list_read_valid,
  input  logic                                          list_read_ready,
  output logic                                          list_read_bank,
  output logic [GCL_INDEX_BITS-1:0]                     list_read_index,
  input  logic                                          list_read_done,
  input  logic [31:0]                                   list_read_data,

  // Queue heads
  input  logic [QUEUES-1:0]                             head_valid,
  input  logic [QUEUES-1:0][LEN_BITS-1:0]               head_length,

  // Egress contexts, index 1 express and 0 preemptable
  input  logic [1:0]                                    context_free,
  input  logic [QUEUES-1:0]                             queue_busy,
  input  logic [QUEUES-1:0]                             queue_transmitting,
  output logic [1:0]                                    select_valid,
  output logic [1:0][QUEUE_BITS-1:0]                    select_queue
);

  // ==========================================================================
  // Gate control list engine
  // ==========================================================================
  // Every port registers the gPTP time itself in its engine, so that the
  // time arithmetic starts next to it and not at the time pins across the die.
  logic [QUEUES-1:0][TTC_BITS-1:0] time_to_close;
  logic [QUEUES-1:0]               close_unknown;
  logic [QUEUES-1:0]               gate_open;

  gate_engine u_gate_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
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

  // ==========================================================================
  // Credit-based shapers
  // ==========================================================================
  logic [CBS_PER_PORT-1:0] credit_clear;

  for (genvar s = 0; s < CBS_PER_PORT; s++) begin : g_shaper
    credit_shaper u_shaper (
      .clk                (clk),
      .rst_n              (rst_n),
      .enable             (cbs_enable[s]),
      .queue              (cbs_queue[s]),
      .idle_slope         (cbs_idle_slope[s]),
      .send_slope         (cbs_send_slope[s]),
      .hi_credit          (cbs_hi_credit[s]),
      .lo_credit          (cbs_lo_credit[s]),
      .gate_states        (gate_open),
      .head_valid         (head_valid),
      .queue_transmitting (queue_transmitting),
      .credit             (cbs_credit[s]),
      .credit_clear       (credit_clear[s])
    );
  end

  // A queue is held back while any enabled shaper on it has negative credit
  logic [QUEUES-1:0] credit_ok;

  always_comb begin
    credit_ok = '1;
    for (int s = 0; s < CBS_PER_PORT; s++) begin
      if (cbs_enable[s] && !credit_clear[s]) begin
        credit_ok[cbs_queue[s]] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Transmit selection
  // ==========================================================================
  transmit_select u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .express_mask  (express_mask),
    .mac_latency   (mac_latency),
    .gate_states   (gate_open),
    .time_to_close (time_to_close),
    .close_unknown (close_unknown),
    .credit_ok     (credit_ok),
    .head_valid    (head_valid),
    .head_length   (head_length),
    .context_free  (context_free),
    .queue_busy    (queue_busy),
    .select_valid  (select_valid),
    .select_queue  (select_queue)
  );

endmodule
