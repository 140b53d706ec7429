// ============================================================================
// l2_sink.sv
// L2 write sink with programmable ready patterns
// ============================================================================

module l2_sink (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         l2_valid,
  output logic         l2_ready,
  input  logic [41:0]  l2_addr,
  input  logic [511:0] l2_data
);

  import bench_util_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  int              mode = READY_ALWAYS;
  int              ready_percent = 90;
  int              burst_on_max = 24;
  int              burst_off_max = 40;
  int              burst_left = 0;
  longint unsigned beats = 0;
  longint unsigned stall_cycles = 0;
  longint unsigned local_state = 64'h7f4a_7c15_9e37_79b9;
  bit              stalled = 1'b0;
  logic [41:0]     stalled_addr;
  logic [511:0]    stalled_data;

  initial begin
    l2_ready = 1'b1;
  end

  function automatic logic [31:0] local_random();
    local_state = local_state ^ (local_state << 13);
    local_state = local_state ^ (local_state >> 7);
    local_state = local_state ^ (local_state << 17);
    return local_state[31:0];
  endfunction

  function automatic void set_mode(input int new_mode);
    mode       = new_mode;
    burst_left = 0;
  endfunction

  always @(posedge clk) begin
    logic next_ready;

    // Beat that moves
    if (l2_valid === 1'b1 && l2_ready) begin
      beats++;
      scoreboard_pkg::l2_beat(l2_addr, l2_data);
    end
    if (l2_valid === 1'b1 && !l2_ready) begin
      stall_cycles++;
    end

    // A stalled beat stays with its address (interface 3)
    if (stalled && core_rst_n) begin
      if (l2_valid !== 1'b1) begin
        fail($sformatf("l2_valid fell while the beat at 0x%h waited for l2_ready", {stalled_addr, 6'b0}));
      end else if (l2_addr !== stalled_addr || l2_data !== stalled_data) begin
        fail($sformatf("beat at 0x%h changed to 0x%h while it waited for l2_ready", {stalled_addr, 6'b0},
                       {l2_addr, 6'b0}));
      end
    end
    stalled      = l2_valid === 1'b1 && !l2_ready && core_rst_n;
    stalled_addr = l2_addr;
    stalled_data = l2_data;

    // Next ready
    case (mode)
      READY_ALWAYS: next_ready = 1'b1;
      READY_NEVER:  next_ready = 1'b0;
      READY_RANDOM: next_ready = int'(local_random() % 100) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          next_ready = !l2_ready;
          burst_left = 1 + int'(local_random() % (next_ready ? burst_on_max : burst_off_max));
        end else begin
          next_ready = l2_ready;
        end
        burst_left--;
      end
      default: next_ready = 1'b1;
    endcase
    l2_ready <= next_ready;
  end

endmodule
