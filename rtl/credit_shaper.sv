// ============================================================================
// credit_shaper.sv : credit-based shaper of one queue
// ============================================================================
module credit_shaper
  import tsn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    enable,
  input  logic [QUEUE_BITS-1:0]   queue,
  input  logic [SLOPE_BITS-1:0]   idle_slope,
  input  logic [SLOPE_BITS-1:0]   send_slope,
  input  logic [CREDIT_BITS-1:0]  hi_credit,
  input  logic [CREDIT_BITS-1:0]  lo_credit,

  input  logic [QUEUES-1:0]       gate_states,
  input  logic [QUEUES-1:0]       head_valid,
  input  logic [QUEUES-1:0]       queue_transmitting,

  output logic [CREDIT_BITS-1:0]  credit,
  output logic                    credit_clear
);

  localparam int SUM_BITS   = CREDIT_BITS + 1;
  localparam int CHECK_BITS = CREDIT_BITS + 2;

  // Sign of a + b + c through one carry-save row
  function automatic logic sum_negative(logic [CHECK_BITS-1:0] a, logic [CHECK_BITS-1:0] b, logic [CHECK_BITS-1:0] c);
    logic [CHECK_BITS-1:0] sum;
    logic [CHECK_BITS-1:0] carry;
    logic [CHECK_BITS-1:0] total;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    total = sum + carry;
    return total[CHECK_BITS-1];
  endfunction

  // Candidate credits, one bit wider than the register
  logic signed [SUM_BITS-1:0] credit_wide;
  logic signed [SUM_BITS-1:0] sent;
  logic signed [SUM_BITS-1:0] earned;
  logic [CREDIT_BITS-1:0]     sent_limited;
  logic [CREDIT_BITS-1:0]     earned_limited;

  assign credit_wide = SUM_BITS'($signed(credit));
  assign sent        = credit_wide - $signed(SUM_BITS'(send_slope));
  assign earned      = credit_wide + $signed(SUM_BITS'(idle_slope));

  // Limits against the credit and the slope, beside the sums and not after
  // them. sent < lo_credit is lo_credit + send_slope + ~credit >= 0, and
  // earned > hi_credit is credit + idle_slope + ~hi_credit >= 0.
  logic [CHECK_BITS-1:0] credit_check;
  logic [CHECK_BITS-1:0] lo_check;
  logic [CHECK_BITS-1:0] hi_check;
  logic                  below_lo;
  logic                  above_hi;

  assign credit_check = CHECK_BITS'($signed(credit));
  assign lo_check     = CHECK_BITS'($signed(lo_credit));
  assign hi_check     = CHECK_BITS'($signed(hi_credit));
  assign below_lo     = ~sum_negative(lo_check, CHECK_BITS'(send_slope), ~credit_check);
  assign above_hi     = ~sum_negative(credit_check, CHECK_BITS'(idle_slope), ~hi_check);

  assign sent_limited   = below_lo ? lo_credit : sent[CREDIT_BITS-1:0];
  assign earned_limited = above_hi ? hi_credit : earned[CREDIT_BITS-1:0];

  // Credit update
  logic transmitting;
  logic gate_open;
  logic waiting;

  assign transmitting = queue_transmitting[queue];
  assign gate_open    = gate_states[queue];
  assign waiting      = head_valid[queue] | credit[CREDIT_BITS-1];

  logic [CREDIT_BITS-1:0] credit_next;

  always_comb begin
    if (!enable) begin
      credit_next = '0;
    end else if (transmitting) begin
      credit_next = sent_limited;
    end else if (!gate_open) begin
      credit_next = credit;
    end else if (waiting) begin
      credit_next = earned_limited;
    end else begin
      credit_next = '0;
    end
  end

  // The selection reads its own flag of a credit that is not negative, so
  // that the credit register may sit near the register file, which reads
  // it. The flag is held inverted, because synthesis merges a plain copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit       <= '0;
      credit_clear <= 1'b1;
    end else begin
      credit       <= credit_next;
      credit_clear <= ~credit_next[CREDIT_BITS-1];
    end
  end

endmodule
