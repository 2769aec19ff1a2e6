module cre_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   out_valid,
  input  logic [511:0] out_data,
  input  logic [127:0] out_header,
  output logic [3:0]   out_ready,

  output logic [3:0]   result_valid,
  output logic [511:0] result_data,
  output logic [127:0] result_header,
  input  logic [3:0]   result_ready
);

  // slice buffers
  logic [3:0]   complete;
  logic [3:0]   pop;
  logic [127:0] buffer_data [4];
  logic [24:0]  buffer_header [4];

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    cre_result_buffer u_buffer (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .out_valid   (out_valid[s]),
      .out_data    (out_data[128*s +: 128]),
      .out_header  (out_header[32*s +: 32]),
      .out_ready   (out_ready[s]),
      .complete    (complete[s]),
      .pop         (pop[s]),
      .head_data   (buffer_data[s]),
      .head_header (buffer_header[s])
    );
  end

  // egress stop requests
  logic [3:0] link_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready <= 4'd0;
    end else begin
      link_ready <= result_ready;
    end
  end

  // link state
  logic [3:0] busy;
  logic [1:0] link_slice [4];
  logic [1:0] link_beat [4];
  logic [1:0] pointer [4];
  logic [3:0] send;
  logic [3:0] finishing;

  for (genvar l = 0; l < 4; l++) begin : g_send
    assign send[l] = busy[l] & link_ready[l];
    assign finishing[l] = send[l] & (link_beat[l] == 2'd3);
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (send[l] && link_slice[l] == 2'(s)) begin
          pop[s] = 1'b1;
        end
      end
    end
  end

  // results waiting per slice
  logic [1:0] waiting [4];
  logic [3:0] held;
  logic [3:0] available;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held[s] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (busy[l] && !finishing[l] && link_slice[l] == 2'(s)) begin
          held[s] = 1'b1;
        end
      end
      available[s] = ((waiting[s] != 2'd0) | complete[s]) & ~held[s];
    end
  end

  // allocation
  // Links that are idle or sending their last beat choose in index order, each
  // round robin over the slices from its own pointer. The choice takes effect in the
  // next cycle.
  logic [3:0] allocate;
  logic [1:0] choice [4];
  logic [3:0] taken;

  always_comb begin
    logic [3:0] remaining;
    remaining = available;
    taken = 4'd0;
    for (int l = 0; l < 4; l++) begin
      allocate[l] = 1'b0;
      choice[l] = pointer[l];
      if (!busy[l] || finishing[l]) begin
        for (int k = 0; k < 4; k++) begin
          if (!allocate[l] && remaining[2'(pointer[l] + 2'(k))]) begin
            allocate[l] = 1'b1;
            choice[l] = 2'(pointer[l] + 2'(k));
          end
        end
      end
      if (allocate[l]) begin
        remaining[choice[l]] = 1'b0;
        taken[choice[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        waiting[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        waiting[s] <= waiting[s] + 2'(complete[s]) - 2'(taken[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 4'd0;
      for (int l = 0; l < 4; l++) begin
        link_slice[l] <= 2'd0;
        link_beat[l] <= 2'd0;
        pointer[l] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (allocate[l]) begin
          busy[l] <= 1'b1;
          link_slice[l] <= choice[l];
          link_beat[l] <= 2'd0;
          pointer[l] <= choice[l] + 2'd1;
        end else if (send[l]) begin
          busy[l] <= ~finishing[l];
          link_beat[l] <= link_beat[l] + 2'd1;
        end
      end
    end
  end

  // result port registers
  for (genvar l = 0; l < 4; l++) begin : g_port
    logic         valid_q;
    logic         port_clk;
    logic [127:0] data_q;
    logic [31:0]  header_q;
    logic [24:0]  header_fields;

    assign header_fields = buffer_header[link_slice[l]];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= send[l];
      end
    end

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (send[l]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      data_q <= buffer_data[link_slice[l]];
      header_q <= {header_fields[24:17], link_slice[l], header_fields[16:3], 5'd0, header_fields[2:0]};
    end

    assign result_valid[l] = valid_q;
    assign result_data[128*l +: 128] = data_q;
    assign result_header[32*l +: 32] = header_q;
  end

endmodule
