// ============================================================================
// tsn_bridge.sv : six-port TSN bridge core, revision A
// ============================================================================
module tsn_bridge #(
  parameter int CBS_PER_PORT = 1
) (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // MAC port 0
  input  logic [31:0] rx0_tdata,
  input  logic [3:0]  rx0_tkeep,
  input  logic        rx0_tlast,
  input  logic        rx0_tuser,
  input  logic        rx0_tvalid,
  output logic        rx0_tready,
  output logic [31:0] tx0_tdata,
  output logic [3:0]  tx0_tkeep,
  output logic        tx0_tlast,
  output logic [1:0]  tx0_tuser,
  output logic        tx0_tvalid,
  input  logic        tx0_tready,
  output logic        tx0_hold,

  // MAC port 1
  input  logic [31:0] rx1_tdata,
  input  logic [3:0]  rx1_tkeep,
  input  logic        rx1_tlast,
  input  logic        rx1_tuser,
  input  logic        rx1_tvalid,
  output logic        rx1_tready,
  output logic [31:0] tx1_tdata,
  output logic [3:0]  tx1_tkeep,
  output logic        tx1_tlast,
  output logic [1:0]  tx1_tuser,
  output logic        tx1_tvalid,
  input  logic        tx1_tready,
  output logic        tx1_hold,

  // MAC port 2
  input  logic [31:0] rx2_tdata,
  input  logic [3:0]  rx2_tkeep,
  input  logic        rx2_tlast,
  input  logic        rx2_tuser,
  input  logic        rx2_tvalid,
  output logic        rx2_tready,
  output logic [31:0] tx2_tdata,
  output logic [3:0]  tx2_tkeep,
  output logic        tx2_tlast,
  output logic [1:0]  tx2_tuser,
  output logic        tx2_tvalid,
  input  logic        tx2_tready,
  output logic        tx2_hold,

  // MAC port 3
  input  logic [31:0] rx3_tdata,
  input  logic [3:0]  rx3_tkeep,
  input  logic        rx3_tlast,
  input  logic        rx3_tuser,
  input  logic        rx3_tvalid,
  output logic        rx3_tready,
  output logic [31:0] tx3_tdata,
  output logic [3:0]  tx3_tkeep,
  output logic        tx3_tlast,
  output logic [1:0]  tx3_tuser,
  output logic        tx3_tvalid,
  input  logic        tx3_tready,
  output logic        tx3_hold,

  // MAC port 4
  input  logic [31:0] rx4_tdata,
  input  logic [3:0]  rx4_tkeep,
  input  logic        rx4_tlast,
  input  logic        rx4_tuser,
  input  logic        rx4_tvalid,
  output logic        rx4_tready,
  output logic [31:0] tx4_tdata,
  output logic [3:0]  tx4_tkeep,
  output logic        tx4_tlast,
  output logic [1:0]  tx4_tuser,
  output logic        tx4_tvalid,
  input  logic        tx4_tready,
  output logic        tx4_hold,

  // MAC port 5
  input  logic [31:0] rx5_tdata,
  input  logic [3:0]  rx5_tkeep,
  input  logic        rx5_tlast,
  input  logic        rx5_tuser,
  input  logic        rx5_tvalid,
  output logic        rx5_tready,
  output logic [31:0] tx5_tdata,
  output logic [3:0]  tx5_tkeep,
  output logic        tx5_tlast,
  output logic [1:0]  tx5_tuser,
  output logic        tx5_tvalid,
  input  logic        tx5_tready,
  output logic        tx5_hold,

  // Forwarding lookup
  output logic        fwd_req_valid,
  input  logic        fwd_req_ready,
  output logic [47:0] fwd_req_destination,
  output logic [11:0] fwd_req_vid,
  output logic [2:0]  fwd_req_port,
  input  logic        fwd_rsp_valid,
  output logic        fwd_rsp_ready,
  input  logic [5:0]  fwd_rsp_mask,

  // gPTP time in ns
  input  logic [63:0] ptp_time,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import tsn_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset_n;
  logic test_enable;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  assign test_enable = scan_en | test_mode;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Port buses
  // ==========================================================================
  logic [PORTS-1:0][31:0] rx_tdata;
  logic [PORTS-1:0][3:0]  rx_tkeep;
  logic [PORTS-1:0]       rx_tlast;
  logic [PORTS-1:0]       rx_tuser;
  logic [PORTS-1:0]       rx_tvalid;
  logic [PORTS-1:0]       rx_tready;
  logic [PORTS-1:0][31:0] tx_tdata;
  logic [PORTS-1:0][3:0]  tx_tkeep;
  logic [PORTS-1:0]       tx_tlast;
  logic [PORTS-1:0][1:0]  tx_tuser;
  logic [PORTS-1:0]       tx_tvalid;
  logic [PORTS-1:0]       tx_tready;
  logic [PORTS-1:0]       tx_hold;

  assign rx_tdata[0] = rx0_tdata;
  assign rx_tdata[1] = rx1_tdata;
  assign rx_tdata[2] = rx2_tdata;
  assign rx_tdata[3] = rx3_tdata;
  assign rx_tdata[4] = rx4_tdata;
  assign rx_tdata[5] = rx5_tdata;

  assign rx_tkeep[0] = rx0_tkeep;
  assign rx_tkeep[1] = rx1_tkeep;
  assign rx_tkeep[2] = rx2_tkeep;
  assign rx_tkeep[3] = rx3_tkeep;
  assign rx_tkeep[4] = rx4_tkeep;
  assign rx_tkeep[5] = rx5_tkeep;

  assign rx_tlast[0] = rx0_tlast;
  assign rx_tlast[1] = rx1_tlast;
  assign rx_tlast[2] = rx2_tlast;
  assign rx_tlast[3] = rx3_tlast;
  assign rx_tlast[4] = rx4_tlast;
  assign rx_tlast[5] = rx5_tlast;

  assign rx_tuser[0] = rx0_tuser;
  assign rx_tuser[1] = rx1_tuser;
  assign rx_tuser[2] = rx2_tuser;
  assign rx_tuser[3] = rx3_tuser;
  assign rx_tuser[4] = rx4_tuser;
  assign rx_tuser[5] = rx5_tuser;

  assign rx_tvalid[0] = rx0_tvalid;
  assign rx_tvalid[1] = rx1_tvalid;
  assign rx_tvalid[2] = rx2_tvalid;
  assign rx_tvalid[3] = rx3_tvalid;
  assign rx_tvalid[4] = rx4_tvalid;
  assign rx_tvalid[5] = rx5_tvalid;

  assign tx_tready[0] = tx0_tready;
  assign tx_tready[1] = tx1_tready;
  assign tx_tready[2] = tx2_tready;
  assign tx_tready[3] = tx3_tready;
  assign tx_tready[4] = tx4_tready;
  assign tx_tready[5] = tx5_tready;

  assign rx0_tready = rx_tready[0];
  assign rx1_tready = rx_tready[1];
  assign rx2_tready = rx_tready[2];
  assign rx3_tready = rx_tready[3];
  assign rx4_tready = rx_tready[4];
  assign rx5_tready = rx_tready[5];

  assign tx0_tdata = tx_tdata[0];
  assign tx1_tdata = tx_tdata[1];
  assign tx2_tdata = tx_tdata[2];
  assign tx3_tdata = tx_tdata[3];
  assign tx4_tdata = tx_tdata[4];
  assign tx5_tdata = tx_tdata[5];

  assign tx0_tkeep = tx_tkeep[0];
  assign tx1_tkeep = tx_tkeep[1];
  assign tx2_tkeep = tx_tkeep[2];
  assign tx3_tkeep = tx_tkeep[3];
  assign tx4_tkeep = tx_tkeep[4];
  assign tx5_tkeep = tx_tkeep[5];

  assign tx0_tlast = tx_tlast[0];
  assign tx1_tlast = tx_tlast[1];
  assign tx2_tlast = tx_tlast[2];
  assign tx3_tlast = tx_tlast[3];
  assign tx4_tlast = tx_tlast[4];
  assign tx5_tlast = tx_tlast[5];

  assign tx0_tuser = tx_tuser[0];
  assign tx1_tuser = tx_tuser[1];
  assign tx2_tuser = tx_tuser[2];
  assign tx3_tuser = tx_tuser[3];
  assign tx4_tuser = tx_tuser[4];
  assign tx5_tuser = tx_tuser[5];

  assign tx0_tvalid = tx_tvalid[0];
  assign tx1_tvalid = tx_tvalid[1];
  assign tx2_tvalid = tx_tvalid[2];
  assign tx3_tvalid = tx_tvalid[3];
  assign tx4_tvalid = tx_tvalid[4];
  assign tx5_tvalid = tx_tvalid[5];

  assign tx0_hold = tx_hold[0];
  assign tx1_hold = tx_hold[1];
  assign tx2_hold = tx_hold[2];
  assign tx3_hold = tx_hold[3];
  assign tx4_hold = tx_hold[4];
  assign tx5_hold = tx_hold[5];

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  // Register file outputs
  logic [PORTS-1:0][7:0]  express_mask;
  logic [PORTS-1:0][2:0]  default_priority;
  logic [PORTS-1:0][11:0] default_vid;
  logic [PORTS-1:0][7:0]  mac_latency;
  logic [PORTS-1:0]       change_request;
  logic [PORTS-1:0][63:0] admin_base_time;
  logic [PORTS-1:0][31:0] admin_cycle_time;
  logic [PORTS-1:0][6:0]  admin_length;
  logic [PORTS-1:0][CBS_PER_PORT-1:0]                  cbs_enable;
  logic [PORTS-1:0][CBS_PER_PORT-1:0][QUEUE_BITS-1:0]  cbs_queue;
  logic [PORTS-1:0][CBS_PER_PORT-1:0][SLOPE_BITS-1:0]  cbs_idle_slope;
  logic [PORTS-1:0][CBS_PER_PORT-1:0][SLOPE_BITS-1:0]  cbs_send_slope;
  logic [PORTS-1:0][CBS_PER_PORT-1:0][CREDIT_BITS-1:0] cbs_hi_credit;
  logic [PORTS-1:0][CBS_PER_PORT-1:0][CREDIT_BITS-1:0] cbs_lo_credit;

  // Scheduler status
  logic [PORTS-1:0]       change_pending;
  logic [PORTS-1:0]       oper_valid;
  logic [PORTS-1:0]       oper_bank;
  logic [PORTS-1:0][31:0] oper_cycle_time;
  logic [PORTS-1:0][6:0]  oper_length;
  logic [PORTS-1:0][7:0]  gate_states;
  logic [PORTS-1:0]       hold_request;
  logic [PORTS-1:0]       change_done;
  logic [PORTS-1:0]       change_error;
  logic [PORTS-1:0][CBS_PER_PORT-1:0][CREDIT_BITS-1:0] cbs_credit;

  // List reads and list access
  logic [PORTS-1:0]       list_read_valid;
  logic [PORTS-1:0]       list_read_ready;
  logic [PORTS-1:0]       list_read_bank;
  logic [PORTS-1:0][5:0]  list_read_index;
  logic [PORTS-1:0]       list_read_done;
  logic [2:0][31:0]       list_read_data;
  logic [2:0]             list_access_valid;
  logic [2:0]             list_access_ready;
  logic                   list_access_write;
  logic                   list_access_port;
  logic                   list_access_oper;
  logic [5:0]             list_access_index;
  logic [31:0]            list_access_write_data;
  logic [2:0]             list_access_done;
  logic [2:0]             list_access_error;
  logic [2:0][31:0]       list_access_read_data;

  // Stream table access
  logic        table_valid;
  logic        table_ready;
  logic        table_write;
  logic        table_select;
  logic [7:0]  table_index;
  logic [63:0] table_write_data;
  logic        table_done;
  logic [63:0] table_read_data;

  // Ingress to buffer manager and stream filter
  logic [PORTS-1:0]                 cell_valid;
  logic [PORTS-1:0][CELL_BITS-1:0]  cell_id;
  logic [PORTS-1:0]                 cell_take;
  logic [PORTS-1:0]                 link_valid;
  logic [PORTS-1:0]                 link_ready;
  logic [PORTS-1:0][CELL_BITS-1:0]  link_cell;
  logic [PORTS-1:0][CELL_BITS-1:0]  link_next;
  logic [PORTS-1:0]                 word_valid;
  logic [PORTS-1:0]                 word_ready;
  logic [PORTS-1:0][BANKS-1:0]      word_pending;
  logic [PORTS-1:0][BANK_BITS-1:0]  word_bank;
  logic [PORTS-1:0][CELL_BITS-1:0]  word_cell;
  logic [PORTS-1:0][63:0]           word_data;
  logic [PORTS-1:0]                 header_valid;
  logic [PORTS-1:0]                 header_ready;
  logic [PORTS-1:0][47:0]           header_destination;
  logic [PORTS-1:0][11:0]           header_vid;
  logic [PORTS-1:0][2:0]            header_priority;
  logic [PORTS-1:0]                 header_short;
  logic [PORTS-1:0]                 frame_valid;
  logic [PORTS-1:0]                 frame_ready;
  logic [PORTS-1:0][CELL_BITS-1:0]  frame_first_cell;
  logic [PORTS-1:0][CELL_BITS-1:0]  frame_last_cell;
  logic [PORTS-1:0][LEN_BITS-1:0]   frame_length;
  logic [PORTS-1:0][BANK_BITS-1:0]  frame_start_bank;
  logic [PORTS-1:0]                 frame_error;
  logic [PORTS-1:0]                 frame_no_buffer;
  logic [PORTS-1:0]                 frame_has_cells;
  logic [PORTS-1:0][4:0]            frame_cells;

  // Stream filter to queue manager and release pipeline
  logic                  reserve_valid;
  logic [COUNT_BITS-1:0] reserve_count;
  logic                  reserve_granted;
  logic                  enqueue_valid;
  logic                  enqueue_ready;
  logic [PORTS-1:0]      enqueue_port;
  logic [QUEUES-1:0]     enqueue_queue;
  logic [CELL_BITS-1:0]  enqueue_first_cell;
  logic [LEN_BITS-1:0]   enqueue_length;
  logic [BANK_BITS-1:0]  enqueue_start_bank;
  logic                  filter_release_valid;
  logic                  filter_release_ready;
  logic [1:0]            filter_release_op;
  logic [CELL_BITS-1:0]  filter_release_first_cell;
  logic [CELL_BITS-1:0]  filter_release_last_cell;
  logic [COUNT_BITS-1:0] filter_release_count;
  logic [4:0]            filter_release_cells;

  // Queue heads and dequeues
  logic [PORTS-1:0][QUEUES-1:0]                 head_valid;
  logic [PORTS-1:0][QUEUES-1:0][LEN_BITS-1:0]   head_length;
  logic [PORTS-1:0]                             head_load_valid;
  logic [QUEUE_BITS-1:0]                        head_load_queue;
  logic [CELL_BITS-1:0]                         head_load_cell;
  logic [LEN_BITS-1:0]                          head_load_length;
  logic [BANK_BITS-1:0]                         head_load_bank;
  logic [PORTS-1:0]                             dequeue_valid;
  logic [PORTS-1:0]                             dequeue_ready;
  logic [PORTS-1:0][QUEUE_BITS-1:0]             dequeue_queue;

  // Scheduler to egress
  logic [PORTS-1:0][1:0]                  select_valid;
  logic [PORTS-1:0][1:0][QUEUE_BITS-1:0]  select_queue;
  logic [PORTS-1:0][1:0]                  context_free;
  logic [PORTS-1:0][QUEUES-1:0]           queue_busy;
  logic [PORTS-1:0][QUEUES-1:0]           queue_transmitting;

  // Egress to buffer manager
  logic [PORTS-1:0]                 read_valid;
  logic [PORTS-1:0]                 read_ready;
  logic [PORTS-1:0][BANK_BITS-1:0]  read_bank;
  logic [PORTS-1:0][CELL_BITS-1:0]  read_cell;
  logic [PORTS-1:0]                 read_context;
  logic [PORTS-1:0]                 read_data_valid;
  logic [PORTS-1:0][63:0]           read_data;
  logic [PORTS-1:0]                 read_data_context;
  logic [PORTS-1:0][BANKS-1:0]      read_slot;
  logic [PORTS-1:0]                 walk_valid;
  logic [PORTS-1:0]                 walk_ready;
  logic [PORTS-1:0][CELL_BITS-1:0]  walk_cell;
  logic [PORTS-1:0]                 walk_context;
  logic [PORTS-1:0]                 walk_done;
  logic [PORTS-1:0][CELL_BITS-1:0]  walk_next;
  logic [PORTS-1:0]                 walk_done_context;
  logic [PORTS-1:0]                 copy_release_valid;
  logic [PORTS-1:0]                 copy_release_ready;
  logic [PORTS-1:0][CELL_BITS-1:0]  copy_release_first_cell;
  logic [PORTS-1:0][CELL_BITS-1:0]  copy_release_last_cell;
  logic [PORTS-1:0][4:0]            copy_release_cells;

  // Initialisation and counters
  logic                   buffer_init_done;
  logic                   queue_init_done;
  logic                   filter_init_done;
  logic                   init_done;
  logic                   receive_open;
  logic [9:0]             free_cells;
  logic [9:0]             free_descriptors;
  logic [PORTS-1:0]       count_rx_frame;
  logic [PORTS-1:0]       count_tx_frame;
  logic [PORTS-1:0]       count_drop_error;
  logic [PORTS-1:0]       count_drop_filter;
  logic [PORTS-1:0]       count_drop_congestion;

  // AHB crossing
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] acknowledge_read_data;
  logic        acknowledge_error;
  logic        interrupt;

  assign init_done = buffer_init_done & queue_init_done & filter_init_done;

  // The free list hands out the first held cells one by one after
  // initialisation, so receive opens only once every port holds its cell.
  // A frame that starts at once would otherwise wait for its first cell.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      receive_open <= 1'b0;
    end else if (init_done && (&cell_valid)) begin
      receive_open <= 1'b1;
    end
  end

  // ==========================================================================
  // Port slices
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : gen_port

    port_ingress #(
      .PORT (p)
    ) u_ingress (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .rx_tdata           (rx_tdata[p]),
      .rx_tkeep           (rx_tkeep[p]),
      .rx_tlast           (rx_tlast[p]),
      .rx_tuser           (rx_tuser[p]),
      .rx_tvalid          (rx_tvalid[p]),
      .rx_tready          (rx_tready[p]),
      .enable             (receive_open),
      .default_vid        (default_vid[p]),
      .default_priority   (default_priority[p]),
      .cell_valid         (cell_valid[p]),
      .cell_id            (cell_id[p]),
      .cell_take          (cell_take[p]),
      .link_valid         (link_valid[p]),
      .link_ready         (link_ready[p]),
      .link_cell          (link_cell[p]),
      .link_next          (link_next[p]),
      .word_valid         (word_valid[p]),
      .word_ready         (word_ready[p]),
      .word_pending       (word_pending[p]),
      .word_bank          (word_bank[p]),
      .word_cell          (word_cell[p]),
      .word_data          (word_data[p]),
      .header_valid       (header_valid[p]),
      .header_ready       (header_ready[p]),
      .header_destination (header_destination[p]),
      .header_vid         (header_vid[p]),
      .header_priority    (header_priority[p]),
      .header_short       (header_short[p]),
      .frame_valid        (frame_valid[p]),
      .frame_ready        (frame_ready[p]),
      .frame_first_cell   (frame_first_cell[p]),
      .frame_last_cell    (frame_last_cell[p]),
      .frame_length       (frame_length[p]),
      .frame_start_bank   (frame_start_bank[p]),
      .frame_error        (frame_error[p]),
      .frame_no_buffer    (frame_no_buffer[p]),
      .frame_has_cells    (frame_has_cells[p]),
      .frame_cells        (frame_cells[p])
    );

    egress_scheduler #(
      .CBS_PER_PORT (CBS_PER_PORT)
    ) u_scheduler (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .test_enable        (test_enable),
      .ptp_time           (ptp_time),
      .express_mask       (express_mask[p]),
      .mac_latency        (mac_latency[p]),
      .change_request     (change_request[p]),
      .admin_base_time    (admin_base_time[p]),
      .admin_cycle_time   (admin_cycle_time[p]),
      .admin_length       (admin_length[p]),
      .cbs_enable         (cbs_enable[p]),
      .cbs_queue          (cbs_queue[p]),
      .cbs_idle_slope     (cbs_idle_slope[p]),
      .cbs_send_slope     (cbs_send_slope[p]),
      .cbs_hi_credit      (cbs_hi_credit[p]),
      .cbs_lo_credit      (cbs_lo_credit[p]),
      .change_pending     (change_pending[p]),
      .oper_valid         (oper_valid[p]),
      .oper_bank          (oper_bank[p]),
      .oper_cycle_time    (oper_cycle_time[p]),
      .oper_length        (oper_length[p]),
      .gate_states        (gate_states[p]),
      .hold_request       (hold_request[p]),
      .change_done        (change_done[p]),
      .change_error       (change_error[p]),
      .cbs_credit         (cbs_credit[p]),
      .list_read_valid    (list_read_valid[p]),
      .list_read_ready    (list_read_ready[p]),
      .list_read_bank     (list_read_bank[p]),
      .list_read_index    (list_read_index[p]),
      .list_read_done     (list_read_done[p]),
      .list_read_data     (list_read_data[p/2]),
      .head_valid         (head_valid[p]),
      .head_length        (head_length[p]),
      .context_free       (context_free[p]),
      .queue_busy         (queue_busy[p]),
      .queue_transmitting (queue_transmitting[p]),
      .select_valid       (select_valid[p]),
      .select_queue       (select_queue[p])
    );

    port_egress u_egress (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .test_enable        (test_enable),
      .select_valid       (select_valid[p]),
      .select_queue       (select_queue[p]),
      .context_free       (context_free[p]),
      .queue_busy         (queue_busy[p]),
      .queue_transmitting (queue_transmitting[p]),
      .hold_request       (hold_request[p]),
      .head_load_valid    (head_load_valid[p]),
      .head_load_queue    (head_load_queue),
      .head_load_cell     (head_load_cell),
      .head_load_length   (head_load_length),
      .head_load_bank     (head_load_bank),
      .dequeue_valid      (dequeue_valid[p]),
      .dequeue_ready      (dequeue_ready[p]),
      .dequeue_queue      (dequeue_queue[p]),
      .read_valid         (read_valid[p]),
      .read_ready         (read_ready[p]),
      .read_bank          (read_bank[p]),
      .read_cell          (read_cell[p]),
      .read_context       (read_context[p]),
      .read_data_valid    (read_data_valid[p]),
      .read_data          (read_data[p]),
      .read_data_context  (read_data_context[p]),
      .read_slot          (read_slot[p]),
      .walk_valid         (walk_valid[p]),
      .walk_ready         (walk_ready[p]),
      .walk_cell          (walk_cell[p]),
      .walk_context       (walk_context[p]),
      .walk_done          (walk_done[p]),
      .walk_next          (walk_next[p]),
      .walk_done_context  (walk_done_context[p]),
      .release_valid      (copy_release_valid[p]),
      .release_ready      (copy_release_ready[p]),
      .release_first_cell (copy_release_first_cell[p]),
      .release_last_cell  (copy_release_last_cell[p]),
      .release_cells      (copy_release_cells[p]),
      .tx_tdata           (tx_tdata[p]),
      .tx_tkeep           (tx_tkeep[p]),
      .tx_tlast           (tx_tlast[p]),
      .tx_tuser           (tx_tuser[p]),
      .tx_tvalid          (tx_tvalid[p]),
      .tx_tready          (tx_tready[p]),
      .tx_hold            (tx_hold[p]),
      .count_tx_frame     (count_tx_frame[p])
    );

  end

  // ==========================================================================
  // Gate control list memories, one for each port pair
  // ==========================================================================
  for (genvar m = 0; m < 3; m++) begin : gen_list

    gcl_memory u_list (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .list_read_valid   (list_read_valid[2*m+1:2*m]),
      .list_read_ready   (list_read_ready[2*m+1:2*m]),
      .list_read_bank    (list_read_bank[2*m+1:2*m]),
      .list_read_index   (list_read_index[2*m+1:2*m]),
      .list_read_done    (list_read_done[2*m+1:2*m]),
      .list_read_data    (list_read_data[m]),
      .access_valid      (list_access_valid[m]),
      .access_ready      (list_access_ready[m]),
      .access_write      (list_access_write),
      .access_port       (list_access_port),
      .access_oper       (list_access_oper),
      .access_index      (list_access_index),
      .access_write_data (list_access_write_data),
      .access_done       (list_access_done[m]),
      .access_error      (list_access_error[m]),
      .access_read_data  (list_access_read_data[m]),
      .oper_bank         (oper_bank[2*m+1:2*m]),
      .change_pending    (change_pending[2*m+1:2*m])
    );

  end

  // ==========================================================================
  // Shared units
  // ==========================================================================
  stream_filter u_filter (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .header_valid          (header_valid),
    .header_ready          (header_ready),
    .header_destination    (header_destination),
    .header_vid            (header_vid),
    .header_priority       (header_priority),
    .header_short          (header_short),
    .frame_valid           (frame_valid),
    .frame_ready           (frame_ready),
    .frame_first_cell      (frame_first_cell),
    .frame_last_cell       (frame_last_cell),
    .frame_length          (frame_length),
    .frame_start_bank      (frame_start_bank),
    .frame_error           (frame_error),
    .frame_no_buffer       (frame_no_buffer),
    .frame_has_cells       (frame_has_cells),
    .frame_cells           (frame_cells),
    .fwd_req_valid         (fwd_req_valid),
    .fwd_req_ready         (fwd_req_ready),
    .fwd_req_destination   (fwd_req_destination),
    .fwd_req_vid           (fwd_req_vid),
    .fwd_req_port          (fwd_req_port),
    .fwd_rsp_valid         (fwd_rsp_valid),
    .fwd_rsp_ready         (fwd_rsp_ready),
    .fwd_rsp_mask          (fwd_rsp_mask),
    .reserve_valid         (reserve_valid),
    .reserve_count         (reserve_count),
    .reserve_granted       (reserve_granted),
    .enqueue_valid         (enqueue_valid),
    .enqueue_ready         (enqueue_ready),
    .enqueue_port          (enqueue_port),
    .enqueue_queue         (enqueue_queue),
    .enqueue_first_cell    (enqueue_first_cell),
    .enqueue_length        (enqueue_length),
    .enqueue_start_bank    (enqueue_start_bank),
    .release_valid         (filter_release_valid),
    .release_ready         (filter_release_ready),
    .release_op            (filter_release_op),
    .release_first_cell    (filter_release_first_cell),
    .release_last_cell     (filter_release_last_cell),
    .release_count         (filter_release_count),
    .release_cells         (filter_release_cells),
    .table_valid           (table_valid),
    .table_ready           (table_ready),
    .table_write           (table_write),
    .table_select          (table_select),
    .table_index           (table_index),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .init_done             (filter_init_done),
    .count_rx_frame        (count_rx_frame),
    .count_drop_error      (count_drop_error),
    .count_drop_filter     (count_drop_filter),
    .count_drop_congestion (count_drop_congestion)
  );

  queue_manager u_queues (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .reserve_valid      (reserve_valid),
    .reserve_count      (reserve_count),
    .reserve_granted    (reserve_granted),
    .enqueue_valid      (enqueue_valid),
    .enqueue_ready      (enqueue_ready),
    .enqueue_port       (enqueue_port),
    .enqueue_queue      (enqueue_queue),
    .enqueue_first_cell (enqueue_first_cell),
    .enqueue_length     (enqueue_length),
    .enqueue_start_bank (enqueue_start_bank),
    .dequeue_valid      (dequeue_valid),
    .dequeue_ready      (dequeue_ready),
    .dequeue_queue      (dequeue_queue),
    .head_valid         (head_valid),
    .head_length        (head_length),
    .head_load_valid    (head_load_valid),
    .head_load_queue    (head_load_queue),
    .head_load_cell     (head_load_cell),
    .head_load_length   (head_load_length),
    .head_load_bank     (head_load_bank),
    .init_done          (queue_init_done),
    .free_descriptors   (free_descriptors)
  );

  buffer_manager u_buffer (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .test_enable               (test_enable),
    .word_valid                (word_valid),
    .word_ready                (word_ready),
    .word_pending              (word_pending),
    .word_bank                 (word_bank),
    .word_cell                 (word_cell),
    .word_data                 (word_data),
    .cell_valid                (cell_valid),
    .cell_id                   (cell_id),
    .cell_take                 (cell_take),
    .link_valid                (link_valid),
    .link_ready                (link_ready),
    .link_cell                 (link_cell),
    .link_next                 (link_next),
    .read_valid                (read_valid),
    .read_ready                (read_ready),
    .read_bank                 (read_bank),
    .read_cell                 (read_cell),
    .read_context              (read_context),
    .read_data_valid           (read_data_valid),
    .read_data                 (read_data),
    .read_data_context         (read_data_context),
    .read_slot                 (read_slot),
    .walk_valid                (walk_valid),
    .walk_ready                (walk_ready),
    .walk_cell                 (walk_cell),
    .walk_context              (walk_context),
    .walk_done                 (walk_done),
    .walk_next                 (walk_next),
    .walk_done_context         (walk_done_context),
    .filter_release_valid      (filter_release_valid),
    .filter_release_ready      (filter_release_ready),
    .filter_release_op         (filter_release_op),
    .filter_release_first_cell (filter_release_first_cell),
    .filter_release_last_cell  (filter_release_last_cell),
    .filter_release_count      (filter_release_count),
    .filter_release_cells      (filter_release_cells),
    .copy_release_valid        (copy_release_valid),
    .copy_release_ready        (copy_release_ready),
    .copy_release_first_cell   (copy_release_first_cell),
    .copy_release_last_cell    (copy_release_last_cell),
    .copy_release_cells        (copy_release_cells),
    .init_done                 (buffer_init_done),
    .free_cells                (free_cells)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================
  // The slave is reset straight from the pin, so that it can take an address
  // phase at the first fabric_clk edge after the release. The release needs
  // no synchronizer here, because the master keeps htrans IDLE while the pin
  // is low, and every register of the slave then keeps its reset value at
  // that edge.
  ahb_slave u_ahb (
    .clk                   (fabric_clk),
    .rst_n                 (fabric_rst_n),
    .core_rst_n            (core_rst_n),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hburst                (hburst),
    .hprot                 (hprot),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hrdata                (hrdata),
    .hresp                 (hresp),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data),
    .acknowledge_error     (acknowledge_error),
    .interrupt             (interrupt),
    .irq                   (irq)
  );

  register_file #(
    .CBS_PER_PORT (CBS_PER_PORT)
  ) u_registers (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_enable            (test_enable),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_write_data     (request_write_data),
    .acknowledge            (acknowledge),
    .acknowledge_read_data  (acknowledge_read_data),
    .acknowledge_error      (acknowledge_error),
    .interrupt              (interrupt),
    .express_mask           (express_mask),
    .default_priority       (default_priority),
    .default_vid            (default_vid),
    .mac_latency            (mac_latency),
    .change_request         (change_request),
    .admin_base_time        (admin_base_time),
    .admin_cycle_time       (admin_cycle_time),
    .admin_length           (admin_length),
    .cbs_enable             (cbs_enable),
    .cbs_queue              (cbs_queue),
    .cbs_idle_slope         (cbs_idle_slope),
    .cbs_send_slope         (cbs_send_slope),
    .cbs_hi_credit          (cbs_hi_credit),
    .cbs_lo_credit          (cbs_lo_credit),
    .change_pending         (change_pending),
    .oper_valid             (oper_valid),
    .oper_cycle_time        (oper_cycle_time),
    .oper_length            (oper_length),
    .gate_states            (gate_states),
    .hold_request           (hold_request),
    .change_done            (change_done),
    .change_error           (change_error),
    .cbs_credit             (cbs_credit),
    .table_valid            (table_valid),
    .table_ready            (table_ready),
    .table_write            (table_write),
    .table_select           (table_select),
    .table_index            (table_index),
    .table_write_data       (table_write_data),
    .table_done             (table_done),
    .table_read_data        (table_read_data),
    .list_access_valid      (list_access_valid),
    .list_access_ready      (list_access_ready),
    .list_access_write      (list_access_write),
    .list_access_port       (list_access_port),
    .list_access_oper       (list_access_oper),
    .list_access_index      (list_access_index),
    .list_access_write_data (list_access_write_data),
    .list_access_done       (list_access_done),
    .list_access_error      (list_access_error),
    .list_access_read_data  (list_access_read_data),
    .count_rx_frame         (count_rx_frame),
    .count_tx_frame         (count_tx_frame),
    .count_drop_error       (count_drop_error),
    .count_drop_filter      (count_drop_filter),
    .count_drop_congestion  (count_drop_congestion),
    .init_done              (init_done),
    .free_cells             (free_cells),
    .free_descriptors       (free_descriptors)
  );

endmodule
