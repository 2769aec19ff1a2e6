module cre_sched_results (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       arrive_valid,
  input  logic [7:0] arrive_slot,
  input  logic [5:0] arrive_epoch,
  input  logic       allocate_valid,
  input  logic [1:0] allocate_link,
  input  logic [3:0] depart,
  input  logic [7:0] head_slot,
  input  logic [5:0] counter,
  output logic [5:0] grant_epoch
);

  // events from the merge, second register on their way from the north strip
  logic       arrive_q;
  logic [7:0] arrive_slot_q;
  logic [5:0] arrive_epoch_q;
  logic       allocate_q;
  logic [1:0] allocate_link_q;
  logic [3:0] depart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_q <= 1'b0;
      allocate_q <= 1'b0;
      depart_q <= '0;
    end else begin
      arrive_q <= arrive_valid;
      allocate_q <= allocate_valid;
      depart_q <= depart;
    end
  end

  logic arrive_clk;

  cre_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (arrive_valid),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_slot_q <= arrive_slot;
    arrive_epoch_q <= arrive_epoch;
  end

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      allocate_link_q <= allocate_link;
    end
  end

  // {slot, epoch} of the slice's results, two waiting in the merge and two in each link,
  // each list oldest first
  logic [13:0] record [5][2];
  logic [1:0]  record_count [5];

  logic [4:0]  push;
  logic [4:0]  pop;
  logic [13:0] push_record [5];

  always_comb begin
    push[0] = arrive_q;
    pop[0] = allocate_q;
    push_record[0] = {arrive_slot_q, arrive_epoch_q};
    for (int l = 0; l < 4; l++) begin
      push[l + 1] = allocate_q & (allocate_link_q == 2'(l));
      pop[l + 1] = depart_q[l];
      push_record[l + 1] = record[0][0];
    end
  end

  for (genvar r = 0; r < 5; r++) begin : g_list
    logic [1:0]  count_q;
    logic [13:0] first_q;
    logic [13:0] second_q;
    logic [1:0]  kept;
    logic        first_load;
    logic        second_load;
    logic        first_clk;
    logic        second_clk;

    assign kept = count_q - 2'(pop[r]);
    assign first_load = pop[r] | (push[r] & (kept == 2'd0));
    assign second_load = push[r] & (kept == 2'd1);

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= kept + 2'(push[r]);
      end
    end

    cre_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    cre_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_q <= (kept == 2'd0) ? push_record[r] : second_q;
    end

    always_ff @(posedge second_clk) begin
      second_q <= push_record[r];
    end

    assign record_count[r] = count_q;
    assign record[r][0] = first_q;
    assign record[r][1] = second_q;
  end

  // Results of the head slot whose epochs lie 0 to 10 steps ahead of the counter, which
  // skips 0. There are at most ten, so one of the eleven steps is clear. The mask is
  // registered, which is safe because the head and the counter change only in a grant or
  // when a slot lands in an empty buffer, and the pool is not granted in the next cycle.
  logic [10:0] ahead;
  logic [10:0] ahead_q;

  always_comb begin
    ahead = '0;
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < 2; k++) begin
        logic [6:0] step;
        step = {1'b0, record[r][k][5:0]} - {1'b0, counter};
        if (step[6]) begin
          step = step + 7'd63;
        end
        if (2'(k) < record_count[r] && record[r][k][13:6] == head_slot && step <= 7'd10) begin
          ahead[step[3:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_q <= '0;
    end else begin
      ahead_q <= ahead;
    end
  end

  // first clear step
  logic [3:0] skip;
  logic [6:0] sum;

  always_comb begin
    skip = 4'd10;
    for (int k = 9; k >= 0; k--) begin
      if (!ahead_q[k]) begin
        skip = 4'(k);
      end
    end
  end

  assign sum = {1'b0, counter} + {3'd0, skip};
  assign grant_epoch = (sum > 7'd63) ? 6'(sum - 7'd63) : sum[5:0];

endmodule
