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
@@ -1558,6 +1562,292 @@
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
+  // reg_clk edges at one phase to the core_clk edges, so that two runs from
+  // a core reset see the same cycles
+  realtime last_core_edge = 0.0;
+  int      access_phase_ps = -1;
+
+  always @(posedge core_clk) begin
+    last_core_edge = $realtime;
+  end
+
+  task automatic wait_access_phase();
+    int phase_ps;
+    int period_ps;
+    period_ps = int'(core_period_ns * 1000.0);
+    for (int waited = 0; waited < 4 * period_ps; waited++) begin
+      @(posedge reg_clk);
+      phase_ps = int'(($realtime - last_core_edge) * 1000.0);
+      if (access_phase_ps < 0 && phase_ps > 100 && phase_ps < period_ps - 100) begin
+        access_phase_ps = phase_ps;
+      end
+      if (phase_ps == access_phase_ps) begin
+        return;
+      end
+    end
+    fail($sformatf("bench: no reg_clk edge %0d ps after a core_clk edge", access_phase_ps));
+  endtask
+
+  // Events of one counter around the access. The stimulus is drawn from a
+  // saved generator state, so that a second draw gives the same treelets.
+  function automatic void event_batch(input int counter, output treelet batch [$]);
+    batch.delete();
+    case (counter)
+      0, 1, 2: begin
+        for (int i = 0; i < 24; i++) begin
+          batch.push_back(generator::small_good(random_range(1, 3)));
+        end
+      end
+      3: begin
+        for (int i = 0; i < 80; i++) begin
+          batch.push_back(generator::bad_counts(0, 0));
+        end
+        for (int i = 0; i < 3; i++) begin
+          batch.push_back(generator::bad_node(random_range(0, 9)));
+        end
+      end
+      default: batch.push_back(generator::small_good(1));
+    endcase
+  endfunction
+
+  // From a core reset at a fixed phase, the events start offset cycles
+  // after it and the access in a fixed cycle. The value after the access is
+  // read once the events have stopped.
+  task automatic event_access(input int counter, input int offset, input bit write, input treelet batch [$],
+                              output logic [31:0] returned, output logic [31:0] after, output longint unsigned total);
+    bit completed;
+    int access_cycle;
+    access_cycle = (counter == 3) ? 20 : 150;
+    wait_access_phase();
+    stall_expected = counter == 4;
+    u_l2.set_mode(counter == 4 ? READY_NEVER : READY_ALWAYS);
+    pulse_core_reset(core_reset_cycles, 1'b1);
+    fork
+      begin
+        core_cycles(offset);
+        foreach (batch[i]) begin
+          send(batch[i]);
+        end
+      end
+      begin
+        core_cycles(access_cycle);
+        u_host.access(write, counter_address(counter), 32'hffff_ffff, returned, completed);
+        if (!completed) begin
+          fail($sformatf("%s: the access did not complete", phase));
+        end
+      end
+      if (counter == 4) begin
+        core_cycles(access_cycle + 300);
+        u_l2.set_mode(READY_ALWAYS);
+      end
+    join
+    stall_expected = 1'b0;
+    wait_idle(phase, 40_000);
+    total = own_count(counter);
+    reg_read(counter_address(counter), after);
+    restart_count(counter);
+  endtask
+
+  // A read and a write of each counter in a cycle with one of its events.
+  // The read and the reads after it add up to the events, and the write
+  // leaves the same value as the read at the same cycle, so the event of
+  // the clearing cycle counts in the new value of either.
+  task automatic counter_events();
+    treelet          batch [$];
+    longint unsigned saved_state;
+    logic [31:0]     returned;
+    logic [31:0]     read_after;
+    logic [31:0]     write_after;
+    logic [31:0]     unused;
+    longint unsigned total;
+    int              offsets;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      offsets = (counter < 3) ? 12 : 4;
+      for (int offset = 0; offset < offsets; offset++) begin
+        saved_state = random_state;
+        event_batch(counter, batch);
+        phase = $sformatf("%s read, events from cycle %0d", counter_name(counter), offset);
+        event_access(counter, offset, 1'b0, batch, returned, read_after, total);
+        if (longint'(returned) + longint'(read_after) != total) begin
+          fail($sformatf("%s: read 0x%0h and then 0x%0h, the ports counted %0d", phase, returned, read_after, total));
+        end
+        random_state = saved_state;
+        event_batch(counter, batch);
+        phase = $sformatf("%s write, events from cycle %0d", counter_name(counter), offset);
+        event_access(counter, offset, 1'b1, batch, unused, write_after, total);
+        if (write_after != read_after) begin
+          fail($sformatf("%s: 0x%0h after the write, 0x%0h after a read in the same cycle, the ports counted %0d",
+                         phase, write_after, read_after, total));
+        end
+      end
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
 
@@ -1604,6 +1894,10 @@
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
