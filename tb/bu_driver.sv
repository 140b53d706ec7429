// ============================================================================
// bu_driver.sv
// Build-unit beat driver with valid patterns
// ============================================================================

module bu_driver (
  input  logic         clk,
  input  logic         bu_ready,
  output logic         bu_valid,
  output logic         bu_last,
  output logic [511:0] bu_data
);

  import bench_util_pkg::*;
  import treelet_gen_pkg::*;

  typedef struct packed {
    logic [511:0] data;
    logic         last;
    logic [31:0]  id;
    logic [15:0]  index;
    logic         final_beat;
  } item_t;

  item_t           queue [$];
  int              valid_percent = 100;
  bit              pause = 1'b0;
  longint unsigned stopped_cycles = 0;
  longint unsigned local_state = 64'h0123_4567_89ab_cdef;

  initial begin
    bu_valid = 1'b0;
    bu_last  = 1'b0;
    bu_data  = '0;
  end

  // Own generator, so that handshake timing never moves the stimulus
  function automatic logic [31:0] local_random();
    local_state = local_state ^ (local_state << 13);
    local_state = local_state ^ (local_state >> 7);
    local_state = local_state ^ (local_state << 17);
    return local_state[31:0];
  endfunction

  function automatic void send(input treelet t);
    item_t item;
    foreach (t.beats[i]) begin
      item.data       = t.beats[i];
      item.last       = t.lasts[i];
      item.id         = t.id;
      item.index      = 16'(i);
      item.final_beat = (i == t.beats.size() - 1);
      queue.push_back(item);
    end
  endfunction

  // Treelets whose beats are dropped here never reach the encoder
  function automatic void flush();
    foreach (queue[i]) begin
      scoreboard_pkg::withdraw(queue[i].id);
    end
    queue.delete();
  endfunction

  function automatic int queued();
    return queue.size();
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !bu_valid;
  endfunction

  // A raised bu_valid stays up with its beat until the beat moves
  always @(posedge clk) begin
    logic held;
    held = bu_valid && !bu_ready;
    if (bu_valid && bu_ready && queue.size() > 0) begin
      scoreboard_pkg::beat_accepted(queue[0].id, int'(queue[0].index), queue[0].final_beat);
      void'(queue.pop_front());
    end
    if (bu_valid && !bu_ready) begin
      stopped_cycles++;
    end else begin
      stopped_cycles = 0;
    end
    if (queue.size() > 0 && (held || (!pause && int'(local_random() % 100) < valid_percent))) begin
      bu_valid <= 1'b1;
      bu_last  <= queue[0].last;
      bu_data  <= queue[0].data;
    end else begin
      bu_valid <= 1'b0;
      bu_last  <= local_random() % 2 == 1;
      bu_data  <= {16{local_random()}};
    end
  end

endmodule
