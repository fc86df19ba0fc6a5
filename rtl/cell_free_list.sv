// ============================================================================
// cell_free_list.sv : free cell list, prefetch queue and held cells
// ============================================================================
module cell_free_list
  import tsn_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Link memory, pops are always granted
  output logic                            pop_request,
  output logic [CELL_BITS-1:0]            pop_cell,
  input  logic [CELL_BITS-1:0]            link_read_next,
  output logic                            write_valid,
  output logic [CELL_BITS-1:0]            write_cell,
  output logic [CELL_BITS-1:0]            write_next,

  // Chains returned by the release pipeline
  input  logic                            append_valid,
  input  logic [CELL_BITS-1:0]            append_first,
  input  logic [CELL_BITS-1:0]            append_last,
  input  logic [4:0]                      append_cells,

  // Held cells of the ports
  output logic [PORTS-1:0]                cell_valid,
  output logic [PORTS-1:0][CELL_BITS-1:0] cell_id,
  input  logic [PORTS-1:0]                cell_take,

  output logic                            init_done,
  output logic [9:0]                      free_cells
);

  localparam int PREFETCH_DEPTH = 4;
  localparam int PREFETCH_BITS  = $clog2(PREFETCH_DEPTH);
  localparam int COUNT_WIDTH    = 10;

  logic [CELL_BITS-1:0]                     init_cell;
  logic [CELL_BITS-1:0]                     head;
  logic [CELL_BITS-1:0]                     tail;
  logic [CELL_BITS-1:0]                     current_head;
  logic                                     pop_in_flight;
  logic                                     head_loading;
  logic [COUNT_WIDTH-1:0]                   list_count;
  logic [COUNT_WIDTH-1:0]                   returned;
  logic [2:0]                               taken;
  logic [PREFETCH_DEPTH-1:0][CELL_BITS-1:0] queue_cell;
  logic [PREFETCH_BITS-1:0]                 queue_write_pointer;
  logic [PREFETCH_BITS-1:0]                 queue_read_pointer;
  logic [PREFETCH_BITS:0]                   queue_count;
  logic                                     refill;
  logic [PORTS-1:0]                         refill_request;
  logic [PORTS-1:0]                         refill_grant;
  logic [PORTS-1:0]                         refill_pending;
  logic [CELL_BITS-1:0]                     refill_cell;
  logic [PORTS-1:0]                         take_seen;

  // ==========================================================================
  // Initialisation
  // ==========================================================================
  // LINK is written 0 -> 1 -> ... -> 511 while head, tail and the counts
  // already hold their reset values for that list.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_cell <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_cell <= init_cell + 1'b1;
      init_done <= (init_cell == CELL_BITS'(CELLS - 1));
    end
  end

  // ==========================================================================
  // Appends and initial writes
  // ==========================================================================
  assign write_valid = ~init_done | append_valid;
  assign write_cell  = init_done ? tail : init_cell;
  assign write_next  = init_done ? append_first : init_cell + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= CELL_BITS'(CELLS - 1);
    end else if (append_valid) begin
      tail <= append_last;
    end
  end

  // ==========================================================================
  // Pops
  // ==========================================================================
  // A pop is issued only while the list holds three or more cells, and the
  // word an append writes at the tail is never read. The next head comes
  // from the capture register in the cycle after the read, and pops run
  // every second cycle.
  assign current_head = head_loading ? link_read_next : head;
  assign pop_cell     = current_head;
  assign pop_request  = init_done & ~pop_in_flight & (list_count > COUNT_WIDTH'(2))
                      & (queue_count < (PREFETCH_BITS+1)'(PREFETCH_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= '0;
      pop_in_flight <= 1'b0;
      head_loading  <= 1'b0;
    end else begin
      head          <= current_head;
      pop_in_flight <= pop_request;
      head_loading  <= pop_in_flight;
    end
  end

  // ==========================================================================
  // Prefetch queue
  // ==========================================================================
  assign refill_request = ~cell_valid & ~refill_pending;
  assign refill         = (queue_count != '0) & (|refill_request);

  always_ff @(posedge clk) begin
    if (pop_request) begin
      queue_cell[queue_write_pointer] <= current_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + PREFETCH_BITS'(pop_request);
      queue_read_pointer  <= queue_read_pointer + PREFETCH_BITS'(refill);
      queue_count         <= queue_count + (PREFETCH_BITS+1)'(pop_request) - (PREFETCH_BITS+1)'(refill);
    end
  end

  // ==========================================================================
  // Held cells
  // ==========================================================================
  // A refill is picked in one cycle and lands in the port's register in the
  // next, so that the held cells across the die load from flops only.
  round_robin_arbiter #(
    .N (PORTS)
  ) u_refill_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (refill_request),
    .advance (refill),
    .grant   (refill_grant)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_pending <= '0;
      cell_valid     <= '0;
    end else begin
      refill_pending <= refill_grant & {PORTS{refill}};
      cell_valid     <= (cell_valid & ~cell_take) | refill_pending;
    end
  end

  always_ff @(posedge clk) begin
    refill_cell <= queue_cell[queue_read_pointer];
    for (int p = 0; p < PORTS; p++) begin
      if (refill_pending[p]) begin
        cell_id[p] <= refill_cell;
      end
    end
  end

  // ==========================================================================
  // Counts
  // ==========================================================================
  // Cells in the prefetch queue and the held registers still count as free.
  // Takes come from the ports across the die and are counted a cycle late.
  assign returned = append_valid ? COUNT_WIDTH'(append_cells) : '0;

  always_comb begin
    taken = '0;
    for (int p = 0; p < PORTS; p++) begin
      taken = taken + 3'(take_seen[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen  <= '0;
      list_count <= COUNT_WIDTH'(CELLS);
      free_cells <= COUNT_WIDTH'(CELLS);
    end else begin
      take_seen  <= cell_take & cell_valid;
      list_count <= list_count + returned - COUNT_WIDTH'(pop_request);
      free_cells <= free_cells + returned - COUNT_WIDTH'(taken);
    end
  end

endmodule
