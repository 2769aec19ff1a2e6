module cre_slice_rmw #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [1:0]   read_beat,
  input  logic [7:0]   read_slot,
  input  logic         read_format,
  input  logic [511:0] bank_data,
  output logic         pop,
  input  logic [127:0] pop_data,
  input  logic         decision_first,
  input  logic         decision_write,
  input  logic         decision_result,
  output logic [1:0]   write_beat,
  output logic [7:0]   write_slot,
  output logic         write_bank,
  output logic         write_result,
  output logic [127:0] write_data
);

  localparam int SINGLE_PASSES = 4 / LANES;
  localparam int HALF_PASSES = 8 / LANES;
  localparam int SEGMENTS = 8 / LANES;
  localparam int SEGMENT_BITS = 16 * LANES;

  // token of a pass through the adders
  typedef struct packed {
    logic       valid;
    logic [1:0] beat;
    logic [7:0] slot;
    logic       format;
    logic [1:0] pass;
    logic       last;
    logic       bank;
    logic       result;
  } token_t;

  token_t stage1;
  token_t stage2;

  // memory stage
  // A write-back to the same slot and bank in the cycle after the read is
  // the only one the read can miss, so the operand takes the write register
  // in that case.
  logic       memory_valid;
  logic [1:0] memory_beat;
  logic [7:0] memory_slot;
  logic       memory_format;
  logic       memory_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_valid <= 1'b0;
      memory_beat <= '0;
      memory_slot <= '0;
      memory_format <= 1'b0;
      memory_bypass <= 1'b0;
    end else begin
      memory_valid <= read_valid;
      memory_beat <= read_beat;
      memory_slot <= read_slot;
      memory_format <= read_format;
      memory_bypass <= read_valid && stage2.valid && stage2.last && stage2.bank
                    && stage2.slot == read_slot && stage2.beat == read_beat;
    end
  end

  assign pop = memory_valid;

  // operand registers
  logic         operand_clk;
  logic [127:0] operand;
  logic [127:0] contribution;
  logic [127:0] bank_word;

  always_comb begin
    bank_word = '0;
    for (int k = 0; k < 4; k++) begin
      if (memory_beat == 2'(k))
        bank_word = bank_data[128 * k +: 128];
    end
  end

  cre_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (memory_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= memory_bypass ? write_data : bank_word;
    contribution <= pop_data;
  end

  // pass issue
  // The one-hot select holds a bit per format and pass, FP32 passes first,
  // so the lane multiplexers decode nothing.
  localparam int SELECTS = SINGLE_PASSES + HALF_PASSES;

  token_t             issue;
  logic               issue_last;
  logic [SELECTS-1:0] issue_select;

  assign issue_last = memory_format ? (HALF_PASSES == 1) : (SINGLE_PASSES == 1);

  always_ff @(posedge clk) begin
    if (rst)
      issue_select <= '0;
    else if (memory_valid)
      issue_select <= memory_format ? SELECTS'(1) << SINGLE_PASSES : SELECTS'(1);
    else if (issue.valid && !issue.last)
      issue_select <= issue_select << 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= '0;
    end else if (memory_valid) begin
      issue.valid <= 1'b1;
      issue.beat <= memory_beat;
      issue.slot <= memory_slot;
      issue.format <= memory_format;
      issue.pass <= '0;
      issue.last <= issue_last;
      issue.bank <= 1'b0;
      issue.result <= 1'b0;
    end else if (issue.valid && !issue.last) begin
      issue.pass <= issue.pass + 2'd1;
      issue.last <= issue.format ? (issue.pass == 2'(HALF_PASSES - 2)) : (issue.pass == 2'(SINGLE_PASSES - 2));
    end else begin
      issue.valid <= 1'b0;
    end
  end

  // lane operands
  // FP32 element p*LANES+j goes to lane j in pass p. BF16 elements are
  // widened by appending zeros. A first contribution adds to -0.
  logic [31:0] lane_a [LANES];
  logic [31:0] lane_b [LANES];
  logic [31:0] lane_sum [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_a[j] = '0;
      lane_b[j] = '0;
      for (int p = 0; p < SINGLE_PASSES; p++) begin
        lane_a[j] = lane_a[j] | ({32{issue_select[p]}} & contribution[32 * (p * LANES + j) +: 32]);
        lane_b[j] = lane_b[j] | ({32{issue_select[p]}} & operand[32 * (p * LANES + j) +: 32]);
      end
      for (int p = 0; p < HALF_PASSES; p++) begin
        lane_a[j][31:16] = lane_a[j][31:16] | ({16{issue_select[SINGLE_PASSES + p]}} & contribution[16 * (p * LANES + j) +: 16]);
        lane_b[j][31:16] = lane_b[j][31:16] | ({16{issue_select[SINGLE_PASSES + p]}} & operand[16 * (p * LANES + j) +: 16]);
      end
      if (decision_first)
        lane_b[j] = 32'h8000_0000;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    cre_fp32_add u_add (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .in_valid      (issue.valid),
      .in_round_bf16 (issue.format),
      .in_a          (lane_a[j]),
      .in_b          (lane_b[j]),
      .sum           (lane_sum[j])
    );
  end

  // tokens beside the adder stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= issue;
      stage1.bank <= decision_write;
      stage1.result <= decision_result;
      stage2 <= stage1;
    end
  end

  // write register
  // FP32 pass p fills segments 2p and 2p+1, BF16 pass p fills segment p.
  logic [127:0] assembled;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      if (stage2.format)
        assembled[16 * h +: 16] = lane_sum[h % LANES][31:16];
      else
        assembled[16 * h +: 16] = lane_sum[(h / 2) % LANES][16 * (h % 2) +: 16];
    end
  end

  for (genvar g = 0; g < SEGMENTS; g++) begin : g_segment
    logic segment_clk;
    logic load;

    assign load = stage2.valid && (stage2.format ? (stage2.pass == 2'(g)) : (stage2.pass == 2'(g / 2)));

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    logic [SEGMENT_BITS-1:0] value;

    always_ff @(posedge segment_clk)
      value <= assembled[SEGMENT_BITS * g +: SEGMENT_BITS];

    assign write_data[SEGMENT_BITS * g +: SEGMENT_BITS] = value;
  end

  // write-back token
  always_ff @(posedge clk) begin
    if (rst) begin
      write_beat <= '0;
      write_slot <= '0;
      write_bank <= 1'b0;
      write_result <= 1'b0;
    end else begin
      write_beat <= stage2.beat;
      write_slot <= stage2.slot;
      write_bank <= stage2.valid && stage2.last && stage2.bank;
      write_result <= stage2.valid && stage2.last && stage2.result;
    end
  end

endmodule
