// ============================================================================
// scan_shift_tb.sv : marked pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  MAX_BITS  = 16384;
  localparam int  LEAD      = 64;
  localparam int  MARKER    = 10;
  localparam real PERIOD_NS = 40.0;

  // ==========================================================================
  // Shift mode
  // ==========================================================================
  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n   = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         test_mode    = 1'b1;
  logic         scan_en      = 1'b1;
  logic [7:0]   scan_in      = '0;
  wire  [7:0]   scan_out;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  // ==========================================================================
  // Functional pins, inputs held low
  // ==========================================================================
  logic [31:0]  rx0_tdata = '0;
  logic [3:0]   rx0_tkeep = '0;
  logic         rx0_tlast = '0;
  logic         rx0_tuser = '0;
  logic         rx0_tvalid = '0;
  logic         tx0_tready = '0;
  logic [31:0]  rx1_tdata = '0;
  logic [3:0]   rx1_tkeep = '0;
  logic         rx1_tlast = '0;
  logic         rx1_tuser = '0;
  logic         rx1_tvalid = '0;
  logic         tx1_tready = '0;
  logic [31:0]  rx2_tdata = '0;
  logic [3:0]   rx2_tkeep = '0;
  logic         rx2_tlast = '0;
  logic         rx2_tuser = '0;
  logic         rx2_tvalid = '0;
  logic         tx2_tready = '0;
  logic [31:0]  rx3_tdata = '0;
  logic [3:0]   rx3_tkeep = '0;
  logic         rx3_tlast = '0;
  logic         rx3_tuser = '0;
  logic         rx3_tvalid = '0;
  logic         tx3_tready = '0;
  logic [31:0]  rx4_tdata = '0;
  logic [3:0]   rx4_tkeep = '0;
  logic         rx4_tlast = '0;
  logic         rx4_tuser = '0;
  logic         rx4_tvalid = '0;
  logic         tx4_tready = '0;
  logic [31:0]  rx5_tdata = '0;
  logic [3:0]   rx5_tkeep = '0;
  logic         rx5_tlast = '0;
  logic         rx5_tuser = '0;
  logic         rx5_tvalid = '0;
  logic         tx5_tready = '0;
  logic         fwd_req_ready = '0;
  logic         fwd_rsp_valid = '0;
  logic [5:0]   fwd_rsp_mask = '0;
  logic [63:0]  ptp_time = '0;
  logic         hsel = '0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = '0;
  logic [2:0]   hsize = '0;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = '0;

  wire          rx0_tready;
  wire  [31:0]  tx0_tdata;
  wire  [3:0]   tx0_tkeep;
  wire          tx0_tlast;
  wire  [1:0]   tx0_tuser;
  wire          tx0_tvalid;
  wire          tx0_hold;
  wire          rx1_tready;
  wire  [31:0]  tx1_tdata;
  wire  [3:0]   tx1_tkeep;
  wire          tx1_tlast;
  wire  [1:0]   tx1_tuser;
  wire          tx1_tvalid;
  wire          tx1_hold;
  wire          rx2_tready;
  wire  [31:0]  tx2_tdata;
  wire  [3:0]   tx2_tkeep;
  wire          tx2_tlast;
  wire  [1:0]   tx2_tuser;
  wire          tx2_tvalid;
  wire          tx2_hold;
  wire          rx3_tready;
  wire  [31:0]  tx3_tdata;
  wire  [3:0]   tx3_tkeep;
  wire          tx3_tlast;
  wire  [1:0]   tx3_tuser;
  wire          tx3_tvalid;
  wire          tx3_hold;
  wire          rx4_tready;
  wire  [31:0]  tx4_tdata;
  wire  [3:0]   tx4_tkeep;
  wire          tx4_tlast;
  wire  [1:0]   tx4_tuser;
  wire          tx4_tvalid;
  wire          tx4_hold;
  wire          rx5_tready;
  wire  [31:0]  tx5_tdata;
  wire  [3:0]   tx5_tkeep;
  wire          tx5_tlast;
  wire  [1:0]   tx5_tuser;
  wire          tx5_tvalid;
  wire          tx5_hold;
  wire          fwd_req_valid;
  wire  [47:0]  fwd_req_destination;
  wire  [11:0]  fwd_req_vid;
  wire  [2:0]   fwd_req_port;
  wire          fwd_rsp_ready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire          irq;

  // Top module of the netlist, defined by scan_shift.sh
  `DESIGN dut (.*);

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // 0011 repeated, with the marker 0111111110 at a position of its own in
  // each chain. No shift of the stream other than zero matches it over the
  // marker, so the first exact alignment is the chain's length.
  function automatic bit stream_bit(int chain, int t);
    int start;
    start = LEAD + 4 * chain;
    if (t > start && t < start + MARKER - 1)
      return 1'b1;
    if (t == start || t == start + MARKER - 1)
      return 1'b0;
    return (t % 4) >= 2;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  int  traced [CHAINS];
  int  fault  [CHAINS];
  bit  sent   [CHAINS][MAX_BITS];
  bit  seen   [CHAINS][MAX_BITS];
  int  longest;
  int  cycles;
  int  failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced[chain])) begin
        $display("RESULT FAIL no traced length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("fault%0d=%%d", chain), fault[chain]))
        fault[chain] = 0;
      if (traced[chain] > longest)
        longest = traced[chain];
    end
    cycles = 2 * longest + 2 * LEAD;
    if (cycles > MAX_BITS) begin
      $display("RESULT FAIL %0d shift cycles exceed the testbench's %0d", cycles, MAX_BITS);
      $finish;
    end
    $display("SHIFT %0d cycles of %0.1f ns, test_mode=1 scan_en=1", cycles, PERIOD_NS);

    // Sample before driving, so that bit t leaves a chain of length L at
    // sample t + L.
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = stream_bit(chain, t);
        scan_in[chain] = sent[chain][t];
      end
    end

    // A chain passes when the stream leaves it exactly its traced length
    // later. Errors count the bits that differ at that delay, from sample
    // traced[chain] to the end.
    failures = 0;
    $display("%-6s %8s %8s %8s %6s  %s", "chain", "traced", "length", "errors", "trace", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  length;
      int  last;
      int  errors;
      bit  pass;
      length = -1;
      last   = cycles - (LEAD + 4 * chain + MARKER);
      for (int delay = 0; delay <= last && length < 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int t = delay; t < cycles && same; t++)
          same = seen[chain][t] == sent[chain][t - delay];
        if (same)
          length = delay;
      end
      errors = 0;
      for (int t = traced[chain]; t < cycles; t++)
        errors += int'(seen[chain][t] != sent[chain][t - traced[chain]]);
      pass = length == traced[chain] && !fault[chain];
      if (!pass)
        failures++;
      $display("%-6d %8d %8d %8d %6s  %s", chain, traced[chain], length, errors,
               fault[chain] ? "fault" : "ok", pass ? "PASS" : "FAIL");
    end
    if (failures)
      $display("RESULT FAIL %0d of %0d chains", failures, CHAINS);
    else
      $display("RESULT PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
