// ============================================================================
// tsn_pkg.sv : shared sizes and field widths of the bridge core
// ============================================================================
package tsn_pkg;

  // Geometry
  localparam int PORTS      = 6;
  localparam int QUEUES     = 8;
  localparam int BANKS      = 8;
  localparam int CELLS      = 512;
  localparam int DESCS      = 512;

  // Field widths
  localparam int PORT_BITS  = 3;
  localparam int QUEUE_BITS = 3;
  localparam int BANK_BITS  = 3;
  localparam int CELL_BITS  = 9;
  localparam int DESC_BITS  = 9;
  localparam int LEN_BITS   = 11;
  localparam int COUNT_BITS = 3;
  localparam int TIME_BITS  = 64;
  localparam int TTC_BITS   = 13;

  // Frame limits in bytes, FCS included
  localparam int MIN_FRAME  = 64;
  localparam int MAX_FRAME  = 1522;

  // Gate control lists
  localparam int GCL_ENTRIES      = 64;
  localparam int GCL_INDEX_BITS   = 6;
  localparam int GCL_INTERVAL_BITS = 22;
  localparam int GCL_MIN_INTERVAL_NS = 512;
  localparam int HORIZON_NS       = 5500;
  localparam int TTC_SATURATED    = 8191;

  // Transmit offset: fixed part in ns, see the specification
  localparam int TX_OFFSET_FIXED_NS = 275;

  // Gate control list operations
  localparam logic [1:0] OP_SET_GATES   = 2'd0;
  localparam logic [1:0] OP_SET_HOLD    = 2'd1;
  localparam logic [1:0] OP_SET_RELEASE = 2'd2;

  // Release pipeline operations
  localparam logic [1:0] REL_COPY_DONE  = 2'd0;
  localparam logic [1:0] REL_SET_COUNT  = 2'd1;
  localparam logic [1:0] REL_FREE       = 2'd2;

  // Credit-based shaper widths
  localparam int CREDIT_BITS = 24;
  localparam int SLOPE_BITS  = 16;

endpackage
