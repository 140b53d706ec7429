// ============================================================================
// csr.sv
// Registers, counters and bridge acknowledge side
// ============================================================================

module csr
  import bvh_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Bridge from the register clock
  input  logic             bridge_req,
  input  logic             bridge_we,
  input  logic [9:0]       bridge_addr,
  input  logic [31:0]      bridge_wdata,
  output logic             bridge_ack,
  output logic [31:0]      bridge_rdata,

  // Controls
  output logic [LANES-1:0] lane_enable,
  output logic [2:0]       block_format,

  // Events and status
  input  logic             treelet_event,
  input  logic             error_event,
  input  logic [LANES-1:0] lane_error,
  input  logic             node_event,
  input  logic             block_event,
  input  logic             stall_event,
  input  logic [LANES-1:0] lane_busy,
  input  logic             fifo_busy,
  input  logic             hunting
);

  // --------------------------------------------------------------------------
  // Bridge
  // --------------------------------------------------------------------------

  logic req_sync;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_sync)
  );

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      bridge_ack <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state      <= ACKNOWLEDGE;
          bridge_ack <= 1'b1;
        end
        ACKNOWLEDGE: begin
          if (~req_sync) begin
            state      <= IDLE;
            bridge_ack <= 1'b0;
          end
        end
        default: begin
          state      <= IDLE;
          bridge_ack <= 1'b0;
        end
      endcase
    end
  end

  // Request fields, captured once the request is seen
  always_ff @(posedge clk) begin
    if ((state == IDLE) & req_sync) begin
      access_we    <= bridge_we;
      access_addr  <= bridge_addr;
      access_wdata <= bridge_wdata;
    end
  end

  assign access_write = (state == ACCESS) & access_we;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  logic [LANES-1:0] lane_busy_q;
  logic [LANES-1:0] lane_error_q;
  logic             fifo_busy_q;
  logic             hunting_q;
  logic [2:0]       error_increment;
  logic [2:0]       lane_error_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy_q     <= '0;
      lane_error_q    <= '0;
      fifo_busy_q     <= 1'b0;
      hunting_q       <= 1'b0;
      error_increment <= '0;
    end
    else begin
      lane_busy_q     <= lane_busy;
      lane_error_q    <= lane_error;
      fifo_busy_q     <= fifo_busy;
      hunting_q       <= hunting;
      error_increment <= lane_error_sum;
    end
  end

  // Treelets dropped in this cycle
  always_comb begin
    lane_error_sum = 3'(error_event);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_error_sum = lane_error_sum + 3'(lane_error_q[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [31:0] treelet_count;
  logic [31:0] node_count;
  logic [31:0] block_count;
  logic [31:0] error_count;
  logic [31:0] stall_count;

  logic write_lane_enable;
  logic write_block_format;
  logic clear_treelet;
  logic clear_node;
  logic clear_block;
  logic clear_error;
  logic clear_stall;

  assign write_lane_enable  = access_write & (access_addr == REG_LANE_ENABLE);
  assign write_block_format = access_write & (access_addr == REG_BLOCK_FORMAT);
  assign clear_treelet      = access_write & (access_addr == REG_TREELET_COUNT);
  assign clear_node         = access_write & (access_addr == REG_NODE_COUNT);
  assign clear_block        = access_write & (access_addr == REG_BLOCK_COUNT);
  assign clear_error        = access_write & (access_addr == REG_ERROR_COUNT);
  assign clear_stall        = access_write & (access_addr == REG_STALL_COUNT);

  // Controls
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable  <= '1;
      block_format <= 3'b001;
    end
    else begin
      if (write_lane_enable) begin
        lane_enable <= access_wdata[LANES-1:0];
      end
      if (write_block_format) begin
        block_format <= access_wdata[2:0];
      end
    end
  end

  // Counters. A write clears a counter and wins over an event in the same
  // cycle (interface 5).
  always_ff @(posedge clk) begin
    if (rst | clear_treelet) begin
      treelet_count <= '0;
    end
    else if (treelet_event) begin
      treelet_count <= treelet_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear_node) begin
      node_count <= '0;
    end
    else if (node_event) begin
      node_count <= node_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear_block) begin
      block_count <= '0;
    end
    else if (block_event) begin
      block_count <= block_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear_error) begin
      error_count <= '0;
    end
    else begin
      error_count <= error_count + 32'(error_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear_stall) begin
      stall_count <= '0;
    end
    else if (stall_event) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_LANE_COUNT: begin
        read_value[3:0] = 4'(LANES);
      end
      REG_LANE_ENABLE: begin
        read_value[LANES-1:0] = lane_enable;
      end
      REG_BLOCK_FORMAT: begin
        read_value[2:0] = block_format;
      end
      REG_STATUS: begin
        read_value[LANES-1:0] = lane_busy_q;
        read_value[16]        = fifo_busy_q;
        read_value[17]        = hunting_q;
      end
      REG_TREELET_COUNT: begin
        read_value = treelet_count;
      end
      REG_NODE_COUNT: begin
        read_value = node_count;
      end
      REG_BLOCK_COUNT: begin
        read_value = block_count;
      end
      REG_ERROR_COUNT: begin
        read_value = error_count;
      end
      REG_STALL_COUNT: begin
        read_value = stall_count;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Held while the acknowledge is high. It has no reset: a core reset lowers
  // the acknowledge at once, but the register side may still see it high for
  // a few cycles and take this word.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      bridge_rdata <= access_we ? 32'd0 : read_value;
    end
  end

endmodule
