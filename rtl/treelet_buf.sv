// ============================================================================
// treelet_buf.sv
// Binary node buffer, two slots of 32 nodes
// ============================================================================

// Word of node {slot, index}: [469:0] the node beat's boxes and references,
// [485:470] key of child 0, [501:486] key of child 1. The low macro holds
// [255:0] and is written when the beat arrives. The high macro holds [511:256]
// and is written once the keys are known, so the two writes of one node come
// at different times. Write data comes straight from the ingress registers
// that sit beside the macros, and is valid in the cycle after the request.
//
// Two readers share the port. Ingress writes win, then an urgent box_quant
// read, then collapse, then box_quant. A granted read returns its data three cycles later. The
// references and keys are held for collapse until its next read. The two
// boxes are valid for box_quant in that one cycle only.

module treelet_buf (
  input  logic         clk,
  input  logic         rst,

  input  logic         low_we,
  input  logic [5:0]   low_addr,
  input  logic [255:0] low_data,
  input  logic         high_we,
  input  logic [5:0]   high_addr,
  input  logic [255:0] high_data,

  input  logic         rd_valid,
  input  logic [5:0]   rd_addr,
  output logic         rd_grant,
  output logic         rd_data_valid,
  output logic [117:0] rd_data,

  input  logic         box_rd_valid,
  input  logic         box_rd_urgent,
  input  logic [5:0]   box_rd_addr,
  output logic         box_rd_grant,
  output logic         box_rd_data_valid,
  output logic [383:0] box_rd_data,

  output logic         busy
);

  logic         low_ce_q;
  logic         low_we_q;
  logic [5:0]   low_addr_q;
  logic         high_ce_q;
  logic         high_we_q;
  logic [5:0]   high_addr_q;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;
  logic         writing;
  logic         reading;
  logic [5:0]   read_addr;
  logic [1:0]   read_issued;
  logic [1:0]   read_done;

  assign writing = low_we || high_we;
  assign rd_grant = rd_valid && !writing && !(box_rd_valid && box_rd_urgent);
  assign box_rd_grant = box_rd_valid && !writing && (box_rd_urgent || !rd_valid);
  assign reading = rd_grant || box_rd_grant;
  assign read_addr = rd_grant ? rd_addr : box_rd_addr;

  // Macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      low_ce_q <= 1'b0;
      low_we_q <= 1'b0;
      high_ce_q <= 1'b0;
      high_we_q <= 1'b0;
    end else begin
      low_ce_q <= low_we || reading;
      low_we_q <= low_we;
      high_ce_q <= high_we || reading;
      high_we_q <= high_we;
    end
  end

  always_ff @(posedge clk) begin
    low_addr_q <= low_we ? low_addr : read_addr;
    high_addr_q <= high_we ? high_addr : read_addr;
  end

  sram_64x256 u_ram_0 (
    .clk   (clk),
    .ce    (low_ce_q),
    .we    (low_we_q),
    .addr  (low_addr_q),
    .wdata (low_data),
    .rdata (low_rdata)
  );

  sram_64x256 u_ram_1 (
    .clk   (clk),
    .ce    (high_ce_q),
    .we    (high_we_q),
    .addr  (high_addr_q),
    .wdata (high_data),
    .rdata (high_rdata)
  );

  // Read tracking, bit 0 for collapse and bit 1 for box_quant
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 2'b00;
      read_done <= 2'b00;
      rd_data_valid <= 1'b0;
      box_rd_data_valid <= 1'b0;
    end else begin
      read_issued <= {box_rd_grant, rd_grant};
      read_done <= read_issued;
      rd_data_valid <= read_done[0];
      box_rd_data_valid <= read_done[1];
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (read_done[0]) begin
      rd_data <= high_rdata[245:128];
    end
  end

  always_ff @(posedge clk) begin
    box_rd_data <= {high_rdata[127:0], low_rdata};
  end

  assign busy = low_ce_q || high_ce_q || (read_issued != 2'b00) || (read_done != 2'b00) || rd_data_valid || box_rd_data_valid;

endmodule
