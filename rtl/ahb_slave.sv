// ============================================================================
// ahb_slave.sv : AHB-Lite slave and request crossing to the core clock
// ============================================================================
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AHB-Lite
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

  // Four-phase crossing to core_clk
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data,
  input  logic        acknowledge_error,

  // Interrupt
  input  logic        interrupt,
  output logic        irq
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        core_running;
  logic        acknowledge_seen;
  logic        interrupt_seen;
  logic        address_valid;
  logic        transfer_supported;
  logic        address_write;
  logic [15:2] address_word;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  // The core reads as in reset until the fabric side has seen the pin released
  // Starts as running, so that an access right after a fabric reset alone
  // goes through; a core that is still in reset is seen two cycles later.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_interrupt_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (interrupt),
    .data_out (interrupt_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= interrupt_seen;
    end
  end

  // ==========================================================================
  // Address phase decode
  // ==========================================================================
  assign address_valid      = hsel & hready & htrans[1];
  assign transfer_supported = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & core_running;

  // ==========================================================================
  // Data phase and handshake
  // ==========================================================================
  // A request is raised only once the acknowledge of the previous one has
  // fallen. A core reset ends a waiting transfer with ERROR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
      request   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (address_valid && transfer_supported) begin
            state     <= START;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else if (address_valid) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end

        START: begin
          if (!core_running) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (!acknowledge_seen) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end

        WAIT: begin
          if (!core_running) begin
            state   <= ERROR;
            hresp   <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            hrdata  <= acknowledge_read_data;
            if (acknowledge_error) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state     <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end

        ERROR: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Address phase of the transfer
  always_ff @(posedge clk) begin
    if (state == IDLE && address_valid) begin
      address_write <= hwrite;
      address_word  <= haddr[15:2];
    end
  end

  // The request fields load only in START, which a fabric reset leaves.
  // The core can still capture the fields of a request that the reset cut
  // off, so an address phase taken during the reset must not reach them.
  always_ff @(posedge clk) begin
    if (state == START) begin
      request_write      <= address_write;
      request_address    <= address_word;
      request_write_data <= hwdata;
    end
  end

endmodule
