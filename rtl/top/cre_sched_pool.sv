module cre_sched_pool (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pop,
  input  logic        return_valid,
  input  logic [7:0]  return_slot,
  input  logic        merge_ready,
  input  logic        arrive_valid,
  input  logic [7:0]  arrive_slot,
  input  logic [5:0]  arrive_epoch,
  input  logic        allocate_valid,
  input  logic [1:0]  allocate_link,
  input  logic [3:0]  depart,
  input  logic        read_pending,
  input  logic        read_arriving,
  input  logic [31:0] read_data,
  input  logic        write_grant,
  input  logic        read_grant,
  output logic        write_request,
  output logic        read_request,
  output logic [31:0] write_word,
  output logic [5:0]  list_head,
  output logic [5:0]  list_tail,
  output logic [7:0]  head_slot,
  output logic [5:0]  epoch,
  output logic        slot_next,
  output logic        free_ready,
  output logic [8:0]  free_count
);

  // returns wait until their results can be seen by the epoch choice
  logic       settled_valid;
  logic [7:0] settled_slot;
  logic [4:0] queued;
  logic [3:0] push_count;

  cre_sched_returns u_returns (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (return_valid),
    .in_slot      (return_slot),
    .in_ready     (free_ready),
    .merge_ready  (merge_ready),
    .arrive_valid (arrive_valid),
    .arrive_slot  (arrive_slot),
    .out_count    (push_count),
    .out_valid    (settled_valid),
    .out_slot     (settled_slot),
    .count        (queued)
  );

  logic [63:0] prefetch;
  logic [3:0]  prefetch_count;
  logic [63:0] push;
  logic [6:0]  list_words;
  logic [8:0]  unused_count;

  // places left in the prefetch buffer once the words read from the list have landed,
  // kept in a register so that the cycle starts from it
  logic [3:0] reserved;
  logic [3:0] room;
  logic       list_empty;
  logic       push_empty;

  assign reserved = {read_pending & read_arriving, read_pending ^ read_arriving, 2'b00};
  assign list_empty = (list_words == 7'd0);
  assign push_empty = (push_count == 4'd0);

  // refill sources
  logic [2:0] move_count;
  logic       direct;
  logic       fill;

  always_comb begin
    move_count = 3'd0;
    if (list_empty) begin
      if (push_count < 4'd4 && push_count < room) begin
        move_count = push_count[2:0];
      end else if (room < 4'd4) begin
        move_count = room[2:0];
      end else begin
        move_count = 3'd4;
      end
    end
  end

  // Returns bypass the list whenever the prefetch buffer has room, even with words in the
  // list, because sending them through the single port as well saturates it at two grants
  // per cycle and starves the refill reads.
  assign direct = settled_valid & (room > {1'b0, move_count});
  assign fill = list_empty & push_empty & ~unused_count[8] & (room > {3'd0, direct});

  // Requests to the list port use registered state only, so the port choice does not wait
  // for this cycle's returns. A read leaves room for one direct return besides its word.
  assign write_request = (push_count >= 4'd4) & ~(list_empty & (room != 4'd0));
  assign read_request = ~list_empty & (room >= 4'd5);
  assign write_word = push[31:0];

  // prefetch buffer, head first
  logic [31:0] tail_items;
  logic [63:0] items;
  logic [3:0]  keep_count;
  logic [3:0]  append_count;
  logic [3:0]  prefetch_count_next;
  logic [63:0] kept;
  logic [63:0] prefetch_next;

  for (genvar j = 0; j < 4; j++) begin : g_item
    always_comb begin
      if (j < move_count) begin
        tail_items[8*j +: 8] = push[8*j +: 8];
      end else if (direct && j == move_count) begin
        tail_items[8*j +: 8] = settled_slot;
      end else begin
        tail_items[8*j +: 8] = unused_count[7:0];
      end
    end
  end

  assign items = read_arriving ? {tail_items, read_data} : {32'd0, tail_items};
  assign keep_count = prefetch_count - {3'd0, pop};
  assign append_count = {1'b0, read_arriving, 2'b00} + {1'b0, move_count} + {3'd0, direct} + {3'd0, fill};
  assign prefetch_count_next = keep_count + append_count;
  assign kept = pop ? {8'd0, prefetch[63:8]} : prefetch;

  logic [63:0] placed;

  assign placed = items << {keep_count, 3'b000};

  for (genvar e = 0; e < 8; e++) begin : g_prefetch
    assign prefetch_next[8*e +: 8] = (e < keep_count) ? kept[8*e +: 8] : placed[8*e +: 8];
  end

  logic prefetch_clk;

  cre_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (pop | read_arriving | (move_count != 3'd0) | direct | fill),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch <= prefetch_next;
  end

  // push buffer, oldest first
  logic [2:0]  removed;
  logic [3:0]  remain;
  logic        to_push;
  logic [3:0]  push_count_next;
  logic [63:0] push_shifted;
  logic [63:0] push_next;

  assign removed = write_grant ? 3'd4 : move_count;
  assign remain = push_count - {1'b0, removed};
  assign to_push = settled_valid & ~direct;
  assign push_count_next = remain + {3'd0, to_push};
  assign push_shifted = push >> {removed, 3'b000};

  for (genvar e = 0; e < 8; e++) begin : g_push
    assign push_next[8*e +: 8] = (e < remain) ? push_shifted[8*e +: 8] : settled_slot;
  end

  logic push_clk;

  cre_clock_gate u_push_gate (
    .clk         (clk),
    .enable      ((removed != 3'd0) | to_push),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push <= push_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= '0;
      room <= 4'd8;
      push_count <= '0;
    end else begin
      prefetch_count <= prefetch_count_next;
      room <= 4'd8 - prefetch_count_next - {read_grant & read_pending, read_grant ^ read_pending, 2'b00};
      push_count <= push_count_next;
    end
  end

  // push buffer check
  // The returns' head goes only while the buffer's count of the cycle before was at most 5
  // (cre_sched_returns), which keeps the buffer within its 8 places; a count beyond them stops
  // a simulation. The check waits for the first reset, as the slot ownership check does.
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && !rst)
      assert ({1'b0, remain} + {4'd0, to_push} <= 5'd8)
      else $error("pool push buffer would hold %0d slots", {1'b0, remain} + {4'd0, to_push});
  end

  // list pointers
  logic list_clk;

  cre_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (rst | write_grant | read_grant),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (rst) begin
      list_head <= '0;
      list_tail <= '0;
      list_words <= '0;
    end else if (write_grant) begin
      list_tail <= list_tail + 6'd1;
      list_words <= list_words + 7'd1;
    end else begin
      list_head <= list_head + 6'd1;
      list_words <= list_words - 7'd1;
    end
  end

  // slots never handed out since reset
  logic unused_clk;

  cre_clock_gate u_unused_gate (
    .clk         (clk),
    .enable      (rst | fill),
    .test_enable (scan_en),
    .gated_clk   (unused_clk)
  );

  always_ff @(posedge unused_clk) begin
    if (rst) begin
      unused_count <= '0;
    end else begin
      unused_count <= unused_count + 9'd1;
    end
  end

  // epoch counter
  // A grant takes the counter's value, or the next one that no result of the same slot
  // still in the merge or a link holds, and the counter moves past it. Epoch 0 is never
  // issued.
  logic [5:0] counter;

  cre_sched_results u_results (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .arrive_valid   (arrive_valid),
    .arrive_slot    (arrive_slot),
    .arrive_epoch   (arrive_epoch),
    .allocate_valid (allocate_valid),
    .allocate_link  (allocate_link),
    .depart         (depart),
    .head_slot      (prefetch[7:0]),
    .counter        (counter),
    .grant_epoch    (epoch)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= 6'd1;
    end else if (pop) begin
      counter <= (epoch == 6'd63) ? 6'd1 : epoch + 6'd1;
    end
  end

  assign head_slot = prefetch[7:0];
  assign slot_next = (prefetch_count_next != 4'd0);
  assign free_count = 9'(10'd256 - {1'b0, unused_count} + {6'd0, prefetch_count} + {6'd0, push_count} + {1'b0, list_words, 2'b00} + {6'd0, reserved} + {5'd0, queued});

endmodule
