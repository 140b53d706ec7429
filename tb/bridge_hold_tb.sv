// ============================================================================
// bridge_hold_tb.sv
// Bench with a hold check on the register bridge's read word
// ============================================================================

// The bench runs unchanged inside this top, which holds the one check that
// looks inside the design. A torn read word does not show in a zero-delay
// simulation, so the check asks instead that the core side's read word has
// been stable for two reg_clk periods at the edge where the register side
// takes it, which is the edge that raises reg_ack.
module bridge_hold_tb;

  import bench_util_pkg::*;

  localparam real HOLD_NS = 2.0 * 4.0;

  bvh_encoder_tb bench ();

  realtime word_changed [$];
  realtime ack_rose = -1.0;
  bit      request_seen = 1'b0;
  realtime core_reset_fell = -1.0;
  int      hold_checks = 0;
  int      hold_misses = 0;
  bit      reading = 1'b0;
  bit      previous_ack = 1'b0;
  realtime previous_edge = 0.0;
  realtime newest_change = -1.0;

  always @(bench.dut.bridge_rdata) begin
    word_changed.push_back($realtime);
  end

  // First acknowledge of each host request
  always @(posedge bench.reg_req) begin
    request_seen = 1'b0;
  end

  always @(posedge bench.dut.bridge_ack) begin
    if (!request_seen) begin
      ack_rose = $realtime;
    end
    request_seen = 1'b1;
  end

  always @(negedge bench.core_rst_n) begin
    core_reset_fell = $realtime;
  end

  // reg_ack seen high at this edge rose at the edge before, which took the word
  always @(posedge bench.reg_clk) begin
    if (bench.reg_rst_n === 1'b1 && previous_ack === 1'b0 && bench.reg_ack === 1'b1 && reading) begin
      hold_checks++;
      newest_change = -1.0;
      foreach (word_changed[i]) begin
        if (word_changed[i] <= previous_edge && word_changed[i] > previous_edge - HOLD_NS) begin
          newest_change = word_changed[i];
        end
      end
      if (newest_change >= 0.0) begin
        hold_misses++;
        fail($sformatf({"bridge_rdata changed %.3f ns before the reg_clk edge at %.3f ns that took it ",
                        "(%s; bridge_ack first rose at %.3f ns, core_rst_n fell at %.3f ns)"},
                       previous_edge - newest_change, previous_edge, bench.phase, ack_rose, core_reset_fell));
      end
    end
    previous_ack  = bench.reg_ack === 1'b1;
    previous_edge = $realtime;
    reading       = bench.reg_req === 1'b1 && bench.reg_we === 1'b0;
    while (word_changed.size() > 0 && word_changed[0] < $realtime - 4.0 * HOLD_NS) begin
      void'(word_changed.pop_front());
    end
  end

  final begin
    $display("SUMMARY bridge read word: %0d captures checked, %0d changed within %.1f ns", hold_checks, hold_misses,
             HOLD_NS);
  end

endmodule
