// ============================================================================
// bvh_encoder_tb.sv
// Self-checking top-level testbench of the node encoder
// ============================================================================

module bvh_encoder_tb;

  import bench_util_pkg::*;
  import treelet_gen_pkg::*;

  localparam real REG_PERIOD_NS  = 4.0;
  localparam real DRIVE_DELAY_NS = 0.05;

  // Minimum low times of the resets (spec 10.2)
  localparam int CORE_RESET_MINIMUM = 32;
  localparam int REG_RESET_MINIMUM  = 8;

  localparam logic [9:0] LANE_COUNT    = 10'h000;
  localparam logic [9:0] LANE_ENABLE   = 10'h001;
  localparam logic [9:0] BLOCK_FORMAT  = 10'h002;
  localparam logic [9:0] STATUS        = 10'h003;
  localparam logic [9:0] TREELET_COUNT = 10'h004;
  localparam logic [9:0] NODE_COUNT    = 10'h005;
  localparam logic [9:0] BLOCK_COUNT   = 10'h006;
  localparam logic [9:0] ERROR_COUNT   = 10'h007;
  localparam logic [9:0] STALL_COUNT   = 10'h008;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  real          core_period_ns = 0.6944;
  int           core_reset_cycles = CORE_RESET_MINIMUM;

  logic         bu_valid;
  logic         bu_ready;
  logic         bu_last;
  logic [511:0] bu_data;
  logic         l2_valid;
  logic         l2_ready;
  logic [41:0]  l2_addr;
  logic [511:0] l2_data;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.6944;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.37);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bu_driver u_bu (
    .clk      (core_clk),
    .bu_ready (bu_ready),
    .bu_valid (bu_valid),
    .bu_last  (bu_last),
    .bu_data  (bu_data)
  );

  l2_sink u_l2 (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .l2_valid   (l2_valid),
    .l2_ready   (l2_ready),
    .l2_addr    (l2_addr),
    .l2_data    (l2_data)
  );

  reg_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Run state and port checks
  // ==========================================================================

  string           test_name = "workload";
  string           phase = "start";
  int              lanes = 4;
  logic [31:0]     all_lanes = 32'hf;
  logic [2:0]      block_format = 3'b001;
  longint unsigned format_access_edge = 0;
  bit              powered = 1'b0;
  bit              stall_expected = 1'b0;
  longint unsigned run_start_cycle = 0;
  longint unsigned last_progress_cycle = 0;
  longint unsigned seen_beats = 0;
  longint unsigned seen_records = 0;
  int              core_low_edges = 0;
  int              core_previous_low = 0;
  int              core_since_rise = 100;
  int              reg_low_edges = 0;

  always @(posedge core_clk) begin
    bit in_effect;
    core_cycle <= core_cycle + 1;

    // Core reset window (spec 10.2)
    if (!core_rst_n) begin
      core_low_edges++;
    end else begin
      if (core_low_edges > 0) begin
        core_previous_low = core_low_edges;
        core_since_rise   = 0;
      end else if (core_since_rise < 100) begin
        core_since_rise++;
      end
      core_low_edges = 0;
    end
    in_effect = (!core_rst_n && core_low_edges >= 6) || (core_rst_n && core_since_rise < 3 && core_previous_low >= 6);
    if (in_effect && (bu_ready !== 1'b0 || l2_valid !== 1'b0)) begin
      fail($sformatf("%s: bu_ready %b, l2_valid %b during a core reset", phase, bu_ready, l2_valid));
    end
    if (powered && core_rst_n && core_since_rise > 8) begin
      if ($isunknown(bu_ready) || $isunknown(l2_valid)) begin
        fail($sformatf("control output unknown: bu_ready %b l2_valid %b", bu_ready, l2_valid));
      end
      if (l2_valid === 1'b1 && $isunknown(l2_addr)) begin
        fail("l2_addr unknown with l2_valid");
      end
    end

    // Progress watchdog
    if (scoreboard_pkg::beats_accepted != seen_beats || scoreboard_pkg::records_written != seen_records) begin
      seen_beats          = scoreboard_pkg::beats_accepted;
      seen_records        = scoreboard_pkg::records_written;
      last_progress_cycle = core_cycle;
    end
    if (core_cycle % 256 == 0) begin
      if (stall_expected || !core_rst_n || (u_bu.idle() && scoreboard_pkg::all_finished())) begin
        last_progress_cycle = core_cycle;
      end else if (core_cycle - last_progress_cycle > 8000) begin
        fail($sformatf("no beat accepted and no record written for 8000 cycles, %0d records outstanding, %0d beats queued",
                       scoreboard_pkg::outstanding_records(), u_bu.queued()));
        finish_run();
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
    end else begin
      reg_low_edges = 0;
    end
    // The reset reaches the flops four edges after the pin falls and clears them at the fifth
    if (reg_low_edges >= 6 && reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack %b %0d reg_clk cycles into a register port reset", phase, reg_ack, reg_low_edges));
    end
    if (powered && reg_rst_n && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
  end

  // Watchdog on simulated time
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish in 400 us of simulated time");
    finish_run();
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  function automatic void trace_note(input string message);
    if (u_host.trace) begin
      note($sformatf("%s at %0t", message, $realtime));
    end
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    bit completed;
    u_host.access(1'b0, address, '0, value, completed);
    if (!completed) begin
      fail($sformatf("register read of 0x%03h did not complete", address));
    end
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          completed;
    u_host.access(1'b1, address, value, unused, completed);
    if (!completed) begin
      fail($sformatf("register write of 0x%03h did not complete", address));
    end
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  function automatic void send(input treelet t);
    scoreboard_pkg::register(t, block_format);
    u_bu.send(t);
  endfunction

  task automatic wait_idle(input string phase, input int timeout);
    int waited;
    waited = 0;
    while (!(u_bu.idle() && scoreboard_pkg::all_finished())) begin
      core_cycles(16);
      waited += 16;
      if (waited > timeout) begin
        fail($sformatf("%s: not idle after %0d cycles, %0d records outstanding, %0d beats queued", phase, timeout,
                       scoreboard_pkg::outstanding_records(), u_bu.queued()));
        finish_run();
      end
    end
    core_cycles(24);
  endtask

  task automatic wait_stopped(input string phase, input int cycles, input int timeout);
    int waited;
    waited = 0;
    while (u_bu.stopped_cycles < longint'(cycles)) begin
      core_cycles(8);
      waited += 8;
      if (waited > timeout) begin
        fail($sformatf("%s: bu_ready did not stay low for %0d cycles", phase, cycles));
        return;
      end
    end
  endtask

  task automatic clear_counters();
    reg_write(TREELET_COUNT, 32'h0);
    reg_write(NODE_COUNT, 32'h1);
    reg_write(BLOCK_COUNT, 32'hffff_ffff);
    reg_write(ERROR_COUNT, 32'h5a5a_5a5a);
    reg_write(STALL_COUNT, 32'h0);
    scoreboard_pkg::clear_counts();
    u_l2.stall_cycles = 0;
  endtask

  // At rest only: every counter against the bench's own count
  task automatic check_counters(input string phase, input bit check_stalls);
    reg_expect(TREELET_COUNT, scoreboard_pkg::treelets_counted, {phase, " TREELET_COUNT"});
    reg_expect(NODE_COUNT, scoreboard_pkg::nodes_written, {phase, " NODE_COUNT"});
    reg_expect(BLOCK_COUNT, scoreboard_pkg::blocks_written, {phase, " BLOCK_COUNT"});
    reg_expect(ERROR_COUNT, scoreboard_pkg::errors_expected, {phase, " ERROR_COUNT"});
    if (check_stalls) begin
      reg_expect(STALL_COUNT, 32'(u_l2.stall_cycles), {phase, " STALL_COUNT"});
    end
  endtask

  task automatic set_format(input logic [2:0] format);
    longint unsigned access_edge;
    bit              done;
    done = 1'b0;
    fork
      begin
        reg_write(BLOCK_FORMAT, {29'b0, format});
        done = 1'b1;
      end
      begin
        wait (reg_req === 1'b1 || done);
        if (!done) begin
          next_access_edge(access_edge);
          scoreboard_pkg::format_written(access_edge, format);
          format_access_edge = access_edge;
        end
      end
    join
    block_format = format;
  endtask

  // Access edge of the request that the host has just raised. bridge_req
  // rises two reg_clk edges later, the core synchronizer takes it at the
  // next core edge K1, and the access edge is K1 + 3 (specification,
  // section 17.1). The value is the edge's number as core_cycle reads at
  // that edge.
  task automatic next_access_edge(output longint unsigned access_edge);
    repeat (2) @(posedge reg_clk);
    @(posedge core_clk);
    access_edge = core_cycle + 3;
  endtask

  // Pin low for exactly the given number of core_clk cycles
  task automatic pulse_core_reset(input int cycles, input bit flush);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    trace_note("core_rst_n falls");
    scoreboard_pkg::core_reset_fall();
    if (flush) begin
      u_bu.flush();
    end
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    trace_note("core_rst_n rises");
    scoreboard_pkg::core_reset_fall();
    scoreboard_pkg::core_reset_rise();
    u_l2.stall_cycles = 0;
    block_format = 3'b001;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge reg_clk);
    #(DRIVE_DELAY_NS);
    reg_rst_n = 1'b0;
    trace_note("reg_rst_n falls");
    repeat (cycles) @(posedge reg_clk);
    #(DRIVE_DELAY_NS);
    reg_rst_n = 1'b1;
    trace_note("reg_rst_n rises");
  endtask

  // Both pins low together from now, for the register reset's minimum and
  // at least the core reset's, and high together (spec 10.2)
  task automatic resets_together();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    trace_note("core_rst_n and reg_rst_n fall");
    scoreboard_pkg::core_reset_fall();
    u_bu.flush();
    repeat (REG_RESET_MINIMUM) @(posedge reg_clk);
    while (core_low_edges < core_reset_cycles) begin
      @(posedge core_clk);
    end
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    trace_note("core_rst_n and reg_rst_n rise");
    scoreboard_pkg::core_reset_fall();
    scoreboard_pkg::core_reset_rise();
    u_l2.stall_cycles = 0;
    block_format = 3'b001;
  endtask

  task automatic pulse_both_resets();
    @(posedge reg_clk);
    #(DRIVE_DELAY_NS);
    resets_together();
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    reg_cycles(10);
    #(DRIVE_DELAY_NS);
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    scoreboard_pkg::core_reset_rise();
    core_cycles(8);
    powered = 1'b1;
    run_start_cycle = core_cycle;
  endtask

  task automatic finish_run();
    scoreboard_pkg::check_complete();
    $display("SUMMARY %s: %0d treelets, %0d records, %0d treelets decoded, %0d beats in, %0d beats out, %0d cycles",
             test_name, scoreboard_pkg::by_id.size(), scoreboard_pkg::records_written,
             scoreboard_pkg::treelets_checked, scoreboard_pkg::beats_accepted, u_l2.beats,
             core_cycle - run_start_cycle);
    $display("SUMMARY register access %0d to %0d reg_clk cycles over %0d accesses", u_host.min_latency,
             u_host.max_latency, u_host.accesses);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish(0);
  endtask

  // Rate over one batch of treelets, from its n-th header
  function automatic real batch_rate(input int first_header, input int skip);
    return scoreboard_pkg::input_rate(first_header + skip);
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int  count;
    real rate;
    if (!$value$plusargs("treelets=%d", count)) begin
      count = 100;
    end
    for (int i = 0; i < count; i++) begin
      send(generator::random_mix());
    end
    wait_idle("workload", 400_000);
    rate = scoreboard_pkg::input_rate(8);
    figure("input_beats_per_cycle", $sformatf("%.4f", rate));
    figure("lanes", $sformatf("%0d", lanes));
    figure("cycles", $sformatf("%0d", core_cycle - run_start_cycle));
    if (rate / real'(lanes) < 0.25) begin
      note($sformatf("lane rate %.4f beats per cycle, below the goal of 0.25", rate / real'(lanes)));
    end
    check_counters("workload", 1'b1);
    reg_expect(STATUS, 32'h0, "STATUS at rest after the workload");
  endtask

  // ==========================================================================
  // Test: L2 back-pressure
  // ==========================================================================

  // One to four nodes at the i-th of a set of scattered node and leaf bases
  function automatic treelet scattered(input int i);
    logic [40:0] node_base;
    logic [40:0] leaf_base;
    node_base = 41'h0_6000_0000 + 41'(i * 'h1000 + random_range(0, 'h7f0));
    leaf_base = 41'h0_6080_0000 + 41'(i * 'h1000 + random_range(0, 'h7f0));
    return at_address(random_range(1, 4), node_base, leaf_base, 12, "scattered bases");
  endfunction

  // L2 beats of a measured batch, by cycle
  bit              l2_recording = 1'b0;
  longint unsigned l2_move_cycle [$];

  always @(posedge core_clk) begin
    if (l2_recording && l2_valid === 1'b1 && l2_ready === 1'b1) begin
      l2_move_cycle.push_back(core_cycle);
    end
  end

  // One batch from an empty encoder, with its L2 beats as cycles after its
  // first header
  task automatic measured_batch(input treelet batch [$], input string what, output int first,
                                output longint unsigned offsets [$]);
    // The input rests at a phase of the core cycle count (spec 11.3), so a
    // batch starts at the same phase as every other
    while (core_cycle % 3 != 0) begin
      core_cycles(1);
    end
    first = scoreboard_pkg::header_cycle.size();
    l2_move_cycle.delete();
    l2_recording = 1'b1;
    foreach (batch[i]) begin
      send(batch[i]);
    end
    wait_idle(what, 100_000);
    l2_recording = 1'b0;
    offsets.delete();
    foreach (l2_move_cycle[i]) begin
      offsets.push_back(l2_move_cycle[i] - scoreboard_pkg::header_cycle[first]);
    end
  endtask

  // Lane 0 becomes the lane chosen last (spec 4). The treelet takes no
  // random draw, so the stimulus after it is the same as without it.
  int lane_zero_treelets = 0;

  task automatic lane_zero_last();
    logic [40:0] base;
    base = 41'h0_7000_0000 + 41'(lane_zero_treelets * 'h10);
    lane_zero_treelets++;
    reg_write(LANE_ENABLE, 32'h1);
    send(generator::fixed_single(base, base + 41'd1));
    wait_idle("lane 0 chosen last", 10_000);
    reg_write(LANE_ENABLE, all_lanes);
  endtask

  task automatic test_l2_backpressure();
    int              first;
    real             reference_rate;
    real             recovered_rate;
    logic [31:0]     value;
    int              polls;
    treelet          reference [$];
    treelet          again [$];
    longint unsigned released;
    longint unsigned reference_beats [$];
    longint unsigned recovered_beats [$];

    // Reference rate with L2 ready. Each measured batch starts with lane 0
    // as the lane chosen last, set by a one-node treelet on lane 0 alone.
    for (int i = 0; i < 28; i++) begin
      reference.push_back(generator::random_mix());
    end
    lane_zero_last();
    measured_batch(reference, "reference", first, reference_beats);
    reference_rate = batch_rate(first, 8);
    clear_counters();

    // L2 stalled until the staging FIFO holds data and the input stops
    stall_expected = 1'b1;
    u_l2.set_mode(READY_NEVER);
    for (int i = 0; i < 36; i++) begin
      send(generator::random_mix());
    end
    polls = 0;
    value = '0;
    while (!value[16] && polls < 60) begin
      reg_read(STATUS, value);
      polls++;
    end
    if (!value[16]) begin
      fail("STATUS bit 16 never rose with l2_ready held low");
    end
    wait_stopped("L2 stall", 400, 60_000);
    reg_read(STATUS, value);
    if (!value[16]) begin
      fail("STATUS bit 16 low while the input is stopped by L2");
    end

    // Irregular bursts, then ready 90% of cycles
    u_l2.set_mode(READY_BURSTS);
    while (u_bu.queued() > 900) begin
      core_cycles(64);
    end
    u_l2.ready_percent = 90;
    u_l2.set_mode(READY_RANDOM);
    for (int i = 0; i < 10; i++) begin
      send(generator::random_mix());
    end
    wait_idle("random ready", 200_000);

    // Small treelets at scattered bases, so that stored records seldom follow
    // the one before of their lane and kind and fill the base store. Half of
    // them meet a stalled L2 until the input stops, which fills the store,
    // and drain with ready on 30% of cycles; the other half meet short
    // bursts of ready, so that both lanes contend for the arbiter.
    u_l2.set_mode(READY_NEVER);
    for (int i = 0; i < 32; i++) begin
      send(scattered(i));
    end
    while (u_bu.stopped_cycles < 200 && !u_bu.idle()) begin
      core_cycles(8);
    end
    u_l2.ready_percent = 30;
    u_l2.set_mode(READY_RANDOM);
    wait_idle("scattered bases, random ready", 200_000);
    u_l2.burst_on_max  = 3;
    u_l2.burst_off_max = 4;
    u_l2.set_mode(READY_BURSTS);
    for (int i = 32; i < 64; i++) begin
      send(scattered(i));
    end
    wait_idle("scattered bases, short bursts", 200_000);
    u_l2.burst_on_max  = 24;
    u_l2.burst_off_max = 40;
    stall_expected = 1'b0;
    u_l2.set_mode(READY_ALWAYS);
    check_counters("back-pressure", 1'b1);
    reg_expect(STATUS, 32'h0, "STATUS at rest after back-pressure");

    // Rate after a stall. A batch of 24 treelets fills the encoder against a
    // stalled L2 until the input has stopped for 200 cycles, and L2 is ready
    // again 300 cycles later. Once STATUS shows the staging FIFO empty and
    // the encoder has written the whole batch, the 28 treelets of the
    // reference batch go in again at new addresses. Both figures are input
    // beats per cycle from the header of the ninth of those 28 treelets to
    // the last accepted beat of the 28th, each from an empty encoder with
    // lane 0 chosen last. They differ only through state that the stall
    // leaves behind. A recovered rate 1% or more below the reference fails,
    // and so does an L2 beat of the second batch that leaves in another
    // cycle, counted from its batch's first header, than in the first. The
    // window must not start behind other treelets: the lanes that those
    // leave busy change which lane takes each treelet, and that alone moves
    // the rate by several percent.
    stall_expected = 1'b1;
    u_l2.set_mode(READY_NEVER);
    for (int i = 0; i < 24; i++) begin
      send(generator::random_mix());
    end
    while (u_bu.stopped_cycles < 200 && !u_bu.idle()) begin
      core_cycles(8);
    end
    core_cycles(300);
    u_l2.set_mode(READY_ALWAYS);
    stall_expected = 1'b0;
    released = core_cycle;
    polls = 0;
    value = 32'h1_0000;
    while (value[16] && polls < 100) begin
      reg_read(STATUS, value);
      polls++;
    end
    if (value[16]) begin
      fail($sformatf("STATUS bit 16 still high %0d cycles after l2_ready returned", core_cycle - released));
    end
    note($sformatf("STATUS shows the staging FIFO empty %0d cycles after l2_ready returned", core_cycle - released));
    wait_idle("drain after the stall", 200_000);
    lane_zero_last();
    foreach (reference[i]) begin
      again.push_back(generator::replica(reference[i]));
    end
    measured_batch(again, "recovery", first, recovered_beats);
    recovered_rate = batch_rate(first, 8);
    figure("backpressure_reference_beats_per_cycle", $sformatf("%.4f", reference_rate));
    figure("backpressure_recovered_beats_per_cycle", $sformatf("%.4f", recovered_rate));
    if (recovered_rate < 0.99 * reference_rate) begin
      fail($sformatf("input rate after a stall %.4f, on the same treelets before it %.4f", recovered_rate,
                     reference_rate));
    end

    // The same treelets from the same state leave on L2 in the same cycles
    if (recovered_beats.size() != reference_beats.size()) begin
      fail($sformatf("%0d L2 beats after a stall, %0d on the same treelets before it", recovered_beats.size(),
                     reference_beats.size()));
    end else begin
      foreach (recovered_beats[i]) begin
        if (recovered_beats[i] != reference_beats[i]) begin
          fail($sformatf("L2 beat %0d of the batch after a stall leaves %0d cycles after its first header, %0d before it",
                         i, recovered_beats[i], reference_beats[i]));
          break;
        end
      end
    end
    reg_expect(STATUS, 32'h0, "STATUS at rest after recovery");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Allowed values of LANE_ENABLE after a cut write
  function automatic bit lane_enable_allowed(input logic [31:0] value, input logic [31:0] prior,
                                             input logic [31:0] written_value, input bit core_reset);
    return value == prior || value == written_value || (core_reset && value == all_lanes);
  endfunction

  task automatic reset_mid_traffic(input int kind);
    logic [31:0] value;
    logic [31:0] written_value;
    logic [31:0] unused;
    bit          completed;
    string       what;
    what = (kind == 0) ? "core reset" : (kind == 1) ? "register reset" : "both resets";

    // Non-default registers, traffic, then the reset during an access
    reg_write(LANE_ENABLE, all_lanes & 32'h5);
    set_format(3'b101);
    for (int i = 0; i < 8; i++) begin
      send(generator::reference_mix(random_range(8, 16)));
    end
    core_cycles(200 + random_range(0, 100));
    written_value = all_lanes & 32'h6;
    fork
      u_host.access(1'b1, LANE_ENABLE, written_value, unused, completed);
      begin
        reg_cycles(3);
        case (kind)
          0: pulse_core_reset(core_reset_cycles, 1'b1);
          1: pulse_reg_reset(REG_RESET_MINIMUM);
          default: pulse_both_resets();
        endcase
      end
    join

    // An access and a header in the first cycle after the reset
    fork
      reg_read(LANE_ENABLE, value);
      for (int i = 0; i < 4; i++) begin
        send(generator::reference_mix(random_range(8, 12)));
      end
    join
    if (kind == 1) begin
      if (!lane_enable_allowed(value, all_lanes & 32'h5, written_value, 1'b0)) begin
        fail($sformatf("%s: LANE_ENABLE 0x%0h after a cut write of 0x%0h", what, value, written_value));
      end
    end else begin
      if (!lane_enable_allowed(value, all_lanes, written_value, 1'b1)) begin
        fail($sformatf("%s: LANE_ENABLE 0x%0h after the reset", what, value));
      end
      reg_expect(BLOCK_FORMAT, 32'h1, {what, ": BLOCK_FORMAT after the reset"});
    end
    wait_idle(what, 100_000);
    if (kind == 1) begin
      reg_expect(BLOCK_FORMAT, 32'h5, {what, ": BLOCK_FORMAT kept"});
      set_format(3'b001);
    end
    reg_write(LANE_ENABLE, all_lanes);
    clear_counters();
  endtask

  // One reset kind started at each reg_clk cycle of a register transfer
  task automatic reset_sweep(input int kind);
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] written_value;
    logic [31:0] read_value;
    bit          completed;
    bit          write;
    string       what;
    prior = all_lanes;
    for (int offset = 0; offset < 28; offset++) begin
      what    = $sformatf("%s reset at reg_clk cycle %0d of a %s", (kind == 0) ? "core" : (kind == 1) ? "register" : "both",
                          offset, (offset % 2 == 0) ? "LANE_ENABLE write" : "LANE_COUNT read");
      phase   = what;
      write   = offset % 2 == 0;
      written_value = (offset % 4 == 0) ? all_lanes : (all_lanes & ~32'h1);
      u_host.check_latency = 1'b0;
      fork
        u_host.access(write, write ? LANE_ENABLE : LANE_COUNT, written_value, read_value, completed);
        begin
          reg_cycles(offset);
          core_cycles(offset % 6);
          case (kind)
            0: pulse_core_reset(core_reset_cycles, 1'b1);
            1: pulse_reg_reset(REG_RESET_MINIMUM);
            default: pulse_both_resets();
          endcase
        end
      join
      if (completed && !write && read_value != 32'(lanes)) begin
        fail($sformatf("%s: LANE_COUNT read %0d", what, read_value));
      end
      fork
        reg_read(LANE_ENABLE, value);
        send(generator::small_good(random_range(1, 3)));
      join
      u_host.check_latency = 1'b1;
      if (!lane_enable_allowed(value, prior, write ? written_value : prior, kind != 1)) begin
        fail($sformatf("%s: LANE_ENABLE reads 0x%0h (prior 0x%0h, written 0x%0h)", what, value, prior,
                       written_value));
      end
      prior = value;
    end
    wait_idle("reset sweep", 20_000);
    reg_write(LANE_ENABLE, all_lanes);
  endtask

  // Core reset at each beat position of a treelet with a header look-alike (spec 9)
  task automatic reset_beat_sweep();
    treelet      lookalike;
    int          beats;
    int          waited;
    logic [40:0] fake_node_base;
    logic [40:0] fake_leaf_base;
    fake_node_base = {9'h1a5, 32'h3f9a_bc80};
    fake_leaf_base = {9'h0c3, 32'h4012_3400};
    beats = 25;
    for (int position = -4; position < beats; position++) begin
      lookalike = generator::header_lookalike(fake_node_base, fake_leaf_base);
      send(lookalike);
      if (position < 0) begin
        core_cycles(position + 4);
      end else begin
        waited = 0;
        while (!(scoreboard_pkg::last_accepted_id == lookalike.id && scoreboard_pkg::last_accepted_index >= position)) begin
          @(posedge core_clk);
          waited++;
          if (waited > 2000) begin
            fail($sformatf("beat %0d of the look-alike treelet never accepted", position));
            break;
          end
        end
      end
      pulse_core_reset(core_reset_cycles, 1'b0);
      send(generator::small_good(3));
      wait_idle("beat sweep", 20_000);
    end
  endtask

  // One node record and one leaf block at the given record addresses
  function automatic treelet single_record(input logic [40:0] node_base, input logic [40:0] leaf_base);
    int        counts [$];
    geometry_t geometry [$];
    int        delta [$];
    treelet    t;
    counts   = '{1, 1};
    geometry = '{GEOMETRY_STRIP, GEOMETRY_STRIP};
    delta    = '{DELTA_NARROW, DELTA_NARROW};
    t = generator::chain_stream(counts, geometry, delta);
    t.label = "single record";
    generator::place_at(t, node_base, leaf_base);
    generator::build_beats(t);
    return t;
  endfunction

  // Until no lane holds a treelet
  task automatic wait_lanes_empty(input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    value = all_lanes;
    while ((value & all_lanes) != 0 && polls < 100) begin
      reg_read(STATUS, value);
      polls++;
    end
    if ((value & all_lanes) != 0) begin
      fail($sformatf("%s: STATUS 0x%0h, lanes still busy", what, value));
    end
  endtask

  // The staging FIFO tells whether a stored record follows the previous
  // stored record of its lane and kind. A core reset must clear that state:
  // records that would have followed the records stored before the reset are
  // stored first after it, with L2 stalled so that they pass through the FIFO.
  // The first record after the reset bypasses the FIFO, so the lane that
  // starts changes between the two rounds.
  task automatic reset_follow_state(input int round, input int first_lane);
    logic [40:0] node_base [2];
    logic [40:0] leaf_base [2];
    int          lane;
    treelet      t;
    phase = $sformatf("follow state across a core reset, round %0d", round);
    for (int l = 0; l < 2; l++) begin
      node_base[l] = 41'h0_5000_0000 + 41'(round * 'h100 + l * 'h40);
      leaf_base[l] = node_base[l] + 41'h20;
    end

    // Two treelets per lane, stored behind the first record
    stall_expected = 1'b1;
    u_l2.set_mode(READY_NEVER);
    for (int l = 0; l < 2; l++) begin
      reg_write(LANE_ENABLE, 32'h1 << l);
      for (int i = 0; i < 2; i++) begin
        t = single_record(node_base[l] + 41'(i), leaf_base[l] + 41'(i));
        send(t);
      end
      while (!t.started) begin
        @(posedge core_clk);
      end
    end
    wait_lanes_empty(phase);
    pulse_core_reset(core_reset_cycles, 1'b1);

    // The records that follow, one lane at a time
    for (int k = 0; k < 2; k++) begin
      lane = (first_lane + k) % 2;
      reg_write(LANE_ENABLE, 32'h1 << lane);
      t = single_record(node_base[lane] + 41'd2, leaf_base[lane] + 41'd2);
      send(t);
      while (!t.started) begin
        @(posedge core_clk);
      end
      wait_lanes_empty(phase);
    end
    reg_write(LANE_ENABLE, all_lanes);
    u_l2.set_mode(READY_ALWAYS);
    stall_expected = 1'b0;
    wait_idle(phase, 20_000);
  endtask

  // Register values after a reset of both pins from a random state
  task automatic reset_values(input string what);
    reg_expect(LANE_COUNT, 32'(lanes), {what, ": LANE_COUNT"});
    reg_expect(LANE_ENABLE, all_lanes, {what, ": LANE_ENABLE"});
    reg_expect(BLOCK_FORMAT, 32'h1, {what, ": BLOCK_FORMAT"});
    reg_expect(STATUS, 32'h2_0000, {what, ": STATUS"});
    reg_expect(TREELET_COUNT, 32'h0, {what, ": TREELET_COUNT"});
    reg_expect(NODE_COUNT, 32'h0, {what, ": NODE_COUNT"});
    reg_expect(BLOCK_COUNT, 32'h0, {what, ": BLOCK_COUNT"});
    reg_expect(ERROR_COUNT, 32'h0, {what, ": ERROR_COUNT"});
    reg_expect(STALL_COUNT, 32'h0, {what, ": STALL_COUNT"});
  endtask

  // Random registers, counts and traffic, then both resets at their minimum
  task automatic resets_from_random_state();
    logic [31:0] value;
    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("both resets from a random state, round %0d", round);
      value = random32() & all_lanes;
      reg_write(LANE_ENABLE, (value == 0) ? all_lanes : value);
      set_format(3'(random_range(0, 7)));
      stall_expected = 1'b1;
      u_l2.ready_percent = random_range(20, 80);
      u_l2.set_mode(READY_RANDOM);
      for (int i = 0; i < 6; i++) begin
        send(chance(20) ? generator::bad_node(random_range(0, 9)) : generator::random_mix());
      end
      core_cycles(random_range(100, 900));
      pulse_both_resets();
      u_l2.set_mode(READY_ALWAYS);
      stall_expected = 1'b0;
      reset_values(phase);
      send(generator::small_good(random_range(1, 3)));
      wait_idle(phase, 20_000);
    end
  endtask

  // Core edges from the reg_clk edge that raises reg_req to the end of an
  // undisturbed access, with the host's release
  task automatic handshake_span(input bit write, output int span);
    logic [31:0]     unused;
    bit              completed;
    longint unsigned start;
    fork
      u_host.access(write, write ? BLOCK_FORMAT : STALL_COUNT, {29'b0, block_format}, unused, completed);
      begin
        @(posedge reg_clk);
        start = core_cycle;
      end
    join
    span = int'(core_cycle - start);
  endtask

  // A core reset, alone or with the register reset, that falls in the given
  // core_clk cycle of a read of STALL_COUNT or of a write of BLOCK_FORMAT.
  // A read holds a large count, which differs from the reset value 0 in
  // many bits, and must return that count or the count since the reset,
  // which is 0 here because l2_ready stays high (interface 5). A written
  // BLOCK_FORMAT must read back as its reset value or the written value.
  // Traffic is in flight at the reset and the other registers hold random
  // values.
  task automatic handshake_reset(input bit write, input bit both, input int offset);
    logic [31:0] count;
    logic [31:0] written_value;
    logic [31:0] value;
    logic [31:0] enables;
    bit          completed;
    int          target;
    string       what;
    what = $sformatf("%s reset in core_clk cycle %0d of a %s", both ? "both" : "core", offset,
                     write ? "BLOCK_FORMAT write" : "STALL_COUNT read");
    phase = what;

    // Random start state
    enables = random32() & all_lanes;
    reg_write(LANE_ENABLE, (enables == 0) ? all_lanes : enables);
    set_format(3'(random_range(0, 7)));
    count = '0;
    if (!write) begin
      stall_expected = 1'b1;
      u_l2.set_mode(READY_NEVER);
      send(generator::small_good(1));
      target = random_range(256, 511);
      while (u_l2.stall_cycles < longint'(target)) begin
        core_cycles(8);
      end
      u_l2.set_mode(READY_ALWAYS);
      stall_expected = 1'b0;
      wait_idle(what, 20_000);
      count = 32'(u_l2.stall_cycles);
    end
    for (int i = 0; i < 2; i++) begin
      send(generator::reference_mix(random_range(4, 12)));
    end
    if (write) begin
      // Every header arrives before the write, so no treelet meets the new format
      while (!u_bu.idle()) begin
        core_cycles(1);
      end
    end else begin
      core_cycles(random_range(0, 60));
    end

    // The access, and the reset in the chosen cycle
    do begin
      written_value = {29'b0, 3'(random_range(0, 7))};
    end while (written_value == 32'h1 || written_value == {29'b0, block_format});
    u_host.check_latency = 1'b0;
    fork
      u_host.access(write, write ? BLOCK_FORMAT : STALL_COUNT, written_value, value, completed);
      begin
        @(posedge reg_clk);
        core_cycles(offset);
        if (both) begin
          @(posedge core_clk);
          #(DRIVE_DELAY_NS);
          resets_together();
        end else begin
          pulse_core_reset(core_reset_cycles, 1'b1);
        end
      end
    join
    u_host.check_latency = 1'b1;
    if (!write && completed && value !== count && value !== 32'h0) begin
      fail($sformatf("%s: read 0x%08h, allowed 0x%08h before the reset and 0x00000000 after it", what, value, count));
    end
    if (write) begin
      reg_read(BLOCK_FORMAT, value);
      if (value !== 32'h1 && value !== written_value) begin
        fail($sformatf("%s: BLOCK_FORMAT reads 0x%0h, allowed 0x1 and the written 0x%0h", what, value, written_value));
      end
      block_format = value[2:0];
      scoreboard_pkg::format_known(value[2:0]);
    end
    send(generator::small_good(random_range(1, 3)));
    wait_idle(what, 20_000);
  endtask

  // Each core_clk cycle of a read and of a write, from the request to the
  // end of the release, and a few cycles beyond
  task automatic handshake_reset_sweep(input bit both);
    int span;
    for (int write = 0; write < 2; write++) begin
      handshake_span(write[0], span);
      note($sformatf("%s reset over a %s of %0d core_clk cycles, %0d offsets", both ? "both" : "core",
                     write ? "write" : "read", span, span + 8));
      for (int offset = 0; offset < span + 8; offset++) begin
        handshake_reset(write[0], both, offset);
      end
    end
    set_format(3'b001);
    reg_write(LANE_ENABLE, all_lanes);
  endtask

  task automatic test_resets();
    reset_follow_state(0, 0);
    reset_follow_state(1, 1);
    reset_mid_traffic(0);
    reset_mid_traffic(1);
    reset_mid_traffic(2);
    reset_sweep(0);
    reset_sweep(1);
    reset_sweep(2);
    reset_beat_sweep();
    resets_from_random_state();
    handshake_reset_sweep(1'b0);
    handshake_reset_sweep(1'b1);
    clear_counters();
    for (int i = 0; i < 4; i++) begin
      send(generator::reference_mix(8));
    end
    wait_idle("after resets", 50_000);
    check_counters("after resets", 1'b1);
  endtask

  // ==========================================================================
  // Test: malformed treelets
  // ==========================================================================

  task automatic malformed_pair(input treelet bad, input bit stream_fault);
    logic [31:0] value;
    send(bad);
    if (stream_fault) begin
      wait_idle(bad.label, 10_000);
      reg_read(STATUS, value);
      if (!value[17]) begin
        fail($sformatf("%s: STATUS bit 17 low while the input waits for a header", bad.describe()));
      end
    end
    send(generator::reference_mix(8));
    wait_idle(bad.label, 20_000);
    reg_expect(ERROR_COUNT, scoreboard_pkg::errors_expected, {bad.label, ": ERROR_COUNT"});
    if (stream_fault) begin
      reg_read(STATUS, value);
      if (value[17]) begin
        fail($sformatf("%s: STATUS bit 17 high after a good treelet", bad.describe()));
      end
    end
  endtask

  task automatic test_malformed();
    malformed_pair(generator::bad_counts(0, 0), 1'b0);
    malformed_pair(generator::bad_counts(0, 4), 1'b0);
    malformed_pair(generator::bad_counts(0, 5), 1'b0);
    malformed_pair(generator::bad_counts(1, 10), 1'b0);
    malformed_pair(generator::bad_counts(33, 1), 1'b0);
    malformed_pair(generator::bad_counts(1, 129), 1'b0);
    malformed_pair(generator::bad_counts(32, 129), 1'b0);
    for (int fault = 0; fault < 10; fault++) begin
      malformed_pair(generator::bad_node(fault), 1'b0);
    end
    for (int fault = 0; fault < 5; fault++) begin
      malformed_pair(generator::bad_stream(fault), 1'b1);
    end

    // Two faults back to back, and a fault in a busy stream
    send(generator::bad_node(2));
    send(generator::bad_stream(0));
    for (int i = 0; i < 6; i++) begin
      send(generator::random_mix());
      if (i == 2) begin
        send(generator::bad_node(0));
      end
    end
    wait_idle("busy malformed", 50_000);
    check_counters("malformed", 1'b1);
  endtask

  // ==========================================================================
  // Test: leaf split and block format
  // ==========================================================================

  // Leaf of the given size at the given slot of block 0, after links
  function automatic treelet slot_case(input int slot, input int size, input bit wide);
    int        counts [$];
    geometry_t geometry [$];
    int        delta [$];
    int        entries;
    treelet    t;
    entries = (slot < 7) ? slot + 2 : 8;
    for (int e = 0; e < entries; e++) begin
      counts.push_back(e < slot ? 0 : (e == slot ? size : random_range(1, 4)));
      geometry.push_back(wide ? GEOMETRY_UNSHARED : GEOMETRY_STRIP);
      delta.push_back(wide ? DELTA_WIDE : DELTA_MIXED);
    end
    t = generator::chain_stream(counts, geometry, delta);
    t.label = $sformatf("%0d-triangle %s leaf at slot %0d", size, wide ? "unshared wide" : "strip", slot);
    return t;
  endfunction

  // Every combination of per-axis delta widths with sharing off and on,
  // then each minimum width code over widths that the deltas need (spec 8.1)
  task automatic delta_width_sweep();
    logic [5:0] codes [$];
    for (int format = 0; format < 2; format++) begin
      set_format(format[2:0]);
      for (int half = 0; half < 2; half++) begin
        codes.delete();
        for (int k = 0; k < 32; k++) begin
          codes.push_back(6'(32 * half + k));
        end
        codes.shuffle();
        send(generator::delta_widths(codes));
      end
      wait_idle("delta widths", 20_000);
    end
    for (int minimum = 1; minimum < 4; minimum++) begin
      set_format({minimum[1:0], 1'b1});
      codes.delete();
      for (int k = 0; k < 16; k++) begin
        codes.push_back(6'(random_range(0, 63)));
      end
      send(generator::delta_widths(codes));
      wait_idle("delta widths over a minimum", 20_000);
    end
    set_format(3'b001);
  endtask

  task automatic test_leaf_split();
    treelet    t;
    treelet    carrier;
    int        counts [$];
    geometry_t geometry [$];
    int        delta [$];
    longint    latency;

    // Sizes 1 to 4 at each slot
    for (int pass = 0; pass < 2; pass++) begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int size = 1; size <= 4; size++) begin
          send(slot_case(slot, size, pass == 1));
        end
      end
    end

    // Twelve vertices with 32-bit deltas, twice in a row
    counts   = '{4, 4, 4};
    geometry = '{GEOMETRY_UNSHARED, GEOMETRY_UNSHARED, GEOMETRY_UNSHARED};
    delta    = '{DELTA_WIDE, DELTA_WIDE, DELTA_WIDE};
    t = generator::chain_stream(counts, geometry, delta);
    t.label = "twelve-vertex leaves";
    send(t);
    wait_idle("leaf slots", 60_000);

    // Sharing off and every minimum width code
    for (int format = 0; format < 8; format++) begin
      set_format(format[2:0]);
      for (int i = 0; i < 3; i++) begin
        send(generator::reference_mix(random_range(8, 14)));
      end
      send(slot_case(random_range(0, 7), random_range(1, 4), format % 2 == 0));
      wait_idle("block format", 40_000);
    end

    delta_width_sweep();

    // A format write while a treelet streams keeps the treelet's own format
    set_format(3'b001);
    carrier = generator::reference_mix(24);
    send(carrier);
    while (!(scoreboard_pkg::last_accepted_id == carrier.id && scoreboard_pkg::last_accepted_index >= 3)) begin
      @(posedge core_clk);
    end
    u_bu.pause = 1'b1;
    set_format(3'b110);
    u_bu.pause = 1'b0;
    send(generator::reference_mix(10));
    wait_idle("format change", 40_000);
    set_format(3'b001);

    // One-triangle leaf that moves to the next block, on an idle encoder
    counts   = '{0, 0, 0, 0, 0, 0, 0, 1};
    geometry = '{GEOMETRY_STRIP, GEOMETRY_STRIP, GEOMETRY_STRIP, GEOMETRY_STRIP, GEOMETRY_STRIP, GEOMETRY_STRIP,
                 GEOMETRY_STRIP, GEOMETRY_STRIP};
    delta    = '{DELTA_WIDE, DELTA_WIDE, DELTA_WIDE, DELTA_WIDE, DELTA_WIDE, DELTA_WIDE, DELTA_WIDE, DELTA_WIDE};
    t = generator::chain_stream(counts, geometry, delta);
    t.label = "one triangle at a block end";
    send(t);
    wait_idle("block end", 10_000);
    if (scoreboard_pkg::written_cycle.exists(t.leaf_base + 41'd1)) begin
      latency = longint'(scoreboard_pkg::written_cycle[t.leaf_base + 41'd1]) - longint'(t.last_cycle);
      figure("one_triangle_block_end_cycles", $sformatf("%0d", latency));
    end else begin
      fail("one-triangle leaf at slot 7 did not move to leaf block 1");
    end
    check_counters("leaf split", 1'b0);
  endtask

  // ==========================================================================
  // Test: addresses and links
  // ==========================================================================

  function automatic treelet at_address(input int b, input logic [40:0] node_base, input logic [40:0] leaf_base,
                                        input int link_percent, input string label);
    treelet t;
    t = new();
    t.label = label;
    generator::shape_random(t, b);
    generator::mix_externals(t, link_percent);
    generator::place_at(t, node_base, leaf_base);
    generator::complete(t, 1'b1);
    return t;
  endfunction

  // Links on both sides of several nodes
  function automatic treelet twin_links(input int b, input logic [40:0] node_base, input logic [40:0] leaf_base);
    treelet t;
    int     node;
    int     e0;
    int     e1;
    t = new();
    t.label = "links on both sides";
    generator::shape_random(t, b);
    generator::mix_externals(t, 0);
    for (int e = 0; e < t.external_node.size(); e++) begin
      node = t.external_node[e];
      e0 = t.external_index(node, 0);
      e1 = t.external_index(node, 1);
      if (e0 >= 0 && e1 >= 0 && chance(70)) begin
        t.external_link[e0] = 1'b1;
        t.external_link[e1] = 1'b1;
      end
    end
    generator::place_at(t, node_base, leaf_base);
    generator::complete(t, 1'b1);
    return t;
  endfunction

  task automatic test_addresses_links();
    logic [40:0] top;
    logic [40:0] base;
    top = '1;

    // Above 2^36 bytes, and regions across 2^32, 2^36 and 2^40 bytes
    base = 41'h0_2000_0000;
    send(at_address(20, base + 41'h1000, base + 41'h1040, 12, "above 2^36"));
    send(at_address(16, 41'h0_0200_0000 - 41'd8, 41'h0_0200_0000 + 41'h40, 12, "records across 2^32"));
    send(at_address(16, base - 41'h100, base - 41'd3, 12, "leaf blocks across 2^36"));
    send(at_address(24, 41'h2_0000_0000 - 41'd10, 41'h2_0000_0000 - 41'h80, 12, "records across 2^40"));
    send(at_address(24, 41'h100_0000_0000, 41'h100_0000_0100, 12, "above 2^47"));

    // Near the top of the 48-bit space
    send(at_address(32, top - 41'd39, top - 41'd39 - 41'h100_0000, 12, "records at the top"));
    send(at_address(32, top - 41'h200_0000, top - 41'd119, 12, "leaf blocks at the top"));

    // Leaf base offsets near the signed 32-bit limits
    send(at_address(12, 41'h0_4000_0000, 41'h0_4000_0000 + 41'h0_1000_0000 - 41'd40, 12, "leaf base far above"));
    send(at_address(12, 41'h0_8000_0000, 41'h0_8000_0000 - 41'h0_1000_0000 + 41'd20, 12, "leaf base far below"));

    // Links: both children links, links only, mostly links
    send(twin_links(1, 41'h0_3000_0000, 41'h0_3000_0010));
    send(twin_links(5, 41'h0_3000_0100, 41'h0_3000_0120));
    send(twin_links(16, 41'h0_3000_0200, 41'h0_3000_0240));
    send(twin_links(32, 41'h0_3000_0400, 41'h0_3000_0480));
    send(at_address(6, 41'h0_3000_0600, 41'h0_3000_0640, 100, "links only"));
    send(at_address(20, 41'h0_3000_0700, 41'h0_3000_0740, 60, "mostly links"));
    send(at_address(32, 41'h0_3000_0800, 41'h0_3000_0880, 40, "many links"));
    wait_idle("addresses", 60_000);
    check_counters("addresses", 1'b0);
  endtask

  // ==========================================================================
  // Test: enclosure
  // ==========================================================================

  function automatic logic [191:0] make_box(input logic [31:0] low_x, input logic [31:0] low_y,
                                            input logic [31:0] low_z, input logic [31:0] high_x,
                                            input logic [31:0] high_y, input logic [31:0] high_z);
    return {high_z, high_y, high_x, low_z, low_y, low_x};
  endfunction

  task automatic test_enclosure();
    logic [31:0] tiny;
    logic [31:0] one;
    logic [31:0] half;
    logic [31:0] one_half;
    logic [31:0] quarter;
    tiny     = 32'h3280_0000;
    one      = 32'h3f80_0000;
    half     = 32'h3f00_0000;
    one_half = 32'h3fc0_0000;
    quarter  = 32'h3e80_0000;

    // Origin 2^-26 and a child minimum of 1.0, on each axis (spec 7.3)
    send(generator::two_boxes(make_box(tiny, half, half, one_half, one, one), make_box(one, half, half, one_half, one, one),
                   "origin 2^-26, minimum 1.0 on x"));
    send(generator::two_boxes(make_box(half, tiny, half, one, one_half, one), make_box(half, one, half, one, one_half, one),
                   "origin 2^-26, minimum 1.0 on y"));
    send(generator::two_boxes(make_box(half, half, tiny, one, one, one_half), make_box(half, half, one, one, one, one_half),
                   "origin 2^-26, minimum 1.0 on z"));

    // Mirror: origin -2^-26 and a child maximum of 1.0
    send(generator::two_boxes(make_box(tiny | 32'h8000_0000, 0, 0, half, quarter, quarter),
                   make_box(quarter, 0, 0, one, quarter, quarter), "origin -2^-26, maximum 1.0"));

    // Wide gaps, zeros and denormals
    send(generator::two_boxes(make_box(32'h0d80_0000, 32'h8000_0000, 32'h0000_0001, 32'h4980_0000, 32'h0000_0000, 32'h0000_0003),
                   make_box(32'h4980_0000, 32'h0000_0000, 32'h0000_0002, 32'h4980_0001, 32'h0000_0000, 32'h007f_ffff),
                   "gap 2^-100 to 2^20"));
    send(generator::two_boxes(make_box(32'hce80_0000, 32'hbf80_0000, 32'h8000_0000, 32'hbf80_0000, 32'h3f80_0000, 32'h0000_0000),
                   make_box(32'hbf80_0000, 32'hbf80_0001, 32'h8000_0000, 32'hbf7f_ffff, 32'h3f80_0000, 32'h8000_0000),
                   "negative"));
    send(generator::two_boxes(make_box(32'h7e00_0000, 32'h7e7f_ffff, 32'hfe7f_ffff, 32'h7e7f_ffff, 32'h7e7f_ffff, 32'h7e7f_ffff),
                   make_box(32'h7e7f_fffe, 32'h7e7f_ffff, 32'h3f80_0000, 32'h7e7f_ffff, 32'h7e7f_ffff, 32'h7e7f_ffff),
                   "largest exponent"));

    // Random origin and child pairs with exponent gaps up to 40
    for (int i = 0; i < 48; i++) begin
      send(generator::enclosure_random(random_range(0, 40)));
    end

    // Union compares decided by low fraction bits, every sign mix on each
    // axis twice, so that consecutive treelets reach both lanes
    for (int i = 0; i < 54; i++) begin
      send(generator::union_low_bits(random_range(7, 20), i % 27));
    end
    wait_idle("enclosure", 60_000);
    check_counters("enclosure", 1'b0);
  endtask

  // ==========================================================================
  // Test: lane enables and the register map
  // ==========================================================================

  // Lanes busy outside the allowed set
  task automatic watch_lanes(input logic [31:0] allowed, input int polls, input string phase);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      reg_read(STATUS, value);
      if ((value & all_lanes & ~allowed) != 0) begin
        fail($sformatf("%s: STATUS 0x%0h shows a lane outside 0x%0h busy", phase, value, allowed));
      end
    end
  endtask

  // A large treelet on the given lane alone, then with every lane enabled
  // a second one, which must take the next lane while both are busy
  task automatic round_robin(input int first_lane);
    treelet      first;
    treelet      second;
    logic [31:0] value;
    int          next_lane;
    next_lane = (first_lane + 1) % lanes;
    phase = $sformatf("round robin after lane %0d", first_lane);
    reg_write(LANE_ENABLE, 32'h1 << first_lane);
    first = generator::unshared_full();
    send(first);
    while (!first.started) begin
      @(posedge core_clk);
    end
    reg_write(LANE_ENABLE, all_lanes);
    second = generator::unshared_full();
    send(second);
    while (!second.started) begin
      @(posedge core_clk);
    end
    reg_read(STATUS, value);
    if (!value[next_lane]) begin
      fail($sformatf("%s: STATUS 0x%0h, lane %0d idle while the second treelet streams in", phase, value, next_lane));
    end
    wait_idle(phase, 40_000);
  endtask

  // Format hold (interface, section 5)

  // One node whose child 0 is a strip leaf of two triangles that share two
  // vertices and whose child 1 is a link. The leaf holds V = 4 vertices with
  // sharing and 6 without.
  function automatic treelet format_probe(input string label);
    int        counts [$];
    geometry_t geometry [$];
    int        delta [$];
    treelet    t;
    counts   = '{2, 0};
    geometry = '{GEOMETRY_STRIP, GEOMETRY_STRIP};
    delta    = '{DELTA_NARROW, DELTA_NARROW};
    t = generator::chain_stream(counts, geometry, delta);
    t.label = label;
    return t;
  endfunction

  // Vertex count of the first leaf in leaf block 0, or 0 without it
  function automatic int probe_vertices(input treelet t);
    logic [1023:0] block;
    logic [127:0]  header;
    if (!t.received.exists(t.leaf_base)) begin
      return 0;
    end
    block = t.received[t.leaf_base];
    for (int slot = 0; slot < 8; slot++) begin
      header = block[128*slot +: 128];
      if (header == '0) begin
        break;
      end
      if (!header[0]) begin
        return int'(header[6:3]) + 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_probe(input treelet t, input logic [2:0] format, input longint unsigned access_edge,
                                      input string what);
    int expected;
    int observed;
    expected = format[0] ? 4 : 6;
    observed = probe_vertices(t);
    if (t.format !== format) begin
      fail($sformatf("bench: format hold, %s: the scoreboard expects format 0x%0h of %s, the case 0x%0h", what,
                     t.format, t.describe(), format));
    end
    if (observed == 0) begin
      fail($sformatf("format hold, %s: %s wrote no leaf in leaf block 0", what, t.describe()));
    end else if (observed != expected) begin
      fail($sformatf({"format hold, %s: %s, header moved on bu_ at cycle %0d, access edge of the BLOCK_FORMAT ",
                      "write at cycle %0d: expected format 0x%0h, V = %0d (leaf header bits [6:3] = %0d), observed ",
                      "V = %0d (bits [6:3] = %0d) as formed with vertex sharing %s"}, what, t.describe(),
                     t.header_cycle, access_edge, format, expected, expected - 1, observed, observed - 1,
                     (observed == 4) ? "on" : "off"));
    end
  endfunction

  // A stall without a break from the edge before the access edge to now
  // means that the header in the skid was steered after the access edge.
  task automatic check_stalled_across(input longint unsigned access_edge, input string what);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    if (longint'(u_bu.stopped_cycles) < longint'(core_cycle) - longint'(access_edge) + 1) begin
      fail($sformatf("bench: format hold, %s: bu_ready high within the %0d cycles since the access edge at cycle %0d",
                     what, core_cycle - access_edge, access_edge));
    end
  endtask

  // The header waits in the skid with every lane disabled
  task automatic format_hold_no_lane(input logic [2:0] from_format, input logic [2:0] to_format);
    treelet waiting;
    treelet later;
    string  what;
    what  = $sformatf("no lane enabled, BLOCK_FORMAT 0x%0h to 0x%0h", from_format, to_format);
    phase = {"format hold, ", what};
    reg_write(LANE_ENABLE, 32'h0);
    set_format(from_format);
    waiting = format_probe("waits with no lane");
    send(waiting);
    while (!waiting.started) begin
      @(posedge core_clk);
    end
    wait_stopped(phase, 8, 2_000);
    core_cycles(50);
    set_format(to_format);
    check_stalled_across(format_access_edge, what);
    reg_write(LANE_ENABLE, all_lanes);
    later = format_probe("sent after the write");
    send(later);
    wait_idle(phase, 20_000);
    check_probe(waiting, from_format, format_access_edge, what);
    check_probe(later, to_format, format_access_edge, what);
  endtask

  // One large and one small treelet per lane fill every slot ahead of the
  // header, with every lane enabled and L2 ready
  task automatic format_hold_slots_busy(input logic [2:0] from_format, input logic [2:0] to_format);
    treelet waiting;
    treelet later;
    string  what;
    what  = $sformatf("every slot busy, BLOCK_FORMAT 0x%0h to 0x%0h", from_format, to_format);
    phase = {"format hold, ", what};
    reg_write(LANE_ENABLE, all_lanes);
    set_format(from_format);
    for (int lane = 0; lane < lanes; lane++) begin
      send(generator::unshared_full());
    end
    for (int lane = 0; lane < lanes; lane++) begin
      send(format_probe("slot filler"));
    end
    waiting = format_probe("waits for a slot");
    send(waiting);
    while (!waiting.started) begin
      @(posedge core_clk);
    end
    wait_stopped(phase, 8, 2_000);
    set_format(to_format);
    check_stalled_across(format_access_edge, what);
    later = format_probe("sent after the write");
    send(later);
    wait_idle(phase, 40_000);
    check_probe(waiting, from_format, format_access_edge, what);
    check_probe(later, to_format, format_access_edge, what);
  endtask

  // Header steered at once, write while the treelet streams in
  task automatic format_hold_streaming(input logic [2:0] from_format, input logic [2:0] to_format);
    treelet streaming;
    treelet later;
    string  what;
    what  = $sformatf("write while a treelet streams in, BLOCK_FORMAT 0x%0h to 0x%0h", from_format, to_format);
    phase = {"format hold, ", what};
    reg_write(LANE_ENABLE, all_lanes);
    set_format(from_format);
    u_bu.valid_percent = 40;
    streaming = generator::reference_mix(24);
    send(streaming);
    while (!streaming.started) begin
      @(posedge core_clk);
    end
    set_format(to_format);
    u_bu.valid_percent = 100;
    later = format_probe("sent after the write");
    send(later);
    wait_idle(phase, 20_000);
    if (format_access_edge >= streaming.last_cycle) begin
      fail($sformatf("bench: format hold, %s: access edge at cycle %0d after the last beat at cycle %0d", what,
                     format_access_edge, streaming.last_cycle));
    end
    if (streaming.format !== from_format) begin
      fail($sformatf("bench: format hold, %s: the scoreboard expects format 0x%0h of %s", what, streaming.format,
                     streaming.describe()));
    end
    check_probe(later, to_format, format_access_edge, what);
  endtask

  // Header moved from one edge before to two edges after the access edge.
  // Up to the access edge itself it keeps the old format.
  task automatic format_hold_boundary(input logic [2:0] from_format, input logic [2:0] to_format);
    treelet          t;
    longint unsigned access_edge;
    string           what;
    reg_write(LANE_ENABLE, all_lanes);
    for (int offset = -1; offset <= 2; offset++) begin
      what  = $sformatf("header at access edge %0s%0d, BLOCK_FORMAT 0x%0h to 0x%0h", (offset < 0) ? "" : "+", offset,
                        from_format, to_format);
      phase = {"format hold, ", what};
      set_format(from_format);
      t = format_probe("placed at the access edge");
      u_bu.pause = 1'b1;
      send(t);
      fork
        set_format(to_format);
        begin
          // The driver raises bu_valid at the edge after the one that sees
          // the pause end, and the beat moves at the edge after that.
          wait (reg_req === 1'b1);
          next_access_edge(access_edge);
          while (longint'(core_cycle) < longint'(access_edge) + longint'(offset) - 2) begin
            @(posedge core_clk);
          end
          #(DRIVE_DELAY_NS);
          u_bu.pause = 1'b0;
        end
      join
      wait_idle(phase, 20_000);
      if (t.header_cycle != access_edge + longint'(offset)) begin
        fail($sformatf("bench: format hold, %s: header moved at cycle %0d, access edge at cycle %0d", what,
                       t.header_cycle, access_edge));
      end
      check_probe(t, (offset <= 0) ? from_format : to_format, access_edge, what);
    end
  endtask

  task automatic test_format_hold();
    format_hold_no_lane(3'b000, 3'b001);
    format_hold_no_lane(3'b001, 3'b000);
    format_hold_slots_busy(3'b100, 3'b011);
    format_hold_slots_busy(3'b011, 3'b100);
    format_hold_streaming(3'b001, 3'b110);
    format_hold_boundary(3'b000, 3'b001);
    format_hold_boundary(3'b001, 3'b000);
    set_format(3'b001);
    reg_write(LANE_ENABLE, all_lanes);
  endtask

  task automatic test_lane_enables();
    treelet          big;
    logic [31:0]     value;
    longint unsigned accepted_before;

    // Register map at reset, read-only and unnamed addresses. The input
    // hunts for a header after reset (interface 4.2).
    reg_expect(STATUS, 32'h2_0000, "STATUS at reset");
    reg_expect(LANE_ENABLE, all_lanes, "LANE_ENABLE at reset");
    reg_expect(BLOCK_FORMAT, 32'h1, "BLOCK_FORMAT at reset");
    reg_expect(STALL_COUNT, 32'h0, "STALL_COUNT at reset");
    reg_write(LANE_COUNT, 32'h0);
    reg_expect(LANE_COUNT, 32'(lanes), "LANE_COUNT after a write");
    reg_write(STATUS, 32'hffff_ffff);
    reg_write(10'h009, 32'h1234_5678);
    reg_expect(10'h009, 32'h0, "unnamed address 0x009");
    reg_write(10'h3ff, 32'hffff_ffff);
    reg_expect(10'h3ff, 32'h0, "unnamed address 0x3ff");
    reg_write(LANE_ENABLE, 32'hffff_fff0 | (all_lanes & 32'h3));
    reg_expect(LANE_ENABLE, all_lanes & 32'h3, "LANE_ENABLE upper bits");
    reg_write(BLOCK_FORMAT, 32'hffff_fffb);
    reg_expect(BLOCK_FORMAT, 32'h3, "BLOCK_FORMAT upper bits");
    reg_write(BLOCK_FORMAT, 32'h1);
    reg_write(LANE_ENABLE, all_lanes);

    // One lane at a time: only that lane may show busy
    for (int lane = 0; lane < lanes; lane++) begin
      reg_write(LANE_ENABLE, 32'h1 << lane);
      for (int i = 0; i < 3; i++) begin
        send(generator::reference_mix(random_range(8, 20)));
      end
      watch_lanes(32'h1 << lane, 6, $sformatf("lane %0d alone", lane));
      wait_idle("one lane", 40_000);
    end

    // Round robin from the lane after the lane chosen last (spec 4)
    round_robin(0);
    round_robin(lanes - 1);

    // Enable changes during traffic
    reg_write(LANE_ENABLE, all_lanes);
    for (int i = 0; i < 24; i++) begin
      send(generator::random_mix());
    end
    for (int i = 0; i < 10; i++) begin
      core_cycles(random_range(50, 200));
      value = random32() & all_lanes;
      if (value == 0) begin
        value = 32'h1;
      end
      reg_write(LANE_ENABLE, value);
    end
    reg_write(LANE_ENABLE, all_lanes);
    wait_idle("enable changes", 100_000);

    // A lane disabled while its treelet streams in finishes that treelet
    reg_write(LANE_ENABLE, 32'h1);
    big = generator::reference_mix(32);
    send(big);
    while (!big.started) begin
      @(posedge core_clk);
    end
    u_bu.pause = 1'b1;
    reg_write(LANE_ENABLE, 32'h2);
    u_bu.pause = 1'b0;
    send(generator::reference_mix(12));
    send(generator::reference_mix(12));
    watch_lanes(32'h3, 4, "lane 0 disabled mid-treelet");
    wait_idle("disabled mid-treelet", 40_000);

    // Every lane disabled: bu_ready falls, nothing is lost, then traffic resumes
    reg_write(LANE_ENABLE, all_lanes);
    for (int i = 0; i < 16; i++) begin
      send(generator::random_mix());
    end
    core_cycles(150);
    stall_expected = 1'b1;
    reg_write(LANE_ENABLE, 32'h0);
    wait_stopped("all lanes disabled", 300, 40_000);
    accepted_before = scoreboard_pkg::beats_accepted;
    core_cycles(600);
    if (scoreboard_pkg::beats_accepted != accepted_before) begin
      fail($sformatf("%0d beats accepted with every lane disabled", scoreboard_pkg::beats_accepted - accepted_before));
    end
    reg_read(STATUS, value);
    if ((value & all_lanes) != 0) begin
      fail($sformatf("STATUS 0x%0h: a lane still busy long after every lane was disabled", value));
    end
    reg_write(LANE_ENABLE, all_lanes);
    stall_expected = 1'b0;
    wait_idle("re-enabled", 100_000);

    // Block format from the header's move
    test_format_hold();
    check_counters("lane enables", 1'b0);
  endtask

  // ==========================================================================
  // Test: unshared leaves
  // ==========================================================================

  // Treelets of 32 nodes with 32 unshared four-triangle leaves that all
  // split and one link, back to back with bu_valid and l2_ready high. The
  // rate runs from the ninth treelet's header to the last accepted beat, so
  // 108 treelets give the 100 that the window must cover.
  task automatic test_unshared_rate();
    int     count;
    real    rate;
    treelet t;
    if (!$value$plusargs("treelets=%d", count)) begin
      count = 108;
    end
    for (int i = 0; i < count; i++) begin
      t = generator::unshared_full();
      if (!generator::unshared_as_defined(t)) begin
        fail($sformatf("bench: %s is not a treelet of the unshared stream", t.describe()));
      end
      send(t);
    end
    wait_idle("unshared", 400_000);
    rate = scoreboard_pkg::input_rate(8);
    figure("unshared_input_beats_per_cycle", $sformatf("%.4f", rate));
    figure("unshared_lane_beats_per_cycle", $sformatf("%.4f", rate / real'(lanes)));
    check_counters("unshared", 1'b1);
  endtask

  // ==========================================================================
  // Test: mixed stress
  // ==========================================================================

  // Gaps in bu_valid, L2 patterns, formats, faults and odd boxes together
  task automatic test_stress();
    treelet t;
    int     pick;
    for (int round = 0; round < 8; round++) begin
      phase = $sformatf("stress round %0d", round);
      set_format(3'(random_range(0, 7)));
      u_bu.valid_percent = random_range(25, 100);
      case (random_range(0, 2))
        0: u_l2.set_mode(READY_ALWAYS);
        1: begin
          u_l2.ready_percent = random_range(40, 95);
          u_l2.set_mode(READY_RANDOM);
        end
        default: u_l2.set_mode(READY_BURSTS);
      endcase
      for (int i = 0; i < 12; i++) begin
        pick = random_range(0, 9);
        case (pick)
          0: t = generator::bad_node(random_range(0, 9));
          1: t = generator::bad_stream(random_range(0, 4));
          2: t = slot_case(random_range(0, 7), random_range(1, 4), random_range(0, 1) == 1);
          3: t = generator::enclosure_random(random_range(0, 40));
          4: t = generator::unshared_full();
          default: t = generator::reference_mix(random_range(1, 32));
        endcase
        send(t);
      end
      wait_idle(phase, 200_000);
    end
    u_bu.valid_percent = 100;
    u_l2.set_mode(READY_ALWAYS);
    check_counters("stress", 1'b1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int          seed;
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    u_host.trace = $test$plusargs("trace");
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = CORE_RESET_MINIMUM;
    end
    if (core_reset_cycles < CORE_RESET_MINIMUM) begin
      note($sformatf("core resets of %0d core_clk cycles, below the minimum of %0d", core_reset_cycles,
                     CORE_RESET_MINIMUM));
    end
    seed_random(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
    power_up();

    reg_read(LANE_COUNT, value);
    lanes = int'(value[3:0]);
    if (value[31:4] != 0 || lanes < 2 || lanes > 5) begin
      fail($sformatf("LANE_COUNT reads 0x%08h", value));
      lanes = 4;
    end
    all_lanes = (32'h1 << lanes) - 32'h1;

    case (test_name)
      "workload":        test_workload();
      "l2_backpressure": test_l2_backpressure();
      "resets":          test_resets();
      "handshake_resets": begin
        handshake_reset_sweep(1'b0);
        handshake_reset_sweep(1'b1);
      end
      "malformed":       test_malformed();
      "leaf_split":      test_leaf_split();
      "addresses_links": test_addresses_links();
      "enclosure":       test_enclosure();
      "format_hold":     test_format_hold();
      "lane_enables":    test_lane_enables();
      "unshared_rate":   test_unshared_rate();
      "stress":          test_stress();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
