// ============================================================================
// descriptor_free_list.sv : free descriptor pool of the queue manager
// ============================================================================
module descriptor_free_list
  import tsn_pkg::*;
#(
  parameter int FIRST_FREE = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Descriptor for the next enqueue
  output logic                 available,
  output logic [DESC_BITS-1:0] descriptor,
  input  logic                 take,

  // Descriptor given up by a head load
  input  logic                 release_valid,
  input  logic [DESC_BITS-1:0] release_descriptor,

  // DESC read port, used only while the head loader is idle
  input  logic                 read_idle,
  output logic                 read_enable,
  output logic [DESC_BITS-1:0] read_address,
  input  logic [DESC_BITS-1:0] read_next,

  // DESC write port, free in every cycle without a take
  output logic                 write_enable,
  output logic [DESC_BITS-1:0] write_address,
  output logic [DESC_BITS-1:0] write_next
);

  localparam int LISTS          = 2;
  localparam int PREFETCH_DEPTH = 4;

  // ==========================================================================
  // State
  // ==========================================================================
  logic [DESC_BITS-1:0]                       fresh_descriptor;
  logic                                       fresh_left;

  logic [PREFETCH_DEPTH-1:0][DESC_BITS-1:0]   prefetch;
  logic [1:0]                                 prefetch_write;
  logic [1:0]                                 prefetch_read;
  logic [2:0]                                 prefetch_count;

  logic [LISTS-1:0][DESC_BITS-1:0]            list_head;
  logic [LISTS-1:0][DESC_BITS-1:0]            list_tail;
  logic [LISTS-1:0][DESC_BITS-1:0]            list_count;
  logic [LISTS-1:0]                           fetch_issued;
  logic [LISTS-1:0]                           fetch_returned;
  logic                                       append_list;
  logic                                       pop_turn;

  // ==========================================================================
  // Handing out
  // ==========================================================================
  logic prefetch_filled;
  logic use_prefetch;
  logic use_fresh;
  logic append;

  assign prefetch_filled = prefetch_count != '0;
  assign available       = release_valid | prefetch_filled | fresh_left;

  // A released descriptor goes straight to an enqueue in the same cycle
  always_comb begin
    if (release_valid) begin
      descriptor = release_descriptor;
    end else if (prefetch_filled) begin
      descriptor = prefetch[prefetch_read];
    end else begin
      descriptor = fresh_descriptor;
    end
  end

  assign use_prefetch = take & ~release_valid & prefetch_filled;
  assign use_fresh    = take & ~release_valid & ~prefetch_filled;
  assign append       = release_valid & ~take;

  // Descriptors above the queue tails are handed out in order once after
  // reset, so DESC needs no initialisation pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_descriptor <= DESC_BITS'(FIRST_FREE);
      fresh_left       <= 1'b1;
    end else if (use_fresh) begin
      fresh_descriptor <= fresh_descriptor + 1'b1;
      fresh_left       <= fresh_descriptor != DESC_BITS'(DESCS - 1);
    end
  end

  // ==========================================================================
  // List pops into the prefetch queue
  // ==========================================================================
  // Two lists are appended and popped in turn, so they stay the same length.
  // A pop learns the next head only two cycles later, so one list alone
  // would give a descriptor every second cycle.
  logic [LISTS-1:0]                 list_ready;
  logic [LISTS-1:0][DESC_BITS-1:0]  list_front;
  logic                             pop;
  logic                             pop_list;
  logic [DESC_BITS-1:0]             popped;

  for (genvar list = 0; list < LISTS; list++) begin : gen_front
    assign list_ready[list] = (list_count[list] != '0) & ~fetch_issued[list];
    assign list_front[list] = fetch_returned[list] ? read_next : list_head[list];
  end

  assign pop      = read_idle & ~prefetch_count[2] & (|list_ready);
  assign pop_list = list_ready[pop_turn] ? pop_turn : ~pop_turn;
  assign popped   = list_front[pop_list];

  // The last descriptor of a list has no valid link, so it is popped unread
  assign read_enable  = pop & (list_count[pop_list] > DESC_BITS'(1));
  assign read_address = popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write <= '0;
      prefetch_read  <= '0;
      prefetch_count <= '0;
    end else begin
      if (pop) begin
        prefetch_write <= prefetch_write + 1'b1;
      end
      if (use_prefetch) begin
        prefetch_read <= prefetch_read + 1'b1;
      end
      prefetch_count <= prefetch_count + 3'(pop) - 3'(use_prefetch);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      prefetch[prefetch_write] <= popped;
    end
  end

  // ==========================================================================
  // List appends and fetches
  // ==========================================================================
  logic [LISTS-1:0] popping;
  logic [LISTS-1:0] appending;
  logic [LISTS-1:0] emptied;

  // The count steps are formed from the count alone, and the late append and
  // pop only choose between them.
  logic [LISTS-1:0][DESC_BITS-1:0] list_step;

  for (genvar list = 0; list < LISTS; list++) begin : gen_list
    logic [DESC_BITS-1:0] count_up;
    logic [DESC_BITS-1:0] count_down;

    assign count_up   = list_count[list] + 1'b1;
    assign count_down = list_count[list] - 1'b1;

    always_comb begin
      case ({appending[list], popping[list]})
        2'b10:   list_step[list] = count_up;
        2'b01:   list_step[list] = count_down;
        default: list_step[list] = list_count[list];
      endcase
    end

    assign popping[list]   = pop & (pop_list == list);
    assign appending[list] = append & (append_list == list);
    assign emptied[list]   = (list_count[list] == '0)
                           | (popping[list] & (list_count[list] == DESC_BITS'(1)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_count[list]     <= '0;
        fetch_issued[list]   <= 1'b0;
        fetch_returned[list] <= 1'b0;
      end else begin
        list_count[list]     <= list_step[list];
        fetch_issued[list]   <= popping[list] & ~emptied[list];
        fetch_returned[list] <= fetch_issued[list];
      end
    end

    always_ff @(posedge clk) begin
      if (appending[list] & emptied[list]) begin
        list_head[list] <= release_descriptor;
      end else if (fetch_returned[list]) begin
        list_head[list] <= read_next;
      end
      if (appending[list]) begin
        list_tail[list] <= release_descriptor;
      end
    end

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_list <= 1'b0;
      pop_turn    <= 1'b0;
    end else begin
      if (append) begin
        append_list <= ~append_list;
      end
      if (pop) begin
        pop_turn <= ~pop_list;
      end
    end
  end

  // Link the released descriptor behind the tail of a non-empty list
  assign write_enable  = append & ~emptied[append_list];
  assign write_address = list_tail[append_list];
  assign write_next    = release_descriptor;

endmodule
