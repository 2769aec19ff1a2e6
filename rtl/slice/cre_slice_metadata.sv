module cre_slice_metadata (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       command_valid,
  input  logic [1:0] command_code,
  input  logic [7:0] command_slot,
  input  logic [5:0] command_epoch,
  input  logic [4:0] command_tenant,
  input  logic [7:0] head_slot,
  input  logic       start,
  input  logic       read_valid,
  input  logic [1:0] read_beat,
  input  logic [7:0] context_slot,
  input  logic [5:0] context_epoch,
  input  logic [4:0] context_tenant,
  input  logic       context_format,
  input  logic [6:0] context_participants,
  input  logic [2:0] free_count,
  output logic       swept,
  output logic       port_ready,
  output logic       command_conflict,
  output logic       free_room,
  output logic       decided,
  output logic       decision_first,
  output logic       decision_write,
  output logic       decision_result,
  output logic       event_valid,
  output logic [2:0] event_code,
  output logic       free_push,
  output logic [7:0] free_push_slot,
  output logic [4:0] free_push_tenant,
  output logic       clear_valid,
  output logic [7:0] clear_slot,
  output logic       complete_valid,
  output logic [7:0] complete_slot,
  output logic       complete_format,
  output logic       abort_valid,
  output logic [7:0] abort_slot
);

  // reset sweep
  logic       sweeping;
  logic [7:0] sweep_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_slot <= '0;
    end else if (sweeping) begin
      sweep_slot <= sweep_slot + 8'd1;
      sweeping <= sweep_slot != 8'd255;
    end
  end

  assign swept = !sweeping;

  // command queue
  // The queue shifts toward entry 0 on issue, and a new command lands
  // behind the last valid entry.
  logic [2:0] queue_count;
  logic       queue_valid [4];
  logic [1:0] queue_code [4];
  logic [7:0] queue_slot [4];
  logic [5:0] queue_epoch [4];
  logic [4:0] queue_tenant [4];
  logic       issue;
  logic [2:0] queue_tail;

  assign queue_tail = queue_count - 3'(issue);

  always_ff @(posedge clk) begin
    if (rst)
      queue_count <= '0;
    else
      queue_count <= queue_tail + 3'(command_valid);
  end

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic entry_clk;
    logic shift;
    logic load;

    assign queue_valid[i] = queue_count > 3'(i);
    assign shift = issue && queue_count > 3'(i + 1);
    assign load = command_valid && queue_tail == 3'(i);

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [20:0] value;

    always_ff @(posedge entry_clk) begin
      if (shift)
        value <= {queue_code[(i + 1) % 4], queue_slot[(i + 1) % 4], queue_epoch[(i + 1) % 4], queue_tenant[(i + 1) % 4]};
      else
        value <= {command_code, command_slot, command_epoch, command_tenant};
    end

    assign queue_code[i] = value[20:19];
    assign queue_slot[i] = value[18:11];
    assign queue_epoch[i] = value[10:5];
    assign queue_tenant[i] = value[4:0];
  end

  // pipeline of the metadata port
  // An access decided in cycle d uses the port in d+1, and a read writes
  // back in d+3, so the port is free in d+1 unless a read made in d-1 is
  // being decided now. Only one access is decided per cycle, with the
  // contribution first.
  // An abort closes a slot open with the command's epoch and holds it out of
  // its pool, and only a release with that epoch returns the held slot, so
  // that no contribution of the aborted chunk can reach a reissue of its
  // handle, and no abort or release meant for a chunk that has completed
  // reaches the next chunk granted the slot.
  logic       execute_valid;
  logic       execute_read;
  logic       execute_release;
  logic [7:0] execute_slot;
  logic [5:0] execute_epoch;
  logic [4:0] execute_tenant;
  logic       contribution_read;
  logic       decide_contribution;
  logic       decide_abort;
  logic       decide_release;
  logic [7:0] decide_slot;
  logic [5:0] decide_epoch;
  logic       command_match;
  logic       write_valid;
  logic [7:0] write_slot;
  logic [31:0] write_word;

  assign contribution_read = read_valid && read_beat == 2'd0;
  assign port_ready = swept && !decide_contribution && !decide_abort && !decide_release;

  // same-slot ordering
  // A contribution waits for every command to its slot, including one still
  // in the input flop. A command therefore never finds a contribution to its
  // slot between the read and the write of the word.
  logic queue_match;

  always_comb begin
    queue_match = 1'b0;
    for (int i = 0; i < 4; i++)
      queue_match = queue_match || (queue_valid[i] && queue_slot[i] == head_slot);
  end

  assign command_conflict = queue_match
                         || (command_valid && command_slot == head_slot)
                         || (execute_valid && execute_slot == head_slot);

  // slot returns in flight
  // The slot-return FIFO holds four returns. A contribution starts only while
  // three of them would hold every return in flight, so one place stays for
  // a release: with at most one release outstanding, a release at the head of
  // the queue waits only for returns already in flight, never for free_ready,
  // and the commands behind it keep draining.
  logic [2:0] returns_pending;
  logic [3:0] returns_total;
  logic       release_room;

  assign returns_pending = 3'(contribution_read) + 3'(execute_valid && execute_release)
                         + 3'(decide_contribution) + 3'(decide_release) + 3'(free_push);
  assign returns_total = 4'(free_count) + 4'(returns_pending);
  assign free_room = returns_total <= 4'd2;
  assign release_room = returns_total <= 4'd3;

  assign issue = queue_valid[0] && port_ready && !start && (release_room || !queue_code[0][1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= issue;
    end
  end

  logic execute_clk;

  cre_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    execute_read <= queue_code[0] != 2'd0;
    execute_release <= queue_code[0][1];
    execute_slot <= queue_slot[0];
    execute_epoch <= queue_epoch[0];
    execute_tenant <= queue_tenant[0];
  end

  // metadata memory
  // word: [0] open, [5:1] tenant, [11:6] epoch, [18:12] arrivals,
  // [25:19] participants, [26] format, [27] held
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_slot;
  logic [31:0] memory_word;
  logic [31:0] memory_read;

  always_comb begin
    memory_enable = 1'b1;
    memory_write = 1'b1;
    memory_slot = context_slot;
    memory_word = '0;
    if (sweeping) begin
      memory_slot = sweep_slot;
    end else if (write_valid) begin
      memory_slot = write_slot;
      memory_word = write_word;
    end else if (execute_valid) begin
      memory_write = !execute_read;
      memory_slot = execute_slot;
      memory_word = {20'd0, execute_epoch, execute_tenant, 1'b1};
    end else begin
      memory_enable = contribution_read;
      memory_write = 1'b0;
    end
  end

  cre_sram_256x32 u_meta (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_slot),
    .wdata (memory_word),
    .rdata (memory_read)
  );

  // decision
  logic       slot_open;
  logic       slot_held;
  logic [4:0] slot_tenant;
  logic [5:0] slot_epoch;
  logic [6:0] slot_arrivals;
  logic [6:0] slot_participants;
  logic       accept;
  logic       first;
  logic [6:0] participants;
  logic [6:0] arrivals;
  logic       complete;
  logic [2:0] drop_code;

  assign slot_open = memory_read[0];
  assign slot_held = memory_read[27];
  assign slot_tenant = memory_read[5:1];
  assign slot_epoch = memory_read[11:6];
  assign slot_arrivals = memory_read[18:12];
  assign slot_participants = memory_read[25:19];

  assign accept = slot_open && slot_epoch == context_epoch && slot_tenant == context_tenant;
  assign first = slot_arrivals == 7'd0;
  assign participants = first ? context_participants : slot_participants;
  assign arrivals = slot_arrivals + 7'd1;
  assign complete = accept && arrivals == participants;

  always_comb begin
    if (!slot_open)
      drop_code = 3'd1;
    else if (slot_epoch != context_epoch)
      drop_code = 3'd2;
    else
      drop_code = 3'd3;
  end

  logic [31:0] updated_word;

  always_comb begin
    updated_word = memory_read;
    updated_word[31:27] = 5'd0;
    updated_word[18:12] = arrivals;
    if (first) begin
      updated_word[25:19] = participants;
      updated_word[26] = context_format;
    end
    if (complete)
      updated_word[0] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_contribution <= 1'b0;
      decide_abort <= 1'b0;
      decide_release <= 1'b0;
      decided <= 1'b0;
      write_valid <= 1'b0;
      event_valid <= 1'b0;
      event_code <= '0;
      free_push <= 1'b0;
      clear_valid <= 1'b0;
      complete_valid <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      decide_contribution <= contribution_read;
      decide_abort <= execute_valid && execute_read && !execute_release;
      decide_release <= execute_valid && execute_release;
      decided <= decide_contribution;
      write_valid <= (decide_contribution && accept) || (decide_abort && slot_open && command_match)
                  || (decide_release && slot_held && command_match);
      event_valid <= (decide_contribution && !accept) || (decide_abort && !(slot_open && command_match))
                  || (decide_release && !(slot_held && command_match));
      event_code <= decide_abort ? 3'd4 : decide_release ? 3'd5 : drop_code;
      free_push <= (decide_contribution && complete) || (decide_release && slot_held && command_match);
      clear_valid <= decide_contribution && accept && first;
      complete_valid <= decide_contribution && complete;
      abort_valid <= decide_abort && slot_open && command_match;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_valid && execute_read) begin
      decide_slot <= execute_slot;
      decide_epoch <= execute_epoch;
    end
  end

  // an abort or a release acts only on the chunk its command names
  assign command_match = slot_epoch == decide_epoch;

  logic decide_clk;

  cre_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_contribution || decide_abort || decide_release),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (decide_abort || decide_release) begin
      write_slot <= decide_slot;
      write_word <= {memory_read[31:28], decide_abort, memory_read[26:1], 1'b0};
      free_push_slot <= decide_slot;
      free_push_tenant <= slot_tenant;
    end else begin
      write_slot <= context_slot;
      write_word <= updated_word;
      free_push_slot <= context_slot;
      free_push_tenant <= context_tenant;
      decision_first <= first;
      decision_write <= accept && !complete;
      decision_result <= complete;
    end
  end

  assign clear_slot = write_slot;
  assign complete_slot = write_slot;
  assign complete_format = context_format;
  assign abort_slot = write_slot;

endmodule
