module cre_fp32_add (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_round_bf16,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] sum
);

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = in_a[30:23] == 8'd0;
  assign b_zero = in_b[30:23] == 8'd0;
  assign a_inf = (&in_a[30:23]) & ~|in_a[22:0];
  assign b_inf = (&in_b[30:23]) & ~|in_b[22:0];
  assign a_nan = (&in_a[30:23]) & |in_a[22:0];
  assign b_nan = (&in_b[30:23]) & |in_b[22:0];

  logic [1:0] special;
  logic       special_sign;

  always_comb begin
    special = SPECIAL_NONE;
    special_sign = 1'b0;
    if (a_nan || b_nan || (a_inf && b_inf && (in_a[31] != in_b[31]))) begin
      special = SPECIAL_NAN;
    end else if (a_inf || b_inf) begin
      special = SPECIAL_INF;
      special_sign = a_inf ? in_a[31] : in_b[31];
    end else if (a_zero && b_zero) begin
      special = SPECIAL_ZERO;
      special_sign = in_a[31] & in_b[31];
    end
  end

  // order by magnitude
  // Subnormal encodings compare below every normal one, so the raw compare
  // still picks the right operand after the flush.
  logic swap;

  cre_prefix_add #(
    .WIDTH (31)
  ) u_compare (
    .a         (in_b[30:0]),
    .b         (~in_a[30:0]),
    .carry_in  (1'b0),
    .sum       (),
    .carry_out (swap)
  );

  // align both mantissas
  // Each mantissa is shifted by its exponent's distance below the other one,
  // in parallel with the compare. The larger operand's distance is zero or
  // negative and leaves it unshifted, so stage 2 only has to select. The
  // shift saturates at 31, which moves all 27 bits into the sticky bit.
  function automatic logic [26:0] align(input logic [26:0] mantissa, input logic [8:0] distance);
    logic [4:0]  shift;
    logic [26:0] shifted;
    logic [26:0] lost_mask;
    logic        sticky;
    if (distance[8])
      shift = 5'd0;
    else if (distance[7:5] != 3'd0)
      shift = 5'd31;
    else
      shift = distance[4:0];
    shifted = mantissa >> shift;
    lost_mask = ~(27'h7FF_FFFF << shift);
    sticky = |(mantissa & lost_mask);
    return {shifted[26:1], shifted[0] | sticky};
  endfunction

  logic [8:0]  a_distance;
  logic [8:0]  b_distance;
  logic [26:0] a_mantissa;
  logic [26:0] b_mantissa;

  cre_prefix_add #(
    .WIDTH (9)
  ) u_a_distance (
    .a         ({1'b0, in_b[30:23]}),
    .b         (~{1'b0, in_a[30:23]}),
    .carry_in  (1'b1),
    .sum       (a_distance),
    .carry_out ()
  );

  cre_prefix_add #(
    .WIDTH (9)
  ) u_b_distance (
    .a         ({1'b0, in_a[30:23]}),
    .b         (~{1'b0, in_b[30:23]}),
    .carry_in  (1'b1),
    .sum       (b_distance),
    .carry_out ()
  );

  // The exponent is kept one above the larger operand's, ready for the
  // normalization that follows.
  logic [8:0] exponent_above;

  cre_prefix_add #(
    .WIDTH (9)
  ) u_exponent_above (
    .a         ({1'b0, swap ? in_b[30:23] : in_a[30:23]}),
    .b         (9'd0),
    .carry_in  (1'b1),
    .sum       (exponent_above),
    .carry_out ()
  );

  assign a_mantissa = a_zero ? 27'd0 : {1'b1, in_a[22:0], 3'b000};
  assign b_mantissa = b_zero ? 27'd0 : {1'b1, in_b[22:0], 3'b000};

  // stage 1 registers
  logic        stage1_valid;
  logic        stage1_clk;
  logic        stage1_swap;
  logic        stage1_sign;
  logic [8:0]  stage1_exponent;
  logic [26:0] stage1_a;
  logic [26:0] stage1_b;
  logic        stage1_subtract;
  logic [1:0]  stage1_special;
  logic        stage1_special_sign;
  logic        stage1_round_bf16;

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  cre_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_swap <= swap;
    stage1_sign <= swap ? in_b[31] : in_a[31];
    stage1_exponent <= exponent_above;
    stage1_a <= align(a_mantissa, a_distance);
    stage1_b <= align(b_mantissa, b_distance);
    stage1_subtract <= in_a[31] ^ in_b[31];
    stage1_special <= special;
    stage1_special_sign <= special_sign;
    stage1_round_bf16 <= in_round_bf16;
  end

  // add or subtract magnitudes
  logic [26:0] larger;
  logic [26:0] smaller;
  logic [27:0] raw_sum;

  assign larger = stage1_swap ? stage1_b : stage1_a;
  assign smaller = stage1_swap ? stage1_a : stage1_b;
  cre_prefix_add #(
    .WIDTH (28)
  ) u_sum (
    .a         ({1'b0, larger}),
    .b         ({1'b0, smaller} ^ {28{stage1_subtract}}),
    .carry_in  (stage1_subtract),
    .sum       (raw_sum),
    .carry_out ()
  );

  // leading zero count
  // The sum is reversed into 32 bits with ones above it, so a zero sum
  // counts 28.
  logic [31:0] reversed;
  logic        low_found;
  logic [3:0]  low_index;
  logic [3:0]  high_index;
  logic [4:0]  leading_zeros;

  always_comb begin
    reversed = '1;
    for (int i = 0; i < 28; i++)
      reversed[i] = raw_sum[27 - i];
  end

  cre_first_one16 u_zeros_low (
    .bits  (reversed[15:0]),
    .found (low_found),
    .index (low_index)
  );

  cre_first_one16 u_zeros_high (
    .bits  (reversed[31:16]),
    .found (),
    .index (high_index)
  );

  assign leading_zeros = low_found ? {1'b0, low_index} : {1'b1, high_index};

  // stage 2 registers
  logic        stage2_clk;
  logic        stage2_sign;
  logic [8:0]  stage2_exponent;
  logic [27:0] stage2_sum;
  logic        stage2_zero;
  logic [4:0]  stage2_leading_zeros;
  logic [1:0]  stage2_special;
  logic        stage2_special_sign;
  logic        stage2_round_bf16;

  cre_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_sign <= stage1_sign;
    stage2_exponent <= stage1_exponent;
    stage2_sum <= raw_sum;
    stage2_zero <= raw_sum == 28'd0;
    stage2_leading_zeros <= leading_zeros;
    stage2_special <= stage1_special;
    stage2_special_sign <= stage1_special_sign;
    stage2_round_bf16 <= stage1_round_bf16;
  end

  // normalize
  logic [27:0]       normalized;
  logic [9:0]        exponent;
  logic [23:0]       mantissa;
  logic              guard;
  logic              round_sticky;

  assign normalized = stage2_sum << stage2_leading_zeros;
  cre_prefix_add #(
    .WIDTH (10)
  ) u_exponent (
    .a         ({1'b0, stage2_exponent}),
    .b         (~{5'd0, stage2_leading_zeros}),
    .carry_in  (1'b1),
    .sum       (exponent),
    .carry_out ()
  );
  assign mantissa = normalized[27:4];
  assign guard = normalized[3];
  assign round_sticky = |normalized[2:0];

  // round to nearest even, once for FP32 and once for BF16
  // The BF16 result is the FP32 result rounded again, worked out from the
  // normalized bits so that both increments run side by side. When the FP32
  // round adds one, bits 15 and 16 and the low fifteen bits of the rounded
  // mantissa follow from whether bits 14 to 0 were all ones.
  logic        single_increment;
  logic        low_ones;
  logic        half_increment;
  logic [30:0] single_rounded;
  logic [14:0] half_rounded;

  assign single_increment = guard & (round_sticky | mantissa[0]);
  assign low_ones = &mantissa[14:0];
  assign half_increment = single_increment ? (mantissa[15] | (low_ones & mantissa[16]))
                                           : (mantissa[15] & (mantissa[16] | |mantissa[14:0]));

  cre_prefix_add #(
    .WIDTH (31)
  ) u_single_round (
    .a         ({exponent[7:0], mantissa[22:0]}),
    .b         (31'd0),
    .carry_in  (single_increment),
    .sum       (single_rounded),
    .carry_out ()
  );

  cre_prefix_add #(
    .WIDTH (15)
  ) u_half_round (
    .a         ({exponent[7:0], mantissa[22:16]}),
    .b         (15'd0),
    .carry_in  (half_increment),
    .sum       (half_rounded),
    .carry_out ()
  );

  // result and exceptions
  // The carry of either increment runs into the exponent, so a sum that
  // rounds past the largest finite value becomes infinity with no special
  // case.
  logic [31:0] exception;
  logic        use_exception;

  always_comb begin
    use_exception = 1'b1;
    exception = {stage2_sign, 31'd0};
    if (stage2_special == SPECIAL_NAN)
      exception = 32'h7FC0_0000;
    else if (stage2_special == SPECIAL_INF)
      exception = {stage2_special_sign, 8'hFF, 23'd0};
    else if (stage2_special == SPECIAL_ZERO)
      exception = {stage2_special_sign, 31'd0};
    else if (stage2_zero)
      exception = 32'd0;
    else if (exponent[9] || exponent == 10'd0)
      exception = {stage2_sign, 31'd0};
    else if (exponent[8] || &exponent[7:0])
      exception = {stage2_sign, 8'hFF, 23'd0};
    else
      use_exception = 1'b0;
  end

  always_comb begin
    if (use_exception)
      sum = stage2_round_bf16 ? {exception[31:16], 16'd0} : exception;
    else if (stage2_round_bf16)
      sum = {stage2_sign, half_rounded, 16'd0};
    else
      sum = {stage2_sign, single_rounded};
  end

endmodule
