// ============================================================================
// gate_idle_tb.sv
// Clock gates at rest and in shift, collapse busy
// ============================================================================

`timescale 1ns/1ps

module gate_idle_tb;

  import treelet_gen_pkg::*;

  localparam real CORE_PERIOD_NS = 0.6944;
  localparam real REG_PERIOD_NS  = 4.0;
  localparam real DRIVE_DELAY_NS = 0.05;

  // Minimum low times of the specification, section 10.2
  int core_reset_cycles = 16;
  int reg_reset_cycles  = 8;

  localparam int SETTLE_CYCLES  = 64;
  localparam int REST_CYCLES    = 64;
  localparam int SHIFT_CYCLES   = 32;
  localparam int TREELETS       = 2;
  localparam int DRAIN_CYCLES   = 4000;
  localparam int ACCESS_TIMEOUT = 40;
  localparam int BEAT_TIMEOUT   = 1000;

  localparam logic [9:0] LANE_ENABLE = 10'h001;

  // ==========================================================================
  // Clocks, ports and the design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;

  logic         bu_valid = 1'b0;
  logic         bu_ready;
  logic         bu_last = 1'b0;
  logic [511:0] bu_data = '0;
  logic         l2_valid;
  logic         l2_ready = 1'b1;
  logic [41:0]  l2_addr;
  logic [511:0] l2_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(1.37);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  bvh_encoder dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .bu_valid   (bu_valid),
    .bu_ready   (bu_ready),
    .bu_last    (bu_last),
    .bu_data    (bu_data),
    .l2_valid   (l2_valid),
    .l2_ready   (l2_ready),
    .l2_addr    (l2_addr),
    .l2_data    (l2_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (16'b0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  // Every lane gate and the arbiter's gate close when the encoder rests with
  // L2 ready (specification, section 14), and scan_en opens every gate
  // whatever its enable (specification, section 15). The bench counts the
  // rising edges behind each gate, which it reaches by the RTL's instance
  // names.
  int unsigned errors = 0;
  int unsigned beats_in = 0;
  int unsigned beats_out = 0;
  int unsigned arb_edges = 0;
  int unsigned lane_edges [bvh_pkg::LANES];
  string       phase = "reset";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns, %s: %s", $realtime, phase, message);
    end
  endfunction

  always @(posedge dut.u_arb_gate.gated_clk) begin
    arb_edges++;
  end

  for (genvar lane = 0; lane < bvh_pkg::LANES; lane++) begin : gen_watch
    initial lane_edges[lane] = 0;
    always @(posedge dut.gen_lane[lane].u_lane_gate.gated_clk) begin
      lane_edges[lane]++;
    end
  end

  always @(posedge core_clk) begin
    if (bu_valid === 1'b1 && bu_ready === 1'b1) begin
      beats_in++;
    end
    if (l2_valid === 1'b1 && l2_ready === 1'b1) begin
      beats_out++;
    end
  end

  // ==========================================================================
  // Collapse work
  // ==========================================================================

  // A lane's gate is open while any of its units has work. Collapse holds a
  // treelet from its hand-over to the hand-out of its last node and its last
  // leaf, and its busy must be 1 in every lane cycle of that time. The lane's
  // occupancy covers the same cycles, so a collapse unit that never reports
  // busy changes nothing at the ports, and only this watch can see it.
  int unsigned handed_over = 0;
  int unsigned handed_out = 0;

  for (genvar lane = 0; lane < bvh_pkg::LANES; lane++) begin : gen_collapse
    wire       busy           = dut.gen_lane[lane].u_lane.u_collapse.busy;
    wire [1:0] slot_ready_set = dut.gen_lane[lane].u_lane.u_collapse.slot_ready_set;
    wire       node_taken     = dut.gen_lane[lane].u_lane.u_collapse.node_valid &&
                                dut.gen_lane[lane].u_lane.u_collapse.node_ready &&
                                dut.gen_lane[lane].u_lane.u_collapse.node_last;
    wire       node_slot      = dut.gen_lane[lane].u_lane.u_collapse.node_slot;
    wire       leaf_taken     = dut.gen_lane[lane].u_lane.u_collapse.leaf_valid &&
                                dut.gen_lane[lane].u_lane.u_collapse.leaf_ready &&
                                dut.gen_lane[lane].u_lane.u_collapse.leaf_end;
    wire       leaf_slot      = dut.gen_lane[lane].u_lane.u_collapse.leaf_slot;

    logic [1:0] node_owed = 2'b00;
    logic [1:0] leaf_owed = 2'b00;

    always @(posedge dut.gen_lane[lane].u_lane_gate.gated_clk) begin
      logic [1:0] node_next;
      logic [1:0] leaf_next;

      if ((node_owed | leaf_owed) != 2'b00 && busy !== 1'b1) begin
        fail($sformatf("lane %0d collapse not busy while it holds a treelet, last node owed %b, last leaf owed %b",
                       lane, node_owed, leaf_owed));
      end

      node_next = node_owed;
      leaf_next = leaf_owed;
      if (node_taken === 1'b1) begin
        node_next[node_slot] = 1'b0;
      end
      if (leaf_taken === 1'b1) begin
        leaf_next[leaf_slot] = 1'b0;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if ((node_owed[slot] || leaf_owed[slot]) && !(node_next[slot] || leaf_next[slot])) begin
          handed_out++;
        end
        if (slot_ready_set[slot] === 1'b1) begin
          if (node_next[slot] || leaf_next[slot]) begin
            fail($sformatf("lane %0d collapse took slot %0d while it still held it", lane, slot));
          end
          node_next[slot] = 1'b1;
          leaf_next[slot] = 1'b1;
          handed_over++;
        end
      end

      node_owed <= node_next;
      leaf_owed <= leaf_next;
    end
  end

  // Edges behind each gate over a window of rest
  task automatic check_closed(input string name);
    int unsigned arb_start;
    int unsigned lane_start [bvh_pkg::LANES];
    phase = name;
    arb_start = arb_edges;
    lane_start = lane_edges;
    repeat (REST_CYCLES) @(posedge core_clk);
    if (arb_edges != arb_start) begin
      fail($sformatf("arbiter gate open, %0d edges in %0d cycles", arb_edges - arb_start, REST_CYCLES));
    end
    foreach (lane_edges[lane]) begin
      if (lane_edges[lane] != lane_start[lane]) begin
        fail($sformatf("lane %0d gate open, %0d edges in %0d cycles", lane, lane_edges[lane] - lane_start[lane],
                       REST_CYCLES));
      end
    end
    $display("NOTE %s: %0d arbiter edges and %0d edges of lane 0 so far", name, arb_edges, lane_edges[0]);
  endtask

  // Edges behind each gate with scan_en at 1 over a window of rest. The
  // window runs from one falling edge of core_clk to another, so that every
  // rising edge in it is counted whatever the order of events in a step.
  task automatic check_shift(input string name);
    int unsigned arb_start;
    int unsigned lane_start [bvh_pkg::LANES];
    phase = name;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    scan_en = 1'b1;
    @(negedge core_clk);
    arb_start = arb_edges;
    lane_start = lane_edges;
    repeat (SHIFT_CYCLES) @(negedge core_clk);
    if (arb_edges - arb_start != SHIFT_CYCLES) begin
      fail($sformatf("arbiter gate closed in shift, %0d edges in %0d cycles", arb_edges - arb_start, SHIFT_CYCLES));
    end
    foreach (lane_edges[lane]) begin
      if (lane_edges[lane] - lane_start[lane] != SHIFT_CYCLES) begin
        fail($sformatf("lane %0d gate closed in shift, %0d edges in %0d cycles", lane,
                       lane_edges[lane] - lane_start[lane], SHIFT_CYCLES));
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    scan_en = 1'b0;
    $display("NOTE %s: %0d arbiter edges and %0d edges of lane 0 so far", name, arb_edges, lane_edges[0]);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Both pins fall at time 0 and each rises after its own minimum. As at
  // power-up, the core reset rises no earlier than the register reset
  // (specification, section 10.2).
  task automatic apply_resets();
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        wait (reg_rst_n === 1'b1);
        @(posedge core_clk);
        #(DRIVE_DELAY_NS);
        core_rst_n = 1'b1;
      end
      begin
        repeat (reg_reset_cycles) @(posedge reg_clk);
        #(DRIVE_DELAY_NS);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic register_access(input logic write, input logic [9:0] address, input logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_DELAY_NS);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = value;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the access to 0x%03h", address));
    end
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  // Beats of one treelet, each held until it moves
  task automatic send(input treelet t);
    int waited;
    foreach (t.beats[i]) begin
      #(DRIVE_DELAY_NS);
      bu_valid = 1'b1;
      bu_data  = t.beats[i];
      bu_last  = t.lasts[i];
      @(posedge core_clk);
      waited = 0;
      while (bu_ready !== 1'b1 && waited < BEAT_TIMEOUT) begin
        @(posedge core_clk);
        waited++;
      end
      if (bu_ready !== 1'b1) begin
        fail($sformatf("beat %0d of a treelet not taken in %0d cycles", i, BEAT_TIMEOUT));
        break;
      end
    end
    #(DRIVE_DELAY_NS);
    bu_valid = 1'b0;
    bu_last  = 1'b0;
  endtask

  // L2 takes three beats of four
  initial begin
    logic [15:0] state;
    state = 16'hace1;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if (phase == "traffic") begin
        state    = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        l2_ready = state[1:0] != 2'b00;
      end else begin
        l2_ready = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int sent_beats;
    int unsigned arb_busy_edges;

    apply_resets();
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    check_closed("rest after reset");

    phase = "traffic";
    register_access(1'b1, LANE_ENABLE, 32'hffff_ffff);
    sent_beats = 0;
    arb_busy_edges = arb_edges;
    for (int i = 0; i < TREELETS; i++) begin
      treelet t;
      t = generator::reference_mix(8);
      sent_beats += t.beat_count();
      send(t);
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (beats_in != sent_beats || beats_out == 0 || arb_edges == arb_busy_edges) begin
      fail($sformatf("traffic did not flow: %0d of %0d beats in, %0d beats out, %0d arbiter edges", beats_in,
                     sent_beats, beats_out, arb_edges - arb_busy_edges));
    end
    check_closed("rest after traffic");
    check_shift("shift at rest");
    check_closed("rest after shift");
    if (handed_over != TREELETS || handed_out != handed_over) begin
      fail($sformatf("collapse took %0d of %0d treelets and handed out %0d", handed_over, TREELETS, handed_out));
    end

    phase = "end";
    $display("NOTE %0d beats in, %0d beats out", beats_in, beats_out);
    $display("NOTE collapse took %0d treelets and handed out %0d", handed_over, handed_out);
    if (errors == 0) begin
      $display("GATE IDLE PASS: every clock gate closed at rest and open in shift, collapse busy while it held work");
    end else begin
      $display("GATE IDLE FAIL: %0d errors", errors);
      $error("gate idle check failed");
    end
    $finish(0);
  end

endmodule
