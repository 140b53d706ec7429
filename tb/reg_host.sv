// ============================================================================
// reg_host.sv
// Four-phase register port host on reg_clk
// ============================================================================

module reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import bench_util_pkg::*;

  localparam int ACK_TIMEOUT = 400;

  localparam int HOST_IDLE     = 0;
  localparam int HOST_REQUEST  = 1;
  localparam int HOST_RELEASE  = 2;

  bit          check_latency = 1'b1;
  bit          trace = 1'b0;
  int          min_latency = 1000;
  int          max_latency = 0;
  int          accesses = 0;

  // Request from the access task to the clocked host
  bit          start = 1'b0;
  bit          start_write = 1'b0;
  logic [9:0]  start_address = '0;
  logic [31:0] start_data = '0;
  bit          done = 1'b0;
  bit          done_completed = 1'b0;
  logic [31:0] done_data = '0;

  int          state = HOST_IDLE;
  int          cycles = 0;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // An access cut by reg_rst_n ends with completed = 0, as a host in that
  // reset domain would drop it.
  always @(posedge reg_clk) begin
    case (state)
      HOST_IDLE: begin
        if (start && reg_rst_n) begin
          start     = 1'b0;
          if (trace) begin
            note($sformatf("reg_req for 0x%03h at %0t", start_address, $realtime));
          end
          reg_req   <= 1'b1;
          reg_we    <= start_write;
          reg_addr  <= start_address;
          reg_wdata <= start_write ? start_data : 32'hdead_0000 | 32'(start_address);
          cycles    = 0;
          state     = HOST_REQUEST;
        end else if (start) begin
          start          = 1'b0;
          done_completed = 1'b0;
          done           = 1'b1;
        end
      end

      // Request until acknowledge
      HOST_REQUEST: begin
        cycles++;
        if (!reg_rst_n) begin
          reg_req        <= 1'b0;
          done_completed = 1'b0;
          done           = 1'b1;
          state          = HOST_IDLE;
        end else if (reg_ack === 1'b1) begin
          done_data = reg_rdata;
          if (trace) begin
            note($sformatf("reg_ack for 0x%03h after %0d reg_clk cycles, data 0x%08h at %0t", start_address, cycles - 1,
                           reg_rdata, $realtime));
          end
          accesses++;

          // Request and acknowledge rise cycles - 1 edges apart
          if (check_latency) begin
            if (cycles - 1 < min_latency) begin
              min_latency = cycles - 1;
            end
            if (cycles - 1 > max_latency) begin
              max_latency = cycles - 1;
            end
            if (cycles - 1 < 6 || cycles - 1 > 12) begin
              fail($sformatf("register access to 0x%03h took %0d reg_clk cycles from reg_req to reg_ack",
                             start_address, cycles - 1));
            end
          end
          reg_req   <= 1'b0;
          reg_we    <= 1'b0;
          reg_addr  <= '0;
          reg_wdata <= '0;
          cycles    = 0;
          state     = HOST_RELEASE;
        end else if (cycles > ACK_TIMEOUT) begin
          fail($sformatf("register %s of 0x%03h: no reg_ack in %0d reg_clk cycles", start_write ? "write" : "read",
                         start_address, ACK_TIMEOUT));
          reg_req        <= 1'b0;
          done_completed = 1'b0;
          done           = 1'b1;
          state          = HOST_IDLE;
        end
      end

      // Release and wait for the acknowledge to fall
      default: begin
        cycles++;
        if (!reg_rst_n || reg_ack === 1'b0) begin
          done_completed = 1'b1;
          done           = 1'b1;
          state          = HOST_IDLE;
        end else if (cycles > ACK_TIMEOUT) begin
          fail($sformatf("register access to 0x%03h: reg_ack stayed high after reg_req fell", start_address));
          done_completed = 1'b1;
          done           = 1'b1;
          state          = HOST_IDLE;
        end
      end
    endcase
  end

  // The request is raised at the next reg_clk edge
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    start_write   = write;
    start_address = address;
    start_data    = data;
    done          = 1'b0;
    start         = 1'b1;
    while (!done) begin
      @(posedge reg_clk);
    end
    done      = 1'b0;
    completed = done_completed;
    read_data = done_completed ? done_data : '0;
  endtask

endmodule
