module cre_crossbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  head_request,
  input  logic [3:0]   head_last,
  input  logic [511:0] head_data,
  input  logic [127:0] head_tag,
  output logic [3:0]   beat_pop,

  output logic [3:0]   in_valid,
  output logic [511:0] in_data,
  output logic [127:0] in_tag,
  input  logic [3:0]   in_ready,
  output logic [3:0]   slice_ready
);

  // slice ready capture
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_ready <= 4'd0;
    end else begin
      slice_ready <= in_ready;
    end
  end

  logic [3:0] send;
  logic [1:0] select [4];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic         locked;
    logic [1:0]   locked_link;
    logic [1:0]   pointer;
    logic [3:0]   request;
    logic         found;
    logic [1:0]   winner;

    // requests for this slice
    always_comb begin
      for (int l = 0; l < 4; l++) begin
        request[l] = head_request[4*l + s];
      end
    end

    // round robin from the pointer
    always_comb begin
      found = 1'b0;
      winner = pointer;
      for (int k = 0; k < 4; k++) begin
        if (!found && request[2'(pointer + 2'(k))]) begin
          found = 1'b1;
          winner = 2'(pointer + 2'(k));
        end
      end
    end

    // A free slice input starts a contribution in the cycle it is chosen, so that
    // contributions follow each other without a gap.
    assign send[s] = slice_ready[s] & (locked | found);
    assign select[s] = locked ? locked_link : winner;

    always_ff @(posedge clk) begin
      if (rst) begin
        locked <= 1'b0;
        locked_link <= 2'd0;
        pointer <= 2'd0;
      end else begin
        if (send[s]) begin
          locked <= ~head_last[select[s]];
          locked_link <= select[s];
        end
        if (send[s] && !locked) begin
          pointer <= winner + 2'd1;
        end
      end
    end

    // wire stage
    // The selected word is registered once on its way across the south strip and again
    // at the slice pins, so neither leg carries the whole distance.
    logic         stage_clk;
    logic         stage_valid;
    logic [127:0] stage_data;
    logic [31:0]  stage_tag;

    cre_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (send[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= head_data[128*select[s] +: 128];
      stage_tag <= head_tag[32*select[s] +: 32];
    end

    // slice input registers
    logic         slice_clk;
    logic         valid_q;
    logic [127:0] data_q;
    logic [31:0]  tag_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        stage_valid <= send[s];
        valid_q <= stage_valid;
      end
    end

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      data_q <= stage_data;
      tag_q <= stage_tag;
    end

    assign in_valid[s] = valid_q;
    assign in_data[128*s +: 128] = data_q;
    assign in_tag[32*s +: 32] = tag_q;
  end

  // beat pops per link
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      beat_pop[l] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (send[s] && select[s] == 2'(l)) begin
          beat_pop[l] = 1'b1;
        end
      end
    end
  end

endmodule
