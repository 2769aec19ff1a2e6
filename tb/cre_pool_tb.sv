// One scheduler pool alone, with its list port never granted and no grants taken, while a slot
// returns every cycle that the pool is ready for one and the merge reports each slot's result at
// once. Once the prefetch buffer is full, every return that settles goes to the push buffer, which has 8 places. The bench checks that the push buffer
// never overfills (the pool's own assertion stops the simulation), that the pool stops taking
// returns and holds every slot it took, and that its free count counts them.
`timescale 1ns/1ps

module cre_pool_tb;
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        return_valid = 1'b0;
  logic [7:0]  return_slot = '0;
  logic        arrive_valid = 1'b0;
  logic [7:0]  arrive_slot = '0;
  logic        write_request;
  logic        read_request;
  logic [31:0] write_word;
  logic [5:0]  list_head;
  logic [5:0]  list_tail;
  logic [7:0]  head_slot;
  logic [5:0]  epoch;
  logic        slot_next;
  logic        free_ready;
  logic [8:0]  free_count;

  always #0.5 clk = ~clk;

  cre_sched_pool u_pool (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pop            (1'b0),
    .return_valid   (return_valid),
    .return_slot    (return_slot),
    .merge_ready    (1'b1),
    .arrive_valid   (arrive_valid),
    .arrive_slot    (arrive_slot),
    .arrive_epoch   (6'd1),
    .allocate_valid (1'b0),
    .allocate_link  (2'd0),
    .depart         (4'd0),
    .read_pending   (1'b0),
    .read_arriving  (1'b0),
    .read_data      (32'd0),
    .write_grant    (1'b0),
    .read_grant     (1'b0),
    .write_request  (write_request),
    .read_request   (read_request),
    .write_word     (write_word),
    .list_head      (list_head),
    .list_tail      (list_tail),
    .head_slot      (head_slot),
    .epoch          (epoch),
    .slot_next      (slot_next),
    .free_ready     (free_ready),
    .free_count     (free_count)
  );

  int errors = 0;
  int taken = 0;
  int held;

  // A slot that was handed out returns every cycle in which the pool is ready; its result's
  // first beat reaches the merge in the same cycle. The slots returned are 200 and up, which
  // the pool has not handed out since reset; the pool does not check that.
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (return_valid)
        taken <= taken + 1;
      return_valid <= free_ready;
      return_slot <= 8'(200 + taken + int'(return_valid));
      arrive_valid <= free_ready;
      arrive_slot <= 8'(200 + taken + int'(return_valid));
    end
  end


  initial begin
    // reset released between clock edges, away from the gated clocks' edges
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (400) @(posedge clk);
    // every slot taken is held: in the prefetch buffer beside the never-used slots, in the
    // push buffer or in the return queue of 16
    held = int'(u_pool.prefetch_count) - int'(u_pool.unused_count) + int'(u_pool.push_count)
      + int'(u_pool.queued);
    if (held != taken || u_pool.queued > 16) begin
      $display("FAIL: the pool took %0d returns and holds %0d (%0d queued)", taken, held,
               u_pool.queued);
      errors++;
    end
    if (write_request !== 1'b1) begin
      $display("FAIL: the pool's push buffer asks for no list write after %0d returns", taken);
      errors++;
    end
    // the free count counts the slots that the pool holds, never-used ones included
    if (int'(free_count) != 256 + taken) begin
      $display("FAIL: free count %0d, expected %0d", free_count, 256 + taken);
      errors++;
    end
    $display("returns taken %0d, unused %0d, prefetch %0d, push buffer %0d, queued %0d, free count %0d", taken, u_pool.unused_count, u_pool.prefetch_count,
             u_pool.push_count, u_pool.queued, free_count);
    if (errors == 0)
      $display("POOL BENCH PASS");
    else
      $display("POOL BENCH FAIL");
    $finish;
  end
endmodule
