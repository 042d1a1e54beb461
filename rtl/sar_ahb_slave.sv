// ============================================================================
// sar_ahb_slave.sv
// AHB-Lite slave and fabric half of the register handshake
// ============================================================================

module sar_ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,

  // AHB-Lite
  input  logic        hsel,
  // Byte lane bits and the SEQ/NONSEQ distinction mean nothing to single
  // word registers.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Handshake to the core domain
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data
);

  // ==========================================================================
  // States
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    START       = 2'd1,
    WAIT_ACK    = 2'd2,
    ERROR_FIRST = 2'd3
  } state_t;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  state_t      state;
  logic [9:0]  transfer_address;
  logic        transfer_write;
  logic        transfer_start;
  logic        transfer_legal;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign transfer_start = hsel & htrans[1] & hready;
  assign transfer_legal = (hsize == SIZE_WORD) & ~core_reset;

  always_ff @(posedge clk) begin
    if (state == IDLE && transfer_start) begin
      transfer_address <= haddr[11:2];
      transfer_write   <= hwrite;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A request is raised only once the acknowledge of the previous access has
  // fallen, and it is high only while an access waits for its acknowledge.
  // Every output is a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      request   <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      request <= 1'b0;
      case (state)

        IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (transfer_start) begin
            hreadyout <= 1'b0;
            if (transfer_legal) begin
              state <= START;
            end else begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end
          end
        end

        START: begin
          if (core_reset) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (core_reset) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (acknowledge) begin
            hreadyout <= 1'b1;
            state     <= IDLE;
          end else begin
            request <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Request payload
  // ==========================================================================

  // Loaded only on the edge that raises the request, so the payload is stable
  // for as long as the core can sample it.
  always_ff @(posedge clk) begin
    if (state == START && !acknowledge && !core_reset) begin
      request_address    <= transfer_address;
      request_write      <= transfer_write;
      request_write_data <= hwdata;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Cleared at every address phase, so an ERROR response and a write return
  // zero rather than the last word read.
  always_ff @(posedge clk) begin
    if (reset) begin
      hrdata <= 32'd0;
    end else if (state == IDLE && transfer_start) begin
      hrdata <= 32'd0;
    end else if (state == WAIT_ACK && acknowledge && !core_reset && !transfer_write) begin
      hrdata <= acknowledge_read_data;
    end
  end

endmodule
