// ============================================================================
// tri_buf.sv
// Triangle buffer, two slots of 128 triangles
// ============================================================================

// Word of triangle {slot, index}: the triangle beat's [319:0]. Macros hold
// [127:0], [255:128] and [319:256]. Write data comes straight from the
// ingress beat register beside the macros, valid in the cycle after the
// request. Ingress writes win the single port, and a granted read returns
// its data three cycles later, held until the next read returns.

module tri_buf (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [319:0] wr_data,

  input  logic         tri_rd_valid,
  input  logic [7:0]   tri_rd_addr,
  output logic         tri_rd_grant,
  output logic         tri_rd_data_valid,
  output logic [319:0] tri_rd_data,

  output logic         busy
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [319:0] rdata;
  logic         read_issued;
  logic         read_done;

  assign tri_rd_grant = tri_rd_valid && !wr_valid;

  // Macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= wr_valid || tri_rd_grant;
      we_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= wr_valid ? wr_addr : tri_rd_addr;
  end

  sram_256x128 u_ram_0 (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wr_data[127:0]),
    .rdata (rdata[127:0])
  );

  sram_256x128 u_ram_1 (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wr_data[255:128]),
    .rdata (rdata[255:128])
  );

  sram_256x64 u_ram_2 (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wr_data[319:256]),
    .rdata (rdata[319:256])
  );

  // Read tracking and output register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      tri_rd_data_valid <= 1'b0;
    end else begin
      read_issued <= tri_rd_grant;
      read_done <= read_issued;
      tri_rd_data_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      tri_rd_data <= rdata;
    end
  end

  assign busy = ce_q || read_issued || read_done || tri_rd_data_valid;

endmodule
