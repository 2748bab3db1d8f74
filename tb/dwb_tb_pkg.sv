// Testbench arithmetic, descriptors and random numbers
package dwb_tb_pkg;

  // Loops carry a pragma that keeps one simulator from unrolling them,
  // since the unrolled scoreboard and test programs exhausted its memory.

  typedef logic [255:0] beat_t;

  // Job kinds
  localparam int KIND_LOAD  = 0;
  localparam int KIND_DX    = 1;
  localparam int KIND_DW    = 2;
  localparam int KIND_DRAIN = 3;
  localparam int KIND_CLEAR = 4;

  // Register offsets
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_JOB         = 12'h004;
  localparam logic [11:0] REG_DOORBELL    = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_ERROR       = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] REG_JOBS_DONE   = 12'h01C;
  localparam logic [11:0] REG_LAST_CYCLES = 12'h020;

  // ERROR bits
  localparam int ERROR_TLAST   = 0;
  localparam int ERROR_FULL    = 1;
  localparam int ERROR_RESET   = 2;
  localparam int ERROR_INVALID = 3;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  localparam int JOB_LIMIT = 4096;

  // Raised after the classes change a requested pin value
  event pins_changed;


  // Failure reporting
  int failures = 0;
  int failure_limit = 1;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    if (failures >= failure_limit)
      $fatal(1, "stopping after %0d failures", failures);
  endfunction

  // Random numbers
  // A private xorshift generator gives the same sequence in every simulator
  // for one +seed, and is not disturbed by the simulator's own reseeding.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    /* verilator unroll_disable */
    repeat (4)
      void'(random_word());
  endfunction

  function automatic logic [31:0] random_next(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic logic [31:0] random_word();
    return random_next(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic beat_t random_beat();
    beat_t beat;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = random_word();
    return beat;
  endfunction

  // Descriptors
  function automatic logic [31:0] descriptor(int kind, int slot, int height = 1, int width = 1,
                                             logic [3:0] halos = 4'b0000, bit clear_after_drain = 0);
    logic [31:0] value;
    value = '0;
    value[2:0] = 3'(kind);
    value[6:4] = 3'(slot);
    value[7] = clear_after_drain;
    value[12:8] = 5'(height - 1);
    value[20:16] = 5'(width - 1);
    value[27:24] = halos;
    return value;
  endfunction

  function automatic int descriptor_kind(logic [31:0] value);
    return int'(value[2:0]);
  endfunction

  function automatic int descriptor_slot(logic [31:0] value);
    return int'(value[6:4]);
  endfunction

  function automatic int descriptor_height(logic [31:0] value);
    return int'(value[12:8]) + 1;
  endfunction

  function automatic int descriptor_width(logic [31:0] value);
    return int'(value[20:16]) + 1;
  endfunction

  function automatic bit halo_top(logic [31:0] value);
    return value[24];
  endfunction

  function automatic bit halo_bottom(logic [31:0] value);
    return value[25];
  endfunction

  function automatic bit halo_left(logic [31:0] value);
    return value[26];
  endfunction

  function automatic bit halo_right(logic [31:0] value);
    return value[27];
  endfunction

  function automatic int input_width(logic [31:0] value);
    return descriptor_width(value) + int'(halo_left(value)) + int'(halo_right(value));
  endfunction

  function automatic int input_height(logic [31:0] value);
    return descriptor_height(value) + int'(halo_top(value)) + int'(halo_bottom(value));
  endfunction

  function automatic bit descriptor_valid(logic [31:0] value);
    int kind;
    kind = descriptor_kind(value);
    if (kind > KIND_CLEAR || descriptor_slot(value) == 7)
      return 0;
    if ((kind == KIND_DX || kind == KIND_DW) && input_width(value) > 32)
      return 0;
    return 1;
  endfunction

  function automatic int input_beats(logic [31:0] value);
    case (descriptor_kind(value))
      KIND_LOAD: return 9;
      KIND_DX: return input_height(value) * input_width(value);
      KIND_DW: return input_height(value) * input_width(value)
                      + descriptor_height(value) * descriptor_width(value);
      default: return 0;
    endcase
  endfunction

  function automatic int output_beats(logic [31:0] value);
    case (descriptor_kind(value))
      KIND_DX: return 2 * descriptor_height(value) * descriptor_width(value);
      KIND_DRAIN: return 18;
      default: return 0;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_LOAD: return "kernel load";
      KIND_DX: return "dX tile";
      KIND_DW: return "dW tile";
      KIND_DRAIN: return "drain";
      KIND_CLEAR: return "clear";
      default: return "invalid";
    endcase
  endfunction

  function automatic string describe(logic [31:0] value);
    string text;
    text = $sformatf("%s slot %0d", kind_name(descriptor_kind(value)), descriptor_slot(value));
    if (descriptor_kind(value) == KIND_DX || descriptor_kind(value) == KIND_DW)
      text = $sformatf("%s %0dx%0d halos t%0d b%0d l%0d r%0d", text, descriptor_height(value),
                       descriptor_width(value), halo_top(value), halo_bottom(value),
                       halo_left(value), halo_right(value));
    if (descriptor_kind(value) == KIND_DRAIN && value[7])
      text = {text, " clearing"};
    return text;
  endfunction

  // Lane dot product
  function automatic logic [31:0] lane_dot(logic [8:0][15:0] a, logic [8:0][15:0] b);
    bit any_nan;
    bit positive_infinity;
    bit negative_infinity;
    bit any_finite;
    bit finite [9];
    bit product_sign [9];
    int key [9];
    longint product [9];
    int exponent_max;
    longint total;
    longint magnitude;
    longint kept;
    int lead;
    int exponent;
    bit sign;
    bit guard;
    bit sticky;

    any_nan = 0;
    positive_infinity = 0;
    negative_infinity = 0;
    any_finite = 0;
    exponent_max = 0;

    // Products and their kinds
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) begin
      logic [7:0] exponent_a, exponent_b;
      logic [6:0] fraction_a, fraction_b;
      bit zero_a, zero_b, infinite_a, infinite_b, nan_a, nan_b;
      exponent_a = a[i][14:7];
      exponent_b = b[i][14:7];
      fraction_a = a[i][6:0];
      fraction_b = b[i][6:0];
      zero_a = exponent_a == 0;
      zero_b = exponent_b == 0;
      infinite_a = exponent_a == 8'hFF && fraction_a == 0;
      infinite_b = exponent_b == 8'hFF && fraction_b == 0;
      nan_a = exponent_a == 8'hFF && fraction_a != 0;
      nan_b = exponent_b == 8'hFF && fraction_b != 0;
      product_sign[i] = a[i][15] ^ b[i][15];
      finite[i] = 0;
      key[i] = 0;
      product[i] = 0;
      if (nan_a || nan_b || (infinite_a && zero_b) || (infinite_b && zero_a))
        any_nan = 1;
      else if (infinite_a || infinite_b) begin
        if (product_sign[i])
          negative_infinity = 1;
        else
          positive_infinity = 1;
      end
      else if (!zero_a && !zero_b) begin
        finite[i] = 1;
        product[i] = longint'({1'b1, fraction_a}) * longint'({1'b1, fraction_b});
        key[i] = int'(exponent_a) + int'(exponent_b);
        if (!any_finite || key[i] > exponent_max)
          exponent_max = key[i];
        any_finite = 1;
      end
    end

    // Specials of the sum
    if (any_nan || (positive_infinity && negative_infinity))
      return FP32_NAN;
    if (positive_infinity)
      return 32'h7F80_0000;
    if (negative_infinity)
      return 32'hFF80_0000;
    if (!any_finite)
      return 32'h0000_0000;

    // Align in the 36-bit window and sum
    total = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) begin
      longint aligned;
      int shift;
      if (!finite[i])
        continue;
      shift = exponent_max - key[i];
      aligned = shift >= 36 ? 0 : (product[i] << 20) >>> shift;
      total += product_sign[i] ? -aligned : aligned;
    end
    if (total == 0)
      return 32'h0000_0000;

    // Normalize and round to nearest even
    sign = total < 0;
    magnitude = sign ? -total : total;
    lead = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++)
      if (magnitude[i])
        lead = i;
    exponent = exponent_max + lead - 161;
    if (lead > 23) begin
      kept = magnitude >> (lead - 23);
      guard = magnitude[lead - 24];
      sticky = (magnitude & ((64'sd1 <<< (lead - 24)) - 1)) != 0;
      if (guard && (sticky || kept[0]))
        kept++;
      if (kept == (64'sd1 <<< 24)) begin
        kept = 64'sd1 <<< 23;
        exponent++;
      end
    end
    else
      kept = magnitude << (23 - lead);
    if (exponent >= 255)
      return {sign, 31'h7F80_0000};
    if (exponent <= 0)
      return 32'h0000_0000;
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  // Accumulator form: value = mantissa * 2^(exponent - 158)
  typedef struct packed {
    logic nan;
    logic infinite;
    logic sign;
    logic [15:0] exponent;
    logic signed [63:0] mantissa;
  } sum_t;

  function automatic sum_t sum_unpack(logic [31:0] value);
    sum_t result;
    result = '0;
    if (value[30:23] == 8'hFF) begin
      result.nan = value[22:0] != 0;
      result.infinite = value[22:0] == 0;
      result.sign = value[31];
    end
    else if (value[30:23] != 0) begin
      result.exponent = 16'(value[30:23]);
      result.mantissa = 64'({1'b1, value[22:0]}) << 8;
      if (value[31])
        result.mantissa = -result.mantissa;
    end
    return result;
  endfunction

  function automatic sum_t sum_add(sum_t x, sum_t y);
    sum_t result;
    longint magnitude_x, magnitude_y, total, magnitude;
    int exponent, shift_x, shift_y;
    result = '0;
    if (x.nan || y.nan || (x.infinite && y.infinite && x.sign != y.sign)) begin
      result.nan = 1;
      return result;
    end
    if (x.infinite)
      return x;
    if (y.infinite)
      return y;
    if (x.mantissa == 0 && y.mantissa == 0)
      return result;
    if (x.mantissa == 0)
      return y;
    if (y.mantissa == 0)
      return x;
    exponent = int'(x.exponent) > int'(y.exponent) ? int'(x.exponent) : int'(y.exponent);
    shift_x = exponent - int'(x.exponent);
    shift_y = exponent - int'(y.exponent);
    magnitude_x = x.mantissa < 0 ? -x.mantissa : x.mantissa;
    magnitude_y = y.mantissa < 0 ? -y.mantissa : y.mantissa;
    magnitude_x = shift_x >= 32 ? 0 : magnitude_x >> shift_x;
    magnitude_y = shift_y >= 32 ? 0 : magnitude_y >> shift_y;
    total = (x.mantissa < 0 ? -magnitude_x : magnitude_x) + (y.mantissa < 0 ? -magnitude_y : magnitude_y);
    magnitude = total < 0 ? -total : total;
    if (magnitude >= (64'sd1 <<< 32)) begin
      magnitude = magnitude >> 1;
      exponent++;
      total = total < 0 ? -magnitude : magnitude;
    end
    result.exponent = 16'(exponent);
    result.mantissa = total;
    return result;
  endfunction

  function automatic logic [31:0] sum_round(sum_t value);
    longint magnitude;
    longint kept;
    int zeros;
    int exponent;
    bit sign;
    bit guard;
    bit sticky;
    if (value.nan)
      return FP32_NAN;
    if (value.infinite)
      return {value.sign, 31'h7F80_0000};
    if (value.mantissa == 0)
      return 32'h0000_0000;
    sign = value.mantissa < 0;
    magnitude = sign ? -value.mantissa : value.mantissa;
    zeros = 0;
    /* verilator unroll_disable */
    while (magnitude[31] == 0) begin
      magnitude = magnitude << 1;
      zeros++;
    end
    exponent = int'(value.exponent) - zeros;
    kept = magnitude >> 8;
    guard = magnitude[7];
    sticky = magnitude[6:0] != 0;
    if (guard && (sticky || kept[0]))
      kept++;
    if (kept == (64'sd1 <<< 24)) begin
      kept = 64'sd1 <<< 23;
      exponent++;
    end
    if (exponent >= 255)
      return {sign, 31'h7F80_0000};
    if (exponent <= 0)
      return 32'h0000_0000;
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

endpackage
