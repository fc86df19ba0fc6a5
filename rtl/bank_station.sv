// ============================================================================
// bank_station.sv : staging, arbitration and read tags of one bank
// ============================================================================
module bank_station
  import tsn_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // Ingress words
  input  logic [PORTS-1:0]                word_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0] word_bank,
  input  logic [PORTS-1:0][CELL_BITS-1:0] word_cell,
  input  logic [PORTS-1:0][63:0]          word_data,
  output logic [PORTS-1:0]                word_pending,

  // Egress read requests
  input  logic [PORTS-1:0]                request_target,
  input  logic [PORTS-1:0][CELL_BITS-1:0] request_cell,
  input  logic [PORTS-1:0]                request_context,
  output logic [PORTS-1:0]                read_grant,

  // Read data towards the crossbar
  output logic [63:0]                     read_data,
  output logic [PORTS-1:0]                read_port,
  output logic                            read_context
);

  localparam logic [BANK_BITS-1:0] THIS_BANK = BANK_BITS'(BANK);
  localparam int                   LANES     = 4;
  localparam int                   LANE_BITS = 16;

  // Read slots: port p comes first at this bank in cycles t with
  // (t - SLOT_OFFSET) mod 6 = p. The offsets step by 1 or 2 from bank to
  // bank and by 12 round all eight, so a port reading on into the next bank
  // finds its own slot there one or two cycles later.
  localparam int                   SLOT_OFFSET = (BANK % 2) + 3 * ((BANK / 2) % 2);
  localparam int                   SLOT_FIRST  = (PORTS - SLOT_OFFSET) % PORTS;

  logic [PORTS-1:0]                staging_full;
  logic [PORTS-1:0]                staging_load;
  logic [PORTS-1:0][CELL_BITS-1:0] staging_cell;
  logic [PORTS-1:0][63:0]          staging_data;
  logic [PORTS-1:0]                read_request;
  logic [PORTS-1:0]                staging_next;
  logic [PORTS-1:0]                move_grant;
  logic [PORTS-1:0]                move_mask;
  logic [PORTS-1:0]                move_mask_next;
  logic [PORTS-1:0]                staging_held;
  logic [PORTS-1:0]                staging_moved;
  logic [PORTS-1:0]                held_masked;
  logic [PORTS-1:0]                moved_masked;
  logic [PORTS-1:0]                held_choice;
  logic [PORTS-1:0]                moved_choice;
  logic [PORTS-1:0]                held_pick;
  logic [PORTS-1:0]                moved_pick;
  logic [PORTS-1:0]                grant_held;
  logic [PORTS-1:0]                grant_moved;
  logic                            grant_choice;
  logic [LANES-1:0][PORTS-1:0]     move_lane;
  logic                            write_clk;
  logic                            read_issue;
  logic                            write_issue;
  logic                            move;
  logic [CELL_BITS-1:0]            read_cell;
  logic [CELL_BITS-1:0]            move_cell;
  logic [63:0]                     move_data;
  logic                            write_valid;
  logic [PORTS-1:0]                write_port;
  logic [CELL_BITS-1:0]            write_cell;
  logic [63:0]                     write_data;
  logic [PORTS-1:0]                issued_port;
  logic                            issued_context;
  logic [PORTS-1:0]                pending_next;

  // ==========================================================================
  // Staging registers
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : gen_staging
    logic                 staging_clk;
    logic [CELL_BITS-1:0] held_cell;
    logic [63:0]          held_data;

    assign staging_load[p] = word_valid[p] & (word_bank[p] == THIS_BANK) & ~word_pending[p];

    // Data flops are clocked only when the word is taken in
    clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_load[p]),
      .test_enable (test_enable),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      held_cell <= word_cell[p];
      held_data <= word_data[p];
    end

    assign staging_cell[p] = held_cell;
    assign staging_data[p] = held_data;
  end

  assign staging_next = (staging_full & ~(move_grant & {PORTS{move}})) | staging_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_full <= '0;
    end else begin
      staging_full <= staging_next;
    end
  end

  // A word stays pending until the bank has written it, and a port has one
  // pending word per bank, because the frame parity is kept per bank. The
  // flag is registered from the next staging and write state, so it equals
  // the staging and write registers exactly but leaves the station as a flop.
  always_comb begin
    pending_next = staging_next;
    if (move) begin
      pending_next = pending_next | move_grant;
    end else if (write_valid && !write_issue) begin
      pending_next = pending_next | write_port;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= '0;
    end else begin
      word_pending <= pending_next;
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // Reads rotate through the ports one cycle at a time, so a read waits at
  // most 5 cycles and its slot does not depend on the other ports' traffic.
  assign read_request = request_target;
  assign read_issue  = |read_request;
  assign write_issue = ~read_issue & write_valid;

  round_robin_arbiter #(
    .N      (PORTS),
    .ROTATE (1'b1),
    .FIRST  (SLOT_FIRST)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .advance (read_issue),
    .grant   (read_grant)
  );

  // A staged word moves into the write register when that is empty or is
  // written in the same cycle. Reads win at the bank, so the move ignores them.
  assign move = |staging_full & (~write_valid | write_issue);

  // Round robin over the staging registers, picked a cycle ahead from their
  // next state so that the word multiplexer is selected from registers. Both
  // outcomes of the move are picked and kept, and the registered move chooses
  // between them, which keeps the late move signal to a few loads.
  assign move_mask_next = move ? ~(move_grant | (move_grant - PORTS'(1))) : move_mask;
  assign staging_held   = staging_full | staging_load;
  assign staging_moved  = (staging_full & ~move_grant) | staging_load;
  assign held_masked    = staging_held & move_mask;
  assign moved_masked   = staging_moved & ~(move_grant | (move_grant - PORTS'(1)));
  assign held_choice    = (held_masked != '0) ? held_masked : staging_held;
  assign moved_choice   = (moved_masked != '0) ? moved_masked : staging_moved;
  assign held_pick      = held_choice & (~held_choice + PORTS'(1));
  assign moved_pick     = moved_choice & (~moved_choice + PORTS'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_mask    <= '0;
      grant_held   <= '0;
      grant_moved  <= '0;
      grant_choice <= 1'b0;
    end else begin
      move_mask    <= move_mask_next;
      grant_held   <= held_pick;
      grant_moved  <= moved_pick;
      grant_choice <= move;
    end
  end

  assign move_grant = grant_choice ? grant_moved : grant_held;

  // One copy of the picks for each 16-bit lane of the word. The selects fan
  // out to 73 bits otherwise, and keep stops synthesis from merging the copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [PORTS-1:0] held_copy;
    logic [PORTS-1:0] moved_copy;
    logic             choice_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      held_copy   <= held_pick;
      moved_copy  <= moved_pick;
      choice_copy <= move;
    end

    assign move_lane[lane] = choice_copy ? moved_copy : held_copy;
  end

  // ==========================================================================
  // Address multiplexer and write register
  // ==========================================================================
  always_comb begin
    read_cell = '0;
    move_cell = '0;
    move_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (read_grant[p]) begin
        read_cell = read_cell | request_cell[p];
      end
      if (move_lane[LANES-1][p]) begin
        move_cell = move_cell | staging_cell[p];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (move_lane[lane][p]) begin
          move_data[lane*LANE_BITS +: LANE_BITS] = move_data[lane*LANE_BITS +: LANE_BITS]
                                                 | staging_data[p][lane*LANE_BITS +: LANE_BITS];
        end
      end
    end
  end

  // The macro's data pins are driven straight from this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_port  <= '0;
    end else if (move) begin
      write_valid <= 1'b1;
      write_port  <= move_grant;
    end else if (write_issue) begin
      write_valid <= 1'b0;
    end
  end

  // Clocked only on a move, which keeps the load enable off the data inputs
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_cell <= move_cell;
    write_data <= move_data;
  end

  sram_1p_512x64 u_bank (
    .clk        (clk),
    .enable     (read_issue | write_issue),
    .write      (~read_issue),
    .address    (read_issue ? read_cell : write_cell),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Read tags
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_port <= '0;
      read_port   <= '0;
    end else begin
      issued_port <= read_grant;
      read_port   <= issued_port;
    end
  end

  always_ff @(posedge clk) begin
    issued_context <= |(read_grant & request_context);
    read_context   <= issued_context;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The registered pending flag matches the staging and write registers
  always_ff @(posedge clk) begin
    assert (!rst_n || word_pending == (staging_full | (write_port & {PORTS{write_valid}})));
  end

endmodule
