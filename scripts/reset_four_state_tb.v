// ============================================================================
// reset_four_state_tb.v : control outputs after reset from an unknown start
// ============================================================================
`timescale 1ns/1ps
module reset_four_state_tb;

  parameter real CORE_PERIOD_NS   = 8.333;
  parameter real FABRIC_PERIOD_NS = 16.667;
  parameter      RESET_CYCLES     = 8;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  reg core_clk     = 1'b0;
  reg fabric_clk   = 1'b0;
  reg core_rst_n   = 1'b0;
  reg fabric_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  // ==========================================================================
  // Inputs, all held low
  // ==========================================================================
  wire [31:0] rx0_tdata = 32'd0;
  wire [3:0] rx0_tkeep = 4'd0;
  wire rx0_tlast = 1'd0;
  wire rx0_tuser = 1'd0;
  wire rx0_tvalid = 1'd0;
  wire tx0_tready = 1'd0;
  wire [31:0] rx1_tdata = 32'd0;
  wire [3:0] rx1_tkeep = 4'd0;
  wire rx1_tlast = 1'd0;
  wire rx1_tuser = 1'd0;
  wire rx1_tvalid = 1'd0;
  wire tx1_tready = 1'd0;
  wire [31:0] rx2_tdata = 32'd0;
  wire [3:0] rx2_tkeep = 4'd0;
  wire rx2_tlast = 1'd0;
  wire rx2_tuser = 1'd0;
  wire rx2_tvalid = 1'd0;
  wire tx2_tready = 1'd0;
  wire [31:0] rx3_tdata = 32'd0;
  wire [3:0] rx3_tkeep = 4'd0;
  wire rx3_tlast = 1'd0;
  wire rx3_tuser = 1'd0;
  wire rx3_tvalid = 1'd0;
  wire tx3_tready = 1'd0;
  wire [31:0] rx4_tdata = 32'd0;
  wire [3:0] rx4_tkeep = 4'd0;
  wire rx4_tlast = 1'd0;
  wire rx4_tuser = 1'd0;
  wire rx4_tvalid = 1'd0;
  wire tx4_tready = 1'd0;
  wire [31:0] rx5_tdata = 32'd0;
  wire [3:0] rx5_tkeep = 4'd0;
  wire rx5_tlast = 1'd0;
  wire rx5_tuser = 1'd0;
  wire rx5_tvalid = 1'd0;
  wire tx5_tready = 1'd0;
  wire fwd_req_ready = 1'd0;
  wire fwd_rsp_valid = 1'd0;
  wire [5:0] fwd_rsp_mask = 6'd0;
  wire [63:0] ptp_time = 64'd0;
  wire hsel = 1'd0;
  wire [15:0] haddr = 16'd0;
  wire [1:0] htrans = 2'd0;
  wire hwrite = 1'd0;
  wire [2:0] hsize = 3'd0;
  wire [2:0] hburst = 3'd0;
  wire [3:0] hprot = 4'd0;
  wire [31:0] hwdata = 32'd0;
  wire hready = 1'd0;
  wire test_mode = 1'd0;
  wire scan_en = 1'd0;
  wire [7:0] scan_in = 8'd0;

  // ==========================================================================
  // Outputs
  // ==========================================================================
  wire rx0_tready;
  wire tx0_tvalid;
  wire tx0_tlast;
  wire [1:0] tx0_tuser;
  wire tx0_hold;
  wire rx1_tready;
  wire tx1_tvalid;
  wire tx1_tlast;
  wire [1:0] tx1_tuser;
  wire tx1_hold;
  wire rx2_tready;
  wire tx2_tvalid;
  wire tx2_tlast;
  wire [1:0] tx2_tuser;
  wire tx2_hold;
  wire rx3_tready;
  wire tx3_tvalid;
  wire tx3_tlast;
  wire [1:0] tx3_tuser;
  wire tx3_hold;
  wire rx4_tready;
  wire tx4_tvalid;
  wire tx4_tlast;
  wire [1:0] tx4_tuser;
  wire tx4_hold;
  wire rx5_tready;
  wire tx5_tvalid;
  wire tx5_tlast;
  wire [1:0] tx5_tuser;
  wire tx5_hold;
  wire fwd_req_valid;
  wire fwd_rsp_ready;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [31:0] tx0_tdata;
  wire [3:0] tx0_tkeep;
  wire [31:0] tx1_tdata;
  wire [3:0] tx1_tkeep;
  wire [31:0] tx2_tdata;
  wire [3:0] tx2_tkeep;
  wire [31:0] tx3_tdata;
  wire [3:0] tx3_tkeep;
  wire [31:0] tx4_tdata;
  wire [3:0] tx4_tkeep;
  wire [31:0] tx5_tdata;
  wire [3:0] tx5_tkeep;
  wire [47:0] fwd_req_destination;
  wire [11:0] fwd_req_vid;
  wire [2:0] fwd_req_port;
  wire [31:0] hrdata;
  wire [7:0] scan_out;

  // Top module of the netlist, defined by reset_four_state.sh
  `DESIGN dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .rx0_tdata           (rx0_tdata),
    .rx0_tkeep           (rx0_tkeep),
    .rx0_tlast           (rx0_tlast),
    .rx0_tuser           (rx0_tuser),
    .rx0_tvalid          (rx0_tvalid),
    .tx0_tready          (tx0_tready),
    .rx1_tdata           (rx1_tdata),
    .rx1_tkeep           (rx1_tkeep),
    .rx1_tlast           (rx1_tlast),
    .rx1_tuser           (rx1_tuser),
    .rx1_tvalid          (rx1_tvalid),
    .tx1_tready          (tx1_tready),
    .rx2_tdata           (rx2_tdata),
    .rx2_tkeep           (rx2_tkeep),
    .rx2_tlast           (rx2_tlast),
    .rx2_tuser           (rx2_tuser),
    .rx2_tvalid          (rx2_tvalid),
    .tx2_tready          (tx2_tready),
    .rx3_tdata           (rx3_tdata),
    .rx3_tkeep           (rx3_tkeep),
    .rx3_tlast           (rx3_tlast),
    .rx3_tuser           (rx3_tuser),
    .rx3_tvalid          (rx3_tvalid),
    .tx3_tready          (tx3_tready),
    .rx4_tdata           (rx4_tdata),
    .rx4_tkeep           (rx4_tkeep),
    .rx4_tlast           (rx4_tlast),
    .rx4_tuser           (rx4_tuser),
    .rx4_tvalid          (rx4_tvalid),
    .tx4_tready          (tx4_tready),
    .rx5_tdata           (rx5_tdata),
    .rx5_tkeep           (rx5_tkeep),
    .rx5_tlast           (rx5_tlast),
    .rx5_tuser           (rx5_tuser),
    .rx5_tvalid          (rx5_tvalid),
    .tx5_tready          (tx5_tready),
    .fwd_req_ready       (fwd_req_ready),
    .fwd_rsp_valid       (fwd_rsp_valid),
    .fwd_rsp_mask        (fwd_rsp_mask),
    .ptp_time            (ptp_time),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hwdata              (hwdata),
    .hready              (hready),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .rx0_tready          (rx0_tready),
    .tx0_tvalid          (tx0_tvalid),
    .tx0_tlast           (tx0_tlast),
    .tx0_tuser           (tx0_tuser),
    .tx0_hold            (tx0_hold),
    .rx1_tready          (rx1_tready),
    .tx1_tvalid          (tx1_tvalid),
    .tx1_tlast           (tx1_tlast),
    .tx1_tuser           (tx1_tuser),
    .tx1_hold            (tx1_hold),
    .rx2_tready          (rx2_tready),
    .tx2_tvalid          (tx2_tvalid),
    .tx2_tlast           (tx2_tlast),
    .tx2_tuser           (tx2_tuser),
    .tx2_hold            (tx2_hold),
    .rx3_tready          (rx3_tready),
    .tx3_tvalid          (tx3_tvalid),
    .tx3_tlast           (tx3_tlast),
    .tx3_tuser           (tx3_tuser),
    .tx3_hold            (tx3_hold),
    .rx4_tready          (rx4_tready),
    .tx4_tvalid          (tx4_tvalid),
    .tx4_tlast           (tx4_tlast),
    .tx4_tuser           (tx4_tuser),
    .tx4_hold            (tx4_hold),
    .rx5_tready          (rx5_tready),
    .tx5_tvalid          (tx5_tvalid),
    .tx5_tlast           (tx5_tlast),
    .tx5_tuser           (tx5_tuser),
    .tx5_hold            (tx5_hold),
    .fwd_req_valid       (fwd_req_valid),
    .fwd_rsp_ready       (fwd_rsp_ready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq),
    .tx0_tdata           (tx0_tdata),
    .tx0_tkeep           (tx0_tkeep),
    .tx1_tdata           (tx1_tdata),
    .tx1_tkeep           (tx1_tkeep),
    .tx2_tdata           (tx2_tdata),
    .tx2_tkeep           (tx2_tkeep),
    .tx3_tdata           (tx3_tdata),
    .tx3_tkeep           (tx3_tkeep),
    .tx4_tdata           (tx4_tdata),
    .tx4_tkeep           (tx4_tkeep),
    .tx5_tdata           (tx5_tdata),
    .tx5_tkeep           (tx5_tkeep),
    .fwd_req_destination (fwd_req_destination),
    .fwd_req_vid         (fwd_req_vid),
    .fwd_req_port        (fwd_req_port),
    .hrdata              (hrdata),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Control outputs under check
  // ==========================================================================
  localparam CONTROLS = 41;

  wire [CONTROLS-1:0] control = {
    rx0_tready,
    tx0_tvalid,
    tx0_tlast,
    tx0_tuser[1],
    tx0_tuser[0],
    tx0_hold,
    rx1_tready,
    tx1_tvalid,
    tx1_tlast,
    tx1_tuser[1],
    tx1_tuser[0],
    tx1_hold,
    rx2_tready,
    tx2_tvalid,
    tx2_tlast,
    tx2_tuser[1],
    tx2_tuser[0],
    tx2_hold,
    rx3_tready,
    tx3_tvalid,
    tx3_tlast,
    tx3_tuser[1],
    tx3_tuser[0],
    tx3_hold,
    rx4_tready,
    tx4_tvalid,
    tx4_tlast,
    tx4_tuser[1],
    tx4_tuser[0],
    tx4_hold,
    rx5_tready,
    tx5_tvalid,
    tx5_tlast,
    tx5_tuser[1],
    tx5_tuser[0],
    tx5_hold,
    fwd_req_valid,
    fwd_rsp_ready,
    hreadyout,
    hresp,
    irq
  };

  reg [8*16-1:0] control_name [0:CONTROLS-1];

  initial begin
    control_name[40] = "rx0_tready";
    control_name[39] = "tx0_tvalid";
    control_name[38] = "tx0_tlast";
    control_name[37] = "tx0_tuser[1]";
    control_name[36] = "tx0_tuser[0]";
    control_name[35] = "tx0_hold";
    control_name[34] = "rx1_tready";
    control_name[33] = "tx1_tvalid";
    control_name[32] = "tx1_tlast";
    control_name[31] = "tx1_tuser[1]";
    control_name[30] = "tx1_tuser[0]";
    control_name[29] = "tx1_hold";
    control_name[28] = "rx2_tready";
    control_name[27] = "tx2_tvalid";
    control_name[26] = "tx2_tlast";
    control_name[25] = "tx2_tuser[1]";
    control_name[24] = "tx2_tuser[0]";
    control_name[23] = "tx2_hold";
    control_name[22] = "rx3_tready";
    control_name[21] = "tx3_tvalid";
    control_name[20] = "tx3_tlast";
    control_name[19] = "tx3_tuser[1]";
    control_name[18] = "tx3_tuser[0]";
    control_name[17] = "tx3_hold";
    control_name[16] = "rx4_tready";
    control_name[15] = "tx4_tvalid";
    control_name[14] = "tx4_tlast";
    control_name[13] = "tx4_tuser[1]";
    control_name[12] = "tx4_tuser[0]";
    control_name[11] = "tx4_hold";
    control_name[10] = "rx5_tready";
    control_name[9] = "tx5_tvalid";
    control_name[8] = "tx5_tlast";
    control_name[7] = "tx5_tuser[1]";
    control_name[6] = "tx5_tuser[0]";
    control_name[5] = "tx5_hold";
    control_name[4] = "fwd_req_valid";
    control_name[3] = "fwd_rsp_ready";
    control_name[2] = "hreadyout";
    control_name[1] = "hresp";
    control_name[0] = "irq";
  end

  // ==========================================================================
  // Reset, release and sampling
  // ==========================================================================
  // Every falling core_clk edge after the release is a sample, so that an
  // output that is unknown for a single cycle is caught. The default window
  // covers the buffer initialisation, after which rx<p>_tready rises.
  integer unknown [0:CONTROLS-1];
  integer first_high [0:CONTROLS-1];
  integer check_cycles;
  integer index;
  integer cycle;
  integer failures;

  initial begin
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 1000;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown[index]    = 0;
      first_high[index] = -1;
    end

    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    $display("RESET released at %0.3f ns after %0d fabric_clk cycles", $realtime, RESET_CYCLES);

    for (cycle = 1; cycle <= check_cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1)
          unknown[index] = unknown[index] + 1;
        if (control[index] === 1'b1 && first_high[index] < 0)
          first_high[index] = cycle;
      end
    end

    failures = 0;
    $display("%-16s %5s %10s %14s  %s", "output", "value", "first_high", "unknown_cycles", "result");
    for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
      if (unknown[index] != 0)
        failures = failures + 1;
      $display("%-16s %5b %10d %14d  %s", control_name[index], control[index], first_high[index],
               unknown[index], unknown[index] ? "FAIL" : "PASS");
    end
    $display("CHECKED %0d control outputs over %0d core_clk cycles after release, %0d unknown",
             CONTROLS, check_cycles, failures);
    if (failures)
      $display("RESULT FAIL");
    else
      $display("RESULT PASS");
    $finish;
  end

endmodule
