package cre_ref_pkg;

  localparam int SLICES = 4;
  localparam int SLOTS = 256;
  localparam int TENANTS = 32;
  localparam int COLLECTIVES = 256;
  localparam int HISTORY = 64;

  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7fc0;
  localparam logic [31:0] FP32_NEG_ZERO = 32'h8000_0000;

  localparam int STATUS_GRANTED = 0;
  localparam int STATUS_DEFICIT = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_DISABLED = 3;

  localparam int DEFICIT_FLOOR = -2048;
  localparam int ACTIVE_WINDOW = 1024;

  // fp32 arithmetic

  function automatic logic [31:0] fp32_flush(logic [31:0] value);
    if (value[30:23] == 8'd0)
      return {value[31], 31'd0};
    return value;
  endfunction

  function automatic logic fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 23'd0;
  endfunction

  function automatic logic fp32_is_inf(logic [31:0] value);
    return value[30:0] == 31'h7f80_0000;
  endfunction

  function automatic logic [31:0] fp32_add(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [27:0] mant_larger;
    logic [27:0] mant_smaller;
    logic [27:0] sum;
    logic [27:0] lost;
    logic sign;
    int exponent;
    int shift;

    a = fp32_flush(a_in);
    b = fp32_flush(b_in);

    // specials
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_QNAN;
    if (fp32_is_inf(a) && fp32_is_inf(b) && a[31] != b[31])
      return FP32_QNAN;
    if (fp32_is_inf(a))
      return a;
    if (fp32_is_inf(b))
      return b;
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0)
      return {a[31] & b[31], 31'd0};
    if (a[30:0] == 31'd0)
      return b;
    if (b[30:0] == 31'd0)
      return a;

    // align the smaller magnitude with guard, round and sticky bits
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    sign = larger[31];
    exponent = int'(larger[30:23]);
    shift = int'(larger[30:23]) - int'(smaller[30:23]);
    mant_larger = {2'b01, larger[22:0], 3'b000};
    mant_smaller = {2'b01, smaller[22:0], 3'b000};
    if (shift >= 28) begin
      mant_smaller = 28'd1;
    end else if (shift > 0) begin
      lost = mant_smaller & ((28'd1 << shift) - 28'd1);
      mant_smaller = mant_smaller >> shift;
      mant_smaller[0] = mant_smaller[0] | (lost != 28'd0);
    end

    // add or subtract magnitudes
    if (a[31] == b[31]) begin
      sum = mant_larger + mant_smaller;
      if (sum[27]) begin
        sum = {1'b0, sum[27:2], sum[1] | sum[0]};
        exponent++;
      end
    end else begin
      sum = mant_larger - mant_smaller;
      if (sum == 28'd0)
        return 32'd0;
      while (!sum[26]) begin
        sum = sum << 1;
        exponent--;
      end
    end

    // an exact result below the normal range is flushed
    if (exponent <= 0)
      return {sign, 31'd0};

    // round to nearest even
    if (sum[2] && (sum[1] || sum[0] || sum[3])) begin
      sum = sum + 28'd8;
      if (sum[27]) begin
        sum = sum >> 1;
        exponent++;
      end
    end
    if (exponent >= 255)
      return {sign, 8'hff, 23'd0};
    return {sign, exponent[7:0], sum[25:3]};
  endfunction

  // bf16 arithmetic on widened values

  function automatic logic [15:0] bf16_from_fp32(logic [31:0] value);
    logic [31:0] rounded;
    if (fp32_is_nan(value))
      return BF16_QNAN;
    rounded = value + 32'h0000_7fff + {31'd0, value[16]};
    return rounded[31:16];
  endfunction

  function automatic logic [15:0] bf16_add(logic [15:0] a, logic [15:0] b);
    return bf16_from_fp32(fp32_add({a, 16'd0}, {b, 16'd0}));
  endfunction

  // beat arithmetic, element j of an fp32 beat at [32*j +: 32], of a bf16 beat at [16*j +: 16]

  function automatic logic [127:0] beat_add(logic [127:0] slot, logic [127:0] data, logic format);
    logic [127:0] sum;
    if (format) begin
      for (int j = 0; j < 8; j++)
        sum[16*j +: 16] = bf16_add(slot[16*j +: 16], data[16*j +: 16]);
    end else begin
      for (int j = 0; j < 4; j++)
        sum[32*j +: 32] = fp32_add(slot[32*j +: 32], data[32*j +: 32]);
    end
    return sum;
  endfunction

  function automatic logic [127:0] beat_negative_zero(logic format);
    return format ? {8{16'h8000}} : {4{32'h8000_0000}};
  endfunction

  // independent fp32 sum through double precision, for the self-test only

  function automatic real fp32_to_real(logic [31:0] value);
    logic [10:0] exponent;
    if (value[30:23] == 8'd0)
      return 0.0;
    exponent = 11'(int'(value[30:23]) - 127 + 1023);
    return $bitstoreal({value[31], exponent, value[22:0], 29'd0});
  endfunction

  function automatic logic [31:0] fp32_from_real(real value);
    logic [63:0] bits;
    logic [52:0] mantissa;
    logic [24:0] kept;
    logic guard;
    logic rest;
    int exponent;
    bits = $realtobits(value);
    if (bits[62:0] == 63'd0)
      return {bits[63], 31'd0};
    exponent = int'(bits[62:52]) - 1023 + 127;
    mantissa = {1'b1, bits[51:0]};
    if (exponent <= 0)
      return {bits[63], 31'd0};
    kept = {1'b0, mantissa[52:29]};
    guard = mantissa[28];
    rest = mantissa[27:0] != 28'd0;
    if (guard && (rest || kept[0]))
      kept = kept + 25'd1;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent >= 255)
      return {bits[63], 8'hff, 23'd0};
    return {bits[63], exponent[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_add_via_real(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    real sum;
    a = fp32_flush(a_in);
    b = fp32_flush(b_in);
    if (fp32_is_nan(a) || fp32_is_nan(b) || fp32_is_inf(a) || fp32_is_inf(b))
      return fp32_add(a, b);
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0)
      return {a[31] & b[31], 31'd0};
    sum = fp32_to_real(a) + fp32_to_real(b);
    if (sum == 0.0)
      return 32'd0;
    return fp32_from_real(sum);
  endfunction

  // known values, each with the rule it shows

  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
    string reason;
  } fp32_case_t;

  typedef struct {
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] sum;
    string reason;
  } bf16_case_t;

  function automatic int fp_known_values(bit verbose);
    fp32_case_t fp32_cases[$];
    bf16_case_t bf16_cases[$];
    int failures;
    logic [31:0] got;
    logic [15:0] got16;

    fp32_cases.push_back('{32'h3f80_0000, 32'h3f80_0000, 32'h4000_0000, "1 + 1 = 2"});
    fp32_cases.push_back('{32'h3fc0_0000, 32'h4010_0000, 32'h4070_0000, "1.5 + 2.25 = 3.75"});
    fp32_cases.push_back('{32'h3f80_0000, 32'h3380_0000, 32'h3f80_0000, "1 + 2^-24 is a tie, stays even"});
    fp32_cases.push_back('{32'h3f80_0001, 32'h3380_0000, 32'h3f80_0002, "odd + half ulp is a tie, rounds up to even"});
    fp32_cases.push_back('{32'h3f80_0000, 32'h3380_0001, 32'h3f80_0001, "just above half ulp rounds up"});
    fp32_cases.push_back('{32'h3f80_0000, 32'h3300_0000, 32'h3f80_0000, "quarter ulp rounds down"});
    fp32_cases.push_back('{32'h3f80_0000, 32'hb300_0000, 32'h3f80_0000, "1 - 2^-25 is a tie below 1, even is 1"});
    fp32_cases.push_back('{32'h3f80_0000, 32'hb300_0001, 32'h3f7f_ffff, "just below the tie under 1 rounds down"});
    fp32_cases.push_back('{32'h3f80_0000, 32'hb080_0000, 32'h3f80_0000, "1 - 2^-30 rounds back to 1"});
    fp32_cases.push_back('{32'h4b80_0000, 32'h3f80_0000, 32'h4b80_0000, "2^24 + 1 is a tie, stays even"});
    fp32_cases.push_back('{32'h4b80_0001, 32'h3f80_0000, 32'h4b80_0002, "2^24 + 3 is a tie, rounds up to even"});
    fp32_cases.push_back('{32'h3f80_0001, 32'hbf80_0000, 32'h3400_0000, "cancellation leaves 2^-23, normalised"});
    fp32_cases.push_back('{32'h3f80_0000, 32'hbf80_0000, 32'h0000_0000, "x + -x is +0"});
    fp32_cases.push_back('{32'h8000_0000, 32'h8000_0000, 32'h8000_0000, "-0 + -0 is -0"});
    fp32_cases.push_back('{32'h0000_0000, 32'h8000_0000, 32'h0000_0000, "+0 + -0 is +0"});
    fp32_cases.push_back('{32'hc040_0000, 32'h8000_0000, 32'hc040_0000, "-0 is the identity"});
    fp32_cases.push_back('{32'h0000_0001, 32'h3f80_0000, 32'h3f80_0000, "subnormal input is zero"});
    fp32_cases.push_back('{32'h0040_0000, 32'h0040_0000, 32'h0000_0000, "two subnormals give +0, not min normal"});
    fp32_cases.push_back('{32'h8040_0000, 32'h8000_0000, 32'h8000_0000, "negative subnormal flushes to -0"});
    fp32_cases.push_back('{32'h0000_0001, 32'h8000_0000, 32'h0000_0000, "positive subnormal first contribution is +0"});
    fp32_cases.push_back('{32'h0080_0001, 32'h8080_0000, 32'h0000_0000, "subnormal result flushes to +0"});
    fp32_cases.push_back('{32'h8080_0001, 32'h0080_0000, 32'h8000_0000, "negative subnormal result flushes to -0"});
    fp32_cases.push_back('{32'h0080_0000, 32'h0080_0000, 32'h0100_0000, "min normal doubled"});
    fp32_cases.push_back('{32'h4040_0000, 32'h8000_0001, 32'h4040_0000, "3 plus a negative subnormal is 3"});
    fp32_cases.push_back('{32'h7f80_0000, 32'hff80_0000, FP32_QNAN, "inf - inf is the canonical nan"});
    fp32_cases.push_back('{32'h7f80_0000, 32'h3f80_0000, 32'h7f80_0000, "inf + 1 is inf"});
    fp32_cases.push_back('{32'hff80_0000, 32'hff80_0000, 32'hff80_0000, "-inf + -inf is -inf"});
    fp32_cases.push_back('{32'h7f80_0001, 32'h3f80_0000, FP32_QNAN, "signalling nan becomes canonical"});
    fp32_cases.push_back('{32'hffc0_0001, 32'hff80_0000, FP32_QNAN, "negative nan with inf becomes canonical"});
    fp32_cases.push_back('{32'h7f7f_ffff, 32'h7f7f_ffff, 32'h7f80_0000, "overflow gives inf"});
    fp32_cases.push_back('{32'h7f7f_ffff, 32'h7300_0000, 32'h7f80_0000, "max + half ulp ties up to inf"});
    fp32_cases.push_back('{32'h7f7f_ffff, 32'h7280_0000, 32'h7f7f_ffff, "max + quarter ulp stays max"});
    fp32_cases.push_back('{32'hff7f_ffff, 32'hff7f_ffff, 32'hff80_0000, "negative overflow gives -inf"});
    fp32_cases.push_back('{32'h3f80_0000, 32'h0d80_0000, 32'h3f80_0000, "exponent gap beyond the sticky range"});
    fp32_cases.push_back('{32'h3f80_0000, 32'h8d80_0000, 32'h3f80_0000, "far tiny subtraction keeps 1"});

    bf16_cases.push_back('{16'h3f80, 16'h3f80, 16'h4000, "1 + 1 = 2"});
    bf16_cases.push_back('{16'h3f80, 16'h3b80, 16'h3f80, "1 + 2^-8 is a tie, stays even"});
    bf16_cases.push_back('{16'h3f81, 16'h3b80, 16'h3f82, "odd + half ulp rounds up to even"});
    bf16_cases.push_back('{16'h3f80, 16'h3b81, 16'h3f81, "just above half ulp rounds up"});
    bf16_cases.push_back('{16'h4380, 16'h3f80, 16'h4380, "256 + 1 is a tie after the fp32 sum"});
    bf16_cases.push_back('{16'h7f7f, 16'h7b00, 16'h7f80, "finite fp32 sum rounds to bf16 inf"});
    bf16_cases.push_back('{16'h7f7f, 16'h7f7f, 16'h7f80, "fp32 overflow gives inf"});
    bf16_cases.push_back('{16'h7f80, 16'hff80, BF16_QNAN, "inf - inf is the canonical nan"});
    bf16_cases.push_back('{16'h7fc1, 16'h3f80, BF16_QNAN, "nan input becomes canonical"});
    bf16_cases.push_back('{16'hffff, 16'h8000, BF16_QNAN, "negative nan first contribution"});
    bf16_cases.push_back('{16'h0001, 16'h3f80, 16'h3f80, "subnormal input is zero"});
    bf16_cases.push_back('{16'h8001, 16'h8000, 16'h8000, "negative subnormal flushes to -0"});
    bf16_cases.push_back('{16'h0080, 16'h8081, 16'h8000, "subnormal fp32 result flushes to -0"});
    bf16_cases.push_back('{16'h8000, 16'h8000, 16'h8000, "-0 + -0 is -0"});
    bf16_cases.push_back('{16'h4049, 16'h8000, 16'h4049, "-0 is the identity"});
    bf16_cases.push_back('{16'hc000, 16'h4000, 16'h0000, "x + -x is +0"});

    failures = 0;
    foreach (fp32_cases[i]) begin
      got = fp32_add(fp32_cases[i].a, fp32_cases[i].b);
      if (got !== fp32_cases[i].sum || fp32_add(fp32_cases[i].b, fp32_cases[i].a) !== fp32_cases[i].sum) begin
        failures++;
        $display("MISMATCH fp32 %h + %h gives %h, expected %h (%s)", fp32_cases[i].a, fp32_cases[i].b, got,
                 fp32_cases[i].sum, fp32_cases[i].reason);
      end else if (verbose) begin
        $display("fp32 %h + %h = %h (%s)", fp32_cases[i].a, fp32_cases[i].b, got, fp32_cases[i].reason);
      end
    end
    foreach (bf16_cases[i]) begin
      got16 = bf16_add(bf16_cases[i].a, bf16_cases[i].b);
      if (got16 !== bf16_cases[i].sum || bf16_add(bf16_cases[i].b, bf16_cases[i].a) !== bf16_cases[i].sum) begin
        failures++;
        $display("MISMATCH bf16 %h + %h gives %h, expected %h (%s)", bf16_cases[i].a, bf16_cases[i].b, got16,
                 bf16_cases[i].sum, bf16_cases[i].reason);
      end else if (verbose) begin
        $display("bf16 %h + %h = %h (%s)", bf16_cases[i].a, bf16_cases[i].b, got16, bf16_cases[i].reason);
      end
    end
    return failures;
  endfunction

  function automatic logic [31:0] random_fp32(int unsigned kind);
    logic [31:0] value;
    value = $urandom;
    case (kind % 8)
      0: value[30:23] = 8'(120 + $urandom_range(0, 14));
      1: value[30:23] = 8'(127 + $urandom_range(0, 1));
      2: value[30:23] = 8'($urandom_range(0, 3));
      3: value[30:23] = 8'($urandom_range(250, 255));
      default: ;
    endcase
    return value;
  endfunction

  // compares the bit-level adder with the double-precision route on random operands
  function automatic int fp_cross_check(int count);
    int failures;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] got;
    failures = 0;
    for (int i = 0; i < count; i++) begin
      a = random_fp32($urandom);
      b = random_fp32($urandom);
      if (i % 3 == 0)
        b[30:23] = a[30:23] - 8'($urandom_range(0, 30));
      if (i % 7 == 0)
        b = {~a[31], a[30:0]} ^ 32'($urandom_range(0, 3));
      got = fp32_add(a, b);
      expected = fp32_add_via_real(a, b);
      if (got !== expected) begin
        failures++;
        if (failures <= 10)
          $display("MISMATCH fp32 cross-check %h + %h: bit-level %h, double route %h", a, b, got, expected);
      end
    end
    return failures;
  endfunction

  // contribution data

  class cre_data;
    static function logic [511:0] random_beats(logic format);
      logic [511:0] data;
      for (int e = 0; e < 16; e++)
        data[32*e +: 32] = random_fp32($urandom);
      if (format) begin
        for (int e = 0; e < 32; e++)
          if ($urandom_range(0, 3) == 0)
            data[16*e +: 16] = {1'b0, 8'(123 + $urandom_range(0, 8)), 7'($urandom)};
      end
      return data;
    endfunction

    // values n * 2^s with a scale per element, so that sums are exact in any order
    static function logic [31:0] exact_fp32(int n, int scale);
      int magnitude;
      int top;
      logic [31:0] value;
      if (n == 0)
        return $urandom_range(0, 1) ? 32'h8000_0000 : 32'd0;
      magnitude = n < 0 ? -n : n;
      top = 0;
      for (int b = 0; b < 8; b++)
        if ((magnitude >> b) & 1)
          top = b;
      value[31] = n < 0;
      value[30:23] = 8'(127 + scale + top);
      value[22:0] = 23'((magnitude << (23 - top)) & 32'h7f_ffff);
      return value;
    endfunction

    static function logic [511:0] exact_beats(logic format, int scale_seed);
      logic [511:0] data;
      logic [31:0] value;
      int scale;
      if (format) begin
        for (int e = 0; e < 32; e++) begin
          scale = ((scale_seed * 7 + e * 13) % 61) - 30;
          value = exact_fp32($urandom_range(0, 30) - 15, scale);
          data[16*e +: 16] = value[31:16];
        end
      end else begin
        for (int e = 0; e < 16; e++) begin
          scale = ((scale_seed * 7 + e * 13) % 101) - 50;
          data[32*e +: 32] = exact_fp32($urandom_range(0, 30) - 15, scale);
        end
      end
      return data;
    endfunction
  endclass

  // engine model

  class cre_chunk;
    int id = 0;
    int slice = 0;
    int slot = 0;
    int epoch = 0;
    int tenant = 0;
    int collective = 0;
    int grant_cycle = 0;
    int arrivals = 0;
    int participants = 0;
    logic format = 0;
    logic [127:0] sum [4] = '{default: 128'd0};
    int last_collective = 0;
    bit done = 0;
    bit delivered = 0;
    bit aborted = 0;
    int release_cycle = 0;
    int link_mask = 0;
    int charges [$];

    function int handle();
      return (slice << 14) | (slot << 6) | epoch;
    endfunction
  endclass

  typedef struct {
    int amount;
    int owner;
  } charge_t;

  class cre_model;
    int errors = 0;
    int error_limit = 0;
    bit trace = 0;
    int now = 0;
    string context_name = "";

    // configuration as written over APB
    bit coll_enable [COLLECTIVES];
    int coll_pool [COLLECTIVES];
    bit coll_format [COLLECTIVES];
    int coll_tenant [COLLECTIVES];
    int coll_participants [COLLECTIVES];
    logic [63:0] bitmap [COLLECTIVES];
    int quota [TENANTS];
    int quantum [TENANTS];

    // slots and chunks
    int next_epoch [SLICES];
    cre_chunk holder [SLICES][SLOTS];
    cre_chunk held [SLICES][SLOTS];
    cre_chunk awaiting [int][$];
    cre_chunk released [$];
    int chunk_count = 0;
    int contribution_count = 0;

    // drop and abort counters since the last clear
    int count_nonmember;
    int count_closed;
    int count_epoch;
    int count_tenant;
    int count_abort_closed;
    int count_release_not_held;

    // open slots per tenant and pool, lower bound and pending releases
    int open_lower [TENANTS];
    int undelivered [TENANTS];
    int pool_open [SLICES];
    int pool_undelivered [SLICES];

    // deficit bounds with lookup charges of unknown timing
    int deficit_low [TENANTS];
    int deficit_high [TENANTS];
    charge_t low_pending [TENANTS][$];
    charge_t high_pending [TENANTS][$];

    // A lookup charge is seen here only when its contribution's last beat is taken, and it may
    // have been applied before refills that met the quantum. The credit those refills lost to
    // the quantum is kept, and a late charge lowers the upper bound only by what exceeds it.
    int absorbed [TENANTS];

    // tenants active by their last grant, and the refill of the previous answer cycle
    int last_grant [TENANTS];
    bit refill_certain = 0;
    bit refill_possible = 0;

    // history of bounds per cycle
    int history_lower [HISTORY][TENANTS];
    int history_upper [HISTORY][TENANTS];
    int history_deficit_low [HISTORY][TENANTS];
    int history_deficit_high [HISTORY][TENANTS];
    int history_free_low [HISTORY][SLICES];

    // grants of this and of the previous answer cycle
    bit granted_tenant [TENANTS] = '{default: 1'b0};
    bit granted_pool [SLICES] = '{default: 1'b0};
    bit any_grant = 0;
    bit deficit_refusal = 0;
    int previous_answer_cycle = 0;
    bit previous_tenant [TENANTS];
    bit previous_pool [SLICES];
    int abort_cycle [SLICES];
    int supply_window = 0;

    // statistics
    int grants_by_tenant [TENANTS] = '{default: 0};
    int refusals [4] = '{default: 0};
    int refills = 0;
    int results = 0;
    int unexplained_busy = 0;

    function new();
      error_limit = 30;
      supply_window = 32;
      context_name = "";
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("MISMATCH cycle %0d %s: %s", now, context_name, text);
    endfunction

    // a core reset loses every table, counter, open slot and epoch
    function void reset_core();
      foreach (coll_enable[c]) begin
        coll_enable[c] = 0;
        coll_pool[c] = 0;
        coll_format[c] = 0;
        coll_tenant[c] = 0;
        coll_participants[c] = 0;
        bitmap[c] = 64'd0;
      end
      foreach (quota[t]) begin
        quota[t] = 0;
        quantum[t] = 0;
        open_lower[t] = 0;
        undelivered[t] = 0;
        deficit_low[t] = 0;
        deficit_high[t] = 0;
        low_pending[t].delete();
        high_pending[t].delete();
        absorbed[t] = 0;
        last_grant[t] = -100000;
        previous_tenant[t] = 0;
      end
      for (int p = 0; p < SLICES; p++) begin
        next_epoch[p] = 1;
        pool_open[p] = 0;
        pool_undelivered[p] = 0;
        previous_pool[p] = 0;
        abort_cycle[p] = -1000;
        for (int s = 0; s < SLOTS; s++) begin
          holder[p][s] = null;
          held[p][s] = null;
        end
      end
      awaiting.delete();
      released.delete();
      count_nonmember = 0;
      count_closed = 0;
      count_epoch = 0;
      count_tenant = 0;
      count_abort_closed = 0;
      count_release_not_held = 0;
      previous_answer_cycle = -10;
      refill_certain = 0;
      refill_possible = 0;
      for (int h = 0; h < HISTORY; h++) begin
        for (int t = 0; t < TENANTS; t++) begin
          history_lower[h][t] = 0;
          history_upper[h][t] = 0;
          history_deficit_low[h][t] = 0;
          history_deficit_high[h][t] = 0;
        end
        for (int p = 0; p < SLICES; p++)
          history_free_low[h][p] = SLOTS;
      end
    endfunction

    // configuration writes

    function void write_collective(int c, logic [31:0] value);
      coll_enable[c] = value[0];
      coll_pool[c] = int'(value[2:1]);
      coll_format[c] = value[3];
      coll_tenant[c] = int'(value[8:4]);
      coll_participants[c] = int'(value[15:9]);
    endfunction

    function logic [31:0] collective_word(int c);
      return {16'd0, 7'(coll_participants[c]), 5'(coll_tenant[c]), coll_format[c], 2'(coll_pool[c]), coll_enable[c]};
    endfunction

    function int lowest_member(int c);
      for (int n = 0; n < 64; n++)
        if (bitmap[c][n])
          return n;
      return -1;
    endfunction

    function void members_of(int c, ref int members [$]);
      members.delete();
      for (int n = 0; n < 64; n++)
        if (bitmap[c][n])
          members.push_back(n);
    endfunction

    function void clear_counters();
      count_nonmember = 0;
      count_closed = 0;
      count_epoch = 0;
      count_tenant = 0;
      count_abort_closed = 0;
      count_release_not_held = 0;
    endfunction

    // deficit bounds

    function int floor_deficit(int value);
      return value < DEFICIT_FLOOR ? DEFICIT_FLOOR : value;
    endfunction

    function int refill_value(int value, int amount);
      return value + amount < amount ? value + amount : amount;
    endfunction

    function int pending_sum(int t);
      int total;
      total = 0;
      foreach (low_pending[t][i])
        total += low_pending[t][i].amount;
      return total;
    endfunction

    function int low_bound(int t);
      return floor_deficit(deficit_low[t] - pending_sum(t));
    endfunction

    function int high_bound(int t);
      return deficit_high[t];
    endfunction

    function void lookup_charge(int t, int amount, int owner);
      charge_t charge;
      int taken;
      charge.amount = amount;
      charge.owner = owner;
      low_pending[t].push_back(charge);
      taken = absorbed[t] < amount ? absorbed[t] : amount;
      absorbed[t] -= taken;
      charge.amount = amount - taken;
      high_pending[t].push_back(charge);
    endfunction

    // a charge seen to have been applied joins both bounds
    function void commit_charges(int owner);
      for (int t = 0; t < TENANTS; t++) begin
        for (int i = low_pending[t].size() - 1; i >= 0; i--) begin
          if (low_pending[t][i].owner == owner) begin
            deficit_low[t] = floor_deficit(deficit_low[t] - low_pending[t][i].amount);
            low_pending[t].delete(i);
          end
        end
        for (int i = high_pending[t].size() - 1; i >= 0; i--) begin
          if (high_pending[t][i].owner == owner) begin
            deficit_high[t] = floor_deficit(deficit_high[t] - high_pending[t][i].amount);
            high_pending[t].delete(i);
          end
        end
      end
    endfunction

    function void commit_all_charges();
      for (int t = 0; t < TENANTS; t++) begin
        deficit_low[t] = low_bound(t);
        low_pending[t].delete();
        foreach (high_pending[t][i])
          deficit_high[t] = floor_deficit(deficit_high[t] - high_pending[t][i].amount);
        high_pending[t].delete();
        absorbed[t] = 0;
      end
    endfunction

    // A refill moves pending charges ahead of it for the upper bound and after it for the lower
    // one. For a refill that may or may not have happened, each bound takes the outcome that is
    // further out, which is the deficit kept when the quantum was lowered below it.
    function void refill(bit certain);
      int uncapped;
      int refilled;
      if (certain)
        refills++;
      for (int t = 0; t < TENANTS; t++) begin
        foreach (high_pending[t][i])
          deficit_high[t] = floor_deficit(deficit_high[t] - high_pending[t][i].amount);
        high_pending[t].delete();
        uncapped = deficit_high[t];
        refilled = refill_value(deficit_high[t], quantum[t]);
        absorbed[t] += uncapped + quantum[t] - refilled;
        deficit_high[t] = certain || refilled > uncapped ? refilled : uncapped;
        refilled = refill_value(deficit_low[t], quantum[t]);
        if (certain || refilled < deficit_low[t])
          deficit_low[t] = refilled;
      end
    endfunction

    function void set_deficit(int t, int value);
      deficit_low[t] = value;
      deficit_high[t] = value;
      low_pending[t].delete();
      high_pending[t].delete();
      absorbed[t] = 0;
    endfunction

    // Activity is kept in two windows, so a tenant is active for ACTIVE_WINDOW to twice that
    // after its last grant. The bounds allow a few cycles for the grant to reach the tenant bank.
    function bit surely_active(int t, int cycle);
      return cycle - last_grant[t] <= ACTIVE_WINDOW - 4;
    endfunction

    function bit maybe_active(int t, int cycle);
      return cycle - last_grant[t] <= 2 * ACTIVE_WINDOW + 4;
    endfunction

    // the bounds of this and of the previous cycle, as the tenant bank reads its registers
    function bit surely_credit(int t, int cycle);
      return low_bound(t) > 0 && history_deficit_low[(cycle - 1 + HISTORY) % HISTORY][t] > 0;
    endfunction

    function bit maybe_credit(int t, int cycle);
      return high_bound(t) > 0 || history_deficit_high[(cycle - 1 + HISTORY) % HISTORY][t] > 0;
    endfunction

    // A pool surely has no open slot when every chunk has been delivered and its slot has long
    // been returned. It may have none once every chunk has taken its last contribution, and a
    // grant of the previous cycle may not have been counted yet.
    function bit surely_idle(int p, int cycle);
      return free_low(p) == SLOTS && history_free_low[(cycle - 1 + HISTORY) % HISTORY][p] == SLOTS;
    endfunction

    function bit maybe_idle(int p, bit previous);
      return pool_open[p] <= (previous && previous_pool[p] ? 1 : 0);
    endfunction

    // refill of a decision that refused a request for deficit alone and granted nothing
    function void round_end(int cycle, bit previous, bit valid [4], int status [4], int collective [4]);
      bit waiting;
      bit surely_held;
      bit maybe_held;
      bit surely_empty;
      bit maybe_empty;
      bit certain;
      bit possible;
      int pool;

      waiting = 0;
      surely_empty = 0;
      maybe_empty = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (valid[lane] && status[lane] == STATUS_GRANTED)
          any_grant = 1;
        if (valid[lane] && status[lane] == STATUS_DEFICIT) begin
          deficit_refusal = 1;
          pool = coll_pool[collective[lane]];
          surely_empty |= surely_idle(pool, cycle);
          maybe_empty |= maybe_idle(pool, previous);
        end
      end
      waiting = deficit_refusal && !any_grant;

      surely_held = 0;
      maybe_held = 0;
      for (int t = 0; t < TENANTS; t++) begin
        surely_held |= surely_active(t, cycle) && surely_credit(t, cycle);
        maybe_held |= maybe_active(t, cycle) && maybe_credit(t, cycle);
      end

      if (!previous) begin
        refill_certain = 0;
        refill_possible = 0;
      end
      certain = waiting && !refill_possible && (surely_empty || !maybe_held);
      possible = waiting && !refill_certain && (maybe_empty || !surely_held);
      if (possible)
        refill(certain);
      refill_certain = certain;
      refill_possible = possible;
    endfunction

    // open slot bounds

    function int upper_open(int t);
      int count;
      count = open_lower[t] + undelivered[t];
      foreach (released[i])
        if (released[i].tenant == t)
          count++;
      return count;
    endfunction

    function int free_low(int p);
      int count;
      count = SLOTS - pool_open[p] - pool_undelivered[p];
      foreach (released[i])
        if (released[i].slice == p)
          count--;
      return count;
    endfunction

    function int free_exact(int p);
      return SLOTS - pool_open[p] - pool_undelivered[p];
    endfunction

    // end of each sampled edge
    function void tick(int cycle);
      int h;
      now = cycle;
      for (int i = released.size() - 1; i >= 0; i--)
        if (cycle - released[i].release_cycle > 24)
          released.delete(i);
      h = cycle % HISTORY;
      for (int t = 0; t < TENANTS; t++) begin
        history_lower[h][t] = open_lower[t];
        history_upper[h][t] = upper_open(t);
        history_deficit_low[h][t] = low_bound(t);
        history_deficit_high[h][t] = high_bound(t);
      end
      for (int p = 0; p < SLICES; p++)
        history_free_low[h][p] = free_low(p);
    endfunction

    function bit deficit_positive_within(int t, int first, int last);
      for (int c = first; c <= last; c++)
        if (history_deficit_high[(c + HISTORY) % HISTORY][t] > 0)
          return 1;
      return 0;
    endfunction

    function bit deficit_empty_within(int t, int first, int last);
      for (int c = first; c <= last; c++)
        if (history_deficit_low[(c + HISTORY) % HISTORY][t] <= 0)
          return 1;
      return 0;
    endfunction

    function bit at_quota_within(int t, int first, int last);
      for (int c = first; c <= last; c++)
        if (history_upper[(c + HISTORY) % HISTORY][t] >= quota[t])
          return 1;
      return 0;
    endfunction

    function bit pool_empty_within(int p, int first, int last);
      for (int c = first; c <= last; c++)
        if (history_free_low[(c + HISTORY) % HISTORY][p] <= 0)
          return 1;
      return 0;
    endfunction

    // a refusal of one lane, against the grants of its cycle and of the cycle before
    function void check_refusal(int cycle, int lane, int status, logic [15:0] handle, int t, int collective,
                                bit previous, bit granted_tenant [TENANTS], bit granted_pool [SLICES]);
      bit explained;
      int pool;
      pool = coll_pool[collective];
      refusals[status]++;
      if (handle != 16'd0)
        fail($sformatf("lane %0d refused with status %0d but handle %h", lane, status, handle));
      if (status == STATUS_DISABLED) begin
        if (coll_enable[collective])
          fail($sformatf("lane %0d: collective %0d is enabled but refused as disabled", lane, collective));
        return;
      end
      if (!coll_enable[collective]) begin
        fail($sformatf("lane %0d: collective %0d is disabled but answered with status %0d", lane, collective, status));
        return;
      end
      if (status == STATUS_DEFICIT) begin
        if (granted_tenant[t])
          fail($sformatf("lane %0d: tenant %0d refused for deficit while granted on another lane", lane, t));
        if (previous && (previous_tenant[t] || previous_pool[pool]))
          fail($sformatf("lane %0d: refused for deficit, but tenant %0d or pool %0d was granted just before", lane,
                         t, pool));
        if (history_lower[(cycle - 5 + HISTORY) % HISTORY][t] >= quota[t])
          fail($sformatf("lane %0d: refused for deficit, but tenant %0d is at its quota of %0d", lane, t, quota[t]));
        if (!deficit_empty_within(t, cycle - 8, cycle - 1))
          fail($sformatf("lane %0d: tenant %0d refused for deficit with deficit at least %0d", lane, t, low_bound(t)));
        return;
      end

      // busy needs a reason
      explained = granted_tenant[t] || granted_pool[pool];
      explained |= previous && (previous_tenant[t] || previous_pool[pool]);
      explained |= at_quota_within(t, cycle - 8, cycle - 1);
      explained |= pool_empty_within(pool, cycle - supply_window, cycle - 1);
      explained |= cycle - abort_cycle[pool] < 200;
      if (!explained) begin
        unexplained_busy++;
        fail($sformatf("lane %0d: tenant %0d collective %0d refused busy with %0d of %0d slots open, pool %0d with %0d free",
                       lane, t, collective, upper_open(t), quota[t], pool, free_low(pool)));
      end
    endfunction

    // a completed chunk whose result is still in the block, or left it in the last cycles
    function bit result_pending(int slice, int slot, int epoch);
      int key;
      key = (slice << 14) | (slot << 6) | epoch;
      if (awaiting.exists(key) && awaiting[key].size() != 0)
        return 1;
      foreach (released[i])
        if (released[i].delivered && released[i].handle() == key)
          return 1;
      return 0;
    endfunction

    // A grant takes the pool's next epoch, or a later one when each epoch passed over belongs to a result of
    // the same slot still in the block, so that no two results with one header are in the block together. The
    // epoch taken never belongs to a result that has not left the result port.
    function bit epoch_expected(int slice, int slot, int epoch);
      int candidate;
      int key;
      candidate = next_epoch[slice];
      for (int k = 0; k < 63; k++) begin
        key = (slice << 14) | (slot << 6) | candidate;
        if (candidate == epoch)
          return !(awaiting.exists(key) && awaiting[key].size() != 0);
        if (!result_pending(slice, slot, candidate))
          return 0;
        candidate = candidate == 63 ? 1 : candidate + 1;
      end
      return 0;
    endfunction

    // answers of one cycle, sampled at edge cycle, for requests registered four edges earlier
    function void answers(int cycle, bit valid [4], int status [4], logic [15:0] handle [4], int tenant [4],
                          int collective [4]);
      bit previous;
      int pool;
      int slice;
      int slot;
      int epoch;
      int t;
      cre_chunk chunk;

      now = cycle;
      previous = previous_answer_cycle == cycle - 1;
      if (trace)
        for (int lane = 0; lane < 4; lane++)
          if (valid[lane])
            $display("trace %0d lane %0d tenant %0d collective %0d status %0d handle %h deficit %0d..%0d open %0d..%0d",
                     cycle, lane, tenant[lane], collective[lane], status[lane], handle[lane], low_bound(tenant[lane]),
                     high_bound(tenant[lane]), open_lower[tenant[lane]], upper_open(tenant[lane]));
      foreach (granted_tenant[i])
        granted_tenant[i] = 0;
      foreach (granted_pool[i])
        granted_pool[i] = 0;
      any_grant = 0;
      deficit_refusal = 0;

      // grants first, so that refusals can be explained by them
      for (int lane = 0; lane < 4; lane++) begin
        if (valid[lane] && status[lane] == STATUS_GRANTED) begin
          t = tenant[lane];
          pool = coll_pool[collective[lane]];
          slice = int'(handle[lane][15:14]);
          slot = int'(handle[lane][13:6]);
          epoch = int'(handle[lane][5:0]);
          if (!coll_enable[collective[lane]])
            fail($sformatf("lane %0d granted a disabled collective %0d", lane, collective[lane]));
          if (slice != pool)
            fail($sformatf("lane %0d handle %h names slice %0d, collective %0d is in pool %0d", lane, handle[lane],
                           slice, collective[lane], pool));
          if (!epoch_expected(slice, slot, epoch))
            fail($sformatf("lane %0d handle %h has epoch %0d, expected the first from %0d that no result of the slot in the block holds",
                           lane, handle[lane], epoch, next_epoch[slice]));
          if (holder[slice][slot] != null)
            fail($sformatf("lane %0d handle %h: slot %0d of slice %0d is still open (chunk %0d)", lane, handle[lane],
                           slot, slice, holder[slice][slot].id));
          if (held[slice][slot] != null)
            fail($sformatf("lane %0d handle %h: slot %0d of slice %0d is held after an abort (chunk %0d)", lane,
                           handle[lane], slot, slice, held[slice][slot].id));
          if (granted_tenant[t] || granted_pool[slice])
            fail($sformatf("lane %0d: tenant %0d or pool %0d granted twice in one cycle", lane, t, slice));
          if (previous && (previous_tenant[t] || previous_pool[slice]))
            fail($sformatf("lane %0d: tenant %0d or pool %0d granted in two consecutive cycles", lane, t, slice));
          if (open_lower[t] >= quota[t])
            fail($sformatf("lane %0d: tenant %0d granted with %0d open slots and quota %0d", lane, t, open_lower[t],
                           quota[t]));
          if (!deficit_positive_within(t, cycle - 8, cycle - 1))
            fail($sformatf("lane %0d: tenant %0d granted with deficit at most %0d", lane, t, high_bound(t)));
          granted_tenant[t] = 1;
          granted_pool[slice] = 1;
          grants_by_tenant[t]++;
          last_grant[t] = cycle;

          // the grant opens the slot and charges the tenant
          chunk = new();
          chunk.id = chunk_count++;
          chunk.slice = slice;
          chunk.slot = slot;
          chunk.epoch = epoch;
          chunk.tenant = t;
          chunk.collective = collective[lane];
          chunk.grant_cycle = cycle;
          holder[slice][slot] = chunk;
          next_epoch[slice] = epoch == 63 ? 1 : epoch + 1;
          open_lower[t]++;
          pool_open[slice]++;
          deficit_low[t] = floor_deficit(deficit_low[t] - (coll_format[collective[lane]] ? 8 : 4));
          deficit_high[t] = floor_deficit(deficit_high[t] - (coll_format[collective[lane]] ? 8 : 4));
        end
      end

      // refusals
      for (int lane = 0; lane < 4; lane++)
        if (valid[lane] && status[lane] != STATUS_GRANTED)
          check_refusal(cycle, lane, status[lane], handle[lane], tenant[lane], collective[lane], previous,
                        granted_tenant, granted_pool);

      round_end(cycle, previous, valid, status, collective);

      previous_answer_cycle = cycle;
      previous_tenant = granted_tenant;
      previous_pool = granted_pool;
    endfunction

    // a contribution whose last beat was accepted at its link
    function void contribution(int link, logic [31:0] header, logic [127:0] data [4], int owner);
      int c;
      int participant;
      int slice;
      int slot;
      int epoch;
      int t;
      cre_chunk chunk;

      contribution_count++;
      c = int'(header[31:24]);
      participant = int'(header[7:2]);
      slice = int'(header[23:22]);
      slot = int'(header[21:14]);
      epoch = int'(header[13:8]);

      if (!bitmap[c][participant]) begin
        count_nonmember++;
        return;
      end
      t = coll_tenant[c];
      if (participant != lowest_member(c))
        lookup_charge(t, coll_format[c] ? 8 : 4, owner);

      chunk = holder[slice][slot];
      if (chunk == null) begin
        count_closed++;
        return;
      end
      if (chunk.epoch != epoch) begin
        count_epoch++;
        return;
      end
      if (chunk.tenant != t) begin
        count_tenant++;
        return;
      end

      // accepted
      if (chunk.arrivals == 0) begin
        chunk.participants = coll_participants[c];
        chunk.format = coll_format[c];
        for (int k = 0; k < 4; k++)
          chunk.sum[k] = beat_add(beat_negative_zero(chunk.format), data[k], chunk.format);
      end else begin
        for (int k = 0; k < 4; k++)
          chunk.sum[k] = beat_add(chunk.sum[k], data[k], chunk.format);
      end
      chunk.arrivals++;
      chunk.link_mask |= 1 << link;
      chunk.charges.push_back(owner);
      if (chunk.arrivals == chunk.participants) begin
        chunk.done = 1;
        chunk.last_collective = c;
        holder[slice][slot] = null;
        awaiting[chunk.handle()].push_back(chunk);
        open_lower[chunk.tenant]--;
        undelivered[chunk.tenant]++;
        pool_open[slice]--;
        pool_undelivered[slice]++;
      end
    endfunction

    // a whole result of four beats on one link
    function void result(int link, logic [31:0] header [4], logic [127:0] data [4]);
      int key;
      cre_chunk chunk;
      logic [31:0] expected;

      key = int'(header[0][23:8]);
      if (!awaiting.exists(key) || awaiting[key].size() == 0) begin
        fail($sformatf("result on link %0d with header %h matches no completed chunk", link, header[0]));
        return;
      end
      chunk = awaiting[key].pop_front();
      if (awaiting[key].size() == 0)
        awaiting.delete(key);
      results++;
      for (int k = 0; k < 4; k++) begin
        expected = {8'(chunk.last_collective), 2'(chunk.slice), 8'(chunk.slot), 6'(chunk.epoch), 5'd0, chunk.format,
                    2'(k)};
        if (header[k] !== expected)
          fail($sformatf("result chunk %0d beat %0d on link %0d: header %h, expected %h", chunk.id, k, link,
                         header[k], expected));
        if (data[k] !== chunk.sum[k])
          fail($sformatf("result chunk %0d (slice %0d slot %0d epoch %0d, %s, %0d arrivals) beat %0d: data %h, expected %h",
                         chunk.id, chunk.slice, chunk.slot, chunk.epoch, chunk.format ? "bf16" : "fp32",
                         chunk.arrivals, k, data[k], chunk.sum[k]));
      end
      chunk.delivered = 1;
      chunk.release_cycle = now;
      released.push_back(chunk);
      undelivered[chunk.tenant]--;
      pool_undelivered[chunk.slice]--;
      foreach (chunk.charges[i])
        commit_charges(chunk.charges[i]);
    endfunction

    // An abort written over APB closes a slot open with the handle's epoch and holds it, still charged to its
    // tenant and pool. A handle of a chunk that has completed names no open slot, whatever was granted since.
    function void abort(int handle);
      cre_chunk chunk;
      int slice;
      int slot;
      slice = (handle >> 14) & 3;
      slot = (handle >> 6) & 255;
      chunk = holder[slice][slot];
      abort_cycle[slice] = now;
      if (chunk == null || chunk.epoch != (handle & 63)) begin
        count_abort_closed++;
        return;
      end
      chunk.aborted = 1;
      holder[slice][slot] = null;
      held[slice][slot] = chunk;
    endfunction

    // a release written over APB returns a slot held with the handle's epoch to its pool and its tenant's quota
    function void release_held(int handle);
      cre_chunk chunk;
      int slice;
      int slot;
      slice = (handle >> 14) & 3;
      slot = (handle >> 6) & 255;
      chunk = held[slice][slot];
      abort_cycle[slice] = now;
      if (chunk == null || chunk.epoch != (handle & 63)) begin
        count_release_not_held++;
        return;
      end
      held[slice][slot] = null;
      chunk.release_cycle = now;
      released.push_back(chunk);
      open_lower[chunk.tenant]--;
      pool_open[slice]--;
    endfunction

    function int outstanding_results();
      int count;
      count = 0;
      foreach (awaiting[key])
        count += awaiting[key].size();
      return count;
    endfunction

    function int open_exact(int t);
      return open_lower[t] + undelivered[t];
    endfunction
  endclass

endpackage
