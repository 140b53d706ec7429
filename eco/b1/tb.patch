--- a/tb/bvh_encoder_tb.sv
+++ b/tb/bvh_encoder_tb.sv
@@ -303,14 +303,17 @@
     u_l2.stall_cycles = 0;
   endtask
 
-  // At rest only: every counter against the bench's own count
+  // At rest only: every counter against the bench's own count. Each read
+  // clears its counter, so the bench's count starts again too.
   task automatic check_counters(input string phase, input bit check_stalls);
     reg_expect(TREELET_COUNT, scoreboard_pkg::treelets_counted, {phase, " TREELET_COUNT"});
     reg_expect(NODE_COUNT, scoreboard_pkg::nodes_written, {phase, " NODE_COUNT"});
     reg_expect(BLOCK_COUNT, scoreboard_pkg::blocks_written, {phase, " BLOCK_COUNT"});
     reg_expect(ERROR_COUNT, scoreboard_pkg::errors_expected, {phase, " ERROR_COUNT"});
+    scoreboard_pkg::clear_counts();
     if (check_stalls) begin
       reg_expect(STALL_COUNT, 32'(u_l2.stall_cycles), {phase, " STALL_COUNT"});
+      u_l2.stall_cycles = 0;
     end
   endtask
 
@@ -1064,6 +1067,7 @@
     send(generator::reference_mix(8));
     wait_idle(bad.label, 20_000);
     reg_expect(ERROR_COUNT, scoreboard_pkg::errors_expected, {bad.label, ": ERROR_COUNT"});
+    scoreboard_pkg::errors_expected = 0;
     if (stream_fault) begin
       reg_read(STATUS, value);
       if (value[17]) begin
@@ -1558,6 +1562,605 @@
   endtask
 
   // ==========================================================================
+  // Test: counters cleared by a read
+  // ==========================================================================
+
+  localparam int COUNTERS = 5;
+
+  // Counter i is at address TREELET_COUNT + i
+  function automatic logic [9:0] counter_address(input int counter);
+    return TREELET_COUNT + 10'(counter);
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    case (counter)
+      0:       return "TREELET_COUNT";
+      1:       return "NODE_COUNT";
+      2:       return "BLOCK_COUNT";
+      3:       return "ERROR_COUNT";
+      default: return "STALL_COUNT";
+    endcase
+  endfunction
+
+  // Events at the ports since the bench last restarted its count
+  function automatic longint unsigned own_count(input int counter);
+    case (counter)
+      0:       return longint'(scoreboard_pkg::treelets_counted);
+      1:       return longint'(scoreboard_pkg::nodes_written);
+      2:       return longint'(scoreboard_pkg::blocks_written);
+      3:       return longint'(scoreboard_pkg::errors_expected);
+      default: return u_l2.stall_cycles;
+    endcase
+  endfunction
+
+  function automatic void restart_count(input int counter);
+    case (counter)
+      0:       scoreboard_pkg::treelets_counted = 0;
+      1:       scoreboard_pkg::nodes_written = 0;
+      2:       scoreboard_pkg::blocks_written = 0;
+      3:       scoreboard_pkg::errors_expected = 0;
+      default: u_l2.stall_cycles = 0;
+    endcase
+  endfunction
+
+  function automatic treelet workload_pick();
+    case (random_range(0, 11))
+      0: return generator::bad_node(random_range(0, 9));
+      1: return generator::bad_stream(random_range(0, 4));
+      2: return generator::bad_counts(random_range(0, 1), random_range(129, 140));
+      default: return generator::random_mix();
+    endcase
+  endfunction
+
+  // Sustained traffic with back-pressure and errors while the host reads
+  // the counters in turn. The reads and a final read after the drain must
+  // add up to the events counted at the ports.
+  task automatic counter_sum();
+    longint unsigned sum [COUNTERS];
+    logic [31:0]     value;
+    bit              drained;
+    int              reads;
+    phase = "counter sums";
+    clear_counters();
+    foreach (sum[i]) begin
+      sum[i] = 0;
+    end
+    drained = 1'b0;
+    reads   = 0;
+    fork
+      begin
+        for (int i = 0; i < 96; i++) begin
+          if (i % 16 == 0) begin
+            u_bu.valid_percent = random_range(50, 100);
+            if (i % 32 == 0) begin
+              u_l2.ready_percent = random_range(40, 90);
+              u_l2.set_mode(READY_RANDOM);
+            end else begin
+              u_l2.set_mode(READY_BURSTS);
+            end
+          end
+          while (u_bu.queued() > 300) begin
+            core_cycles(16);
+          end
+          send(workload_pick());
+        end
+        wait_idle(phase, 300_000);
+        u_l2.set_mode(READY_ALWAYS);
+        u_bu.valid_percent = 100;
+        drained = 1'b1;
+      end
+      begin
+        for (int counter = 0; !drained; counter = (counter + 1) % COUNTERS) begin
+          reg_read(counter_address(counter), value);
+          sum[counter] += value;
+          reads++;
+        end
+      end
+    join
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      reg_read(counter_address(counter), value);
+      sum[counter] += value;
+      if (sum[counter] != own_count(counter)) begin
+        fail($sformatf("counter sums: the reads of %s add up to %0d, the ports counted %0d", counter_name(counter),
+                       sum[counter], own_count(counter)));
+      end
+      restart_count(counter);
+    end
+    note($sformatf("counter sums over %0d reads: %0d treelets, %0d node records, %0d leaf blocks, %0d errors, %0d stall cycles",
+                   reads + COUNTERS, sum[0], sum[1], sum[2], sum[3], sum[4]));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Events placed against the clearing edge
+  // --------------------------------------------------------------------------
+
+  // A trial reads or writes a counter once, from a core reset, and places
+  // the counter's event in a chosen core cycle, counted from the core_clk
+  // edge that follows the reg_clk edge before the request. The access's
+  // clearing edge then falls in the same cycle of every trial. Offset d
+  // places the event d cycles after the one counted at the clearing edge:
+  // offset 0 goes into the new value, and offsets below 0 into the word read.
+  localparam int  PREPARE_CYCLES   = 120;
+  localparam int  FIRST_OFFSET     = -6;
+  localparam int  OFFSETS          = 12;
+  localparam int  SEARCH_FIRST     = 8;
+  localparam int  SEARCH_LAST      = 40;
+  localparam int  NOT_PLACED       = -1;
+  localparam int  REQUEST_EDGES    = 5;
+  localparam real ACCESS_MARGIN_PS = 60.0;
+
+  longint unsigned trial_start = 0;
+  longint unsigned trial_state = 0;
+  realtime         last_core_edge = 0.0;
+  realtime         core_edge_gap = 0.0;
+  int              request_pattern [REQUEST_EDGES];
+  bit              request_pattern_set = 1'b0;
+
+  always @(posedge core_clk) begin
+    core_edge_gap  = $realtime - last_core_edge;
+    last_core_edge = $realtime;
+  end
+
+  // The host raises the request at the reg_clk edge after the one found
+  // here. The found edge and the four after it each lie at least
+  // ACCESS_MARGIN_PS from any core_clk edge and keep the first trial's
+  // count of core_clk edges before them, so the request reaches the core
+  // side in the same cycle of every trial.
+  task automatic wait_access_edge();
+    real core_ps;
+    real next_core_ps;
+    real position_ps;
+    real within_ps;
+    int  pattern [REQUEST_EDGES];
+    bit  clear;
+    for (int waited = 0; waited < 1000; waited++) begin
+      @(posedge reg_clk);
+      core_ps      = core_edge_gap * 1000.0;
+      next_core_ps = (last_core_edge + core_edge_gap - $realtime) * 1000.0;
+      clear        = core_ps > 0.0;
+      for (int k = 0; k < REQUEST_EDGES; k++) begin
+        position_ps = real'(k) * REG_PERIOD_NS * 1000.0 - next_core_ps;
+        pattern[k]  = int'($floor(position_ps / core_ps));
+        within_ps   = position_ps - real'(pattern[k]) * core_ps;
+        if (within_ps < ACCESS_MARGIN_PS || within_ps > core_ps - ACCESS_MARGIN_PS) begin
+          clear = 1'b0;
+        end
+      end
+      if (clear && !request_pattern_set) begin
+        request_pattern     = pattern;
+        request_pattern_set = 1'b1;
+      end
+      if (clear && pattern == request_pattern) begin
+        #(DRIVE_DELAY_NS);
+        return;
+      end
+    end
+    fail($sformatf("%s: none of 1000 reg_clk edges keeps clear of the core_clk edges", phase));
+  endtask
+
+  // Just after the given core_clk edge of the trial, where the bench drives
+  task automatic trial_edge(input int cycle);
+    if (core_cycle - trial_start > longint'(cycle)) begin
+      fail($sformatf("%s: bench is past cycle %0d of the trial", phase, cycle));
+      return;
+    end
+    while (core_cycle - trial_start < longint'(cycle)) begin
+      @(posedge core_clk);
+      #(DRIVE_DELAY_NS);
+    end
+  endtask
+
+  // One node with two link children sends a header and a node beat, so its
+  // last beat never waits for a triangle rest and moves by exactly one cycle
+  // with its placement. A bad exponent in the node beat makes the lane drop
+  // it.
+  function automatic treelet link_treelet(input bit bad);
+    treelet    t;
+    int        counts [$];
+    geometry_t geometry [$];
+    int        delta [$];
+    for (int child = 0; child < 2; child++) begin
+      counts.push_back(0);
+      geometry.push_back(GEOMETRY_STRIP);
+      delta.push_back(DELTA_MIXED);
+    end
+    t = generator::chain_stream(counts, geometry, delta);
+    t.label = "links";
+    if (bad) begin
+      t.label       = "links, exponent field 255";
+      t.expect_drop = 1'b1;
+      t.box[0][0][32 +: 32] = {1'b1, 8'd255, 23'b0};
+      generator::build_beats(t);
+    end
+    return t;
+  endfunction
+
+  // The beat at the head of the driver's queue is driven from the edge
+  // before the given cycle and taken at that cycle's edge.
+  task automatic release_beat(input int cycle, input treelet owner);
+    trial_edge(cycle - 2);
+    u_bu.pause = 1'b0;
+    trial_edge(cycle - 1);
+    u_bu.pause = 1'b1;
+    if (bu_valid !== 1'b1 || owner.last_accepted) begin
+      fail($sformatf("%s: the last beat of %s is not on bu_ before cycle %0d", phase, owner.describe(), cycle));
+    end
+    trial_edge(cycle);
+    if (!owner.last_accepted) begin
+      fail($sformatf("%s: the last beat of %s was not taken at cycle %0d", phase, owner.describe(), cycle));
+    end
+  endtask
+
+  // l2_ready high for the two edges that move the waiting record, the
+  // second beat at the given cycle
+  task automatic let_record_go(input int cycle);
+    trial_edge(cycle - 3);
+    u_l2.set_mode(READY_ALWAYS);
+    trial_edge(cycle - 1);
+    u_l2.set_mode(READY_NEVER);
+    trial_edge(cycle);
+  endtask
+
+  function automatic bit record_waits(input bit leaf);
+    logic [40:0] address;
+    address = l2_addr[41:1];
+    return l2_valid === 1'b1 && !l2_addr[0] && scoreboard_pkg::expected_leaf.exists(address) &&
+           scoreboard_pkg::expected_leaf[address] == leaf;
+  endfunction
+
+  // Records of the other kind go first, before the access
+  task automatic record_ahead(input bit leaf);
+    for (int now = 1; now < PREPARE_CYCLES - 4; now++) begin
+      trial_edge(now);
+      if (record_waits(leaf)) begin
+        return;
+      end
+      if (l2_valid === 1'b1 && !l2_addr[0]) begin
+        let_record_go(now + 3);
+        now = now + 3;
+      end
+    end
+  endtask
+
+  // The waiting record moves its second beat at the given cycle
+  task automatic release_record(input int cycle, input bit leaf);
+    logic [40:0] address;
+    address = l2_addr[41:1];
+    if (!record_waits(leaf)) begin
+      fail($sformatf("%s: no %s waits on l2_", phase, leaf ? "leaf block" : "node record"));
+      return;
+    end
+    let_record_go(cycle);
+    if (!scoreboard_pkg::written.exists(address) || scoreboard_pkg::written_cycle[address] != core_cycle - 1) begin
+      fail($sformatf("%s: the record at %s did not move its second beat at cycle %0d", phase, hex_address(address),
+                     cycle));
+    end
+  endtask
+
+  // Back-pressure on a waiting record ends with a stall at the given cycle
+  task automatic end_stall(input int cycle);
+    longint unsigned stalls;
+    trial_edge(cycle - 1);
+    if (l2_valid !== 1'b1) begin
+      fail($sformatf("%s: no record waits on l2_ by cycle %0d", phase, cycle - 1));
+    end
+    u_l2.set_mode(READY_ALWAYS);
+    stalls = u_l2.stall_cycles;
+    trial_edge(cycle + 1);
+    if (u_l2.stall_cycles != stalls + 1) begin
+      fail($sformatf("%s: %0d stall cycles from cycle %0d, not one at cycle %0d", phase, u_l2.stall_cycles - stalls,
+                     cycle, cycle));
+    end
+  endtask
+
+  // From a core reset the stimulus is made ready, and the counter's event
+  // is placed at the given cycle of the access. For ERROR_COUNT the place
+  // is that of a header that the input rejects, and lane_place that of the
+  // last beat of a treelet that a lane drops. Events left after the
+  // placement come once the access has ended, and late counts them.
+  task automatic placed_access(input int counter, input int place, input int lane_place, input bit write,
+                               output logic [31:0] returned, output logic [31:0] after, output longint unsigned total,
+                               output longint unsigned late);
+    treelet          held;
+    treelet          rejected;
+    bit              completed;
+    longint unsigned placed;
+    random_state   = trial_state;
+    stall_expected = 1'b1;
+    u_l2.set_mode((counter == 0 || counter == 3) ? READY_ALWAYS : READY_NEVER);
+    u_bu.pause = 1'b1;
+    pulse_core_reset(core_reset_cycles, 1'b1);
+    trial_start = core_cycle;
+    held        = null;
+    rejected    = null;
+    placed      = 0;
+
+    // Stimulus up to the placed beat or record
+    if (counter != 3 || lane_place != NOT_PLACED) begin
+      held = link_treelet(counter == 3);
+      send(held);
+      u_bu.pause = 1'b0;
+      trial_edge(1);
+      u_bu.pause = counter == 0 || counter == 3;
+    end
+    if (counter == 3 && place != NOT_PLACED) begin
+      rejected = generator::bad_counts(0, 0);
+      send(rejected);
+    end
+    if (counter == 1 || counter == 2) begin
+      record_ahead(counter == 2);
+    end
+    trial_edge(PREPARE_CYCLES);
+    if ((counter == 0 || lane_place != NOT_PLACED) && (!held.started || held.last_accepted)) begin
+      fail($sformatf("%s: the header of %s was not taken alone", phase, held.describe()));
+    end
+
+    // Access and placement
+    wait_access_edge();
+    fork
+      begin
+        u_host.access(write, counter_address(counter), 32'hffff_ffff, returned, completed);
+        if (!completed) begin
+          fail($sformatf("%s: the access did not complete", phase));
+        end
+      end
+      begin
+        @(posedge core_clk);
+        #(DRIVE_DELAY_NS);
+        trial_start = core_cycle;
+        case (counter)
+          0: release_beat(place, held);
+          1, 2: release_record(place, counter == 2);
+          3: begin
+            if (lane_place != NOT_PLACED) begin
+              release_beat(lane_place, held);
+            end
+            if (place != NOT_PLACED) begin
+              release_beat(place, rejected);
+            end
+          end
+          default: end_stall(place);
+        endcase
+        placed = own_count(counter);
+      end
+    join
+    u_l2.set_mode(READY_ALWAYS);
+    u_bu.pause     = 1'b0;
+    stall_expected = 1'b0;
+    wait_idle(phase, 40_000);
+    total = own_count(counter);
+    late  = total - placed;
+    reg_read(counter_address(counter), after);
+    restart_count(counter);
+  endtask
+
+  // A read and a write at one placement. The read and the next read add up
+  // to the events, and the write leaves what the read left. Counted gives
+  // the placed events that the clearing edge or a later edge counted.
+  task automatic placed_case(input int counter, input int place, input int lane_place, input string what,
+                             output logic [31:0] returned, output longint unsigned counted, output bit consistent);
+    logic [31:0]     read_after;
+    logic [31:0]     write_after;
+    logic [31:0]     unused;
+    longint unsigned total;
+    longint unsigned late;
+    phase = $sformatf("%s read, %s", counter_name(counter), what);
+    placed_access(counter, place, lane_place, 1'b0, returned, read_after, total, late);
+    consistent = longint'(returned) + longint'(read_after) == total && longint'(read_after) >= late;
+    if (!consistent) begin
+      fail($sformatf("%s: read 0x%0h and then 0x%0h, the ports counted %0d, %0d of them after the access", phase,
+                     returned, read_after, total, late));
+    end
+    counted = longint'(read_after) - late;
+    phase = $sformatf("%s write, %s", counter_name(counter), what);
+    placed_access(counter, place, lane_place, 1'b1, unused, write_after, total, late);
+    if (write_after != read_after) begin
+      fail($sformatf("%s: 0x%0h after the write, 0x%0h after a read in the same cycle, the ports counted %0d", phase,
+                     write_after, read_after, total));
+      consistent = 1'b0;
+    end
+  endtask
+
+  // Read trial alone, for the search
+  task automatic placed_read(input int counter, input int place, input int lane_place,
+                             output longint unsigned counted);
+    logic [31:0]     returned;
+    logic [31:0]     after;
+    longint unsigned total;
+    longint unsigned late;
+    phase = $sformatf("%s read, search at cycle %0d", counter_name(counter), lane_place != NOT_PLACED ? lane_place :
+                      place);
+    placed_access(counter, place, lane_place, 1'b0, returned, after, total, late);
+    if (longint'(returned) + longint'(after) != total) begin
+      fail($sformatf("%s: read 0x%0h and then 0x%0h, the ports counted %0d", phase, returned, after, total));
+    end
+    counted = longint'(after) - late;
+  endtask
+
+  // The first placement whose event the read no longer returns is counted
+  // at the clearing edge itself, and the one before it at the edge before.
+  task automatic find_clearing(input int counter, input bit lane, output int clearing);
+    int              low;
+    int              high;
+    int              middle;
+    longint unsigned counted;
+    low  = SEARCH_FIRST;
+    high = SEARCH_LAST;
+    placed_read(counter, lane ? NOT_PLACED : low, lane ? low : NOT_PLACED, counted);
+    if (counted != 0) begin
+      fail($sformatf("%s: an event placed at cycle %0d is not in the read", counter_name(counter), low));
+      clearing = NOT_PLACED;
+      return;
+    end
+    placed_read(counter, lane ? NOT_PLACED : high, lane ? high : NOT_PLACED, counted);
+    if (counted == 0) begin
+      fail($sformatf("%s: an event placed at cycle %0d is in the read", counter_name(counter), high));
+      clearing = NOT_PLACED;
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      placed_read(counter, lane ? NOT_PLACED : middle, lane ? middle : NOT_PLACED, counted);
+      if (counted != 0) begin
+        high = middle;
+      end else begin
+        low = middle;
+      end
+    end
+    clearing = high;
+  endtask
+
+  // Each counter's event at each offset from the clearing edge, with a read
+  // and with a write, and ERROR_COUNT increments of 1 and 2 in the clearing
+  // cycle. An increment of 3 needs both lanes to drop a treelet in one
+  // cycle, which their bus taps never allow (specification, section 17.2).
+  task automatic counter_events();
+    int              clearing [COUNTERS];
+    int              lane_clearing;
+    int              met [COUNTERS];
+    int              increments_met [3];
+    int              place;
+    int              offset;
+    logic [31:0]     returned;
+    longint unsigned counted;
+    longint unsigned expected;
+    bit              consistent;
+    string           summary;
+    trial_state = random_state;
+    foreach (met[i]) begin
+      met[i]      = 0;
+      clearing[i] = NOT_PLACED;
+    end
+    increments_met = '{0, 0, 0};
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      find_clearing(counter, 1'b0, clearing[counter]);
+      if (clearing[counter] == NOT_PLACED) begin
+        continue;
+      end
+      for (int i = 0; i < OFFSETS; i++) begin
+        offset = FIRST_OFFSET + i;
+        place  = clearing[counter] + offset;
+        placed_case(counter, place, NOT_PLACED, $sformatf("event at offset %0d, cycle %0d", offset, place), returned,
+                    counted, consistent);
+        expected = (offset < 0) ? 0 : (counter == 4) ? longint'(offset + 1) : 1;
+        if (counted != expected) begin
+          fail($sformatf("%s: %0d placed events counted from the clearing edge, expected %0d", phase, counted,
+                         expected));
+        end else if (consistent) begin
+          met[counter]++;
+          if (counter == 3 && offset == 0) begin
+            increments_met[0]++;
+          end
+        end
+      end
+    end
+
+    // ERROR_COUNT increments from a lane alone and from both sources. The
+    // header's placement for the clearing cycle is known from its offsets.
+    find_clearing(3, 1'b1, lane_clearing);
+    if (lane_clearing != NOT_PLACED && clearing[3] != NOT_PLACED) begin
+      if (clearing[3] < lane_clearing + 2) begin
+        fail($sformatf("ERROR_COUNT: the header's placement %0d is not 2 cycles after the lane's %0d", clearing[3],
+                       lane_clearing));
+      end else begin
+        placed_case(3, NOT_PLACED, lane_clearing, "lane drop at offset 0", returned, counted, consistent);
+        if (counted == 1 && returned == 0 && consistent) begin
+          increments_met[1]++;
+        end
+        placed_case(3, clearing[3], lane_clearing, "lane drop and header at offset 0", returned, counted, consistent);
+        if (counted == 2 && returned == 0 && consistent) begin
+          increments_met[2]++;
+        end
+        placed_case(3, clearing[3] - 1, lane_clearing - 1, "lane drop and header at offset -1", returned, counted,
+                    consistent);
+        if (counted != 0 || returned != 2 || !consistent) begin
+          fail($sformatf("%s: read %0d, %0d counted from the clearing edge, expected 2 and 0", phase, returned,
+                         counted));
+          increments_met[2] = 0;
+        end
+      end
+    end
+
+    // Cases met
+    summary = "";
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (counter > 0) begin
+        summary = {summary, ", "};
+      end
+      summary = {summary, $sformatf("%s %0d of %0d from cycle %0d", counter_name(counter), met[counter], OFFSETS,
+                                    clearing[counter])};
+      if (met[counter] != OFFSETS) begin
+        fail($sformatf("%s met the clearing edge at %0d of %0d offsets", counter_name(counter), met[counter],
+                       OFFSETS));
+      end
+    end
+    note($sformatf("events at offsets %0d to %0d of the clearing edge, read and write: %s", FIRST_OFFSET,
+                   FIRST_OFFSET + OFFSETS - 1, summary));
+    note($sformatf("ERROR_COUNT increments in the clearing cycle: 1 from the input %0d of 1, 1 from a lane %0d of 1 from cycle %0d, 2 from both %0d of 1",
+                   increments_met[0], increments_met[1], lane_clearing, increments_met[2]));
+    if (increments_met[0] != 1 || increments_met[1] != 1 || increments_met[2] != 1) begin
+      fail($sformatf("ERROR_COUNT increments in the clearing cycle: 1 from the input met %0d of 1, 1 from a lane %0d of 1, 2 from both %0d of 1",
+                     increments_met[0], increments_met[1], increments_met[2]));
+    end
+  endtask
+
+  // A read of each counter cut by a register-port reset in each reg_clk
+  // cycle of its handshake. It returns the count and clears it, or returns
+  // nothing and leaves the count or clears it.
+  task automatic cut_reads();
+    logic [31:0]     value;
+    logic [31:0]     left;
+    longint unsigned count;
+    bit              completed;
+    int              outcomes [3];
+    outcomes = '{0, 0, 0};
+    for (int offset = 0; offset < 16; offset++) begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        phase = $sformatf("%s read cut by a register reset at reg_clk cycle %0d", counter_name(counter), offset);
+        stall_expected = 1'b1;
+        u_l2.set_mode(READY_NEVER);
+        send(generator::small_good(random_range(1, 2)));
+        send(generator::bad_node(random_range(0, 9)));
+        while (u_l2.stall_cycles < 40) begin
+          core_cycles(4);
+        end
+        core_cycles(random_range(0, 40));
+        u_l2.set_mode(READY_ALWAYS);
+        stall_expected = 1'b0;
+        wait_idle(phase, 20_000);
+        count = own_count(counter);
+        u_host.check_latency = 1'b0;
+        fork
+          u_host.access(1'b0, counter_address(counter), '0, value, completed);
+          begin
+            reg_cycles(offset);
+            pulse_reg_reset(REG_RESET_MINIMUM);
+          end
+        join
+        u_host.check_latency = 1'b1;
+        reg_read(counter_address(counter), left);
+        if (completed && (value != 32'(count) || left != 0)) begin
+          fail($sformatf("%s: read 0x%0h and left 0x%0h, count 0x%0h", phase, value, left, count));
+        end
+        if (!completed && left != 32'(count) && left != 0) begin
+          fail($sformatf("%s: left 0x%0h, allowed the count 0x%0h or 0", phase, left, count));
+        end
+        outcomes[completed ? 0 : (left != 0) ? 1 : 2]++;
+        restart_count(counter);
+      end
+    end
+    note($sformatf("cut reads: %0d returned the count, %0d left it, %0d cleared it unread", outcomes[0], outcomes[1],
+                   outcomes[2]));
+  endtask
+
+  task automatic test_read_clear();
+    counter_sum();
+    counter_events();
+    cut_reads();
+    check_counters("read clear", 1'b1);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -1604,6 +2207,10 @@
       "lane_enables":    test_lane_enables();
       "unshared_rate":   test_unshared_rate();
       "stress":          test_stress();
+      "read_clear":      test_read_clear();
+      "counter_sum":     counter_sum();
+      "counter_events":  counter_events();
+      "cut_reads":       cut_reads();
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
