module cre_drop_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  event_valid,
  input  logic [11:0] event_code,
  input  logic        nonmember_event,
  input  logic [5:0]  clear,
  output logic [95:0] counts
);

  // capture at the slice pins
  logic [3:0]  event_valid_q;
  logic [11:0] event_code_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= 4'd0;
    end else begin
      event_valid_q <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_code_q <= event_code;
  end

  // events per counter
  // Counter 0 counts non-member contributions from the lookup, counter k counts slice
  // event code k.
  logic [2:0] increment [6];

  always_comb begin
    increment[0] = 3'(nonmember_event);
    for (int k = 1; k < 6; k++) begin
      increment[k] = 3'd0;
      for (int s = 0; s < 4; s++) begin
        if (event_valid_q[s] && event_code_q[3*s +: 3] == 3'(k)) begin
          increment[k] = increment[k] + 3'd1;
        end
      end
    end
  end

  // saturating counters
  // A write that clears a counter in the same cycle as events leaves the count of those
  // events, so that no event is lost.
  for (genvar k = 0; k < 6; k++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;
    logic [15:0] base;
    logic [16:0] sum;

    assign base = clear[k] ? 16'd0 : count;
    assign sum = 17'(base) + 17'(increment[k]);

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear[k] || increment[k] != 3'd0 || rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= 16'd0;
      end else begin
        count <= sum[16] ? 16'hffff : sum[15:0];
      end
    end

    assign counts[16*k +: 16] = count;
  end

endmodule
