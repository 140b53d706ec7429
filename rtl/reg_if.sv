// ============================================================================
// reg_if.sv
// Register port handshake and bridge request side
// ============================================================================

module reg_if (
  input  logic        clk,
  input  logic        rst,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Bridge to the core clock
  output logic        bridge_req,
  output logic        bridge_we,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata
);

  // Boundary registers
  logic        port_req;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_req <= 1'b0;
    end
    else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    port_we    <= reg_we;
    port_addr  <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // Acknowledge from the core clock
  logic ack_sync;

  // One register after the synchronizer keeps reg_ack from rising before the
  // 5th edge after the one that samples reg_req (interface 4.1).
  logic ack_synced;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (bridge_ack),
    .q   (ack_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_sync <= 1'b0;
    end
    else begin
      ack_sync <= ack_synced;
    end
  end

  // Handshake
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DONE
  } state_t;

  state_t state;

  // A new request waits until the core side has lowered its acknowledge of
  // the previous one.
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      bridge_req <= 1'b0;
      reg_ack    <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (port_req & ~ack_sync) begin
            state      <= REQUEST;
            bridge_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state      <= DONE;
            bridge_req <= 1'b0;
            reg_ack    <= 1'b1;
          end
        end
        DONE: begin
          if (~port_req) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state      <= IDLE;
          bridge_req <= 1'b0;
          reg_ack    <= 1'b0;
        end
      endcase
    end
  end

  // Request fields, held while the request is high. They have no reset, so
  // that a register reset never changes them under a request that the core
  // side is still capturing.
  always_ff @(posedge clk) begin
    if (~rst & (state == IDLE) & port_req & ~ack_sync) begin
      bridge_we    <= port_we;
      bridge_addr  <= port_addr;
      bridge_wdata <= port_wdata;
    end
  end

  // Read data, stable on the core side while its acknowledge is high
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end
    else if ((state == REQUEST) & ack_sync) begin
      reg_rdata <= bridge_rdata;
    end
  end

endmodule
