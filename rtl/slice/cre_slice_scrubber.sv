module cre_slice_scrubber #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [3:0] bank_busy,
  input  logic       clear_valid,
  input  logic [7:0] clear_slot,
  input  logic       complete_valid,
  input  logic [7:0] complete_slot,
  input  logic       complete_format,
  input  logic       abort_valid,
  input  logic [7:0] abort_slot,
  output logic [3:0] scrub_write,
  output logic [7:0] scrub_slot
);

  localparam int SINGLE_PASSES = 4 / LANES;
  localparam int HALF_PASSES = 8 / LANES;

  // delayed dirty marks
  // A completion is reported two cycles after its beat-0 read and marks the
  // slot dirty 4*passes + 4 cycles after that read, once its last bank read
  // and every write-back before it have passed. An abort is reported in its
  // metadata write cycle and marks the slot 4*passes + 4 cycles later, for the
  // slower format. A first contribution to the slot cancels pending marks.
  localparam int COMPLETE_LENGTH = 4 * HALF_PASSES + 1;
  localparam int ABORT_LENGTH = 4 * HALF_PASSES + 3;

  logic [COMPLETE_LENGTH-1:0] complete_mark;
  logic [7:0]                 complete_mark_slot [COMPLETE_LENGTH];
  logic [ABORT_LENGTH-1:0]    abort_mark;
  logic [7:0]                 abort_mark_slot [ABORT_LENGTH];
  logic [COMPLETE_LENGTH-1:0] complete_insert;
  logic [COMPLETE_LENGTH-1:0] complete_keep;
  logic [ABORT_LENGTH-1:0]    abort_keep;

  for (genvar i = 0; i < COMPLETE_LENGTH; i++) begin : g_complete_keep
    assign complete_insert[i] = complete_valid && (complete_format ? i == 4 * HALF_PASSES : i == 4 * SINGLE_PASSES);
    assign complete_keep[i] = complete_mark[i] && !(clear_valid && clear_slot == complete_mark_slot[i]);
  end

  for (genvar i = 0; i < ABORT_LENGTH; i++) begin : g_abort_keep
    assign abort_keep[i] = abort_mark[i] && !(clear_valid && clear_slot == abort_mark_slot[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_mark <= '0;
      abort_mark <= '0;
    end else begin
      complete_mark <= (complete_keep >> 1) | complete_insert;
      abort_mark <= (abort_keep >> 1) | {abort_valid, {(ABORT_LENGTH - 1){1'b0}}};
    end
  end

  logic mark_clk;

  cre_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (complete_valid || abort_valid || |complete_mark || |abort_mark),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    for (int i = 0; i < COMPLETE_LENGTH; i++) begin
      if (complete_insert[i])
        complete_mark_slot[i] <= complete_slot;
      else if (i + 1 < COMPLETE_LENGTH)
        complete_mark_slot[i] <= complete_mark_slot[(i + 1) % COMPLETE_LENGTH];
    end
    for (int i = 0; i < ABORT_LENGTH; i++) begin
      if (abort_valid && i == ABORT_LENGTH - 1)
        abort_mark_slot[i] <= abort_slot;
      else if (i + 1 < ABORT_LENGTH)
        abort_mark_slot[i] <= abort_mark_slot[(i + 1) % ABORT_LENGTH];
    end
  end

  logic set_complete;
  logic set_abort;

  assign set_complete = complete_keep[0];
  assign set_abort = abort_keep[0];

  // dirty vector
  logic [255:0] dirty;
  logic         scrub_valid;
  logic [3:0]   scrub_done;
  logic         scrub_finish;

  logic dirty_clk;

  cre_clock_gate u_dirty_gate (
    .clk         (clk),
    .enable      (rst || clear_valid || scrub_finish || set_complete || set_abort),
    .test_enable (scan_en),
    .gated_clk   (dirty_clk)
  );

  always_ff @(posedge dirty_clk) begin
    if (rst) begin
      dirty <= '1;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (clear_valid && clear_slot == 8'(i))
          dirty[i] <= 1'b0;
        else if (scrub_finish && scrub_slot == 8'(i))
          dirty[i] <= 1'b0;
        else if ((set_complete && complete_mark_slot[0] == 8'(i)) || (set_abort && abort_mark_slot[0] == 8'(i)))
          dirty[i] <= 1'b1;
      end
    end
  end

  // lowest dirty slot
  logic [15:0] group_found;
  logic [3:0]  group_index [16];
  logic [3:0]  lowest_group;
  logic        found;
  logic [7:0]  lowest;

  for (genvar g = 0; g < 16; g++) begin : g_group
    cre_first_one16 u_group (
      .bits  (dirty[16 * g +: 16]),
      .found (group_found[g]),
      .index (group_index[g])
    );
  end

  cre_first_one16 u_select (
    .bits  (group_found),
    .found (found),
    .index (lowest_group)
  );

  assign lowest = {lowest_group, group_index[lowest_group]};

  // bank writes of the slot being scrubbed
  // A first contribution clears the bit two cycles after its read of the
  // metadata, and its first write-back comes three or more cycles later, so a
  // zero written in the clearing cycle is harmless. The search pauses in that
  // cycle because the vector still shows the bit.
  assign scrub_write = {4{scrub_valid}} & ~scrub_done & ~bank_busy;
  assign scrub_finish = scrub_valid && (&(scrub_done | scrub_write)) && !(clear_valid && clear_slot == scrub_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_valid <= 1'b0;
      scrub_done <= '0;
      scrub_slot <= '0;
    end else if (scrub_valid) begin
      scrub_done <= scrub_done | scrub_write;
      if (scrub_finish || (clear_valid && clear_slot == scrub_slot))
        scrub_valid <= 1'b0;
    end else if (found && !clear_valid) begin
      scrub_valid <= 1'b1;
      scrub_done <= '0;
      scrub_slot <= lowest;
    end
  end

endmodule
