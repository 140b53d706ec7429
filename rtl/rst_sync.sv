// ============================================================================
// rst_sync.sv
// Reset synchronizer with registered distribution
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;
  logic dist_0;
  logic dist_1;

  // Pin to clock domain
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Two distribution stages (spec 10.2)
  always_ff @(posedge clk) begin
    dist_0 <= ~rst_n_sync;
    dist_1 <= dist_0;
  end

  assign rst = dist_1;

endmodule
