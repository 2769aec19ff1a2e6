module cre_sched_returns (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic [7:0] in_slot,
  output logic       in_ready,
  input  logic       merge_ready,
  input  logic       arrive_valid,
  input  logic [7:0] arrive_slot,
  input  logic [3:0] out_count,
  output logic       out_valid,
  output logic [7:0] out_slot,
  output logic [4:0] count
);

  localparam int DEPTH = 16;

  // A returned slot waits until the first beat of its chunk's result has reached the merge,
  // where the epoch choice sees it, since the next arrival of the slot can only be that result.
  // A release has no result and a result can arrive before its return, so the head also goes
  // after SETTLE cycles in which the merge could take its slice's beats, enough to bring that
  // beat out of the slice.
  localparam int SETTLE = 32;

  // The merge's events take a second register here on their way from the north strip, as in
  // the epoch choice, and the head logic reads the pool only through registers. The room in
  // the pool's push buffer is judged from its count of the cycle before: the head goes only
  // while that count was at most 5, since up to three returns (this one, the one in the
  // output register and the one the pool is taking) can reach the buffer of 8 before a
  // count that shows this one.
  logic       arrive_q;
  logic [7:0] arrive_slot_q;
  logic       room_q;
  logic       arrive_clk;

  cre_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (arrive_valid),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_slot_q <= arrive_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_q <= 1'b0;
      room_q <= 1'b1;
    end else begin
      arrive_q <= arrive_valid;
      room_q <= out_count <= 4'd5;
    end
  end

  // queue of returns, and whether each slot's result has come
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic             pop;
  logic [4:0]       count_next;
  logic [7:0]       entry [DEPTH];
  logic [DEPTH-1:0] seen;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       write;
    logic       entry_clk;
    logic [7:0] entry_q;
    logic       seen_q;

    assign write = in_valid && write_pointer == 4'(i);

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_slot;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        seen_q <= 1'b0;
      end else if (write) begin
        seen_q <= arrive_q && arrive_slot_q == in_slot;
      end else if (arrive_q && arrive_slot_q == entry_q) begin
        seen_q <= 1'b1;
      end
    end

    assign entry[i] = entry_q;
    assign seen[i] = seen_q;
  end

  // merge ready cycles since the head became the head, the merge's ready taking a second
  // register on its way from the north strip
  logic       ready_seen;
  logic [5:0] age;
  logic       settled;

  assign settled = (count != 5'd0) & (seen[read_pointer] | (age == 6'(SETTLE)));
  assign pop = settled & room_q;
  assign count_next = count + 5'(in_valid) - 5'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
      age <= '0;
    end else begin
      ready_seen <= merge_ready;
      if (pop || count == 5'd0) begin
        age <= '0;
      end else if (ready_seen && age != 6'(SETTLE)) begin
        age <= age + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      in_ready <= count_next <= 5'(DEPTH - 5);
      out_valid <= pop;
    end
  end

  // output register, so the pool's return path starts from a flop
  logic out_clk;

  cre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slot <= entry[read_pointer];
  end

endmodule
