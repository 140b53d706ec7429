// ============================================================================
// bench_util_pkg.sv
// Bench reporting, random numbers and FP32 helpers
// ============================================================================

package bench_util_pkg;

  // Reporting
  int unsigned     error_count = 0;
  string           first_error = "";
  longint unsigned core_cycle = 0;
  int unsigned     error_print_limit = 25;

  function automatic void fail(input string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR cycle %0d: %s", core_cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void figure(input string name, input string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  // Random numbers
  // A bench-owned generator keeps the stimulus equal in every simulator.
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void seed_random(input longint unsigned seed);
    random_state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
    if (random_state == 0) begin
      random_state = 64'h2545_f491_4f6c_dd1d;
    end
    repeat (8) begin
      void'(random32());
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0]  = random32();
    return value;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // Uniform in low to high, both included
  function automatic int random_range(input int low, input int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(random32()) % span);
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  // FP32 values as reals
  function automatic real f32_to_real(input logic [31:0] value);
    int  exponent;
    int  significand;
    real magnitude;
    exponent    = int'(value[30:23]);
    significand = int'(value[22:0]);
    if (exponent == 0) begin
      exponent = 1;
    end else begin
      significand = significand + (1 << 23);
    end
    magnitude = real'(significand) * (2.0 ** (exponent - 150));
    return value[31] ? -magnitude : magnitude;
  endfunction

  // Truncates toward zero; the bench only converts values inside the FP32 range
  function automatic logic [31:0] real_to_f32(input real value);
    logic [63:0] bits;
    int          exponent;
    logic [52:0] significand;
    logic [31:0] result;
    bits     = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    result   = '0;
    result[31] = bits[63];
    if (bits[62:52] == 0) begin
      return result;
    end
    if (exponent >= 255) begin
      result[30:23] = 8'hfe;
      result[22:0]  = '1;
      return result;
    end
    if (exponent <= 0) begin
      significand = {1'b1, bits[51:0]};
      if (1 - exponent + 29 < 53) begin
        significand = significand >> (1 - exponent + 29);
        result[22:0] = significand[22:0];
      end
      return result;
    end
    result[30:23] = exponent[7:0];
    result[22:0]  = bits[51:29];
    return result;
  endfunction

  function automatic bit f32_less(input logic [31:0] a, input logic [31:0] b);
    return f32_to_real(a) < f32_to_real(b);
  endfunction

  // Exact values on a fixed grid
  // Bit 0 of a wide value weighs 2^-170, below every FP32 and every decoded offset.
  typedef logic signed [335:0] wide_t;
  localparam int WIDE_LSB_EXPONENT = -170;

  function automatic wide_t f32_to_wide(input logic [31:0] value);
    int    exponent;
    wide_t magnitude;
    exponent  = int'(value[30:23]);
    magnitude = '0;
    magnitude[22:0] = value[22:0];
    if (exponent == 0) begin
      exponent = 1;
    end else begin
      magnitude[23] = 1'b1;
    end
    magnitude = magnitude <<< (exponent - 150 - WIDE_LSB_EXPONENT);
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic string hex_address(input logic [40:0] record_address);
    return $sformatf("0x%012h", {record_address, 7'b0});
  endfunction

endpackage
